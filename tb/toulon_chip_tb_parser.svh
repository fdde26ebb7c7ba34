  function automatic int expected_pes_headers();
    int count = 0;
    foreach (expected_video[k])
      if (unit_start_of(expected_video[k]))
        count++;
    return count;
  endfunction

  function automatic int seen_pes_headers();
    int count = 0;
    foreach (monitor.packets[n])
      if (is_video(monitor.packets[n]) && unit_start_of(monitor.packets[n]))
        count++;
    return count;
  endfunction

  // shown whatever the count of earlier messages
  task automatic parser_fault(input string text);
    errors++;
    $display("%10.3f us  %s", $realtime / 1000.0, text);
  endtask

  // counters that the case leaves out of status.hex are not checked here
  task automatic expect_counter(input int counter, input string cause);
    logic [6:0] number;
    logic [31:0] data;
    number = REG_COUNTERS + 7'(counter);
    for (int i = 0; i < status_count; i++)
      if (status_file[i][38:32] == number) begin
        read_register(number, data);
        if (data !== status_file[i][31:0])
          parser_fault($sformatf("%s: %s reads %0d, expected %0d (%s)", case_name, register_name(number),
                                 data, status_file[i][31:0], cause));
      end
  endtask

  // As run_case, with the checks that name the fault ahead of the packet
  // comparison, whose differences would otherwise crowd them out. A doubled
  // or lost PES header shows in the count of unit starts.
  task automatic parser_run(input string name, input int gap_percent);
    int expected;
    int seen;
    int earlier;
    earlier = errors + monitor.errors + spi.errors;
    load_case(name);
    chip_reset(200.0);
    for (int i = 0; i < COUNTERS; i++)
      counter_base[i] = 32'h0;
    apply_case_registers();
    watch_beat = first_slice_beat();
    play_case_input(gap_percent, 0);
    reset_arrival();
    wait_for_output(expected_pass.size() + expected_video.size(), 1.0e6, 20.0e3);

    expected = expected_pes_headers();
    seen = seen_pes_headers();
    if (seen > expected)
      parser_fault($sformatf("%s: %0d PES headers out, expected %0d (a header given twice)", name, seen, expected));
    if (seen < expected)
      parser_fault($sformatf("%s: %0d PES headers out, expected %0d (a header lost)", name, seen, expected));
    expect_counter(COUNT_VIDEO_OUT, "video output of another length");
    expect_counter(COUNT_OVERFLOWS, "u_es_in overflowed");
    expect_counter(COUNT_PARSE_ERRORS, "units cut or slice headers failed");
    expect_counter(COUNT_SLICES_PASSED, "slices passed under backlog");
    check_status();
    check_outputs();
    $display("%s: %0d errors", name, errors + monitor.errors + spi.errors - earlier);
  endtask

  // tests

  task automatic parser_pes_rewalk;
    watchdog_ns += 8.0e6;
    parser_run("pes_rewalk", 3);
    parser_run("pes_rewalk_fifo", 0);
    parser_run("pes_rewalk_margin", 0);
  endtask

  task automatic parser_pes_pending;
    parser_run("pes_pending", 3);
  endtask

  // The second PES packet lands whole while the P_Skip of the first are
  // re-tested, so its slice starts with about 500 words held and is passed.
  task automatic parser_pes_full;
    watchdog_ns += 2.0e6;
    parser_run("pes_full", 0);
  endtask

  task automatic parser_nal_4k;
    parser_run("nal_4k", 3);
  endtask

  task automatic parser_header_limit;
    watchdog_ns += 4.0e6;
    parser_run("zero_header", 0);
    parser_run("header_limit", 3);
  endtask

  task automatic parser_zero_runs;
    watchdog_ns += 6.0e6;
    parser_run("zero_read_ahead", 0);
    parser_run("zero_runs", 3);
  endtask

  task automatic parser_test(input string name, output bit found);
    found = 1'b1;
    case (name)
      "parser_pes_rewalk": parser_pes_rewalk();
      "parser_pes_pending": parser_pes_pending();
      "parser_pes_full": parser_pes_full();
      "parser_nal_4k": parser_nal_4k();
      "parser_header_limit": parser_header_limit();
      "parser_zero_runs": parser_zero_runs();
      default: found = 1'b0;
    endcase
  endtask
