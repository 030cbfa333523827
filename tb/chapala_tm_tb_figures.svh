// Chapala-TM testbench figures

  localparam int FIGURE_STREAM_FRAMES = 400;
  localparam int FIGURE_STREAM_QUANTUM = 131071;
  localparam int FIGURE_STROBE_GAP = 70;
  localparam int FIGURE_LOAD_LEAD = 60;
  localparam int FIGURE_ONE_BANK_FRAMES = 200;
  localparam int FIGURE_LINE_QUEUES = 16;
  localparam int FIGURE_LINE_DESCRIPTORS = 960;
  localparam int FIGURE_LINE_GRANT = 1920;
  localparam real LINE_RATE_MBPS = 9953.28;
  localparam int PACE_DESCRIPTORS = 720;
  localparam int PACE_SKIP = 400;
  localparam int PACE_STROBE_GAP = 5000;
  localparam real PACE_TOLERANCE = 0.08;

  // Lower bounds on the figures that the interface specification states, a little below the lowest of seeds 1 to 8
  localparam real BOUND_ENQUEUE_OTHER_TCONT = 0.70;
  localparam real BOUND_ENQUEUE_LOWER_CLASS_4 = 0.57;
  localparam real BOUND_ENQUEUE_LOWER_CLASS_6 = 0.63;
  localparam real BOUND_ENQUEUE_LOWER_CLASS_8 = 0.68;
  localparam real BOUND_ENQUEUE_SAME_QUEUE = 0.58;
  localparam real BOUND_ENQUEUE_OTHER_TCONT_GPON = 0.70;
  localparam real BOUND_ONE_BANK = 0.50;
  localparam real BOUND_ONE_BANK_GPON = 0.50;
  localparam real BOUND_LINE_MIN_FRAMES_MBPS = 9850.0;
  localparam real BOUND_LINE_64_BYTES_MBPS = 36000.0;

  // Shortest and longest spacing between the commands of one queue, in cycles, over the spacings above one
  // cycle. The first long spacing is reported by the index of the command that ends it.
  function automatic void stream_spacing(int k, int queue, output int shortest, output int longest,
                                         output int first_long);
    longint last;
    int index;
    last = -1;
    index = 0;
    shortest = 0;
    longest = 0;
    first_long = -1;
    foreach (taken_cycles[i]) begin
      if (taken_allocs[i] != k || taken_queues[i] != queue) continue;
      if (last >= 0 && taken_cycles[i] - last > 1 + taken_rounds[i]) begin
        if (first_long < 0) first_long = index;
        if (shortest == 0 || taken_cycles[i] - last < shortest) shortest = int'(taken_cycles[i] - last);
        if (taken_cycles[i] - last > longest) longest = int'(taken_cycles[i] - last);
      end
      last = taken_cycles[i];
      index++;
    end
  endfunction

  // Decisions a cycle of one queue alone in its allocation
  // The rate counts the stream's commands after its first, plus the DRR rounds that the model puts between them
  // (none after the first with these quanta), and divides by the core cycles from the first command to the last.
  // cmd_ready stays high from the strobe on. A 64-byte descriptor for the load queue is handed to the switch port
  // every period cycles from FIGURE_LOAD_LEAD cycles before the strobe.
  task automatic measure_stream(string figure, int tcont, int queue, int frames, int load_queue, int period,
                                real bound);
    int a;
    int gaps;
    int commands;
    int first_gap;
    int shortest;
    int longest;
    int first_long;
    int offered;
    longint next_offer;
    longint taken_before;
    real rate;

    // fill the stream queue while the block is quiet
    fill_queue(queue, frames, 64, 64);
    settle();
    if (load_queue / 8 == tcont) model.set_traffic(tcont);
    clear_taken();
    record_all = 1'b1;
    a = push_allocation(tcont, frames * frame_bytes(mac_xgs, 64), 1'b0, FIGURE_STROBE_GAP, 1'b1,
                        QUIET_BEFORE_STROBE + 1);
    while (!allocs[a].accepted) core_wait(1);

    // offer the load until the allocation ends
    next_offer = allocs[a].accept_cycle + FIGURE_STROBE_GAP - FIGURE_LOAD_LEAD;
    offered = 0;
    taken_before = sw_accepted;
    for (int waited = 0; waited < 60000 && !allocs[a].ended; waited++) begin
      if (core_cycle >= next_offer) begin
        send(port_of(load_queue), 64);
        offered++;
        next_offer += period;
      end
      core_wait(1);
    end
    wait_allocation(a);
    record_all = 1'b0;

    // judge the run
    gaps = command_gaps(a, queue, 0, rate, commands, first_gap);
    stream_spacing(a, queue, shortest, longest, first_long);
    $display("%s: %0d commands of queue %0d in %0d cycles, strobe %0d cycles after acceptance, %0d offered and %0d taken by the switch port",
             figure, commands, queue, allocs[a].end_cycle - allocs[a].first_cycle,
             allocs[a].strobe_cycle - allocs[a].accept_cycle, offered, sw_accepted - taken_before);
    $display("%s: %0d long spacings of %0d to %0d cycles, the first before command %0d", figure, gaps, shortest,
             longest, first_long);
    $display("FIGURE %s %0.3f", figure, rate);
    if (commands != frames)
      fail($sformatf("%s: %0d commands of queue %0d, expected %0d", figure, commands, queue, frames));
    if (allocs[a].strobe_cycle - allocs[a].accept_cycle != FIGURE_STROBE_GAP)
      fail($sformatf("%s: strobe %0d cycles after acceptance, expected %0d", figure,
                     allocs[a].strobe_cycle - allocs[a].accept_cycle, FIGURE_STROBE_GAP));
    if (last_cmd_ready_low >= allocs[a].strobe_cycle) fail($sformatf("%s: cmd_ready fell during the run", figure));
    if (rate < bound) fail($sformatf("%s: %0.3f decisions a cycle, bound %0.3f", figure, rate, bound));

    // empty the block for the next case
    drain_all();
    settle();
  endtask

  // Decisions a cycle of one streaming queue under enqueue load
  task automatic run_enqueue_rate();
    start_run(1'b1);
    map_tcont(2);
    map_tcont(3);
    set_queue(17, 2047, 1);
    set_quantum(16, FIGURE_STREAM_QUANTUM);

    $display("%0t ns: stream with an enqueue every 4 cycles to another T-CONT", $realtime);
    measure_stream("decisions_per_cycle_enqueue_other_tcont", 2, 16, FIGURE_STREAM_FRAMES, 24, 4,
                   BOUND_ENQUEUE_OTHER_TCONT);

    $display("%0t ns: stream with an enqueue every 4 cycles to a lower class", $realtime);
    measure_stream("decisions_per_cycle_enqueue_lower_class_4", 2, 16, FIGURE_STREAM_FRAMES, 17, 4,
                   BOUND_ENQUEUE_LOWER_CLASS_4);

    $display("%0t ns: stream with an enqueue every 6 cycles to a lower class", $realtime);
    measure_stream("decisions_per_cycle_enqueue_lower_class_6", 2, 16, FIGURE_STREAM_FRAMES, 17, 6,
                   BOUND_ENQUEUE_LOWER_CLASS_6);

    $display("%0t ns: stream with an enqueue every 8 cycles to a lower class", $realtime);
    measure_stream("decisions_per_cycle_enqueue_lower_class_8", 2, 16, FIGURE_STREAM_FRAMES, 17, 8,
                   BOUND_ENQUEUE_LOWER_CLASS_8);

    $display("%0t ns: stream with an enqueue every 5 cycles to itself", $realtime);
    measure_stream("decisions_per_cycle_enqueue_same_queue", 2, 16, FIGURE_STREAM_FRAMES, 16, 5,
                   BOUND_ENQUEUE_SAME_QUEUE);

    switch_mode(1'b0);
    $display("%0t ns: GPON stream with an enqueue every 4 cycles to another T-CONT", $realtime);
    measure_stream("decisions_per_cycle_enqueue_other_tcont_gpon", 2, 16, FIGURE_STREAM_FRAMES, 24, 4,
                   BOUND_ENQUEUE_OTHER_TCONT_GPON);
    finish_run();
  endtask

  // One queue whose descriptors all lie in one bank
  // Each descriptor of queue 0 is followed by one to each of three queues of T-CONT 1, so that with the
  // allocator taking the banks in turn every descriptor of queue 0 lands in the same bank.
  task automatic fill_one_bank(int frames, int spacers);
    for (int i = 0; i < frames; i++) begin
      send(port_of(0), 64);
      for (int s = 0; s < spacers; s++) send(port_of(8 + s), 64);
    end
  endtask

  task automatic run_one_bank();
    int a;
    int gaps;
    int commands;
    int first_gap;
    int shortest;
    int longest;
    int first_long;
    real rate;
    real bound;
    string figure;
    start_run(1'b1);
    map_tcont(0);
    map_tcont(1);
    for (int pass = 0; pass < 3; pass++) begin
      if (pass == 2) switch_mode(1'b0);
      figure = (pass == 2) ? "decisions_per_cycle_one_bank_gpon" : "decisions_per_cycle_one_bank";
      bound = (pass == 2) ? BOUND_ONE_BANK_GPON : BOUND_ONE_BANK;

      // pass 1 puts one descriptor between those of queue 0, so that they alternate between two banks
      $display("%0t ns: %0d descriptors of queue 0, %0d of T-CONT 1 after each, %s mode", $realtime,
               FIGURE_ONE_BANK_FRAMES, (pass == 1) ? 1 : 3, mac_xgs ? "XGS" : "GPON");
      fill_one_bank(FIGURE_ONE_BANK_FRAMES, (pass == 1) ? 1 : 3);
      settle();
      clear_taken();
      record_all = 1'b1;
      a = push_allocation(0, FIGURE_ONE_BANK_FRAMES * frame_bytes(mac_xgs, 64), 1'b0, FIGURE_STROBE_GAP, 1'b1,
                          QUIET_BEFORE_STROBE + 1);
      wait_allocation(a);
      record_all = 1'b0;

      // same count as the stream cases
      gaps = command_gaps(a, 0, 0, rate, commands, first_gap);
      stream_spacing(a, 0, shortest, longest, first_long);
      $display("one_bank: %0d commands in %0d cycles, strobe %0d cycles after acceptance", commands,
               allocs[a].end_cycle - allocs[a].first_cycle, allocs[a].strobe_cycle - allocs[a].accept_cycle);
      if (gaps > 0)
        $display("one_bank: %0d long spacings of %0d to %0d cycles, the first before command %0d", gaps, shortest,
                 longest, first_long);
      if (pass == 1) $display("one_bank: %0.3f decisions a cycle across two banks", rate);
      else $display("FIGURE %s %0.3f", figure, rate);
      if (commands != FIGURE_ONE_BANK_FRAMES)
        fail($sformatf("one_bank: %0d commands, expected %0d", commands, FIGURE_ONE_BANK_FRAMES));
      if (last_cmd_ready_low >= allocs[a].strobe_cycle) fail("one_bank: cmd_ready fell during the run");
      if (pass != 1 && rate < bound) fail($sformatf("%s: %0.3f decisions a cycle, bound %0.3f", figure, rate, bound));
      if (pass == 1 && gaps > 0) fail($sformatf("one_bank: %0d long spacings across two banks", gaps));
      drain_all();
      settle();
    end
    finish_run();
  endtask

  // Line rate of back-to-back allocations on queues that each keep to one bank
  // Eight T-CONTs with a class 0 and a class 1 queue each take the descriptors in turn, so that each of the 16
  // queues sees every fourth descriptor. Every allocation of the backlog is queued at once, each strobed
  // LOAD_CYCLES after its acceptance. The rate is computed as in the workload run: frame bytes, headers and padding
  // included, over the core cycles from the first strobe to the last command taken, times 8 bits and the core
  // clock (bytes * 8 / (cycles * 6.43 ns), 155.52 MHz).
  task automatic measure_line(string figure, int length_min, int length_max, real bound);
    int first;
    int last;
    int rounds;
    int behind;
    longint bytes;
    longint cycles;
    longint lost;
    real mbps;
    for (int i = 0; i < FIGURE_LINE_DESCRIPTORS; i++)
      send(port_of((i % FIGURE_LINE_QUEUES) / 2 * 8 + i % 2), rnd_range(length_min, length_max));
    settle();

    // every allocation that the backlog needs, queued at once
    first = allocs.size();
    rounds = 0;
    for (int t = 0; t < 8; t++) begin
      longint frame_total;
      frame_total = 0;
      for (int q = t * 8; q < t * 8 + 2; q++)
        for (int i = 0; i < model.fifo[q].size(); i++) frame_total += frame_bytes(mac_xgs, model.fifo[q][i].length);
      if ((frame_total + FIGURE_LINE_GRANT - 1) / FIGURE_LINE_GRANT > rounds)
        rounds = int'((frame_total + FIGURE_LINE_GRANT - 1) / FIGURE_LINE_GRANT);
    end
    for (int r = 0; r < rounds; r++)
      for (int t = 0; t < 8; t++) void'(allocate(t, FIGURE_LINE_GRANT, 1'b0));
    wait_allocations();
    last = allocs.size() - 1;

    // rate over the busy span
    bytes = 0;
    behind = 0;
    lost = 0;
    for (int k = first; k <= last; k++) begin
      bytes += allocs[k].frame_sum;
      if (k > first) begin
        lost += allocs[k].first_cycle - allocs[k - 1].end_cycle - 1;
        if (!allocs[k].at_strobe) behind++;
      end
    end
    cycles = allocs[last].end_cycle - allocs[first].strobe_cycle;
    mbps = real'(bytes) * 8.0 / (real'(cycles) * xgs_period_ns) * 1000.0;
    $display("%s: %0d allocations, %0d started behind the one before, %0d frame bytes in %0d cycles, %0.2f bytes a cycle",
             figure, last - first + 1, behind, bytes, cycles, real'(bytes) / real'(cycles));
    $display("FIGURE %s %0.2f", figure, mbps);
    $display("%s: first command %0d cycles after the first strobe, %0d cycles without a command between allocations",
             figure, allocs[first].first_cycle - allocs[first].strobe_cycle, lost);
    if (mbps < LINE_RATE_MBPS) $display("%s: below the line rate of %0.2f Mb/s", figure, LINE_RATE_MBPS);
    if (model.queued_descriptors() != 0) fail($sformatf("%s: %0d descriptors left", figure, model.queued_descriptors()));
    if (mbps < bound) fail($sformatf("%s: %0.2f Mb/s, bound %0.2f", figure, mbps, bound));
  endtask

  task automatic run_one_bank_lines();
    start_run(1'b1);
    for (int t = 0; t < 8; t++) begin
      map_tcont(t);
      set_queue(t * 8 + 1, 2047, 1);
    end

    $display("%0t ns: %0d descriptors of 1 to 8 bytes on %0d queues", $realtime, FIGURE_LINE_DESCRIPTORS,
             FIGURE_LINE_QUEUES);
    measure_line("upstream_mbps_one_bank_min_frames", 1, 8, BOUND_LINE_MIN_FRAMES_MBPS);

    $display("%0t ns: %0d descriptors of 64 bytes on %0d queues", $realtime, FIGURE_LINE_DESCRIPTORS,
             FIGURE_LINE_QUEUES);
    measure_line("upstream_mbps_one_bank_64_bytes", 64, 64, BOUND_LINE_64_BYTES_MBPS);
    finish_run();
  endtask

  // Core cycles a descriptor at the enqueue stage, with the ingress FIFO full
  // The switch port is handed more descriptors than the FIFO holds, so once the FIFO is full the port takes one
  // descriptor each time the enqueue stage takes one. The pace is taken over the descriptors after the first
  // PACE_SKIP, by which time the FIFO has been full for a while. With held set, an allocation of the T-CONT is
  // accepted and loaded first and strobed only after the measurement.
  task automatic measure_enqueue_pace(string figure, int tcont, int queues, bit held, real expected);
    int a;
    longint base;
    longint start_cycle;
    longint start_count;
    real pace;
    a = -1;
    if (held) begin
      a = push_allocation(tcont, 262143, 1'b0, PACE_STROBE_GAP, 1'b0, 0);
      while (!allocs[a].accepted) core_wait(1);
      core_wait(LOAD_CYCLES);
    end

    // offer the descriptors to the queues in turn
    base = sw_accepted;
    for (int i = 0; i < PACE_DESCRIPTORS; i++) send(port_of(tcont * 8 + i % queues), 64);
    while (sw_accepted < base + PACE_SKIP) core_wait(1);
    start_cycle = core_cycle;
    start_count = sw_accepted;
    while (sw_accepted < base + PACE_DESCRIPTORS - 1) core_wait(1);
    pace = real'(core_cycle - start_cycle) / real'(sw_accepted - start_count);
    $display("%s: %0d descriptors to %0d queues of T-CONT %0d taken in %0d core cycles, T-CONT %s", figure,
             sw_accepted - start_count, queues, tcont, core_cycle - start_cycle, held ? "loaded" : "in the table");
    $display("FIGURE %s %0.3f", figure, pace);
    if (held && allocs[a].strobed) fail($sformatf("%s: allocation strobed during the measurement", figure));
    if (pace < expected - PACE_TOLERANCE || pace > expected + PACE_TOLERANCE)
      fail($sformatf("%s: %0.3f core cycles a descriptor, expected %0.1f", figure, pace, expected));

    // let the FIFO empty into the queues, then send everything
    settle();
    if (held) wait_allocation(a);
    drain_all();
    settle();
  endtask

  task automatic run_enqueue_pace();
    start_run(1'b1);
    map_tcont(4);
    $display("%0t ns: enqueue pace, T-CONT in the table", $realtime);
    measure_enqueue_pace("enqueue_cycles_one_queue", 4, 1, 1'b0, 5.0);
    measure_enqueue_pace("enqueue_cycles_eight_queues", 4, 8, 1'b0, 5.0);
    $display("%0t ns: enqueue pace, T-CONT loaded", $realtime);
    measure_enqueue_pace("enqueue_cycles_one_queue_loaded", 4, 1, 1'b1, 4.0);
    measure_enqueue_pace("enqueue_cycles_eight_queues_loaded", 4, 8, 1'b1, 4.0);
    switch_mode(1'b0);
    $display("%0t ns: enqueue pace in GPON mode", $realtime);
    measure_enqueue_pace("enqueue_cycles_eight_queues_gpon", 4, 8, 1'b0, 5.0);
    finish_run();
  endtask
