`timescale 1ns / 1ps

module tb_transport_path;

    reg        core_clk_drive = 1'b0;
    reg        ts_in_clk_drive = 1'b0;
    reg        rst_n_drive = 1'b1;
    reg        ts_in_valid_drive = 1'b0;
    reg        ts_in_sync_drive = 1'b0;
    reg        ts_in_err_drive = 1'b0;
    reg  [7:0] ts_in_data_drive = 8'd0;
    reg        spi_sck_drive = 1'b0;
    reg        spi_cs_n_drive = 1'b1;
    reg        spi_mosi_drive = 1'b0;

    wire       core_clk = core_clk_drive;
    wire       rst_n = rst_n_drive;
    wire       test_mode = 1'b0;
    wire       scan_en = 1'b0;
    wire       ts_in_clk = ts_in_clk_drive;
    wire       ts_in_valid = ts_in_valid_drive;
    wire       ts_in_sync = ts_in_sync_drive;
    wire       ts_in_err = ts_in_err_drive;
    wire [7:0] ts_in_data = ts_in_data_drive;
    wire       ts_out_clk;
    wire       ts_out_valid;
    wire       ts_out_sync;
    wire [7:0] ts_out_data;
    wire       spi_sck = spi_sck_drive;
    wire       spi_cs_n = spi_cs_n_drive;
    wire       spi_mosi = spi_mosi_drive;
    wire       spi_miso;
    wire       irq;

    always #4.1667 core_clk_drive = ~core_clk_drive;
    always #18.5185 ts_in_clk_drive = ~ts_in_clk_drive;

    toulon_chip u_chip (
        .core_clk     (core_clk),
        .rst_n        (rst_n),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .ts_in_clk    (ts_in_clk),
        .ts_in_valid  (ts_in_valid),
        .ts_in_sync   (ts_in_sync),
        .ts_in_err    (ts_in_err),
        .ts_in_data   (ts_in_data),
        .ts_out_clk   (ts_out_clk),
        .ts_out_valid (ts_out_valid),
        .ts_out_sync  (ts_out_sync),
        .ts_out_data  (ts_out_data),
        .spi_sck      (spi_sck),
        .spi_cs_n     (spi_cs_n),
        .spi_mosi     (spi_mosi),
        .spi_miso     (spi_miso),
        .irq          (irq)
    );

    integer pins_in [$];
    integer pins_out [$];
    integer counts [$];
    integer failures = 0;
    integer checks = 0;
    integer packets_out = 0;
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

    task automatic check(input string what, input [31:0] seen, input [31:0] wanted);
        checks = checks + 1;
        if (seen !== wanted) begin
            failures = failures + 1;
            if (failures < 20) $display("FAIL %0t %s: %h, expected %h", $time, what, seen, wanted);
        end
    endtask

    // spi mode 0 at 20 MHz
    task automatic frame(input [7:0] command, input [31:0] data, input integer edges, output [31:0] answer);
        integer i;
        reg [39:0] out_bits;
        out_bits = {command, data};
        answer = 32'd0;
        spi_cs_n_drive = 1'b0;
        #25;
        for (i = 1; i <= edges; i = i + 1) begin
            spi_mosi_drive = (i <= 8 || command[7]) ? out_bits[40 - i] : 1'b0;
            #25;
            if (i >= 17) answer = {answer[30:0], spi_miso};
            spi_sck_drive = 1'b1;
            #25;
            spi_sck_drive = 1'b0;
        end
        #25;
        spi_cs_n_drive = 1'b1;
        spi_mosi_drive = 1'b0;
        #100;
    endtask

    task automatic write(input [6:0] address, input [31:0] data);
        reg [31:0] unused;
        frame({1'b1, address}, data, 40, unused);
    endtask

    task automatic expect_read(input string what, input [6:0] address, input [31:0] wanted);
        reg [31:0] value;
        frame({1'b0, address}, 32'd0, 48, value);
        check(what, value, wanted);
    endtask

    // output packets at the board, on the rising edge of ts_out_clk. With resets in the stream the
    // packets must still be whole and in order, but some may be missing.
    integer packet [$];
    reg     with_resets = 1'b0;
    reg     core_in_reset = 1'b0;
    integer skipped = 0;

    function automatic bit expected_head_matches;
        if (pins_out.size() < 188) return 1'b0;
        for (int i = 0; i < 188; i = i + 1) begin
            if (packet[i] !== (pins_out[i] & 8'hff)) return 1'b0;
        end
        return 1'b1;
    endfunction

    always @(posedge ts_out_clk) begin
        if (ts_out_valid) begin
            if (ts_out_sync) packet.delete();
            packet.push_back(ts_out_data);
            if (packet.size() == 188) begin
                packets_out = packets_out + 1;
                if (with_resets) begin
                    checks = checks + 1;
                    while (pins_out.size() >= 188 && !expected_head_matches()) begin
                        for (int i = 0; i < 188; i = i + 1) void'(pins_out.pop_front());
                        skipped = skipped + 1;
                    end
                    if (pins_out.size() < 188) begin
                        failures = failures + 1;
                        $display("FAIL %0t output packet %0d matches no expected packet", $time, packets_out);
                    end else begin
                        for (int i = 0; i < 188; i = i + 1) void'(pins_out.pop_front());
                    end
                end else begin
                    for (int i = 0; i < 188; i = i + 1) begin
                        checks = checks + 1;
                        if (pins_out.size() == 0) begin
                            failures = failures + 1;
                            $display("FAIL %0t extra output packet", $time);
                            break;
                        end
                        if (packet[i] !== (pins_out[0] & 8'hff)) begin
                            failures = failures + 1;
                            if (failures < 20) $display("FAIL %0t packet %0d byte %0d is %h, expected %h", $time,
                                                        packets_out, i, packet[i], pins_out[0] & 8'hff);
                        end
                        void'(pins_out.pop_front());
                    end
                end
                packet.delete();
            end
        end else if (packet.size() != 0) begin
            if (!core_in_reset) begin
                failures = failures + 1;
                $display("FAIL %0t packet interrupted after %0d bytes", $time, packet.size());
            end
            packet.delete();
        end
    end

    // soft resets of each domain in the first half of the stream, so that the rest must come out whole
    task automatic reset_pulses;
        integer spacing;
        spacing = pins_in.size() * 37 / 20;
        for (int k = 0; k < 8; k = k + 1) begin
            #(spacing / 2 + $urandom % spacing);
            if (k % 2 == 0) begin
                write(7'h01, 32'h202);
                write(7'h01, 32'h002);
            end else begin
                core_in_reset = 1'b1;
                write(7'h01, 32'h102);
                write(7'h01, 32'h002);
                #2000;
                core_in_reset = 1'b0;
            end
        end
    endtask

    integer n;
    integer wait_cycles;

    initial begin
        if (!$value$plusargs("vectors=%s", directory)) directory = "build/ts/vectors/case_errors";
        load("pins_in.hex", pins_in);
        load("pins_out.hex", pins_out);
        load("pins_counts.hex", counts);

        #1;
        rst_n_drive = 1'b0;
        #40;
        rst_n_drive = 1'b1;
        #40;
        rst_n_drive = 1'b0;
        #100;
        rst_n_drive = 1'b1;
        #20;

        expect_read("id", 7'h00, 32'h54525401);
        write(7'h01, 32'h2);
        expect_read("control", 7'h01, 32'h2);
        write(7'h09, 32'h1);

        // stream at the full 27 MHz byte rate
        with_resets = $test$plusargs("resets");
        fork
            begin
                for (n = 0; n < pins_in.size(); n = n + 1) begin
                    @(negedge ts_in_clk);
                    ts_in_valid_drive = 1'b1;
                    ts_in_err_drive = pins_in[n][9];
                    ts_in_sync_drive = pins_in[n][8];
                    ts_in_data_drive = pins_in[n][7:0];
                end
                @(negedge ts_in_clk);
                ts_in_valid_drive = 1'b0;
            end
            if (with_resets) reset_pulses();
        join

        wait_cycles = 0;
        while (pins_out.size() != 0 && wait_cycles < 100000) begin
            @(posedge core_clk);
            wait_cycles = wait_cycles + 1;
        end
        repeat (1000) @(posedge core_clk);
        check("the last expected packet came out", pins_out.size(), 0);

        if (with_resets) begin
            $display("%0d expected packets lost to resets", skipped);
        end else begin
            expect_read("packets in", 7'h10, counts[0]);
            expect_read("packets passed", 7'h11, counts[1]);
            expect_read("sync errors", 7'h18, counts[2]);
            expect_read("continuity errors", 7'h19, counts[3]);
            expect_read("video packets in", 7'h12, 32'd0);
            expect_read("irq status", 7'h08, {30'd0, counts[3] != 0, counts[2] != 0});
            check("irq pin", irq, counts[2] != 0);
        end

        $display("%0d packets out", packets_out);
        if (failures == 0) $display("PASS tb_transport_path %0d checks", checks);
        else $display("FAIL tb_transport_path %0d of %0d checks", failures, checks);
        $finish;
    end

endmodule
