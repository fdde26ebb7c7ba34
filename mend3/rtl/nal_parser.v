`ifdef TOULON_BIT_WINDOW
`define NAL_PARSER_WINDOW `TOULON_BIT_WINDOW
`else
`define NAL_PARSER_WINDOW 32
`endif

module nal_parser #(
    parameter BIT_WINDOW = `NAL_PARSER_WINDOW
) (
    input  wire                  clk,
    input  wire                  clk_store_group1,
    input  wire                  clk_store_group2,
    input  wire                  clk_store_group3,
    input  wire                  rst_n,
    input  wire                  scan_en,

    input  wire                  es_rec_valid,
    output wire                  es_rec_ready,
    input  wire [1:0]            es_rec_tag,
    input  wire [7:0]            es_rec_data,

    output wire                  es_enable,
    output wire                  es_write,
    output wire [8:0]            es_address,
    output wire [63:0]           es_write_data,
    input  wire [63:0]           es_read_data,

    input  wire                  drop_picture,
    input  wire                  idle,
    output reg                   picture_query,
    output reg                   rc_drop_valid,
    output reg  [15:0]           rc_drop_bytes,
    output wire                  evt_overflow,
    output reg                   evt_picture_dropped,
    output reg                   evt_backlog_pass,
    input  wire [1:0]            cfg_backlog_margin,
    output reg                   parse_error,
    output reg                   drained,
    input  wire                  drain_done,

    output wire [BIT_WINDOW-1:0] bits_window,
    output wire [6:0]            bits_fill,
    output wire [6:0]            bits_data,
    output wire                  bits_more_ones,
    output wire                  bits_end,
    output wire                  bits_break,
    output wire                  bits_continues,
    input  wire [6:0]            bits_consume,
    input  wire                  bits_mark,
    input  wire                  bits_restore,

    output reg                   slice_start,
    output wire                  slice_intra,
    output wire [3:0]            slice_num_ref_idx,
    output wire [5:0]            slice_qp,
    output wire [12:0]           slice_first_mb,
    output wire [6:0]            slice_width,
    output wire [12:0]           slice_size,
    input  wire                  slice_done,
    input  wire                  slice_error,

    output reg                   token_valid,
    input  wire                  token_ready,
    output reg  [31:0]           token_data,
    output reg                   token_last,
    input  wire                  writer_busy
);

    // states of the NAL and access-unit walk
    localparam S_DISCARD = 7'd0;
    localparam S_HUNT = 7'd1;
    localparam S_NAL_HEADER = 7'd2;
    localparam S_LOOK_DONE = 7'd3;
    localparam S_AU_END = 7'd4;
    localparam S_SLICE_CHECK = 7'd5;
    localparam S_DECIDE = 7'd6;
    localparam S_COMMIT = 7'd7;
    localparam S_PES = 7'd8;
    localparam S_READ_AHEAD = 7'd9;
    localparam S_EMIT = 7'd10;
    localparam S_DROP = 7'd11;
    localparam S_SKIP = 7'd12;
    localparam S_AT_BREAK = 7'd13;
    localparam S_BREAK_END = 7'd14;
    localparam S_HEADER_BYTES = 7'd15;
    localparam S_HEADER_TOKENS = 7'd16;
    localparam S_HEADER_BITS = 7'd17;
    localparam S_HEADER_END = 7'd18;
    localparam S_SLICE_DATA = 7'd19;
    localparam S_RBSP_END = 7'd20;
    localparam S_SLICE_CLOSE = 7'd21;
    localparam S_SPS_SIZE = 7'd22;
    localparam S_DISPATCH = 7'd23;
    localparam S_SH_LOOKUP = 7'd24;
    localparam S_DRAIN = 7'd25;
    localparam S_DRAIN_WAIT = 7'd26;

    // slice header
    localparam S_SH_FIRST_MB = 7'd32;
    localparam S_SH_TYPE = 7'd33;
    localparam S_SH_PPS = 7'd34;
    localparam S_SH_COLOUR = 7'd35;
    localparam S_SH_FRAME_NUM = 7'd36;
    localparam S_SH_IDR = 7'd37;
    localparam S_SH_POC_LSB = 7'd38;
    localparam S_SH_POC_BOTTOM = 7'd39;
    localparam S_SH_POC_DELTA = 7'd40;
    localparam S_SH_REDUNDANT = 7'd41;
    localparam S_SH_OVERRIDE = 7'd42;
    localparam S_SH_NUM_REF = 7'd43;
    localparam S_SH_REORDER = 7'd44;
    localparam S_SH_REORDER_IDC = 7'd45;
    localparam S_SH_REORDER_ARG = 7'd46;
    localparam S_SH_DENOM = 7'd47;
    localparam S_SH_WEIGHT_FLAG = 7'd48;
    localparam S_SH_WEIGHT = 7'd49;
    localparam S_SH_MARKING = 7'd50;
    localparam S_SH_MMCO = 7'd51;
    localparam S_SH_MMCO_ARG = 7'd52;
    localparam S_SH_QP = 7'd53;
    localparam S_SH_DEBLOCK = 7'd54;
    localparam S_SH_OFFSETS = 7'd55;

    // sequence parameter set
    localparam S_SPS_PROFILE = 7'd64;
    localparam S_SPS_ID = 7'd65;
    localparam S_SPS_CHROMA = 7'd66;
    localparam S_SPS_SEPARATE = 7'd67;
    localparam S_SPS_DEPTH = 7'd68;
    localparam S_SPS_FLAGS = 7'd69;
    localparam S_SPS_LIST_FLAG = 7'd70;
    localparam S_SPS_DELTA = 7'd71;
    localparam S_SPS_FRAME_NUM = 7'd72;
    localparam S_SPS_POC_TYPE = 7'd73;
    localparam S_SPS_POC_LSB = 7'd74;
    localparam S_SPS_ALWAYS_ZERO = 7'd75;
    localparam S_SPS_OFFSETS = 7'd76;
    localparam S_SPS_CYCLE = 7'd77;
    localparam S_SPS_CYCLE_OFFSET = 7'd78;
    localparam S_SPS_MAX_REF = 7'd79;
    localparam S_SPS_GAPS = 7'd80;
    localparam S_SPS_WIDTH = 7'd81;
    localparam S_SPS_HEIGHT = 7'd82;
    localparam S_SPS_FRAME_MBS = 7'd83;

    // picture parameter set
    localparam S_PPS_ID = 7'd96;
    localparam S_PPS_SPS = 7'd97;
    localparam S_PPS_FLAGS = 7'd98;
    localparam S_PPS_GROUPS = 7'd99;
    localparam S_PPS_MAP_TYPE = 7'd100;
    localparam S_PPS_MAP_VALUE = 7'd101;
    localparam S_PPS_MAP_FLAG = 7'd102;
    localparam S_PPS_MAP_SIZE = 7'd103;
    localparam S_PPS_MAP_IDS = 7'd104;
    localparam S_PPS_L0 = 7'd105;
    localparam S_PPS_L1 = 7'd106;
    localparam S_PPS_WEIGHTED = 7'd107;
    localparam S_PPS_QP = 7'd108;
    localparam S_PPS_QS = 7'd109;
    localparam S_PPS_TAIL = 7'd110;
    localparam S_PPS_MORE = 7'd111;
    localparam S_PPS_TRANSFORM = 7'd112;

    // header element engine
    localparam E_IDLE = 3'd0;
    localparam E_PREFIX = 3'd1;
    localparam E_PREFIX_SHIFT = 3'd2;
    localparam E_FIXED = 3'd3;
    localparam E_FIXED_SHIFT = 3'd4;
    localparam E_FINISH = 3'd5;
    localparam E_SETTLE = 3'd6;

    localparam OP_BITS = 2'd0;
    localparam OP_UE = 2'd1;
    localparam OP_MORE = 2'd2;

    localparam CLASS_WAIT = 3'd0;
    localparam CLASS_END = 3'd3;
    localparam CLASS_BREAK = 3'd4;

    localparam KIND_DATA = 2'd0;
    localparam KIND_HEADER = 2'd1;
    localparam KIND_BREAK = 2'd2;

    localparam AU_UNDECIDED = 2'd0;
    localparam AU_FORWARD = 2'd1;
    localparam AU_DROP = 2'd2;

    localparam START_ZEROS = 2'd0;
    localparam START_HEADER = 2'd1;
    localparam START_DONE = 2'd2;

    localparam READ_AHEAD = 12'd2048;
    localparam WINDOW_BYTES = BIT_WINDOW / 8 + 1;
    localparam [11:0] EARLY_LIMIT = READ_AHEAD + WINDOW_BYTES[11:0] + 12'd1;
    localparam UNIT_TOKENS = 9'd500;
    localparam [11:0] RUN_HELD = 12'd2048;
    localparam [10:0] BLOCK_LAST = 11'd2045;
    localparam [10:0] FIFO_WORDS = 11'd512;
    localparam [31:0] BLOCKS_FULL = 32'hFFFF_FFFF;

    // header store: the largest PES header, 9 + 255 bytes
    localparam STORE_BYTES = 264;

    // The store is cut into four parts on the four group clocks, so that
    // each scan group keeps a quarter of the flops. Part 0 is at the
    // bottom, where bytes come in.
    localparam PART0_BYTES = 41;
    localparam PART1_BYTES = 66;
    localparam PART2_BYTES = 71;
    localparam PART3_BYTES = 86;
    localparam PART1_LOW = 8 * PART0_BYTES;
    localparam PART2_LOW = PART1_LOW + 8 * PART1_BYTES;
    localparam PART3_LOW = PART2_LOW + 8 * PART2_BYTES;
    localparam [8:0] STORE_TURN = 9'd264;

    localparam STORE_FREE = 2'd0;
    localparam STORE_PENDING = 2'd1;
    localparam STORE_ATTACHED = 2'd2;

    localparam COPY_IDLE = 3'd0;
    localparam COPY_REQUEST = 3'd1;
    localparam COPY_WAIT = 3'd2;
    localparam COPY_TAKE = 3'd3;
    localparam COPY_ROTATE = 3'd4;
    localparam COPY_READY = 3'd5;

    // memory and byte path
    wire        write_request;
    wire [8:0]  write_address;
    wire [63:0] write_word;
    wire [9:0]  committed_position;
    wire        read_request;
    wire [8:0]  read_address;
    wire        reader_seek;
    wire [9:0]  seek_word;
    wire [2:0]  seek_index;
    wire [2:0]  entry_valid;
    wire [5:0]  entry_kind;
    wire [23:0] entry_byte;
    wire [9:0]  head_word;
    wire [2:0]  head_index;
    wire        head_last;
    wire        head_flagged;
    wire [9:0]  header_position;
    wire        pop;
    wire [BIT_WINDOW-1:0] window;
    wire [6:0]  fill;
    wire        window_end;
    wire        window_break;
    wire [2:0]  head_class;
    wire [7:0]  head_byte;
    wire [12:0] next_position;
    wire [12:0] mark_position;
    wire [6:0]  data_bits;
    wire        more_ones;
    wire        continues;
    wire [3:0]  emulation_after;
    wire [1:0]  head_kind;
    wire        head_valid;
    wire        head_is_break;
    wire        at_break;
    wire        at_end;

    // walk state
    reg  [6:0]  state;
    reg         rbsp_mode;
    reg         raw_pop;
    reg         flush;
    reg         jump;
    reg  [12:0] jump_position;
    reg  [6:0]  parser_consume;
    reg         live;

    // access unit
    reg         au_open;
    reg  [1:0]  au_state;
    reg  [12:0] au_first;
    reg         au_has_slice;
    reg         au_has_set;
    reg         au_first_check;
    reg  [11:0] au_popped;
    reg  [31:0] au_zeros;
    reg         last_frame_valid;
    reg  [15:0] last_frame_num;
    reg  [7:0]  last_pps_id;
    reg         last_ref_zero;
    reg         last_idr;
    reg         pending_end;
    reg         end_last;
    reg  [6:0]  end_return;
    reg         open_new;

    // NAL unit
    reg  [12:0] nal_first;
    reg  [4:0]  nal_type;
    reg  [1:0]  nal_ref_idc;
    reg  [1:0]  zeros;
    reg  [12:0] run_start;
    reg  [12:0] run_restart;
    reg  [11:0] run_length;
    reg  [31:0] zero_blocks;
    reg  [10:0] block_offset;
    reg  [1:0]  start_phase;
    reg         zeros_only;
    reg  [11:0] nal_popped;
    reg  [12:0] header_offset;
    reg         header_failed;
    reg         set_failed;
    reg         set_parsed;

    // slice header fields
    reg  [12:0] first_mb;
    reg         first_mb_zero;
    reg         first_mb_big;
    reg  [3:0]  slice_type;
    reg  [7:0]  pps_id;
    reg  [15:0] frame_num;
    reg         frame_valid;
    reg         reencode;
    reg  [4:0]  num_ref;
    reg  [5:0]  slice_qp_value;
    reg  [13:0] rbsp_bits;
    reg  [4:0]  bits_modulo;
    reg  [9:0]  bits_tokens;
    reg  [13:0] header_bits;
    reg  [4:0]  loop_index;
    reg  [15:0] loop_count;
    reg  [2:0]  loop_step;

    // parameter set tables: four entries each, found by id, a new id taking
    // the next entry in turn
    reg  [3:0]  sps_valid;
    reg  [4:0]  sps_ids [0:3];
    reg  [1:0]  sps_next;
    reg  [7:0]  pps_ids [0:3];
    reg  [1:0]  pps_next;
    reg  [4:0]  sps_frame_bits [0:3];
    reg  [1:0]  sps_poc_type [0:3];
    reg  [4:0]  sps_poc_bits [0:3];
    reg  [3:0]  sps_always_zero;
    reg  [3:0]  sps_separate;
    reg  [3:0]  sps_reencode;
    reg  [6:0]  sps_width [0:3];
    reg  [12:0] sps_size [0:3];
    reg  [3:0]  pps_valid;
    reg  [4:0]  pps_sps [0:3];
    reg  [3:0]  pps_entropy;
    reg  [3:0]  pps_bottom;
    reg  [3:0]  pps_groups;
    reg  [4:0]  pps_num_ref [0:3];
    reg  [3:0]  pps_weighted;
    reg  [5:0]  pps_qp [0:3];
    reg  [3:0]  pps_deblocking;
    reg  [3:0]  pps_redundant;
    reg  [3:0]  pps_transform;

    // parameter set being parsed
    reg  [7:0]  set_id;
    reg         set_id_known;
    reg  [3:0]  set_hits;
    reg  [1:0]  set_entry;
    reg  [7:0]  set_profile;
    reg  [1:0]  set_chroma;
    reg         set_separate;
    reg         set_depth_ok;
    reg         set_bypass;
    reg  [4:0]  set_frame_bits;
    reg  [1:0]  set_poc_type;
    reg  [4:0]  set_poc_bits;
    reg         set_always_zero;
    reg  [6:0]  set_width;
    reg         set_width_ok;
    reg  [7:0]  set_height;
    reg         set_height_ok;
    reg         set_frame_mbs;
    reg  [13:0] set_size;
    reg  [7:0]  scale_last;
    reg  [4:0]  set_sps;
    reg         set_entropy;
    reg         set_bottom;
    reg  [2:0]  set_groups;
    reg  [4:0]  set_num_ref;
    reg         set_weighted;
    reg  [5:0]  set_qp;
    reg         set_deblocking;
    reg         set_redundant;
    reg         set_transform;

    // slice context from the tables
    reg  [1:0]  pps_match;
    reg  [1:0]  sps_match;
    reg         pps_found;
    reg         sps_found;
    reg  [1:0]  pps_index;
    reg  [1:0]  sps_index;
    reg         pps_usable;
    integer     entry_scan;
    wire        reencode_now;
    wire        slice_is_intra;

    // PES headers
    reg         pending_valid;
    reg  [9:0]  pending_position;
    reg         attached_valid;
    reg  [9:0]  attached_position;
    reg         registered_valid;
    reg  [9:0]  registered_position;
    reg         pending_new;
    wire        register_enable;
    wire        register_now;
    wire [9:0]  register_position;
    wire        register_ahead;
    wire        register_after;
    wire        discard_register;
    wire        register_event;
    wire        pending_held;
    wire        attached_held;

    // header store and the copier that fills it from u_es_in
    reg  [1:0]  store_owner;
    reg  [2:0]  copy_phase;
    reg  [9:0]  copy_word;
    reg  [2:0]  copy_index;
    reg  [8:0]  copy_count;
    reg  [8:0]  copy_size;
    reg  [8:0]  store_turn;
    reg  [60:0] copy_data;
    reg  [7:0]  take_byte;
    reg  [8*STORE_BYTES-1:0] header_store;
    wire [3:0]  store_clk;
    wire        store_shift;
    wire [7:0]  store_in;
    wire [7:0]  store_last;
    wire        copy_request;
    wire        copy_filled;
    wire        copy_start;
    wire        copy_abort;
    wire [1:0]  take_tag;
    wire [2:0]  take_count;
    wire        take_valid;
    wire        take_word_end;
    wire [8:0]  take_size;
    wire        take_complete;
    wire        take_shift;
    wire        pes_ready;
    wire        pes_emit;

    // release point of the input FIFO
    reg  [9:0]  release_position;
    reg  [9:0]  anchor;
    reg  [9:0]  anchor_next;
    wire [9:0]  anchor_distance;
    wire [9:0]  pending_distance;
    wire [9:0]  attached_distance;
    wire [9:0]  occupancy;
    wire        anchor_behind;
    reg  [9:0]  release_next;

    // backlog test at slice start
    wire [12:0] slice_remaining;
    wire [5:0]  slice_packets;
    wire [10:0] slice_words;
    wire [10:0] backlog_limit;
    reg         backlog;

    // byte packer for BYTES tokens
    reg  [1:0]  pack_count;
    reg  [23:0] pack_value;
    reg  [8:0]  unit_tokens;
    reg  [15:0] drop_count;

    // drop decision
    reg  [2:0]  settle;

    // walk decisions
    wire        is_slice;
    wire        header_over;
    wire        slice_failed;
    wire        unit_opens;
    wire        undecided;
    wire        read_ahead_full;
    reg         zeros_pending;
    wire        zero_take;
    wire        in_start;
    wire        start_long;
    wire        zero_close;

    // element engine
    reg  [2:0]  engine_state;
    reg         engine_ue;
    reg         engine_found;
    reg  [5:0]  engine_prefix;
    reg  [5:0]  engine_remaining;
    reg  [4:0]  engine_chunk;
    reg  [32:0] engine_value;
    reg         element_done;
    reg         element_fail;
    reg         element_request;
    reg  [1:0]  element_op;
    reg  [5:0]  element_count;
    wire [31:0] top_bits;
    wire [15:0] top_half;
    wire [5:0]  top_zeros;
    wire [5:0]  valid_zeros;
    wire [5:0]  fixed_chunk;
    wire [15:0] chunk_bits;
    reg  [9:0]  signed_value;
    reg         signed_large;
    wire [10:0] slice_qp_sum;
    wire        token_free;
    wire [10:0] header_tokens;
    wire [6:0]  modulo_sum;
    wire [6:0]  modulo_less_one;
    wire [6:0]  modulo_less_two;

    assign head_kind = entry_kind[1:0];
    assign head_valid = entry_valid[0];
    assign head_is_break = head_valid & (head_kind == KIND_BREAK);
    assign at_break = (head_class == CLASS_BREAK);
    assign at_end = (head_class == CLASS_END);
    assign token_free = !token_valid | token_ready;

    // memory port: writes first, then the copier, then the reader
    assign copy_request = (copy_phase == COPY_REQUEST);
    assign es_enable = write_request | copy_request | read_request;
    assign es_write = write_request;
    assign es_address = write_request ? write_address : (copy_request ? copy_word[8:0] : read_address);
    assign es_write_data = write_word;

    es_fifo_writer u_writer (
        .clk                (clk),
        .rst_n              (rst_n),
        .record_valid       (es_rec_valid),
        .record_ready       (es_rec_ready),
        .record_tag         (es_rec_tag),
        .record_data        (es_rec_data),
        .release_position   (release_position),
        .write_request      (write_request),
        .write_address      (write_address),
        .write_word         (write_word),
        .committed_position (committed_position),
        .evt_overflow       (evt_overflow)
    );

    es_fifo_reader u_reader (
        .clk                (clk),
        .rst_n              (rst_n),
        .committed_position (committed_position),
        .port_busy          (write_request | copy_request),
        .read_request       (read_request),
        .read_address       (read_address),
        .read_data          (es_read_data),
        .seek               (reader_seek),
        .seek_word          (seek_word),
        .seek_index         (seek_index),
        .seek_header        (1'b0),
        .pop                (pop),
        .entry_valid        (entry_valid),
        .entry_kind         (entry_kind),
        .entry_byte         (entry_byte),
        .head_word          (head_word),
        .head_index         (head_index),
        .head_last          (head_last),
        .head_flagged       (head_flagged),
        .header_position    (header_position)
    );

    bit_window #(
        .BIT_WINDOW (BIT_WINDOW)
    ) u_window (
        .clk             (clk),
        .rst_n           (rst_n),
        .entry_valid     (entry_valid),
        .entry_kind      (entry_kind),
        .entry_byte      (entry_byte),
        .head_word       (head_word),
        .head_index      (head_index),
        .head_last       (head_last),
        .pop             (pop),
        .raw_pop         (raw_pop),
        .rbsp_mode       (rbsp_mode),
        .flush           (flush),
        .consume_length  ((state == S_SLICE_DATA) ? bits_consume : parser_consume),
        .mark            (bits_mark & (state == S_SLICE_DATA)),
        .restore         (bits_restore & (state == S_SLICE_DATA)),
        .jump            (jump),
        .jump_position   (jump_position),
        .mark_position   (mark_position),
        .seek            (reader_seek),
        .seek_word       (seek_word),
        .seek_index      (seek_index),
        .window          (window),
        .fill            (fill),
        .window_end      (window_end),
        .window_break    (window_break),
        .head_class      (head_class),
        .head_byte       (head_byte),
        .next_position   (next_position),
        .data_bits       (data_bits),
        .more_ones       (more_ones),
        .continues       (continues),
        .emulation_after (emulation_after)
    );

    assign bits_window = window;
    assign bits_fill = fill;
    assign bits_data = data_bits;
    assign bits_more_ones = more_ones;
    assign bits_end = window_end;
    assign bits_break = window_break;
    assign bits_continues = continues;

    // slice context, held in the header registers while the slice runs
    assign slice_intra = slice_is_intra;
    assign slice_num_ref_idx = slice_is_intra ? 4'd0 : num_ref[3:0];
    assign slice_qp = slice_qp_value;
    assign slice_first_mb = first_mb;
    assign slice_width = sps_width[sps_index];
    assign slice_size = sps_size[sps_index];

    // header elements: fixed fields in chunks of up to 16 bits, Exp-Golomb
    // codes as a counted zero prefix and then a fixed suffix
    assign top_bits = window[BIT_WINDOW-1 -: 32];
    assign top_half = window[BIT_WINDOW-1 -: 16];

    leading_zero_count #(
        .WIDTH      (32),
        .COUNT_BITS (6)
    ) u_prefix (
        .value (top_bits),
        .count (top_zeros)
    );

    assign valid_zeros = (fill < 7'd32) ? fill[5:0] : 6'd32;
    assign fixed_chunk = (engine_remaining > 6'd16) ? 6'd16 : engine_remaining;
    assign chunk_bits = top_half >> (5'd16 - engine_chunk);

    // which element each header state reads
    always @(*) begin
        element_request = 1'b1;
        element_op = OP_UE;
        element_count = 6'd0;
        case (state)
            S_SH_COLOUR: begin
                element_request = pps_usable & sps_separate[sps_index];
                element_op = OP_BITS;
                element_count = 6'd2;
            end
            S_SH_IDR: begin
                element_request = (nal_type == 5'd5);
            end
            S_SH_POC_BOTTOM: begin
                element_request = pps_bottom[pps_index];
            end
            S_SH_POC_DELTA: begin
                element_request = (sps_poc_type[sps_index] == 2'd1) & !sps_always_zero[sps_index]
                                  & ((loop_step == 3'd0) | pps_bottom[pps_index]);
            end
            S_SH_REDUNDANT: begin
                element_request = pps_redundant[pps_index];
            end
            S_SH_DENOM: begin
                element_request = pps_weighted[pps_index];
            end
            S_SH_DEBLOCK: begin
                element_request = pps_deblocking[pps_index];
            end
            S_SH_FRAME_NUM: begin
                element_op = OP_BITS;
                element_count = {1'b0, sps_frame_bits[sps_index]};
            end
            S_SH_POC_LSB: begin
                element_request = (sps_poc_type[sps_index] == 2'd0);
                element_op = OP_BITS;
                element_count = {1'b0, sps_poc_bits[sps_index]};
            end
            S_SH_OVERRIDE: begin
                element_request = (slice_type != 4'd2) & (slice_type != 4'd7);
                element_op = OP_BITS;
                element_count = 6'd1;
            end
            S_SH_REORDER,
            S_SH_WEIGHT_FLAG,
            S_SPS_SEPARATE,
            S_SPS_LIST_FLAG,
            S_SPS_ALWAYS_ZERO,
            S_SPS_GAPS,
            S_SPS_FRAME_MBS,
            S_PPS_MAP_FLAG,
            S_PPS_TRANSFORM: begin
                element_op = OP_BITS;
                element_count = 6'd1;
            end
            S_SH_MARKING: begin
                element_request = (nal_ref_idc != 2'd0);
                element_op = OP_BITS;
                element_count = (nal_type == 5'd5) ? 6'd2 : 6'd1;
            end
            S_SPS_PROFILE: begin
                element_op = OP_BITS;
                element_count = 6'd24;
            end
            S_SPS_FLAGS,
            S_PPS_FLAGS: begin
                element_op = OP_BITS;
                element_count = 6'd2;
            end
            S_PPS_MAP_IDS: begin
                element_op = OP_BITS;
                element_count = (set_groups > 3'd3) ? 6'd3 : ((set_groups > 3'd1) ? 6'd2 : 6'd1);
            end
            S_PPS_WEIGHTED,
            S_PPS_TAIL: begin
                element_op = OP_BITS;
                element_count = 6'd3;
            end
            S_PPS_MORE: begin
                element_op = OP_MORE;
            end
            S_SH_FIRST_MB, S_SH_TYPE, S_SH_PPS, S_SH_NUM_REF, S_SH_REORDER_IDC, S_SH_REORDER_ARG,
            S_SH_WEIGHT, S_SH_MMCO, S_SH_MMCO_ARG, S_SH_QP, S_SH_OFFSETS,
            S_SPS_ID, S_SPS_CHROMA, S_SPS_DEPTH, S_SPS_DELTA, S_SPS_FRAME_NUM, S_SPS_POC_TYPE,
            S_SPS_POC_LSB, S_SPS_OFFSETS, S_SPS_CYCLE, S_SPS_CYCLE_OFFSET, S_SPS_MAX_REF,
            S_SPS_WIDTH, S_SPS_HEIGHT, S_PPS_ID, S_PPS_SPS, S_PPS_GROUPS, S_PPS_MAP_TYPE,
            S_PPS_MAP_VALUE, S_PPS_MAP_SIZE, S_PPS_L0, S_PPS_L1, S_PPS_QP, S_PPS_QS: begin
                element_op = OP_UE;
            end
            default: begin
                element_request = 1'b0;
            end
        endcase
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            engine_state <= E_IDLE;
            engine_ue <= 1'b0;
            engine_found <= 1'b0;
            engine_prefix <= 6'd0;
            engine_remaining <= 6'd0;
            engine_chunk <= 5'd0;
            engine_value <= 33'd0;
            signed_value <= 10'd0;
            signed_large <= 1'b0;
            element_done <= 1'b0;
            element_fail <= 1'b0;
        end else begin
            element_done <= 1'b0;
            element_fail <= 1'b0;
            case (engine_state)
                E_IDLE: begin
                    if (element_request & !element_done & !element_fail) begin
                        engine_value <= 33'd0;
                        engine_prefix <= 6'd0;
                        engine_found <= 1'b0;
                        if (element_op == OP_UE) begin
                            engine_ue <= 1'b1;
                            engine_state <= E_PREFIX;
                        end else if (element_op == OP_BITS) begin
                            engine_ue <= 1'b0;
                            engine_remaining <= element_count;
                            if (element_count == 6'd0) begin
                                engine_state <= E_SETTLE;
                            end else begin
                                engine_state <= E_FIXED;
                            end
                        end else if (more_ones | (!window_end & continues)) begin
                            engine_value <= 33'd1;
                            engine_state <= E_SETTLE;
                        end else if (window_end) begin
                            engine_state <= E_SETTLE;
                        end
                    end
                end
                E_PREFIX: begin
                    if (fill == 7'd0) begin
                        if (window_end) begin
                            element_fail <= 1'b1;
                            engine_state <= E_IDLE;
                        end
                    end else if (top_zeros < valid_zeros) begin
                        if ({1'b0, engine_prefix} + {1'b0, top_zeros} > 7'd32) begin
                            element_fail <= 1'b1;
                            engine_state <= E_IDLE;
                        end else begin
                            engine_found <= 1'b1;
                            engine_prefix <= engine_prefix + top_zeros;
                            engine_state <= E_PREFIX_SHIFT;
                        end
                    end else if ({1'b0, engine_prefix} + {1'b0, valid_zeros} > 7'd32) begin
                        element_fail <= 1'b1;
                        engine_state <= E_IDLE;
                    end else begin
                        engine_prefix <= engine_prefix + valid_zeros;
                        engine_state <= E_PREFIX_SHIFT;
                    end
                end
                E_PREFIX_SHIFT: begin
                    // the suffix gathers behind a leading one, codeNum + 1
                    if (engine_found) begin
                        engine_remaining <= engine_prefix;
                        engine_value <= 33'd1;
                        engine_state <= (engine_prefix == 6'd0) ? E_FINISH : E_FIXED;
                    end else begin
                        engine_state <= E_PREFIX;
                    end
                end
                E_FIXED: begin
                    if (fill >= {1'b0, fixed_chunk}) begin
                        engine_chunk <= fixed_chunk[4:0];
                        engine_state <= E_FIXED_SHIFT;
                    end else if (window_end) begin
                        element_fail <= 1'b1;
                        engine_state <= E_IDLE;
                    end
                end
                E_FIXED_SHIFT: begin
                    engine_value <= (engine_value << engine_chunk) | {17'd0, chunk_bits};
                    engine_remaining <= engine_remaining - {1'b0, engine_chunk};
                    if (engine_remaining == {1'b0, engine_chunk}) begin
                        engine_state <= engine_ue ? E_FINISH : E_SETTLE;
                    end else begin
                        engine_state <= E_FIXED;
                    end
                end
                E_FINISH: begin
                    // se(v) from codeNum + 1, kept to the width of the ranges
                    // that the headers check. Larger values fail those checks.
                    engine_value <= engine_value - 33'd1;
                    signed_large <= (engine_value[32:9] != 24'd0);
                    signed_value <= engine_value[0] ? -{2'b00, engine_value[8:1]} : {2'b00, engine_value[8:1]};
                    engine_state <= E_SETTLE;
                end
                default: begin
                    element_done <= 1'b1;
                    engine_state <= E_IDLE;
                end
            endcase
        end
    end

    // the engine shifts the window in the cycle after it decided
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            parser_consume <= 7'd0;
        end else if (engine_state == E_PREFIX) begin
            if ((fill != 7'd0) & (top_zeros < valid_zeros)
                & ({1'b0, engine_prefix} + {1'b0, top_zeros} <= 7'd32)) begin
                parser_consume <= {1'b0, top_zeros} + 7'd1;
            end else if ((fill != 7'd0) & ({1'b0, engine_prefix} + {1'b0, valid_zeros} <= 7'd32)
                         & (top_zeros >= valid_zeros)) begin
                parser_consume <= {1'b0, valid_zeros};
            end else begin
                parser_consume <= 7'd0;
            end
        end else if ((engine_state == E_FIXED) & (fill >= {1'b0, fixed_chunk})) begin
            parser_consume <= {1'b0, fixed_chunk};
        end else if ((state == S_HEADER_BITS) & (parser_consume == 7'd0) & token_free
                     & (header_bits != 14'd0)
                     & ({7'd0, fill} >= ((header_bits > 14'd23) ? 14'd23 : header_bits))) begin
            parser_consume <= (header_bits > 14'd23) ? 7'd23 : header_bits[6:0];
        end else begin
            parser_consume <= 7'd0;
        end
    end

    // table lookup for the slice being parsed
    always @(*) begin
        pps_found = 1'b0;
        pps_match = 2'd0;
        for (entry_scan = 3; entry_scan >= 0; entry_scan = entry_scan - 1) begin
            if (pps_valid[entry_scan] & (pps_ids[entry_scan] == pps_id)) begin
                pps_found = 1'b1;
                pps_match = entry_scan[1:0];
            end
        end
        sps_found = 1'b0;
        sps_match = 2'd0;
        for (entry_scan = 3; entry_scan >= 0; entry_scan = entry_scan - 1) begin
            if (sps_valid[entry_scan] & (sps_ids[entry_scan] == pps_sps[pps_match])) begin
                sps_found = 1'b1;
                sps_match = entry_scan[1:0];
            end
        end

        // entry of the set being stored or removed
        for (entry_scan = 0; entry_scan < 4; entry_scan = entry_scan + 1) begin
            if (nal_type == 5'd7) begin
                set_hits[entry_scan] = sps_valid[entry_scan] & ({3'd0, sps_ids[entry_scan]} == set_id);
            end else begin
                set_hits[entry_scan] = pps_valid[entry_scan] & (pps_ids[entry_scan] == set_id);
            end
        end
        if (set_hits[0]) begin
            set_entry = 2'd0;
        end else if (set_hits[1]) begin
            set_entry = 2'd1;
        end else if (set_hits[2]) begin
            set_entry = 2'd2;
        end else if (set_hits[3]) begin
            set_entry = 2'd3;
        end else begin
            set_entry = (nal_type == 5'd7) ? sps_next : pps_next;
        end
    end

    assign slice_is_intra = (slice_type == 4'd2) | (slice_type == 4'd7);
    assign reencode_now = ((nal_type == 5'd1) | (nal_type == 5'd5))
                          & ((slice_type == 4'd0) | (slice_type == 4'd5) | slice_is_intra)
                          & !pps_entropy[pps_index] & !pps_transform[pps_index]
                          & !pps_groups[pps_index] & sps_reencode[sps_index];

    // PES headers are noted when the byte after them leaves the queue,
    // except while a header is being looked at. A rewalk meets them again
    // and passes over them.
    assign register_enable = (state != S_PES) & !((state >= S_SH_FIRST_MB) & (state <= S_PPS_TRANSFORM));

    // A header behind the release point is one met again after its copy,
    // when a restore goes back over the byte after it. Its words may be
    // written over, so it is not taken a second time.
    assign register_position = header_position;
    assign register_ahead = ((register_position - release_position) < 10'd512);
    assign register_after = register_ahead
                            & (!registered_valid
                               | ((registered_position - release_position) >= 10'd512)
                               | ((register_position - release_position) > (registered_position - release_position)));
    assign register_now = register_enable & pop & head_flagged & (head_kind == KIND_DATA) & register_after;
    assign discard_register = (state == S_DISCARD) & head_valid & head_flagged & (head_kind == KIND_DATA)
                              & register_after;
    assign register_event = register_now | discard_register;

    // a header holds the release point until it is whole in the store
    assign pending_held = pending_valid & (pending_new | !((store_owner == STORE_PENDING) & copy_filled));
    assign attached_held = attached_valid & !((store_owner == STORE_ATTACHED) & copy_filled);

    // release: the oldest position that a rewalk may still need. A start
    // code keeps its first zero, an undecided access unit its first byte.
    always @(*) begin
        case (state)
            S_DISCARD, S_DRAIN, S_DRAIN_WAIT, S_BREAK_END, S_RBSP_END, S_SLICE_CLOSE: anchor_next = next_position[12:3];
            S_HUNT: anchor_next = (jump | undecided) ? au_first[12:3]
                                  : (zeros != 2'd0) ? run_start[12:3] : next_position[12:3];
            S_AT_BREAK: anchor_next = (au_open & (au_state == AU_UNDECIDED)) ? au_first[12:3] : next_position[12:3];
            S_EMIT, S_DROP, S_SKIP: anchor_next = live ? next_position[12:3] : nal_first[12:3];
            S_SLICE_DATA: anchor_next = live ? mark_position[12:3] : nal_first[12:3];
            S_READ_AHEAD, S_DECIDE, S_COMMIT, S_PES: anchor_next = au_first[12:3];
            default: anchor_next = (au_open & (au_state == AU_UNDECIDED)) ? au_first[12:3] : nal_first[12:3];
        endcase
    end

    assign anchor_distance = anchor - release_position;
    assign pending_distance = pending_position - release_position;
    assign attached_distance = attached_position - release_position;
    assign occupancy = committed_position - release_position;
    assign anchor_behind = (anchor_distance > occupancy);

    // Words that the rest of the picture may need while it is re-tested, at
    // 20 Mbit/s: 28 a packet, one packet per 256 skipped macroblocks and two
    // more. The margin of CONTROL[13:12] adds 28 words a step; it lowers the
    // limit instead, which keeps it off the path from first_mb.
    assign slice_remaining = sps_size[sps_index] - first_mb;
    assign slice_packets = {1'b0, slice_remaining[12:8]} + 6'd2;
    assign slice_words = {slice_packets, 5'd0} - {3'd0, slice_packets, 2'd0};
    assign backlog_limit = FIFO_WORDS - {4'd0, cfg_backlog_margin, 5'd0} + {6'd0, cfg_backlog_margin, 2'd0};

    // The release point only moves forward. An anchor behind it is a walk
    // that has ended before the unit it points at, and is not followed.
    always @(*) begin
        release_next = anchor;
        if (anchor_behind) begin
            release_next = release_position;
        end else if (attached_held & (attached_distance < anchor_distance)) begin
            release_next = attached_position;
        end else if (pending_held & (pending_distance < anchor_distance)) begin
            release_next = pending_position;
        end
    end

    assign header_tokens = {1'b0, bits_tokens} + {10'd0, bits_modulo != 5'd0};
    assign slice_qp_sum = {signed_value[9], signed_value} + {5'd0, pps_qp[pps_index]};
    assign modulo_sum = {2'b00, bits_modulo} + parser_consume;
    assign modulo_less_one = modulo_sum - 7'd23;
    assign modulo_less_two = modulo_sum - 7'd46;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            release_position <= 10'd0;
            anchor <= 10'd0;
            backlog <= 1'b0;
            pending_valid <= 1'b0;
            pending_position <= 10'd0;
            registered_valid <= 1'b0;
            registered_position <= 10'd0;
            pending_new <= 1'b0;
        end else begin
            release_position <= release_next;
            pending_new <= register_event;
            anchor <= anchor_next;
            backlog <= ({1'b0, occupancy} + slice_words > backlog_limit);
            if (register_now) begin
                pending_valid <= 1'b1;
                pending_position <= register_position;
                registered_valid <= 1'b1;
                registered_position <= register_position;
            end else if (discard_register) begin
                pending_valid <= 1'b1;
                pending_position <= register_position;
                registered_valid <= 1'b1;
                registered_position <= register_position;
            end else if (unit_opens | (state == S_DISCARD)) begin
                pending_valid <= 1'b0;
            end

            // a registered position behind the release point is forgotten
            // before the 10-bit positions wrap around it
            if (!register_now & registered_valid & ((registered_position - release_position) >= 10'd512)) begin
                registered_valid <= 1'b0;
            end
        end
    end

    // Header store. The copier reads the words of the pending header once
    // more on the memory port, one byte a read, and shifts each byte in at
    // the bottom. The store then turns until the first byte is at the top,
    // where S_PES reads it out, turning the store once more for each byte.
    assign take_tag = copy_data[60:59];
    assign take_count = copy_data[58:56];
    assign take_valid = (take_tag == 2'd1) & (copy_index < take_count);
    assign take_word_end = ({1'b0, copy_index} + 4'd1 >= {1'b0, take_count});
    assign take_size = (copy_count == 9'd8) ? 9'd9 + {1'b0, take_byte} : copy_size;
    assign take_complete = (copy_count >= 9'd8) & (copy_count + 9'd1 == take_size);
    assign take_shift = (copy_phase == COPY_TAKE) & take_valid;
    assign copy_filled = (copy_phase == COPY_ROTATE) | (copy_phase == COPY_READY);

    assign pes_ready = (store_owner == STORE_ATTACHED) & (copy_phase == COPY_READY);
    assign pes_emit = (state == S_PES) & pes_ready & token_free & (copy_count != 9'd0);

    // A newer header is seen one cycle late, through pending_new, so that
    // nothing here loads the pop path.
    assign copy_abort = ((store_owner == STORE_PENDING) & (pending_new | !pending_valid))
                        | ((store_owner == STORE_ATTACHED) & !attached_valid);
    assign copy_start = (store_owner == STORE_FREE) & (state != S_DISCARD) & (attached_valid | pending_valid);

    assign store_shift = take_shift | (copy_phase == COPY_ROTATE) | pes_emit;
    assign store_last = header_store[8*STORE_BYTES-1 -: 8];
    assign store_in = take_shift ? take_byte : store_last;

    always @(*) begin
        case (copy_index)
            3'd0: take_byte = copy_data[55:48];
            3'd1: take_byte = copy_data[47:40];
            3'd2: take_byte = copy_data[39:32];
            3'd3: take_byte = copy_data[31:24];
            3'd4: take_byte = copy_data[23:16];
            3'd5: take_byte = copy_data[15:8];
            default: take_byte = copy_data[7:0];
        endcase
    end

    // Read data are taken with no logic in front, to keep the load on the
    // path from the memory into the reader to one register input a bit.
    always @(posedge clk) begin
        copy_data <= {es_read_data[63:59], es_read_data[55:0]};
    end

    clock_gate u_store_gate0 (
        .clk       (clk),
        .enable    (store_shift),
        .scan_en   (scan_en),
        .gated_clk (store_clk[0])
    );

    clock_gate u_store_gate1 (
        .clk       (clk_store_group1),
        .enable    (store_shift),
        .scan_en   (scan_en),
        .gated_clk (store_clk[1])
    );

    clock_gate u_store_gate2 (
        .clk       (clk_store_group2),
        .enable    (store_shift),
        .scan_en   (scan_en),
        .gated_clk (store_clk[2])
    );

    clock_gate u_store_gate3 (
        .clk       (clk_store_group3),
        .enable    (store_shift),
        .scan_en   (scan_en),
        .gated_clk (store_clk[3])
    );

    always @(posedge store_clk[0]) begin
        header_store[PART1_LOW-1:0] <= {header_store[PART1_LOW-9:0], store_in};
    end

    always @(posedge store_clk[1]) begin
        header_store[PART2_LOW-1:PART1_LOW] <= header_store[PART2_LOW-9:PART1_LOW-8];
    end

    always @(posedge store_clk[2]) begin
        header_store[PART3_LOW-1:PART2_LOW] <= header_store[PART3_LOW-9:PART2_LOW-8];
    end

    always @(posedge store_clk[3]) begin
        header_store[8*STORE_BYTES-1:PART3_LOW] <= header_store[8*STORE_BYTES-9:PART3_LOW-8];
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            store_owner <= STORE_FREE;
            copy_phase <= COPY_IDLE;
            copy_word <= 10'd0;
            copy_index <= 3'd0;
            copy_count <= 9'd0;
            copy_size <= 9'd0;
            store_turn <= 9'd0;
        end else begin
            case (copy_phase)
                COPY_REQUEST: begin
                    if (!write_request) begin
                        copy_phase <= COPY_WAIT;
                    end
                end
                COPY_WAIT: begin
                    copy_phase <= COPY_TAKE;
                end
                COPY_TAKE: begin
                    if (take_valid) begin
                        copy_count <= copy_count + 9'd1;
                        store_turn <= store_turn + 9'd1;
                        copy_size <= take_size;
                        if (take_word_end) begin
                            copy_word <= copy_word + 10'd1;
                            copy_index <= 3'd0;
                        end else begin
                            copy_index <= copy_index + 3'd1;
                        end
                    end
                    // a word of another tag ends the copy where it stands
                    if (!take_valid | take_complete) begin
                        copy_phase <= (take_valid & (store_turn == STORE_TURN - 9'd1)) ? COPY_READY : COPY_ROTATE;
                    end else begin
                        copy_phase <= COPY_REQUEST;
                    end
                end
                COPY_ROTATE: begin
                    store_turn <= store_turn + 9'd1;
                    if (store_turn == STORE_TURN - 9'd1) begin
                        copy_phase <= COPY_READY;
                    end
                end
                COPY_READY: begin
                    if (pes_emit) begin
                        copy_count <= copy_count - 9'd1;
                    end
                end
                default: begin
                    copy_phase <= COPY_IDLE;
                end
            endcase

            // the store follows its header from pending to attached
            if (unit_opens) begin
                if ((store_owner == STORE_PENDING) & pending_valid & !pending_new) begin
                    store_owner <= STORE_ATTACHED;
                end else begin
                    store_owner <= STORE_FREE;
                    copy_phase <= COPY_IDLE;
                end
            end else if (copy_abort) begin
                store_owner <= STORE_FREE;
                copy_phase <= COPY_IDLE;
            end else if (copy_start) begin
                store_owner <= attached_valid ? STORE_ATTACHED : STORE_PENDING;
                copy_word <= attached_valid ? attached_position : pending_position;
                copy_index <= 3'd0;
                copy_count <= 9'd0;
                copy_size <= 9'd0;
                store_turn <= 9'd0;
                copy_phase <= COPY_REQUEST;
            end
        end
    end

    // The header unit holds at most 512 tokens, two BYTES tokens of them for
    // the last three zeros of the start code, 0x01 and the NAL header byte.
    // Zeros ahead of those leave in units of their own.
    assign is_slice = (nal_type == 5'd1) | (nal_type == 5'd2) | (nal_type == 5'd5);
    assign start_long = zeros_pending | (run_length > 12'd3);
    assign header_over = reencode & (header_tokens > 11'd506);
    assign slice_failed = is_slice & (header_failed | header_over);
    assign undecided = au_open & (au_state == AU_UNDECIDED);
    assign unit_opens = (state == S_LOOK_DONE) & open_new & !slice_failed & !undecided;
    assign read_ahead_full = (au_popped >= EARLY_LIMIT);

    // zeros of a long start code that have left the FIFO, sent again
    // ahead of the bytes that are still held
    assign zero_take = live & zeros_pending
                       & ((((state == S_EMIT) | (state == S_HEADER_BYTES)) & (pack_count != 2'd3))
                          | (((state == S_DROP) | (state == S_SKIP)) & (drop_count != 16'hFFFF)));
    assign in_start = (start_phase != START_DONE);
    assign zero_close = !zeros_pending & (run_length[11:2] == 10'd0);

    // the walk
    always @(*) begin
        open_new = !au_open | (nal_type == 5'd9);
        if (au_has_slice & ((nal_type == 5'd6) | (nal_type == 5'd7) | (nal_type == 5'd8)
                            | ((nal_type >= 5'd14) & (nal_type <= 5'd18)))) begin
            open_new = 1'b1;
        end
        if (!header_failed & au_has_slice & ((nal_type == 5'd1) | (nal_type == 5'd2) | (nal_type == 5'd5))) begin
            if (first_mb_zero | (frame_valid & last_frame_valid & (frame_num != last_frame_num))
                | (pps_id != last_pps_id) | ((nal_ref_idc == 2'd0) != last_ref_zero)
                | ((nal_type == 5'd5) != last_idr)) begin
                open_new = 1'b1;
            end
        end
        if (au_first_check) begin
            open_new = 1'b0;
        end
    end

    // no byte leaves in the cycle of a jump or flush
    always @(*) begin
        raw_pop = 1'b0;
        case (state)
            S_DISCARD: raw_pop = head_valid & !(head_flagged & (head_kind == KIND_DATA));
            S_HUNT: raw_pop = head_valid & !head_is_break & !at_break & !(undecided & read_ahead_full);
            S_NAL_HEADER: raw_pop = head_valid & !head_is_break & !at_break;
            S_READ_AHEAD: raw_pop = live & head_valid & !at_break & !at_end & (head_class != CLASS_WAIT)
                                    & !read_ahead_full;
            S_DROP, S_SKIP: raw_pop = live & head_valid & !zeros_pending
                                      & (in_start | (!at_break & !at_end & (head_class != CLASS_WAIT)))
                                      & (drop_count != 16'hFFFF);
            S_EMIT: raw_pop = live & head_valid & !zeros_pending & (pack_count != 2'd3)
                              & (zeros_only ? (run_length[11:2] != 10'd0)
                                 : (in_start | (!at_break & !at_end & (head_class != CLASS_WAIT))));
            S_HEADER_BYTES: raw_pop = live & head_valid & !zeros_pending & (pack_count != 2'd3) & in_start;
            default: raw_pop = 1'b0;
        endcase
        if (jump | flush) begin
            raw_pop = 1'b0;
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= S_DISCARD;
            rbsp_mode <= 1'b0;
            flush <= 1'b0;
            jump <= 1'b0;
            jump_position <= 13'd0;
            live <= 1'b0;
            au_open <= 1'b0;
            au_state <= AU_UNDECIDED;
            au_first <= 13'd0;
            au_has_slice <= 1'b0;
            au_has_set <= 1'b0;
            au_first_check <= 1'b0;
            au_popped <= 12'd0;
            au_zeros <= 32'd0;
            last_frame_valid <= 1'b0;
            last_frame_num <= 16'd0;
            last_pps_id <= 8'd0;
            last_ref_zero <= 1'b0;
            last_idr <= 1'b0;
            pending_end <= 1'b0;
            end_last <= 1'b0;
            end_return <= S_DISCARD;
            nal_first <= 13'd0;
            nal_type <= 5'd0;
            nal_ref_idc <= 2'd0;
            zeros <= 2'd0;
            run_start <= 13'd0;
            run_restart <= 13'd0;
            run_length <= 12'd0;
            zero_blocks <= 32'd0;
            zeros_pending <= 1'b0;
            block_offset <= 11'd0;
            start_phase <= START_DONE;
            zeros_only <= 1'b0;
            nal_popped <= 12'd0;
            pps_usable <= 1'b0;
            pps_index <= 2'd0;
            sps_index <= 2'd0;
            header_offset <= 13'd0;
            header_failed <= 1'b0;
            set_failed <= 1'b0;
            set_parsed <= 1'b0;
            first_mb <= 13'd0;
            first_mb_zero <= 1'b0;
            first_mb_big <= 1'b0;
            slice_type <= 4'd0;
            pps_id <= 8'd0;
            frame_num <= 16'd0;
            frame_valid <= 1'b0;
            reencode <= 1'b0;
            num_ref <= 5'd0;
            slice_qp_value <= 6'd0;
            rbsp_bits <= 14'd0;
            bits_modulo <= 5'd0;
            bits_tokens <= 10'd0;
            header_bits <= 14'd0;
            loop_index <= 5'd0;
            loop_count <= 16'd0;
            loop_step <= 3'd0;
            sps_valid <= 4'd0;
            sps_next <= 2'd0;
            pps_next <= 2'd0;
            sps_always_zero <= 4'd0;
            sps_separate <= 4'd0;
            sps_reencode <= 4'd0;
            pps_valid <= 4'd0;
            pps_entropy <= 4'd0;
            pps_bottom <= 4'd0;
            pps_groups <= 4'd0;
            pps_weighted <= 4'd0;
            pps_deblocking <= 4'd0;
            pps_redundant <= 4'd0;
            pps_transform <= 4'd0;
            set_id <= 8'd0;
            set_id_known <= 1'b0;
            set_profile <= 8'd0;
            set_chroma <= 2'd1;
            set_separate <= 1'b0;
            set_depth_ok <= 1'b1;
            set_bypass <= 1'b0;
            set_frame_bits <= 5'd4;
            set_poc_type <= 2'd0;
            set_poc_bits <= 5'd4;
            set_always_zero <= 1'b0;
            set_width <= 7'd0;
            set_width_ok <= 1'b0;
            set_height <= 8'd0;
            set_height_ok <= 1'b0;
            set_frame_mbs <= 1'b0;
            set_size <= 14'd0;
            scale_last <= 8'd8;
            set_sps <= 5'd0;
            set_entropy <= 1'b0;
            set_bottom <= 1'b0;
            set_groups <= 3'd0;
            set_num_ref <= 5'd0;
            set_weighted <= 1'b0;
            set_qp <= 6'd0;
            set_deblocking <= 1'b0;
            set_redundant <= 1'b0;
            set_transform <= 1'b0;
            attached_valid <= 1'b0;
            attached_position <= 10'd0;
            pack_count <= 2'd0;
            pack_value <= 24'd0;
            unit_tokens <= 9'd0;
            drop_count <= 16'd0;
            settle <= 3'd0;
            token_valid <= 1'b0;
            token_data <= 32'd0;
            token_last <= 1'b0;
            slice_start <= 1'b0;
            picture_query <= 1'b0;
            rc_drop_valid <= 1'b0;
            rc_drop_bytes <= 16'd0;
            evt_picture_dropped <= 1'b0;
            evt_backlog_pass <= 1'b0;
            parse_error <= 1'b0;
            drained <= 1'b0;
        end else begin
            flush <= 1'b0;
            jump <= 1'b0;
            slice_start <= 1'b0;
            picture_query <= 1'b0;
            rc_drop_valid <= 1'b0;
            evt_picture_dropped <= 1'b0;
            evt_backlog_pass <= 1'b0;
            parse_error <= 1'b0;
            drained <= 1'b0;
            if (token_valid & token_ready) begin
                token_valid <= 1'b0;
            end
            if (jump) begin
                live <= 1'b1;
            end

            if (pop & (nal_popped != 12'hFFF)) begin
                nal_popped <= nal_popped + 12'd1;
            end

            // bytes of the access unit walked while it is undecided
            if (pop & au_open & (au_state == AU_UNDECIDED) & (au_popped != 12'hFFF)) begin
                au_popped <= au_popped + 12'd1;
            end

            // start code of the NAL unit being sent, then its header byte
            if (live & raw_pop & ((state == S_EMIT) | (state == S_HEADER_BYTES)
                                  | (state == S_DROP) | (state == S_SKIP))) begin
                if ((start_phase == START_ZEROS) & (head_byte == 8'h01)) begin
                    start_phase <= START_HEADER;
                end else if (start_phase == START_HEADER) begin
                    start_phase <= START_DONE;
                end
            end

            // The block count steps in two halves, so that no carry runs
            // through all 32 bits. zeros_pending is kept as a register of
            // its own to keep the count off the pop path.
            if (zero_take) begin
                block_offset <= (block_offset == BLOCK_LAST) ? 11'd0 : block_offset + 11'd1;
                if (block_offset == BLOCK_LAST) begin
                    zero_blocks[15:0] <= zero_blocks[15:0] - 16'd1;
                    if (zero_blocks[15:0] == 16'd0) begin
                        zero_blocks[31:16] <= zero_blocks[31:16] - 16'd1;
                    end
                    zeros_pending <= (zero_blocks != 32'd1);
                end
            end

            // bits of the RBSP used by header elements
            if ((state != S_SLICE_DATA) & (parser_consume != 7'd0)) begin
                rbsp_bits <= rbsp_bits + {7'd0, parser_consume};
                // the token count stops once it is past any header unit
                if (modulo_sum >= 7'd46) begin
                    bits_modulo <= modulo_less_two[4:0];
                    if (!bits_tokens[9]) begin
                        bits_tokens <= bits_tokens + 10'd2;
                    end
                end else if (modulo_sum >= 7'd23) begin
                    bits_modulo <= modulo_less_one[4:0];
                    if (!bits_tokens[9]) begin
                        bits_tokens <= bits_tokens + 10'd1;
                    end
                end else begin
                    bits_modulo <= modulo_sum[4:0];
                end
            end

            case (state)
                S_DISCARD: begin
                    rbsp_mode <= 1'b0;
                    if (head_valid & head_flagged & (head_kind == KIND_DATA)) begin
                        zeros <= 2'd0;
                        state <= S_HUNT;
                    end else if (head_is_break & head_flagged) begin
                        // a header just ahead of a break is taken up as the
                        // restart point and lost again at once
                        parse_error <= 1'b1;
                    end
                    if (pop & head_is_break & head_byte[0]) begin
                        settle <= 3'd0;
                        state <= S_DRAIN;
                    end
                end

                S_DRAIN: begin
                    // A break that marks a change of the video selection waits
                    // until every earlier unit has left the encoder, and then
                    // until the packetizer has queued that data.
                    if (!idle | writer_busy | token_valid) begin
                        settle <= 3'd0;
                    end else if (settle != 3'd4) begin
                        settle <= settle + 3'd1;
                    end else begin
                        drained <= 1'b1;
                        state <= S_DRAIN_WAIT;
                    end
                end

                S_DRAIN_WAIT: begin
                    if (drain_done) begin
                        state <= S_DISCARD;
                    end
                end

                S_HUNT: begin
                    if (at_break | head_is_break | (undecided & read_ahead_full)) begin
                        if (undecided) begin
                            au_state <= AU_FORWARD;
                            state <= S_COMMIT;
                        end else begin
                            parse_error <= 1'b1;
                            end_last <= 1'b1;
                            end_return <= S_DISCARD;
                            state <= pending_end ? S_AU_END : S_DISCARD;
                            pending_end <= 1'b0;
                            au_open <= 1'b0;
                        end
                    end else if (raw_pop) begin
                        if (head_byte == 8'h00) begin
                            // Outside an undecided unit a long run is let go
                            // in blocks of 2,046 zeros that are only counted,
                            // so that it never fills the FIFO. Three zeros
                            // stay held for the header unit. The first run of
                            // a rewalk keeps the count of its unit.
                            if (run_length == RUN_HELD - 12'd2) begin
                                run_restart <= {head_word, head_index};
                            end
                            if (zeros == 2'd0) begin
                                run_start <= {head_word, head_index};
                                run_length <= 12'd1;
                                if (!au_first_check) begin
                                    zero_blocks <= 32'd0;
                                    zeros_pending <= 1'b0;
                                end
                            end else if ((run_length == RUN_HELD) & !undecided & (zero_blocks != BLOCKS_FULL)) begin
                                run_start <= run_restart;
                                run_length <= 12'd3;
                                zero_blocks[15:0] <= zero_blocks[15:0] + 16'd1;
                                if (zero_blocks[15:0] == 16'hFFFF) begin
                                    zero_blocks[31:16] <= zero_blocks[31:16] + 16'd1;
                                end
                                zeros_pending <= 1'b1;
                            end else if (run_length != 12'hFFF) begin
                                run_length <= run_length + 12'd1;
                            end
                            zeros <= (zeros == 2'd3) ? 2'd3 : zeros + 2'd1;
                        end else if ((head_byte == 8'h01) & (zeros >= 2'd2)) begin
                            nal_first <= run_start;
                            nal_popped <= zeros_pending ? 12'hFFF : run_length + 12'd1;
                            zeros <= 2'd0;
                            state <= S_NAL_HEADER;
                        end else begin
                            zeros <= 2'd0;
                        end
                    end
                end

                S_NAL_HEADER: begin
                    header_failed <= 1'b0;
                    set_failed <= 1'b0;
                    set_parsed <= 1'b0;
                    set_id_known <= 1'b0;
                    frame_valid <= 1'b0;
                    reencode <= 1'b0;
                    first_mb_zero <= 1'b0;
                    rbsp_bits <= 14'd0;
                    bits_modulo <= 5'd0;
                    bits_tokens <= 10'd0;
                    if (at_break | head_is_break) begin
                        nal_type <= 5'd0;
                        state <= S_AT_BREAK;
                    end else if (raw_pop) begin
                        nal_type <= head_byte[4:0];
                        nal_ref_idc <= head_byte[6:5];
                        state <= S_DISPATCH;
                    end
                end

                S_DISPATCH: begin
                    if ((nal_type == 5'd1) | (nal_type == 5'd2) | (nal_type == 5'd5)) begin
                        flush <= 1'b1;
                        rbsp_mode <= 1'b1;
                        state <= S_SH_FIRST_MB;
                    end else if (nal_type == 5'd7) begin
                        flush <= 1'b1;
                        rbsp_mode <= 1'b1;
                        set_chroma <= 2'd1;
                        set_separate <= 1'b0;
                        set_depth_ok <= 1'b1;
                        set_bypass <= 1'b0;
                        set_poc_bits <= 5'd4;
                        set_always_zero <= 1'b0;
                        state <= S_SPS_PROFILE;
                    end else if (nal_type == 5'd8) begin
                        flush <= 1'b1;
                        rbsp_mode <= 1'b1;
                        set_groups <= 3'd0;
                        set_transform <= 1'b0;
                        state <= S_PPS_ID;
                    end else begin
                        state <= S_LOOK_DONE;
                    end
                end

                // slice header
                S_SH_FIRST_MB: begin
                    if (element_fail) begin
                        header_failed <= 1'b1;
                        state <= S_LOOK_DONE;
                    end else if (element_done) begin
                        first_mb <= engine_value[12:0];
                        first_mb_big <= (engine_value[32:13] != 20'd0);
                        first_mb_zero <= (engine_value == 33'd0);
                        state <= S_SH_TYPE;
                    end
                end
                S_SH_TYPE: begin
                    if (element_fail | (element_done & (engine_value > 33'd9))) begin
                        header_failed <= 1'b1;
                        state <= S_LOOK_DONE;
                    end else if (element_done) begin
                        slice_type <= engine_value[3:0];
                        state <= S_SH_PPS;
                    end
                end
                S_SH_PPS: begin
                    if (element_fail | (element_done & (engine_value > 33'd255))) begin
                        header_failed <= 1'b1;
                        state <= S_LOOK_DONE;
                    end else if (element_done) begin
                        pps_id <= engine_value[7:0];
                        state <= S_SH_LOOKUP;
                    end
                end
                S_SH_LOOKUP: begin
                    // the tables are found once, the rest of the header uses the entries
                    pps_usable <= pps_found & sps_found;
                    pps_index <= pps_match;
                    sps_index <= sps_match;
                    state <= S_SH_COLOUR;
                end
                S_SH_COLOUR: begin
                    // skipped unless the sequence codes colour planes apart
                    if (!pps_usable) begin
                        state <= S_LOOK_DONE;
                    end else if (!sps_separate[sps_index]) begin
                        state <= S_SH_FRAME_NUM;
                    end else if (element_fail) begin
                        header_failed <= 1'b1;
                        state <= S_LOOK_DONE;
                    end else if (element_done) begin
                        state <= S_SH_FRAME_NUM;
                    end
                end
                S_SH_FRAME_NUM: begin
                    if (element_fail) begin
                        header_failed <= 1'b1;
                        state <= S_LOOK_DONE;
                    end else if (element_done) begin
                        frame_num <= engine_value[15:0];
                        frame_valid <= 1'b1;
                        reencode <= reencode_now;
                        if (reencode_now) begin
                            if (first_mb_big | (first_mb >= sps_size[sps_index])) begin
                                header_failed <= 1'b1;
                                state <= S_LOOK_DONE;
                            end else begin
                                state <= S_SH_IDR;
                            end
                        end else begin
                            state <= S_LOOK_DONE;
                        end
                    end
                end
                S_SH_IDR: begin
                    if (nal_type != 5'd5) begin
                        state <= S_SH_POC_LSB;
                    end else if (element_fail) begin
                        header_failed <= 1'b1;
                        state <= S_LOOK_DONE;
                    end else if (element_done) begin
                        state <= S_SH_POC_LSB;
                    end
                end
                S_SH_POC_LSB: begin
                    if (sps_poc_type[sps_index] != 2'd0) begin
                        loop_step <= 3'd0;
                        state <= S_SH_POC_DELTA;
                    end else if (element_fail) begin
                        header_failed <= 1'b1;
                        state <= S_LOOK_DONE;
                    end else if (element_done) begin
                        state <= S_SH_POC_BOTTOM;
                    end
                end
                S_SH_POC_BOTTOM: begin
                    if (!pps_bottom[pps_index]) begin
                        state <= S_SH_REDUNDANT;
                    end else if (element_fail) begin
                        header_failed <= 1'b1;
                        state <= S_LOOK_DONE;
                    end else if (element_done) begin
                        state <= S_SH_REDUNDANT;
                    end
                end
                S_SH_POC_DELTA: begin
                    if ((sps_poc_type[sps_index] != 2'd1) | sps_always_zero[sps_index]
                        | ((loop_step == 3'd1) & !pps_bottom[pps_index])) begin
                        state <= S_SH_REDUNDANT;
                    end else if (element_fail) begin
                        header_failed <= 1'b1;
                        state <= S_LOOK_DONE;
                    end else if (element_done) begin
                        loop_step <= loop_step + 3'd1;
                        if (loop_step == 3'd1) begin
                            state <= S_SH_REDUNDANT;
                        end
                    end
                end
                S_SH_REDUNDANT: begin
                    if (!pps_redundant[pps_index]) begin
                        num_ref <= pps_num_ref[pps_index];
                        state <= S_SH_OVERRIDE;
                    end else if (element_fail) begin
                        header_failed <= 1'b1;
                        state <= S_LOOK_DONE;
                    end else if (element_done) begin
                        num_ref <= pps_num_ref[pps_index];
                        state <= S_SH_OVERRIDE;
                    end
                end
                S_SH_OVERRIDE: begin
                    if ((slice_type == 4'd2) | (slice_type == 4'd7)) begin
                        num_ref <= 5'd0;
                        state <= S_SH_MARKING;
                    end else if (element_fail) begin
                        header_failed <= 1'b1;
                        state <= S_LOOK_DONE;
                    end else if (element_done) begin
                        if (engine_value[0]) begin
                            state <= S_SH_NUM_REF;
                        end else if (num_ref > 5'd15) begin
                            header_failed <= 1'b1;
                            state <= S_LOOK_DONE;
                        end else begin
                            state <= S_SH_REORDER;
                        end
                    end
                end
                S_SH_NUM_REF: begin
                    if (element_fail | (element_done & (engine_value > 33'd15))) begin
                        header_failed <= 1'b1;
                        state <= S_LOOK_DONE;
                    end else if (element_done) begin
                        num_ref <= engine_value[4:0];
                        state <= S_SH_REORDER;
                    end
                end
                S_SH_REORDER: begin
                    if (element_fail) begin
                        header_failed <= 1'b1;
                        state <= S_LOOK_DONE;
                    end else if (element_done) begin
                        state <= engine_value[0] ? S_SH_REORDER_IDC : S_SH_DENOM;
                        loop_step <= 3'd0;
                    end
                end
                S_SH_REORDER_IDC: begin
                    if (element_fail | (element_done & (engine_value > 33'd3))) begin
                        header_failed <= 1'b1;
                        state <= S_LOOK_DONE;
                    end else if (element_done) begin
                        state <= (engine_value == 33'd3) ? S_SH_DENOM : S_SH_REORDER_ARG;
                        loop_step <= 3'd0;
                    end
                end
                S_SH_REORDER_ARG: begin
                    if (element_fail) begin
                        header_failed <= 1'b1;
                        state <= S_LOOK_DONE;
                    end else if (element_done) begin
                        state <= S_SH_REORDER_IDC;
                    end
                end
                S_SH_DENOM: begin
                    // luma then chroma log2 weight denominators
                    if (!pps_weighted[pps_index]) begin
                        state <= S_SH_MARKING;
                    end else if (element_fail) begin
                        header_failed <= 1'b1;
                        state <= S_LOOK_DONE;
                    end else if (element_done) begin
                        loop_step <= loop_step + 3'd1;
                        if (loop_step == 3'd1) begin
                            loop_index <= 5'd0;
                            loop_step <= 3'd0;
                            state <= S_SH_WEIGHT_FLAG;
                        end
                    end
                end
                S_SH_WEIGHT_FLAG: begin
                    // loop_step 0 luma flag, 1 chroma flag, for each reference
                    if (element_fail) begin
                        header_failed <= 1'b1;
                        state <= S_LOOK_DONE;
                    end else if (element_done) begin
                        loop_count <= (loop_step == 3'd0) ? 16'd2 : 16'd4;
                        if (engine_value[0]) begin
                            state <= S_SH_WEIGHT;
                        end else if (loop_step == 3'd0) begin
                            loop_step <= 3'd1;
                        end else if (loop_index == num_ref) begin
                            state <= S_SH_MARKING;
                        end else begin
                            loop_index <= loop_index + 5'd1;
                            loop_step <= 3'd0;
                        end
                    end
                end
                S_SH_WEIGHT: begin
                    if (element_fail) begin
                        header_failed <= 1'b1;
                        state <= S_LOOK_DONE;
                    end else if (element_done) begin
                        loop_count <= loop_count - 16'd1;
                        if (loop_count == 16'd1) begin
                            state <= S_SH_WEIGHT_FLAG;
                            if (loop_step == 3'd0) begin
                                loop_step <= 3'd1;
                            end else if (loop_index == num_ref) begin
                                state <= S_SH_MARKING;
                            end else begin
                                loop_index <= loop_index + 5'd1;
                                loop_step <= 3'd0;
                            end
                        end
                    end
                end
                S_SH_MARKING: begin
                    // two flags in an IDR picture, else adaptive_ref_pic_marking_mode_flag
                    if (nal_ref_idc == 2'd0) begin
                        state <= S_SH_QP;
                    end else if (element_fail) begin
                        header_failed <= 1'b1;
                        state <= S_LOOK_DONE;
                    end else if (element_done) begin
                        state <= ((nal_type != 5'd5) & engine_value[0]) ? S_SH_MMCO : S_SH_QP;
                    end
                end
                S_SH_MMCO: begin
                    if (element_fail | (element_done & (engine_value > 33'd6))) begin
                        header_failed <= 1'b1;
                        state <= S_LOOK_DONE;
                    end else if (element_done) begin
                        case (engine_value[2:0])
                            3'd0: state <= S_SH_QP;
                            3'd5: state <= S_SH_MMCO;
                            3'd3: begin
                                loop_count <= 16'd2;
                                state <= S_SH_MMCO_ARG;
                            end
                            default: begin
                                loop_count <= 16'd1;
                                state <= S_SH_MMCO_ARG;
                            end
                        endcase
                    end
                end
                S_SH_MMCO_ARG: begin
                    if (element_fail) begin
                        header_failed <= 1'b1;
                        state <= S_LOOK_DONE;
                    end else if (element_done) begin
                        loop_count <= loop_count - 16'd1;
                        if (loop_count == 16'd1) begin
                            state <= S_SH_MMCO;
                        end
                    end
                end
                S_SH_QP: begin
                    if (element_fail) begin
                        header_failed <= 1'b1;
                        state <= S_LOOK_DONE;
                    end else if (element_done) begin
                        if (signed_large | slice_qp_sum[10] | (slice_qp_sum > 11'd51)) begin
                            header_failed <= 1'b1;
                            state <= S_LOOK_DONE;
                        end else begin
                            slice_qp_value <= slice_qp_sum[5:0];
                            loop_step <= 3'd0;
                            state <= S_SH_DEBLOCK;
                        end
                    end
                end
                S_SH_DEBLOCK: begin
                    if (!pps_deblocking[pps_index]) begin
                        state <= S_LOOK_DONE;
                    end else if (element_fail | (element_done & (engine_value > 33'd2))) begin
                        header_failed <= 1'b1;
                        state <= S_LOOK_DONE;
                    end else if (element_done) begin
                        if (engine_value == 33'd1) begin
                            state <= S_LOOK_DONE;
                        end else begin
                            state <= S_SH_OFFSETS;
                        end
                    end
                end
                S_SH_OFFSETS: begin
                    if (element_fail) begin
                        header_failed <= 1'b1;
                        state <= S_LOOK_DONE;
                    end else if (element_done) begin
                        loop_step <= loop_step + 3'd1;
                        if (loop_step == 3'd1) begin
                            state <= S_LOOK_DONE;
                        end
                    end
                end

                // sequence parameter set, up to frame_mbs_only_flag
                S_SPS_PROFILE: begin
                    if (element_fail) begin
                        set_failed <= 1'b1;
                        state <= S_LOOK_DONE;
                    end else if (element_done) begin
                        set_profile <= engine_value[23:16];
                        state <= S_SPS_ID;
                    end
                end
                S_SPS_ID: begin
                    if (element_fail) begin
                        set_failed <= 1'b1;
                        state <= S_LOOK_DONE;
                    end else if (element_done) begin
                        set_id <= engine_value[7:0];
                        set_id_known <= (engine_value < 33'd32);
                        if (engine_value > 33'd31) begin
                            set_failed <= 1'b1;
                            state <= S_LOOK_DONE;
                        end else if ((set_profile == 8'd100) | (set_profile == 8'd110) | (set_profile == 8'd122)
                                     | (set_profile == 8'd244) | (set_profile == 8'd44) | (set_profile == 8'd83)
                                     | (set_profile == 8'd86) | (set_profile == 8'd118) | (set_profile == 8'd128)
                                     | (set_profile == 8'd138) | (set_profile == 8'd139) | (set_profile == 8'd134)
                                     | (set_profile == 8'd135)) begin
                            state <= S_SPS_CHROMA;
                        end else begin
                            state <= S_SPS_FRAME_NUM;
                        end
                    end
                end
                S_SPS_CHROMA: begin
                    if (element_fail | (element_done & (engine_value > 33'd3))) begin
                        set_failed <= 1'b1;
                        state <= S_LOOK_DONE;
                    end else if (element_done) begin
                        set_chroma <= engine_value[1:0];
                        loop_step <= 3'd0;
                        state <= (engine_value == 33'd3) ? S_SPS_SEPARATE : S_SPS_DEPTH;
                    end
                end
                S_SPS_SEPARATE: begin
                    if (element_fail) begin
                        set_failed <= 1'b1;
                        state <= S_LOOK_DONE;
                    end else if (element_done) begin
                        set_separate <= engine_value[0];
                        state <= S_SPS_DEPTH;
                    end
                end
                S_SPS_DEPTH: begin
                    if (element_fail | (element_done & (engine_value > 33'd6))) begin
                        set_failed <= 1'b1;
                        state <= S_LOOK_DONE;
                    end else if (element_done) begin
                        if (engine_value != 33'd0) begin
                            set_depth_ok <= 1'b0;
                        end
                        loop_step <= loop_step + 3'd1;
                        if (loop_step == 3'd1) begin
                            state <= S_SPS_FLAGS;
                        end
                    end
                end
                S_SPS_FLAGS: begin
                    // qpprime_y_zero_transform_bypass_flag, seq_scaling_matrix_present_flag
                    if (element_fail) begin
                        set_failed <= 1'b1;
                        state <= S_LOOK_DONE;
                    end else if (element_done) begin
                        set_bypass <= engine_value[1];
                        loop_index <= 5'd0;
                        state <= engine_value[0] ? S_SPS_LIST_FLAG : S_SPS_FRAME_NUM;
                    end
                end
                S_SPS_LIST_FLAG: begin
                    if (element_fail) begin
                        set_failed <= 1'b1;
                        state <= S_LOOK_DONE;
                    end else if (element_done) begin
                        scale_last <= 8'd8;
                        loop_count <= (loop_index < 5'd6) ? 16'd16 : 16'd64;
                        if (engine_value[0]) begin
                            state <= S_SPS_DELTA;
                        end else if (loop_index == ((set_chroma == 2'd3) ? 5'd11 : 5'd7)) begin
                            state <= S_SPS_FRAME_NUM;
                        end else begin
                            loop_index <= loop_index + 5'd1;
                        end
                    end
                end
                S_SPS_DELTA: begin
                    // delta_scale until nextScale is zero or the list is full
                    if (element_fail | (element_done & (signed_large | ($signed(signed_value) < -10'sd128)
                                                        | ($signed(signed_value) > 10'sd127)))) begin
                        set_failed <= 1'b1;
                        state <= S_LOOK_DONE;
                    end else if (element_done) begin
                        if (scale_last + signed_value[7:0] != 8'd0) begin
                            scale_last <= scale_last + signed_value[7:0];
                        end
                        loop_count <= loop_count - 16'd1;
                        if ((loop_count == 16'd1) | (scale_last + signed_value[7:0] == 8'd0)) begin
                            if (loop_index == ((set_chroma == 2'd3) ? 5'd11 : 5'd7)) begin
                                state <= S_SPS_FRAME_NUM;
                            end else begin
                                loop_index <= loop_index + 5'd1;
                                state <= S_SPS_LIST_FLAG;
                            end
                        end
                    end
                end
                S_SPS_FRAME_NUM: begin
                    if (element_fail | (element_done & (engine_value > 33'd12))) begin
                        set_failed <= 1'b1;
                        state <= S_LOOK_DONE;
                    end else if (element_done) begin
                        set_frame_bits <= engine_value[4:0] + 5'd4;
                        state <= S_SPS_POC_TYPE;
                    end
                end
                S_SPS_POC_TYPE: begin
                    if (element_fail | (element_done & (engine_value > 33'd2))) begin
                        set_failed <= 1'b1;
                        state <= S_LOOK_DONE;
                    end else if (element_done) begin
                        set_poc_type <= engine_value[1:0];
                        loop_step <= 3'd0;
                        if (engine_value == 33'd0) begin
                            state <= S_SPS_POC_LSB;
                        end else if (engine_value == 33'd1) begin
                            state <= S_SPS_ALWAYS_ZERO;
                        end else begin
                            state <= S_SPS_MAX_REF;
                        end
                    end
                end
                S_SPS_POC_LSB: begin
                    if (element_fail | (element_done & (engine_value > 33'd12))) begin
                        set_failed <= 1'b1;
                        state <= S_LOOK_DONE;
                    end else if (element_done) begin
                        set_poc_bits <= engine_value[4:0] + 5'd4;
                        state <= S_SPS_MAX_REF;
                    end
                end
                S_SPS_ALWAYS_ZERO: begin
                    if (element_fail) begin
                        set_failed <= 1'b1;
                        state <= S_LOOK_DONE;
                    end else if (element_done) begin
                        set_always_zero <= engine_value[0];
                        state <= S_SPS_OFFSETS;
                    end
                end
                S_SPS_OFFSETS: begin
                    if (element_fail) begin
                        set_failed <= 1'b1;
                        state <= S_LOOK_DONE;
                    end else if (element_done) begin
                        loop_step <= loop_step + 3'd1;
                        if (loop_step == 3'd1) begin
                            state <= S_SPS_CYCLE;
                        end
                    end
                end
                S_SPS_CYCLE: begin
                    if (element_fail | (element_done & (engine_value > 33'd255))) begin
                        set_failed <= 1'b1;
                        state <= S_LOOK_DONE;
                    end else if (element_done) begin
                        loop_count <= {8'd0, engine_value[7:0]};
                        state <= (engine_value == 33'd0) ? S_SPS_MAX_REF : S_SPS_CYCLE_OFFSET;
                    end
                end
                S_SPS_CYCLE_OFFSET: begin
                    if (element_fail) begin
                        set_failed <= 1'b1;
                        state <= S_LOOK_DONE;
                    end else if (element_done) begin
                        loop_count <= loop_count - 16'd1;
                        if (loop_count == 16'd1) begin
                            state <= S_SPS_MAX_REF;
                        end
                    end
                end
                S_SPS_MAX_REF: begin
                    if (element_fail) begin
                        set_failed <= 1'b1;
                        state <= S_LOOK_DONE;
                    end else if (element_done) begin
                        state <= S_SPS_GAPS;
                    end
                end
                S_SPS_GAPS: begin
                    if (element_fail) begin
                        set_failed <= 1'b1;
                        state <= S_LOOK_DONE;
                    end else if (element_done) begin
                        state <= S_SPS_WIDTH;
                    end
                end
                S_SPS_WIDTH: begin
                    if (element_fail) begin
                        set_failed <= 1'b1;
                        state <= S_LOOK_DONE;
                    end else if (element_done) begin
                        set_width <= engine_value[6:0] + 7'd1;
                        set_width_ok <= (engine_value < 33'd80);
                        state <= S_SPS_HEIGHT;
                    end
                end
                S_SPS_HEIGHT: begin
                    if (element_fail) begin
                        set_failed <= 1'b1;
                        state <= S_LOOK_DONE;
                    end else if (element_done) begin
                        set_height <= engine_value[7:0] + 8'd1;
                        set_height_ok <= (engine_value < 33'd128);
                        state <= S_SPS_FRAME_MBS;
                    end
                end
                S_SPS_FRAME_MBS: begin
                    if (element_fail) begin
                        set_failed <= 1'b1;
                        state <= S_LOOK_DONE;
                    end else if (element_done) begin
                        set_frame_mbs <= engine_value[0];
                        set_size <= 14'd0;
                        loop_index <= 5'd0;
                        state <= S_SPS_SIZE;
                    end
                end
                S_SPS_SIZE: begin
                    // PicSizeInMbs by shift and add over the height bits
                    if (set_height[loop_index[2:0]]) begin
                        set_size <= set_size + ({7'd0, set_width} << loop_index[2:0]);
                    end
                    loop_index <= loop_index + 5'd1;
                    if (loop_index == 5'd7) begin
                        set_parsed <= 1'b1;
                        state <= S_LOOK_DONE;
                    end
                end

                // picture parameter set, up to transform_8x8_mode_flag
                S_PPS_ID: begin
                    if (element_fail) begin
                        set_failed <= 1'b1;
                        state <= S_LOOK_DONE;
                    end else if (element_done) begin
                        set_id <= engine_value[7:0];
                        set_id_known <= (engine_value < 33'd256);
                        if (engine_value > 33'd255) begin
                            set_failed <= 1'b1;
                            state <= S_LOOK_DONE;
                        end else begin
                            state <= S_PPS_SPS;
                        end
                    end
                end
                S_PPS_SPS: begin
                    if (element_fail | (element_done & (engine_value > 33'd31))) begin
                        set_failed <= 1'b1;
                        state <= S_LOOK_DONE;
                    end else if (element_done) begin
                        set_sps <= engine_value[4:0];
                        state <= S_PPS_FLAGS;
                    end
                end
                S_PPS_FLAGS: begin
                    if (element_fail) begin
                        set_failed <= 1'b1;
                        state <= S_LOOK_DONE;
                    end else if (element_done) begin
                        set_entropy <= engine_value[1];
                        set_bottom <= engine_value[0];
                        state <= S_PPS_GROUPS;
                    end
                end
                S_PPS_GROUPS: begin
                    if (element_fail | (element_done & (engine_value > 33'd7))) begin
                        set_failed <= 1'b1;
                        state <= S_LOOK_DONE;
                    end else if (element_done) begin
                        set_groups <= engine_value[2:0];
                        state <= (engine_value == 33'd0) ? S_PPS_L0 : S_PPS_MAP_TYPE;
                    end
                end
                S_PPS_MAP_TYPE: begin
                    if (element_fail | (element_done & (engine_value > 33'd6))) begin
                        set_failed <= 1'b1;
                        state <= S_LOOK_DONE;
                    end else if (element_done) begin
                        case (engine_value[2:0])
                            3'd0: begin
                                loop_count <= {13'd0, set_groups} + 16'd1;
                                state <= S_PPS_MAP_VALUE;
                            end
                            3'd2: begin
                                loop_count <= {12'd0, set_groups, 1'b0};
                                state <= S_PPS_MAP_VALUE;
                            end
                            3'd3, 3'd4, 3'd5: state <= S_PPS_MAP_FLAG;
                            3'd6: state <= S_PPS_MAP_SIZE;
                            default: state <= S_PPS_L0;
                        endcase
                    end
                end
                S_PPS_MAP_VALUE: begin
                    if (element_fail) begin
                        set_failed <= 1'b1;
                        state <= S_LOOK_DONE;
                    end else if (element_done) begin
                        loop_count <= loop_count - 16'd1;
                        if (loop_count == 16'd1) begin
                            state <= S_PPS_L0;
                        end
                    end
                end
                S_PPS_MAP_FLAG: begin
                    if (element_fail) begin
                        set_failed <= 1'b1;
                        state <= S_LOOK_DONE;
                    end else if (element_done) begin
                        loop_count <= 16'd1;
                        state <= S_PPS_MAP_VALUE;
                    end
                end
                S_PPS_MAP_SIZE: begin
                    // maps of more than 65,535 units are refused
                    if (element_fail | (element_done & (engine_value > 33'd65534))) begin
                        set_failed <= 1'b1;
                        state <= S_LOOK_DONE;
                    end else if (element_done) begin
                        loop_count <= engine_value[15:0] + 16'd1;
                        state <= S_PPS_MAP_IDS;
                    end
                end
                S_PPS_MAP_IDS: begin
                    if (element_fail) begin
                        set_failed <= 1'b1;
                        state <= S_LOOK_DONE;
                    end else if (element_done) begin
                        loop_count <= loop_count - 16'd1;
                        if (loop_count == 16'd1) begin
                            state <= S_PPS_L0;
                        end
                    end
                end
                S_PPS_L0: begin
                    if (element_fail | (element_done & (engine_value > 33'd31))) begin
                        set_failed <= 1'b1;
                        state <= S_LOOK_DONE;
                    end else if (element_done) begin
                        set_num_ref <= engine_value[4:0];
                        state <= S_PPS_L1;
                    end
                end
                S_PPS_L1: begin
                    if (element_fail | (element_done & (engine_value > 33'd31))) begin
                        set_failed <= 1'b1;
                        state <= S_LOOK_DONE;
                    end else if (element_done) begin
                        state <= S_PPS_WEIGHTED;
                    end
                end
                S_PPS_WEIGHTED: begin
                    // weighted_pred_flag and weighted_bipred_idc
                    if (element_fail) begin
                        set_failed <= 1'b1;
                        state <= S_LOOK_DONE;
                    end else if (element_done) begin
                        set_weighted <= engine_value[2];
                        state <= S_PPS_QP;
                    end
                end
                S_PPS_QP: begin
                    if (element_fail | (element_done & (signed_large | ($signed(signed_value) < -10'sd26)
                                                        | ($signed(signed_value) > 10'sd25)))) begin
                        set_failed <= 1'b1;
                        state <= S_LOOK_DONE;
                    end else if (element_done) begin
                        set_qp <= signed_value[5:0] + 6'd26;
                        loop_step <= 3'd0;
                        state <= S_PPS_QS;
                    end
                end
                S_PPS_QS: begin
                    // pic_init_qs_minus26 and chroma_qp_index_offset
                    if (element_fail) begin
                        set_failed <= 1'b1;
                        state <= S_LOOK_DONE;
                    end else if (element_done) begin
                        loop_step <= loop_step + 3'd1;
                        if (loop_step == 3'd1) begin
                            state <= S_PPS_TAIL;
                        end
                    end
                end
                S_PPS_TAIL: begin
                    // deblocking, constrained intra and redundant_pic_cnt flags
                    if (element_fail) begin
                        set_failed <= 1'b1;
                        state <= S_LOOK_DONE;
                    end else if (element_done) begin
                        set_deblocking <= engine_value[2];
                        set_redundant <= engine_value[0];
                        state <= S_PPS_MORE;
                    end
                end
                S_PPS_MORE: begin
                    if (element_done) begin
                        if (engine_value[0]) begin
                            state <= S_PPS_TRANSFORM;
                        end else begin
                            set_parsed <= 1'b1;
                            state <= S_LOOK_DONE;
                        end
                    end
                end
                S_PPS_TRANSFORM: begin
                    if (element_fail) begin
                        set_failed <= 1'b1;
                        state <= S_LOOK_DONE;
                    end else if (element_done) begin
                        set_transform <= engine_value[0];
                        set_parsed <= 1'b1;
                        state <= S_LOOK_DONE;
                    end
                end

                // what the look found decides the fate of the NAL unit
                S_LOOK_DONE: begin
                    flush <= 1'b1;
                    rbsp_mode <= 1'b0;
                    live <= 1'b0;
                    header_bits <= rbsp_bits;
                    header_offset <= {1'b0, (au_open & (au_state == AU_UNDECIDED)) ? au_popped : nal_popped}
                                     - {9'd0, fill[6:3]} - {9'd0, emulation_after};
                    if (header_over) begin
                        header_failed <= 1'b1;
                    end
                    if (slice_failed) begin
                        // a slice whose header fails leaves nothing
                        if (undecided) begin
                            state <= S_READ_AHEAD;
                            live <= 1'b1;
                        end else begin
                            jump <= 1'b1;
                            jump_position <= nal_first;
                            drop_count <= 16'd0;
                            block_offset <= 11'd0;
                            start_phase <= START_ZEROS;
                            state <= S_SKIP;
                        end
                    end else if (undecided & open_new) begin
                        // closing an undecided unit forwards it
                        au_state <= AU_FORWARD;
                        state <= S_COMMIT;
                    end else begin
                        au_first_check <= 1'b0;
                        if (open_new) begin
                            au_open <= 1'b1;
                            au_state <= AU_UNDECIDED;
                            au_first <= nal_first;
                            au_has_slice <= 1'b0;
                            au_has_set <= 1'b0;
                            au_popped <= nal_popped;
                            au_zeros <= zero_blocks;
                            attached_valid <= pending_valid;
                            attached_position <= pending_position;
                        end
                        // a unit that carries a parameter set is never dropped, so
                        // that no later picture loses the set it refers to
                        if ((open_new | !au_has_slice)
                            & ((nal_type == 5'd7) | (nal_type == 5'd8) | (nal_type == 5'd13))) begin
                            au_has_set <= 1'b1;
                        end
                        end_last <= open_new & (au_state == AU_FORWARD);
                        end_return <= S_SLICE_CHECK;
                        state <= pending_end ? S_AU_END : S_SLICE_CHECK;
                        pending_end <= 1'b0;
                    end
                end

                S_AU_END: begin
                    if (token_free) begin
                        token_valid <= 1'b1;
                        token_data <= {31'd0, end_last};
                        token_last <= 1'b1;
                        state <= end_return;
                    end
                end

                S_SLICE_CHECK: begin
                    if (!header_failed & ((nal_type == 5'd1) | (nal_type == 5'd2) | (nal_type == 5'd5))) begin
                        au_has_slice <= 1'b1;
                        last_frame_valid <= frame_valid;
                        last_frame_num <= frame_num;
                        last_pps_id <= pps_id;
                        last_ref_zero <= (nal_ref_idc == 2'd0);
                        last_idr <= (nal_type == 5'd5);
                    end
                    if (!header_failed & ((nal_type == 5'd1) | (nal_type == 5'd2) | (nal_type == 5'd5))
                        & !au_has_slice & (au_state == AU_UNDECIDED)) begin
                        if (header_offset > {1'b0, READ_AHEAD}) begin
                            au_state <= AU_FORWARD;
                            state <= S_COMMIT;
                        end else if ((nal_ref_idc == 2'd0) & !au_has_set) begin
                            settle <= 3'd0;
                            state <= S_DECIDE;
                        end else begin
                            au_state <= AU_FORWARD;
                            state <= S_COMMIT;
                        end
                    end else if (au_state == AU_UNDECIDED) begin
                        live <= 1'b1;
                        state <= S_READ_AHEAD;
                    end else begin
                        jump <= 1'b1;
                        jump_position <= nal_first;
                        drop_count <= 16'd0;
                        block_offset <= 11'd0;
                        start_phase <= START_ZEROS;
                        pack_count <= 2'd0;
                        unit_tokens <= 9'd0;
                        zeros_only <= 1'b0;
                        if (au_state == AU_DROP) begin
                            state <= S_DROP;
                        end else if (!header_failed & reencode & !backlog) begin
                            zeros_only <= start_long;
                            state <= start_long ? S_EMIT : S_HEADER_BYTES;
                        end else begin
                            evt_backlog_pass <= !header_failed & reencode;
                            state <= S_EMIT;
                        end
                    end
                end

                S_DECIDE: begin
                    // every earlier unit must have left the encoder
                    if (!idle | writer_busy | token_valid) begin
                        settle <= 3'd0;
                    end else if (settle != 3'd4) begin
                        settle <= settle + 3'd1;
                    end else begin
                        picture_query <= 1'b1;
                        if (drop_picture) begin
                            au_state <= AU_DROP;
                            evt_picture_dropped <= 1'b1;
                            attached_valid <= 1'b0;
                        end else begin
                            au_state <= AU_FORWARD;
                        end
                        state <= S_COMMIT;
                    end
                end

                S_COMMIT: begin
                    // walk the access unit again from its start
                    au_first_check <= 1'b1;
                    au_has_slice <= 1'b0;
                    zero_blocks <= au_zeros;
                    zeros_pending <= (au_zeros != 32'd0);
                    flush <= 1'b1;
                    rbsp_mode <= 1'b0;
                    live <= 1'b0;
                    zeros <= 2'd0;
                    jump <= 1'b1;
                    jump_position <= au_first;
                    if ((au_state == AU_FORWARD) & attached_valid) begin
                        state <= S_PES;
                    end else begin
                        attached_valid <= 1'b0;
                        state <= S_HUNT;
                    end
                end

                S_PES: begin
                    // the attached header leaves from the store
                    if (pes_emit) begin
                        token_valid <= 1'b1;
                        token_data <= {4'd5, 20'd0, store_last};
                        token_last <= 1'b0;
                    end else if (pes_ready & token_free) begin
                        token_valid <= 1'b1;
                        token_data <= 32'd0;
                        token_last <= 1'b1;
                        attached_valid <= 1'b0;
                        state <= S_HUNT;
                    end
                end

                S_READ_AHEAD: begin
                    // bytes of an undecided unit are only counted
                    if (au_popped >= EARLY_LIMIT) begin
                        au_state <= AU_FORWARD;
                        state <= S_COMMIT;
                    end else if (at_break) begin
                        au_state <= AU_FORWARD;
                        state <= S_COMMIT;
                    end else if (at_end) begin
                        zeros <= 2'd0;
                        state <= S_HUNT;
                    end
                end

                S_SKIP, S_DROP: begin
                    if (live & (raw_pop | zero_take)) begin
                        drop_count <= drop_count + 16'd1;
                    end
                    if (live & (drop_count == 16'hFFFF)) begin
                        if (au_state == AU_DROP) begin
                            rc_drop_valid <= 1'b1;
                            rc_drop_bytes <= drop_count;
                        end
                        drop_count <= 16'd0;
                    end else if (live & !in_start & (at_end | at_break)) begin
                        if ((au_state == AU_DROP) & (drop_count != 16'd0)) begin
                            rc_drop_valid <= 1'b1;
                            rc_drop_bytes <= drop_count;
                        end
                        if (at_break) begin
                            state <= S_AT_BREAK;
                        end else begin
                            if ((state == S_SKIP) | set_failed) begin
                                parse_error <= 1'b1;
                            end
                            zeros <= 2'd0;
                            state <= S_HUNT;
                        end
                    end
                end

                S_EMIT, S_HEADER_BYTES: begin
                    if (live & (raw_pop | zero_take)) begin
                        if (raw_pop) begin
                            pack_value <= pack_value | ({head_byte, 16'd0} >> ({3'd0, pack_count} * 5'd8));
                        end
                        if (raw_pop & zeros_only) begin
                            run_length <= run_length - 12'd1;
                        end
                        pack_count <= pack_count + 2'd1;
                    end else if (live & token_free & (pack_count != 2'd0)
                                 & ((pack_count == 2'd3)
                                    | ((state == S_EMIT) & (zeros_only ? zero_close : (at_end | at_break)))
                                    | ((state == S_HEADER_BYTES) & !in_start))) begin
                        if ((state == S_EMIT) & (unit_tokens == UNIT_TOKENS)) begin
                            token_valid <= 1'b1;
                            token_data <= 32'd0;
                            token_last <= 1'b1;
                            unit_tokens <= 9'd0;
                        end else begin
                            token_valid <= 1'b1;
                            token_data <= {4'd1, 2'd0, pack_count, pack_value};
                            token_last <= 1'b0;
                            unit_tokens <= unit_tokens + 9'd1;
                            pack_count <= 2'd0;
                            pack_value <= 24'd0;
                        end
                    end else if (live & token_free & (pack_count == 2'd0) & (state == S_EMIT) & zeros_only
                                 & zero_close) begin
                        // the zeros close their own unit ahead of the header unit
                        token_valid <= 1'b1;
                        token_data <= 32'd0;
                        token_last <= 1'b1;
                        unit_tokens <= 9'd0;
                        zeros_only <= 1'b0;
                        state <= S_HEADER_BYTES;
                    end else if (live & (pack_count == 2'd0) & (state == S_EMIT) & !zeros_only & !in_start
                                 & (at_end | at_break)) begin
                        pending_end <= 1'b1;
                        if (at_break) begin
                            state <= S_AT_BREAK;
                        end else begin
                            if (set_failed) begin
                                parse_error <= 1'b1;
                            end
                            zeros <= 2'd0;
                            state <= S_HUNT;
                        end
                    end else if (live & (pack_count == 2'd0) & (state == S_HEADER_BYTES) & !in_start) begin
                        loop_step <= 3'd0;
                        state <= S_HEADER_TOKENS;
                    end
                end

                S_HEADER_TOKENS: begin
                    if (token_free) begin
                        token_valid <= 1'b1;
                        token_last <= 1'b0;
                        loop_step <= loop_step + 3'd1;
                        case (loop_step)
                            3'd0: token_data <= {4'd3, 28'd0};
                            3'd1: token_data <= {4'd6, slice_is_intra ? 2'd2 : 2'd0,
                                                 slice_is_intra ? 4'd0 : num_ref[3:0],
                                                 slice_qp_value, 3'd0, first_mb};
                            default: begin
                                token_data <= {4'd7, 8'd0, sps_size[sps_index], sps_width[sps_index]};
                                flush <= 1'b1;
                                rbsp_mode <= 1'b1;
                                state <= S_HEADER_BITS;
                            end
                        endcase
                    end
                end

                S_HEADER_BITS: begin
                    // the header again, 23 bits a token
                    if (parser_consume != 7'd0) begin
                        token_valid <= 1'b1;
                        token_data <= {4'd2, parser_consume[4:0], 23'd0}
                                      | ({9'd0, window[BIT_WINDOW-1 -: 23]} >> (7'd23 - parser_consume));
                        token_last <= 1'b0;
                        header_bits <= header_bits - {7'd0, parser_consume};
                    end else if ((header_bits == 14'd0) & token_free) begin
                        token_valid <= 1'b1;
                        token_data <= 32'd0;
                        token_last <= 1'b1;
                        state <= S_HEADER_END;
                    end
                end

                S_HEADER_END: begin
                    slice_start <= 1'b1;
                    live <= 1'b0;
                    state <= S_SLICE_DATA;
                end

                S_SLICE_DATA: begin
                    if (bits_mark) begin
                        live <= 1'b1;
                    end
                    if (slice_done) begin
                        end_last <= slice_error;
                        state <= S_RBSP_END;
                    end
                end

                S_RBSP_END: begin
                    if (token_free) begin
                        token_valid <= 1'b1;
                        token_data <= {4'd4, 28'd0};
                        token_last <= 1'b0;
                        pending_end <= 1'b1;
                        flush <= 1'b1;
                        rbsp_mode <= 1'b0;
                        state <= S_SLICE_CLOSE;
                    end
                end

                S_SLICE_CLOSE: begin
                    if (end_last) begin
                        // a syntax error ends the unit and the walk
                        end_return <= S_DISCARD;
                        pending_end <= 1'b0;
                        au_open <= 1'b0;
                        state <= S_AU_END;
                    end else if (at_break) begin
                        state <= S_AT_BREAK;
                    end else if (at_end) begin
                        zeros <= 2'd0;
                        state <= S_HUNT;
                    end
                end

                S_AT_BREAK: begin
                    if (au_open & (au_state == AU_UNDECIDED)) begin
                        au_state <= AU_FORWARD;
                        state <= S_COMMIT;
                    end else begin
                        parse_error <= 1'b1;
                        end_last <= 1'b1;
                        end_return <= S_DISCARD;
                        state <= (pending_end & au_open & (au_state == AU_FORWARD)) ? S_AU_END : S_BREAK_END;
                        pending_end <= 1'b0;
                        au_open <= 1'b0;
                    end
                end

                S_BREAK_END: begin
                    state <= S_DISCARD;
                end

                default: begin
                    state <= S_DISCARD;
                end
            endcase

            // parameter sets take effect when their NAL unit is complete
            if (((state == S_READ_AHEAD) | (((state == S_EMIT) | (state == S_DROP)) & !in_start))
                & at_end & live & ((nal_type == 5'd7) | (nal_type == 5'd8))) begin
                if (set_parsed & !set_failed) begin
                    if (nal_type == 5'd7) begin
                        if (set_hits == 4'd0) begin
                            sps_next <= sps_next + 2'd1;
                        end
                        sps_valid[set_entry] <= 1'b1;
                        sps_ids[set_entry] <= set_id[4:0];
                        sps_frame_bits[set_entry] <= set_frame_bits;
                        sps_poc_type[set_entry] <= set_poc_type;
                        sps_poc_bits[set_entry] <= set_poc_bits;
                        sps_always_zero[set_entry] <= set_always_zero;
                        sps_separate[set_entry] <= set_separate;
                        sps_reencode[set_entry] <= (set_chroma == 2'd1) & set_depth_ok & !set_bypass
                                                   & set_frame_mbs & set_width_ok & set_height_ok
                                                   & (set_size < 14'd8192);
                        sps_width[set_entry] <= set_width;
                        sps_size[set_entry] <= set_size[12:0];
                    end else begin
                        if (set_hits == 4'd0) begin
                            pps_next <= pps_next + 2'd1;
                        end
                        pps_valid[set_entry] <= 1'b1;
                        pps_ids[set_entry] <= set_id;
                        pps_sps[set_entry] <= set_sps;
                        pps_entropy[set_entry] <= set_entropy;
                        pps_bottom[set_entry] <= set_bottom;
                        pps_groups[set_entry] <= (set_groups != 3'd0);
                        pps_num_ref[set_entry] <= set_num_ref;
                        pps_weighted[set_entry] <= set_weighted;
                        pps_qp[set_entry] <= set_qp;
                        pps_deblocking[set_entry] <= set_deblocking;
                        pps_redundant[set_entry] <= set_redundant;
                        pps_transform[set_entry] <= set_transform;
                    end
                end else if (set_failed & set_id_known & (set_hits != 4'd0)) begin
                    // a set that fails removes its id
                    if (nal_type == 5'd7) begin
                        sps_valid[set_entry] <= 1'b0;
                    end else begin
                        pps_valid[set_entry] <= 1'b0;
                    end
                end
            end
        end
    end

endmodule
