`ifdef TOULON_BIT_WINDOW
`define TOULON_CORE_WINDOW `TOULON_BIT_WINDOW
`else
`define TOULON_CORE_WINDOW 32
`endif

module toulon_core (
    input  wire       core_clk,
    input  wire       rst_n,
    input  wire       test_mode,
    input  wire       scan_en,
    input  wire       ts_in_clk,
    input  wire       ts_in_valid,
    input  wire       ts_in_sync,
    input  wire       ts_in_err,
    input  wire [7:0] ts_in_data,
    output wire       ts_out_clk,
    output wire       ts_out_valid,
    output wire       ts_out_sync,
    output wire [7:0] ts_out_data,
    input  wire       spi_sck,
    input  wire       spi_cs_n,
    input  wire       spi_mosi,
    output wire       spi_miso,
    output wire       irq
);

    localparam BIT_WINDOW = `TOULON_CORE_WINDOW;

    // clocks and resets
    wire clk_group0;
    wire clk_group1;
    wire clk_group2;
    wire clk_group3;
    wire clk_ts_in;
    wire clk_spi;
    wire clk_ts_out_launch;
    wire ts_out_tick;
    wire rst_chip_n;
    wire rst_core_n;
    wire rst_ts_in_chip_n;
    wire rst_ts_in_n;
    wire rst_spi_frame_n;
    wire soft_core_reset;
    wire soft_ts_in_reset;

    // registers
    wire        cfg_video_enable;
    wire        cfg_skip_enable;
    wire [12:0] cfg_video_pid;
    wire [4:0]  cfg_skip_distance;
    wire [8:0]  cfg_rate_ratio;
    wire [23:0] cfg_residual_level;
    wire [23:0] cfg_picture_level;
    wire [1:0]  cfg_backlog_margin;

    // streams
    wire        in_byte_valid;
    wire [7:0]  in_byte_data;
    wire        in_byte_first;
    wire        in_byte_last;
    wire        in_byte_err;
    wire        in_byte_abort;
    wire        es_rec_valid;
    wire        es_rec_ready;
    wire [1:0]  es_rec_tag;
    wire [7:0]  es_rec_data;
    wire        pass_byte_valid;
    wire [7:0]  pass_byte_data;
    wire        pass_byte_first;
    wire        pass_byte_pcr_only;
    wire        pass_byte_hold;
    wire [2:0]  pass_byte_tag;
    wire        drained;
    wire        drain_done;
    wire        es_out_valid;
    wire        es_out_ready;
    wire [1:0]  es_out_tag;
    wire [7:0]  es_out_data;

    // parser to decoder
    wire [BIT_WINDOW-1:0] bits_window;
    wire [6:0]  bits_fill;
    wire [6:0]  bits_data;
    wire        bits_more_ones;
    wire        bits_end;
    wire        bits_break;
    wire        bits_continues;
    wire [6:0]  bits_consume;
    wire        bits_mark;
    wire        bits_restore;
    wire        slice_start;
    wire        slice_intra;
    wire [3:0]  slice_num_ref_idx;
    wire [5:0]  slice_qp;
    wire [12:0] slice_first_mb;
    wire [6:0]  slice_width;
    wire [12:0] slice_size;
    wire        slice_done;
    wire        slice_error;
    wire        token_valid;
    wire        token_ready;
    wire [31:0] token_data;
    wire        token_last;
    wire        writer_busy;
    wire        parse_error;
    wire        picture_query;

    // decoder into the coefficient banks
    wire        dec_coef_valid;
    wire        dec_coef_ready;
    wire [31:0] dec_coef_data;
    wire        dec_coef_last;
    wire        decoder_bank;
    wire        encoder_bank;

    // predictor requests
    wire        mvreq_in_valid;
    wire        mvreq_in_done;
    wire [1:0]  mvreq_in_op;
    wire        mvreq_in_bank;
    wire [6:0]  mvreq_in_mb_x;
    wire [6:0]  mvreq_in_mb_y;
    wire [6:0]  mvreq_in_width;
    wire [12:0] mvreq_in_first_mb;
    wire        mvreq_in_intra;
    wire [1:0]  mvreq_in_x4;
    wire [1:0]  mvreq_in_y4;
    wire [2:0]  mvreq_in_w4;
    wire [2:0]  mvreq_in_h4;
    wire [1:0]  mvreq_in_shape;
    wire [4:0]  mvreq_in_ref_idx;
    wire [15:0] mvreq_in_mvd_x;
    wire [15:0] mvreq_in_mvd_y;
    wire        mvreq_out_valid;
    wire        mvreq_out_done;
    wire [1:0]  mvreq_out_op;
    wire        mvreq_out_bank;
    wire [6:0]  mvreq_out_mb_x;
    wire [6:0]  mvreq_out_mb_y;
    wire [6:0]  mvreq_out_width;
    wire [12:0] mvreq_out_first_mb;
    wire        mvreq_out_intra;
    wire [1:0]  mvreq_out_x4;
    wire [1:0]  mvreq_out_y4;
    wire [2:0]  mvreq_out_w4;
    wire [2:0]  mvreq_out_h4;
    wire [1:0]  mvreq_out_shape;
    wire [4:0]  mvreq_out_ref_idx;
    wire        mvreq_out_as_skip;
    wire        mvreq_out_skip_ok;
    wire [15:0] mvreq_out_pred_x;
    wire [15:0] mvreq_out_pred_y;
    wire [15:0] mvreq_out_out_mvd_x;
    wire [15:0] mvreq_out_out_mvd_y;

    // rate control
    wire        rc_update_valid;
    wire [15:0] rc_update_out_bits;
    wire [15:0] rc_update_in_bits;
    wire        rc_drop_valid;
    wire [15:0] rc_drop_bytes;
    wire        drop_residual;
    wire        drop_picture;
    wire [31:0] fullness;
    wire        encoder_idle;

    // events
    wire        evt_sync_error;
    wire        evt_input_overflow;
    wire        evt_input_packet;
    wire        evt_passed_packet;
    wire        evt_video_packet;
    wire        evt_continuity_error;
    wire        evt_demux_overflow;
    wire        evt_video_packet_out;
    wire        evt_output_overflow;
    wire        evt_skip_converted;
    wire        evt_skip_recoded;
    wire        evt_residual_dropped;
    wire        evt_picture_dropped;
    wire        evt_parse_error;
    wire        evt_es_overflow;
    wire        evt_backlog_pass;
    wire [12:0] event_pulse;

    // memories
    wire        es_enable;
    wire        es_write;
    wire [8:0]  es_address;
    wire [63:0] es_write_data;
    wire [63:0] es_read_data;
    wire        out_enable;
    wire        out_write;
    wire [8:0]  out_address;
    wire [63:0] out_write_data;
    wire [63:0] out_read_data;
    wire        mvi_enable;
    wire        mvi_write;
    wire [8:0]  mvi_address;
    wire [31:0] mvi_write_data;
    wire [31:0] mvi_read_data;
    wire        mvo_enable;
    wire        mvo_write;
    wire [8:0]  mvo_address;
    wire [31:0] mvo_write_data;
    wire [31:0] mvo_read_data;
    wire        coef0_enable;
    wire        coef0_write;
    wire [8:0]  coef0_address;
    wire [31:0] coef0_write_data;
    wire [31:0] coef0_read_data;
    wire        coef1_enable;
    wire        coef1_write;
    wire [8:0]  coef1_address;
    wire [31:0] coef1_write_data;
    wire [31:0] coef1_read_data;
    wire        nnzi_enable;
    wire        nnzi_write;
    wire [7:0]  nnzi_address;
    wire [47:0] nnzi_write_data;
    wire [47:0] nnzi_read_data;
    wire        nnzo_enable;
    wire        nnzo_write;
    wire [7:0]  nnzo_address;
    wire [47:0] nnzo_write_data;
    wire [47:0] nnzo_read_data;

    // scan
    (* keep *)
    wire        scan_select;
    wire [7:0]  ts_out_data_function;

    clock_reset u_clock_reset (
        .core_clk          (core_clk),
        .ts_in_clk         (ts_in_clk),
        .spi_sck           (spi_sck),
        .spi_cs_n          (spi_cs_n),
        .rst_n             (rst_n),
        .test_mode         (test_mode),
        .scan_en           (scan_en),
        .soft_core_reset   (soft_core_reset),
        .soft_ts_in_reset  (soft_ts_in_reset),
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

    // group 0
    ts_input u_ts_input (
        .clk                (clk_group0),
        .rst_n              (rst_core_n),
        .rst_chip_n         (rst_chip_n),
        .clk_ts_in          (clk_ts_in),
        .rst_ts_in_n        (rst_ts_in_n),
        .rst_ts_in_chip_n   (rst_ts_in_chip_n),
        .scan_en            (scan_en),
        .ts_in_valid        (ts_in_valid),
        .ts_in_sync         (ts_in_sync),
        .ts_in_err          (ts_in_err),
        .ts_in_data         (ts_in_data),
        .in_byte_valid      (in_byte_valid),
        .in_byte_data       (in_byte_data),
        .in_byte_first      (in_byte_first),
        .in_byte_last       (in_byte_last),
        .in_byte_err        (in_byte_err),
        .in_byte_abort      (in_byte_abort),
        .evt_sync_error     (evt_sync_error),
        .evt_input_overflow (evt_input_overflow)
    );

    ts_demux u_ts_demux (
        .clk                  (clk_group0),
        .rst_n                (rst_core_n),
        .scan_en              (scan_en),
        .in_byte_valid        (in_byte_valid),
        .in_byte_data         (in_byte_data),
        .in_byte_first        (in_byte_first),
        .in_byte_last         (in_byte_last),
        .in_byte_err          (in_byte_err),
        .in_byte_abort        (in_byte_abort),
        .cfg_video_pid        (cfg_video_pid),
        .cfg_video_enable     (cfg_video_enable),
        .drain_done           (drain_done),
        .es_rec_valid         (es_rec_valid),
        .es_rec_ready         (es_rec_ready),
        .es_rec_tag           (es_rec_tag),
        .es_rec_data          (es_rec_data),
        .pass_byte_valid      (pass_byte_valid),
        .pass_byte_data       (pass_byte_data),
        .pass_byte_first      (pass_byte_first),
        .pass_byte_pcr_only   (pass_byte_pcr_only),
        .pass_byte_hold       (pass_byte_hold),
        .pass_byte_tag        (pass_byte_tag),
        .evt_input_packet     (evt_input_packet),
        .evt_passed_packet    (evt_passed_packet),
        .evt_video_packet     (evt_video_packet),
        .evt_continuity_error (evt_continuity_error),
        .evt_demux_overflow   (evt_demux_overflow)
    );

    nal_parser #(
        .BIT_WINDOW (BIT_WINDOW)
    ) u_nal_parser (
        .clk                 (clk_group0),
        .clk_store_group1    (clk_group1),
        .clk_store_group2    (clk_group2),
        .clk_store_group3    (clk_group3),
        .rst_n               (rst_core_n),
        .scan_en             (scan_en),
        .es_rec_valid        (es_rec_valid),
        .es_rec_ready        (es_rec_ready),
        .es_rec_tag          (es_rec_tag),
        .es_rec_data         (es_rec_data),
        .es_enable           (es_enable),
        .es_write            (es_write),
        .es_address          (es_address),
        .es_write_data       (es_write_data),
        .es_read_data        (es_read_data),
        .drop_picture        (drop_picture),
        .idle                (encoder_idle),
        .picture_query       (picture_query),
        .rc_drop_valid       (rc_drop_valid),
        .rc_drop_bytes       (rc_drop_bytes),
        .evt_overflow        (evt_es_overflow),
        .evt_picture_dropped (evt_picture_dropped),
        .evt_backlog_pass    (evt_backlog_pass),
        .cfg_backlog_margin  (cfg_backlog_margin),
        .parse_error         (parse_error),
        .drained             (drained),
        .drain_done          (drain_done),
        .bits_window         (bits_window),
        .bits_fill           (bits_fill),
        .bits_data           (bits_data),
        .bits_more_ones      (bits_more_ones),
        .bits_end            (bits_end),
        .bits_break          (bits_break),
        .bits_continues      (bits_continues),
        .bits_consume        (bits_consume),
        .bits_mark           (bits_mark),
        .bits_restore        (bits_restore),
        .slice_start         (slice_start),
        .slice_intra         (slice_intra),
        .slice_num_ref_idx   (slice_num_ref_idx),
        .slice_qp            (slice_qp),
        .slice_first_mb      (slice_first_mb),
        .slice_width         (slice_width),
        .slice_size          (slice_size),
        .slice_done          (slice_done),
        .slice_error         (slice_error),
        .token_valid         (token_valid),
        .token_ready         (token_ready),
        .token_data          (token_data),
        .token_last          (token_last),
        .writer_busy         (writer_busy)
    );

    // group 1
    syntax_decoder #(
        .BIT_WINDOW (BIT_WINDOW)
    ) u_syntax_decoder (
        .clk               (clk_group1),
        .rst_n             (rst_core_n),
        .scan_en           (scan_en),
        .bits_window       (bits_window),
        .bits_fill         (bits_fill),
        .bits_data         (bits_data),
        .bits_more_ones    (bits_more_ones),
        .bits_end          (bits_end),
        .bits_break        (bits_break),
        .bits_continues    (bits_continues),
        .bits_consume      (bits_consume),
        .bits_mark         (bits_mark),
        .bits_restore      (bits_restore),
        .slice_start       (slice_start),
        .slice_intra       (slice_intra),
        .slice_num_ref_idx (slice_num_ref_idx),
        .slice_qp          (slice_qp),
        .slice_first_mb    (slice_first_mb),
        .slice_width       (slice_width),
        .slice_size        (slice_size),
        .slice_done        (slice_done),
        .slice_error       (slice_error),
        .token_valid       (token_valid),
        .token_ready       (token_ready),
        .token_data        (token_data),
        .token_last        (token_last),
        .writer_busy       (writer_busy),
        .parse_error       (parse_error),
        .dec_coef_valid    (dec_coef_valid),
        .dec_coef_ready    (dec_coef_ready),
        .dec_coef_data     (dec_coef_data),
        .dec_coef_last     (dec_coef_last),
        .dec_coef_bank     (decoder_bank),
        .nnzi_enable       (nnzi_enable),
        .nnzi_write        (nnzi_write),
        .nnzi_address      (nnzi_address),
        .nnzi_write_data   (nnzi_write_data),
        .nnzi_read_data    (nnzi_read_data),
        .mvreq_in_valid    (mvreq_in_valid),
        .mvreq_in_done     (mvreq_in_done),
        .mvreq_in_op       (mvreq_in_op),
        .mvreq_in_bank     (mvreq_in_bank),
        .mvreq_in_mb_x     (mvreq_in_mb_x),
        .mvreq_in_mb_y     (mvreq_in_mb_y),
        .mvreq_in_width    (mvreq_in_width),
        .mvreq_in_first_mb (mvreq_in_first_mb),
        .mvreq_in_intra    (mvreq_in_intra),
        .mvreq_in_x4       (mvreq_in_x4),
        .mvreq_in_y4       (mvreq_in_y4),
        .mvreq_in_w4       (mvreq_in_w4),
        .mvreq_in_h4       (mvreq_in_h4),
        .mvreq_in_shape    (mvreq_in_shape),
        .mvreq_in_ref_idx  (mvreq_in_ref_idx),
        .mvreq_in_mvd_x    (mvreq_in_mvd_x),
        .mvreq_in_mvd_y    (mvreq_in_mvd_y),
        .evt_parse_error   (evt_parse_error)
    );

    // group 2
    mv_predictor u_mv_predictor (
        .clk                 (clk_group2),
        .clk_store_bank1     (clk_group1),
        .rst_n               (rst_core_n),
        .scan_en             (scan_en),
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

    rate_control u_rate_control (
        .clk                (clk_group2),
        .rst_n              (rst_core_n),
        .scan_en            (scan_en),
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

    // counters in register order from 0x10
    assign event_pulse = {
        evt_backlog_pass,
        evt_input_overflow | evt_demux_overflow | evt_es_overflow | evt_output_overflow,
        evt_parse_error,
        evt_continuity_error,
        evt_sync_error,
        evt_residual_dropped,
        evt_skip_recoded,
        evt_skip_converted,
        evt_picture_dropped,
        evt_video_packet_out,
        evt_video_packet,
        evt_passed_packet,
        evt_input_packet
    };

    // group 1, for balance
    spi_regs u_spi_regs (
        .clk                (clk_group1),
        .rst_n              (rst_chip_n),
        .rst_core_n         (rst_core_n),
        .scan_en            (scan_en),
        .clk_spi            (clk_spi),
        .rst_spi_n          (rst_n),
        .rst_frame_n        (rst_spi_frame_n),
        .spi_mosi           (spi_mosi),
        .spi_miso           (spi_miso),
        .irq                (irq),
        .event_pulse        (event_pulse),
        .fullness           (fullness),
        .cfg_video_enable   (cfg_video_enable),
        .cfg_skip_enable    (cfg_skip_enable),
        .cfg_video_pid      (cfg_video_pid),
        .cfg_skip_distance  (cfg_skip_distance),
        .cfg_rate_ratio     (cfg_rate_ratio),
        .cfg_residual_level (cfg_residual_level),
        .cfg_picture_level  (cfg_picture_level),
        .cfg_backlog_margin (cfg_backlog_margin),
        .soft_core_reset    (soft_core_reset),
        .soft_ts_in_reset   (soft_ts_in_reset)
    );

    // group 3
    cavlc_encoder u_cavlc_encoder (
        .clk                  (clk_group3),
        .rst_n                (rst_core_n),
        .scan_en              (scan_en),
        .cfg_skip_enable      (cfg_skip_enable),
        .dec_coef_valid       (dec_coef_valid),
        .dec_coef_ready       (dec_coef_ready),
        .dec_coef_data        (dec_coef_data),
        .dec_coef_last        (dec_coef_last),
        .dec_coef_head        (1'b0),
        .dec_coef_bank        (encoder_bank),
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
        .idle                 (encoder_idle),
        .evt_skip_converted   (evt_skip_converted),
        .evt_skip_recoded     (evt_skip_recoded),
        .evt_residual_dropped (evt_residual_dropped)
    );

    ts_packetizer u_ts_packetizer (
        .clk                  (clk_group3),
        .rst_n                (rst_core_n),
        .rst_chip_n           (rst_chip_n),
        .scan_en              (scan_en),
        .clk_ts_out_launch    (clk_ts_out_launch),
        .ts_out_tick          (ts_out_tick),
        .cfg_video_pid        (cfg_video_pid),
        .pass_byte_valid      (pass_byte_valid),
        .pass_byte_data       (pass_byte_data),
        .pass_byte_first      (pass_byte_first),
        .pass_byte_pcr_only   (pass_byte_pcr_only),
        .pass_byte_hold       (pass_byte_hold),
        .pass_byte_tag        (pass_byte_tag),
        .drained              (drained),
        .drain_done           (drain_done),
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
        .ts_out_data          (ts_out_data_function),
        .evt_video_packet_out (evt_video_packet_out),
        .evt_output_overflow  (evt_output_overflow)
    );

    // memories, each on its owner's group clock
    sram_512x64 u_es_in (
        .clk        (clk_group0),
        .enable     (es_enable),
        .write      (es_write),
        .address    (es_address),
        .write_data (es_write_data),
        .read_data  (es_read_data)
    );

    sram_512x64 u_out_buf (
        .clk        (clk_group3),
        .enable     (out_enable),
        .write      (out_write),
        .address    (out_address),
        .write_data (out_write_data),
        .read_data  (out_read_data)
    );

    sram_512x32 u_mv_in (
        .clk        (clk_group2),
        .enable     (mvi_enable),
        .write      (mvi_write),
        .address    (mvi_address),
        .write_data (mvi_write_data),
        .read_data  (mvi_read_data)
    );

    sram_512x32 u_mv_out (
        .clk        (clk_group2),
        .enable     (mvo_enable),
        .write      (mvo_write),
        .address    (mvo_address),
        .write_data (mvo_write_data),
        .read_data  (mvo_read_data)
    );

    sram_512x32 u_coef0 (
        .clk        (clk_group3),
        .enable     (coef0_enable),
        .write      (coef0_write),
        .address    (coef0_address),
        .write_data (coef0_write_data),
        .read_data  (coef0_read_data)
    );

    sram_512x32 u_coef1 (
        .clk        (clk_group3),
        .enable     (coef1_enable),
        .write      (coef1_write),
        .address    (coef1_address),
        .write_data (coef1_write_data),
        .read_data  (coef1_read_data)
    );

    sram_256x48 u_nnz_in (
        .clk        (clk_group1),
        .enable     (nnzi_enable),
        .write      (nnzi_write),
        .address    (nnzi_address),
        .write_data (nnzi_write_data),
        .read_data  (nnzi_read_data)
    );

    sram_256x48 u_nnz_out (
        .clk        (clk_group3),
        .enable     (nnzo_enable),
        .write      (nnzo_write),
        .address    (nnzo_address),
        .write_data (nnzo_write_data),
        .read_data  (nnzo_read_data)
    );

    // scan outputs share the ts output pads in shift
    assign scan_select = test_mode & scan_en;

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin : g_scan_output
            scan_output u_scan_output (
                .function_data (ts_out_data_function[bit_index]),
                .select        (scan_select),
                .data_out      (ts_out_data[bit_index])
            );
        end
    endgenerate

endmodule
