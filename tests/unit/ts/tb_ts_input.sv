`timescale 1ns / 1ps

module tb_ts_input;

    reg        core_clk = 1'b0;
    reg        ts_in_clk = 1'b0;
    reg        rst_n = 1'b1;
    reg        soft_core_reset = 1'b0;
    reg        soft_ts_in_reset = 1'b0;
    reg        ts_in_valid = 1'b0;
    reg        ts_in_sync = 1'b0;
    reg        ts_in_err = 1'b0;
    reg  [7:0] ts_in_data = 8'd0;
    real       core_half = 4.1667;
    real       ts_in_half = 18.5185;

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
    wire       in_byte_valid;
    wire [7:0] in_byte_data;
    wire       in_byte_first;
    wire       in_byte_last;
    wire       in_byte_err;
    wire       in_byte_abort;
    wire       evt_sync_error;
    wire       evt_input_overflow;

    always #(core_half) core_clk = ~core_clk;
    always #(ts_in_half) ts_in_clk = ~ts_in_clk;

    clock_reset u_clock_reset (
        .core_clk          (core_clk),
        .ts_in_clk         (ts_in_clk),
        .spi_sck           (1'b0),
        .spi_cs_n          (1'b1),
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

    ts_input u_dut (
        .clk                (clk_group0),
        .rst_n              (rst_core_n),
        .rst_chip_n         (rst_chip_n),
        .clk_ts_in          (clk_ts_in),
        .rst_ts_in_n        (rst_ts_in_n),
        .rst_ts_in_chip_n   (rst_ts_in_chip_n),
        .scan_en            (1'b0),
        .ts_in_valid        (ts_in_valid),
        .ts_in_sync         (ts_in_sync),
        .ts_in_err          (ts_in_err),
        .ts_in_data         (ts_in_data),
        .in_byte_valid      (in_byte_valid),
        .in_byte_data       (in_byte_data),
        .in_byte_first      (in_byte_first),
        .in_byte_last       (in_byte_last),
        .in_byte_err        (in_byte_err),
        .in_byte_abort      (in_byte_abort),
        .evt_sync_error     (evt_sync_error),
        .evt_input_overflow (evt_input_overflow)
    );

    // expected beats: {abort, first, last, err, data}
    reg [11:0] expected [$];
    integer failures = 0;
    integer checks = 0;
    integer sync_errors_sent = 0;
    integer sync_errors_seen = 0;
    integer overflows_seen = 0;
    integer beats_seen = 0;
    integer packets_seen = 0;
    reg     exact = 1'b1;

    // framing as the interface chapter states it
    reg     model_in_packet = 1'b0;
    reg     model_open = 1'b0;
    integer model_index = 0;
    reg     model_err = 1'b0;

    task automatic model_byte(input reg sync, input reg err, input reg [7:0] data);
        if (sync && data == 8'h47) begin
            if (model_in_packet) sync_errors_sent = sync_errors_sent + 1;
            if (model_open) expected.push_back({1'b1, 11'd0});
            expected.push_back({1'b0, 1'b1, 1'b0, err, data});
            model_in_packet = 1'b1;
            model_open = 1'b1;
            model_index = 1;
            model_err = err;
        end else if (sync) begin
            sync_errors_sent = sync_errors_sent + 1;
            model_in_packet = 1'b0;
        end else if (model_in_packet) begin
            expected.push_back({1'b0, 1'b0, model_index == 187, model_err, data});
            if (model_index == 187) begin
                model_in_packet = 1'b0;
                model_open = 1'b0;
            end
            model_index = model_index + 1;
        end
    endtask

    // pins change on the falling edge, away from the sampling edge
    task automatic send(input reg valid, input reg sync, input reg err, input reg [7:0] data);
        @(negedge ts_in_clk);
        ts_in_valid = valid;
        ts_in_sync = sync;
        ts_in_err = err;
        ts_in_data = data;
        if (valid && exact) model_byte(sync, err, data);
    endtask

    task automatic idle(input integer cycles);
        repeat (cycles) send(1'b0, 1'b0, 1'b0, $urandom);
    endtask

    // a packet of length bytes (188 for a whole one), gaps with probability gap_percent
    task automatic packet(input integer length, input reg err, input integer gap_percent, input reg [7:0] start);
        integer i;
        send(1'b1, 1'b1, err, 8'h47);
        for (i = 1; i < length; i = i + 1) begin
            while (($urandom % 100) < gap_percent) send(1'b0, 1'b0, 1'b0, $urandom);
            send(1'b1, 1'b0, $urandom, start + i[7:0]);
        end
    endtask

    // checker
    always @(posedge clk_group0) begin
        if (evt_sync_error) sync_errors_seen = sync_errors_seen + 1;
        if (evt_input_overflow) overflows_seen = overflows_seen + 1;
        if (in_byte_valid) begin
            beats_seen = beats_seen + 1;
            if (in_byte_last) packets_seen = packets_seen + 1;
            if (exact) begin
                checks = checks + 1;
                if (expected.size() == 0) begin
                    failures = failures + 1;
                    $display("FAIL %0t unexpected beat abort %b first %b last %b data %h", $time,
                             in_byte_abort, in_byte_first, in_byte_last, in_byte_data);
                end else begin
                    if (in_byte_abort) begin
                        if (expected[0][11] !== 1'b1) begin
                            failures = failures + 1;
                            $display("FAIL %0t abort where %h expected", $time, expected[0]);
                        end
                    end else if ({in_byte_abort, in_byte_first, in_byte_last, in_byte_err, in_byte_data} !== expected[0]) begin
                        failures = failures + 1;
                        $display("FAIL %0t beat %b%b%b%b %h, expected %h", $time, in_byte_abort, in_byte_first,
                                 in_byte_last, in_byte_err, in_byte_data, expected[0]);
                    end
                    void'(expected.pop_front());
                end
            end
        end
    end

    // packet integrity when the exact order cannot be predicted
    reg     integrity_open = 1'b0;
    integer integrity_index = 0;
    reg [7:0] integrity_start = 8'd0;
    always @(posedge clk_group0 or negedge rst_core_n) begin
        if (!rst_core_n) begin
            integrity_open = 1'b0;
        end else if (in_byte_valid && !exact) begin
            if (in_byte_abort) begin
                if (!integrity_open) begin
                    failures = failures + 1;
                    $display("FAIL %0t abort with no packet open", $time);
                end
                integrity_open = 1'b0;
            end else if (in_byte_first) begin
                if (integrity_open) begin
                    failures = failures + 1;
                    $display("FAIL %0t first byte inside an open packet", $time);
                end
                integrity_open = 1'b1;
                integrity_index = 1;
            end else begin
                if (!integrity_open) begin
                    failures = failures + 1;
                    $display("FAIL %0t byte outside a packet", $time);
                end
                if (integrity_index == 1) integrity_start = in_byte_data - 8'd1;
                if (in_byte_data !== integrity_start + integrity_index[7:0]) begin
                    failures = failures + 1;
                    $display("FAIL %0t byte %0d is %h", $time, integrity_index, in_byte_data);
                end
                if (in_byte_last !== (integrity_index == 187)) begin
                    failures = failures + 1;
                    $display("FAIL %0t last flag at byte %0d", $time, integrity_index);
                end
                if (in_byte_last) integrity_open = 1'b0;
                integrity_index = integrity_index + 1;
            end
            checks = checks + 1;
        end
    end

    task automatic drain;
        repeat (40) @(posedge core_clk);
        if (expected.size() != 0) begin
            failures = failures + 1;
            $display("FAIL %0t %0d beats never arrived", $time, expected.size());
            expected.delete();
        end
    endtask

    task automatic expect_count(input string what, input integer seen, input integer wanted);
        checks = checks + 1;
        if (seen != wanted) begin
            failures = failures + 1;
            $display("FAIL %s: %0d, expected %0d", what, seen, wanted);
        end
    endtask

    integer n;
    integer packets_before;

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
        idle(4);

        // whole packets back to back, then with gaps
        for (n = 0; n < 10; n = n + 1) packet(188, n[0], 0, n * 16);
        for (n = 0; n < 10; n = n + 1) packet(188, 1'b0, 30, 8'h80 + n);
        idle(4);
        drain();
        expect_count("packets after bursts", packets_seen, 20);

        // short packets cut by the next sync byte
        packet(100, 1'b0, 0, 8'h10);
        packet(188, 1'b0, 10, 8'h20);
        packet(3, 1'b1, 0, 8'h30);
        packet(1, 1'b0, 0, 8'h40);
        packet(188, 1'b1, 0, 8'h50);
        idle(4);
        drain();

        // sync high on a wrong value, inside and outside a packet, then stray bytes
        packet(50, 1'b0, 0, 8'h60);
        send(1'b1, 1'b1, 1'b0, 8'h46);
        send(1'b1, 1'b0, 1'b0, 8'h47);
        send(1'b1, 1'b0, 1'b0, 8'h11);
        packet(188, 1'b0, 0, 8'h70);
        send(1'b1, 1'b0, 1'b0, 8'h22);
        send(1'b1, 1'b1, 1'b0, 8'hb8);
        packet(188, 1'b0, 0, 8'h90);
        idle(4);
        drain();
        expect_count("sync errors", sync_errors_seen, sync_errors_sent);

        // ts_in soft reset in mid-packet: bytes during it are ignored, writes resume at the next sync
        packet(188, 1'b0, 0, 8'h01);
        packet(90, 1'b0, 0, 8'h02);
        idle(3);
        drain();
        integrity_open = 1'b1;
        integrity_index = 90;
        integrity_start = 8'h02;
        exact = 1'b0;
        soft_ts_in_reset = 1'b1;
        packet(60, 1'b0, 0, 8'h03);
        soft_ts_in_reset = 1'b0;
        send(1'b1, 1'b0, 1'b0, 8'h33);
        send(1'b1, 1'b0, 1'b0, 8'h34);
        idle(8);
        exact = 1'b1;
        model_in_packet = 1'b0;
        model_open = 1'b1;
        packets_before = packets_seen;
        packet(188, 1'b0, 0, 8'h04);
        packet(188, 1'b1, 0, 8'h05);
        idle(4);
        drain();
        expect_count("packets after ts_in reset", packets_seen - packets_before, 2);

        $display("phase core reset %0t", $time);
        // core soft reset in mid-traffic: nothing leaves during it, then whole packets again
        integrity_open = 1'b0;
        exact = 1'b0;
        packets_before = packets_seen;
        fork
            begin
                for (n = 0; n < 6; n = n + 1) packet(188, 1'b0, 5, n * 8);
            end
            begin
                repeat (900) @(posedge core_clk);
                soft_core_reset = 1'b1;
                repeat (3) @(posedge core_clk);
                #1;
                checks = checks + 1;
                if (rst_core_n !== 1'b0) begin
                    failures = failures + 1;
                    $display("FAIL core reset did not assert");
                end
                repeat (1200) begin
                    @(posedge clk_group0);
                    if (in_byte_valid) begin
                        failures = failures + 1;
                        $display("FAIL %0t beat during core reset", $time);
                    end
                end
                soft_core_reset = 1'b0;
            end
        join
        idle(8);
        expect_count("packets around core reset", packets_seen - packets_before >= 3, 1);

        $display("phase overflow %0t", $time);
        // a slow core lets the fifo fill: the cut packet is aborted and the overflow counted
        core_half = 80.0;
        for (n = 0; n < 3; n = n + 1) packet(188, 1'b0, 0, n * 8);
        core_half = 4.1667;
        idle(8);
        for (n = 0; n < 2; n = n + 1) packet(188, 1'b0, 0, n * 8);
        idle(20);
        repeat (50) @(posedge core_clk);
        expect_count("overflow seen", overflows_seen > 0, 1);

        $display("phase rst_n %0t", $time);
        // rst_n in mid-packet, then whole packets
        packet(120, 1'b0, 0, 8'h00);
        rst_n = 1'b0;
        idle(3);
        rst_n = 1'b1;
        idle(3);
        packets_before = packets_seen;
        integrity_open = 1'b0;
        for (n = 0; n < 3; n = n + 1) packet(188, 1'b0, 0, n * 8);
        idle(8);
        repeat (40) @(posedge core_clk);
        expect_count("packets after rst_n", packets_seen - packets_before, 3);

        $display("ts_input: %0d beats, %0d packets, %0d sync errors, %0d overflows", beats_seen, packets_seen,
                 sync_errors_seen, overflows_seen);
        if (failures == 0) $display("PASS tb_ts_input %0d checks", checks);
        else $display("FAIL tb_ts_input %0d of %0d checks", failures, checks);
        $finish;
    end

endmodule
