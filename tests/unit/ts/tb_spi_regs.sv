`timescale 1ns / 1ps

module tb_spi_regs;

    localparam COUNTERS = 12;

    reg        core_clk = 1'b0;
    reg        ts_in_clk = 1'b0;
    reg        rst_n = 1'b1;
    reg        spi_sck = 1'b0;
    reg        spi_cs_n = 1'b1;
    reg        spi_mosi = 1'b0;
    reg  [COUNTERS-1:0] event_pulse = 0;
    reg  [31:0] fullness = 32'h12345678;
    real       sck_half = 25.0;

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
    wire soft_core_reset;
    wire soft_ts_in_reset;
    wire spi_miso;
    wire irq;
    wire        cfg_video_enable;
    wire        cfg_skip_enable;
    wire [12:0] cfg_video_pid;
    wire [4:0]  cfg_skip_distance;
    wire [8:0]  cfg_rate_ratio;
    wire [23:0] cfg_residual_level;
    wire [23:0] cfg_picture_level;

    always #4.1667 core_clk = ~core_clk;
    always #18.5185 ts_in_clk = ~ts_in_clk;

    clock_reset u_clock_reset (
        .core_clk          (core_clk),
        .ts_in_clk         (ts_in_clk),
        .spi_sck           (spi_sck),
        .spi_cs_n          (spi_cs_n),
        .rst_n             (rst_n),
        .test_mode         (1'b0),
        .scan_en           (1'b0),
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

    spi_regs u_dut (
        .clk                (clk_group2),
        .rst_n              (rst_chip_n),
        .rst_core_n         (rst_core_n),
        .scan_en            (1'b0),
        .clk_spi            (clk_spi),
        .rst_spi_n          (rst_n),
        .rst_frame_n        (rst_spi_frame_n),
        .spi_mosi           (spi_mosi),
        .spi_miso           (spi_miso),
        .irq                (irq),
        .event_pulse        (event_pulse),
        .fullness           (fullness),
        .cfg_video_enable   (cfg_video_enable),
        .cfg_skip_enable    (cfg_skip_enable),
        .cfg_video_pid      (cfg_video_pid),
        .cfg_skip_distance  (cfg_skip_distance),
        .cfg_rate_ratio     (cfg_rate_ratio),
        .cfg_residual_level (cfg_residual_level),
        .cfg_picture_level  (cfg_picture_level),
        .soft_core_reset    (soft_core_reset),
        .soft_ts_in_reset   (soft_ts_in_reset)
    );

    integer failures = 0;
    integer checks = 0;

    task automatic check(input string what, input [31:0] seen, input [31:0] wanted);
        checks = checks + 1;
        if (seen !== wanted) begin
            failures = failures + 1;
            $display("FAIL %0t %s: %h, expected %h", $time, what, seen, wanted);
        end
    endtask

    // mode 0 master: mosi set while sck is low, miso read just before the next rising edge
    task automatic frame(input [7:0] command, input [31:0] data, input integer edges, output [31:0] answer,
                         output reg turnaround_clean);
        integer i;
        reg [39:0] out_bits;
        out_bits = {command, data};
        answer = 32'd0;
        turnaround_clean = 1'b1;
        spi_cs_n = 1'b0;
        #(sck_half);
        for (i = 1; i <= edges; i = i + 1) begin
            spi_mosi = (i <= 8 || command[7]) ? out_bits[40 - i] : 1'b0;
            #(sck_half);
            if (i >= 9 && i <= 16 && spi_miso !== 1'b0) turnaround_clean = 1'b0;
            if (i >= 17) answer = {answer[30:0], spi_miso};
            spi_sck = 1'b1;
            #(sck_half);
            spi_sck = 1'b0;
        end
        #(sck_half);
        spi_cs_n = 1'b1;
        spi_mosi = 1'b0;
        #(sck_half);
    endtask

    task automatic write(input [6:0] address, input [31:0] data);
        reg [31:0] unused;
        reg clean;
        frame({1'b1, address}, data, 40, unused, clean);
    endtask

    task automatic read(input [6:0] address, output [31:0] data);
        reg clean;
        reg [31:0] answer;
        frame({1'b0, address}, 32'd0, 48, answer, clean);
        check("turnaround bits low", {31'd0, clean}, 32'd1);
        data = answer;
    endtask

    task automatic expect_read(input string what, input [6:0] address, input [31:0] wanted);
        reg [31:0] value;
        read(address, value);
        check(what, value, wanted);
    endtask

    // status bits follow the counters of sync, continuity, parse errors, overflows and dropped pictures
    function automatic [COUNTERS-1:0] irq_events(input [4:0] bits);
        irq_events = 0;
        irq_events[8] = bits[0];
        irq_events[9] = bits[1];
        irq_events[10] = bits[2];
        irq_events[11] = bits[3];
        irq_events[4] = bits[4];
    endfunction

    // pulse inputs for one core cycle
    task automatic pulse_events(input [COUNTERS-1:0] which, input [4:0] irq_bits);
        @(negedge clk_group2);
        event_pulse = which | irq_events(irq_bits);
        @(negedge clk_group2);
        event_pulse = 0;
    endtask

    // raise inputs exactly in the cycle where a register write lands
    reg [COUNTERS-1:0] collide_events = 0;
    reg [4:0] collide_irq = 5'd0;
    always @(negedge clk_group2) begin
        if (u_dut.write_strobe && (collide_events != 0 || collide_irq != 0)) begin
            event_pulse = collide_events | irq_events(collide_irq);
            collide_events = 0;
            collide_irq = 5'd0;
            @(negedge clk_group2);
            event_pulse = 0;
        end
    end

    integer n;
    reg [31:0] value;
    reg [31:0] pattern;
    reg clean;

    initial begin
        // the simulator starts flops at 0, so a second pulse gives every async reset an edge
        #1;
        rst_n = 1'b0;
        #40;
        rst_n = 1'b1;
        #40;
        rst_n = 1'b0;
        #40;
        rst_n = 1'b1;

        // first access right after reset
        #3;
        expect_read("id as first access", 7'h00, 32'h54525401);

        // reset values
        expect_read("control reset", 7'h01, 32'h00000003);
        expect_read("video pid reset", 7'h02, 32'h00000100);
        expect_read("skip distance reset", 7'h03, 32'd4);
        expect_read("rate ratio reset", 7'h04, 32'd192);
        expect_read("residual level reset", 7'h05, 32'd0);
        expect_read("picture level reset", 7'h06, 32'h2000);
        expect_read("fullness in bits", 7'h07, 32'h00123456);
        expect_read("irq status reset", 7'h08, 32'd0);
        expect_read("irq enable reset", 7'h09, 32'd0);
        for (n = 0; n < COUNTERS; n = n + 1) expect_read("counter reset", 7'h10 + n[6:0], 32'd0);
        expect_read("unused address", 7'h7f, 32'd0);
        check("cfg outputs at reset", {cfg_video_enable, cfg_skip_enable, 3'd0, cfg_video_pid},
              {2'b11, 3'd0, 13'h0100});

        // write and read back, only the register's own bits stick
        for (n = 0; n < 4; n = n + 1) begin
            pattern = $urandom;
            write(7'h02, pattern);
            expect_read("video pid", 7'h02, pattern & 32'h1fff);
            check("cfg_video_pid", {19'd0, cfg_video_pid}, pattern & 32'h1fff);
            write(7'h03, pattern);
            expect_read("skip distance", 7'h03, pattern & 32'h1f);
            write(7'h04, pattern);
            expect_read("rate ratio", 7'h04, pattern & 32'h1ff);
            check("cfg_rate_ratio", {23'd0, cfg_rate_ratio}, pattern & 32'h1ff);
            write(7'h05, pattern);
            expect_read("residual level", 7'h05, pattern & 32'hffffff);
            write(7'h06, ~pattern);
            expect_read("picture level", 7'h06, ~pattern & 32'hffffff);
            check("cfg_picture_level", {8'd0, cfg_picture_level}, ~pattern & 32'hffffff);
            write(7'h09, pattern);
            expect_read("irq enable", 7'h09, pattern & 32'h1f);
            write(7'h00, pattern);
            expect_read("id read only", 7'h00, 32'h54525401);
            write(7'h07, pattern);
            expect_read("fullness read only", 7'h07, 32'h00123456);
        end
        write(7'h01, 32'h0000_0002);
        expect_read("control", 7'h01, 32'h2);
        check("cfg enables", {30'd0, cfg_skip_enable, cfg_video_enable}, 32'h2);
        write(7'h01, 32'h0000_0003);

        // a frame cut short by spi_cs_n changes nothing
        write(7'h03, 32'd9);
        frame({1'b1, 7'h03}, 32'd17, 30, value, clean);
        expect_read("cut write ignored", 7'h03, 32'd9);

        // interrupts
        write(7'h09, 32'd0);
        pulse_events(0, 5'b00101);
        expect_read("irq status set", 7'h08, 32'b00101);
        check("irq masked", {31'd0, irq}, 32'd0);
        write(7'h09, 32'b00100);
        repeat (3) @(posedge clk_group2);
        check("irq raised", {31'd0, irq}, 32'd1);
        write(7'h08, 32'b00100);
        expect_read("irq status after clear", 7'h08, 32'b00001);
        repeat (3) @(posedge clk_group2);
        check("irq dropped", {31'd0, irq}, 32'd0);
        collide_irq = 5'b00001;
        write(7'h08, 32'b00001);
        expect_read("set wins over clear", 7'h08, 32'b00001);
        write(7'h08, 32'b11111);
        expect_read("irq status cleared", 7'h08, 32'd0);

        // counters
        write(7'h08, 32'h1f);
        for (n = 0; n < 5; n = n + 1) pulse_events(12'b0000_1010_0011, 5'd0);
        pulse_events(12'b0000_0000_0001, 5'd0);
        expect_read("counter 0", 7'h10, 32'd6);
        expect_read("counter 1", 7'h11, 32'd5);
        expect_read("counter 7", 7'h17, 32'd5);
        expect_read("counter 5", 7'h15, 32'd5);
        expect_read("no counter above 0x1b", 7'h1c, 32'd0);
        expect_read("counter 2", 7'h12, 32'd0);
        expect_read("no status from plain counters", 7'h08, 32'd0);
        for (n = 0; n < COUNTERS; n = n + 1) pulse_events(1 << n, 5'd0);
        for (n = 0; n < COUNTERS; n = n + 1) write(7'h10 + n[6:0], 32'd0);
        for (n = 0; n < COUNTERS; n = n + 1) begin
            pulse_events(1 << n, 5'd0);
            expect_read("each counter alone", 7'h10 + n[6:0], 32'd1);
        end
        expect_read("status bits from their counters", 7'h08, 32'h1f);
        write(7'h08, 32'h1f);
        write(7'h11, 32'hffff_ffff);
        expect_read("counter cleared by write", 7'h11, 32'd0);
        collide_events = 12'b0000_1000_0000;
        write(7'h17, 32'd0);
        expect_read("event in the clearing cycle", 7'h17, 32'd1);

        // wrap
        u_dut.counter[3] = 32'hffff_fffe;
        pulse_events(12'b0000_0000_1000, 5'd0);
        pulse_events(12'b0000_0000_1000, 5'd0);
        pulse_events(12'b0000_0000_1000, 5'd0);
        expect_read("counter wraps", 7'h13, 32'd1);

        // core soft reset clears the counters and keeps the registers
        write(7'h02, 32'h0abc);
        pulse_events(0, 5'b00001);
        expect_read("status before core reset", 7'h08, 32'd1);
        write(7'h01, 32'h0000_0103);
        repeat (4) @(posedge clk_group2);
        check("core reset asserted", {31'd0, rst_core_n}, 32'd0);
        check("ts_in reset idle", {31'd0, rst_ts_in_n}, 32'd1);
        expect_read("control with core reset", 7'h01, 32'h103);
        expect_read("counters cleared", 7'h10, 32'd0);
        expect_read("status cleared", 7'h08, 32'd0);
        pulse_events(12'b0000_0000_0001, 5'b00010);
        expect_read("no count in reset", 7'h10, 32'd0);
        expect_read("no status in reset", 7'h08, 32'd0);
        write(7'h01, 32'h0000_0003);
        repeat (4) @(posedge clk_group2);
        check("core reset released", {31'd0, rst_core_n}, 32'd1);
        expect_read("pid kept", 7'h02, 32'h0abc);
        pulse_events(12'b0000_0000_0001, 5'd0);
        expect_read("count after reset", 7'h10, 32'd1);

        // ts_in soft reset reaches the ts_in domain
        write(7'h01, 32'h0000_0203);
        repeat (6) @(posedge ts_in_clk);
        check("ts_in reset asserted", {31'd0, rst_ts_in_n}, 32'd0);
        check("core untouched", {31'd0, rst_core_n}, 32'd1);
        write(7'h01, 32'h0000_0003);
        repeat (6) @(posedge ts_in_clk);
        check("ts_in reset released", {31'd0, rst_ts_in_n}, 32'd1);

        // faster and slower clocks, frames back to back
        sck_half = 12.5;
        for (n = 0; n < 8; n = n + 1) begin
            pattern = $urandom;
            write(7'h05, pattern);
            expect_read("residual level at 40 MHz", 7'h05, pattern & 32'hffffff);
        end
        sck_half = 233.0;
        write(7'h06, 32'h00abcdef);
        expect_read("picture level at 2 MHz", 7'h06, 32'h00abcdef);
        sck_half = 25.0;

        // rst_n in mid-frame, then a write and a read as the first accesses
        spi_cs_n = 1'b0;
        #200;
        rst_n = 1'b0;
        #100;
        spi_cs_n = 1'b1;
        #50;
        rst_n = 1'b1;
        #10;
        write(7'h04, 32'd77);
        expect_read("first write after reset", 7'h04, 32'd77);
        expect_read("pid back to reset", 7'h02, 32'h0100);

        if (failures == 0) $display("PASS tb_spi_regs %0d checks", checks);
        else $display("FAIL tb_spi_regs %0d of %0d checks", failures, checks);
        $finish;
    end

endmodule
