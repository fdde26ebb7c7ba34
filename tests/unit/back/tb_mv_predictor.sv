module tb_mv_predictor;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #4.1665 clk = ~clk;

    logic [4:0]  distance = 5'd4;

    logic        in_valid = 1'b0;
    logic        in_done;
    logic [1:0]  in_op = 2'd0;
    logic        in_bank = 1'b0;
    logic [6:0]  in_mb_x = 7'd0;
    logic [6:0]  in_mb_y = 7'd0;
    logic [6:0]  in_width = 7'd4;
    logic [12:0] in_first_mb = 13'd0;
    logic        in_intra = 1'b0;
    logic [1:0]  in_x4 = 2'd0;
    logic [1:0]  in_y4 = 2'd0;
    logic [2:0]  in_w4 = 3'd4;
    logic [2:0]  in_h4 = 3'd4;
    logic [1:0]  in_shape = 2'd0;
    logic [4:0]  in_ref = 5'd0;
    logic [15:0] in_mvd_x = 16'd0;
    logic [15:0] in_mvd_y = 16'd0;

    logic        out_valid = 1'b0;
    logic        out_done;
    logic [1:0]  out_op = 2'd0;
    logic        out_bank = 1'b0;
    logic [6:0]  out_mb_x = 7'd0;
    logic [6:0]  out_mb_y = 7'd0;
    logic [6:0]  out_width = 7'd4;
    logic [12:0] out_first_mb = 13'd0;
    logic        out_intra = 1'b0;
    logic [1:0]  out_x4 = 2'd0;
    logic [1:0]  out_y4 = 2'd0;
    logic [2:0]  out_w4 = 3'd4;
    logic [2:0]  out_h4 = 3'd4;
    logic [1:0]  out_shape = 2'd0;
    logic [4:0]  out_ref = 5'd0;
    logic        out_as_skip = 1'b0;
    logic        out_skip_ok;
    logic [15:0] out_pred_x;
    logic [15:0] out_pred_y;
    logic [15:0] out_mvd_x;
    logic [15:0] out_mvd_y;

    logic        mvi_enable, mvi_write, mvo_enable, mvo_write;
    logic [8:0]  mvi_address, mvo_address;
    logic [31:0] mvi_write_data, mvi_read_data, mvo_write_data, mvo_read_data;

    sram_512x32 u_mv_in (.clk(clk), .enable(mvi_enable), .write(mvi_write), .address(mvi_address),
        .write_data(mvi_write_data), .read_data(mvi_read_data));
    sram_512x32 u_mv_out (.clk(clk), .enable(mvo_enable), .write(mvo_write), .address(mvo_address),
        .write_data(mvo_write_data), .read_data(mvo_read_data));

    mv_predictor u_predictor (
        .clk                 (clk),
        .rst_n               (rst_n),
        .scan_en             (1'b0),
        .cfg_skip_distance   (distance),
        .mvreq_in_valid      (in_valid),
        .mvreq_in_done       (in_done),
        .mvreq_in_op         (in_op),
        .mvreq_in_bank       (in_bank),
        .mvreq_in_mb_x       (in_mb_x),
        .mvreq_in_mb_y       (in_mb_y),
        .mvreq_in_width      (in_width),
        .mvreq_in_first_mb   (in_first_mb),
        .mvreq_in_intra      (in_intra),
        .mvreq_in_x4         (in_x4),
        .mvreq_in_y4         (in_y4),
        .mvreq_in_w4         (in_w4),
        .mvreq_in_h4         (in_h4),
        .mvreq_in_shape      (in_shape),
        .mvreq_in_ref_idx    (in_ref),
        .mvreq_in_mvd_x      (in_mvd_x),
        .mvreq_in_mvd_y      (in_mvd_y),
        .mvreq_out_valid     (out_valid),
        .mvreq_out_done      (out_done),
        .mvreq_out_op        (out_op),
        .mvreq_out_bank      (out_bank),
        .mvreq_out_mb_x      (out_mb_x),
        .mvreq_out_mb_y      (out_mb_y),
        .mvreq_out_width     (out_width),
        .mvreq_out_first_mb  (out_first_mb),
        .mvreq_out_intra     (out_intra),
        .mvreq_out_x4        (out_x4),
        .mvreq_out_y4        (out_y4),
        .mvreq_out_w4        (out_w4),
        .mvreq_out_h4        (out_h4),
        .mvreq_out_shape     (out_shape),
        .mvreq_out_ref_idx   (out_ref),
        .mvreq_out_as_skip   (out_as_skip),
        .mvreq_out_skip_ok   (out_skip_ok),
        .mvreq_out_pred_x    (out_pred_x),
        .mvreq_out_pred_y    (out_pred_y),
        .mvreq_out_out_mvd_x (out_mvd_x),
        .mvreq_out_out_mvd_y (out_mvd_y),
        .mvi_enable          (mvi_enable),
        .mvi_write           (mvi_write),
        .mvi_address         (mvi_address),
        .mvi_write_data      (mvi_write_data),
        .mvi_read_data       (mvi_read_data),
        .mvo_enable          (mvo_enable),
        .mvo_write           (mvo_write),
        .mvo_address         (mvo_address),
        .mvo_write_data      (mvo_write_data),
        .mvo_read_data       (mvo_read_data)
    );

    logic [26:0] store_vector [0:31];
    logic [4:0]  store_ref [0:7];
    genvar g;
    generate
        for (g = 0; g < 32; g = g + 1) begin : view_vector
            assign store_vector[g] = u_predictor.vector_entry[g].value;
        end
        for (g = 0; g < 8; g = g + 1) begin : view_ref
            assign store_ref[g] = u_predictor.ref_entry[g].value;
        end
    endgenerate

    integer errors = 0;
    integer checks = 0;
    longint cycle = 0;

    always @(posedge clk)
        cycle <= cycle + 1;

    function automatic void check(input logic ok, input string text);
        checks = checks + 1;
        if (!ok) begin
            errors = errors + 1;
            $display("ERROR cycle %0d: %s", cycle, text);
        end
    endfunction

    // input side
    task automatic in_request(input logic [1:0] op);
        @(negedge clk);
        in_op = op;
        in_valid = 1'b1;
        do @(negedge clk); while (!in_done);
        in_valid = 1'b0;
    endtask

    task automatic in_start(input logic bank, input integer x, input integer y, input integer first,
                            input logic intra = 1'b0);
        in_bank = bank;
        in_mb_x = x;
        in_mb_y = y;
        in_first_mb = first;
        in_intra = intra;
        in_request(2'd0);
    endtask

    task automatic expect_vector(input logic bank, input integer x4, input integer y4, input integer ref_idx,
                                 input integer mv_x, input integer mv_y, input string what);
        logic [26:0] value;
        logic [4:0]  ref_value;
        value = store_vector[bank * 16 + y4 * 4 + x4];
        ref_value = store_ref[bank * 4 + (y4 / 2) * 2 + x4 / 2];
        check($signed(value[13:0]) == mv_x && $signed(value[26:14]) == mv_y && $signed(ref_value) == ref_idx,
            $sformatf("%s: vector (%0d,%0d) ref %0d, expected (%0d,%0d) ref %0d", what,
                $signed(value[13:0]), $signed(value[26:14]), $signed(ref_value), mv_x, mv_y, ref_idx));
    endtask

    task automatic in_part(input logic bank, input integer x4, input integer y4, input integer w4,
                           input integer h4, input integer shape, input integer ref_idx,
                           input integer mvd_x, input integer mvd_y, input integer mv_x, input integer mv_y,
                           input string what);
        in_bank = bank;
        in_x4 = x4;
        in_y4 = y4;
        in_w4 = w4;
        in_h4 = h4;
        in_shape = shape;
        in_ref = ref_idx;
        in_mvd_x = mvd_x;
        in_mvd_y = mvd_y;
        in_request(2'd1);
        repeat (2) @(negedge clk);
        for (integer y = y4; y < y4 + h4; y = y + 1)
            for (integer x = x4; x < x4 + w4; x = x + 1)
                expect_vector(bank, x, y, ref_idx, mv_x, mv_y, what);
    endtask

    task automatic in_skip(input logic bank, input integer mv_x, input integer mv_y, input string what);
        in_bank = bank;
        in_request(2'd2);
        repeat (2) @(negedge clk);
        expect_vector(bank, 0, 0, 0, mv_x, mv_y, what);
        expect_vector(bank, 3, 3, 0, mv_x, mv_y, what);
    endtask

    task automatic in_end(input logic bank);
        in_bank = bank;
        in_request(2'd3);
    endtask

    // output side
    task automatic out_request(input logic [1:0] op);
        @(negedge clk);
        out_op = op;
        out_valid = 1'b1;
        do @(negedge clk); while (!out_done);
        out_valid = 1'b0;
    endtask

    task automatic out_start(input logic bank, input integer x, input integer y, input integer first,
                             input logic intra = 1'b0);
        out_bank = bank;
        out_mb_x = x;
        out_mb_y = y;
        out_first_mb = first;
        out_intra = intra;
        out_request(2'd0);
    endtask

    task automatic out_skip(input logic bank, input logic ok, input integer pred_x, input integer pred_y,
                            input string what);
        out_bank = bank;
        out_request(2'd2);
        check(out_skip_ok == ok && $signed(out_pred_x) == pred_x && $signed(out_pred_y) == pred_y,
            $sformatf("%s: skip_ok %0d predictor (%0d,%0d), expected %0d (%0d,%0d)", what, out_skip_ok,
                $signed(out_pred_x), $signed(out_pred_y), ok, pred_x, pred_y));
    endtask

    task automatic out_part(input logic bank, input integer x4, input integer y4, input integer w4,
                            input integer h4, input integer shape, input integer ref_idx,
                            input integer mvd_x, input integer mvd_y, input string what);
        out_bank = bank;
        out_x4 = x4;
        out_y4 = y4;
        out_w4 = w4;
        out_h4 = h4;
        out_shape = shape;
        out_ref = ref_idx;
        out_request(2'd1);
        check($signed(out_mvd_x) == mvd_x && $signed(out_mvd_y) == mvd_y,
            $sformatf("%s: output mvd (%0d,%0d), expected (%0d,%0d)", what, $signed(out_mvd_x),
                $signed(out_mvd_y), mvd_x, mvd_y));
    endtask

    task automatic out_end(input logic bank, input logic as_skip);
        out_bank = bank;
        out_as_skip = as_skip;
        out_request(2'd3);
        out_as_skip = 1'b0;
    endtask

    // the output side takes the bank over, so that the input side may use it again
    task automatic out_release(input logic bank, input integer x, input integer y, input integer first,
                               input logic intra = 1'b0);
        out_start(bank, x, y, first, intra);
        out_end(bank, 1'b0);
    endtask

    // one 16x16 macroblock through both sides, vector given as mvd against a known predictor
    task automatic both_16x16(input logic bank, input integer x, input integer y, input integer first,
                              input integer mvd_x, input integer mvd_y, input integer mv_x, input integer mv_y,
                              input string what);
        in_start(bank, x, y, first);
        in_part(bank, 0, 0, 4, 4, 0, 0, mvd_x, mvd_y, mv_x, mv_y, what);
        in_end(bank);
        out_start(bank, x, y, first);
        out_part(bank, 0, 0, 4, 4, 0, 0, mvd_x, mvd_y, {what, " output"});
        out_end(bank, 1'b0);
    endtask

    initial begin
        longint started;
        integer elapsed;

        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(negedge clk);

        // expected vectors worked out by hand from H.264 clauses 8.4.1.3 and
        // 8.4.1.1, in pictures 4 macroblocks wide

        // picture 1, one slice from macroblock 0, input side only
        // (0,0): no neighbour at all, predictor 0
        in_start(1'b0, 0, 0, 0);
        in_part(1'b0, 0, 0, 4, 4, 0, 0, 5, -3, 5, -3, "mb 0 16x16 without neighbours");
        in_end(1'b0);
        out_release(1'b0, 0, 0, 0);

        // (1,0) 16x8: B and C missing, A alone gives the predictor; part 1 has refIdx 1
        // that matches none of A, B, C=D, so the median of (5,-3), (6,-2), (5,-3)
        in_start(1'b1, 1, 0, 0);
        in_part(1'b1, 0, 0, 4, 2, 1, 0, 1, 1, 6, -2, "mb 1 16x8 upper, only A available");
        in_part(1'b1, 0, 2, 4, 2, 1, 1, 0, 0, 5, -3, "mb 1 16x8 lower, median with C replaced by D");
        in_end(1'b1);
        out_release(1'b1, 1, 0, 0);

        // (2,0) 8x16: left part takes A alone, right part has C and D outside the picture
        in_start(1'b0, 2, 0, 0);
        in_part(1'b0, 0, 0, 2, 4, 2, 1, 2, 0, 8, -2, "mb 2 8x16 left");
        in_part(1'b0, 2, 0, 2, 4, 2, 0, -1, 4, 7, 2, "mb 2 8x16 right");
        in_end(1'b0);
        out_release(1'b0, 2, 0, 0);

        // (3,0) P_8x8 with 8x8, 8x4, 4x8 and 4x4 sub-macroblocks, refIdx 0
        in_start(1'b1, 3, 0, 0);
        in_part(1'b1, 0, 0, 2, 2, 3, 0, 0, 0, 7, 2, "mb 3 8x8");
        in_part(1'b1, 2, 0, 2, 1, 3, 0, 1, 0, 8, 2, "mb 3 8x4 upper");
        in_part(1'b1, 2, 1, 2, 1, 3, 0, 0, 1, 7, 3, "mb 3 8x4 lower, C right of the macroblock");
        in_part(1'b1, 0, 2, 1, 2, 3, 0, 0, 0, 7, 2, "mb 3 4x8 left");
        in_part(1'b1, 1, 2, 1, 2, 3, 0, 3, 3, 10, 5, "mb 3 4x8 right, C in partition 1");
        in_part(1'b1, 2, 2, 1, 1, 3, 0, 0, 0, 7, 3, "mb 3 4x4 0");
        in_part(1'b1, 3, 2, 1, 1, 3, 0, 0, 0, 7, 3, "mb 3 4x4 1, C replaced by D");
        in_part(1'b1, 2, 3, 1, 1, 3, 0, 1, -1, 8, 2, "mb 3 4x4 2");
        in_part(1'b1, 3, 3, 1, 1, 3, 0, 0, 0, 7, 3, "mb 3 4x4 3");
        in_end(1'b1);
        out_release(1'b1, 3, 0, 0);

        // (0,1): A missing, B refIdx 0, C refIdx 1, so B is the only match
        in_start(1'b0, 0, 1, 0);
        in_part(1'b0, 0, 0, 4, 4, 0, 0, 0, 0, 5, -3, "mb 4 16x16, one matching refIdx");
        in_end(1'b0);
        out_release(1'b0, 0, 1, 0);

        // (1,1) P_8x8: 4x4 sub-blocks in partition 0, refIdx 1 in partition 1.
        // sub-block 3 has C in partition 1, not decoded yet, so D is used
        in_start(1'b1, 1, 1, 0);
        in_part(1'b1, 0, 0, 1, 1, 3, 0, 1, 0, 6, -3, "mb 5 4x4 0");
        in_part(1'b1, 1, 0, 1, 1, 3, 0, 0, 0, 6, -3, "mb 5 4x4 1");
        in_part(1'b1, 0, 1, 1, 1, 3, 0, 0, 2, 6, -1, "mb 5 4x4 2");
        in_part(1'b1, 1, 1, 1, 1, 3, 0, 0, 0, 6, -3, "mb 5 4x4 3, C not decoded yet");
        in_part(1'b1, 2, 0, 2, 2, 3, 1, 0, 0, 6, -3, "mb 5 8x8 1, refIdx 1 on B and C");
        in_part(1'b1, 0, 2, 2, 2, 3, 0, 0, 0, 6, -3, "mb 5 8x8 2");
        in_part(1'b1, 2, 2, 2, 2, 3, 0, 0, 0, 6, -3, "mb 5 8x8 3");
        in_end(1'b1);
        out_release(1'b1, 1, 1, 0);

        // (2,1) P_Skip: A (6,-3) and B (8,-2) have refIdx 1, C (7,2) is the only refIdx 0
        in_start(1'b0, 2, 1, 0);
        in_skip(1'b0, 7, 2, "mb 6 P_Skip, one matching refIdx");
        in_end(1'b0);
        out_release(1'b0, 2, 1, 0);

        // (3,1) intra, then picture 2 starts a slice at macroblock 5 of the same rows
        in_start(1'b1, 3, 1, 0, 1'b1);
        in_end(1'b1);
        out_release(1'b1, 3, 1, 0, 1'b1);

        // slice from macroblock 5: (1,1) sees nothing, (2,1) sees A only
        in_start(1'b0, 1, 1, 5);
        in_part(1'b0, 0, 0, 4, 4, 0, 0, 4, 4, 4, 4, "slice 5: first macroblock");
        in_end(1'b0);
        out_release(1'b0, 1, 1, 5);
        in_start(1'b1, 2, 1, 5);
        in_part(1'b1, 0, 0, 4, 4, 0, 0, 0, 0, 4, 4, "slice 5: B, C, D before the slice");
        in_end(1'b1);
        out_release(1'b1, 2, 1, 5);
        // (3,1) P_Skip with B outside the slice: predictor 0
        in_start(1'b0, 3, 1, 5);
        in_skip(1'b0, 0, 0, "slice 5: P_Skip without B");
        in_end(1'b0);
        out_release(1'b0, 3, 1, 5);

        // slice from macroblock 3: (3,0) intra; (0,1) has its above-right (1,0) outside,
        // (2,1) has B = (2,0) outside but C = (3,0) inside
        in_start(1'b1, 3, 0, 3, 1'b1);
        in_end(1'b1);
        out_release(1'b1, 3, 0, 3, 1'b1);
        in_start(1'b0, 0, 1, 3);
        in_part(1'b0, 0, 0, 4, 4, 0, 0, 9, 0, 9, 0, "slice 3: (0,1), above outside");
        in_end(1'b0);
        out_release(1'b0, 0, 1, 3);
        in_start(1'b1, 1, 1, 3);
        in_part(1'b1, 0, 0, 4, 4, 0, 0, 0, 0, 9, 0, "slice 3: (1,1), A alone");
        in_end(1'b1);
        out_release(1'b1, 1, 1, 3);
        in_start(1'b0, 2, 1, 3);
        in_part(1'b0, 0, 0, 4, 4, 0, 1, 0, 0, 0, 0, "slice 3: (2,1) refIdx 1, B missing, C intra: median (9,0,0)");
        in_end(1'b0);
        out_release(1'b0, 2, 1, 3);

        // directional rules, each in a place where the median would differ
        in_start(1'b1, 0, 0, 0);
        in_part(1'b1, 0, 0, 4, 2, 1, 0, 10, 0, 10, 0, "dir (0,0) 16x8 upper");
        in_part(1'b1, 0, 2, 4, 2, 1, 0, 10, 0, 20, 0, "dir (0,0) 16x8 lower, B the only match");
        in_end(1'b1);
        out_release(1'b1, 0, 0, 0);
        in_start(1'b0, 1, 0, 0);
        in_part(1'b0, 0, 0, 4, 2, 1, 0, 0, 5, 10, 5, "dir (1,0) 16x8 upper, A alone");
        in_part(1'b0, 0, 2, 4, 2, 1, 0, 1, 1, 21, 1, "dir (1,0) 16x8 lower takes A (20,0), median (10,0)");
        in_end(1'b0);
        out_release(1'b0, 1, 0, 0);
        in_start(1'b1, 2, 0, 0);
        in_part(1'b1, 0, 0, 4, 4, 0, 0, 0, 0, 10, 5, "dir (2,0) 16x16");
        in_end(1'b1);
        out_release(1'b1, 2, 0, 0);
        in_start(1'b0, 3, 0, 0);
        in_part(1'b0, 0, 0, 4, 4, 0, 0, 50, 0, 60, 5, "dir (3,0) 16x16");
        in_end(1'b0);
        out_release(1'b0, 3, 0, 0);
        in_start(1'b1, 0, 1, 0);
        in_part(1'b1, 0, 0, 2, 4, 2, 0, -20, 0, 0, 0, "dir (0,1) 8x16 left, A missing, median (0,20,20)");
        in_part(1'b1, 2, 0, 2, 4, 2, 0, 5, 0, 26, 1, "dir (0,1) 8x16 right takes C (21,1), median (20,0)");
        in_end(1'b1);
        out_release(1'b1, 0, 1, 0);
        in_start(1'b0, 1, 1, 0);
        in_part(1'b0, 0, 0, 2, 4, 2, 0, 0, 0, 26, 1, "dir (1,1) 8x16 left takes A (26,1), median (21,1)");
        in_part(1'b0, 2, 0, 2, 4, 2, 0, 0, 0, 10, 5, "dir (1,1) 8x16 right takes C (10,5), median (21,1)");
        in_end(1'b0);
        out_release(1'b0, 1, 1, 0);
        in_start(1'b1, 2, 1, 0);
        in_part(1'b1, 0, 0, 4, 4, 0, 0, 0, 0, 10, 5, "dir (2,1) 16x16 median (10,10,60)");
        in_end(1'b1);
        out_release(1'b1, 2, 1, 0);
        in_start(1'b0, 3, 1, 0);
        in_part(1'b0, 0, 0, 4, 2, 1, 0, 0, 0, 60, 5, "dir (3,1) 16x8 upper takes B (60,5), median (10,5)");
        in_part(1'b0, 0, 2, 4, 2, 1, 0, 0, 0, 10, 5, "dir (3,1) 16x8 lower takes A");
        in_end(1'b0);
        out_release(1'b0, 3, 1, 0);

        // throughput: sixteen 4x4 partitions back to back, one vector every 2 cycles
        in_start(1'b1, 0, 0, 0);
        started = cycle;
        for (integer index = 0; index < 16; index = index + 1) begin
            @(negedge clk);
            in_op = 2'd1;
            in_x4 = {index[2], index[0]};
            in_y4 = {index[3], index[1]};
            in_w4 = 3'd1;
            in_h4 = 3'd1;
            in_shape = 2'd3;
            in_ref = 5'd0;
            in_mvd_x = index;
            in_mvd_y = 16'd0;
            in_valid = 1'b1;
            do @(negedge clk); while (!in_done);
            in_valid = 1'b0;
        end
        elapsed = cycle - started;
        check(elapsed <= 32, $sformatf("16 partitions took %0d cycles, limit 32", elapsed));
        $display("throughput: 16 partitions in %0d cycles", elapsed);
        in_end(1'b1);
        out_release(1'b1, 0, 0, 0);

        // R1, picture 3, distance 4: row 0 far vectors, row 1 (1,0) converts, then the
        // input P_Skip at (1,1) with input vector (100,0) is re-coded with mvd (0,0)
        for (integer x = 0; x < 4; x = x + 1) begin
            in_start(x[0], x, 0, 0);
            if (x == 0)
                in_part(x[0], 0, 0, 4, 4, 0, 0, 100, 0, 100, 0, "R1 row 0");
            else
                in_part(x[0], 0, 0, 4, 4, 0, 0, 0, 0, 100, 0, "R1 row 0");
            in_end(x[0]);
            out_start(x[0], x, 0, 0);
            out_skip(x[0], 1'b0, x == 0 ? 0 : 0, 0, "R1 row 0 skip test");
            out_part(x[0], 0, 0, 4, 4, 0, 0, x == 0 ? 100 : 0, 0, "R1 row 0 coded");
            out_end(x[0], 1'b0);
        end
        in_start(1'b0, 0, 1, 0);
        in_part(1'b0, 0, 0, 4, 4, 0, 0, -99, 0, 1, 0, "R1 (0,1) mv (1,0)");
        in_end(1'b0);
        out_start(1'b0, 0, 1, 0);
        out_skip(1'b0, 1'b1, 0, 0, "R1 (0,1) within the distance of predictor 0");
        out_end(1'b0, 1'b1);
        in_start(1'b1, 1, 1, 0);
        in_skip(1'b1, 100, 0, "R1 (1,1) input P_Skip");
        in_end(1'b1);
        out_start(1'b1, 1, 1, 0);
        out_skip(1'b1, 1'b0, 0, 0, "R1 (1,1) output skip predictor 0, 25 pixels away");
        out_part(1'b1, 0, 0, 4, 4, 0, 0, 0, 0, "R1 (1,1) re-coded against median (0,100,100)");
        out_end(1'b1, 1'b0);
        // (2,1) coded (100,0): its left neighbour is the re-coded (100,0), so P_Skip holds
        in_start(1'b0, 2, 1, 0);
        in_skip(1'b0, 100, 0, "R1 (2,1) input P_Skip");
        in_end(1'b0);
        out_start(1'b0, 2, 1, 0);
        out_skip(1'b0, 1'b1, 100, 0, "R1 (2,1) stays P_Skip");
        out_end(1'b0, 1'b1);
        // (3,1) P_Skip at the right edge: C outside the picture, D used
        in_start(1'b1, 3, 1, 0);
        in_skip(1'b1, 100, 0, "R1 (3,1) input P_Skip");
        in_end(1'b1);
        out_start(1'b1, 3, 1, 0);
        out_skip(1'b1, 1'b1, 100, 0, "R1 (3,1) stays P_Skip");
        out_end(1'b1, 1'b1);

        // R1 with (3,0): colZeroFlag differs from the zero predictor, so it stays coded
        // and the P_Skip after it keeps its predictor (100,0)
        in_start(1'b1, 0, 2, 0);
        in_part(1'b1, 0, 0, 4, 4, 0, 0, 2, 0, 3, 0, "R1b (0,2) mv (3,0)");
        in_end(1'b1);
        out_start(1'b1, 0, 2, 0);
        out_skip(1'b1, 1'b0, 0, 0, "R1b (0,2) colZeroFlag apart");
        out_part(1'b1, 0, 0, 4, 4, 0, 0, 3, 0, "R1b (0,2) coded against above (0,0)");
        out_end(1'b1, 1'b0);
        in_start(1'b0, 1, 2, 0);
        in_skip(1'b0, 100, 0, "R1b (1,2) input P_Skip");
        in_end(1'b0);
        out_start(1'b0, 1, 2, 0);
        out_skip(1'b0, 1'b1, 100, 0, "R1b (1,2) stays P_Skip");
        out_end(1'b0, 1'b1);

        // distance limit: 4 away passes, 5 away fails (input (105,0) against (100,0))
        in_start(1'b1, 2, 2, 0);
        in_part(1'b1, 0, 0, 4, 4, 0, 0, 5, 0, 105, 0, "distance (2,2) mv (105,0)");
        in_end(1'b1);
        out_start(1'b1, 2, 2, 0);
        out_skip(1'b1, 1'b0, 100, 0, "distance 5 is over 4");
        out_part(1'b1, 0, 0, 4, 4, 0, 0, 5, 0, "distance (2,2) coded");
        out_end(1'b1, 1'b0);
        in_start(1'b0, 3, 2, 0);
        in_part(1'b0, 0, 0, 4, 4, 0, 0, 4, 0, 104, 0, "distance (3,2) mv (104,0)");
        in_end(1'b0);
        out_start(1'b0, 3, 2, 0);
        out_skip(1'b0, 1'b1, 100, 0, "distance 4 holds");
        out_end(1'b0, 1'b1);

        // an intra left neighbour is available with refIdx -1: the P_Skip at (1,3)
        // takes the median (0,100,105), where a missing A would give predictor 0
        in_start(1'b1, 0, 3, 0, 1'b1);
        in_end(1'b1);
        out_start(1'b1, 0, 3, 0, 1'b1);
        out_end(1'b1, 1'b0);
        in_start(1'b0, 1, 3, 0);
        in_skip(1'b0, 100, 0, "(1,3) input P_Skip beside an intra macroblock");
        in_end(1'b0);
        out_start(1'b0, 1, 3, 0);
        out_skip(1'b0, 1'b1, 100, 0, "(1,3) output P_Skip beside an intra macroblock");
        out_end(1'b0, 1'b1);

        repeat (10) @(negedge clk);
        if (errors == 0)
            $display("PASS tb_mv_predictor: %0d checks", checks);
        else
            $display("FAIL tb_mv_predictor: %0d of %0d checks failed", errors, checks);
        $finish;
    end

    initial begin
        repeat (200000) @(posedge clk);
        $display("FAIL tb_mv_predictor: timeout");
        $finish;
    end

endmodule
