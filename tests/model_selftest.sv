// Reference model self-test

`timescale 1ns / 1ps

module model_selftest;

  import tm_reference_model::*;

  tm_model model;
  int      errors;
  int      next_handle;

  function void check(bit condition, string message);
    if (!condition) begin
      errors++;
      $display("ERROR: %s", message);
    end
  endfunction

  // Remainder of a codeword by plain long division, as a second opinion on the HEC
  function automatic logic [11:0] divide(logic [63:0] word, int bits);
    logic [12:0] generator;
    logic [63:0] rest;
    generator = 13'h1539;
    rest = word;
    for (int i = bits - 1; i >= 12; i--)
      if (rest[i]) rest[i -: 13] = rest[i -: 13] ^ generator;
    return rest[11:0];
  endfunction

  function void check_header_xgs(int payload, int port, bit last);
    logic [63:0] header;
    logic [63:0] codeword;
    header = xgem_header(payload, port, last);
    codeword = {1'b0, header[63:1]};
    check(divide(codeword, 63) == 0, $sformatf("XGEM HEC of %016h is not a codeword", header));
    check(^header == 1'b0, $sformatf("XGEM header %016h has odd parity", header));
    check(header[63:50] == payload[13:0] && header[47:32] == port[15:0] && header[13] == last,
          $sformatf("XGEM fields of %016h", header));
  endfunction

  function void check_header_gem(int payload, int port, bit last);
    logic [63:0] header;
    logic [63:0] codeword;
    header = gem_header(payload, port, last);
    codeword = {25'b0, header[63:25]};
    check(divide(codeword, 39) == 0, $sformatf("GEM HEC of %010h is not a codeword", header[63:24]));
    check(^header[63:24] == 1'b0, $sformatf("GEM header %010h has odd parity", header[63:24]));
    check(header[23:0] == 0 && header[39:37] == (last ? 3'b001 : 3'b000), "GEM PTI or low bits");
  endfunction

  function void send(int queue, int length, int port);
    model.accept(next_handle[17:0], length, port, 0);
    next_handle++;
  endfunction

  // Run one allocation and feed its commands back through the port checks
  function void run(int tcont, int grant);
    int frame;
    int total;
    model.schedule(tcont, grant);
    total = 0;
    foreach (model.expected[i]) begin
      model.check_command(model.expected[i], tcont, model.mode_xgs, 0, frame);
      total += frame;
    end
    check(total <= grant, $sformatf("frame bytes %0d over the grant %0d", total, grant));
    check(model.expected[model.expected.size() - 1][0] == 1'b1, "last command bit");
    foreach (model.expected_drops[i]) model.check_drop(model.expected_drops[i]);
  endfunction

  initial begin
    int queue;
    errors = 0;
    next_handle = 1;
    model = new();

    // frame sizes
    check(frame_bytes(1, 1) == 16 && frame_bytes(1, 8) == 16 && frame_bytes(1, 9) == 20, "XGS small frames");
    check(frame_bytes(1, 16383) == 16392, "XGS largest frame");
    check(frame_bytes(0, 1) == 6 && frame_bytes(0, 4095) == 4100 && frame_bytes(0, 9000) == 4100, "GPON frames");

    // headers
    for (int i = 0; i < 200; i++) begin
      check_header_xgs((i * 977) % 16384, (i * 7919) % 65536, i % 2);
      check_header_gem((i * 977) % 4096, (i * 7919) % 4096, i % 2);
    end

    // classifier and a 12-byte remainder
    for (int e = 0; e < 8; e++) model.write_register('h1000 + 4 * e, {1'b1, 7'b0, e[7:0], 16'(100 + e)});
    model.write_register('h1000 + 4 * 8, {1'b1, 7'b0, 8'd7, 16'd100});
    check(model.classify(10, 100, queue) == OUTCOME_QUEUED && queue == 0, "lowest matching entry");
    check(model.classify(10, 99, queue) == OUTCOME_MISS, "miss");
    check(model.classify(0, 101, queue) == OUTCOME_LENGTH, "zero length");
    send(0, 64, 100);
    send(0, 1500, 100);
    run(0, 84);
    check(model.expected.size() == 1 && cmd_payload(model.expected[0]) == 64 && model.expected[0][1:0] == 2'b11,
          "12 bytes left ends the allocation");
    run(0, 88);
    check(model.expected.size() == 1 && cmd_payload(model.expected[0]) == 80 && model.expected[0][1:0] == 2'b01,
          "fragment of 80 bytes");
    run(0, 15);
    check(model.expected.size() == 1 && cmd_payload(model.expected[0]) == 0, "15 bytes give the empty command");
    run(0, 20000);
    check(cmd_offset(model.expected[0]) == 80 && cmd_payload(model.expected[0]) == 1420, "remainder of the packet");

    // deficit round robin within class 0, pointer stays while eligible
    model.write_register('h3000 + 4 * 1, 1000);
    for (int i = 0; i < 2; i++) send(1, 1500, 101);
    for (int i = 0; i < 2; i++) send(2, 1500, 102);
    run(0, 10000);
    check(model.expected.size() == 4 && cmd_queue(model.expected[0]) == 1 && cmd_queue(model.expected[1]) == 1 &&
          cmd_queue(model.expected[2]) == 2 && cmd_queue(model.expected[3]) == 2, "DRR order");

    // strict priority
    model.write_register('h2000 + 4 * 3, {14'b0, 2'd1, 16'd2047});
    send(3, 100, 103);
    send(4, 100, 104);
    run(0, 10000);
    check(cmd_queue(model.expected[0]) == 4 && cmd_queue(model.expected[1]) == 3, "class 0 before class 1");

    // tail drop
    model.write_register('h2000 + 4 * 5, 2);
    for (int i = 0; i < 3; i++) send(5, 100, 105);
    check(model.records[model.records.size() - 1].outcome == OUTCOME_TAIL, "tail drop at the threshold");
    model.check_drop(model.records[model.records.size() - 1].handle);
    run(0, 10000);

    // GPON fragments of 4,095 bytes and a pick drop
    model.write_register('h1000 + 4 * 9, {1'b1, 7'b0, 8'd6, 16'd5000});
    send(6, 9000, 106);
    send(6, 300, 5000);
    send(6, 40, 106);
    model.mode_xgs = 1'b0;
    run(0, 20000);
    check(model.expected.size() == 4 && cmd_payload(model.expected[0]) == 4095 && cmd_payload(model.expected[1]) == 4095 &&
          cmd_payload(model.expected[2]) == 810 && cmd_payload(model.expected[3]) == 40, "GPON 4095-byte fragments");
    check(model.drops_seen == 2, "GPON pick drop");
    check(model.classify(10, 5000, queue) == OUTCOME_PORT, "GPON port drop at the classifier");
    model.mode_xgs = 1'b1;

    // free descriptor limit
    for (int i = 0; i < 1025; i++) send(7, 1, 107);
    check(model.records[model.records.size() - 1].outcome == OUTCOME_FULL, "no free descriptor");
    model.check_drop(model.records[model.records.size() - 1].handle);
    run(0, 262143);
    check(model.used == 0, "model empty at the end");
    model.check_final();

    errors += model.errors;
    if (errors == 0) $display("MODEL SELFTEST PASS");
    else $display("MODEL SELFTEST FAIL: %0d errors", errors);
    $finish;
  end

endmodule
