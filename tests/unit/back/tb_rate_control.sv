module tb_rate_control;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #4.1665 clk = ~clk;

    logic [8:0]  ratio = 9'd192;
    logic [23:0] residual_level = 24'd0;
    logic [23:0] picture_level = 24'd0;
    logic        update_valid = 1'b0;
    logic [15:0] update_out = 16'd0;
    logic [15:0] update_in = 16'd0;
    logic        drop_valid = 1'b0;
    logic [15:0] drop_bytes = 16'd0;
    logic        drop_residual;
    logic        drop_picture;
    logic [31:0] fullness;

    rate_control u_rate_control (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (1'b0),
        .cfg_rate_ratio     (ratio),
        .cfg_residual_level (residual_level),
        .cfg_picture_level  (picture_level),
        .rc_update_valid    (update_valid),
        .rc_update_out_bits (update_out),
        .rc_update_in_bits  (update_in),
        .rc_drop_valid      (drop_valid),
        .rc_drop_bytes      (drop_bytes),
        .drop_residual      (drop_residual),
        .drop_picture       (drop_picture),
        .fullness           (fullness)
    );

    // fullness as the unit chapter defines it, kept here in 64 bits
    longint expected = 0;
    integer errors = 0;
    integer checks = 0;

    function automatic longint saturate(input longint value);
        if (value < 0)
            return 0;
        if (value > 64'hffff_ffff)
            return 64'hffff_ffff;
        return value;
    endfunction

    // apply one cycle of inputs, then compare after the five pipeline stages
    task automatic apply(input logic update, input integer out_bits, input integer in_bits,
                         input logic drop, input integer bytes);
        @(negedge clk);
        update_valid = update;
        update_out = out_bits;
        update_in = in_bits;
        drop_valid = drop;
        drop_bytes = bytes;
        expected = saturate(expected + (update ? 256 * longint'(out_bits) - longint'(ratio) * in_bits : 0)
            - (drop ? 8 * longint'(ratio) * bytes : 0));
        @(negedge clk);
        update_valid = 1'b0;
        drop_valid = 1'b0;
        repeat (4) @(negedge clk);
        checks = checks + 1;
        if (fullness != expected[31:0]) begin
            errors = errors + 1;
            if (errors <= 10)
                $display("ERROR: fullness %0d, expected %0d (update %0d out %0d in %0d, drop %0d bytes %0d)",
                    fullness, expected, update, out_bits, in_bits, drop, bytes);
        end
        checks = checks + 2;
        if (drop_residual != ((expected >> 8) > residual_level) || drop_picture != ((expected >> 8) > picture_level)) begin
            errors = errors + 1;
            if (errors <= 10)
                $display("ERROR: decisions %0d %0d at fullness %0d, levels %0d %0d", drop_residual,
                    drop_picture, expected, residual_level, picture_level);
        end
    endtask

    initial begin
        repeat (4) @(negedge clk);
        checks = checks + 1;
        if (fullness != 0 || drop_residual || drop_picture) begin
            errors = errors + 1;
            $display("ERROR: outputs not cleared in reset");
        end
        rst_n = 1'b1;
        @(negedge clk);

        // random traffic around the levels
        residual_level = 24'd3000;
        picture_level = 24'd6000;
        for (integer step = 0; step < 2000; step = step + 1) begin
            if (step % 500 == 0)
                ratio = $urandom_range(0, 256);
            case ($urandom_range(0, 9))
                0: apply(1'b0, 0, 0, 1'b1, $urandom_range(0, 4000));
                1: apply(1'b1, $urandom_range(0, 65535), $urandom_range(0, 65535), 1'b1, $urandom_range(0, 65535));
                default: apply(1'b1, $urandom_range(0, 3000), $urandom_range(0, 3000), 1'b0, 0);
            endcase
        end

        // floor: a large input count empties the buffer
        ratio = 9'd256;
        apply(1'b1, 0, 65535, 1'b0, 0);
        apply(1'b0, 0, 0, 1'b1, 65535);

        // ceiling: ratio 0 and full output units reach 2^32 - 1 after 256 updates
        ratio = 9'd0;
        for (integer step = 0; step < 260; step = step + 1)
            apply(1'b1, 65535, 65535, 1'b0, 0);

        // thresholds: fullness/256 equal to the level does not drop, one more does
        ratio = 9'd256;
        while (expected != 0)
            apply(1'b1, 0, 65535, 1'b1, 65535);
        ratio = 9'd0;
        residual_level = 24'd100;
        picture_level = 24'd101;
        apply(1'b1, 100, 0, 1'b0, 0);
        apply(1'b1, 1, 0, 1'b0, 0);
        apply(1'b1, 1, 0, 1'b0, 0);

        // a level written without an update takes effect on its own
        @(negedge clk);
        residual_level = 24'd200;
        repeat (1) @(negedge clk);
        checks = checks + 1;
        if (drop_residual) begin
            errors = errors + 1;
            $display("ERROR: drop_residual stays high after the level was raised");
        end

        if (errors == 0)
            $display("PASS tb_rate_control: %0d checks", checks);
        else
            $display("FAIL tb_rate_control: %0d of %0d checks failed", errors, checks);
        $finish;
    end

endmodule
