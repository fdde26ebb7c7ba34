module tb_back_end;

    localparam integer TIMEOUT_CYCLES = 4000000;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #4.1665 clk = ~clk;

    // configuration
    logic        cfg_skip_enable;
    logic [4:0]  cfg_skip_distance;
    logic [8:0]  cfg_rate_ratio;
    logic [23:0] cfg_residual_level;
    logic [23:0] cfg_picture_level;

    // decoder side
    logic        dec_coef_valid = 1'b0;
    logic        dec_coef_ready;
    logic [31:0] dec_coef_data = 32'd0;
    logic        dec_coef_last = 1'b0;
    logic        dec_coef_head = 1'b0;
    logic        dec_coef_bank;

    logic        mvreq_in_valid = 1'b0;
    logic        mvreq_in_done;
    logic [1:0]  mvreq_in_op = 2'd0;
    logic        mvreq_in_bank = 1'b0;
    logic [6:0]  mvreq_in_mb_x = 7'd0;
    logic [6:0]  mvreq_in_mb_y = 7'd0;
    logic [6:0]  mvreq_in_width = 7'd0;
    logic [12:0] mvreq_in_first_mb = 13'd0;
    logic        mvreq_in_intra = 1'b0;
    logic [1:0]  mvreq_in_x4 = 2'd0;
    logic [1:0]  mvreq_in_y4 = 2'd0;
    logic [2:0]  mvreq_in_w4 = 3'd0;
    logic [2:0]  mvreq_in_h4 = 3'd0;
    logic [1:0]  mvreq_in_shape = 2'd0;
    logic [4:0]  mvreq_in_ref_idx = 5'd0;
    logic [15:0] mvreq_in_mvd_x = 16'd0;
    logic [15:0] mvreq_in_mvd_y = 16'd0;

    // encoder to predictor
    logic        mvreq_out_valid;
    logic        mvreq_out_done;
    logic [1:0]  mvreq_out_op;
    logic        mvreq_out_bank;
    logic [6:0]  mvreq_out_mb_x;
    logic [6:0]  mvreq_out_mb_y;
    logic [6:0]  mvreq_out_width;
    logic [12:0] mvreq_out_first_mb;
    logic        mvreq_out_intra;
    logic [1:0]  mvreq_out_x4;
    logic [1:0]  mvreq_out_y4;
    logic [2:0]  mvreq_out_w4;
    logic [2:0]  mvreq_out_h4;
    logic [1:0]  mvreq_out_shape;
    logic [4:0]  mvreq_out_ref_idx;
    logic        mvreq_out_as_skip;
    logic        mvreq_out_skip_ok;
    logic [15:0] mvreq_out_pred_x;
    logic [15:0] mvreq_out_pred_y;
    logic [15:0] mvreq_out_out_mvd_x;
    logic [15:0] mvreq_out_out_mvd_y;

    // rate control
    logic        rc_update_valid;
    logic [15:0] rc_update_out_bits;
    logic [15:0] rc_update_in_bits;
    logic        rc_drop_valid = 1'b0;
    logic [15:0] rc_drop_bytes = 16'd0;
    logic        drop_residual;
    logic        drop_picture;
    logic [31:0] fullness;

    // output
    logic        es_out_valid;
    logic        es_out_ready = 1'b0;
    logic [1:0]  es_out_tag;
    logic [7:0]  es_out_data;
    logic        idle;
    logic        evt_skip_converted;
    logic        evt_skip_recoded;
    logic        evt_residual_dropped;

    // memories
    logic        mvi_enable, mvi_write, mvo_enable, mvo_write;
    logic [8:0]  mvi_address, mvo_address;
    logic [31:0] mvi_write_data, mvi_read_data, mvo_write_data, mvo_read_data;
    logic        coef0_enable, coef0_write, coef1_enable, coef1_write;
    logic [8:0]  coef0_address, coef1_address;
    logic [31:0] coef0_write_data, coef0_read_data, coef1_write_data, coef1_read_data;
    logic        nnzo_enable, nnzo_write;
    logic [7:0]  nnzo_address;
    logic [47:0] nnzo_write_data, nnzo_read_data;

    sram_512x32 u_mv_in (.clk(clk), .enable(mvi_enable), .write(mvi_write), .address(mvi_address),
        .write_data(mvi_write_data), .read_data(mvi_read_data));
    sram_512x32 u_mv_out (.clk(clk), .enable(mvo_enable), .write(mvo_write), .address(mvo_address),
        .write_data(mvo_write_data), .read_data(mvo_read_data));
    sram_512x32 u_coef0 (.clk(clk), .enable(coef0_enable), .write(coef0_write), .address(coef0_address),
        .write_data(coef0_write_data), .read_data(coef0_read_data));
    sram_512x32 u_coef1 (.clk(clk), .enable(coef1_enable), .write(coef1_write), .address(coef1_address),
        .write_data(coef1_write_data), .read_data(coef1_read_data));
    sram_256x48 u_nnz_out (.clk(clk), .enable(nnzo_enable), .write(nnzo_write), .address(nnzo_address),
        .write_data(nnzo_write_data), .read_data(nnzo_read_data));

    mv_predictor u_predictor (
        .clk                 (clk),
        .rst_n               (rst_n),
        .scan_en             (1'b0),
        .cfg_skip_distance   (cfg_skip_distance),
        .mvreq_in_valid      (mvreq_in_valid),
        .mvreq_in_done       (mvreq_in_done),
        .mvreq_in_op         (mvreq_in_op),
        .mvreq_in_bank       (mvreq_in_bank),
        .mvreq_in_mb_x       (mvreq_in_mb_x),
        .mvreq_in_mb_y       (mvreq_in_mb_y),
        .mvreq_in_width      (mvreq_in_width),
        .mvreq_in_first_mb   (mvreq_in_first_mb),
        .mvreq_in_intra      (mvreq_in_intra),
        .mvreq_in_x4         (mvreq_in_x4),
        .mvreq_in_y4         (mvreq_in_y4),
        .mvreq_in_w4         (mvreq_in_w4),
        .mvreq_in_h4         (mvreq_in_h4),
        .mvreq_in_shape      (mvreq_in_shape),
        .mvreq_in_ref_idx    (mvreq_in_ref_idx),
        .mvreq_in_mvd_x      (mvreq_in_mvd_x),
        .mvreq_in_mvd_y      (mvreq_in_mvd_y),
        .mvreq_out_valid     (mvreq_out_valid),
        .mvreq_out_done      (mvreq_out_done),
        .mvreq_out_op        (mvreq_out_op),
        .mvreq_out_bank      (mvreq_out_bank),
        .mvreq_out_mb_x      (mvreq_out_mb_x),
        .mvreq_out_mb_y      (mvreq_out_mb_y),
        .mvreq_out_width     (mvreq_out_width),
        .mvreq_out_first_mb  (mvreq_out_first_mb),
        .mvreq_out_intra     (mvreq_out_intra),
        .mvreq_out_x4        (mvreq_out_x4),
        .mvreq_out_y4        (mvreq_out_y4),
        .mvreq_out_w4        (mvreq_out_w4),
        .mvreq_out_h4        (mvreq_out_h4),
        .mvreq_out_shape     (mvreq_out_shape),
        .mvreq_out_ref_idx   (mvreq_out_ref_idx),
        .mvreq_out_as_skip   (mvreq_out_as_skip),
        .mvreq_out_skip_ok   (mvreq_out_skip_ok),
        .mvreq_out_pred_x    (mvreq_out_pred_x),
        .mvreq_out_pred_y    (mvreq_out_pred_y),
        .mvreq_out_out_mvd_x (mvreq_out_out_mvd_x),
        .mvreq_out_out_mvd_y (mvreq_out_out_mvd_y),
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

    cavlc_encoder u_encoder (
        .clk                  (clk),
        .rst_n                (rst_n),
        .scan_en              (1'b0),
        .cfg_skip_enable      (cfg_skip_enable),
        .dec_coef_valid       (dec_coef_valid),
        .dec_coef_ready       (dec_coef_ready),
        .dec_coef_data        (dec_coef_data),
        .dec_coef_last        (dec_coef_last),
        .dec_coef_head        (dec_coef_head),
        .dec_coef_bank        (dec_coef_bank),
        .coef0_enable         (coef0_enable),
        .coef0_write          (coef0_write),
        .coef0_address        (coef0_address),
        .coef0_write_data     (coef0_write_data),
        .coef0_read_data      (coef0_read_data),
        .coef1_enable         (coef1_enable),
        .coef1_write          (coef1_write),
        .coef1_address        (coef1_address),
        .coef1_write_data     (coef1_write_data),
        .coef1_read_data      (coef1_read_data),
        .nnzo_enable          (nnzo_enable),
        .nnzo_write           (nnzo_write),
        .nnzo_address         (nnzo_address),
        .nnzo_write_data      (nnzo_write_data),
        .nnzo_read_data       (nnzo_read_data),
        .mvreq_out_valid      (mvreq_out_valid),
        .mvreq_out_done       (mvreq_out_done),
        .mvreq_out_op         (mvreq_out_op),
        .mvreq_out_bank       (mvreq_out_bank),
        .mvreq_out_mb_x       (mvreq_out_mb_x),
        .mvreq_out_mb_y       (mvreq_out_mb_y),
        .mvreq_out_width      (mvreq_out_width),
        .mvreq_out_first_mb   (mvreq_out_first_mb),
        .mvreq_out_intra      (mvreq_out_intra),
        .mvreq_out_x4         (mvreq_out_x4),
        .mvreq_out_y4         (mvreq_out_y4),
        .mvreq_out_w4         (mvreq_out_w4),
        .mvreq_out_h4         (mvreq_out_h4),
        .mvreq_out_shape      (mvreq_out_shape),
        .mvreq_out_ref_idx    (mvreq_out_ref_idx),
        .mvreq_out_as_skip    (mvreq_out_as_skip),
        .mvreq_out_skip_ok    (mvreq_out_skip_ok),
        .mvreq_out_out_mvd_x  (mvreq_out_out_mvd_x),
        .mvreq_out_out_mvd_y  (mvreq_out_out_mvd_y),
        .rc_update_valid      (rc_update_valid),
        .rc_update_out_bits   (rc_update_out_bits),
        .rc_update_in_bits    (rc_update_in_bits),
        .drop_residual        (drop_residual),
        .es_out_valid         (es_out_valid),
        .es_out_ready         (es_out_ready),
        .es_out_tag           (es_out_tag),
        .es_out_data          (es_out_data),
        .idle                 (idle),
        .evt_skip_converted   (evt_skip_converted),
        .evt_skip_recoded     (evt_skip_recoded),
        .evt_residual_dropped (evt_residual_dropped)
    );

    rate_control u_rate_control (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_en            (1'b0),
        .cfg_rate_ratio     (cfg_rate_ratio),
        .cfg_residual_level (cfg_residual_level),
        .cfg_picture_level  (cfg_picture_level),
        .rc_update_valid    (rc_update_valid),
        .rc_update_out_bits (rc_update_out_bits),
        .rc_update_in_bits  (rc_update_in_bits),
        .rc_drop_valid      (rc_drop_valid),
        .rc_drop_bytes      (rc_drop_bytes),
        .drop_residual      (drop_residual),
        .drop_picture       (drop_picture),
        .fullness           (fullness)
    );

    // vector store seen from outside, for the input side checks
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

    // traces
    logic [31:0]  tokens [$];
    logic [87:0]  mvi [$];
    logic [87:0]  mvo [$];
    logic [67:0]  rc [$];
    logic [9:0]   es_out [$];
    integer       errors = 0;
    integer       mvo_index = 0;
    integer       rc_index = 0;
    integer       es_index = 0;
    integer       updates_seen = 0;
    integer       residual_reads = 0;
    integer       macroblocks = 0;
    integer       converted = 0;
    integer       recoded = 0;
    integer       dropped = 0;
    longint       cycle = 0;
    string        directory;

    task automatic load(input string name, input integer digits, inout logic [87:0] values [$]);
        integer handle;
        integer status;
        logic [87:0] value;
        handle = $fopen({directory, "/", name}, "r");
        if (handle == 0) begin
            $display("FAIL tb_back_end: cannot open %s/%s", directory, name);
            $finish;
        end
        while (!$feof(handle)) begin
            status = $fscanf(handle, "%h\n", value);
            if (status == 1)
                values.push_back(value);
        end
        $fclose(handle);
    endtask

    function automatic void fail(input string text);
        errors = errors + 1;
        if (errors <= 20)
            $display("ERROR cycle %0d: %s", cycle, text);
    endfunction

    always @(posedge clk)
        cycle <= cycle + 1;

    initial begin
        logic [87:0] scratch [$];
        integer value;
        if (!$value$plusargs("dir=%s", directory)) begin
            $display("FAIL tb_back_end: no +dir");
            $finish;
        end
        cfg_skip_enable = 1'b1;
        cfg_skip_distance = 5'd4;
        cfg_rate_ratio = 9'd192;
        cfg_residual_level = 24'd0;
        cfg_picture_level = 24'h2000;
        if ($value$plusargs("skip_enable=%d", value)) cfg_skip_enable = value[0];
        if ($value$plusargs("skip_distance=%d", value)) cfg_skip_distance = value[4:0];
        if ($value$plusargs("rate_ratio=%d", value)) cfg_rate_ratio = value[8:0];
        if ($value$plusargs("residual_level=%d", value)) cfg_residual_level = value[23:0];
        if ($value$plusargs("picture_level=%d", value)) cfg_picture_level = value[23:0];

        load("tokens.hex", 8, scratch);
        foreach (scratch[i]) tokens.push_back(scratch[i][31:0]);
        scratch.delete();
        load("mvi.hex", 22, mvi);
        load("mvo.hex", 22, mvo);
        load("rc.hex", 17, scratch);
        foreach (scratch[i]) rc.push_back(scratch[i][67:0]);
        scratch.delete();
        load("es_out.hex", 3, scratch);
        foreach (scratch[i]) es_out.push_back(scratch[i][9:0]);
        scratch.delete();
    end

    // input-side requests
    task automatic input_request(input logic [87:0] request, input logic [87:0] answer);
        logic [1:0] op;
        integer index;
        op = request[1:0];
        @(negedge clk);
        mvreq_in_valid = 1'b1;
        mvreq_in_op = op;
        mvreq_in_bank = request[2];
        mvreq_in_mb_x = request[9:3];
        mvreq_in_mb_y = request[16:10];
        mvreq_in_width = request[23:17];
        mvreq_in_first_mb = request[36:24];
        mvreq_in_intra = request[37];
        mvreq_in_x4 = request[39:38];
        mvreq_in_y4 = request[41:40];
        mvreq_in_w4 = request[44:42];
        mvreq_in_h4 = request[47:45];
        mvreq_in_shape = request[49:48];
        mvreq_in_ref_idx = request[54:50];
        mvreq_in_mvd_x = request[70:55];
        mvreq_in_mvd_y = request[86:71];
        do @(negedge clk); while (!mvreq_in_done);
        mvreq_in_valid = 1'b0;
        if (op == 2'd1 || op == 2'd2) begin
            repeat (2) @(negedge clk);
            index = {request[2], request[41:40], request[39:38]};
            if ({store_ref[{request[2], request[41], request[39]}], store_vector[index]} != answer[31:0])
                fail($sformatf("input vector of op %0d at (%0d,%0d): got %h expected %h", op,
                    request[39:38], request[41:40],
                    {store_ref[{request[2], request[41], request[39]}], store_vector[index]}, answer[31:0]));
        end
    endtask

    task automatic write_word(input logic [31:0] word, input logic last, input logic head);
        @(negedge clk);
        dec_coef_valid = 1'b1;
        dec_coef_data = word;
        dec_coef_last = last;
        dec_coef_head = head;
        while (!dec_coef_ready)
            @(negedge clk);
        @(posedge clk);
        #1;
        dec_coef_valid = 1'b0;
        dec_coef_last = 1'b0;
        dec_coef_head = 1'b0;
    endtask

    // the syntax decoder: each macroblock unit runs its input-side requests,
    // then writes its tokens
    integer unit_count = 0;
    integer pes_units = 0;
    initial begin
        integer position;
        integer unit_end;
        integer mvi_position;
        integer group_end;
        integer drop_index;
        integer updates_before;
        logic   complete;
        logic [15:0] drops [$];
        integer drop_after [$];
        logic [31:0] unit [$];

        #1;
        wait (tokens.size() > 0);
        repeat (5) @(negedge clk);
        rst_n = 1'b1;
        repeat (3) @(negedge clk);

        updates_before = 0;
        foreach (rc[i]) begin
            if (rc[i][67:64] == 4'd1)
                updates_before = updates_before + 1;
            if (rc[i][67:64] == 4'd2) begin
                drops.push_back(rc[i][15:0]);
                drop_after.push_back(updates_before);
            end
        end
        position = 0;
        mvi_position = 0;
        drop_index = 0;
        while (position < tokens.size()) begin
            position = position + 1;
            unit.delete();
            while (position < tokens.size() && tokens[position][31:28] != 4'hf) begin
                unit.push_back(tokens[position]);
                position = position + 1;
            end

            // picture drops of the parser come between units, while the encoder is idle
            while (drop_index < drops.size() && drop_after[drop_index] == unit_count - pes_units) begin
                wait (updates_seen == unit_count - pes_units);
                @(negedge clk);
                while (!idle)
                    @(negedge clk);
                rc_drop_valid = 1'b1;
                rc_drop_bytes = drops[drop_index];
                @(negedge clk);
                rc_drop_valid = 1'b0;
                repeat (5) @(negedge clk);
                drop_index = drop_index + 1;
            end

            if (unit[0][31:28] == 4'd8) begin
                // requests of macroblocks that were cut short go first
                complete = 1'b0;
                while (!complete && mvi_position < mvi.size()) begin
                    group_end = mvi_position + 2;
                    while (group_end < mvi.size() && mvi[group_end][1:0] != 2'd0)
                        group_end = group_end + 2;
                    complete = (mvi[group_end - 2][1:0] == 2'd3);
                    while (mvi_position < group_end) begin
                        input_request(mvi[mvi_position], mvi[mvi_position + 1]);
                        mvi_position = mvi_position + 2;
                    end
                end
                // every other macroblock writes its MB token last, as the head word
                if (macroblocks % 2 == 0) begin
                    for (integer i = 1; i < unit.size() - 1; i = i + 1)
                        write_word(unit[i], 1'b0, 1'b0);
                    write_word(unit[0], 1'b0, 1'b1);
                end else begin
                    for (integer i = 0; i < unit.size() - 1; i = i + 1)
                        write_word(unit[i], 1'b0, 1'b0);
                end
                write_word(unit[unit.size() - 1], 1'b1, 1'b0);
                macroblocks = macroblocks + 1;
            end else begin
                for (integer i = 0; i < unit.size(); i = i + 1)
                    write_word(unit[i], (i == unit.size() - 1), 1'b0);
                if (unit[0][31:28] == 4'd5)
                    pes_units = pes_units + 1;
            end
            unit_count = unit_count + 1;
        end

        // wait for empty banks, not idle, because a stream may end inside a
        // slice and leave its last bits in the accumulator
        wait (es_index == es_out.size() && u_encoder.bank_full == 2'b00 && !u_encoder.head_valid
            && u_encoder.state == 5'd0 && !dec_coef_valid);
        repeat (50) @(posedge clk);
        while (rc_index < rc.size() && rc[rc_index][67:64] == 4'd4)
            rc_index = rc_index + 1;
        if (mvo_index != mvo.size())
            fail($sformatf("predictor requests: %0d of %0d seen", mvo_index / 2, mvo.size() / 2));
        if (rc_index != rc.size())
            fail($sformatf("rate control records: %0d of %0d seen", rc_index, rc.size()));
        if (es_index != es_out.size())
            fail($sformatf("output bytes: %0d of %0d seen", es_index, es_out.size()));
        $display("units %0d, macroblocks %0d, bytes %0d, cycles %0d, cycles per macroblock %0d",
            unit_count, macroblocks, es_index, cycle, macroblocks ? cycle / macroblocks : 0);
        $display("events: converted %0d, recoded %0d, residual dropped %0d", converted, recoded, dropped);
        if (errors == 0)
            $display("PASS tb_back_end %s", directory);
        else
            $display("FAIL tb_back_end %s: %0d errors", directory, errors);
        $finish;
    end

    // output side requests of the encoder
    always @(posedge clk) begin
        if (rst_n && mvreq_out_valid && mvreq_out_done) begin
            logic [87:0] request;
            logic [87:0] answer;
            logic        same;
            if (mvo_index + 1 >= mvo.size()) begin
                fail("predictor request beyond the trace");
            end else begin
                request = mvo[mvo_index];
                answer = mvo[mvo_index + 1];
                mvo_index = mvo_index + 2;
                same = (mvreq_out_op == request[1:0]) && (mvreq_out_bank == request[2]);
                case (request[1:0])
                    2'd0: same = same && (mvreq_out_mb_x == request[9:3]) && (mvreq_out_mb_y == request[16:10])
                        && (mvreq_out_width == request[23:17]) && (mvreq_out_first_mb == request[36:24])
                        && (mvreq_out_intra == request[37]);
                    2'd1: same = same && (mvreq_out_x4 == request[39:38]) && (mvreq_out_y4 == request[41:40])
                        && (mvreq_out_w4 == request[44:42]) && (mvreq_out_h4 == request[47:45])
                        && (mvreq_out_shape == request[49:48]) && (mvreq_out_ref_idx == request[54:50])
                        && ({mvreq_out_out_mvd_y, mvreq_out_out_mvd_x} == answer[31:0]);
                    2'd2: same = same && ({mvreq_out_skip_ok, mvreq_out_pred_y, mvreq_out_pred_x} == answer[32:0]);
                    default: same = same && (mvreq_out_as_skip == request[87]);
                endcase
                if (!same)
                    fail($sformatf("predictor request %0d: op %0d bank %0d mb (%0d,%0d) part (%0d,%0d,%0d,%0d) shape %0d ref %0d skip %0d, answer ok %0d pred (%0d,%0d) mvd (%0d,%0d); expected request %h answer %h",
                        mvo_index / 2 - 1, mvreq_out_op, mvreq_out_bank, mvreq_out_mb_x, mvreq_out_mb_y,
                        mvreq_out_x4, mvreq_out_y4, mvreq_out_w4, mvreq_out_h4, mvreq_out_shape,
                        mvreq_out_ref_idx, mvreq_out_as_skip, mvreq_out_skip_ok,
                        $signed(mvreq_out_pred_x), $signed(mvreq_out_pred_y),
                        $signed(mvreq_out_out_mvd_x), $signed(mvreq_out_out_mvd_y), request, answer));
            end
        end
    end

    // rate control: updates, drops and residual decisions in stream order
    task automatic next_record(input logic [3:0] kind, input logic [31:0] payload, input string what);
        while (rc_index < rc.size() && rc[rc_index][67:64] == 4'd4)
            rc_index = rc_index + 1;
        if (rc_index >= rc.size()) begin
            fail($sformatf("%s beyond the rate trace", what));
        end else begin
            if (rc[rc_index][67:64] != kind || rc[rc_index][31:0] != payload)
                fail($sformatf("%s: kind %0d payload %h, expected kind %0d payload %h", what, kind, payload,
                    rc[rc_index][67:64], rc[rc_index][31:0]));
            rc_index = rc_index + 1;
        end
    endtask

    always @(posedge clk) begin
        if (rst_n && rc_update_valid) begin
            integer expected;
            next_record(4'd1, {rc_update_out_bits, rc_update_in_bits},
                $sformatf("rate update (macroblock %0d type %0d, P %0d, intra %0d, input skip %0d, pcm %0d, at (%0d,%0d))",
                    u_encoder.unit_is_mb, u_encoder.mb_type, u_encoder.slice_p, u_encoder.mb_intra,
                    u_encoder.mb_input_skip, u_encoder.mb_pcm, u_encoder.mb_x, u_encoder.mb_y));
            expected = rc_index - 1;
            updates_seen <= updates_seen + 1;
            repeat (5) @(posedge clk);
            if (expected < rc.size() && fullness != rc[expected][63:32])
                fail($sformatf("fullness %0d after update, expected %0d", fullness, rc[expected][63:32]));
        end
        if (rst_n && rc_drop_valid) begin
            integer expected;
            next_record(4'd2, {16'd0, rc_drop_bytes}, "picture drop");
            expected = rc_index - 1;
            repeat (5) @(posedge clk);
            if (expected < rc.size() && fullness != rc[expected][63:32])
                fail($sformatf("fullness %0d after drop, expected %0d", fullness, rc[expected][63:32]));
        end
    end

    // residual decisions are read when an inter macroblock starts
    always @(posedge clk) begin
        if (rst_n && u_encoder.state == 5'd0 && u_encoder.pop && u_encoder.head_kind == 4'd8
            && u_encoder.slice_p && !u_encoder.head[27] && u_encoder.head[26:22] < 5'd5) begin
            residual_reads = residual_reads + 1;
            next_record(4'd3, {31'd0, drop_residual}, "residual decision");
        end
        if (evt_skip_converted)
            converted = converted + 1;
        if (evt_skip_recoded)
            recoded = recoded + 1;
        if (evt_residual_dropped)
            dropped = dropped + 1;
    end

    // output bytes with a random stall
    integer stall_percent = 25;
    initial
        if ($value$plusargs("stall=%d", stall_percent)) begin end

    always @(negedge clk)
        es_out_ready = ($urandom_range(0, 99) >= stall_percent);

    always @(posedge clk) begin
        if (rst_n && es_out_valid && es_out_ready) begin
            if (es_index >= es_out.size())
                fail($sformatf("output byte %0d beyond the trace: tag %0d data %h", es_index, es_out_tag, es_out_data));
            else if ({es_out_tag, es_out_data} != es_out[es_index])
                fail($sformatf("output byte %0d: tag %0d data %h, expected tag %0d data %h", es_index,
                    es_out_tag, es_out_data, es_out[es_index][9:8], es_out[es_index][7:0]));
            es_index = es_index + 1;
        end
    end

    initial begin
        repeat (TIMEOUT_CYCLES) @(posedge clk);
        $display("FAIL tb_back_end %s: timeout, units %0d of tokens, %0d bytes, %0d requests", directory,
            unit_count, es_index, mvo_index / 2);
        $display("encoder state %0d, bank_full %b, queue %0d, idle %0d, write pointer %0d, writer empty %0d, fill %0d, unit %0d",
            u_encoder.state, u_encoder.bank_full, u_encoder.queue_count, idle, u_encoder.write_pointer,
            u_encoder.writer_empty, u_encoder.u_bit_writer.fill, u_encoder.unit_is_mb);
        $finish;
    end

endmodule
