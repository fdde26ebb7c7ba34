  // a fault named by its test is shown even after the report limit
  task automatic fault(input string text);
    if (shown >= 60)
      $display("%10.3f us  %s", $realtime / 1000.0, text);
    fail(text);
  endtask

  function automatic logic [31:0] expected_status(input logic [6:0] number);
    for (int i = 0; i < status_count; i++)
      if (status_file[i][38:32] == number)
        return status_file[i][31:0];
    return 32'hFFFF_FFFF;
  endfunction

  // every second unit loses its last packet, which starts inside the
  // suffix of a long code, so each loss must cost one parse error and no
  // more
  task automatic output_break_resync;
    logic [31:0] parse_errors;
    logic [31:0] expected;
    run_case("output_break_resync", 3);
    read_register(REG_COUNTERS + 7'(COUNT_PARSE_ERRORS), parse_errors);
    expected = expected_status(REG_COUNTERS + 7'(COUNT_PARSE_ERRORS));
    if (parse_errors > expected)
      fault($sformatf("output_break_resync: %0d parse errors for %0d lost packets, so %0d slices after a loss were read from inside a code",
                     parse_errors, expected, parse_errors - expected));
    $display("output_break_resync: %0d parse errors, %0d expected", parse_errors, expected);
  endtask

  task automatic output_far_slice;
    logic [31:0] parse_errors;
    run_case("output_far_slice", 0);
    read_register(REG_COUNTERS + 7'(COUNT_PARSE_ERRORS), parse_errors);
    if (parse_errors != 0 || video_seen != expected_video.size())
      fault($sformatf("output_far_slice: %0d parse errors and %0d of %0d video packets, slices from first_mb 8,112 on were not re-encoded whole",
                     parse_errors, video_seen, expected_video.size()));
  endtask

  // video_enable off and on again

  logic [31:0] control_file [MAX_LINES];

  task automatic play_packets(input int first, input int last, input int gap_percent);
    int packet = -1;
    source.start();
    for (int i = 0; i < beat_count; i++) begin
      if (beat_file[i][8])
        packet++;
      if (packet >= last)
        break;
      if (packet < first)
        continue;
      if (gap_percent > 0 && random_below(random_state, 100) < gap_percent)
        source.idle(1 + random_below(random_state, 3));
      source.send_beat(beat_file[i][9:0]);
    end
    source.idle(1);
  endtask

  // rebuilt packets are matched against the video list and the rest
  // against the passed list, which holds the video PID's packets sent
  // while video_enable was 0
  task automatic check_switched_outputs(input int ahead, input int seen_off);
    int next_pass = 0;
    int next_video = 0;
    int first_unchanged = -1;
    int last_ahead = -1;
    int rebuilt_off = 0;
    for (int n = 0; n < monitor.packets.size(); n++) begin
      packet_t packet;
      packet = monitor.packets[n];
      if (next_video < expected_video.size() && same_packet(packet, expected_video[next_video], '0)) begin
        if (next_video == ahead - 1)
          last_ahead = n;
        if (n < seen_off)
          rebuilt_off++;
        next_video++;
      end
      else if (next_pass < expected_pass.size() && same_packet(packet, expected_pass[next_pass], pass_mask[next_pass])) begin
        if (pid_of(packet) == video_pid && first_unchanged < 0)
          first_unchanged = n;
        next_pass++;
      end
      else if (pid_of(packet) == video_pid && next_video < expected_video.size()
               && !(next_pass < expected_pass.size() && pid_of(expected_pass[next_pass]) == video_pid)) begin
        report_difference("video", next_video, packet, expected_video[next_video], '0);
        next_video++;
      end
      else if (next_pass < expected_pass.size()) begin
        report_difference("passed", next_pass, packet, expected_pass[next_pass], pass_mask[next_pass]);
        next_pass++;
      end
      else
        fail($sformatf("output packet %0d (PID 0x%03x) not expected", n, pid_of(packet)));
    end
    if (next_video < expected_video.size())
      fail($sformatf("video packets from %0d on missing (%0d expected)", next_video, expected_video.size()));
    if (next_pass < expected_pass.size())
      fail($sformatf("passed packets from %0d on missing (%0d expected)", next_pass, expected_pass.size()));

    if (rebuilt_off != ahead)
      fault($sformatf("%s: %0d of the %0d video packets with input from before video_enable went off had left while it stayed off",
                     case_name, rebuilt_off, ahead));
    if (last_ahead >= 0 && first_unchanged >= 0 && last_ahead > first_unchanged)
      fault($sformatf("%s: video packet %0d, the last rebuilt before video_enable went off, left as output packet %0d, behind the unchanged packet %0d of PID 0x%03x",
                     case_name, ahead - 1, last_ahead, first_unchanged, video_pid));
    $display("%s: %0d passed and %0d video packets out, %0d of %0d rebuilt packets out while video was off, first unchanged video PID packet at %0d",
             case_name, next_pass, next_video, rebuilt_off, ahead, first_unchanged);
  endtask

  task automatic output_video_off;
    int played = 0;
    int ahead = -1;
    int seen_off = 0;
    load_case("output_video_off");
    for (int i = 0; i < MAX_LINES; i++)
      control_file[i] = 32'hFFFF_FFFF;
    $readmemh({cases_root, "output_video_off/control.hex"}, control_file);
    chip_reset(200.0);
    for (int i = 0; i < COUNTERS; i++)
      counter_base[i] = 32'h0;
    apply_case_registers();

    // each write waits for the video path to go quiet, so that only the
    // open packet is held when video_enable goes off
    for (int i = 0; control_file[i] !== 32'hFFFF_FFFF; i += 3) begin
      play_packets(played, int'(control_file[i]), 3);
      played = int'(control_file[i]);
      wait_for_output(1 << 30, 100.0e3, 0.0);
      if (control_file[i + 1][0])
        seen_off = monitor.packets.size();
      else
        ahead = int'(control_file[i + 2]);
      write_register(REG_CONTROL, control_file[i + 1]);
    end
    play_packets(played, 1 << 30, 3);
    wait_for_output(expected_pass.size() + expected_video.size(), 1.0e6, 20.0e3);

    if (ahead < 0)
      fail("output_video_off: control.hex holds no write that clears video_enable");
    check_switched_outputs(ahead, seen_off);
    check_status();
  endtask

  // core soft resets with the last spi_sck rise at twelve phases of
  // ts_out_clk, each while a passed packet leaves, with the launch checks
  // of the monitor kept on
  task automatic output_soft_reset;
    int bad_resets = 0;
    chip_reset(100.0);
    write_register(REG_CONTROL, CONTROL_SKIP_ENABLE);
    sent.delete();
    sent_first.delete();
    sent_last.delete();
    sent_override.delete();
    window_kind.delete();
    window_start.delete();
    window_stop.delete();
    traffic_stop = 1'b0;
    monitor.launch_kept = 1'b1;
    fork
      begin
        source.start();
        while (!traffic_stop)
          send_traffic_packet(0, -1);
        source.idle(1);
      end
    join_none

    for (int phase = 0; phase < 12; phase++) begin
      int errors_before;
      realtime start;
      realtime offset;
      offset = 0.37 + phase * core_period / 3.0;
      wait (monitor.count == 20 && pin_ts_out_valid === 1'b1);
      errors_before = monitor.kept_errors;
      monitor.excused = 1'b1;
      spi.hold_last = 1'b1;
      fork
        begin
          wait (spi.holding);
          @(posedge pin_ts_out_clk);
          #(offset);
          spi.hold_last = 1'b0;
        end
      join_none
      write_register(REG_CONTROL, CONTROL_SKIP_ENABLE | CONTROL_CORE_RESET);
      start = spi.last_rise;
      monitor.must_idle = 1'b1;
      write_register(REG_CONTROL, CONTROL_SKIP_ENABLE);
      monitor.must_idle = 1'b0;
      window_kind.push_back(1);
      window_start.push_back(start);
      window_stop.push_back(spi.last_rise);
      #2000;
      monitor.excused = 1'b0;
      wait_for_output(monitor.packets.size() + 3, 30.0e3, 0.0);
      if (monitor.kept_errors != errors_before) begin
        bad_resets++;
        $display("output_soft_reset: reset %0d, last spi_sck rise %.3f ns after a ts_out_clk rise, moved the outputs off their launch edge",
                 phase, offset);
      end
    end
    traffic_stop = 1'b1;
    wait_for_output(1 << 30, 30.0e3, 0.0);
    monitor.launch_kept = 1'b0;
    case_name = "core soft resets at spread phases";
    classify_traffic();
    check_outputs();
    if (bad_resets > 0)
      fault($sformatf("output_soft_reset: %0d of 12 core soft resets changed ts_out_valid, ts_out_sync or ts_out_data off the launch edge of ts_out_clk",
                     bad_resets));
  endtask

  task automatic output_test(input string name, output bit found);
    found = 1'b1;
    case (name)
      "output_break_resync": output_break_resync();
      "output_far_slice": output_far_slice();
      "output_video_off": output_video_off();
      "output_soft_reset": output_soft_reset();
      default: found = 1'b0;
    endcase
  endtask
