// Chapala-TM testbench runs

  // Sustained workload, start latency and throughput
  task automatic run_workload();
    int first;
    int last;
    int k;
    longint bytes;
    longint cycles;
    real mbps;
    start_run(1'b1);
    for (int t = 0; t < 8; t++) begin
      map_tcont(t);
      for (int q = t * 8; q < t * 8 + 8; q++) begin
        set_queue(q, 48, (q % 8) / 2);
        if (q % 3 == 0) set_quantum(q, 1500 * (q % 5));
      end
    end

    // uncontended allocations on known queues
    $display("%0t ns: start latency phase", $realtime);
    for (int q = 0; q < 64; q++) fill_queue(q, rnd_range(0, 3), 40, 1518);
    settle();
    for (int i = 0; i < 16; i++) begin
      k = allocate_alone(i % 8, rnd_range(400, 6000), i % 2);
      wait_allocation(k);
      core_wait(rnd_range(0, 20));
    end
    $display("FIGURE start_latency_cycles %0d", worst_latency);
    if (latency_samples < 16) fail($sformatf("only %0d uncontended allocations measured", latency_samples));
    if (worst_latency > STARTUP_LIMIT) fail($sformatf("start latency %0d cycles, limit %0d", worst_latency,
                                                       STARTUP_LIMIT));

    // back-to-back allocations under sustained traffic
    $display("%0t ns: sustained phase", $realtime);
    for (int t = 0; t < 8; t++) model.set_traffic(t);
    for (int q = 0; q < 64; q++) traffic_queues.push_back(q);
    sw_gap_percent = 30;
    traffic_on = 1'b1;
    core_wait(1500);
    first = allocs.size();
    alloc_gen_tconts = '{0, 1, 2, 3, 4, 5, 6, 7};
    alloc_gen_depth = 14;
    alloc_gen_grant_min = 500;
    alloc_gen_grant_max = 4000;
    alloc_gen_dbru_percent = 20;
    alloc_gen_on = 1'b1;
    while (ended_count < first + 240) core_wait(50);
    alloc_gen_on = 1'b0;
    last = ended_count - 1;
    bytes = 0;
    for (int i = first; i <= last; i++) bytes += allocs[i].frame_sum;
    cycles = allocs[last].end_cycle - allocs[first].strobe_cycle;
    mbps = real'(bytes) * 8.0 / (real'(cycles) * xgs_period_ns) * 1000.0;
    $display("workload: %0d allocations, %0d frame bytes in %0d cycles", last - first + 1, bytes, cycles);
    $display("FIGURE upstream_mbps %0.2f", mbps);
    $display("FIGURE cycles %0d", core_cycle);
    if (mbps < 9953.28) fail($sformatf("upstream rate %0.2f Mb/s is below 9,953.28", mbps));
    finish_run();
  endtask

  // Allocations of one T-CONT until its model queues are empty
  task automatic empty_tcont(int tcont, int grant_min, int grant_max, bit alone);
    int k;
    int rounds;
    rounds = 0;
    while (model.tcont_backlogged(tcont) && rounds < 200) begin
      if (alone) k = allocate_alone(tcont, rnd_range(grant_min, grant_max), chance(50));
      else k = allocate(tcont, rnd_range(grant_min, grant_max), chance(50));
      wait_allocation(k);
      rounds++;
    end
    if (model.tcont_backlogged(tcont)) fail($sformatf("T-CONT %0d still backlogged after 200 allocations", tcont));
  endtask

  // Strict priority, deficit round robin and grant corner cases
  task automatic run_drr();
    int k;
    logic [31:0] data;
    start_run(1'b1);

    // quantum below the packet size
    $display("%0t ns: classes and quanta below the packet size", $realtime);
    map_tcont(0);
    for (int q = 0; q < 3; q++) begin
      set_queue(q, 2047, 0);
      set_quantum(q, 1000);
    end
    set_queue(3, 2047, 1);
    set_queue(4, 2047, 2);
    for (int q = 5; q < 8; q++) set_queue(q, 2047, 3);
    for (int q = 0; q < 3; q++) fill_queue(q, 4, 1500, 1500);
    fill_queue(3, 6, 64, 64);
    fill_queue(4, 3, 300, 300);
    fill_queue(5, 2, 9000, 9000);
    settle();
    empty_tcont(0, 3000, 6000, 1'b1);

    // refill stalls: many small heads while another T-CONT loads the banks
    $display("%0t ns: refill stalls", $realtime);
    map_tcont(1);
    map_tcont(9);
    model.set_traffic(9);
    for (int q = 8; q < 16; q++) begin
      set_queue(q, 2047, (q % 2));
      set_quantum(q, 100 * (q - 7));
    end
    for (int q = 8; q < 16; q++) fill_queue(q, rnd_range(2, 6), 1, 2000);
    fill_queue(12, 3, 9000, 16383);
    settle();
    for (int q = 72; q < 80; q++) traffic_queues.push_back(q);
    traffic_on = 1'b1;
    alloc_gen_tconts = '{9};
    alloc_gen_depth = 2;
    alloc_gen_on = 1'b1;
    empty_tcont(1, 16, 8000, 1'b0);
    stop_traffic();

    // 12 bytes left with a long packet at the head
    $display("%0t ns: grant corner cases", $realtime);
    map_tcont(2);
    send(port_of(16), 64);
    send(port_of(16), 1500);
    send(port_of(16), 64);
    settle();
    k = allocate_alone(2, 72 + 12, 1'b0);
    wait_allocation(k);
    if (allocs[k].commands != 1 || allocs[k].frame_sum != 72)
      fail($sformatf("12 bytes left: %0d commands, %0d frame bytes, expected the 64-byte packet alone",
                     allocs[k].commands, allocs[k].frame_sum));
    k = allocate_alone(2, 88, 1'b0);
    wait_allocation(k);
    k = allocate_alone(2, 20, 1'b0);
    wait_allocation(k);
    k = allocate_alone(2, 15, 1'b0);
    wait_allocation(k);
    if (allocs[k].frame_sum != 0) fail("a grant of 15 bytes sent a fragment");
    k = allocate_alone(2, 12, 1'b0);
    wait_allocation(k);
    empty_tcont(2, 2000, 3000, 1'b1);

    // grant exactly the frame bytes, with DBRu
    map_tcont(3);
    send(port_of(24), 100);
    send(port_of(24), 200);
    send(port_of(24), 300);
    settle();
    k = allocate_alone(3, 108 + 208 + 308, 1'b1);
    wait_allocation(k);
    if (allocs[k].commands != 3 || allocs[k].frame_sum != 624 || !allocs[k].dbru_seen)
      fail($sformatf("exact grant: %0d commands, %0d frame bytes, DBRu %0b", allocs[k].commands,
                     allocs[k].frame_sum, allocs[k].dbru_seen));

    // quantum 0 and 1,500 with 9,000-byte packets
    $display("%0t ns: quantum 0 and 1500 with 9000-byte packets", $realtime);
    map_tcont(4);
    set_quantum(32, 0);
    set_quantum(33, 1500);
    fill_queue(32, 2, 9000, 9000);
    fill_queue(33, 2, 9000, 9000);
    settle();
    k = allocate_alone(4, 20000, 1'b1);
    wait_allocation(k);
    if (!allocs[k].uncontended || allocs[k].latency > STARTUP_LIMIT)
      fail($sformatf("quantum floor: start latency %0d cycles", allocs[k].latency));
    empty_tcont(4, 4000, 20000, 1'b1);

    // empty allocations and a strobe with nothing accepted
    k = allocate_alone(5, 1000, 1'b1);
    wait_allocation(k);
    k = allocate_alone(3, 0, 1'b0);
    wait_allocation(k);
    core_wait(20);
    spurious_strobes = 1;
    while (spurious_strobes > 0) core_wait(1);
    core_wait(20);

    // classifier: lowest matching entry, miss and zero length
    map_port(4000, 40);
    map_port(4000, 41);
    map_tcont(5);
    send(4000, 100);
    send(3999, 100);
    send(port_of(42), 0);
    send(port_of(42), 50);
    settle();
    empty_tcont(5, 1000, 1000, 1'b1);

    // unmapped register
    reg_write('h0F00, 32'h12345678);
    reg_expect('h0F00, 32'h0, '1, "unmapped address");
    reg_expect('h1000 + 4 * (next_entry - 10), {1'b1, 7'b0, 8'd40, 16'd4000}, '1, "CLASSIFIER read back");

    // class 3 at every queue position, alone and then behind the other classes
    $display("%0t ns: class 3 at every position", $realtime);
    map_tcont(6);
    for (int q = 48; q < 56; q++) set_queue(q, 2047, 3);
    for (int q = 48; q < 56; q++) fill_queue(q, 2, 40, 600);
    settle();
    empty_tcont(6, 1500, 4000, 1'b1);

    // Class 0 and 1 picks at high positions come first, so the class 2 pointer must still start at the lowest queue.
    for (int q = 48; q < 56; q++) set_queue(q, 2047, (q + 1) % 4);
    for (int q = 48; q < 56; q++) fill_queue(q, 3, 40, 600);
    settle();
    empty_tcont(6, 20000, 20000, 1'b1);
    for (int q = 48; q < 56; q++) set_queue(q, 2047, (q % 2) ? 2 : 3);
    for (int q = 48; q < 56; q++) fill_queue(q, 2, 40, 600);
    settle();
    empty_tcont(6, 3000, 9000, 1'b1);

    // Quanta above the floor, with frames that use up every queue's deficit exactly or leave it 4 bytes short of
    // the next frame, so that a quantum 4 bytes off in any queue changes the order.
    $display("%0t ns: quanta of 20,000 and 20,004 bytes", $realtime);
    map_tcont(7);
    for (int i = 0; i < 4; i++) begin
      for (int q = 56; q < 64; q++) begin
        set_quantum(q, (i % 2) ? 20000 : 20004);
        send(port_of(q), 16383);
        send(port_of(q), (i % 2) ? 3588 : 3604);
        send(port_of(q), 8);
      end
      settle();
      // load the second pair behind another allocation, so that it takes the other slot
      if (i >= 2) void'(allocate(5, 100, 1'b0));
      k = (i >= 2) ? allocate(7, 200000, 1'b0) : allocate_alone(7, 200000, 1'b0);
      wait_allocations();
      if (allocs[k].commands != 24)
        fail($sformatf("quanta above the floor: %0d commands, expected 24", allocs[k].commands));
    end

    // every classifier entry written valid or invalid and read back
    $display("%0t ns: classifier table read back", $realtime);
    for (int i = next_entry; i < NUM_ENTRIES; i++)
      reg_write('h1000 + 4 * i, {(i % 4 != 1), 7'b0, 8'(i), 16'(50000 + i)});
    reg_write('h1000 + 4 * 125, {1'b0, 7'b0, 8'd125, 16'd50125});
    for (int i = 0; i < NUM_ENTRIES; i++)
      reg_expect('h1000 + 4 * i, model.register_value('h1000 + 4 * i), '1, $sformatf("CLASSIFIER[%0d]", i));
    finish_run();
  endtask

  // All 1,024 descriptors in use, from one bank pattern
  task automatic run_free_limit();
    int k;
    start_run(1'b1);
    map_tcont(0);
    set_queue(0, 2047, 0);
    set_queue(1, 2047, 1);
    set_queue(2, 2047, 2);
    set_queue(3, 2047, 3);
    set_queue(4, 2047, 0);
    set_queue(5, 2047, 0);

    // every fourth descriptor to queue 0, so that its drain frees one bank
    $display("%0t ns: filling 1024 descriptors", $realtime);
    for (int i = 0; i < NUM_DESCRIPTORS; i++) send(port_of(i % 4), 64);
    settle();
    reg_expect('h0004, 32'h0, 32'h07FF0000, "STATUS with every descriptor in use");
    for (int i = 0; i < 4; i++) send(port_of(5), 64);
    settle();

    // drain queue 0 alone, then refill from the freed bank
    k = allocate_alone(0, 256 * 72, 1'b1);
    wait_allocation(k);
    reg_expect('h0004, {5'b0, 11'd256, 16'b0}, 32'h07FF0000, "STATUS after draining queue 0");
    for (int i = 0; i < 256; i++) send(port_of(4), rnd_range(1, 64));
    for (int i = 0; i < 2; i++) send(port_of(5), 64);
    settle();
    reg_expect('h0004, 32'h0, 32'h07FF0000, "STATUS after the refill");
    empty_tcont(0, 60000, 100000, 1'b1);
    finish_run();
  endtask

  // Two allocations of one T-CONT around the end of the first
  task automatic run_successor();
    int a;
    int b;
    int latency;
    longint predicted_end;
    start_run(1'b1);
    map_tcont(6);
    for (int q = 48; q < 56; q++) set_queue(q, 2047, (q % 4 == 0) ? 0 : 1);
    set_quantum(49, 3000);

    // calibrate the start latency
    for (int q = 48; q < 56; q++) fill_queue(q, 2, 40, 600);
    settle();
    a = allocate_alone(6, 1500, 1'b0);
    wait_allocation(a);
    latency = allocs[a].latency;

    $display("%0t ns: successor allocations", $realtime);
    for (int offset = -16; offset <= 16; offset++) begin
      for (int q = 48; q < 56; q++) if (chance(60)) fill_queue(q, 1, 40, 1200);
      fill_queue(48 + rnd_range(0, 7), 2, 40, 1200);
      settle();
      a = allocate_alone(6, rnd_range(300, 2500), 1'b0);
      while (!allocs[a].strobed) core_wait(1);
      predicted_end = allocs[a].strobe_cycle + latency + expected_cmds.size();
      b = push_allocation(6, rnd_range(100, 3000), offset % 2 != 0, LOAD_CYCLES, 1'b0, 0);
      allocs[b].offer_at = predicted_end + offset;
      wait_allocations();
    end

    // the successor accepted while the first is still loading
    for (int q = 48; q < 56; q++) fill_queue(q, 1, 40, 1200);
    settle();
    a = push_allocation(6, 900, 1'b1, 200, 1'b1, 8);
    b = push_allocation(6, 900, 1'b1, LOAD_CYCLES, 1'b0, 0);
    wait_allocations();
    empty_tcont(6, 3000, 6000, 1'b1);

    // QUEUE_CONFIG writes while the T-CONT is loaded and while it is active
    $display("%0t ns: QUEUE_CONFIG while loaded and active", $realtime);
    map_tcont(7);
    fill_queue(56, 10, 100, 100);
    fill_queue(57, 4, 100, 100);
    fill_queue(58, 30, 1500, 1500);
    settle();
    a = push_allocation(7, 60000, 1'b0, 400, 1'b1, 8);
    while (!allocs[a].accepted) core_wait(1);
    set_queue(56, 5, 0);
    set_queue(57, 7, 1);
    if (allocs[a].strobed) fail("QUEUE_CONFIG writes did not finish while the allocation was loaded");
    while (!allocs[a].strobed) core_wait(1);
    cmd_ready_percent = 5;
    core_wait(20);
    set_queue(58, 3, 0);
    if (allocs[a].ended) fail("QUEUE_CONFIG write did not finish while the allocation was active");
    cmd_ready_percent = 100;
    wait_allocation(a);
    core_wait(100);
    reg_expect('h2000 + 4 * 56, 32'd5, 32'h000307FF, "QUEUE_CONFIG[56] after the allocation");
    reg_expect('h2000 + 4 * 57, {14'b0, 2'd1, 16'd7}, 32'h000307FF, "QUEUE_CONFIG[57] after the allocation");
    reg_expect('h2000 + 4 * 58, 32'd3, 32'h000307FF, "QUEUE_CONFIG[58] after the allocation");
    fill_queue(56, 10, 100, 100);
    fill_queue(58, 5, 100, 100);
    settle();
    if (model.fifo[56].size() != 5 || model.fifo[58].size() != 3) fail("model thresholds not applied");
    empty_tcont(7, 3000, 6000, 1'b1);

    // Give T-CONTs 4 and 5 thresholds and classes that differ in every bit, so that a field taken from the
    // wrong record shows in the read-back after the write-back.
    $display("%0t ns: thresholds through loads, copies and write-backs", $realtime);
    map_tcont(4);
    map_tcont(5);
    for (int i = 0; i < 8; i++) begin
      set_queue(32 + i, 1365 ^ i, i % 4);
      set_queue(40 + i, 2047 ^ (1365 ^ i), 3 - i % 4);
    end
    cmd_ready_percent = 10;
    for (int round = 0; round < 6; round++) begin
      for (int q = 32; q < 48; q++) fill_queue(q, 2, 40, 300);
      settle();
      for (int i = 0; i < 3; i++) void'(allocate(4 + (i + round) % 2, 20000, chance(30)));

      // read the active T-CONT's queues while the standby set is filled beside it
      while (ended_count < allocs.size()) begin
        int tcont;
        tcont = allocs[ended_count].tcont;
        for (int q = tcont * 8; q < tcont * 8 + 8; q++)
          reg_expect('h2000 + 4 * q, model.register_value('h2000 + 4 * q), 32'h000307FF,
                     $sformatf("QUEUE_CONFIG[%0d] during an allocation of round %0d", q, round));
      end
      wait_allocations();
      for (int q = 32; q < 48; q++)
        reg_expect('h2000 + 4 * q, model.register_value('h2000 + 4 * q), 32'h000307FF,
                   $sformatf("QUEUE_CONFIG[%0d] after write-back round %0d", q, round));
    end
    cmd_ready_percent = 100;
    empty_tcont(4, 20000, 20000, 1'b1);
    empty_tcont(5, 20000, 20000, 1'b1);

    finish_run();
  endtask

  // Single-descriptor queues drained and refilled in the same cycle
  task automatic run_drain_refill();
    int a;
    start_run(1'b1);
    map_tcont(2);
    model.set_traffic(2);
    for (int i = 0; i < 48; i++) begin
      for (int q = 16; q < 24; q++) send(port_of(q), rnd_range(1, 100));
      wait_switch_idle();
      core_wait(80);
      a = allocate_alone(2, 8000, 1'b0);
      while (!allocs[a].accepted) core_wait(1);
      core_wait(LOAD_CYCLES - 16 + (i % 24));
      #(real'(i % 5) * 1.3);
      for (int q = 16; q < 24; q++) send(port_of(q), rnd_range(1, 100));
      wait_allocations();
      for (int j = 0; j < 4 && model.outstanding_in_tcont(2) > 0; j++) begin
        core_wait(100);
        a = allocate_alone(2, 8000, 1'b0);
        wait_allocations();
      end
      if (i % 8 == 7) begin
        core_wait(50);
        reg_expect('h0004, {5'b0, 11'd1024, 16'b0}, 32'h07FF0000, $sformatf("STATUS after drain %0d", i));
      end
    end
    finish_run();
  endtask

  // Enqueues to every queue of a T-CONT in each cycle of its load
  task automatic run_load_enqueue();
    int a;
    start_run(1'b1);
    map_tcont(3);
    model.set_traffic(3);
    for (int q = 24; q < 32; q++) traffic_queues.push_back(q);
    traffic_length_max = 200;
    sw_gap_percent = 0;
    for (int i = 0; i < 24; i++) begin
      traffic_on = 1'b1;
      repeat (i % 7) @(posedge sw_clk);
      #(real'(i) * 0.37);
      a = push_allocation(3, rnd_range(400, 3000), chance(30), LOAD_CYCLES + (i % 5), 1'b0, 0);
      while (!allocs[a].strobed) core_wait(1);
      core_wait(10);
      traffic_on = 1'b0;
      wait_allocations();
    end
    finish_run();
  endtask

  // Minimum packets: decisions per cycle and statistics under heavy tail drop
  task automatic run_min_packets();
    int a;
    int gaps_bad;
    longint span;
    longint decisions;
    real rate;
    start_run(1'b1);
    map_tcont(10);
    fill_queue(80, 600, 1, 1);
    settle();
    record_cycles = 1'b1;
    a = allocate_alone(10, 600 * 16, 1'b0);
    wait_allocation(a);
    record_cycles = 1'b0;
    gaps_bad = 0;
    decisions = command_cycles.size() - 1;
    for (int i = 1; i < command_cycles.size(); i++) begin
      decisions += command_rounds[i];
      if (command_cycles[i] - command_cycles[i - 1] > 1 + command_rounds[i]) begin
        gaps_bad++;
        if (gaps_bad <= 3)
          fail($sformatf("single queue: %0d cycles between commands %0d and %0d", command_cycles[i] -
                         command_cycles[i - 1], i - 1, i));
      end
    end
    span = command_cycles[command_cycles.size() - 1] - command_cycles[0];
    rate = real'(decisions) / real'(span);
    $display("FIGURE decisions_per_cycle %0.3f", rate);
    if (gaps_bad > 0) fail($sformatf("single queue: %0d gaps longer than one decision", gaps_bad));

    // heavy tail drop with minimum packets
    $display("%0t ns: tail drop with minimum packets", $realtime);
    map_tcont(11);
    model.set_traffic(11);
    for (int q = 88; q < 96; q++) begin
      set_queue(q, 4, 0);
      traffic_queues.push_back(q);
    end
    traffic_length_max = 8;
    traffic_miss_percent = 10;
    traffic_on = 1'b1;
    alloc_gen_tconts = '{11};
    alloc_gen_depth = 4;
    alloc_gen_grant_min = 16;
    alloc_gen_grant_max = 200;
    alloc_gen_on = 1'b1;
    for (int i = 0; i < 6; i++) begin
      logic [31:0] data;
      core_wait(400);
      reg_read('h4008 + 16 * (88 + i), data);
    end
    finish_run();
  endtask

  // Backpressure on every port
  task automatic run_backpressure();
    int k;
    longint accepted_before;
    longint accepted_late;
    start_run(1'b1);
    for (int t = 12; t < 16; t++) begin
      map_tcont(t);
      model.set_traffic(t);
      for (int q = t * 8; q < t * 8 + 8; q++) begin
        set_queue(q, 24, q % 4);
        traffic_queues.push_back(q);
      end
    end
    map_tcont(16);
    cmd_ready_percent = 40;
    sw_gap_percent = 30;
    drop_ready_percent = 60;
    traffic_miss_percent = 25;
    traffic_on = 1'b1;
    alloc_gen_tconts = '{12, 13, 14, 15};
    alloc_gen_depth = 6;
    alloc_gen_grant_min = 100;
    alloc_gen_grant_max = 5000;
    alloc_gen_dbru_percent = 30;
    alloc_gen_on = 1'b1;
    core_wait(3000);

    // an exact T-CONT among them, with a stalling MAC
    for (int q = 128; q < 136; q++) fill_queue(q, rnd_range(0, 4), 1, 3000);
    settle();
    while (model.tcont_backlogged(16)) begin
      k = allocate(16, rnd_range(100, 4000), chance(50));
      wait_allocation(k);
    end

    // drop return held low until the enqueue port stops
    $display("%0t ns: drop return held low", $realtime);
    traffic_miss_percent = 60;
    sw_gap_percent = 0;
    drop_ready_hold_low = 1'b1;
    core_wait(600);
    accepted_before = sw_accepted;
    #(5000.0);
    accepted_late = sw_accepted;
    #(1500.0);
    if (sw_accepted != accepted_late)
      fail($sformatf("enqueue port still took %0d descriptors 5 us into a drop-return stall",
                     sw_accepted - accepted_late));
    $display("%0t ns: %0d descriptors taken during the stall", $realtime, sw_accepted - accepted_before);
    drop_ready_hold_low = 1'b0;
    traffic_miss_percent = 25;
    sw_gap_percent = 30;
    core_wait(3000);
    finish_run();
  endtask

  // Mode changes under traffic
  task automatic run_mode_switch();
    int k;
    int grant;
    int frames;
    bit xgs;
    start_run(1'b1);
    for (int t = 0; t < 4; t++) begin
      map_tcont(t);
      model.set_traffic(t);
      for (int q = t * 8; q < t * 8 + 8; q++) begin
        set_queue(q, 24, q % 2);
        traffic_queues.push_back(q);
      end
    end
    map_port(port_of(32), 32);
    map_port(port_of(40), 40);
    map_port(high_port_of(40), 40);
    traffic_on = 1'b1;
    sw_gap_percent = 40;
    alloc_gen_tconts = '{0, 1, 2, 3};
    alloc_gen_depth = 4;
    alloc_gen_grant_min = 200;
    alloc_gen_grant_max = 3000;
    alloc_gen_dbru_percent = 20;
    for (int i = 0; i < 8; i++) begin
      xgs = mac_xgs;
      alloc_gen_on = 1'b1;
      core_wait(1200);

      // grants that end within 4 bytes of a frame
      fill_queue(32, 6, 1, 1500);
      settle();
      grant = 0;
      for (int j = 0; j < 3; j++)
        grant += frame_bytes(xgs, model.fifo[32][j].length);
      frames = grant;
      grant += i % 4;
      k = allocate(4, grant, 1'b1);
      wait_allocation(k);
      if (allocs[k].frame_sum != frames || allocs[k].commands != 3)
        fail($sformatf("%s grant %0d: %0d commands and %0d frame bytes, expected 3 and %0d", xgs ? "XGS" : "GPON",
                       grant, allocs[k].commands, allocs[k].frame_sum, frames));
      k = allocate(4, 20000, 1'b0);
      wait_allocation(k);

      // ports above 4,095 across a change to GPON
      if (xgs) begin
        send(high_port_of(40), rnd_range(60, 900));
        send(port_of(40), rnd_range(60, 900));
        send(high_port_of(40), rnd_range(60, 900));
        send(port_of(40), rnd_range(60, 900));
        settle();
      end else begin
        k = allocate(5, 20000, 1'b1);
        wait_allocation(k);
        wait_drops();
      end

      $display("%0t ns: mode change %0d", $realtime, i + 1);
      switch_mode(!xgs);
    end
    k = allocate(5, 20000, 1'b1);
    wait_allocation(k);
    finish_run();
  endtask

  // GPON rules
  task automatic run_gpon();
    int k;
    int grant;
    start_run(1'b1);
    map_tcont(12);
    map_port(high_port_of(96), 96);
    map_port(high_port_of(97), 97);
    send(port_of(96), 100);
    send(high_port_of(96), 200);
    send(port_of(96), 300);
    send(high_port_of(96), 64);
    send(high_port_of(97), 5000);
    send(port_of(97), 40);
    settle();
    switch_mode(1'b0);

    // pick drops of ports that only XGS carries
    k = allocate_alone(12, 30000, 1'b1);
    wait_allocation(k);
    wait_drops();

    // 4,095-byte fragments and DRR with GEM frames
    $display("%0t ns: GPON fragments", $realtime);
    set_quantum(98, 1500);
    fill_queue(98, 2, 9000, 9000);
    fill_queue(99, 1, 4096, 4096);
    fill_queue(99, 1, 4095, 4095);
    fill_queue(99, 1, 4094, 4094);
    settle();
    k = allocate_alone(12, 5000, 1'b1);
    wait_allocation(k);
    k = allocate_alone(12, 9000, 1'b0);
    wait_allocation(k);
    empty_tcont(12, 9, 12000, 1'b1);

    $display("%0t ns: GPON classes and quanta", $realtime);
    map_tcont(13);
    for (int q = 104; q < 112; q++) begin
      set_queue(q, 2047, rnd_range(0, 3));
      set_quantum(q, rnd_range(0, 20000));
      fill_queue(q, rnd_range(0, 5), 1, 5000);
    end
    settle();
    empty_tcont(13, 0, 10000, 1'b1);

    // grants around one frame
    for (int i = 0; i < 8; i++) begin
      fill_queue(104, 2, 1, 300);
      settle();
      grant = frame_bytes(1'b0, model.fifo[104][0].length) + i - 4;
      k = allocate_alone(13, grant < 0 ? 0 : grant, 1'b0);
      wait_allocation(k);
      empty_tcont(13, 2000, 2000, 1'b1);
    end

    // classifier drop of a high port in GPON mode
    send(high_port_of(96), 100);
    send(port_of(100), 1);
    settle();
    empty_tcont(12, 1000, 1000, 1'b1);

    // minimum packets in GPON
    fill_queue(105, 200, 1, 1);
    settle();
    k = allocate_alone(13, 200 * 6, 1'b1);
    wait_allocation(k);
    finish_run();
  endtask

  // Each reset alone in mid-traffic, with an access in the first cycle after it
  task automatic run_reset_traffic();
    int k;
    longint release_cycle;
    longint accepted_before;
    realtime init_time;
    logic [31:0] data;
    logic [31:0] quantum_before;
    bit acked;

    start_run(1'b1);
    for (int t = 0; t < 4; t++) begin
      map_tcont(t);
      model.set_traffic(t);
      for (int q = t * 8; q < t * 8 + 8; q++) begin
        set_queue(q, 32, q % 4);
        traffic_queues.push_back(q);
      end
    end
    set_quantum(5, 4321);
    traffic_miss_percent = 10;
    sw_gap_percent = 20;
    cmd_ready_percent = 80;
    drop_ready_percent = 70;
    traffic_on = 1'b1;
    alloc_gen_tconts = '{0, 1, 2, 3};
    alloc_gen_depth = 4;
    alloc_gen_on = 1'b1;
    core_wait(3000);

    // switch reset alone
    $display("%0t ns: sw_rst_n alone", $realtime);
    #(real'(rnd_range(0, 8000)) / 1000.0);
    sw_rst_n = 1'b0;
    model.switch_reset();
    sw_gap_percent = 0;
    #(400.0);
    @(posedge sw_clk);
    #(DRIVE_NS);
    if (!sw_desc_valid) fail("bench: no descriptor offered at the end of sw_rst_n");
    accepted_before = sw_accepted;
    release_cycle = sw_cycle;
    sw_rst_n = 1'b1;
    while (sw_accepted == accepted_before && sw_cycle - release_cycle < 100) @(posedge sw_clk);
    #(DRIVE_NS);
    $display("%0t ns: first descriptor after sw_rst_n taken in sw_clk cycle %0d", $realtime,
             sw_cycle - release_cycle);
    if (sw_cycle - release_cycle > 9)
      fail($sformatf("sw_desc_ready rose %0d sw_clk cycles after sw_rst_n, limit 8", sw_cycle - release_cycle - 1));
    sw_gap_percent = 20;
    core_wait(2000);

    // register reset alone, with a request outstanding and one in its first cycle
    $display("%0t ns: reg_rst_n alone", $realtime);
    quantum_before = model.quantum[5];
    while (reg_lock) @(posedge reg_clk);
    reg_lock = 1'b1;
    @(posedge reg_clk);
    #(DRIVE_NS);
    reg_req = 1'b1;
    reg_we = 1'b0;
    reg_addr = 16'h0000;
    reg_waiting = 1'b1;
    @(posedge reg_clk);
    #(DRIVE_NS);
    reg_req = 1'b0;
    #(3.0);
    reg_rst_n = 1'b0;
    reg_waiting = 1'b0;
    #(400.0);
    @(posedge reg_clk);
    #(DRIVE_NS);
    reg_rst_n = 1'b1;
    reg_req = 1'b1;
    reg_we = 1'b1;
    reg_addr = 16'h3000 + 4 * 5;
    reg_wdata = 32'd777;
    @(posedge reg_clk);
    #(DRIVE_NS);
    reg_req = 1'b0;
    repeat (40) @(posedge reg_clk);
    reg_lock = 1'b0;
    reg_expect('h3000 + 4 * 5, quantum_before, '1, "QUANTUM[5] after a write in the first cycle after reg_rst_n");
    reg_expect('h1000, {1'b1, 7'b0, 8'd0, 16'(port_of(0))}, '1, "CLASSIFIER[0] kept through reg_rst_n");

    // register reset with a request in the fourth cycle
    while (reg_lock) @(posedge reg_clk);
    reg_lock = 1'b1;
    @(posedge reg_clk);
    #(DRIVE_NS);
    reg_rst_n = 1'b0;
    #(400.0);
    @(posedge reg_clk);
    #(DRIVE_NS);
    reg_rst_n = 1'b1;
    repeat (3) @(posedge reg_clk);
    #(DRIVE_NS);
    reg_req = 1'b1;
    reg_we = 1'b0;
    reg_addr = 16'h0000;
    reg_waiting = 1'b1;
    @(posedge reg_clk);
    #(DRIVE_NS);
    reg_req = 1'b0;
    acked = 1'b0;
    for (int i = 0; i < 100 && !acked; i++) begin
      @(posedge reg_clk);
      if (reg_ack === 1'b1) begin
        acked = 1'b1;
        data = reg_rdata;
      end
    end
    #(DRIVE_NS);
    reg_waiting = 1'b0;
    reg_lock = 1'b0;
    if (!acked) fail("no reg_ack for a request in the 4th reg_clk cycle after reg_rst_n");
    else if (data != 32'h43544D01) fail($sformatf("ID reads %08h after reg_rst_n", data));

    // core reset alone
    $display("%0t ns: core_rst_n alone", $realtime);
    core_wait(2000);
    #(real'(rnd_range(0, 6000)) / 1000.0);
    core_rst_n = 1'b0;
    alloc_gen_on = 1'b0;
    core_reset_asserted();
    sw_gap_percent = 0;
    #(400.0);
    while (reg_lock) @(posedge reg_clk);
    reg_lock = 1'b1;
    mac_offer_in_reset = 1'b1;
    k = allocate(0, 500, 1'b1);
    core_wait(2);
    if (!alloc_valid) fail("bench: no allocation offered at the end of core_rst_n");
    @(posedge reg_clk);
    #(DRIVE_NS);
    core_rst_n = 1'b1;
    core_reset_released();
    reg_req = 1'b1;
    reg_we = 1'b0;
    reg_addr = 16'h2000 + 4 * 3;
    reg_waiting = 1'b1;
    @(posedge reg_clk);
    #(DRIVE_NS);
    reg_req = 1'b0;
    first_accept_time = 0;
    wait_core_ready();
    mac_offer_in_reset = 1'b0;
    init_time = $realtime;
    acked = 1'b0;
    for (int i = 0; i < 100 && !acked; i++) begin
      @(posedge reg_clk);
      if (reg_ack === 1'b1) begin
        acked = 1'b1;
        data = reg_rdata;
      end
    end
    #(DRIVE_NS);
    reg_waiting = 1'b0;
    reg_lock = 1'b0;
    if (acked && data[10:0] != 11'd2047)
      fail($sformatf("QUEUE_CONFIG[3] read during initialization answered %08h", data));
    $display("%0t ns: register request during initialization %s", $realtime, acked ? "answered after it" :
             "not answered");
    if (first_accept_time == 0 || first_accept_time - init_time > 9 * 8.0 + 8.0)
      fail($sformatf("first descriptor after core_rst_n taken %0.1f ns after alloc_ready rose", first_accept_time -
                     init_time));
    else $display("%0t ns: first descriptor after core_rst_n taken %0.1f ns after alloc_ready rose", $realtime,
                  first_accept_time - init_time);
    wait_allocation(k);
    traffic_on = 1'b0;
    wait_switch_idle();
    core_wait(100);
    reg_expect('h1000, 32'h0, '1, "CLASSIFIER[0] after core_rst_n");
    reg_expect('h2000 + 4 * 9, 32'd2047, 32'h000307FF, "QUEUE_CONFIG[9] after core_rst_n");
    reg_expect('h3000 + 4 * 5, 32'd0, '1, "QUANTUM[5] after core_rst_n");
    reg_expect('h4004 + 16 * 3, 32'd0, '1, "TX_BYTES[3] after core_rst_n");
    reg_expect('h0004, {5'b0, 11'd1024, 16'b0}, 32'h07FF0000, "STATUS after core_rst_n");

    // traffic again on the new configuration
    for (int t = 0; t < 4; t++) begin
      map_tcont(t);
      model.set_traffic(t);
      for (int q = t * 8; q < t * 8 + 8; q++) set_queue(q, 32, q % 4);
    end
    sw_gap_percent = 20;
    traffic_on = 1'b1;
    alloc_gen_on = 1'b1;
    core_wait(3000);
    finish_run();
  endtask

  // Resets at their minimum length across each crossing
  task automatic reset_pulse(int kind, realtime length);
    if (kind == 0 || kind == 3) begin
      core_rst_n = 1'b0;
      core_reset_asserted();
    end
    if (kind == 1 || kind == 3) begin
      sw_rst_n = 1'b0;
      model.switch_reset();
    end
    if (kind == 2 || kind == 3) reg_rst_n = 1'b0;
    #(length);
    if (kind == 0 || kind == 3) begin
      core_rst_n = 1'b1;
      core_reset_released();
    end
    if (kind == 1 || kind == 3) sw_rst_n = 1'b1;
    if (kind == 2 || kind == 3) reg_rst_n = 1'b1;
  endtask

  task automatic run_reset_sweep();
    string kind_name[4];
    string transfer_name[3];
    int steps;
    int k;
    realtime step_ns;
    realtime release_time;
    bit acked;
    logic [31:0] data;
    kind_name = '{"core_rst_n", "sw_rst_n", "reg_rst_n", "all resets"};
    transfer_name = '{"enqueue", "drop return", "register access"};
    start_run(1'b1);
    map_tcont(1);
    model.set_traffic(1);
    for (int kind = 0; kind < 4; kind++) begin
      for (int transfer = 0; transfer < 3; transfer++) begin
        if (kind == 1 && transfer == 2) continue;
        if (kind == 2 && transfer != 2) continue;
        steps = (transfer == 2) ? 12 : 16;
        step_ns = (transfer == 2) ? 20.0 : 8.0;
        $display("%0t ns: %s across the %s, %0d steps", $realtime, kind_name[kind], transfer_name[transfer], steps);
        for (int step = 0; step < steps; step++) begin

          // start the transfer at a clock edge
          if (transfer == 2) begin
            while (reg_lock) @(posedge reg_clk);
            reg_lock = 1'b1;
            @(posedge reg_clk);
            #(DRIVE_NS);
            reg_req = 1'b1;
            reg_we = 1'b0;
            reg_addr = 16'h0000;
            reg_waiting = 1'b1;
            @(posedge reg_clk);
            #(DRIVE_NS);
            reg_req = 1'b0;
            #(step_ns * step + 0.2);
          end else begin
            @(posedge sw_clk);
            send(transfer == 0 ? port_of(8 + step % 8) : 3000 + step, rnd_range(1, 200));
            #(step_ns * step + 0.3);
          end

          // reset of minimum length
          reset_pulse(kind, RESET_MIN_NS);
          release_time = $realtime;
          if (transfer == 2) begin
            if (kind == 0) begin
              wait_core_ready();
              repeat (60) @(posedge reg_clk);
            end else repeat (20) @(posedge reg_clk);
            #(DRIVE_NS);
            reg_req = 1'b0;
            reg_waiting = 1'b0;
            reg_lock = 1'b0;
          end
          // let a descriptor held through the reset pass the empty classifier first
          if (kind == 0 || kind == 3) begin
            wait_core_ready();
            core_wait(100);
            map_tcont(1);
            model.set_traffic(1);
          end
          repeat (4) @(posedge reg_clk);
          reg_expect('h0000, 32'h43544D01, '1, $sformatf("ID after %s at step %0d", kind_name[kind], step));

          // a descriptor through the block after the reset
          if (step % 4 == 3) begin
            send(port_of(8 + step % 8), rnd_range(1, 500));
            wait_switch_idle();
            core_wait(60);
            k = allocate_alone(1, 3000, 1'b1);
            wait_allocation(k);
          end
          if (kind == 0 || kind == 3) begin
            core_wait(100);
            k = allocate_alone(1, 20000, 1'b0);
            wait_allocation(k);
            core_wait(40);
            reg_expect('h0004, {5'b0, 11'd1024, 16'b0}, 32'h07FF0000,
                       $sformatf("STATUS after %s at step %0d", kind_name[kind], step));
          end
        end
      end
    end
    finish_run();
  endtask

  // Gaps between the commands of one queue in one allocation, counting model rounds as decisions. Gaps before
  // command number exempt are left out of the count and reported in first_gap only.
  function automatic int command_gaps(int k, int queue, int exempt, output real rate, output int commands,
                                      output int first_gap);
    longint first;
    longint last;
    longint decisions;
    int gaps;
    first = -1;
    last = -1;
    decisions = 0;
    gaps = 0;
    commands = 0;
    first_gap = -1;
    foreach (taken_cycles[i]) begin
      if (taken_allocs[i] != k || taken_queues[i] != queue) continue;
      if (first < 0) first = taken_cycles[i];
      else begin
        decisions += 1 + taken_rounds[i];
        if (taken_cycles[i] - last > 1 + taken_rounds[i]) begin
          if (commands >= exempt) gaps++;
          if (first_gap < 0) first_gap = commands;
        end
      end
      last = taken_cycles[i];
      commands++;
    end
    rate = (last > first) ? real'(decisions) / real'(last - first) : 0.0;
    return gaps;
  endfunction

  function automatic string bound_note(int k);
    return allocs[k].uncontended ? $sformatf("checked against %0d cycles", STARTUP_LIMIT) :
                                   {"contended (", contention[k], "), not held to the bound"};
  endfunction

  function automatic longint gap_to_end(int k, int places);
    return (k - places >= 0) ? allocs[k].strobe_cycle - allocs[k - places].end_offer_cycle : -1;
  endfunction

  function void clear_taken();
    taken_cycles.delete();
    taken_queues.delete();
    taken_allocs.delete();
    taken_rounds.delete();
  endfunction

  // A queue alone in its class, below its head frame at the start and in mid-allocation
  task automatic run_drr_single();
    int k;
    start_run(1'b1);
    map_tcont(20);
    for (int q = 160; q < 164; q++) set_queue(q, 2047, 1);

    // floor quantum with 72-byte frames: a round at the start, then one in mid-allocation
    $display("%0t ns: single queue, quantum 16,392", $realtime);
    set_quantum(160, 16392);
    set_quantum(161, 16392);
    fill_queue(160, 600, 64, 64);
    settle();
    k = allocate_alone(20, 100 * 72, 1'b0);
    wait_allocation(k);
    k = allocate_alone(20, 300 * 72, 1'b0);
    wait_allocation(k);

    // a second queue of the class behind the carried deficit
    $display("%0t ns: second queue of the class, quantum 16,392", $realtime);
    fill_queue(161, 10, 64, 64);
    settle();
    k = allocate_alone(20, 400 * 72, 1'b0);
    wait_allocation(k);
    empty_tcont(20, 20000, 40000, 1'b1);

    // largest quantum: 7 frames of 16,392 bytes, then 72-byte frames until 55 bytes are left
    $display("%0t ns: single queue, quantum 131,071", $realtime);
    set_quantum(162, 131071);
    set_quantum(163, 131071);
    fill_queue(162, 7, 16383, 16383);
    fill_queue(162, 300, 64, 64);
    settle();
    k = allocate_alone(20, 150000, 1'b0);
    wait_allocation(k);

    $display("%0t ns: second queue of the class, quantum 131,071", $realtime);
    fill_queue(162, 7, 16383, 16383);
    fill_queue(162, 400, 64, 64);
    fill_queue(163, 20, 64, 64);
    settle();
    k = allocate_alone(20, 150000, 1'b0);
    wait_allocation(k);
    empty_tcont(20, 100000, 150000, 1'b1);
    finish_run();
  endtask

  // Pops from one bank while a run of commands pushes its descriptors back
  task automatic run_list_timing();
    int k;
    int sent;
    localparam int PUSH_AFTER_POP_DELAYS = 32;
    start_run(1'b1);
    map_tcont(21);
    map_tcont(22);
    set_queue(168, 2047, 0);
    for (int q = 169; q < 172; q++) set_queue(q, 2047, 1);

    // every fourth descriptor to queue 168, so that its descriptors share one bank
    $display("%0t ns: filling 1024 descriptors", $realtime);
    for (int i = 0; i < NUM_DESCRIPTORS; i++) send(port_of(168 + i % 4), 64);
    settle();
    k = allocate_alone(21, 64 * 72, 1'b0);
    wait_allocation(k);
    reg_expect('h0004, {5'b0, 11'd64, 16'b0}, 32'h07FF0000, "STATUS with 64 descriptors free");

    // a burst to one queue pops the bank back to back while the frees of the run reach it
    for (int i = 0; i < 10; i++) begin
      $display("%0t ns: burst %0d cycles after the strobe", $realtime, 2 * i);
      k = allocate_alone(21, 32 * 72, 1'b0);
      while (!allocs[k].strobed) core_wait(1);
      core_wait(2 * i);
      fill_queue(176, 32, 1, 64);
      wait_allocation(k);
      settle();
    end

    // A single enqueue swept around the free of a one-command allocation, so that the free reaches the bank that
    // the enqueue popped one or two cycles before. The enqueue goes before the strobe, because one sent after it
    // waits for the release of the allocation's set.
    for (int delay = 0; delay < PUSH_AFTER_POP_DELAYS; delay++) begin
      $display("%0t ns: one enqueue %0d cycles after the acceptance of a one-command allocation", $realtime,
               LOAD_CYCLES - PUSH_AFTER_POP_DELAYS + delay);
      k = allocate_alone(21, 72, 1'b0);
      while (!allocs[k].accepted) core_wait(1);
      core_wait(LOAD_CYCLES - PUSH_AFTER_POP_DELAYS + delay);
      send(port_of(176), 1);
      wait_allocation(k);
      settle();
    end

    // With no entry free, each enqueue must pop an entry that the run has just pushed
    $display("%0t ns: one enqueue behind each command, with every descriptor in use", $realtime);
    fill_queue(176, 64, 1, 64);
    settle();
    reg_expect('h0004, 32'h0, 32'h07FF0000, "STATUS with every descriptor in use");
    k = allocate_alone(21, 100 * 72, 1'b0);
    while (!allocs[k].strobed) core_wait(1);
    sent = 0;
    while (!allocs[k].ended) begin
      if (allocs[k].commands > sent) begin
        send(port_of(176), 1);
        sent++;
      end
      core_wait(1);
    end
    settle();
    finish_run();
  endtask

  // Start latency with a first queue below its head frame, and for a successor
  task automatic run_start_bound();
    int x;
    int y;
    int z;
    int first;
    int second;
    int worst;
    int checked;
    int successor_idles[$] = '{1, 2, 3, 4, 15, 16};
    localparam int LATE_COPY_STROBES = 8;
    longint base;
    start_run(1'b1);
    checked = latency_samples;
    for (int t = 24; t < 28; t++) map_tcont(t);

    // Frames of 16,392 bytes against the floor quantum leave queue 208 at deficit 0 after each allocation, below
    // its next frame. The strobe of T-CONT 26 is swept across the copy of its slot into the set that T-CONT 24 frees.
    $display("%0t ns: first queue below its head frame, strobe swept across the copy", $realtime);
    fill_queue(208, 24, 16383, 16383);
    fill_queue(200, 24, 100, 100);
    worst = 0;
    for (int offset = 1; offset <= 24; offset++) begin
      fill_queue(192, 130, 1, 1);
      settle();
      base = core_cycle + 4;
      x = push_allocation(24, 130 * 16, 1'b0, LOAD_CYCLES, 1'b0, 0);
      allocs[x].offer_at = base;
      y = push_allocation(25, 108, 1'b0, LOAD_CYCLES, 1'b1, 1);
      allocs[y].offer_at = base + LOAD_CYCLES + 2;
      z = push_allocation(26, 16392, 1'b0, LOAD_CYCLES, 1'b1, offset);
      allocs[z].offer_at = base + 2 * LOAD_CYCLES + 4;
      wait_allocations();
      $display("FIGURE start_latency_carried_%0d_cycles %0d", offset, allocs[z].latency);
      $display("%0t ns: T-CONT 26 strobed %0d cycles after the end before it and %0d after the end two before, latency %0d cycles, %s",
               $realtime, gap_to_end(z, 1), gap_to_end(z, 2), allocs[z].latency, bound_note(z));
      if (allocs[z].uncontended && allocs[z].latency > worst) worst = allocs[z].latency;
    end
    $display("FIGURE start_latency_carried_cycles %0d", worst);

    // Three 16-head loads accepted back to back make the slot of T-CONT 26 ready late, so that its copy into the
    // standby set can start at a strobe that meets every condition. The strobe is swept across the copy.
    $display("%0t ns: first queue below its head frame, strobe swept across a late copy", $realtime);
    for (int q = 193; q < 216; q++) if (q % 8 != 0) set_queue(q, 2047, 3);
    for (int q = 193; q < 216; q++) if (q % 8 != 0) fill_queue(q, 2, 64, 64);
    fill_queue(208, LATE_COPY_STROBES, 16383, 16383);
    fill_queue(200, LATE_COPY_STROBES, 100, 100);
    worst = 0;
    for (int idle = 26; idle < 26 + LATE_COPY_STROBES; idle++) begin
      fill_queue(192, 2, 1, 1);
      settle();
      base = core_cycle + 4;
      x = push_allocation(24, 16, 1'b0, LOAD_CYCLES, 1'b0, 0);
      y = push_allocation(25, 108, 1'b0, LOAD_CYCLES, 1'b1, 1);
      z = push_allocation(26, 16392, 1'b0, LOAD_CYCLES, 1'b1, idle);
      allocs[x].offer_at = base;
      allocs[y].offer_at = base;
      allocs[z].offer_at = base;
      wait_allocations();
      $display("%0t ns: T-CONT 25 strobed %0d cycles after its acceptance, latency %0d cycles, %s", $realtime,
               allocs[y].strobe_cycle - allocs[y].accept_cycle, allocs[y].latency, bound_note(y));
      $display("FIGURE start_latency_late_copy_%0d_cycles %0d", idle, allocs[z].latency);
      $display("%0t ns: T-CONT 26 strobed %0d cycles after its acceptance, %0d after the end before it and %0d after the end two before, latency %0d cycles, %s",
               $realtime, allocs[z].strobe_cycle - allocs[z].accept_cycle, gap_to_end(z, 1), gap_to_end(z, 2),
               allocs[z].latency, bound_note(z));
      if (allocs[z].uncontended && allocs[z].latency > worst) worst = allocs[z].latency;
    end
    $display("FIGURE start_latency_late_copy_cycles %0d", worst);

    // a second allocation of one T-CONT strobed after the first one's end
    $display("%0t ns: successor strobed after the end of the first", $realtime);
    worst = 0;
    foreach (successor_idles[i]) begin
      fill_queue(216, 90, 1, 1);
      settle();
      base = core_cycle + 4;
      first = push_allocation(27, 80 * 16, 1'b0, LOAD_CYCLES, 1'b0, 0);
      allocs[first].offer_at = base;
      second = push_allocation(27, 10 * 16, 1'b0, LOAD_CYCLES, 1'b1, successor_idles[i]);
      allocs[second].offer_at = base + LOAD_CYCLES + 2;
      wait_allocations();
      $display("FIGURE start_latency_successor_%0d_cycles %0d", successor_idles[i], allocs[second].latency);
      $display("%0t ns: successor strobed %0d cycles after the first one's end, latency %0d cycles, %s", $realtime,
               gap_to_end(second, 1), allocs[second].latency, bound_note(second));
      if (allocs[second].uncontended && allocs[second].latency > worst) worst = allocs[second].latency;
    end
    $display("FIGURE start_latency_successor_cycles %0d", worst);

    checked = latency_samples - checked;
    $display("start_bound: %0d strobes checked against %0d cycles", checked, STARTUP_LIMIT);
    if (checked == 0) fail("start_bound: no strobe met the start latency conditions, so the bound was never checked");
    finish_run();
  endtask

  // Decisions a cycle of one queue alone, under enqueue load, and across back-to-back allocations
  task automatic run_stream_load();
    int a;
    int gaps;
    int commands;
    int first;
    int first_gap;
    longint quiet;
    real rate;
    real worst;
    start_run(1'b1);
    map_tcont(28);
    set_queue(224, 2047, 0);
    set_queue(225, 2047, 3);

    // a plain stream, strobed well clear of the last end
    $display("%0t ns: single queue alone", $realtime);
    fill_queue(224, 300, 1, 1);
    settle();
    clear_taken();
    record_all = 1'b1;
    quiet = last_end_cycle;
    a = push_allocation(28, 300 * 16, 1'b0, LOAD_CYCLES, 1'b1, QUIET_BEFORE_STROBE + 1);
    wait_allocation(a);
    record_all = 1'b0;
    quiet = allocs[a].strobe_cycle - quiet;
    gaps = command_gaps(a, 224, 0, rate, commands, first_gap);
    $display("stream_load: plain stream, %0d commands of queue 224, %0d gaps, strobe %0d cycles after the last end",
             commands, gaps, quiet);
    if (quiet <= QUIET_BEFORE_STROBE) fail($sformatf("plain stream strobed %0d cycles after the last end", quiet));
    $display("FIGURE decisions_per_cycle_plain %0.3f", rate);
    if (commands != 300 || gaps > 0)
      fail($sformatf("plain stream: %0d commands, %0d gaps, %0.3f decisions a cycle, expected one every cycle",
                     commands, gaps, rate));

    // one enqueue every 4 cycles to a lower class of the same T-CONT while its top queue streams
    $display("%0t ns: single queue with an enqueue every 4 cycles beside it", $realtime);
    fill_queue(224, 600, 1, 1);
    fill_queue(225, 2, 1, 1);
    settle();
    model.set_traffic(28);
    clear_taken();
    record_all = 1'b1;
    quiet = last_end_cycle;
    a = push_allocation(28, 600 * 16, 1'b0, LOAD_CYCLES, 1'b1, QUIET_BEFORE_STROBE + 1);
    while (!allocs[a].strobed) core_wait(1);
    quiet = allocs[a].strobe_cycle - quiet;
    if (quiet <= QUIET_BEFORE_STROBE) fail($sformatf("stream under enqueue load strobed %0d cycles after the last end", quiet));
    fork
      begin
        for (int i = 0; i < 150 && !allocs[a].ended; i++) begin
          send(port_of(225), 1);
          core_wait(4);
        end
      end
    join_none
    wait_allocation(a);
    record_all = 1'b0;
    gaps = command_gaps(a, 224, 0, rate, commands, first_gap);
    $display("stream_load: %0d commands of queue 224, %0d gaps, strobe %0d cycles after the last end, %0d descriptors taken by the switch port",
             commands, gaps, quiet, sw_accepted);
    $display("FIGURE decisions_per_cycle_enqueue %0.3f", rate);
    if (commands != 600 || rate < ENQUEUE_LOAD_RATE - ENQUEUE_LOAD_TOLERANCE ||
        rate > ENQUEUE_LOAD_RATE + ENQUEUE_LOAD_TOLERANCE)
      fail($sformatf("single queue under enqueue load: %0d commands, %0.3f decisions a cycle, expected %0.3f within %0.3f",
                     commands, rate, ENQUEUE_LOAD_RATE, ENQUEUE_LOAD_TOLERANCE));

    // four back-to-back allocations of two single-queue T-CONTs
    $display("%0t ns: back-to-back allocations", $realtime);
    map_tcont(29);
    map_tcont(30);
    fill_queue(232, 250, 1, 1);
    fill_queue(240, 250, 1, 1);
    settle();
    clear_taken();
    record_all = 1'b1;
    first = allocs.size();
    for (int i = 0; i < 4; i++) void'(allocate(29 + i % 2, 100 * 16, 1'b0));
    wait_allocations();
    record_all = 1'b0;
    worst = 1.0;
    for (int k = first; k < first + 4; k++) begin
      gaps = command_gaps(k, allocs[k].tcont * 8, STREAM_FILL_COMMANDS, rate, commands, first_gap);
      $display("stream_load: allocation %0d (T-CONT %0d) %0d commands, first gap after command %0d, %0d gaps after command %0d, %0.3f decisions a cycle",
               k, allocs[k].tcont, commands, first_gap, gaps, STREAM_FILL_COMMANDS, rate);
      if (rate < worst) worst = rate;
      if (gaps > 0)
        fail($sformatf("back-to-back allocation %0d: %0d gaps after the first %0d commands, %0.3f decisions a cycle", k,
                       gaps, STREAM_FILL_COMMANDS, rate));
    end
    $display("FIGURE decisions_per_cycle_burst %0.3f", worst);
    finish_run();
  endtask

  // Enqueues just after runs of stream commands while every descriptor is queued
  task automatic run_free_early();
    int k;
    int sent;
    start_run(1'b1);
    map_tcont(0);
    map_tcont(31);
    $display("%0t ns: filling 1024 descriptors", $realtime);
    fill_queue(0, 1000, 1, 1);
    fill_queue(248, 24, 1, 1);
    settle();
    reg_expect('h0004, 32'h0, 32'h07FF0000, "STATUS with every descriptor in use");

    // 12 commands, then 12 enqueues to another T-CONT from 1 to 12 cycles after the last of them
    for (int delay = 0; delay < 12; delay++) begin
      $display("%0t ns: enqueues %0d cycles after a run of 12 commands", $realtime, delay + 1);
      k = allocate_alone(0, 12 * 16, 1'b0);
      wait_allocation(k);
      core_wait(delay);
      fill_queue(249, 12, 1, 1);
      settle();
    end

    // one enqueue behind each command taken during a longer run
    $display("%0t ns: enqueues during a run of 200 commands", $realtime);
    k = allocate_alone(0, 200 * 16, 1'b0);
    while (!allocs[k].strobed) core_wait(1);
    sent = 0;
    while (!allocs[k].ended) begin
      if (allocs[k].commands > sent) begin
        send(port_of(249), 1);
        sent++;
      end
      core_wait(1);
    end
    settle();
    $display("%0t ns: %0d enqueues during the run", $realtime, sent);
    finish_run();
  endtask

  // Stream corners: epoch changes at every decision, enqueues at the tail, loads beside the chase,
  // and a mode change and core resets with chase reads in flight
  task automatic run_stream_corners();
    int k;
    int p;
    int q;
    longint base;
    start_run(1'b1);

    // Frames of 16,392 bytes against the floor quantum send one frame a queue a round, so the stream moves at
    // every decision.
    $display("%0t ns: stream moved at every decision", $realtime);
    map_tcont(16);
    for (int i = 0; i < 3; i++) begin
      for (int queue = 128; queue < 136; queue++) begin
        fill_queue(queue, 2, 16383, 16383);
        fill_queue(queue, 1 + (queue + i) % 3, 1, 64);
      end
      settle();
      empty_tcont(16, 200000, 262143, 1'b1);
    end

    // enqueues to the stream queue around the credit of its tail
    $display("%0t ns: enqueues to the stream queue at its tail", $realtime);
    map_tcont(17);
    model.set_traffic(17);
    for (int i = 0; i < 24; i++) begin
      fill_queue(136, 1 + i % 6, 1, 64);
      settle();
      k = allocate_alone(17, 4000, 1'b0);
      while (!allocs[k].strobed) core_wait(1);
      core_wait(i % 12);
      fill_queue(136, 4, 1, 64);
      wait_allocation(k);
    end
    stop_traffic();

    // a 16-head load accepted 64 cycles before its strobe while another queue streams
    $display("%0t ns: loads beside a streaming allocation", $realtime);
    map_tcont(13);
    map_tcont(14);
    for (int i = 0; i < 6; i++) begin
      fill_queue(112, 200, 1, 1);
      for (int queue = 104; queue < 112; queue++) fill_queue(queue, 3, 40, 200);
      settle();
      base = core_cycle + 4;
      p = push_allocation(14, 200 * 16, 1'b0, LOAD_CYCLES, 1'b0, 0);
      allocs[p].offer_at = base;
      q = push_allocation(13, 3000, 1'b0, LOAD_CYCLES, 1'b1, 1);
      allocs[q].offer_at = base + 205 + 2 * i;
      wait_allocations();
      $display("FIGURE start_latency_chase_load_%0d_cycles %0d", i, allocs[q].latency);
      $display("%0t ns: load accepted %0d cycles before the end of the streaming allocation, latency %0d cycles, %s",
               $realtime, allocs[p].end_cycle - allocs[q].accept_cycle, allocs[q].latency,
               bound_note(q));
    end

    // mode changes while the standby stream is being filled
    $display("%0t ns: mode changes with chase reads in flight", $realtime);
    map_tcont(18);
    for (int i = 0; i < 6; i++) begin
      fill_queue(144, 120, 1, 1);
      settle();
      strobe_hold = 1'b1;
      k = allocate(18, 100 * (mac_xgs ? 6 : 16), 1'b0);
      while (!allocs[k].accepted) core_wait(1);
      core_wait(16 + 3 * i);
      switch_mode(!mac_xgs, 1'b1);
      strobe_hold = 1'b0;
      wait_allocation(k);
    end

    // core resets in mid-allocation while the chase runs
    for (int i = 0; i < 3; i++) begin
      $display("%0t ns: core reset %0d cycles into a streaming allocation", $realtime, 30 + 7 * i);
      map_tcont(19);
      fill_queue(152, 300, 1, 1);
      settle();
      k = allocate_alone(19, 300 * 16, 1'b0);
      while (!allocs[k].strobed) core_wait(1);
      core_wait(30 + 7 * i);
      #(1.3);
      core_rst_n = 1'b0;
      core_reset_asserted();
      #(RESET_MIN_NS);
      core_rst_n = 1'b1;
      core_reset_released();
      wait_core_ready();
      repeat (4) @(posedge reg_clk);
      reg_expect('h0004, {5'b0, 11'd1024, 16'b0}, 32'h07FF0000, "STATUS after a core reset in mid-allocation");
    end
    map_tcont(19);
    fill_queue(152, 50, 1, 100);
    settle();
    empty_tcont(19, 2000, 5000, 1'b1);
    finish_run();
  endtask
