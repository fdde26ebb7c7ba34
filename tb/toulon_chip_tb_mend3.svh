  // passed packets of a PID left while its rebuilt data drains

  localparam int WRITE_WORDS = 7;
  localparam int WRITE_PACKET = 0;
  localparam int WRITE_REGISTER = 1;
  localparam int WRITE_VALUE = 2;
  localparam int WRITE_WAIT = 3;
  localparam int WRITE_QUIET = 4;
  localparam int WRITE_VIDEO_AHEAD = 5;
  localparam int WRITE_PASSED_AHEAD = 6;

  logic [31:0] write_file [MAX_LINES];
  int write_count;
  logic [12:0] case_video_pid;
  int write_left [$];
  int write_back [$];
  int write_out [$];
  realtime write_time [$];

  function automatic int write_field(input int number, input int field);
    return int'(write_file[number * WRITE_WORDS + field]);
  endfunction

  // For each write, the PID that it takes off the video path (or -1) and
  // the later write that makes that PID the video PID again (or -1). The
  // selection starts from the case's registers, so they must be applied.
  task automatic load_writes(input string name);
    logic [12:0] pid;
    bit enabled;
    for (int i = 0; i < MAX_LINES; i++)
      write_file[i] = 32'hFFFF_FFFF;
    $readmemh({cases_root, name, "/writes.hex"}, write_file);
    write_count = 0;
    while ((write_count + 1) * WRITE_WORDS <= MAX_LINES && write_file[write_count * WRITE_WORDS] !== 32'hFFFF_FFFF)
      write_count++;
    if (write_count == 0)
      fail($sformatf("case %s: writes.hex holds no write", name));

    write_left.delete();
    write_back.delete();
    write_out.delete();
    write_time.delete();
    pid = video_pid;
    enabled = control[0];
    case_video_pid = video_pid;
    for (int k = 0; k < write_count; k++) begin
      logic [12:0] next_pid;
      bit next_enabled;
      logic [31:0] value;
      value = write_file[k * WRITE_WORDS + WRITE_VALUE];
      next_pid = pid;
      next_enabled = enabled;
      if (write_field(k, WRITE_REGISTER) == int'(REG_VIDEO_PID))
        next_pid = value[12:0];
      else
        next_enabled = value[0];
      write_left.push_back(enabled && (!next_enabled || next_pid != pid) ? int'(pid) : -1);
      write_back.push_back(-1);
      write_out.push_back(0);
      write_time.push_back(0.0);
      if (next_enabled && (!enabled || next_pid != pid))
        for (int j = 0; j < k; j++)
          if (write_left[j] == int'(next_pid) && write_back[j] < 0)
            write_back[j] = k;
      pid = next_pid;
      enabled = next_enabled;
    end
  endtask

  // searched in the whole output, since a release that splits its rebuilt
  // packets otherwise can throw the matching below out of step
  function automatic bit came_out(input packet_t packet, input logic [PACKET_BYTES-1:0] mask);
    foreach (monitor.packets[n])
      if (same_packet(monitor.packets[n], packet, mask))
        return 1'b1;
    return 1'b0;
  endfunction

  // Passed packets are matched per PID, so that packets of other PIDs may
  // overtake those of a PID left. A packet with payload that matches
  // neither list counts as rebuilt when its PID is one of the rebuilt PIDs,
  // because a rebuilt packet split by stuffing matches nothing, while a
  // passed packet should leave unchanged.
  task automatic check_drain_outputs;
    int total;
    int next_video = 0;
    int rebuilt = 0;
    int faults = 0;
    int passed_of [];
    int video_of [];
    bit exact [];
    bit taken [];
    int output_of_video [$];
    int last_passed [int];
    bit video_pids [int];

    total = monitor.packets.size();
    passed_of = new[total];
    video_of = new[total];
    exact = new[total];
    taken = new[expected_pass.size()];
    foreach (expected_video[k])
      video_pids[int'(pid_of(expected_video[k]))] = 1'b1;

    // classify
    for (int n = 0; n < total; n++) begin
      packet_t packet;
      int pid;
      int found = -1;
      int first_open = -1;
      packet = monitor.packets[n];
      pid = int'(pid_of(packet));
      passed_of[n] = -1;
      video_of[n] = -1;
      exact[n] = 1'b1;
      for (int k = 0; k < expected_pass.size() && found < 0; k++) begin
        if (taken[k] || int'(pid_of(expected_pass[k])) != pid)
          continue;
        if (first_open < 0)
          first_open = k;
        if (same_packet(packet, expected_pass[k], pass_mask[k]))
          found = k;
      end
      if (found < 0 && next_video < expected_video.size() && !same_packet(packet, expected_video[next_video], '0)) begin
        exact[n] = 1'b0;
        if (!(video_pids.exists(pid) && has_payload(packet)))
          found = first_open;
      end
      else if (found < 0 && next_video >= expected_video.size()) begin
        exact[n] = 1'b0;
        found = first_open;
      end
      if (found >= 0) begin
        taken[found] = 1'b1;
        passed_of[n] = found;
      end
      else if (next_video < expected_video.size()) begin
        video_of[n] = next_video;
        output_of_video.push_back(n);
        next_video++;
      end
    end

    // rebuilt data of a PID left ahead of its first passed packet
    for (int k = 0; k < write_count; k++) begin
      int left;
      int low;
      int high;
      int limit;
      int first = -1;
      int ahead = 0;
      int late = 0;
      int first_late = -1;
      int need;
      int sent = 0;
      int arrived = 0;
      left = write_left[k];
      if (left < 0)
        continue;
      low = write_field(k, WRITE_PASSED_AHEAD);
      high = write_back[k] >= 0 ? write_field(write_back[k], WRITE_PASSED_AHEAD) : expected_pass.size();
      limit = write_back[k] >= 0 ? write_out[write_back[k]] : total;
      need = write_field(k, WRITE_VIDEO_AHEAD);
      for (int p = low; p < high; p++)
        if (int'(pid_of(expected_pass[p])) == left) begin
          sent++;
          if (came_out(expected_pass[p], pass_mask[p]))
            arrived++;
        end
      if (arrived < sent)
        fault($sformatf("%s: %0d of the %0d packets of PID 0x%03x passed behind write %0d came out",
                        case_name, arrived, sent, left, k));
      for (int n = 0; n < total && first < 0; n++)
        if (passed_of[n] >= low && passed_of[n] < high && int'(pid_of(monitor.packets[n])) == left)
          first = n;
      if (first < 0) begin
        fail($sformatf("%s: no packet of PID 0x%03x passed after write %0d, which leaves the write unchecked", case_name, left, k));
        continue;
      end
      for (int n = 0; n < first; n++)
        if (video_of[n] >= 0)
          ahead++;
      if (ahead < need) begin
        faults++;
        fault($sformatf("%s: passed packet %0d on PID 0x%03x, the first after write %0d, left as output packet %0d, ahead of %0d of the %0d rebuilt packets with input from before the write",
                        case_name, passed_of[first], left, k, first, need - ahead, need));
      end
      for (int n = first + 1; n < total && n < limit; n++)
        if (video_of[n] >= 0 && int'(pid_of(monitor.packets[n])) == left) begin
          late++;
          if (first_late < 0)
            first_late = n;
        end
      if (late > 0) begin
        faults++;
        fault($sformatf("%s: rebuilt packet %0d on PID 0x%03x left as output packet %0d, behind passed packet %0d of its PID (output packet %0d) after write %0d, with %0d such packets in all",
                        case_name, video_of[first_late], left, first_late, passed_of[first], first, k, late));
      end
      if (need > 0 && need <= output_of_video.size())
        $display("%s: write %0d, PID 0x%03x left, rebuilt packet %0d with input from before the write out %0d core cycles after it, first passed packet of the PID at output packet %0d",
                 case_name, k, left, need - 1,
                 longint'((monitor.finished_at[output_of_video[need - 1]] - write_time[k]) / core_period + 0.5), first);
    end

    // passed packets in input order within each PID
    for (int n = 0; n < total; n++) begin
      int pid;
      if (passed_of[n] < 0 || !exact[n])
        continue;
      pid = int'(pid_of(monitor.packets[n]));
      if (last_passed.exists(pid) && passed_of[n] < last_passed[pid])
        fault($sformatf("%s: passed packet %0d on PID 0x%03x left behind passed packet %0d, which arrived after it",
                        case_name, passed_of[n], pid, last_passed[pid]));
      else
        last_passed[pid] = passed_of[n];
    end

    // rebuilt packets against the model, and no PES packet going on behind stuffing
    for (int v = 0; v < output_of_video.size(); v++) begin
      packet_t packet;
      packet = monitor.packets[output_of_video[v]];
      if (v > 0 && stuffing_of(monitor.packets[output_of_video[v - 1]]) > 0 && !unit_start_of(packet))
        fault($sformatf("%s: rebuilt packet %0d was completed with %0d bytes of stuffing, but its PES packet goes on in rebuilt packet %0d on PID 0x%03x",
                        case_name, v - 1, stuffing_of(monitor.packets[output_of_video[v - 1]]), v, pid_of(packet)));
      if (!exact[output_of_video[v]]) begin
        rebuilt++;
        if (rebuilt <= 3)
          report_difference("video", v, packet, expected_video[v], '0);
      end
    end
    if (rebuilt > 3)
      fail($sformatf("%s: %0d rebuilt packets differ from the model in all", case_name, rebuilt));
    if (next_video < expected_video.size())
      fail($sformatf("%s: rebuilt packets from %0d on missing (%0d expected)", case_name, next_video, expected_video.size()));

    for (int n = 0; n < total; n++) begin
      if (passed_of[n] >= 0 && !exact[n])
        report_difference("passed", passed_of[n], monitor.packets[n], expected_pass[passed_of[n]], pass_mask[passed_of[n]]);
      if (passed_of[n] < 0 && video_of[n] < 0)
        fail($sformatf("%s: output packet %0d (PID 0x%03x) not expected", case_name, n, pid_of(monitor.packets[n])));
    end
    foreach (taken[k])
      if (!taken[k]) begin
        fail($sformatf("%s: passed packet %0d (PID 0x%03x) missing", case_name, k, pid_of(expected_pass[k])));
        break;
      end
    $display("%s: %0d output packets, %0d rebuilt of %0d expected, %0d of them differing, %0d faults of the drain order",
             case_name, total, next_video, expected_video.size(), rebuilt, faults);
  endtask

  task automatic start_writes(input string name);
    load_case(name);
    chip_reset(200.0);
    for (int i = 0; i < COUNTERS; i++)
      counter_base[i] = 32'h0;
    apply_case_registers();
    load_writes(name);
    idle_ahead.delete();
    if (mend3_release())
      $display("%s: release %s, passed packets of a PID left wait for its rebuilt data", name, release_name);
    else
      $display("%s: release %s, passed packets of a PID left can overtake its rebuilt data", name, release_name);
  endtask

  // Each write follows the last packet ahead of it by its core cycles, then
  // waits for the output to be quiet as long as the case asks.
  task automatic play_writes(input string name);
    int played = 0;
    for (int k = 0; k < write_count; k++) begin
      int packet;
      packet = write_field(k, WRITE_PACKET);
      play_span(played, packet);
      played = packet;
      #(real'(write_field(k, WRITE_WAIT)) * core_period);
      if (write_field(k, WRITE_QUIET) > 0)
        wait_for_output(1 << 30, real'(write_field(k, WRITE_QUIET)) * core_period, 0.0);
      write_register(7'(write_field(k, WRITE_REGISTER)), write_file[k * WRITE_WORDS + WRITE_VALUE]);
      write_out[k] = monitor.packets.size();
      write_time[k] = $realtime;
      $display("%10.3f us  %s: register 0x%02x written 0x%0x ahead of packet %0d, %0d packets out", $realtime / 1000.0,
               name, write_field(k, WRITE_REGISTER), write_field(k, WRITE_VALUE), packet, write_out[k]);
    end
    play_span(played, 1 << 30);
    wait_for_output(expected_pass.size() + expected_video.size(), 1.0e6, 20.0e3);

    // A release that splits the rebuilt packets otherwise can reach the
    // count early, so the passed packets still on their way are awaited too.
    wait_for_output(1 << 30, 100.0e3, 0.0);
  endtask

  task automatic drain_run(input string name);
    start_writes(name);
    play_writes(name);
    check_drain_outputs();
    check_status();
  endtask

  function automatic bit came_in(input packet_t packet);
    for (int i = 0; i + PACKET_BYTES <= beat_count; i++) begin
      bit same;
      if (!beat_file[i][8] || {beat_file[i+1][4:0], beat_file[i+2][7:0]} != pid_of(packet))
        continue;
      same = 1'b1;
      for (int j = 0; j < PACKET_BYTES && same; j++)
        same = beat_file[i+j][7:0] == byte_of(packet, j);
      if (same)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // Passed packets are matched in input order, since no PID left has any,
  // and every other packet of a PID that was the video PID against the
  // model. A packet that leaves as it came in, where the model rebuilds its
  // PES packet, is counted apart for its PID.
  task automatic check_quick_outputs;
    int next_pass = 0;
    int next_video = 0;
    int rebuilt = 0;
    int unchanged [int];
    bit video_pids [int];
    video_pids[int'(case_video_pid)] = 1'b1;
    for (int k = 0; k < write_count; k++)
      if (write_field(k, WRITE_REGISTER) == int'(REG_VIDEO_PID))
        video_pids[write_field(k, WRITE_VALUE) & 32'h1FFF] = 1'b1;

    for (int n = 0; n < monitor.packets.size(); n++) begin
      packet_t packet;
      int pid;
      packet = monitor.packets[n];
      pid = int'(pid_of(packet));
      if (next_pass < expected_pass.size() && same_packet(packet, expected_pass[next_pass], pass_mask[next_pass])) begin
        next_pass++;
        continue;
      end
      if (!video_pids.exists(pid) || !has_payload(packet)) begin
        if (next_pass < expected_pass.size())
          report_difference("passed", next_pass, packet, expected_pass[next_pass], pass_mask[next_pass]);
        else
          fail($sformatf("%s: output packet %0d (PID 0x%03x) not expected", case_name, n, pid));
        next_pass++;
        continue;
      end
      if (next_video < expected_video.size() && same_packet(packet, expected_video[next_video], '0)) begin
        next_video++;
        continue;
      end
      if (came_in(packet)) begin
        if (!unchanged.exists(pid)) begin
          unchanged[pid] = 0;
          fault($sformatf("%s: output packet %0d on PID 0x%03x left as it came in, where the model has rebuilt packet %0d",
                          case_name, n, pid, next_video));
        end
        unchanged[pid]++;
        continue;
      end
      rebuilt++;
      if (rebuilt <= 3) begin
        if (next_video < expected_video.size())
          report_difference("video", next_video, packet, expected_video[next_video], '0);
        else
          fail($sformatf("%s: video packet %0d on PID 0x%03x not expected (only %0d)", case_name, next_video, pid, expected_video.size()));
      end
      next_video++;
    end

    foreach (unchanged[pid])
      fail($sformatf("%s: %0d packets of PID 0x%03x left unchanged in all, but the model rebuilds every PES packet of the PID from its first packet after the write",
                     case_name, unchanged[pid], pid));
    if (rebuilt > 3)
      fail($sformatf("%s: %0d rebuilt packets differ from the model in all", case_name, rebuilt));
    if (next_video < expected_video.size())
      fail($sformatf("%s: rebuilt packets from %0d on missing (%0d expected)", case_name, next_video, expected_video.size()));
    if (next_pass < expected_pass.size())
      fail($sformatf("%s: passed packets from %0d on missing (%0d expected)", case_name, next_pass, expected_pass.size()));
    $display("%s: %0d passed and %0d rebuilt packets out, %0d rebuilt differing, %0d PIDs with packets left unchanged",
             case_name, next_pass, next_video, rebuilt, unchanged.size());
  endtask

  task automatic quick_run(input string name);
    start_writes(name);
    play_writes(name);
    check_quick_outputs();
    check_status();
  endtask

  task automatic output_pid_drain;
    watchdog_ns += 2.0e6;
    drain_run("output_pid_drain");
  endtask

  task automatic output_enable_drain;
    watchdog_ns += 6.0e6;
    drain_run("output_enable_drain");
  endtask

  // More packets of the PID left arrive inside the drain than the chip can
  // hold; each must still come out.
  task automatic output_pid_dense;
    watchdog_ns += 3.0e6;
    drain_run("output_pid_dense");
  endtask

  task automatic output_enable_dense;
    watchdog_ns += 4.0e6;
    drain_run("output_enable_dense");
  endtask

  task automatic output_pid_quick;
    watchdog_ns += 10.0e6;
    quick_run("output_pid_quick");
  endtask

  task automatic mend3_test(input string name, output bit found);
    found = 1'b1;
    case (name)
      "output_pid_drain": output_pid_drain();
      "output_enable_drain": output_enable_drain();
      "output_pid_dense": output_pid_dense();
      "output_enable_dense": output_enable_dense();
      "output_pid_quick": output_pid_quick();
      default: found = 1'b0;
    endcase
  endtask

