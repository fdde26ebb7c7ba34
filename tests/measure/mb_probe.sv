// Measurement harness, not part of the sign-off bench: the chip bench with a
// probe on the encoder that writes one line per macroblock when its output
// vectors are committed (the END request to the output side of the
// predictor): core cycle, address, and kind. Kinds: K input P_Skip kept,
// R input P_Skip re-coded as P_L0_16x16, c coded macroblock converted to
// P_Skip, C coded macroblock written coded. Lines starting "# slice" give
// each slice start of the parser with the words held in u_es_in that the
// backlog test saw, and "# fifo" the most words written since the last such
// line and every overflow. The backlog flag is registered from the words
// held one cycle ahead of the slice check, which is the value given.
module mb_probe_top;
  toulon_chip_tb tb ();

  string log_name = "mb_probe.log";
  int log_file;
  longint cycle = 0;
  bit was_end = 1'b0;
  logic [6:0] parser_state = 7'd0;
  logic [9:0] held_now = 10'd0;
  logic [9:0] held_before = 10'd0;
  int peak = 0;

  initial begin
    void'($value$plusargs("probe_log=%s", log_name));
    log_file = $fopen(log_name, "w");
    $fdisplay(log_file, "# cycle mb_y mb_x kind");
  end

  always @(posedge tb.core_clk) begin
    bit is_end;
    int written;
    cycle <= cycle + 1;
    is_end = tb.dut.u_core.u_cavlc_encoder.mvreq_out_valid && tb.dut.u_core.u_cavlc_encoder.mvreq_out_op == 2'd3;
    if (is_end && !was_end)
      $fdisplay(log_file, "%0d %0d %0d %s", cycle, tb.dut.u_core.u_cavlc_encoder.mvreq_out_mb_y,
                tb.dut.u_core.u_cavlc_encoder.mvreq_out_mb_x,
                tb.dut.u_core.u_cavlc_encoder.mb_input_skip
                  ? (tb.dut.u_core.u_cavlc_encoder.mb_out_skip ? "K" : "R")
                  : (tb.dut.u_core.u_cavlc_encoder.mb_out_skip ? "c" : "C"));
    if (tb.dut.u_core.u_cavlc_encoder.rc_update_valid)
      $fdisplay(log_file, "# rate %0d out %0d in %0d", cycle, tb.dut.u_core.u_cavlc_encoder.rc_update_out_bits,
                tb.dut.u_core.u_cavlc_encoder.rc_update_in_bits);
    was_end <= is_end;

    // slice starts: the state after S_SLICE_CHECK with a decided unit
    written = int'(10'(tb.dut.u_core.u_nal_parser.u_writer.next_position - tb.dut.u_core.u_nal_parser.release_position));
    if (written > peak)
      peak = written;
    if (tb.dut.u_core.u_nal_parser.u_writer.evt_overflow)
      $fdisplay(log_file, "# fifo %0d %.3f us overflow, %0d words written", cycle, $realtime / 1000.0, written);
    if (parser_state == 7'd5 && (tb.dut.u_core.u_nal_parser.state == 7'd15 || tb.dut.u_core.u_nal_parser.state == 7'd10)
        && tb.dut.u_core.u_nal_parser.reencode) begin
      $fdisplay(log_file, "# fifo %0d %.3f us peak %0d words written", cycle, $realtime / 1000.0, peak);
      $fdisplay(log_file, "# slice %0d %.3f us first_mb %0d held %0d %s", cycle, $realtime / 1000.0,
                tb.dut.u_core.u_nal_parser.first_mb, held_before,
                tb.dut.u_core.u_nal_parser.state == 7'd15 ? "re-encoded" : "passed");
      peak = written;
    end
    parser_state <= tb.dut.u_core.u_nal_parser.state;
    held_now <= tb.dut.u_core.u_nal_parser.occupancy;
    held_before <= held_now;
  end

  final
    $fdisplay(log_file, "# fifo %0d %.3f us peak %0d words written", cycle, $realtime / 1000.0, peak);
endmodule
