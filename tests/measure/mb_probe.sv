// Measurement harness, not part of the sign-off bench: the chip bench with a
// probe on the encoder that writes one line per macroblock when its output
// vectors are committed (the END request to the output side of the
// predictor): core cycle, address, and kind. Kinds: K input P_Skip kept,
// R input P_Skip re-coded as P_L0_16x16, c coded macroblock converted to
// P_Skip, C coded macroblock written coded.
module mb_probe_top;
  toulon_chip_tb tb ();

  string log_name = "mb_probe.log";
  int log_file;
  longint cycle = 0;
  bit was_end = 1'b0;

  initial begin
    void'($value$plusargs("probe_log=%s", log_name));
    log_file = $fopen(log_name, "w");
    $fdisplay(log_file, "# cycle mb_y mb_x kind");
  end

  always @(posedge tb.core_clk) begin
    bit is_end;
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
  end
endmodule
