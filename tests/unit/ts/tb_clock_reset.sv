`timescale 1ns / 1ps

module tb_clock_reset;

    reg  core_clk = 1'b0;
    reg  ts_in_clk = 1'b0;
    reg  spi_sck = 1'b0;
    reg  spi_cs_n = 1'b1;
    reg  rst_n = 1'b1;
    reg  test_mode = 1'b0;
    reg  scan_en = 1'b0;
    reg  soft_core_reset = 1'b0;
    reg  soft_ts_in_reset = 1'b0;

    wire clk_group0;
    wire clk_group1;
    wire clk_group2;
    wire clk_group3;
    wire clk_ts_in;
    wire clk_spi;
    wire clk_ts_out_launch;
    wire ts_out_tick;
    wire ts_out_clk;
    wire rst_chip_n;
    wire rst_core_n;
    wire rst_ts_in_chip_n;
    wire rst_ts_in_n;
    wire rst_spi_frame_n;

    always #5 core_clk = ~core_clk;
    always #18.5185 ts_in_clk = ~ts_in_clk;

    clock_reset u_dut (
        .core_clk          (core_clk),
        .ts_in_clk         (ts_in_clk),
        .spi_sck           (spi_sck),
        .spi_cs_n          (spi_cs_n),
        .rst_n             (rst_n),
        .test_mode         (test_mode),
        .scan_en           (scan_en),
        .soft_core_reset   (soft_core_reset),
        .soft_ts_in_reset  (soft_ts_in_reset),
        .clk_group0        (clk_group0),
        .clk_group1        (clk_group1),
        .clk_group2        (clk_group2),
        .clk_group3        (clk_group3),
        .clk_ts_in         (clk_ts_in),
        .clk_spi           (clk_spi),
        .clk_ts_out_launch (clk_ts_out_launch),
        .ts_out_tick       (ts_out_tick),
        .ts_out_clk        (ts_out_clk),
        .rst_chip_n        (rst_chip_n),
        .rst_core_n        (rst_core_n),
        .rst_ts_in_chip_n  (rst_ts_in_chip_n),
        .rst_ts_in_n       (rst_ts_in_n),
        .rst_spi_frame_n   (rst_spi_frame_n)
    );

    integer failures = 0;
    integer checks = 0;

    task automatic check(input string what, input integer seen, input integer wanted);
        checks = checks + 1;
        if (seen !== wanted) begin
            failures = failures + 1;
            $display("FAIL %0t %s: %0d, expected %0d", $time, what, seen, wanted);
        end
    endtask

    // which derived clocks rose at each core edge
    reg [6:0] rose;
    integer   core_edges = 0;
    real      launch_time = 0.0;
    real      forwarded_time = 0.0;
    always @(posedge clk_group0) rose[0] = 1'b1;
    always @(posedge clk_group1) rose[1] = 1'b1;
    always @(posedge clk_group2) rose[2] = 1'b1;
    always @(posedge clk_group3) rose[3] = 1'b1;
    always @(posedge clk_ts_out_launch) begin
        rose[4] = 1'b1;
        launch_time = $realtime;
    end
    always @(posedge clk_ts_in) rose[5] = 1'b1;
    always @(posedge clk_spi) rose[6] = 1'b1;
    always @(posedge ts_out_clk) forwarded_time = $realtime;

    // sample one core edge: the pattern of derived clocks that rose with it
    task automatic edge_pattern(output reg [6:0] pattern);
        #1;
        rose = 7'd0;
        @(posedge core_clk);
        #2;
        pattern = rose;
        core_edges = core_edges + 1;
    endtask

    integer n;
    integer k;
    reg [6:0] pattern;
    integer launches;
    real    last_launch;

    initial begin
        #1;
        rst_n = 1'b0;
        #30;
        rst_n = 1'b1;
        #30;
        rst_n = 1'b0;
        #30;
        rst_n = 1'b1;
        repeat (6) @(posedge core_clk);
        check("chip reset released", rst_chip_n, 1);
        check("core reset released", rst_core_n, 1);

        // func: groups on every edge, launch on one edge in four, forwarded clock three cycles later
        launches = 0;
        for (n = 0; n < 40; n = n + 1) begin
            edge_pattern(pattern);
            check("func groups", pattern[3:0], 4'b1111);
            if (pattern[4]) begin
                launches = launches + 1;
                last_launch = launch_time;
            end
        end
        check("launch edges in 40 cycles", launches, 10);
        @(posedge ts_out_clk);
        check("forwarded clock after launch, in ps", $rtoi((forwarded_time - last_launch) * 1000.0) % 40000, 30000);

        // soft resets in func
        soft_core_reset = 1'b1;
        #1;
        check("soft core reset asserts at once", rst_core_n, 0);
        check("chip reset kept", rst_chip_n, 1);
        soft_core_reset = 1'b0;
        repeat (3) @(posedge clk_group2);
        #1;
        check("soft core reset released after two edges", rst_core_n, 1);
        soft_ts_in_reset = 1'b1;
        repeat (3) @(posedge ts_in_clk);
        #1;
        check("ts_in reset asserted", rst_ts_in_n, 0);
        check("ts_in chip reset kept", rst_ts_in_chip_n, 1);
        soft_ts_in_reset = 1'b0;
        repeat (5) @(posedge ts_in_clk);
        #1;
        check("ts_in reset released", rst_ts_in_n, 1);
        spi_cs_n = 1'b0;
        #1;
        check("spi frame logic free while selected", rst_spi_frame_n, 1);
        spi_cs_n = 1'b1;
        #1;
        check("spi frame logic cleared between frames", rst_spi_frame_n, 0);

        // capture: every group on every edge, external clocks replaced by their groups
        @(negedge core_clk);
        test_mode = 1'b1;
        for (n = 0; n < 8; n = n + 1) begin
            edge_pattern(pattern);
            check("capture groups", pattern[3:0], 4'b1111);
            check("capture launch follows group 3", pattern[4], 1);
            check("capture ts_in clock is group 0", pattern[5], 1);
            check("capture spi clock is group 2", pattern[6], 1);
        end

        // shift: one group per edge, group 0 first, and again after a capture burst of one or three edges
        for (k = 0; k < 3; k = k + 1) begin
            @(negedge core_clk);
            scan_en = 1'b1;
            for (n = 0; n < 12; n = n + 1) begin
                edge_pattern(pattern);
                check("shift group order", pattern[3:0], 1 << (n % 4));
                check("shift launch with group 3", pattern[4], n % 4 == 3);
                check("shift ts_in clock with group 0", pattern[5], n % 4 == 0);
                check("shift spi clock with group 2", pattern[6], n % 4 == 2);
            end
            @(negedge core_clk);
            scan_en = 1'b0;
            repeat (k == 1 ? 3 : 1) begin
                edge_pattern(pattern);
                check("capture edge", pattern[3:0], 4'b1111);
            end
        end

        // test bypass: reset pins follow rst_n, soft resets ignored
        soft_core_reset = 1'b1;
        soft_ts_in_reset = 1'b1;
        spi_cs_n = 1'b1;
        repeat (4) @(posedge core_clk);
        #1;
        check("bypass core", rst_core_n, 1);
        check("bypass ts_in", rst_ts_in_n, 1);
        check("bypass spi", rst_spi_frame_n, 1);
        rst_n = 1'b0;
        #1;
        check("bypass core low", rst_core_n, 0);
        check("bypass chip low", rst_chip_n, 0);
        check("bypass ts_in chip low", rst_ts_in_chip_n, 0);
        check("bypass spi low", rst_spi_frame_n, 0);
        rst_n = 1'b1;
        #1;
        check("bypass core high", rst_core_n, 1);
        check("bypass ts_in high", rst_ts_in_n, 1);

        if (failures == 0) $display("PASS tb_clock_reset %0d checks", checks);
        else $display("FAIL tb_clock_reset %0d of %0d checks", failures, checks);
        $finish;
    end

endmodule
