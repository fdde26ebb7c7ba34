// stand-in for the kit's gate cell in simulation: the kit model drives its
// latch from the delayed nets of its timing checks, which stay undriven when
// the simulator ignores specify blocks, so its gated clock never rises
module sg13g2_slgcp_1 (
    output wire GCLK,
    input  wire GATE,
    input  wire CLK,
    input  wire SCE
);

    reg enable_latched;

    always @(*)
        if (!CLK)
            enable_latched = GATE | SCE;

    assign GCLK = CLK & enable_latched;

endmodule
