module ts_demux (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        in_byte_valid,
    input  wire [7:0]  in_byte_data,
    input  wire        in_byte_first,
    input  wire        in_byte_last,
    input  wire        in_byte_err,
    input  wire        in_byte_abort,
    input  wire [12:0] cfg_video_pid,
    input  wire        cfg_video_enable,
    input  wire        drain_done,
    output wire        es_rec_valid,
    input  wire        es_rec_ready,
    output wire [1:0]  es_rec_tag,
    output wire [7:0]  es_rec_data,
    output reg         pass_byte_valid,
    output reg  [7:0]  pass_byte_data,
    output reg         pass_byte_first,
    output reg         pass_byte_pcr_only,
    output reg         pass_byte_hold,
    output reg  [2:0]  pass_byte_tag,
    output reg         evt_input_packet,
    output reg         evt_passed_packet,
    output reg         evt_video_packet,
    output reg         evt_continuity_error,
    output reg         evt_demux_overflow
);

    localparam [1:0] TAG_ES = 2'd0;
    localparam [1:0] TAG_PES = 2'd1;
    localparam [1:0] TAG_BREAK = 2'd2;
    localparam [1:0] TAG_COMMIT = 2'd3;

    localparam [1:0] KIND_NONE = 2'd0;
    localparam [1:0] KIND_PASS = 2'd1;
    localparam [1:0] KIND_DROP = 2'd2;
    localparam [1:0] KIND_VIDEO = 2'd3;

    localparam [1:0] PES_IDLE = 2'd0;
    localparam [1:0] PES_HEADER = 2'd1;
    localparam [1:0] PES_PAYLOAD = 2'd2;

    localparam QUEUE_DEPTH = 8;
    localparam DRAINS = 4;

    // input queue: {abort, first, last, err, data}
    wire [12*QUEUE_DEPTH-1:0] queue;
    wire [QUEUE_DEPTH-1:0] entry_clk;
    reg  [2:0]  queue_read;
    reg  [2:0]  queue_write;
    reg  [3:0]  queue_count;
    reg         queue_lost;
    reg         abort_owed;
    wire        queue_full;
    wire        queue_push;
    wire        queue_accept;
    wire [11:0] queue_entry;
    reg         head_valid;
    reg  [11:0] head_entry;
    wire        head_load;
    wire        head_abort;
    wire        head_first;
    wire        head_last;
    wire        head_err;
    wire [7:0]  head_data;

    // record output fifo, two entries
    reg  [9:0]  record_fifo [0:1];
    reg         record_read;
    reg         record_write;
    reg  [1:0]  record_count;
    wire        record_space;
    wire        record_pop;

    // packet state
    reg  [7:0]  index;
    reg  [1:0]  kind;
    reg  [7:0]  header_byte1;
    reg         packet_err;
    reg         alive;
    reg  [1:0]  control;
    reg  [3:0]  packet_counter;
    reg  [7:0]  field_length;
    reg  [7:0]  payload_start;
    reg         pcr;
    reg         records_sent;
    reg         outcome_error;
    reg         outcome_continuity;
    reg  [2:0]  step;

    // video state kept across packets
    reg  [12:0] selected_pid;
    reg         selected_enable;
    reg         selection_known;
    reg         selection_data;
    reg  [3:0]  counter;
    reg         counter_known;
    reg  [1:0]  pes;
    reg  [8:0]  pes_count;
    reg  [8:0]  pes_size;

    // drains: selections left with rebuilt data still in the chip, oldest first
    reg  [12:0] drain_pid [0:DRAINS-1];
    reg  [DRAINS-1:0] drain_valid;
    reg  [1:0]  drain_head;
    reg  [1:0]  drain_tail;
    reg  [2:0]  drain_number;
    reg  [DRAINS-1:0] drain_match;
    wire        drains_full;
    wire        drain_push;
    wire        drain_opens;

    // step decode
    reg         emit_record;
    reg  [1:0]  record_tag;
    reg  [7:0]  record_data;
    reg         emit_pass;
    reg  [7:0]  pass_data;
    reg         pass_first;
    reg         pass_pcr;
    reg         pass_hold;
    reg         last_step;

    // decisions on the head byte
    reg  [2:0]  replays;
    reg         pre_break;
    reg         main_record;
    reg  [1:0]  main_tag;
    reg  [7:0]  main_data;
    reg         own_pass;
    reg  [7:0]  own_pass_data;
    reg         own_pass_pcr;
    reg         post_commit;
    reg  [2:0]  steps;

    // state after the head byte
    reg  [1:0]  next_kind;
    reg         next_alive;
    reg  [1:0]  next_control;
    reg  [7:0]  next_field_length;
    reg  [7:0]  next_payload_start;
    reg         next_pcr;
    reg         next_error;
    reg         next_continuity;
    reg  [3:0]  next_counter;
    reg         next_counter_known;
    reg  [1:0]  next_pes;
    reg  [8:0]  next_pes_count;
    reg  [8:0]  next_pes_size;

    reg  [8:0]  count_now;
    reg  [1:0]  pes_now;
    reg         header_bad;
    reg         selection_changed;

    wire [12:0] head_pid;
    wire        head_video;
    wire        advance;
    wire        consume;
    integer     drain_index;


    // input queue, an overflow cuts the packet and owes an abort
    assign queue_full = (queue_count == QUEUE_DEPTH);
    assign queue_accept = in_byte_valid & ~queue_full & ~abort_owed & (~queue_lost | in_byte_first);
    assign queue_push = queue_accept | (abort_owed & ~queue_full);
    assign queue_entry = (abort_owed & ~queue_full) ? 12'h800 :
                         {in_byte_abort, in_byte_first, in_byte_last, in_byte_err, in_byte_data};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_write <= 3'd0;
            queue_lost <= 1'b0;
            abort_owed <= 1'b0;
            evt_demux_overflow <= 1'b0;
        end else begin
            evt_demux_overflow <= in_byte_valid & queue_full & ~queue_lost;
            if (queue_push) begin
                queue_write <= queue_write + 3'd1;
            end
            if (in_byte_valid & queue_full & ~queue_lost) begin
                queue_lost <= 1'b1;
                abort_owed <= 1'b1;
            end else if (abort_owed & ~queue_full) begin
                abort_owed <= 1'b0;
            end else if (queue_lost & queue_accept) begin
                queue_lost <= 1'b0;
            end
        end
    end

    // storage, one gated clock per entry
    genvar entry;
    generate
        for (entry = 0; entry < QUEUE_DEPTH; entry = entry + 1) begin : g_entry
            reg [11:0] word;

            clock_gate u_gate (
                .clk       (clk),
                .enable    (queue_push & (queue_write == entry)),
                .scan_en   (scan_en),
                .gated_clk (entry_clk[entry])
            );

            always @(posedge entry_clk[entry]) begin
                word <= queue_entry;
            end

            assign queue[12 * entry +: 12] = word;
        end
    endgenerate

    // the head byte is registered, so that the queue read is off the decision path
    assign head_load = (queue_count != 4'd0) & (~head_valid | consume);
    assign head_abort = head_entry[11];
    assign head_first = head_entry[10];
    assign head_last = head_entry[9];
    assign head_err = head_entry[8];
    assign head_data = head_entry[7:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_read <= 3'd0;
            queue_count <= 4'd0;
            head_valid <= 1'b0;
            head_entry <= 12'd0;
        end else begin
            if (head_load) begin
                queue_read <= queue_read + 3'd1;
                head_entry <= queue[12 * queue_read +: 12];
                head_valid <= 1'b1;
            end else if (consume) begin
                head_valid <= 1'b0;
            end
            queue_count <= queue_count + {3'd0, queue_push} - {3'd0, head_load};
        end
    end

    // record fifo towards the parser
    assign record_space = (record_count != 2'd2);
    assign record_pop = es_rec_valid & es_rec_ready;
    assign es_rec_valid = (record_count != 2'd0);
    assign es_rec_tag = record_fifo[record_read][9:8];
    assign es_rec_data = record_fifo[record_read][7:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            record_read <= 1'b0;
            record_write <= 1'b0;
            record_count <= 2'd0;
        end else begin
            if (record_pop) begin
                record_read <= ~record_read;
            end
            if (advance & emit_record) begin
                record_write <= ~record_write;
            end
            record_count <= record_count + {1'b0, advance & emit_record} - {1'b0, record_pop};
        end
    end

    always @(posedge clk) begin
        if (advance & emit_record) begin
            record_fifo[record_write] <= {record_tag, record_data};
        end
    end

    // what the head byte asks for
    assign head_pid = {header_byte1[4:0], head_data};
    assign head_video = selected_enable & (head_pid == selected_pid);

    always @(*) begin
        replays = 3'd0;
        pre_break = 1'b0;
        main_record = 1'b0;
        main_tag = TAG_ES;
        main_data = 8'd0;
        own_pass = 1'b0;
        own_pass_data = head_data;
        own_pass_pcr = 1'b0;
        post_commit = 1'b0;
        next_kind = kind;
        next_alive = alive;
        next_control = control;
        next_field_length = field_length;
        next_payload_start = payload_start;
        next_pcr = pcr;
        next_error = outcome_error;
        next_continuity = outcome_continuity;
        next_counter = counter;
        next_counter_known = counter_known;
        next_pes = pes;
        next_pes_count = pes_count;
        next_pes_size = pes_size;
        count_now = 9'd0;
        pes_now = pes;
        header_bad = 1'b0;

        if (kind == KIND_NONE) begin
            if (index == 8'd2) begin
                if (!head_video) begin
                    if (packet_err | header_byte1[7]) begin
                        next_kind = KIND_DROP;
                    end else begin
                        next_kind = KIND_PASS;
                        replays = 3'd2;
                        own_pass = 1'b1;
                    end
                end else begin
                    next_kind = KIND_VIDEO;
                    next_alive = 1'b1;
                    if (packet_err | header_byte1[7]) begin
                        main_record = 1'b1;
                        main_tag = TAG_BREAK;
                        next_alive = 1'b0;
                        next_error = 1'b1;
                        next_counter_known = 1'b0;
                        next_pes = PES_IDLE;
                        next_pes_count = 9'd0;
                        next_pes_size = 9'd0;
                    end
                end
            end
        end else if (kind == KIND_PASS) begin
            own_pass = 1'b1;
        end else if (kind == KIND_VIDEO) begin
            // pcr packet: the field is copied, the payload becomes stuffing
            if (pcr) begin
                own_pass = 1'b1;
                own_pass_pcr = 1'b1;
                own_pass_data = (index <= field_length + 8'd4) ? head_data : 8'hff;
            end

            if (alive && index == 8'd3) begin
                next_control = head_data[5:4];
                if (head_data[7:6] != 2'd0) begin
                    main_record = 1'b1;
                    main_tag = TAG_BREAK;
                    next_alive = 1'b0;
                    next_error = 1'b1;
                    next_counter_known = 1'b0;
                    next_pes = PES_IDLE;
                    next_pes_count = 9'd0;
                    next_pes_size = 9'd0;
                end else if (head_data[5:4] == 2'd0) begin
                    next_alive = 1'b0;
                end else if (head_data[5:4] == 2'd1) begin
                    next_payload_start = 8'd4;
                    if (counter_known && head_data[3:0] == counter) begin
                        next_alive = 1'b0;
                    end else if (counter_known && head_data[3:0] != counter + 4'd1) begin
                        main_record = 1'b1;
                        main_tag = TAG_BREAK;
                        next_alive = 1'b0;
                        next_continuity = 1'b1;
                        next_counter_known = 1'b0;
                        next_pes = PES_IDLE;
                        next_pes_count = 9'd0;
                        next_pes_size = 9'd0;
                    end else begin
                        next_counter = head_data[3:0];
                        next_counter_known = 1'b1;
                    end
                end
            end else if (alive && index == 8'd4 && control[1]) begin
                next_field_length = head_data;
                next_payload_start = head_data + 8'd5;
                if (head_data > (control[0] ? 8'd182 : 8'd183)) begin
                    main_record = 1'b1;
                    main_tag = TAG_BREAK;
                    next_alive = 1'b0;
                    next_error = 1'b1;
                    next_counter_known = 1'b0;
                    next_pes = PES_IDLE;
                    next_pes_count = 9'd0;
                    next_pes_size = 9'd0;
                end else if (head_data == 8'd0 && control[0]) begin
                    if (counter_known && packet_counter == counter) begin
                        next_alive = 1'b0;
                    end else if (counter_known && packet_counter != counter + 4'd1) begin
                        main_record = 1'b1;
                        main_tag = TAG_BREAK;
                        next_alive = 1'b0;
                        next_continuity = 1'b1;
                        next_counter_known = 1'b0;
                        next_pes = PES_IDLE;
                        next_pes_count = 9'd0;
                        next_pes_size = 9'd0;
                    end else begin
                        next_counter = packet_counter;
                        next_counter_known = 1'b1;
                    end
                end
            end else if (alive && index == 8'd5 && control[1] && field_length != 8'd0) begin
                // the discontinuity indicator lifts the check
                if (control[0] && counter_known && !head_data[7] && packet_counter == counter) begin
                    next_alive = 1'b0;
                end else if (control[0] && counter_known && !head_data[7] && packet_counter != counter + 4'd1) begin
                    main_record = 1'b1;
                    main_tag = TAG_BREAK;
                    next_alive = 1'b0;
                    next_continuity = 1'b1;
                    next_counter_known = 1'b0;
                    next_pes = PES_IDLE;
                    next_pes_count = 9'd0;
                    next_pes_size = 9'd0;
                end else begin
                    if (control[0]) begin
                        next_counter = packet_counter;
                        next_counter_known = 1'b1;
                    end
                    if (field_length >= 8'd7 && head_data[4]) begin
                        next_pcr = 1'b1;
                        replays = 3'd5;
                        own_pass = 1'b1;
                        own_pass_pcr = 1'b1;
                    end
                end
            end else if (alive && control[0] && index >= payload_start) begin
                // pes header parse, the header goes out whole ahead of its payload
                pes_now = pes;
                count_now = pes_count;
                if (index == payload_start && header_byte1[6]) begin
                    pre_break = (pes == PES_HEADER);
                    pes_now = PES_HEADER;
                    count_now = 9'd0;
                    next_pes_size = 9'd0;
                end
                if (pes_now == PES_PAYLOAD) begin
                    main_record = 1'b1;
                    main_tag = TAG_ES;
                    main_data = head_data;
                end else if (pes_now == PES_HEADER) begin
                    count_now = count_now + 9'd1;
                    header_bad = ((count_now <= 9'd2) && head_data != 8'h00) ||
                                 ((count_now == 9'd3) && head_data != 8'h01) ||
                                 ((count_now == 9'd4) && head_data[7:4] != 4'he);
                    main_record = 1'b1;
                    if (header_bad) begin
                        main_tag = TAG_BREAK;
                        next_counter_known = 1'b0;
                        next_pes = PES_IDLE;
                        next_pes_count = 9'd0;
                        next_pes_size = 9'd0;
                    end else begin
                        // PES_packet_length is replaced by the video PID of the packet that began the
                        // header, which the packetizer takes for its output and then zeroes
                        main_tag = TAG_PES;
                        case (count_now)
                            9'd5: main_data = {3'd0, selected_pid[12:8]};
                            9'd6: main_data = selected_pid[7:0];
                            default: main_data = head_data;
                        endcase
                        next_pes = PES_HEADER;
                        next_pes_count = count_now;
                        if (count_now == 9'd9) begin
                            next_pes_size = 9'd9 + {1'b0, head_data};
                            if (head_data == 8'd0) begin
                                next_pes = PES_PAYLOAD;
                            end
                        end else if (count_now > 9'd9 && count_now == pes_size) begin
                            next_pes = PES_PAYLOAD;
                        end
                    end
                end
            end

            post_commit = head_last & (records_sent | pre_break | main_record);
        end

        steps = replays + {2'd0, pre_break} + 3'd1 + {2'd0, post_commit};
    end

    // what this cycle sends
    always @(*) begin
        emit_record = 1'b0;
        record_tag = TAG_ES;
        record_data = 8'd0;
        emit_pass = 1'b0;
        pass_data = 8'd0;
        pass_first = 1'b0;
        pass_pcr = 1'b0;
        pass_hold = |drain_match;
        last_step = 1'b1;
        // with four drains open, a change that opens a fifth waits for the oldest to end
        selection_changed = selection_known & ~(drains_full & drain_opens) &
                            ((cfg_video_pid != selected_pid) | (cfg_video_enable != selected_enable));

        if (head_abort) begin
            // a cut video packet is discarded, then a committed break
            if (kind == KIND_VIDEO) begin
                emit_record = 1'b1;
                record_tag = (step == 3'd1) ? TAG_BREAK : TAG_COMMIT;
                record_data = {7'd0, step == 3'd2};
                last_step = (step == 3'd2);
            end
        end else if (head_first) begin
            if (selection_changed) begin
                // the break is marked when the change opens a drain
                emit_record = (step != 3'd2);
                record_tag = (step == 3'd0) ? TAG_BREAK : TAG_COMMIT;
                record_data = {7'd0, (step == 3'd1) | ((step == 3'd0) & drain_opens)};
                last_step = (step == 3'd2);
            end
        end else if (index != 8'd0) begin
            last_step = (step == steps - 3'd1);
            if (step < replays) begin
                emit_pass = 1'b1;
                pass_first = (step == 3'd0);
                pass_pcr = (replays == 3'd5);
                case (step)
                    3'd0: pass_data = 8'h47;
                    3'd1: pass_data = (replays == 3'd5) ? {3'd0, selected_pid[12:8]} : header_byte1;
                    3'd2: pass_data = selected_pid[7:0];
                    3'd3: pass_data = 8'h20;
                    default: pass_data = 8'd183;
                endcase
            end else if (pre_break && step == replays) begin
                emit_record = 1'b1;
                record_tag = TAG_BREAK;
            end else if (step == replays + {2'd0, pre_break}) begin
                emit_record = main_record;
                record_tag = main_tag;
                record_data = main_data;
                emit_pass = own_pass;
                pass_data = own_pass_data;
                pass_pcr = own_pass_pcr;
            end else begin
                emit_record = 1'b1;
                record_tag = TAG_COMMIT;
                record_data = 8'd1;
            end
        end
    end

    // a full record fifo stalls every step, which keeps the decision logic off the stall path
    assign advance = head_valid & record_space;
    assign consume = advance & last_step;

    // packet and video state
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step <= 3'd0;
            index <= 8'd0;
            kind <= KIND_NONE;
            header_byte1 <= 8'd0;
            packet_err <= 1'b0;
            alive <= 1'b0;
            control <= 2'd0;
            packet_counter <= 4'd0;
            field_length <= 8'd0;
            payload_start <= 8'd0;
            pcr <= 1'b0;
            records_sent <= 1'b0;
            outcome_error <= 1'b0;
            outcome_continuity <= 1'b0;
            selected_pid <= 13'd0;
            selected_enable <= 1'b0;
            selection_known <= 1'b0;
            selection_data <= 1'b0;
            counter <= 4'd0;
            counter_known <= 1'b0;
            pes <= PES_IDLE;
            pes_count <= 9'd0;
            pes_size <= 9'd0;
        end else if (advance) begin
            step <= last_step ? 3'd0 : step + 3'd1;
            if (consume) begin
                if (head_abort) begin
                    index <= 8'd0;
                    kind <= KIND_NONE;
                    if (kind == KIND_VIDEO) begin
                        counter_known <= 1'b0;
                        pes <= PES_IDLE;
                        pes_count <= 9'd0;
                        pes_size <= 9'd0;
                    end
                end else if (head_first) begin
                    index <= 8'd1;
                    kind <= KIND_NONE;
                    packet_err <= head_err;
                    alive <= 1'b0;
                    control <= 2'd0;
                    field_length <= 8'd0;
                    payload_start <= 8'd0;
                    pcr <= 1'b0;
                    records_sent <= 1'b0;
                    outcome_error <= 1'b0;
                    outcome_continuity <= 1'b0;
                    if (~drains_full | ~drain_opens) begin
                        selected_pid <= cfg_video_pid;
                        selected_enable <= cfg_video_enable;
                    end
                    selection_known <= 1'b1;
                    if (selection_changed) begin
                        selection_data <= 1'b0;
                        counter_known <= 1'b0;
                        pes <= PES_IDLE;
                        pes_count <= 9'd0;
                        pes_size <= 9'd0;
                    end
                end else if (index != 8'd0) begin
                    index <= head_last ? 8'd0 : index + 8'd1;
                    if (index == 8'd1) begin
                        header_byte1 <= head_data;
                    end
                    if (index == 8'd3) begin
                        packet_counter <= head_data[3:0];
                    end
                    kind <= head_last ? KIND_NONE : next_kind;
                    alive <= next_alive;
                    control <= next_control;
                    field_length <= next_field_length;
                    payload_start <= next_payload_start;
                    pcr <= next_pcr;
                    outcome_error <= next_error;
                    outcome_continuity <= next_continuity;
                    records_sent <= records_sent | pre_break | main_record;
                    counter <= next_counter;
                    counter_known <= next_counter_known;
                    if ((kind == KIND_VIDEO) & post_commit) begin
                        selection_data <= 1'b1;
                    end
                    pes <= next_pes;
                    pes_count <= next_pes_count;
                    pes_size <= next_pes_size;
                end
            end
        end
    end

    // A passed packet of a PID that an open drain has left is marked with
    // the number of the newest drain, and the packetizer holds it until that
    // drain has ended. Drains end in order, one drain_done each. A selection
    // opens a drain only once a packet of it has committed records, since
    // otherwise it has nothing in the chip to wait for.
    assign drains_full = &drain_valid;
    assign drain_opens = selected_enable & selection_data;
    assign drain_push = advance & consume & ~head_abort & head_first & selection_changed & drain_opens;

    always @(*) begin
        for (drain_index = 0; drain_index < DRAINS; drain_index = drain_index + 1) begin
            drain_match[drain_index] = drain_valid[drain_index] & (drain_pid[drain_index] == head_pid);
        end
    end

    always @(posedge clk) begin
        if (drain_push) begin
            drain_pid[drain_tail] <= selected_pid;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drain_valid <= {DRAINS{1'b0}};
            drain_head <= 2'd0;
            drain_tail <= 2'd0;
            drain_number <= 3'd0;
        end else begin
            if (drain_push) begin
                drain_valid[drain_tail] <= 1'b1;
                drain_tail <= drain_tail + 2'd1;
                drain_number <= drain_number + 3'd1;
            end
            if (drain_done) begin
                drain_valid[drain_head] <= 1'b0;
                drain_head <= drain_head + 2'd1;
            end
        end
    end

    // passed bytes
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_byte_valid <= 1'b0;
            pass_byte_data <= 8'd0;
            pass_byte_first <= 1'b0;
            pass_byte_pcr_only <= 1'b0;
            pass_byte_hold <= 1'b0;
            pass_byte_tag <= 3'd0;
        end else begin
            pass_byte_valid <= advance & emit_pass;
            if (advance & emit_pass) begin
                pass_byte_data <= pass_data;
                pass_byte_first <= pass_first;
                pass_byte_pcr_only <= pass_pcr;
                pass_byte_hold <= pass_hold & ~pass_pcr;
                pass_byte_tag <= drain_number - 3'd1;
            end
        end
    end

    // counter events of complete packets
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            evt_input_packet <= 1'b0;
            evt_passed_packet <= 1'b0;
            evt_video_packet <= 1'b0;
            evt_continuity_error <= 1'b0;
        end else begin
            evt_input_packet <= consume & ~head_abort & ~head_first & head_last & (index != 8'd0);
            evt_passed_packet <= consume & ~head_abort & ~head_first & head_last & (index != 8'd0) &
                                 (kind == KIND_PASS);
            evt_video_packet <= consume & ~head_abort & ~head_first & head_last & (index != 8'd0) &
                                (kind == KIND_VIDEO) & next_alive;
            evt_continuity_error <= consume & ~head_abort & ~head_first & head_last & (index != 8'd0) &
                                    ((kind == KIND_DROP) | ((kind == KIND_VIDEO) & (next_error | next_continuity)));
        end
    end

endmodule
