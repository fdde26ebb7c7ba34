`timescale 1ns/1ps

module front_tb;

  parameter int BIT_WINDOW = 48;

  // model traces and run options
  string dump;
  string token_file;
  int    token_handle;
  int    record_gap;
  int    bank_delay;
  int    request_delay;
  int    quiet_limit;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #4.1665 clk = ~clk;

  // parser and decoder
  logic                  es_rec_valid;
  logic                  es_rec_ready;
  logic [1:0]            es_rec_tag;
  logic [7:0]            es_rec_data;
  logic                  es_enable;
  logic                  es_write;
  logic [8:0]            es_address;
  logic [63:0]           es_write_data;
  logic [63:0]           es_read_data;
  logic                  drop_picture;
  logic                  idle;
  logic                  picture_query;
  logic                  rc_drop_valid;
  logic [15:0]           rc_drop_bytes;
  logic                  evt_overflow;
  logic                  evt_picture_dropped;
  logic                  parse_error;
  logic [BIT_WINDOW-1:0] bits_window;
  logic [6:0]            bits_fill;
  logic [6:0]            bits_data;
  logic                  bits_more_ones;
  logic                  bits_end;
  logic                  bits_break;
  logic                  bits_continues;
  logic [6:0]            bits_consume;
  logic                  bits_mark;
  logic                  bits_restore;
  logic                  slice_start;
  logic                  slice_intra;
  logic [3:0]            slice_num_ref_idx;
  logic [5:0]            slice_qp;
  logic [12:0]           slice_first_mb;
  logic [6:0]            slice_width;
  logic [12:0]           slice_size;
  logic                  slice_done;
  logic                  slice_error;
  logic                  token_valid;
  logic                  token_ready;
  logic [31:0]           token_data;
  logic                  token_last;
  logic                  writer_busy;
  logic                  dec_coef_valid;
  logic                  dec_coef_ready;
  logic [31:0]           dec_coef_data;
  logic                  dec_coef_last;
  logic                  dec_coef_bank;
  logic                  nnzi_enable;
  logic                  nnzi_write;
  logic [7:0]            nnzi_address;
  logic [47:0]           nnzi_write_data;
  logic [47:0]           nnzi_read_data;
  logic                  mvreq_in_valid;
  logic                  mvreq_in_done;
  logic [1:0]            mvreq_in_op;
  logic                  mvreq_in_bank;
  logic [6:0]            mvreq_in_mb_x;
  logic [6:0]            mvreq_in_mb_y;
  logic [6:0]            mvreq_in_width;
  logic [12:0]           mvreq_in_first_mb;
  logic                  mvreq_in_intra;
  logic [1:0]            mvreq_in_x4;
  logic [1:0]            mvreq_in_y4;
  logic [2:0]            mvreq_in_w4;
  logic [2:0]            mvreq_in_h4;
  logic [1:0]            mvreq_in_shape;
  logic [4:0]            mvreq_in_ref_idx;
  logic [15:0]           mvreq_in_mvd_x;
  logic [15:0]           mvreq_in_mvd_y;
  logic                  evt_parse_error;

  nal_parser #(.BIT_WINDOW(BIT_WINDOW)) u_parser (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (1'b0),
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
    .idle                (idle),
    .picture_query       (picture_query),
    .rc_drop_valid       (rc_drop_valid),
    .rc_drop_bytes       (rc_drop_bytes),
    .evt_overflow        (evt_overflow),
    .evt_picture_dropped (evt_picture_dropped),
    .parse_error         (parse_error),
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

  syntax_decoder #(.BIT_WINDOW(BIT_WINDOW)) u_decoder (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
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
    .dec_coef_bank     (dec_coef_bank),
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

  // single-port memories with one cycle of read latency, as the macros
  logic [63:0] es_memory [0:511];
  logic [47:0] nnz_memory [0:255];

  always_ff @(posedge clk) begin
    if (es_enable) begin
      if (es_write) es_memory[es_address] <= es_write_data;
      else es_read_data <= es_memory[es_address];
    end
    if (nnzi_enable) begin
      if (nnzi_write) nnz_memory[nnzi_address] <= nnzi_write_data;
      else nnzi_read_data <= nnz_memory[nnzi_address];
    end
  end

  // expected traces
  logic [31:0]  expected_tokens [$];
  logic [87:0]  expected_requests [$];
  logic [67:0]  rate_trace [$];
  logic [11:0]  records [$];
  int           expected_units_start [$];
  int           expected_units_bank [$];
  int           expected_drops [$];
  int           expected_decisions [$];
  int           expected_parse_errors;
  int           expected_pictures_dropped;

  task automatic read_hex(input string path, input int width, output logic [87:0] values [$]);
    int     handle;
    string  line;
    logic [87:0] value;
    values = {};
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("FAIL cannot open %s", path);
      $finish;
    end
    while (!$feof(handle)) begin
      line = "";
      void'($fgets(line, handle));
      if (line.len() == 0 || line.substr(0, 1) == "//") continue;
      if ($sscanf(line, "%h", value) == 1) values.push_back(value);
    end
    $fclose(handle);
  endtask

  task automatic read_counters(input string path);
    int    handle;
    string line;
    string name;
    int    address;
    int    value;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("FAIL cannot open %s", path);
      $finish;
    end
    while (!$feof(handle)) begin
      line = "";
      void'($fgets(line, handle));
      if ($sscanf(line, " 0x%h %s %d", address, name, value) == 3) begin
        if (name == "parse_errors") expected_parse_errors = value;
        if (name == "pictures_dropped") expected_pictures_dropped = value;
      end
    end
    $fclose(handle);
  endtask

  // encoder stand-in: a unit fills a bank, which empties a while later
  logic [1:0] bank_full;
  int         bank_timer [2];
  int         busy_cycles;
  logic [31:0] unit_tokens [$];
  int         unit_number;
  int         token_failures;
  int         token_checked;
  int         mb_units;
  longint     first_mb_cycle;
  longint     last_mb_cycle;
  longint     row_mb_cycle;
  longint     cycle;

  assign dec_coef_ready = !bank_full[dec_coef_bank];
  assign idle = (bank_full == 2'b00) && (busy_cycles == 0);

  task automatic check_unit(input logic bank);
    int start;
    int length;
    if (unit_number >= expected_units_start.size()) begin
      if (unit_number == expected_units_start.size())
        $display("note: units after the last one of the model (the model keeps its last NAL unit)");
      unit_number++;
      return;
    end
    start = expected_units_start[unit_number];
    length = (unit_number + 1 < expected_units_start.size())
             ? expected_units_start[unit_number + 1] - start - 1
             : expected_tokens.size() - start;
    if (bank !== expected_units_bank[unit_number][0]) begin
      $display("FAIL unit %0d bank %0d, model %0d", unit_number, bank, expected_units_bank[unit_number]);
      token_failures++;
    end
    if (unit_tokens.size() != length) begin
      $display("FAIL unit %0d has %0d tokens, model %0d", unit_number, unit_tokens.size(), length);
      token_failures++;
    end
    for (int index = 0; index < unit_tokens.size() && index < length; index++) begin
      if (unit_tokens[index] !== expected_tokens[start + index]) begin
        $display("FAIL unit %0d token %0d: %08h, model %08h", unit_number, index, unit_tokens[index],
                 expected_tokens[start + index]);
        token_failures++;
        break;
      end
    end
    if (unit_tokens.size() > 0 && unit_tokens[0][31:28] == 4'd8) begin
      if (mb_units == 0) first_mb_cycle = cycle;
      if (mb_units == 80) row_mb_cycle = cycle;
      last_mb_cycle = cycle;
      mb_units++;
    end
    token_checked++;
    unit_number++;
  endtask

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_full <= 2'b00;
      bank_timer[0] <= 0;
      bank_timer[1] <= 0;
      busy_cycles <= 0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (bank_full[bank]) begin
          if (bank_timer[bank] > 0) bank_timer[bank] <= bank_timer[bank] - 1;
          else if (bank == 0 || !bank_full[0] || bank_timer[0] > 0) begin
            bank_full[bank] <= 1'b0;
            busy_cycles <= 3;
          end
        end
      end
      if (busy_cycles > 0 && bank_full == 2'b00) busy_cycles <= busy_cycles - 1;
      if (dec_coef_valid && dec_coef_ready) begin
        unit_tokens.push_back(dec_coef_data);
        if (token_handle != 0) begin
          if (unit_tokens.size() == 1) $fdisplay(token_handle, "%08h", 32'hF000_0000 | unit_number);
          $fdisplay(token_handle, "%08h", dec_coef_data);
        end
        if (dec_coef_last) begin
          check_unit(dec_coef_bank);
          unit_tokens = {};
          bank_full[dec_coef_bank] <= 1'b1;
          bank_timer[dec_coef_bank] <= bank_delay;
        end
      end
    end
  end

  // predictor stand-in: done a few cycles after each request
  int request_timer;
  int request_number;
  int request_failures;

  always_ff @(posedge clk) begin
    mvreq_in_done <= 1'b0;
    if (!rst_n) begin
      request_timer <= 0;
    end else if (mvreq_in_valid && !mvreq_in_done) begin
      if (request_timer < request_delay) begin
        request_timer <= request_timer + 1;
      end else begin
        logic [87:0] word;
        request_timer <= 0;
        mvreq_in_done <= 1'b1;
        word = {1'b0, mvreq_in_mvd_y, mvreq_in_mvd_x, mvreq_in_ref_idx, mvreq_in_shape, mvreq_in_h4,
                mvreq_in_w4, mvreq_in_y4, mvreq_in_x4, mvreq_in_intra, mvreq_in_first_mb,
                mvreq_in_width, mvreq_in_mb_y, mvreq_in_mb_x, mvreq_in_bank, mvreq_in_op};
        if (request_number < expected_requests.size()) begin
          if (word !== expected_requests[request_number]) begin
            $display("FAIL request %0d: %022h, model %022h", request_number, word,
                     expected_requests[request_number]);
            request_failures++;
          end
        end
        request_number++;
      end
    end
  end

  // rate control stand-in: the model's decisions in order
  int decision_number;
  int drop_number;
  int rate_failures;
  int parse_errors;
  int pictures_dropped;
  int overflows;

  assign drop_picture = (decision_number < expected_decisions.size())
                        ? expected_decisions[decision_number][0] : 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (picture_query) begin
        if (decision_number >= expected_decisions.size()) begin
          $display("FAIL drop decision %0d asked, the model has %0d", decision_number,
                   expected_decisions.size());
          rate_failures++;
        end
        decision_number <= decision_number + 1;
      end
      if (rc_drop_valid) begin
        if (drop_number < expected_drops.size() && rc_drop_bytes != expected_drops[drop_number]) begin
          $display("FAIL rc_drop %0d of %0d bytes, model %0d", drop_number, rc_drop_bytes,
                   expected_drops[drop_number]);
          rate_failures++;
        end
        drop_number <= drop_number + 1;
      end
      if (evt_parse_error) parse_errors <= parse_errors + 1;
      if (evt_picture_dropped) pictures_dropped <= pictures_dropped + 1;
      if (evt_overflow) overflows <= overflows + 1;
    end
  end

  // input records
  int record_index;
  int gap_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      es_rec_valid <= 1'b0;
      record_index <= 0;
      gap_count <= 0;
    end else begin
      if (es_rec_valid && es_rec_ready) begin
        es_rec_valid <= 1'b0;
        record_index <= record_index + 1;
        gap_count <= record_gap;
      end else if (!es_rec_valid && record_index < records.size()) begin
        if (gap_count > 0) begin
          gap_count <= gap_count - 1;
        end else begin
          es_rec_valid <= 1'b1;
          es_rec_tag <= records[record_index][9:8];
          es_rec_data <= records[record_index][7:0];
        end
      end
    end
  end

  // optional trace of the parser's walk
  bit trace_walk;
  always_ff @(posedge clk) begin
    if (trace_walk && rst_n) begin
      if (u_parser.register_now)
        $display("%0d register header at word %0d", cycle, u_parser.register_position);
      if (u_parser.state == 7'd3 && !u_parser.header_failed)
        $display("%0d look nal type %0d first %0h au_open %0d state %0d open_new %0d pending %0d/%0d",
                 cycle, u_parser.nal_type, u_parser.nal_first, u_parser.au_open, u_parser.au_state,
                 u_parser.open_new, u_parser.pending_valid, u_parser.pending_position);
      if (u_parser.state == 7'd7)
        $display("%0d commit au %0h state %0d attached %0d/%0d", cycle, u_parser.au_first,
                 u_parser.au_state, u_parser.attached_valid, u_parser.attached_position);
      if (picture_query) $display("%0d picture decision %0d", cycle, drop_picture);
    end
  end

  // activity watch for the end of the run
  int quiet;
  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (es_rec_valid || dec_coef_valid || mvreq_in_valid || token_valid || rc_drop_valid)
      quiet <= 0;
    else
      quiet <= quiet + 1;
  end

  initial begin
    logic [87:0] values [$];
    int failures;
    int index;

    if (!$value$plusargs("dump=%s", dump)) begin
      $display("FAIL no +dump=DIRECTORY");
      $finish;
    end
    if (!$value$plusargs("gap=%d", record_gap)) record_gap = 3;
    if (!$value$plusargs("bank_delay=%d", bank_delay)) bank_delay = 24;
    if (!$value$plusargs("request_delay=%d", request_delay)) request_delay = 3;
    if (!$value$plusargs("quiet=%d", quiet_limit)) quiet_limit = 40000;
    token_handle = 0;
    trace_walk = $test$plusargs("trace");
    if ($value$plusargs("tokens=%s", token_file)) token_handle = $fopen(token_file, "w");

    read_hex({dump, "/es_rec.hex"}, 12, values);
    foreach (values[i]) records.push_back(values[i][11:0]);
    read_hex({dump, "/tokens.hex"}, 32, values);
    foreach (values[i]) begin
      if (values[i][31:28] == 4'hF) begin
        expected_units_start.push_back(expected_tokens.size() + 1);
        expected_units_bank.push_back(values[i][24]);
      end
      expected_tokens.push_back(values[i][31:0]);
    end
    read_hex({dump, "/mvi.hex"}, 88, values);
    for (int i = 0; i < values.size(); i += 2) expected_requests.push_back(values[i]);
    read_hex({dump, "/rc.hex"}, 68, values);
    foreach (values[i]) begin
      if (values[i][67:64] == 4'd2) expected_drops.push_back(values[i][15:0]);
      if (values[i][67:64] == 4'd4) expected_decisions.push_back(values[i][0]);
    end
    expected_parse_errors = -1;
    expected_pictures_dropped = -1;
    read_counters({dump, "/counters.txt"});

    cycle = 0;
    quiet = 0;
    repeat (5) @(posedge clk);
    rst_n = 1'b1;

    wait (record_index >= records.size());
    wait (quiet >= quiet_limit);

    failures = token_failures + request_failures + rate_failures;
    if (unit_number < expected_units_start.size()) begin
      $display("FAIL %0d of %0d model units written", unit_number, expected_units_start.size());
      failures++;
    end
    if (request_number < expected_requests.size()) begin
      $display("FAIL %0d of %0d model requests made", request_number, expected_requests.size());
      failures++;
    end
    if (decision_number < expected_decisions.size()) begin
      $display("FAIL %0d of %0d drop decisions asked", decision_number, expected_decisions.size());
      failures++;
    end
    if (drop_number < expected_drops.size()) begin
      $display("FAIL %0d of %0d rc_drop pieces sent", drop_number, expected_drops.size());
      failures++;
    end
    if (parse_errors != expected_parse_errors) begin
      $display("FAIL %0d parse errors counted, model %0d", parse_errors, expected_parse_errors);
      failures++;
    end
    if (pictures_dropped != expected_pictures_dropped) begin
      $display("FAIL %0d pictures dropped, model %0d", pictures_dropped, expected_pictures_dropped);
      failures++;
    end
    if (overflows != 0) begin
      $display("FAIL %0d input FIFO overflows; the model has none", overflows);
      failures++;
    end
    $display("units %0d of %0d, requests %0d of %0d, decisions %0d, rc_drop %0d, parse errors %0d",
             unit_number, expected_units_start.size(), request_number, expected_requests.size(),
             decision_number, drop_number, parse_errors);
    if (mb_units > 1)
      $display("macroblock units %0d, cycles per macroblock unit %0d", mb_units,
               (last_mb_cycle - first_mb_cycle) / (mb_units - 1));
    if (mb_units > 80)
      $display("first 80 macroblock units: %0d cycles per unit", (row_mb_cycle - first_mb_cycle) / 80);
    $display("RESULT %s window %0d: %s", dump, BIT_WINDOW, failures == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
