`timescale 1ns / 1ps

module tb_ts_packetizer;

    reg         core_clk = 1'b0;
    reg         rst_n = 1'b1;
    reg         pass_byte_valid = 1'b0;
    reg  [7:0]  pass_byte_data = 8'd0;
    reg         pass_byte_first = 1'b0;
    reg         pass_byte_pcr_only = 1'b0;
    reg         es_out_valid = 1'b0;
    reg  [1:0]  es_out_tag = 2'd0;
    reg  [7:0]  es_out_data = 8'd0;
    reg  [12:0] cfg_video_pid = 13'h0100;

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
    wire        es_out_ready;
    wire        out_enable;
    wire        out_write;
    wire [8:0]  out_address;
    wire [63:0] out_write_data;
    wire [63:0] out_read_data;
    wire        ts_out_valid;
    wire        ts_out_sync;
    wire [7:0]  ts_out_data;
    wire        evt_video_packet_out;
    wire        evt_output_overflow;

    always #4.1667 core_clk = ~core_clk;

    clock_reset u_clock_reset (
        .core_clk          (core_clk),
        .ts_in_clk         (1'b0),
        .spi_sck           (1'b0),
        .spi_cs_n          (1'b1),
        .rst_n             (rst_n),
        .test_mode         (1'b0),
        .scan_en           (1'b0),
        .soft_core_reset   (1'b0),
        .soft_ts_in_reset  (1'b0),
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

    ts_packetizer u_dut (
        .clk                  (clk_group3),
        .rst_n                (rst_core_n),
        .scan_en              (1'b0),
        .clk_ts_out_launch    (clk_ts_out_launch),
        .ts_out_tick          (ts_out_tick),
        .cfg_video_pid        (cfg_video_pid),
        .pass_byte_valid      (pass_byte_valid),
        .pass_byte_data       (pass_byte_data),
        .pass_byte_first      (pass_byte_first),
        .pass_byte_pcr_only   (pass_byte_pcr_only),
        .es_out_valid         (es_out_valid),
        .es_out_ready         (es_out_ready),
        .es_out_tag           (es_out_tag),
        .es_out_data          (es_out_data),
        .out_enable           (out_enable),
        .out_write            (out_write),
        .out_address          (out_address),
        .out_write_data       (out_write_data),
        .out_read_data        (out_read_data),
        .ts_out_valid         (ts_out_valid),
        .ts_out_sync          (ts_out_sync),
        .ts_out_data          (ts_out_data),
        .evt_video_packet_out (evt_video_packet_out),
        .evt_output_overflow  (evt_output_overflow)
    );

    sram_512x64 u_out_buf (
        .clk        (clk_group3),
        .enable     (out_enable),
        .write      (out_write),
        .address    (out_address),
        .write_data (out_write_data),
        .read_data  (out_read_data)
    );

    integer pass_in [$];
    integer es_out [$];
    integer out_video [$];
    integer out_pass [$];
    integer config_values [$];
    integer failures = 0;
    integer checks = 0;
    integer video_packets = 0;
    integer passed_packets = 0;
    integer video_events = 0;
    integer overflows = 0;
    integer pace = 6;
    string  directory;

    task automatic load(input string name, inout integer values [$]);
        integer handle;
        integer value;
        handle = $fopen({directory, "/", name}, "r");
        if (handle == 0) begin
            $display("FAIL cannot open %s/%s", directory, name);
            $finish;
        end
        while ($fscanf(handle, "%h", value) == 1) values.push_back(value);
        $fclose(handle);
    endtask

    task automatic fail(input string text);
        failures = failures + 1;
        if (failures < 20) $display("FAIL %0t %s", $time, text);
    endtask

    // output pins as the board sees them, on the rising edge of ts_out_clk
    integer packet [$];
    integer idle_bytes = 1;
    // a passed packet may carry the video pid (video off, or another pid selected in the stream),
    // so a packet goes to the video list only when it is the next video packet
    function automatic bit next_video_matches;
        integer i;
        if (out_video.size() < 188) return 1'b0;
        for (i = 0; i < 188; i = i + 1) begin
            if (packet[i] !== (out_video[i] & 8'hff)) return 1'b0;
        end
        return 1'b1;
    endfunction

    // a pcr packet carries the counter of the last video packet out before it
    integer last_video_counter = 15;

    task automatic check_packet;
        integer i;
        integer expected;
        if (next_video_matches()) begin
            video_packets = video_packets + 1;
            last_video_counter = packet[3][3:0];
            checks = checks + 1;
            for (i = 0; i < 188; i = i + 1) void'(out_video.pop_front());
        end else begin
            passed_packets = passed_packets + 1;
            for (i = 0; i < 188; i = i + 1) begin
                checks = checks + 1;
                if (out_pass.size() == 0) begin
                    fail($sformatf("extra packet, video expected %h %h %h %h", out_video[0], out_video[1],
                                   out_video[2], out_video[3]));
                    break;
                end
                expected = out_pass.pop_front();
                if ((expected & 32'h200) && packet[i][3:0] !== last_video_counter[3:0]) begin
                    fail($sformatf("pcr packet %0d has continuity counter %0d, last video packet out %0d",
                                   passed_packets, packet[i][3:0], last_video_counter));
                end
                if ((expected & 32'h200) ? (packet[i][7:4] !== expected[7:4]) : (packet[i] !== (expected & 8'hff))) begin
                    fail($sformatf("passed packet %0d byte %0d is %h, expected %h", passed_packets, i, packet[i],
                                   expected & 8'hff));
                end
            end
        end
    endtask

    always @(posedge ts_out_clk) begin
        if (ts_out_valid) begin
            if (ts_out_sync) begin
                if (packet.size() != 0) fail($sformatf("packet of %0d bytes", packet.size()));
                if (idle_bytes == 0) fail("no idle byte between packets");
                packet.delete();
            end else if (packet.size() == 0) begin
                fail("byte outside a packet");
            end
            packet.push_back(ts_out_data);
            if (packet.size() == 188) begin
                check_packet();
                packet.delete();
            end
            idle_bytes = 0;
        end else begin
            if (packet.size() != 0) fail($sformatf("packet interrupted after %0d bytes", packet.size()));
            idle_bytes = idle_bytes + 1;
        end
    end

    always @(posedge clk_group3) begin
        if (evt_video_packet_out) video_events = video_events + 1;
        if (evt_output_overflow) overflows = overflows + 1;
    end

    // passed bytes in bursts of a packet, one byte a cycle or paced like the input
    task automatic drive_passed;
        integer n;
        integer burst;
        burst = 0;
        for (n = 0; n < pass_in.size(); n = n + 1) begin
            if (pass_in[n] & 32'h200) begin
                burst = ($urandom % 3) == 0;
                repeat (pace * 10 + $urandom % 200) @(negedge clk_group3);
            end
            pass_byte_valid = 1'b1;
            pass_byte_first = pass_in[n][9];
            pass_byte_pcr_only = pass_in[n][8];
            pass_byte_data = pass_in[n][7:0];
            @(negedge clk_group3);
            pass_byte_valid = 1'b0;
            if (!burst) repeat (pace - 1 + $urandom % 3) @(negedge clk_group3);
        end
    endtask

    // encoder bytes with random valid
    task automatic drive_video;
        integer n;
        for (n = 0; n < es_out.size(); n = n + 1) begin
            es_out_valid = 1'b1;
            es_out_tag = es_out[n][9:8];
            es_out_data = es_out[n][7:0];
            @(posedge clk_group3);
            while (!es_out_ready) @(posedge clk_group3);
            #1;
            es_out_valid = 1'b0;
            repeat ($urandom % (2 * pace)) @(posedge clk_group3);
            #1;
        end
    endtask

    integer wait_cycles;

    initial begin
        if (!$value$plusargs("vectors=%s", directory)) directory = "build/ts/vectors_1";
        void'($value$plusargs("pace=%d", pace));
        load("pass_in.hex", pass_in);
        load("es_out.hex", es_out);
        load("out_video.hex", out_video);
        load("out_pass.hex", out_pass);
        load("config.hex", config_values);
        cfg_video_pid = config_values[0];
        $display("%0d passed bytes in, %0d encoder bytes in, %0d video and %0d passed bytes expected", pass_in.size(),
                 es_out.size(), out_video.size(), out_pass.size());

        #1;
        rst_n = 1'b0;
        #40;
        rst_n = 1'b1;
        #40;
        rst_n = 1'b0;
        #40;
        rst_n = 1'b1;
        repeat (8) @(posedge core_clk);
        #1;

        fork
            drive_passed();
            drive_video();
        join

        // everything drains at the output rate
        wait_cycles = 0;
        while ((out_video.size() != 0 || out_pass.size() != 0) && wait_cycles < 200000) begin
            @(posedge core_clk);
            wait_cycles = wait_cycles + 1;
        end
        repeat (2000) @(posedge core_clk);

        checks = checks + 1;
        if (out_video.size() != 0 || out_pass.size() != 0) begin
            fail($sformatf("%0d video and %0d passed bytes never left", out_video.size(), out_pass.size()));
        end
        checks = checks + 1;
        if (video_events != config_values[1]) begin
            fail($sformatf("%0d video packet events, model %0d", video_events, config_values[1]));
        end
        checks = checks + 1;
        if (overflows != 0) fail($sformatf("%0d passed packets lost to a full buffer", overflows));

        $display("%0d video and %0d passed packets out", video_packets, passed_packets);
        if (failures == 0) $display("PASS tb_ts_packetizer %0d checks", checks);
        else $display("FAIL tb_ts_packetizer %0d of %0d checks", failures, checks);
        $finish;
    end

endmodule
