`timescale 1ns/1ps

module fifo_writer_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  always #4.1665 clk = ~clk;

  logic        record_valid = 1'b0;
  logic        record_ready;
  logic [1:0]  record_tag = 2'd0;
  logic [7:0]  record_data = 8'd0;
  logic [9:0]  release_position = 10'd0;
  logic        write_request;
  logic [8:0]  write_address;
  logic [63:0] write_word;
  logic [9:0]  committed_position;
  logic        evt_overflow;

  es_fifo_writer u_writer (
    .clk                (clk),
    .rst_n              (rst_n),
    .record_valid       (record_valid),
    .record_ready       (record_ready),
    .record_tag         (record_tag),
    .record_data        (record_data),
    .release_position   (release_position),
    .write_request      (write_request),
    .write_address      (write_address),
    .write_word         (write_word),
    .committed_position (committed_position),
    .evt_overflow       (evt_overflow)
  );

  // memory and expected words
  logic [63:0] memory [0:511];
  logic [63:0] expected [$];
  int          overflows;
  int          failures;
  int          released;

  always_ff @(posedge clk) begin
    if (write_request) memory[write_address] <= write_word;
    if (evt_overflow) overflows <= overflows + 1;
  end

  function automatic logic [63:0] word_of(input logic [1:0] tag, input logic [7:0] bytes [$]);
    logic [55:0] data = '0;
    foreach (bytes[i]) data[55 - 8 * i -: 8] = bytes[i];
    return {tag, 3'(bytes.size()), 3'b000, data};
  endfunction

  task automatic send(input logic [1:0] tag, input logic [7:0] data);
    record_valid <= 1'b1;
    record_tag <= tag;
    record_data <= data;
    @(posedge clk);
    while (!record_ready) @(posedge clk);
    record_valid <= 1'b0;
    repeat (2) @(posedge clk);
  endtask

  // a packet of ES bytes, optionally behind a PES header of the given
  // PES_header_data_length
  task automatic packet(input int es_bytes, input int header_length, input bit commit,
                        input bit expect_words);
    logic [7:0] group [$];
    if (header_length >= 0) begin
      for (int i = 0; i < 9 + header_length; i++) begin
        logic [7:0] value = (i == 8) ? 8'(header_length) : 8'(8'hA0 + i);
        send(2'd1, value);
        group.push_back(value);
        if (group.size() == 7 || i == 8 + header_length) begin
          if (expect_words) expected.push_back(word_of(2'd1, group));
          group = {};
        end
      end
    end
    for (int i = 0; i < es_bytes; i++) begin
      logic [7:0] value = 8'($urandom);
      send(2'd0, value);
      group.push_back(value);
      if (group.size() == 7 || i == es_bytes - 1) begin
        if (expect_words) expected.push_back(word_of(2'd0, group));
        group = {};
      end
    end
    send(2'd3, {7'd0, commit});
  endtask

  function automatic int free_words();
    return 512 - (expected.size() - released);
  endfunction

  task automatic check_memory(input string label);
    if (committed_position != 10'(expected.size() % 1024)) begin
      $display("FAIL %s: %0d words committed, expected %0d", label, committed_position, expected.size());
      failures++;
    end
    foreach (expected[i]) begin
      if (i >= released && memory[i % 512] !== expected[i]) begin
        $display("FAIL %s: word %0d %016h, expected %016h", label, i, memory[i % 512], expected[i]);
        failures++;
        break;
      end
    end
  endtask

  initial begin
    failures = 0;
    overflows = 0;
    released = 0;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    // packing, a header that ends its word, and a second header behind it
    packet(10, 5, 1'b1, 1'b1);
    packet(3, 0, 1'b1, 1'b1);
    packet(0, 2, 1'b1, 1'b1);
    packet(5, 1, 1'b1, 1'b1);
    check_memory("packing");

    // an aborted packet leaves nothing
    packet(20, -1, 1'b0, 1'b0);
    packet(4, -1, 1'b1, 1'b1);
    check_memory("abort");

    // a break, as the demultiplexer sends it
    send(2'd2, 8'd0);
    send(2'd3, 8'd1);
    expected.push_back({2'd2, 3'd0, 59'd0});
    check_memory("break");

    // fill the memory while nothing is released, then lose a packet
    while (expected.size() + 7 <= 512) packet(49, -1, 1'b1, 1'b1);
    check_memory("filled");
    packet(49, -1, 1'b1, 1'b0);
    if (free_words() > 0) expected.push_back({2'd2, 3'd0, 59'd0});
    check_memory("overflow");

    // three free words: a packet whose last word finds no room at its
    // commit withdraws the words it had written, and its break takes one
    released = expected.size() + 3 - 512;
    release_position <= 10'(released);
    @(posedge clk);
    packet(22, -1, 1'b1, 1'b0);
    expected.push_back({2'd2, 3'd0, 59'd0});
    check_memory("commit without room");

    // exactly full, then a packet finds no word and its break waits for
    // the release point to move
    packet(7 * free_words(), -1, 1'b1, 1'b1);
    check_memory("exactly full");
    packet(7, -1, 1'b1, 1'b0);
    check_memory("full");
    if (overflows != 3) begin
      $display("FAIL %0d overflow events for three lost packets", overflows);
      failures++;
    end
    released = released + 64;
    release_position <= 10'(released);
    repeat (4) @(posedge clk);
    expected.push_back({2'd2, 3'd0, 59'd0});
    packet(8, -1, 1'b1, 1'b1);
    check_memory("after overflow");

    $display("%0d passed, %0d failed", failures == 0 ? 1 : 0, failures == 0 ? 0 : 1);
    $finish;
  end

endmodule
