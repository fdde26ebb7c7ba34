`timescale 1ns / 1ps

module tb_ts_demux;

    reg         clk = 1'b0;
    reg         rst_n = 1'b1;
    reg         in_byte_valid = 1'b0;
    reg  [7:0]  in_byte_data = 8'd0;
    reg         in_byte_first = 1'b0;
    reg         in_byte_last = 1'b0;
    reg         in_byte_err = 1'b0;
    reg         in_byte_abort = 1'b0;
    reg  [12:0] cfg_video_pid = 13'h0100;
    reg         cfg_video_enable = 1'b1;
    reg         es_rec_ready = 1'b0;

    wire        es_rec_valid;
    wire [1:0]  es_rec_tag;
    wire [7:0]  es_rec_data;
    wire        pass_byte_valid;
    wire [7:0]  pass_byte_data;
    wire        pass_byte_first;
    wire        pass_byte_pcr_only;
    wire        evt_input_packet;
    wire        evt_passed_packet;
    wire        evt_video_packet;
    wire        evt_continuity_error;
    wire        evt_demux_overflow;

    always #4.1667 clk = ~clk;

    ts_demux u_dut (
        .clk                  (clk),
        .rst_n                (rst_n),
        .scan_en              (1'b0),
        .in_byte_valid        (in_byte_valid),
        .in_byte_data         (in_byte_data),
        .in_byte_first        (in_byte_first),
        .in_byte_last         (in_byte_last),
        .in_byte_err          (in_byte_err),
        .in_byte_abort        (in_byte_abort),
        .cfg_video_pid        (cfg_video_pid),
        .cfg_video_enable     (cfg_video_enable),
        .es_rec_valid         (es_rec_valid),
        .es_rec_ready         (es_rec_ready),
        .es_rec_tag           (es_rec_tag),
        .es_rec_data          (es_rec_data),
        .pass_byte_valid      (pass_byte_valid),
        .pass_byte_data       (pass_byte_data),
        .pass_byte_first      (pass_byte_first),
        .pass_byte_pcr_only   (pass_byte_pcr_only),
        .evt_input_packet     (evt_input_packet),
        .evt_passed_packet    (evt_passed_packet),
        .evt_video_packet     (evt_video_packet),
        .evt_continuity_error (evt_continuity_error),
        .evt_demux_overflow   (evt_demux_overflow)
    );

    integer beats [$];
    integer records [$];
    integer passed [$];
    integer counts [$];
    integer failures = 0;
    integer checks = 0;
    integer seen_counts [0:3];
    integer overflows = 0;
    integer gap_mode = 0;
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

    // passed bytes of a cut packet are left in the output buffer and overwritten by the next packet
    integer pass_packet [$];
    integer cut_packets = 0;
    task automatic check_passed;
        integer i;
        if (pass_packet.size() == 188) begin
            for (i = 0; i < 188; i = i + 1) begin
                checks = checks + 1;
                if (passed.size() == 0) begin
                    failures = failures + 1;
                    if (failures < 20) $display("FAIL %0t extra passed byte %h", $time, pass_packet[i]);
                end else begin
                    if (pass_packet[i] !== passed[0]) begin
                        failures = failures + 1;
                        if (failures < 20) $display("FAIL %0t passed byte %0d %h, expected %h (%0d left)", $time,
                                                    i, pass_packet[i], passed[0], passed.size());
                    end
                    void'(passed.pop_front());
                end
            end
        end else if (pass_packet.size() != 0) begin
            cut_packets = cut_packets + 1;
        end
        pass_packet.delete();
    endtask

    // records and passed bytes in model order
    always @(posedge clk) begin
        if (es_rec_valid && es_rec_ready) begin
            checks = checks + 1;
            if (records.size() == 0) begin
                failures = failures + 1;
                if (failures < 20) $display("FAIL %0t extra record %0d %h", $time, es_rec_tag, es_rec_data);
            end else begin
                if ({es_rec_tag, es_rec_data} !== records[0][9:0]) begin
                    failures = failures + 1;
                    if (failures < 20) $display("FAIL %0t record %0d %h, expected %0d %h (%0d left)", $time, es_rec_tag,
                                                es_rec_data, records[0][9:8], records[0][7:0], records.size());
                end
                void'(records.pop_front());
            end
        end
        if (pass_byte_valid) begin
            if (pass_byte_first) check_passed();
            if (pass_packet.size() == 188) begin
                failures = failures + 1;
                $display("FAIL %0t passed packet longer than 188 bytes", $time);
            end
            pass_packet.push_back({pass_byte_first, pass_byte_pcr_only, pass_byte_data});
        end
        if (evt_input_packet) seen_counts[0] = seen_counts[0] + 1;
        if (evt_passed_packet) seen_counts[1] = seen_counts[1] + 1;
        if (evt_video_packet) seen_counts[2] = seen_counts[2] + 1;
        if (evt_continuity_error) seen_counts[3] = seen_counts[3] + 1;
        if (evt_demux_overflow) overflows = overflows + 1;
    end

    // parser side: mostly ready, with stalls of a few tens of cycles
    integer stall = 0;
    always @(negedge clk) begin
        if (stall > 0) begin
            stall = stall - 1;
            es_rec_ready = 1'b0;
        end else if (($urandom % 200) == 0) begin
            stall = 5 + $urandom % 16;
            es_rec_ready = 1'b0;
        end else begin
            es_rec_ready = ($urandom % 10) < 8;
        end
    end

    integer n;
    integer spacing;

    initial begin
        for (n = 0; n < 4; n = n + 1) seen_counts[n] = 0;
        if (!$value$plusargs("vectors=%s", directory)) directory = "build/ts/vectors_1";
        load("beats.hex", beats);
        load("records.hex", records);
        load("passed.hex", passed);
        load("counts.hex", counts);
        $display("%0d beats, %0d records, %0d passed bytes", beats.size(), records.size(), passed.size());

        #1;
        rst_n = 1'b0;
        #40;
        rst_n = 1'b1;
        repeat (4) @(posedge clk);

        // beats as ts_input gives them: one in four cycles or more, an abort directly ahead of a first
        for (n = 0; n < beats.size(); n = n + 1) begin
            @(negedge clk);
            in_byte_valid = 1'b1;
            in_byte_abort = beats[n][11];
            in_byte_first = beats[n][10];
            in_byte_last = beats[n][9];
            in_byte_err = beats[n][8];
            in_byte_data = beats[n][7:0];
            cfg_video_enable = beats[n][25];
            cfg_video_pid = beats[n][24:12];
            if (n % 4000 == 0) gap_mode = $urandom % 3;
            spacing = beats[n][11] ? 0 : (gap_mode == 0) ? 3 + $urandom % 2 : (gap_mode == 1) ? 3 :
                      (($urandom % 20) == 0) ? 0 : 3 + $urandom % 4;
            @(negedge clk);
            in_byte_valid = 1'b0;
            repeat (spacing) @(negedge clk);
        end
        repeat (400) @(posedge clk);
        check_passed();

        checks = checks + 1;
        if (records.size() != 0 || passed.size() != 0) begin
            failures = failures + 1;
            $display("FAIL %0d records and %0d passed bytes never came", records.size(), passed.size());
        end
        for (n = 0; n < 4; n = n + 1) begin
            checks = checks + 1;
            if (seen_counts[n] != counts[n]) begin
                failures = failures + 1;
                $display("FAIL counter %0d: %0d events, model %0d", n, seen_counts[n], counts[n]);
            end
        end
        checks = checks + 1;
        if (overflows != 0) begin
            failures = failures + 1;
            $display("FAIL %0d input queue overflows", overflows);
        end
        $display("%0d cut packets left in the passed stream", cut_packets);
        $display("events: input %0d passed %0d video %0d continuity %0d", seen_counts[0], seen_counts[1],
                 seen_counts[2], seen_counts[3]);
        if (failures == 0) $display("PASS tb_ts_demux %0d checks", checks);
        else $display("FAIL tb_ts_demux %0d of %0d checks", failures, checks);
        $finish;
    end

endmodule
