module ts_packetizer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        rst_chip_n,
    input  wire        scan_en,
    input  wire        clk_ts_out_launch,
    input  wire        ts_out_tick,
    input  wire [12:0] cfg_video_pid,
    input  wire        pass_byte_valid,
    input  wire [7:0]  pass_byte_data,
    input  wire        pass_byte_first,
    input  wire        pass_byte_pcr_only,
    input  wire        pass_byte_hold,
    input  wire [2:0]  pass_byte_tag,
    input  wire        drained,
    output reg         drain_done,
    input  wire        es_out_valid,
    output wire        es_out_ready,
    input  wire [1:0]  es_out_tag,
    input  wire [7:0]  es_out_data,
    output reg         out_enable,
    output reg         out_write,
    output reg  [8:0]  out_address,
    output reg  [63:0] out_write_data,
    input  wire [63:0] out_read_data,
    output reg         ts_out_valid,
    output reg         ts_out_sync,
    output reg  [7:0]  ts_out_data,
    output reg         evt_video_packet_out,
    output reg         evt_output_overflow
);

    localparam [4:0] SLOTS = 5'd21;
    localparam [7:0] PAYLOAD = 8'd184;
    localparam [4:0] HOLD_DEPTH = 5'd16;

    // slots
    reg  [SLOTS-1:0] free;
    reg  [4:0]  free_count;
    reg  [4:0]  lowest_free;
    wire        pass_allocate;
    wire        video_allocate;
    wire        slot_release;

    // output queue of completed slots: {video, pcr, slot}
    reg  [6:0]  queue [0:SLOTS-1];
    reg  [4:0]  queue_read;
    reg  [4:0]  queue_write;
    wire        queue_push;
    wire [6:0]  queue_entry;
    wire        queue_pop;

    // passed packets
    reg         pass_open;
    reg         pass_active;
    reg  [4:0]  pass_slot;
    reg  [7:0]  pass_index;
    reg  [63:0] pass_word;
    reg         pass_pending;
    reg  [8:0]  pass_pending_address;
    reg         pass_pending_last;
    reg  [4:0]  pass_pending_slot;
    reg         pass_pcr;
    reg         pass_pending_pcr;
    wire [4:0]  pass_byte_slot;
    wire        pass_store;
    wire [7:0]  pass_position;
    reg  [63:0] pass_word_next;
    reg         pass_hold;
    reg  [2:0]  pass_tag;
    reg         pass_pending_hold;
    reg  [2:0]  pass_pending_tag;
    wire        hold_take;
    wire        hold_reject;
    wire        pass_push;

    // passed packets held behind rebuilt data of their PID: {drain, pcr, slot}
    reg  [8:0]  hold_list [0:HOLD_DEPTH-1];
    reg  [3:0]  hold_read;
    reg  [3:0]  hold_write;
    reg  [4:0]  hold_count;
    wire [4:0]  hold_reserved;
    wire [2:0]  hold_age;
    wire        hold_ready;
    wire        hold_append;
    wire        hold_pop;

    // drain of the rebuilt data ahead of a change of the video selection
    reg         drain_seen;
    reg         drain_releasing;
    reg  [2:0]  drains_done;
    wire        drain_flushed;
    wire        drain_closes;

    // video packets
    reg         held_valid;
    reg  [1:0]  held_tag;
    reg  [7:0]  held_data;
    reg         video_open;
    reg  [4:0]  video_slot;
    reg  [7:0]  video_count;
    reg         video_unit_start;
    reg  [12:0] video_pid;
    reg         pid_known;
    reg         in_header;
    reg  [2:0]  header_index;
    reg  [31:0] first_half;
    reg  [63:0] video_word;
    reg  [3:0]  last_counter;
    reg         closing;
    reg         close_partial_done;
    reg         video_pending;
    reg  [8:0]  video_pending_address;
    reg         video_pending_header;
    reg         video_pending_last;
    reg  [4:0]  video_pending_slot;
    wire        held_discard;
    wire        new_pes;
    wire        need_start;
    wire [7:0]  payload_index;
    wire [7:0]  payload_offset;
    wire        word_done;
    wire        video_take;
    wire [2:0]  header_position;
    wire [7:0]  video_value;
    reg  [63:0] video_word_next;
    reg  [31:0] first_half_next;
    wire [7:0]  close_offset;
    wire        close_partial;
    wire [3:0]  close_counter;

    // memory port
    wire        grant_pass;
    wire        grant_read;
    wire        grant_video;
    wire        write_clk;

    // reader
    reg         reading;
    reg         flushing;
    reg         read_video;
    reg         read_pcr;
    reg  [3:0]  output_counter;
    reg  [4:0]  read_slot;
    reg  [4:0]  fetch_word;
    reg         read_issued;
    reg         read_returning;
    reg  [63:0] read_register;
    reg         next_valid;
    reg  [63:0] head_word;
    reg         head_valid;
    reg  [7:0]  position;
    reg  [2:0]  lane;
    reg         rest_tick;
    reg         stage_valid;
    reg         stage_sync;
    reg  [7:0]  stage_data;
    wire        read_request;
    wire        read_clk;
    wire        send_now;
    wire        head_pop;
    wire        next_move;
    reg  [7:0]  byte_out;
    reg         byte_from_word;
    wire [7:0]  stuffing_now;
    reg  [7:0]  stuffing;
    wire [8:0]  payload_begin;

    integer k;
    integer pass_lane;
    integer video_lane;

    function [8:0] slot_base;
        input [4:0] slot;
        slot_base = {slot, 4'd0} + {1'b0, slot, 3'd0};
    endfunction

    // lowest free slot
    always @(*) begin
        lowest_free = 5'd0;
        for (k = 20; k >= 0; k = k - 1) begin
            if (free[k]) begin
                lowest_free = k[4:0];
            end
        end
    end

    // a passed packet may take the last free slot, a video packet leaves it
    assign pass_allocate = pass_byte_valid & pass_byte_first & ~pass_open & (free_count != 5'd0) & ~hold_reject;
    assign video_allocate = video_take & need_start;
    assign slot_release = flushing & ~read_issued & ~read_returning;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            free <= {SLOTS{1'b1}};
            free_count <= SLOTS;
        end else begin
            if (pass_allocate | video_allocate) begin
                free[lowest_free] <= 1'b0;
            end
            if (slot_release) begin
                free[read_slot] <= 1'b1;
            end
            free_count <= free_count + {4'd0, slot_release} - {4'd0, pass_allocate | video_allocate};
        end
    end

    // passed bytes, written a word at a time
    assign pass_byte_slot = pass_allocate ? lowest_free : pass_slot;
    assign pass_position = pass_byte_first ? 8'd0 : pass_index;
    assign pass_store = pass_byte_valid & (pass_byte_first ? ((pass_open | pass_allocate) & ~hold_reject) : pass_active);

    // A marked packet is held until the drain of its tag has finished. One
    // that finds 16 held is discarded as an overflow, since holding more
    // would leave the rebuilt data too few slots to drain.
    assign hold_reserved = hold_count + {4'd0, pass_active & pass_hold} +
                           {4'd0, pass_pending & pass_pending_last & pass_pending_hold};
    assign hold_reject = pass_byte_valid & pass_byte_first & pass_byte_hold & (hold_reserved >= HOLD_DEPTH);
    assign hold_take = pass_byte_valid & pass_byte_first & pass_byte_hold & (pass_open | pass_allocate) &
                       ~hold_reject;

    // lanes are written through constant selects only, because a variable base becomes
    // a signed shift in the flattened netlist, which simulation takes as zero
    always @(*) begin
        pass_word_next = pass_word;
        for (pass_lane = 0; pass_lane < 8; pass_lane = pass_lane + 1) begin
            if (pass_position[2:0] == pass_lane[2:0]) begin
                pass_word_next[56 - 8 * pass_lane +: 8] = pass_byte_data;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_open <= 1'b0;
            pass_active <= 1'b0;
            pass_slot <= 5'd0;
            pass_index <= 8'd0;
            pass_word <= 64'd0;
            pass_pending <= 1'b0;
            pass_pending_address <= 9'd0;
            pass_pending_last <= 1'b0;
            pass_pending_slot <= 5'd0;
            pass_pcr <= 1'b0;
            pass_pending_pcr <= 1'b0;
            pass_hold <= 1'b0;
            pass_tag <= 3'd0;
            pass_pending_hold <= 1'b0;
            pass_pending_tag <= 3'd0;
            evt_output_overflow <= 1'b0;
        end else begin
            evt_output_overflow <= pass_byte_valid & pass_byte_first &
                                   ((~pass_open & (free_count == 5'd0)) | hold_reject);
            if (pass_byte_valid & pass_byte_first) begin
                pass_active <= (pass_open | pass_allocate) & ~hold_reject;
                pass_pcr <= pass_byte_pcr_only;
                pass_hold <= hold_take;
                pass_tag <= pass_byte_tag;
            end
            if (pass_allocate) begin
                pass_open <= 1'b1;
                pass_slot <= lowest_free;
            end
            if (pass_store) begin
                pass_word <= pass_word_next;
                pass_index <= pass_position + 8'd1;
                if (pass_position == 8'd187) begin
                    pass_open <= 1'b0;
                    pass_active <= 1'b0;
                end
            end
            if (pass_store & ((pass_position[2:0] == 3'd7) | (pass_position == 8'd187))) begin
                pass_pending <= 1'b1;
                pass_pending_address <= slot_base(pass_byte_slot) + {4'd0, pass_position[7:3]};
                pass_pending_last <= (pass_position == 8'd187);
                pass_pending_slot <= pass_byte_slot;
                pass_pending_pcr <= pass_byte_first ? pass_byte_pcr_only : pass_pcr;
                pass_pending_hold <= pass_byte_first ? hold_take : pass_hold;
                pass_pending_tag <= pass_byte_first ? pass_byte_tag : pass_tag;
            end else if (grant_pass) begin
                pass_pending <= 1'b0;
            end
        end
    end

    // video bytes: payload byte n sits at slot byte 4 + n, and word 0 gets the header fields at close.
    // A byte waits while a word is pending, since the pending word is written from the assembly register.
    assign es_out_ready = ~held_valid;
    assign held_discard = held_tag[1];
    assign new_pes = (held_tag == 2'd1) & ~in_header;
    assign need_start = ~video_open;
    assign payload_index = need_start ? 8'd0 : video_count;
    assign payload_offset = payload_index + 8'd4;
    assign word_done = (payload_index >= 8'd4) & (payload_offset[2:0] == 3'd7);
    assign video_take = held_valid & ~held_discard & ~closing & ~(new_pes & video_open) &
                        (video_open | ((free_count >= 5'd2) & ~pass_allocate)) &
                        ~video_pending;
    assign header_position = new_pes ? 3'd0 : header_index;
    assign video_value = ((held_tag == 2'd1) && (header_position == 3'd4 || header_position == 3'd5)) ? 8'd0 :
                         held_data;

    always @(*) begin
        video_word_next = video_word;
        for (video_lane = 0; video_lane < 8; video_lane = video_lane + 1) begin
            if (payload_offset[2:0] == video_lane[2:0]) begin
                video_word_next[56 - 8 * video_lane +: 8] = video_value;
            end
        end
        first_half_next = first_half;
        for (video_lane = 0; video_lane < 4; video_lane = video_lane + 1) begin
            if (payload_index[1:0] == video_lane[1:0]) begin
                first_half_next[24 - 8 * video_lane +: 8] = video_value;
            end
        end
    end

    assign close_offset = video_count + 8'd4;
    assign close_partial = (video_count > 8'd4) & (close_offset[2:0] != 3'd0);
    assign close_counter = last_counter + 4'd1;

    // The parser reports a drain once every byte received ahead of the
    // change has left the encoder, and waits for drain_done. The open packet
    // is completed and queued, then the packets held for this drain go.
    assign drain_closes = drain_seen & ~drain_releasing & ~held_valid & video_open & ~closing;
    assign drain_flushed = drain_seen & ~drain_releasing & ~held_valid & ~video_open & ~closing & ~video_pending;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drain_seen <= 1'b0;
            drain_releasing <= 1'b0;
            drains_done <= 3'd0;
            drain_done <= 1'b0;
        end else begin
            drain_done <= 1'b0;
            if (drained) begin
                drain_seen <= 1'b1;
            end
            if (drain_flushed) begin
                drains_done <= drains_done + 3'd1;
                drain_releasing <= 1'b1;
            end
            if (drain_releasing & ~hold_ready) begin
                drain_seen <= 1'b0;
                drain_releasing <= 1'b0;
                drain_done <= 1'b1;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            held_valid <= 1'b0;
            held_tag <= 2'd0;
            held_data <= 8'd0;
        end else if (es_out_valid & es_out_ready) begin
            held_valid <= 1'b1;
            held_tag <= es_out_tag;
            held_data <= es_out_data;
        end else if (video_take | (held_valid & held_discard)) begin
            held_valid <= 1'b0;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            video_open <= 1'b0;
            video_slot <= 5'd0;
            video_count <= 8'd0;
            video_unit_start <= 1'b0;
            video_pid <= 13'd0;
            pid_known <= 1'b0;
            in_header <= 1'b0;
            header_index <= 3'd0;
            first_half <= 32'd0;
            video_word <= 64'd0;
            last_counter <= 4'd15;
            closing <= 1'b0;
            close_partial_done <= 1'b0;
            video_pending <= 1'b0;
            video_pending_address <= 9'd0;
            video_pending_header <= 1'b0;
            video_pending_last <= 1'b0;
            video_pending_slot <= 5'd0;
            evt_video_packet_out <= 1'b0;
        end else begin
            evt_video_packet_out <= 1'b0;
            if (grant_video) begin
                video_pending <= 1'b0;
            end

            if (video_take) begin
                if (need_start) begin
                    video_open <= 1'b1;
                    video_slot <= lowest_free;
                    video_unit_start <= new_pes;
                end
                // pid from header bytes 4 and 5, where the demultiplexer put it
                if (~pid_known) begin
                    video_pid <= cfg_video_pid;
                    pid_known <= 1'b1;
                end
                if ((held_tag == 2'd1) & (header_position == 3'd4)) begin
                    video_pid[12:8] <= held_data[4:0];
                end
                if ((held_tag == 2'd1) & (header_position == 3'd5)) begin
                    video_pid[7:0] <= held_data;
                end
                if (held_tag == 2'd1) begin
                    in_header <= 1'b1;
                    header_index <= (header_position == 3'd7) ? 3'd7 : header_position + 3'd1;
                end else begin
                    in_header <= 1'b0;
                end
                if (payload_index < 8'd4) begin
                    first_half <= first_half_next;
                end else begin
                    video_word <= video_word_next;
                end
                if (word_done) begin
                    video_pending <= 1'b1;
                    video_pending_address <= slot_base(need_start ? lowest_free : video_slot) +
                                             {4'd0, payload_offset[7:3]};
                    video_pending_header <= 1'b0;
                    video_pending_last <= 1'b0;
                end
                video_count <= payload_index + 8'd1;
                if (payload_index + 8'd1 == PAYLOAD) begin
                    closing <= 1'b1;
                    close_partial_done <= 1'b0;
                end
            end else if ((held_valid & ~held_discard & ~closing & new_pes & video_open) | drain_closes) begin
                closing <= 1'b1;
                close_partial_done <= 1'b0;
            end

            // close: the last partial word, then word 0 with the header fields
            if (closing & ~video_pending) begin
                if (close_partial & ~close_partial_done) begin
                    video_pending <= 1'b1;
                    video_pending_address <= slot_base(video_slot) + {4'd0, close_offset[7:3]};
                    video_pending_header <= 1'b0;
                    video_pending_last <= 1'b0;
                    close_partial_done <= 1'b1;
                end else begin
                    video_pending <= 1'b1;
                    video_pending_address <= slot_base(video_slot);
                    video_pending_header <= 1'b1;
                    video_pending_last <= 1'b1;
                    video_pending_slot <= video_slot;
                    last_counter <= close_counter;
                    evt_video_packet_out <= 1'b1;
                    video_open <= 1'b0;
                    closing <= 1'b0;
                end
            end
        end
    end

    // one memory port: passed words first, then reads, then video words
    assign grant_pass = pass_pending;
    assign grant_read = ~pass_pending & read_request;
    assign grant_video = ~pass_pending & ~read_request & video_pending;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_enable <= 1'b0;
            out_write <= 1'b0;
            out_address <= 9'd0;
        end else begin
            out_enable <= grant_pass | grant_read | grant_video;
            out_write <= grant_pass | grant_video;
            if (grant_pass) begin
                out_address <= pass_pending_address;
            end else if (grant_read) begin
                out_address <= slot_base(read_slot) + {4'd0, fetch_word};
            end else if (grant_video) begin
                out_address <= video_pending_address;
            end
        end
    end

    clock_gate u_gate_write_data (
        .clk       (clk),
        .enable    (grant_pass | grant_video),
        .scan_en   (scan_en),
        .gated_clk (write_clk)
    );

    always @(posedge write_clk or negedge rst_n) begin
        if (!rst_n) begin
            out_write_data <= 64'd0;
        end else begin
            if (grant_pass) begin
                out_write_data <= pass_word;
            end else if (video_pending_header) begin
                out_write_data <= {video_unit_start, 2'd0, video_pid, 4'd0, last_counter, video_count, first_half};
            end else begin
                out_write_data <= video_word;
            end
        end
    end

    // Completed slots enter the queue when their last word is written, held
    // ones once their drain has finished. Drains are numbered modulo 8 and
    // at most four are open, so a held packet's drain has finished when its
    // number lies one to four behind drains_done.
    assign hold_age = drains_done - hold_list[hold_read][8:6];
    assign hold_ready = (hold_count != 5'd0) & (hold_age != 3'd0) & (hold_age <= 3'd4);
    assign hold_append = grant_pass & pass_pending_last & pass_pending_hold;
    assign pass_push = grant_pass & pass_pending_last & ~pass_pending_hold;
    assign hold_pop = hold_ready & ~pass_push & ~(grant_video & video_pending_last);
    assign queue_push = pass_push | (grant_video & video_pending_last) | hold_pop;
    assign queue_entry = hold_pop ? {1'b0, hold_list[hold_read][5:0]} :
                         grant_pass ? {1'b0, pass_pending_pcr, pass_pending_slot} : {2'b10, video_pending_slot};

    always @(posedge clk) begin
        if (hold_append) begin
            hold_list[hold_write] <= {pass_pending_tag, pass_pending_pcr, pass_pending_slot};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_read <= 4'd0;
            hold_write <= 4'd0;
            hold_count <= 5'd0;
        end else begin
            if (hold_append) begin
                hold_write <= hold_write + 4'd1;
            end
            if (hold_pop) begin
                hold_read <= hold_read + 4'd1;
            end
            hold_count <= hold_count + {4'd0, hold_append} - {4'd0, hold_pop};
        end
    end

    always @(posedge clk) begin
        if (queue_push) begin
            queue[queue_write] <= queue_entry;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_write <= 5'd0;
            queue_read <= 5'd0;
        end else begin
            if (queue_push) begin
                queue_write <= (queue_write == SLOTS - 1) ? 5'd0 : queue_write + 5'd1;
            end
            if (queue_pop) begin
                queue_read <= (queue_read == SLOTS - 1) ? 5'd0 : queue_read + 5'd1;
            end
        end
    end

    // reader: two words ahead of the output, read data registered straight from the macro
    assign queue_pop = ~reading & ~flushing & (queue_read != queue_write);
    assign read_request = reading & ~flushing & (fetch_word != 5'd24) &
                          ({1'b0, head_valid} + {1'b0, next_valid} + {1'b0, read_issued} + {1'b0, read_returning} < 2'd2);
    assign next_move = next_valid & (~head_valid | head_pop);

    clock_gate u_gate_read (
        .clk       (clk),
        .enable    (read_returning),
        .scan_en   (scan_en),
        .gated_clk (read_clk)
    );

    always @(posedge read_clk) begin
        read_register <= out_read_data;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reading <= 1'b0;
            flushing <= 1'b0;
            read_video <= 1'b0;
            read_pcr <= 1'b0;
            read_slot <= 5'd0;
            fetch_word <= 5'd0;
            read_issued <= 1'b0;
            read_returning <= 1'b0;
            next_valid <= 1'b0;
            head_valid <= 1'b0;
            head_word <= 64'd0;
        end else begin
            read_issued <= grant_read;
            read_returning <= read_issued;
            if (queue_pop) begin
                reading <= 1'b1;
                read_video <= queue[queue_read][6];
                read_pcr <= queue[queue_read][5];
                read_slot <= queue[queue_read][4:0];
                fetch_word <= 5'd0;
            end
            if (grant_read) begin
                fetch_word <= fetch_word + 5'd1;
            end
            if (next_move) begin
                head_word <= read_register;
            end
            if (flushing) begin
                head_valid <= 1'b0;
                next_valid <= 1'b0;
                if (slot_release) begin
                    flushing <= 1'b0;
                end
            end else begin
                head_valid <= next_move | (head_valid & ~head_pop);
                next_valid <= read_returning | (next_valid & ~next_move);
            end
            if (send_now & (position == 8'd187)) begin
                reading <= 1'b0;
                flushing <= 1'b1;
            end
        end
    end

    // output bytes, one per tick, a packet only once two words are ready
    // the header fields are taken from word 0 as the packet starts, since the word leaves before the end
    assign stuffing_now = PAYLOAD - head_word[39:32];
    assign payload_begin = 9'd4 + {1'b0, stuffing};
    assign send_now = ts_out_tick & reading & ~flushing & ~rest_tick & head_valid & ((position != 8'd0) | next_valid);
    assign head_pop = send_now & byte_from_word & (lane == 3'd7);

    always @(*) begin
        byte_from_word = 1'b1;
        byte_out = head_word[8 * (7 - lane) +: 8];
        // a pcr packet carries the counter of the video packet that left last
        if (read_pcr && position == 8'd3) begin
            byte_out = {head_word[39:36], output_counter};
        end
        if (read_video && (position < 8'd4 || {1'b0, position} < payload_begin)) begin
            byte_from_word = 1'b0;
            case (position)
                8'd0: byte_out = 8'h47;
                8'd1: byte_out = {1'b0, head_word[63], 1'b0, head_word[60:56]};
                8'd2: byte_out = head_word[55:48];
                8'd3: byte_out = {2'b00, (stuffing_now != 8'd0) ? 2'b11 : 2'b01, head_word[43:40]};
                8'd4: byte_out = stuffing - 8'd1;
                8'd5: byte_out = 8'h00;
                default: byte_out = 8'hff;
            endcase
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            position <= 8'd0;
            lane <= 3'd0;
            stuffing <= 8'd0;
            output_counter <= 4'd15;
            rest_tick <= 1'b0;
            stage_valid <= 1'b0;
            stage_sync <= 1'b0;
            stage_data <= 8'd0;
        end else begin
            if (queue_pop) begin
                position <= 8'd0;
                lane <= queue[queue_read][6] ? 3'd4 : 3'd0;
            end
            if (ts_out_tick) begin
                stage_valid <= send_now;
                stage_sync <= send_now & (position == 8'd0);
                stage_data <= send_now ? byte_out : 8'd0;
                rest_tick <= 1'b0;
            end
            if (send_now & (position == 8'd0)) begin
                stuffing <= stuffing_now;
                if (read_video) begin
                    output_counter <= head_word[43:40];
                end
            end
            if (send_now) begin
                position <= position + 8'd1;
                if (byte_from_word) begin
                    lane <= lane + 3'd1;
                end
                if (position == 8'd187) begin
                    rest_tick <= 1'b1;
                end
            end
        end
    end

    // output registers on the launch clock
    // They are cleared by the chip reset only. A core reset reaches them through the cleared
    // stage registers on the next launch edge, so the pins keep their timing through it.
    always @(posedge clk_ts_out_launch or negedge rst_chip_n) begin
        if (!rst_chip_n) begin
            ts_out_valid <= 1'b0;
            ts_out_sync <= 1'b0;
            ts_out_data <= 8'd0;
        end else begin
            ts_out_valid <= stage_valid;
            ts_out_sync <= stage_sync;
            ts_out_data <= stage_data;
        end
    end

endmodule
