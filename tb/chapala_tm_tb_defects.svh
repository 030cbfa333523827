// Chapala-TM testbench rule cases

  // GPON: the next head of a queue after a 4,095-byte part and its rest
  task automatic run_gpon_part_rest();
    int k;
    int a;
    int b;
    int c;
    int seen[$];
    int want[$];
    string text;
    start_run(1'b0);
    map_tcont(15);
    a = 120;
    b = 121;
    c = 127;
    set_queue(a, 2047, 1);
    set_queue(b, 2047, 1);
    send(port_of(a), 12000);
    send(port_of(a), 3661);
    send(port_of(b), 500);
    settle();
    clear_taken();
    record_all = 1'b1;
    k = allocate_alone(15, 5000, 1'b0);
    wait_allocation(k);
    send(port_of(c), 100);
    settle();
    k = allocate_alone(15, 40000, 1'b0);
    wait_allocation(k);
    record_all = 1'b0;
    want = '{c, a, a, a, b};
    text = "";
    foreach (taken_allocs[i])
      if (taken_allocs[i] == k) begin
        seen.push_back(taken_queues[i]);
        text = {text, $sformatf(" %0d", taken_queues[i])};
      end
    $display("%0t ns: second allocation took queues%s", $realtime, text);
    if (seen != want)
      fail($sformatf("a queue is eligible if its deficit covers its head frame: after A's 4,095-byte part and its 2,915-byte rest, queue %0d keeps a deficit of 4,372 for the 3,666-byte frame of its next head, so the second allocation takes queues %0d %0d %0d %0d %0d; seen%s",
                     a, c, a, a, a, b, text));
    finish_run();
  endtask

  // Drive one strobe at the given core edge, outside the allocation bookkeeping
  task automatic extra_strobe(longint cycle);
    strobe_hold = 1'b1;
    core_wait(1);
    #(DRIVE_NS + 0.1);
    while (core_cycle + 1 < cycle) begin
      core_wait(1);
      #(DRIVE_NS + 0.1);
    end
    alloc_start = 1'b1;
    model.alloc_errors++;
    $display("%0t ns: strobe with no allocation left at cycle %0d", $realtime, core_cycle + 1);
    core_wait(1);
    #(DRIVE_NS + 0.1);
    strobe_hold = 1'b0;
  endtask

  // A strobe with no allocation left is counted and starts nothing
  task automatic run_strobe_surplus();
    int first;
    int k;
    int seen;
    logic [31:0] data;
    start_run(1'b1);
    map_tcont(14);
    fill_queue(112, 4, 200, 200);
    settle();

    // five allocations strobed every 3 cycles while the MAC holds cmd_ready low
    $display("%0t ns: five strobes with cmd_ready low, then a sixth", $realtime);
    cmd_ready_percent = 0;
    first = allocs.size();
    for (int i = 0; i < 5; i++) void'(push_allocation(14, (i == 0) ? MAX_GRANT : 100, 1'b0, LOAD_CYCLES + 2 * i, 1'b0, 0));
    while (!allocs[first + 4].strobed) core_wait(1);
    extra_strobe(allocs[first + 4].strobe_cycle + 5);
    core_wait(20);
    cmd_ready_percent = 100;
    wait_allocations();
    for (int i = first; i < first + 5; i++)
      $display("%0t ns: allocation %0d accepted at cycle %0d, strobed at %0d, ended at %0d after %0d commands",
               $realtime, i, allocs[i].accept_cycle, allocs[i].strobe_cycle, allocs[i].end_cycle, allocs[i].commands);
    core_wait(20);
    reg_read('h001C, data);
    if (data != 1)
      fail($sformatf("a strobe with no accepted allocation left is ignored and counted in ALLOC_ERRORS: reads %0d after one such strobe, expected 1",
                     data));

    // the next allocation waits for its own strobe
    fill_queue(112, 1, 200, 200);
    settle();
    strobe_hold = 1'b1;
    k = allocate(14, 1000, 1'b0);
    while (!allocs[k].accepted) core_wait(1);
    cmd_ready_percent = 0;
    seen = -1;
    for (int i = 0; i < 200 && seen < 0; i++) begin
      core_wait(1);
      if (cmd_valid === 1'b1) seen = int'(core_cycle - allocs[k].accept_cycle);
    end
    if (seen >= 0)
      fail($sformatf("alloc_start starts the oldest accepted allocation that has not started: allocation %0d offered a command %0d cycles after its acceptance with no strobe of its own, expected none for 200 cycles",
                     k, seen));
    else $display("%0t ns: no command in 200 cycles without a strobe", $realtime);
    strobe_hold = 1'b0;
    while (!allocs[k].strobed) core_wait(1);
    cmd_ready_percent = 100;
    wait_allocation(k);
    if (allocs[k].commands != 1 || allocs[k].frame_sum != 208)
      fail($sformatf("allocation %0d after its strobe: %0d commands and %0d frame bytes, expected the 200-byte descriptor",
                     k, allocs[k].commands, allocs[k].frame_sum));
    finish_run();
  endtask

  // Descriptors of a queue accepted from the switch and not yet sent or returned
  function automatic int open_in_queue(int queue);
    int count;
    count = 0;
    foreach (model.records[i])
      if (model.records[i].queue == queue && !model.records[i].lost &&
          (model.records[i].state == STATE_PENDING || model.records[i].state == STATE_SENDING)) count++;
    return count;
  endfunction

  // Positions, counted from 1 in acceptance order, of the returned descriptors of a queue
  function automatic string drop_positions(int queue, int first_record);
    string text;
    int position;
    int listed;
    text = "";
    position = 0;
    listed = 0;
    foreach (model.queue_order[queue][i]) begin
      if (model.queue_order[queue][i] < first_record) continue;
      position++;
      if (model.records[model.queue_order[queue][i]].state == STATE_DROPPED && listed < 4) begin
        text = {text, (listed > 0) ? ", " : "", $sformatf("%0d", position)};
        listed++;
      end
    end
    return text;
  endfunction

  // Send every open descriptor of a queue with full grants
  task automatic empty_queue(int queue);
    int k;
    for (int i = 0; i < 20 && open_in_queue(queue) > 0; i++) begin
      k = allocate_alone(queue / 8, MAX_GRANT, 1'b0);
      wait_allocation(k);
    end
    if (open_in_queue(queue) > 0) fail($sformatf("queue %0d still holds %0d descriptors after 20 full grants", queue,
                                                 open_in_queue(queue)));
  endtask

  // Tail drop: a queue held at 12 descriptors against a threshold of 16
  task automatic drop_held_below(int port, int queue, int total);
    int sent;
    int dropped_before;
    int first_record;
    int dropped;
    int most;
    logic [31:0] data;
    $display("%0t ns: %0d descriptors to queue %0d, at most 12 open, threshold 16", $realtime, total, queue);
    map_port(port, queue);
    set_queue(queue, 16, 0);
    set_quantum(queue, 131071);
    model.set_traffic(queue / 8);
    dropped_before = model.dropped[queue];
    first_record = model.records.size();
    alloc_gen_tconts = '{queue / 8};
    alloc_gen_depth = 3;
    alloc_gen_grant_min = MAX_GRANT;
    alloc_gen_grant_max = MAX_GRANT;
    alloc_gen_on = 1'b1;

    // offer back to back while fewer than 12 are open, counting the one on the port
    sent = 0;
    most = 0;
    while (sent < total) begin
      @(posedge sw_clk);
      #(DRIVE_NS / 2);
      if (switch_idle() && open_in_queue(queue) < 12) begin
        send(port, rnd_range(1, 64));
        sent++;
      end
      if (open_in_queue(queue) > most) most = open_in_queue(queue);
    end
    wait_switch_idle();
    alloc_gen_on = 1'b0;
    wait_allocations();
    empty_queue(queue);
    core_wait(200);

    dropped = model.dropped[queue] - dropped_before;
    $display("%0t ns: queue %0d: %0d of %0d descriptors returned, at most %0d open", $realtime, queue, dropped, total,
             most);
    if (most > 12) fail($sformatf("bench: queue %0d had %0d descriptors open, limit 12", queue, most));
    if (dropped > 0)
      fail($sformatf("tail drop needs the queue's count at or above its threshold: %0d of %0d descriptors to queue %0d (threshold 16, never more than 12 open) were returned, first at acceptance %s of the queue, expected none",
                     dropped, total, queue, drop_positions(queue, first_record)));
    reg_read('h4008 + 16 * queue, data);
    if (data[15:0] != 0)
      fail($sformatf("DROPPED[%0d] reads %0d for a queue that never reached its threshold of 16, expected 0", queue,
                     data[15:0]));
  endtask

  // Tail drop: three descriptors after an allocation that saw a queue of 2 or 4 with threshold 5
  task automatic drop_after_allocation(int queue);
    int x;
    int first_record;
    int dropped_before;
    int dropped;
    int tcont;
    tcont = queue / 8;
    map_tcont(tcont);
    set_queue(queue, 5, 0);
    model.set_traffic(tcont);
    for (int lead = 56; lead <= 68; lead += 2) begin
      dropped_before = model.dropped[queue];
      first_record = model.records.size();
      fill_queue(queue, 2, 64, 64);
      settle();
      x = push_allocation(tcont, MAX_GRANT, 1'b0, 70, 1'b1, 8);
      while (!allocs[x].accepted) core_wait(1);
      core_wait(lead);
      fill_queue(queue, 2, 64, 64);
      wait_allocation(x);
      fill_queue(queue, 3, 64, 64);
      settle();
      core_wait(100);
      dropped = model.dropped[queue] - dropped_before;
      $display("%0t ns: queue %0d, two descriptors %0d cycles after the acceptance of an allocation that sent %0d commands: %0d of 7 returned",
               $realtime, queue, lead, allocs[x].commands, dropped);
      if (dropped > 0)
        fail($sformatf("tail drop needs the queue's count at or above its threshold: queue %0d (threshold 5, at most 4 queued) returned %0d descriptors (acceptance %s of 7) with the second pair %0d cycles after the allocation's acceptance, expected none",
                       queue, dropped, drop_positions(queue, first_record), lead));
      empty_queue(queue);
    end
  endtask

  // Tail drop while dequeues run, in XGS and GPON mode
  task automatic run_drop_count_dequeue();
    start_run(1'b1);
    drop_held_below(3000, 74, 100);
    drop_after_allocation(81);
    switch_mode(1'b0);
    drop_held_below(3001, 90, 100);
    drop_after_allocation(99);
    finish_run();
  endtask

  // An enqueue swept across the last decision of a one-descriptor queue
  task automatic last_pick_sweep(int tcont);
    int x;
    int y;
    int a;
    int b;
    int first;
    int in_x;
    a = tcont * 8 + 1;
    b = tcont * 8 + 3;
    map_tcont(tcont);
    model.set_traffic(tcont);
    for (int lead = 8; lead <= 22; lead++) begin
      send(port_of(b), 1000);
      settle();
      clear_taken();
      record_all = 1'b1;
      x = push_allocation(tcont, 20000, 1'b0, 70, 1'b1, 8);
      while (!allocs[x].accepted) core_wait(1);
      while (core_cycle < allocs[x].accept_cycle + 70 - lead) core_wait(1);
      send(port_of(b), 100);
      wait_allocation(x);
      fill_queue(a, 3, 1000, 1000);
      settle();
      y = push_allocation(tcont, 20000, 1'b0, 70, 1'b1, 8);
      wait_allocation(y);
      record_all = 1'b0;
      first = -1;
      in_x = 0;
      foreach (taken_allocs[i]) begin
        if (taken_allocs[i] == x && taken_queues[i] == b) in_x++;
        if (taken_allocs[i] == y && first < 0) first = taken_queues[i];
      end
      $display("%0t ns: %s, 100 bytes to queue %0d offered %0d cycles before the strobe: %0d of its 2 descriptors sent in X (%0d frame bytes), Y starts with queue %0d",
               $realtime, mac_xgs ? "XGS" : "GPON", b, lead, in_x, allocs[x].frame_sum, first);
      if (first != a)
        fail($sformatf("%s: an allocation does not end while a queue is backlogged and grant is left, and a queue that becomes empty has its deficit set to 0: with the enqueue to queue %0d %0d cycles before X's strobe, X sent %0d frame bytes of 20,000 and Y's first decision is queue %0d, expected queue %0d after a DRR round",
                       mac_xgs ? "XGS" : "GPON", b, lead, allocs[x].frame_sum, first, a));
      for (int i = 0; i < 4 && model.outstanding_in_tcont(tcont) > 0; i++) begin
        x = allocate_alone(tcont, 20000, 1'b0);
        wait_allocation(x);
      end
    end
  endtask

  task automatic run_enqueue_at_last_pick();
    start_run(1'b0);
    last_pick_sweep(17);
    switch_mode(1'b1);
    last_pick_sweep(18);
    finish_run();
  endtask

  bit chain_on;

  // A QUANTUM write while allocations of the T-CONT follow each other without a gap
  task automatic run_quantum_held();
    int a;
    int b;
    int first;
    int written;
    int after;
    int start;
    int a_frames;
    int b_frames;
    int limit;
    int run;
    longint ack_cycle;
    string runs;
    logic [31:0] data;
    start_run(1'b1);
    map_tcont(16);
    a = 129;
    b = 130;
    set_quantum(a, 131071);
    model.set_traffic(16);
    fill_queue(a, 680, 1000, 1000);
    fill_queue(b, 320, 1000, 1000);
    wait_sent();
    for (int i = 0; i < 100; i++) begin
      reg_read('h5000 + 4 * 16, data);
      if (data[23:0] == 1000000) break;
      core_wait(100);
    end
    if (data[23:0] != 1000000) fatal($sformatf("OCCUPANCY[16] %0d before the allocations, expected 1000000", data[23:0]));

    // one allocation accepted whenever one starts, each strobed at once
    clear_taken();
    record_all = 1'b1;
    first = allocs.size();
    chain_on = 1'b1;
    fork
      begin
        int last;
        last = push_allocation(16, 30 * 1008, 1'b0, 1, 1'b0, 0);
        while (chain_on) begin
          core_wait(1);
          if (allocs[last].started) last = push_allocation(16, 30 * 1008, 1'b0, 1, 1'b0, 0);
        end
      end
    join_none
    while (!(allocs.size() > first + 6 && allocs[first + 6].started)) core_wait(1);
    reg_write('h3000 + 4 * a, 32'd0);
    ack_cycle = core_cycle;
    written = allocs.size();
    $display("%0t ns: QUANTUM[%0d] := 0 acknowledged at cycle %0d, allocation %0d active", $realtime, a, ack_cycle,
             ended_count);
    after = -1;
    while (after < 0 || !(allocs.size() > after + 14 && allocs[after + 13].ended)) begin
      core_wait(1);
      if (after < 0)
        for (int k = first; k < allocs.size(); k++)
          if (allocs[k].accepted && allocs[k].accept_cycle > ack_cycle) begin
            after = k;
            break;
          end
    end
    chain_on = 1'b0;
    wait_allocations();
    record_all = 1'b0;
    if (open_in_queue(a) == 0 || open_in_queue(b) == 0) fail("bench: a queue ran empty during the QUANTUM run");

    // A picked after B means A's deficit was below its frame, so from there every A frame comes from a round
    start = -1;
    for (int i = 1; i < taken_queues.size(); i++)
      if (taken_allocs[i] >= after && taken_allocs[i] < after + 14 && taken_queues[i] == b &&
          taken_queues[i - 1] == a) begin
        start = i;
        break;
      end
    a_frames = 0;
    b_frames = 0;
    run = 0;
    runs = "";
    foreach (taken_queues[i]) begin
      if (taken_allocs[i] < after || taken_allocs[i] >= after + 14) continue;
      if (taken_queues[i] == a) run++;
      else if (run > 0) begin
        runs = {runs, $sformatf(" %0d", run)};
        run = 0;
      end
      if (start < 0 || i < start) continue;
      if (taken_queues[i] == a) a_frames++;
      if (taken_queues[i] == b) b_frames++;
    end
    if (run > 0) runs = {runs, $sformatf(" %0d", run)};
    limit = (1007 + (b_frames / 16 + 1) * QUANTUM_FLOOR) / 1008;
    $display("%0t ns: allocations %0d to %0d accepted after the write, runs of queue %0d frames:%s", $realtime, after,
             after + 13, a, runs);
    $display("%0t ns: from command %0d on, %0d frames of queue %0d and %0d of queue %0d, limit %0d for queue %0d",
             $realtime, start, a_frames, a, b_frames, b, limit, a);
    if (start < 0) fail($sformatf("queue %0d was never passed over for queue %0d in the 14 allocations after the QUANTUM write", a, b));
    else if (a_frames > limit)
      fail($sformatf("a QUANTUM write while the T-CONT is loaded or active takes effect at its next load: after QUANTUM[%0d] := 0, allocations accepted later sent %0d frames of queue %0d beside %0d of queue %0d, at most %0d with 16,392 in use",
                     a, a_frames, a, b_frames, b, limit));
    finish_run();
  endtask

  // Enqueue bound while allocations of other T-CONTs end every 20 cycles or so
  task automatic run_enqueue_share();
    int expected;
    longint idle_cycle;
    logic [31:0] data;
    start_run(1'b1);
    for (int t = 1; t <= 7; t++) map_tcont(t);
    for (int q = 8; q < 56; q++) fill_queue(q, rnd_range(0, 2), 40, 300);
    settle();

    // two allocations always accepted, each strobed 10 cycles after its acceptance
    chain_on = 1'b1;
    fork
      begin
        while (chain_on) begin
          if (allocs.size() - ended_count < 2)
            void'(push_allocation(rnd_range(1, 6), chance(20) ? 0 : rnd_range(16, 400), 1'b0, 10, 1'b0, 0));
          core_wait(1);
        end
      end
    join_none
    core_wait(200);

    $display("%0t ns: 250 descriptors to queue 56 beside the allocations", $realtime);
    fill_queue(56, 250, 64, 64);
    wait_sent();
    idle_cycle = core_cycle;
    expected = model.occupancy(7);
    for (int step = 1; step <= 6; step++) begin
      while (core_cycle < idle_cycle + step * 1024) core_wait(1);
      reg_read('h5000 + 4 * 7, data);
      $display("%0t ns: OCCUPANCY[7] %0d of %0d bytes at %0d cycles after the switch went idle, %0d allocations ended",
               $realtime, data[23:0], expected, step * 1024, ended_count);
    end
    if (data[23:0] != expected)
      fail($sformatf("the block queues a full ingress FIFO within 6,144 core cycles of the switch going idle: OCCUPANCY[7] reads %0d bytes (%0d of 250 descriptors) 6,144 cycles after the last was accepted, with %0d allocations ended meanwhile, expected %0d",
                     data[23:0], data[23:0] / 64, ended_count, expected));

    // stop the allocations and let the rest be queued before the drain
    chain_on = 1'b0;
    wait_allocations();
    for (int i = 0; i < 40 && data[23:0] != expected; i++) begin
      core_wait(500);
      reg_read('h5000 + 4 * 7, data);
    end
    $display("%0t ns: OCCUPANCY[7] %0d of %0d bytes %0d cycles after the switch went idle", $realtime, data[23:0],
             expected, core_cycle - idle_cycle);
    if (data[23:0] != expected) fatal("queue 56 never reached its 250 descriptors");
    finish_run();
  endtask

  // QUEUE_CONFIG class writes while a queue streams
  // Queue A of T-CONT 20 holds 120 descriptors and runs at one decision a cycle (spread over the banks) or one in
  // two cycles (each descriptor followed by three spacers to T-CONT 21, so that all of A lies in one bank). The
  // write moves A from class 1 to class 3 past queue B (class 2) in case 1, or to class 2 past queue C (class 1)
  // in case 2. Cycles are counted from the allocation's acceptance, and the write request is swept across the
  // strobe and A's run.
  localparam int CLASS_TCONT = 20;
  localparam int CLASS_SPACER_TCONT = 21;
  localparam int CLASS_RUN = 120;
  localparam int CLASS_OTHER = 4;
  localparam int CLASS_QUANTUM = 131071;
  localparam int CLASS_STROBE_GAP = 72;
  localparam int CLASS_WAITING = 6;
  localparam int CLASS_REQUEST_FIRST = 40;
  localparam int CLASS_REQUEST_LAST = 140;
  localparam int CLASS_REQUEST_STEP = 10;
  localparam int CLASS_REQUEST_STEP_ONE_BANK = 20;
  localparam int CLASS_RATE_SKIP = 8;
  localparam real CLASS_SPREAD_RATE = 0.8;
  localparam real CLASS_ONE_BANK_RATE = 0.6;

  int class_cases;
  int class_failed;

  // Decisions a cycle over the longest run of commands of one queue with no other queue between
  // The first commands of the run are left out, because a queue first chosen in mid-allocation waits for its
  // next descriptors.
  function automatic real longest_run_rate(int k, int queue, int skip, output int length);
    int run;
    longint start;
    real rate;
    run = 0;
    start = 0;
    length = 0;
    rate = 0.0;
    foreach (taken_cycles[i]) begin
      if (taken_allocs[i] != k) continue;
      if (taken_queues[i] != queue) begin
        run = 0;
        continue;
      end
      run++;
      if (run == skip + 1) start = taken_cycles[i];
      if (run > length && run > skip + 1 && taken_cycles[i] > start) begin
        length = run;
        rate = real'(run - skip - 1) / real'(taken_cycles[i] - start);
      end
    end
    return rate;
  endfunction

  task automatic class_change_case(int kind, bit one_bank, int request_at);
    int t;
    int a;
    int b;
    int c;
    int other;
    int k;
    int lead;
    int new_class;
    int run_length;
    int a_total;
    int b_total;
    int c_total;
    int a_late;
    int a_ahead;
    int a_between;
    int other_seen;
    int other_first;
    longint accept;
    longint request_cycle;
    longint ack_cycle;
    real rate;
    bit broken;
    string setup;
    string mode;
    t = CLASS_TCONT;
    a = t * 8 + 1;
    b = t * 8 + 2;
    c = t * 8 + 3;
    other = (kind == 1) ? b : c;
    new_class = (kind == 1) ? 3 : 2;
    mode = mac_xgs ? "XGS" : "GPON";

    // fill A, then B and, in case 2, C
    set_queue(a, 2047, 1);
    for (int i = 0; i < CLASS_RUN; i++) begin
      send(port_of(a), 64);
      if (one_bank) for (int s = 0; s < 3; s++) send(port_of(CLASS_SPACER_TCONT * 8 + s), 64);
    end
    fill_queue(b, CLASS_OTHER, 64, 64);
    if (kind == 2) fill_queue(c, CLASS_OTHER, 64, 64);
    settle();

    // one allocation with the write requested request_at cycles after its acceptance
    model.set_traffic(t);
    clear_taken();
    record_all = 1'b1;
    k = push_allocation(t, MAX_GRANT, 1'b0, CLASS_STROBE_GAP, 1'b1, QUIET_BEFORE_STROBE + 1);
    while (!allocs[k].accepted) core_wait(1);
    accept = allocs[k].accept_cycle;
    request_cycle = -1;
    ack_cycle = -1;

    // The request is sampled one to two reg_clk edges after reg_write is called, so the call leads it.
    lead = mac_xgs ? 4 : 2;
    fork
      begin
        do @(posedge reg_clk); while (reg_req !== 1'b1);
        request_cycle = core_cycle - accept;
        do @(posedge reg_clk); while (reg_ack !== 1'b1);
        ack_cycle = core_cycle - accept;
      end
      begin
        while (core_cycle < accept + request_at - lead) core_wait(1);
        set_queue(a, 2047, new_class);
      end
      wait_allocation(k);
    join
    record_all = 1'b0;

    // count the commands around the acknowledge
    a_total = 0;
    b_total = 0;
    c_total = 0;
    a_late = 0;
    a_ahead = 0;
    a_between = 0;
    other_seen = 0;
    other_first = -1;
    foreach (taken_cycles[i]) begin
      if (taken_allocs[i] != k) continue;
      if (taken_queues[i] == a) begin
        a_total++;
        if (taken_cycles[i] - accept > ack_cycle) begin
          a_late++;
          if (other_seen == 0) a_ahead++;
          else if (other_seen < CLASS_OTHER) a_between++;
        end
      end
      if (taken_queues[i] == b) b_total++;
      if (taken_queues[i] == c) c_total++;
      if (taken_queues[i] == other) begin
        if (other_seen == 0) other_first = int'(taken_cycles[i] - accept);
        other_seen++;
      end
    end
    rate = longest_run_rate(k, a, CLASS_RATE_SKIP, run_length);

    // the case must have happened as set up
    setup = "";
    if (ack_cycle < 0) setup = {setup, ", no acknowledge seen"};
    if (a_late <= CLASS_WAITING)
      setup = {setup, $sformatf(", only %0d commands of queue %0d after the acknowledge", a_late, a)};
    if (other_first >= 0 && other_first <= request_cycle)
      setup = {setup, $sformatf(", queue %0d was served at cycle %0d, before the request", other, other_first)};
    if (!one_bank && rate < CLASS_SPREAD_RATE)
      setup = {setup, $sformatf(", queue %0d ran at %0.3f decisions a cycle across the banks", a, rate)};
    if (one_bank && rate > CLASS_ONE_BANK_RATE)
      setup = {setup, $sformatf(", queue %0d ran at %0.3f decisions a cycle in one bank", a, rate)};
    if (last_cmd_ready_low >= accept) setup = {setup, ", cmd_ready fell"};
    if (setup != "") fail($sformatf("bench: %s case %0d, request at cycle %0d: set-up missed%s", mode, kind,
                                    request_cycle, setup));

    // judge the case
    broken = (setup != "");
    if (a_ahead > CLASS_WAITING) begin
      broken = 1'b1;
      fail($sformatf("%s case %0d: a QUEUE_CONFIG write while an allocation of the T-CONT is active is applied to the queue's current state before it is acknowledged, and decisions run at most %0d commands ahead of the command port: with queue %0d moved from class 1 to class %0d (request at cycle %0d, acknowledge at %0d), %0d of its commands came after the acknowledge before the first of class %0d queue %0d at cycle %0d, expected at most %0d",
                     mode, kind, CLASS_WAITING, a, new_class, request_cycle, ack_cycle, a_ahead, (kind == 1) ? 2 : 1,
                     other, other_first, CLASS_WAITING));
    end
    if (a_between > 0) begin
      broken = 1'b1;
      fail($sformatf("%s case %0d: the block never serves a lower class while a higher one is backlogged: after queue %0d moved to class %0d (acknowledge at cycle %0d), %0d of its commands came between the commands of queue %0d",
                     mode, kind, a, new_class, ack_cycle, a_between, other));
    end
    if (a_total != CLASS_RUN || b_total != CLASS_OTHER || c_total != ((kind == 2) ? CLASS_OTHER : 0) ||
        open_in_queue(a) + open_in_queue(b) + open_in_queue(c) > 0) begin
      broken = 1'b1;
      fail($sformatf("%s case %0d, request at cycle %0d: the allocation of grant %0d sent %0d, %0d and %0d commands of queues %0d, %0d and %0d, expected %0d, %0d and %0d, and left %0d descriptors",
                     mode, kind, request_cycle, MAX_GRANT, a_total, b_total, c_total, a, b, c, CLASS_RUN,
                     CLASS_OTHER, (kind == 2) ? CLASS_OTHER : 0,
                     open_in_queue(a) + open_in_queue(b) + open_in_queue(c)));
    end
    reg_expect('h2000 + 4 * a, {14'b0, new_class[1:0], 16'd2047}, 32'h000307FF,
               $sformatf("%s case %0d: QUEUE_CONFIG[%0d] after the allocation that the write reached", mode, kind, a));
    class_cases++;
    if (broken) class_failed++;
    $display("class_change: %0s case %0d, A %0s (%0.3f decisions a cycle), request at cycle %0d, acknowledge at %0d, %0d commands of queue %0d after the acknowledge before queue %0d's first (cycle %0d), %0s",
             mode, kind, one_bank ? "in one bank" : "spread", rate, request_cycle, ack_cycle, a_ahead, a, other,
             other_first, broken ? "FAIL" : "pass");

    // empty the block for the next case
    if (open_in_queue(a) + open_in_queue(b) + open_in_queue(c) > 0) begin
      empty_queue(a);
      empty_queue(b);
      empty_queue(c);
    end
    model.set_exact(t);
    if (one_bank) begin
      k = allocate_alone(CLASS_SPACER_TCONT, MAX_GRANT, 1'b0);
      wait_allocation(k);
    end
  endtask

  task automatic class_change_sweep();
    for (int one_bank = 0; one_bank < 2; one_bank++)
      for (int kind = 1; kind <= 2; kind++)
        for (int request = CLASS_REQUEST_FIRST; request <= CLASS_REQUEST_LAST;
             request += one_bank ? CLASS_REQUEST_STEP_ONE_BANK : CLASS_REQUEST_STEP)
          class_change_case(kind, one_bank, request);
  endtask

  task automatic run_class_change();
    start_run(1'b1);
    map_tcont(CLASS_TCONT);
    map_tcont(CLASS_SPACER_TCONT);
    set_queue(CLASS_TCONT * 8 + 2, 2047, 2);
    set_queue(CLASS_TCONT * 8 + 3, 2047, 1);
    set_quantum(CLASS_TCONT * 8 + 1, CLASS_QUANTUM);
    class_cases = 0;
    class_failed = 0;
    class_change_sweep();
    switch_mode(1'b0);
    class_change_sweep();
    $display("%0t ns: class_change: %0d of %0d cases failed", $realtime, class_failed, class_cases);
    finish_run();
  endtask
