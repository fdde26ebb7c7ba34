  // PES headers inside an access unit, and long zero runs

  task automatic parser_split_picture;
    watchdog_ns += 12.0e6;
    parser_run("split_picture", 0);
  endtask

  task automatic parser_pes_zeros;
    watchdog_ns += 2.0e6;
    parser_run("pes_zeros", 0);
  endtask

  // Each case moves the watchdog on by its own input time and drain,
  // because the two cases together take about 58 ms.
  task automatic timed_parser_run(input string name);
    realtime spacing;
    realtime limit;
    load_case(name);
    spacing = packet_spacing > 0.0 ? packet_spacing : PACKET_BYTES * TS_BYTE_NS;
    limit = $realtime + real'(beat_count / PACKET_BYTES) * spacing + 3.0e6;
    if (limit > watchdog_ns)
      watchdog_ns = limit;
    $display("%10.3f us  %s: %0d packets, watchdog at %.0f us", $realtime / 1000.0, name,
             beat_count / PACKET_BYTES, watchdog_ns / 1000.0);
    parser_run(name, 0);
  endtask

  task automatic parser_zero_65k;
    timed_parser_run("zero_65k_slice");
    timed_parser_run("zero_65k_sei");
  endtask

  // VIDEO_PID changes

  logic [31:0] pid_file [MAX_LINES];
  int idle_ahead [int];
  logic [12:0] stream_pids [$];

  task automatic load_pid_writes(input string name);
    for (int i = 0; i < MAX_LINES; i++)
      pid_file[i] = 32'hFFFF_FFFF;
    $readmemh({cases_root, name, "/pid.hex"}, pid_file);
    idle_ahead.delete();
    stream_pids.delete();
    stream_pids.push_back(video_pid);
    for (int i = 0; pid_file[i] !== 32'hFFFF_FFFF; i += 4)
      if (!stream_pid(pid_file[i + 1][12:0]))
        stream_pids.push_back(pid_file[i + 1][12:0]);
  endtask

  task automatic play_span(input int first, input int last);
    int packet = -1;
    source.start();
    for (int i = 0; i < beat_count; i++) begin
      if (beat_file[i][8]) begin
        packet++;
        if (packet >= last)
          break;
        if (packet >= first && idle_ahead.exists(packet))
          source.idle(idle_ahead[packet]);
      end
      if (packet >= first)
        source.send_beat(beat_file[i][9:0]);
    end
    source.idle(1);
  endtask

  function automatic int stuffing_of(input packet_t packet);
    if (adaptation_control_of(packet) != 2'b11)
      return 0;
    return 1 + int'(byte_of(packet, 4));
  endfunction

  function automatic bit stream_pid(input logic [12:0] pid);
    foreach (stream_pids[k])
      if (stream_pids[k] == pid)
        return 1'b1;
    return 1'b0;
  endfunction

  // Passed packets are matched in order against the passed list and every
  // other packet of a stream PID against the video list. Stuffing is
  // allowed only ahead of a new PES packet, each PES packet must leave on
  // the PID that its header arrived on, and no rebuilt packet may go on
  // behind a packet of its PID passed unchanged.
  task automatic check_pid_outputs;
    int next_pass = 0;
    int next_video = 0;
    int next_start = 0;
    int stuffed = 0;
    int open_stuffing = -1;
    int open_number = -1;
    logic [12:0] start_pids [$];
    bit passed_on [logic [12:0]];
    foreach (expected_video[k])
      if (unit_start_of(expected_video[k]))
        start_pids.push_back(pid_of(expected_video[k]));

    for (int n = 0; n < monitor.packets.size(); n++) begin
      packet_t packet;
      logic [12:0] pid;
      packet = monitor.packets[n];
      pid = pid_of(packet);
      if (next_pass < expected_pass.size() && same_packet(packet, expected_pass[next_pass], pass_mask[next_pass])) begin
        passed_on[pid] = 1'b1;
        next_pass++;
        continue;
      end
      if (!stream_pid(pid) || !has_payload(packet)) begin
        if (next_pass < expected_pass.size())
          report_difference("passed", next_pass, packet, expected_pass[next_pass], pass_mask[next_pass]);
        else
          fail($sformatf("%s: output packet %0d (PID 0x%03x) not expected", case_name, n, pid));
        next_pass++;
        continue;
      end

      if (open_stuffing >= 0 && !unit_start_of(packet))
        fault($sformatf("%s: video packet %0d on PID 0x%03x was completed with %0d bytes of stuffing, but its PES packet goes on in video packet %0d",
                        case_name, open_number, pid, open_stuffing, next_video));
      if (unit_start_of(packet)) begin
        if (next_start < start_pids.size() && pid != start_pids[next_start])
          fault($sformatf("%s: PES packet %0d left on PID 0x%03x, but its header arrived on PID 0x%03x",
                          case_name, next_start, pid, start_pids[next_start]));
        next_start++;
        passed_on[pid] = 1'b0;
      end
      else if (passed_on.exists(pid) && passed_on[pid])
        fault($sformatf("%s: video packet %0d on PID 0x%03x left behind a packet of its PID passed unchanged",
                        case_name, next_video, pid));
      open_stuffing = stuffing_of(packet) > 0 ? stuffing_of(packet) : -1;
      open_number = next_video;
      if (stuffing_of(packet) > 0)
        stuffed++;

      if (next_video >= expected_video.size())
        fail($sformatf("%s: video packet %0d not expected (only %0d)", case_name, next_video, expected_video.size()));
      else if (!same_packet(packet, expected_video[next_video], '0))
        report_difference("video", next_video, packet, expected_video[next_video], '0);
      next_video++;
    end

    if (next_video < expected_video.size())
      fail($sformatf("%s: video packets from %0d on missing (%0d expected)", case_name, next_video, expected_video.size()));
    if (next_pass < expected_pass.size())
      fail($sformatf("%s: passed packets from %0d on missing (%0d expected)", case_name, next_pass, expected_pass.size()));
    $display("%s: %0d passed and %0d video packets out, %0d PES packets, %0d video packets with stuffing",
             case_name, next_pass, next_video, next_start, stuffed);
  endtask

  // Each write either waits for the output to go quiet, so that the video
  // path holds only its open packet, or follows the last packet of a
  // stream by a set number of core cycles, while that stream is still
  // being re-encoded.
  task automatic pid_run(input string name);
    int played = 0;
    load_case(name);
    chip_reset(200.0);
    for (int i = 0; i < COUNTERS; i++)
      counter_base[i] = 32'h0;
    apply_case_registers();
    load_pid_writes(name);

    for (int i = 0; pid_file[i] !== 32'hFFFF_FFFF; i += 4) begin
      int packet;
      packet = int'(pid_file[i]);
      play_span(played, packet);
      played = packet;
      if (pid_file[i + 2] === 32'hFFFF_FFFF)
        wait_for_output(1 << 30, 100.0e3, 0.0);
      else
        #(real'(pid_file[i + 2]) * core_period);
      idle_ahead[packet + 1] = int'(pid_file[i + 3]);
      write_register(REG_VIDEO_PID, pid_file[i + 1]);
      $display("%10.3f us  %s: VIDEO_PID 0x%03x ahead of packet %0d, %0d packets out", $realtime / 1000.0,
               name, pid_file[i + 1][12:0], packet, monitor.packets.size());
    end
    play_span(played, 1 << 30);
    wait_for_output(expected_pass.size() + expected_video.size(), 1.0e6, 20.0e3);

    check_pid_outputs();
    check_status();
  endtask

  task automatic output_pid_switch;
    watchdog_ns += 2.0e6;
    pid_run("output_pid_switch");
  endtask

  task automatic output_pid_late;
    watchdog_ns += 2.0e6;
    pid_run("output_pid_late");
  endtask

  task automatic output_pid_window;
    watchdog_ns += 6.0e6;
    pid_run("output_pid_window");
  endtask

  task automatic mend2_test(input string name, output bit found);
    found = 1'b1;
    case (name)
      "parser_split_picture": parser_split_picture();
      "parser_pes_zeros": parser_pes_zeros();
      "parser_zero_65k": parser_zero_65k();
      "output_pid_switch": output_pid_switch();
      "output_pid_late": output_pid_late();
      "output_pid_window": output_pid_window();
      default: found = 1'b0;
    endcase
  endtask
