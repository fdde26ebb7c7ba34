module es_fifo_writer (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        record_valid,
    output reg         record_ready,
    input  wire [1:0]  record_tag,
    input  wire [7:0]  record_data,
    input  wire [9:0]  release_position,
    output wire        write_request,
    output wire [8:0]  write_address,
    output wire [63:0] write_word,
    output reg  [9:0]  committed_position,
    output reg         evt_overflow
);

    localparam TAG_ES = 2'd0;
    localparam TAG_PES = 2'd1;
    localparam TAG_BREAK = 2'd2;
    localparam TAG_BOUNDARY = 2'd3;

    // open word, filled until a record needs a new one
    reg  [1:0]  open_tag;
    reg  [2:0]  open_count;
    reg  [55:0] open_bytes;
    reg         open_used;
    reg  [9:0]  next_position;
    reg         dropping;
    reg         break_pending;
    reg         change_owed;

    wire        accept;
    wire        is_byte;
    wire        is_break;
    wire        is_boundary;
    wire        open_full;
    wire        needs_move;
    wire [9:0]  occupancy;
    wire        room;
    wire [63:0] open_word;
    wire [63:0] break_word;
    wire [55:0] placed_byte;

    assign accept = record_valid & record_ready;
    assign is_byte = (record_tag == TAG_ES) | (record_tag == TAG_PES);
    assign is_break = (record_tag == TAG_BREAK);
    assign is_boundary = (record_tag == TAG_BOUNDARY);
    assign open_full = (open_count == 3'd7) | (open_tag == TAG_BREAK);
    assign occupancy = next_position - release_position;
    assign room = (occupancy < 10'd512);
    assign open_word = {open_tag, open_count, 3'b000, open_bytes};
    // A break that marks a change of the video selection carries 0x01 in
    // every byte, so that the parser can tell it from an error break. A
    // marked break lost to a full FIFO marks the break that replaces it.
    assign break_word = {TAG_BREAK, 3'd0, 3'b000, {7{7'd0, change_owed}}};
    assign placed_byte = {record_data, 48'd0} >> ({3'd0, open_count} * 6'd8);

    // the open word is written in the cycle that closes it
    assign write_request = (accept & !dropping & is_boundary & record_data[0] & open_used & room)
                           | (accept & !dropping & !is_boundary & !break_pending & needs_move & room)
                           | (!accept & break_pending & room & !open_used & !dropping);
    assign write_address = next_position[8:0];
    assign write_word = accept ? open_word : break_word;

    // A record moves the open word to memory when it cannot join it. A
    // PES header ends its word too, since the packet's commit or the tag
    // change that follows it closes the word.
    assign needs_move = open_used & ((is_byte & (open_full | (open_tag != record_tag))) | is_break);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            record_ready <= 1'b0;
            open_tag <= TAG_ES;
            open_count <= 3'd0;
            open_bytes <= 56'd0;
            open_used <= 1'b0;
            next_position <= 10'd0;
            committed_position <= 10'd0;
            dropping <= 1'b0;
            break_pending <= 1'b0;
            change_owed <= 1'b0;
            evt_overflow <= 1'b0;
        end else begin
            record_ready <= 1'b1;
            evt_overflow <= 1'b0;

            if (accept & dropping) begin
                if (is_boundary) begin
                    dropping <= 1'b0;
                    break_pending <= 1'b1;
                end
            end else if (accept & is_boundary) begin
                if (record_data[0] & open_used & !room) begin
                    next_position <= committed_position;
                    break_pending <= 1'b1;
                    evt_overflow <= 1'b1;
                end else if (record_data[0]) begin
                    if (open_used) begin
                        next_position <= next_position + 10'd1;
                        committed_position <= next_position + 10'd1;
                    end else begin
                        committed_position <= next_position;
                    end
                end else begin
                    next_position <= committed_position;
                end
                open_used <= 1'b0;
                open_count <= 3'd0;
                open_bytes <= 56'd0;
            end else if (accept & break_pending) begin
                // whole packets are lost until the break word has been stored
                dropping <= 1'b1;
            end else if (accept & needs_move & !room) begin
                next_position <= committed_position;
                open_used <= 1'b0;
                open_count <= 3'd0;
                open_bytes <= 56'd0;
                dropping <= 1'b1;
                evt_overflow <= 1'b1;
            end else if (accept) begin
                if (needs_move) begin
                    next_position <= next_position + 10'd1;
                end
                if (is_break) begin
                    open_tag <= TAG_BREAK;
                    open_count <= 3'd0;
                    open_bytes <= {7{7'd0, record_data[0]}};
                    open_used <= 1'b1;
                end else if (needs_move | !open_used) begin
                    open_tag <= record_tag;
                    open_count <= 3'd1;
                    open_bytes <= {record_data, 48'd0};
                    open_used <= 1'b1;
                end else begin
                    open_count <= open_count + 3'd1;
                    open_bytes <= open_bytes | placed_byte;
                end

            end else if (break_pending & room & !open_used & !dropping) begin
                next_position <= next_position + 10'd1;
                committed_position <= next_position + 10'd1;
                break_pending <= 1'b0;
            end

            // a marked break is owed until a break word is stored
            if (accept & is_break & record_data[0]) begin
                change_owed <= 1'b1;
            end else if (write_request & (write_word[63:62] == TAG_BREAK)) begin
                change_owed <= 1'b0;
            end
        end
    end

endmodule
