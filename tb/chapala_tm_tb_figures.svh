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

  // One-bank line rates, the figures of the interface specification
  // The specification gives whole Mb/s, so the minimum-frame bound is its 9,897 less half a unit.
  localparam real BOUND_LINE_MIN_FRAMES_MBPS = 9896.5;
  localparam real BOUND_LINE_64_BYTES_MBPS = 36400.0;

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

  // Line rate of the one-bank queues with a limit on allocations in flight
  // The input of one_bank_lines, sent by a MAC that keeps at most HELD_IN_FLIGHT allocations accepted and not ended
  // and offers the next one once the last command of one is taken. The rate counts the frame bytes over the core
  // cycles from the first command to the last.
  localparam int HELD_IN_FLIGHT = 4;
  localparam int HELD_QUANTUM_MIN = 16392;
  localparam int HELD_QUANTUM_MAX = 131071;

  // Count the allocations of FIGURE_LINE_GRANT bytes that a T-CONT's two queues need in XGS mode
  // The class 0 queue goes first. A head that does not fit is cut to the grant left less its header, in
  // multiples of 4 bytes, and the rest opens the next allocation.
  function automatic int line_allocations(int tcont);
    int count;
    int left;
    int unsent;
    int payload;
    count = 0;
    left = 0;
    for (int q = tcont * 8; q < tcont * 8 + 2; q++)
      for (int i = 0; i < model.fifo[q].size(); i++) begin
        unsent = model.fifo[q][i].length - model.fifo[q][i].sent;
        while (unsent > 0) begin
          if (left < smallest_frame(1'b1)) begin
            count++;
            left = FIGURE_LINE_GRANT;
          end
          if (frame_bytes(1'b1, unsent) <= left) begin
            left -= frame_bytes(1'b1, unsent);
            unsent = 0;
          end else begin
            payload = (left - 8) / 4 * 4;
            left -= 8 + payload;
            unsent -= payload;
          end
        end
      end
    return count;
  endfunction

  // Step to the next core cycle, after the bench has sampled the ports and before it drives them
  task automatic held_cycle(inout int most);
    core_wait(1);
    #(DRIVE_NS / 2.0);
    if (accepted_count - ended_count > most) most = accepted_count - ended_count;
  endtask

  task automatic measure_line_held(string figure, int length_min, int length_max, real bound);
    int first;
    int last;
    int needed[8];
    int rounds;
    int most;
    int behind;
    int sent[16];
    longint packets[16];
    longint commands;
    longint bytes;
    longint cycles;
    longint lost;
    real mbps;
    for (int i = 0; i < FIGURE_LINE_QUEUES; i++) begin
      sent[i] = 0;
      packets[i] = model.tx_packets[i / 2 * 8 + i % 2];
    end
    for (int i = 0; i < FIGURE_LINE_DESCRIPTORS; i++) begin
      send(port_of((i % FIGURE_LINE_QUEUES) / 2 * 8 + i % 2), rnd_range(length_min, length_max));
      sent[i % FIGURE_LINE_QUEUES]++;
    end
    settle();

    // plan the allocations that the backlog needs
    rounds = 0;
    for (int t = 0; t < 8; t++) begin
      needed[t] = line_allocations(t);
      if (needed[t] > rounds) rounds = needed[t];
    end

    // offer them for the eight T-CONTs in turn, each once fewer than HELD_IN_FLIGHT are out
    first = allocs.size();
    commands = total_commands;
    most = 0;
    for (int r = 0; r < rounds; r++)
      for (int t = 0; t < 8; t++) begin
        if (r >= needed[t]) continue;
        while (allocs.size() - ended_count >= HELD_IN_FLIGHT) held_cycle(most);
        void'(allocate(t, FIGURE_LINE_GRANT, 1'b0));
      end
    wait_allocations();
    last = allocs.size() - 1;
    commands = total_commands - commands;

    // rate from the first command to the last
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
    cycles = allocs[last].end_cycle - allocs[first].first_cycle;
    mbps = real'(bytes) * 8.0 / (real'(cycles) * xgs_period_ns) * 1000.0;
    $display("%s: %0d allocations, at most %0d accepted and not ended, %0d started behind the one before, %0d commands",
             figure, last - first + 1, most, behind, commands);
    $display("%s: %0d frame bytes in %0d cycles from the first command to the last, %0.2f bytes a cycle, %0d cycles without a command between allocations",
             figure, bytes, cycles, real'(bytes) / real'(cycles), lost);
    $display("FIGURE %s %0.2f", figure, mbps);

    // judge the pass
    for (int i = 0; i < FIGURE_LINE_QUEUES; i++) begin
      packets[i] = model.tx_packets[i / 2 * 8 + i % 2] - packets[i];
      if (packets[i] != sent[i])
        fail($sformatf("%s: queue %0d sent %0d packets, %0d descriptors were sent to it", figure, i / 2 * 8 + i % 2,
                       packets[i], sent[i]));
    end
    if (model.queued_descriptors() != 0) fail($sformatf("%s: %0d descriptors left", figure, model.queued_descriptors()));
    if (most > HELD_IN_FLIGHT)
      fail($sformatf("%s: %0d allocations accepted and not ended, limit %0d", figure, most, HELD_IN_FLIGHT));
    if (last_cmd_ready_low >= allocs[first].strobe_cycle) fail($sformatf("%s: cmd_ready fell during the run", figure));
    if (mbps < bound) fail($sformatf("%s: %0.2f Mb/s, bound %0.2f", figure, mbps, bound));
  endtask

  task automatic run_one_bank_held();
    int quantum[8];
    int large_quanta;
    int pick;
    start_run(1'b1);
    for (int t = 0; t < 8; t++) begin
      map_tcont(t);
      set_queue(t * 8 + 1, 2047, 1);
    end

    // draw each T-CONT's quantum, the default or a large one, with both kinds present
    large_quanta = 0;
    for (int t = 0; t < 8; t++) begin
      quantum[t] = chance(50) ? rnd_range(HELD_QUANTUM_MIN, HELD_QUANTUM_MAX) : 0;
      if (quantum[t] != 0) large_quanta++;
    end
    pick = rnd_range(0, 7);
    if (large_quanta == 0) quantum[pick] = rnd_range(HELD_QUANTUM_MIN, HELD_QUANTUM_MAX);
    if (large_quanta == 8) quantum[pick] = 0;
    for (int t = 0; t < 8; t++) begin
      if (quantum[t] == 0) continue;
      set_quantum(t * 8, quantum[t]);
      set_quantum(t * 8 + 1, quantum[t]);
    end
    $display("%0t ns: quanta of T-CONTs 0 to 7: %0d %0d %0d %0d %0d %0d %0d %0d", $realtime, quantum[0], quantum[1],
             quantum[2], quantum[3], quantum[4], quantum[5], quantum[6], quantum[7]);

    $display("%0t ns: %0d descriptors of 1 to 8 bytes on %0d queues, at most %0d allocations in flight", $realtime,
             FIGURE_LINE_DESCRIPTORS, FIGURE_LINE_QUEUES, HELD_IN_FLIGHT);
    measure_line_held("upstream_mbps_one_bank_min_frames_held", 1, 8, BOUND_LINE_MIN_FRAMES_MBPS);

    $display("%0t ns: %0d descriptors of 64 bytes on %0d queues, at most %0d allocations in flight", $realtime,
             FIGURE_LINE_DESCRIPTORS, FIGURE_LINE_QUEUES, HELD_IN_FLIGHT);
    measure_line_held("upstream_mbps_one_bank_64_bytes_held", 64, 64, BOUND_LINE_64_BYTES_MBPS);
    finish_run();
  endtask

  // Start latency of an allocation loaded beside a one-bank stream
  // Queue 0 streams from one bank and T-CONT 2 is accepted with a few stream commands left, so that its load runs
  // while the stream's chase reads and frees take that bank in every cycle. T-CONT 2 is strobed 64 cycles after its
  // acceptance, or in the cycle after the stream's last command if that comes later.
  localparam int LOAD_STREAM_FRAMES = 64;
  localparam int LOAD_TCONT = 2;
  localparam int LOAD_DESCRIPTORS = 3;
  localparam int LOAD_GRANT = 3000;
  localparam int LOAD_LEFT_FIRST = 22;
  localparam int LOAD_LEFT_LAST = 40;
  localparam int LOAD_LEFT_STEP = 6;
  localparam int LOAD_PLACEMENTS = 4;
  localparam real LOAD_ONE_BANK_RATE = 0.6;
  localparam int LOAD_ONE_BANK_LIMIT = STARTUP_LIMIT;

  function automatic string load_placement_name(int placement);
    case (placement)
      0: return "same bank as the stream";
      1: return "next bank";
      2: return "spread, first head in the stream's bank";
      default: return "spread, first head in the next bank";
    endcase
  endfunction

  // Fill the loaded T-CONT's 8 queues behind a stream filled by fill_one_bank
  // The stream's fill leaves the allocator at the stream's bank, so placements 0 and 1 pad each descriptor with
  // spacers to T-CONT 1 to keep to one bank, and placement 3 starts with one spacer.
  task automatic fill_load_tcont(int placement);
    if (placement == 3) send(port_of(8), 64);
    for (int q = LOAD_TCONT * 8; q < LOAD_TCONT * 8 + 8; q++)
      for (int i = 0; i < LOAD_DESCRIPTORS; i++) begin
        if (placement >= 2) send(port_of(q), rnd_range(40, 200));
        else
          for (int s = 0; s < 4; s++)
            if (s == placement) send(port_of(q), rnd_range(40, 200));
            else if (s < placement) send(port_of(8 + s), 64);
            else send(port_of(7 + s), 64);
      end
  endtask

  task automatic load_one_bank_case(int placement, int left, output int latency);
    int a;
    int b;
    int gaps;
    int commands;
    int first_gap;
    real rate;
    fill_one_bank(LOAD_STREAM_FRAMES, 3);
    fill_load_tcont(placement);
    settle();
    clear_taken();
    record_all = 1'b1;
    a = push_allocation(0, LOAD_STREAM_FRAMES * frame_bytes(mac_xgs, 64), 1'b0, FIGURE_STROBE_GAP, 1'b1,
                        QUIET_BEFORE_STROBE + 1);

    // accept the load with left stream commands still to come
    while (!allocs[a].strobed) core_wait(1);
    while (allocs[a].commands < LOAD_STREAM_FRAMES - left && !allocs[a].ended) core_wait(1);
    b = push_allocation(LOAD_TCONT, LOAD_GRANT, 1'b0, LOAD_CYCLES, 1'b1, 1);
    wait_allocations();
    record_all = 1'b0;

    // judge the case
    gaps = command_gaps(a, 0, 0, rate, commands, first_gap);
    latency = allocs[b].latency;
    $display("load_one_bank: %s mode, %s, accepted at cycle %0d with %0d stream commands left: stream %0.3f decisions a cycle, ended %0d cycles after the acceptance, strobe %0d cycles after the acceptance, start latency %0d cycles, %s",
             mode_name(), load_placement_name(placement), allocs[b].accept_cycle, left, rate,
             allocs[a].end_cycle - allocs[b].accept_cycle,
             allocs[b].strobe_cycle - allocs[b].accept_cycle, latency, bound_note(b));
    if (commands != LOAD_STREAM_FRAMES)
      fail($sformatf("load_one_bank: %0d stream commands, expected %0d", commands, LOAD_STREAM_FRAMES));
    if (rate > LOAD_ONE_BANK_RATE)
      fail($sformatf("load_one_bank: stream at %0.3f decisions a cycle, so its descriptors are not in one bank", rate));
    if (allocs[b].strobe_cycle - allocs[b].accept_cycle < LOAD_CYCLES || !allocs[b].uncontended)
      fail($sformatf("load_one_bank: allocation %0d strobed outside the start latency conditions (%s)", b,
                     contention[b]));
    else if (latency > LOAD_ONE_BANK_LIMIT)
      fail($sformatf("load_one_bank: start latency %0d cycles beside a one-bank stream, %s, %s mode, bound %0d",
                     latency, load_placement_name(placement), mode_name(), LOAD_ONE_BANK_LIMIT));
    drain_all();
    settle();
  endtask

  // One queue of T-CONT 2 loaded beside a stream of 200 commands from one bank
  // Queue 18 gets 4 descriptors in the stream's bank behind the stream's fill, so that the load's prefetches need
  // that bank. The allocation is strobed 2 cycles after the stream's last command is first offered. The load itself
  // moves the stream's end, so the acceptance that puts the strobe exactly 64 cycles after it is found by trying.
  localparam int LOAD_QUEUE = LOAD_TCONT * 8 + 2;
  localparam int LOAD_QUEUE_DESCRIPTORS = 4;
  localparam int LOAD_QUEUE_QUANTUM = 131071;
  localparam int LOAD_QUEUE_EARLY = 250;
  localparam int LOAD_QUEUE_END_GAP = 2;
  localparam int LOAD_QUEUE_TRIES = 4;

  task automatic load_one_bank_queue_case(int accept_after, output int latency, output int after_accept,
                                          output int after_end);
    int a;
    int b;
    int gaps;
    int commands;
    int first_gap;
    real rate;
    fill_one_bank(FIGURE_ONE_BANK_FRAMES, 3);
    for (int i = 0; i < LOAD_QUEUE_DESCRIPTORS; i++) begin
      send(port_of(LOAD_QUEUE), 64);
      for (int s = 0; s < 3; s++) send(port_of(8 + s), 64);
    end
    settle();
    clear_taken();
    record_all = 1'b1;
    a = push_allocation(0, FIGURE_ONE_BANK_FRAMES * frame_bytes(mac_xgs, 64), 1'b0, FIGURE_STROBE_GAP, 1'b1,
                        QUIET_BEFORE_STROBE + 1);

    // accept the load a given time after the stream's strobe
    while (!allocs[a].strobed) core_wait(1);
    b = push_allocation(LOAD_TCONT, MAX_GRANT, 1'b0, LOAD_CYCLES, 1'b1, LOAD_QUEUE_END_GAP);
    allocs[b].offer_at = allocs[a].strobe_cycle + accept_after;
    wait_allocations();
    record_all = 1'b0;

    // judge the case
    gaps = command_gaps(a, 0, 0, rate, commands, first_gap);
    latency = allocs[b].latency;
    after_accept = int'(allocs[b].strobe_cycle - allocs[b].accept_cycle);
    after_end = int'(allocs[b].strobe_cycle - allocs[a].end_offer_cycle);
    $display("load_one_bank: %s mode, one queue at position 2, accepted %0d cycles after the stream's strobe: stream %0.3f decisions a cycle, strobe %0d cycles after the acceptance and %0d after the stream's last command, start latency %0d cycles, %s",
             mode_name(), allocs[b].accept_cycle - allocs[a].strobe_cycle, rate, after_accept, after_end, latency,
             bound_note(b));
    if (commands != FIGURE_ONE_BANK_FRAMES || allocs[b].commands != LOAD_QUEUE_DESCRIPTORS)
      fail($sformatf("load_one_bank: %0d stream commands and %0d of queue %0d, expected %0d and %0d", commands,
                     allocs[b].commands, LOAD_QUEUE, FIGURE_ONE_BANK_FRAMES, LOAD_QUEUE_DESCRIPTORS));
    if (rate > LOAD_ONE_BANK_RATE)
      fail($sformatf("load_one_bank: stream at %0.3f decisions a cycle, so its descriptors are not in one bank", rate));
    if (allocs[b].accept_cycle - allocs[a].strobe_cycle != accept_after || !allocs[b].uncontended)
      fail($sformatf("load_one_bank: allocation %0d accepted %0d cycles after the stream's strobe (%s), expected %0d",
                     b, allocs[b].accept_cycle - allocs[a].strobe_cycle, contention[b], accept_after));
    else if (latency > LOAD_ONE_BANK_LIMIT)
      fail($sformatf("load_one_bank: start latency %0d cycles for one queue beside a one-bank stream, %s mode, bound %0d",
                     latency, mode_name(), LOAD_ONE_BANK_LIMIT));
    drain_all();
    settle();
  endtask

  // Place the strobe 64 cycles after the acceptance, starting from an early acceptance
  task automatic load_one_bank_queue(output int cases);
    int accept_after;
    int latency;
    int after_accept;
    int after_end;
    $display("%0t ns: one queue of 4 descriptors loaded beside a one-bank stream of %0d, %s mode", $realtime,
             FIGURE_ONE_BANK_FRAMES, mode_name());
    set_quantum(0, LOAD_QUEUE_QUANTUM);
    accept_after = LOAD_QUEUE_EARLY;
    load_one_bank_queue_case(accept_after, latency, after_accept, after_end);
    cases = 1;
    for (int tries = 0; tries < LOAD_QUEUE_TRIES && (after_accept != LOAD_CYCLES || after_end != LOAD_QUEUE_END_GAP);
         tries++) begin
      accept_after += after_accept - LOAD_CYCLES - (after_end - LOAD_QUEUE_END_GAP);
      load_one_bank_queue_case(accept_after, latency, after_accept, after_end);
      cases++;
    end
    if (after_accept != LOAD_CYCLES || after_end != LOAD_QUEUE_END_GAP)
      fail($sformatf("load_one_bank: one queue strobed %0d cycles after its acceptance and %0d after the stream's last command, expected %0d and %0d",
                     after_accept, after_end, LOAD_CYCLES, LOAD_QUEUE_END_GAP));
    $display("load_one_bank: one queue accepted %0d cycles after the stream's strobe and strobed %0d cycles after its acceptance, start latency %0d cycles, %s mode",
             accept_after, after_accept, latency, mode_name());
  endtask

  task automatic run_load_one_bank();
    int latency;
    int worst;
    int cases;
    int queue_cases;
    start_run(1'b1);
    map_tcont(0);
    map_tcont(1);
    map_tcont(LOAD_TCONT);
    cases = 0;
    for (int pass = 0; pass < 2; pass++) begin
      if (pass == 1) switch_mode(1'b0);
      for (int placement = 0; placement < LOAD_PLACEMENTS; placement++) begin
        $display("%0t ns: load of 16 prefetches beside a one-bank stream, %s, %s mode", $realtime,
                 load_placement_name(placement), mode_name());
        worst = 0;
        for (int left = LOAD_LEFT_FIRST; left <= LOAD_LEFT_LAST; left += LOAD_LEFT_STEP) begin
          load_one_bank_case(placement, left, latency);
          if (latency > worst) worst = latency;
          cases++;
        end
        $display("load_one_bank: worst start latency %0d cycles, %s, %s mode", worst,
                 load_placement_name(placement), mode_name());
      end
    end

    // one queue behind a longer stream, in GPON mode and then in XGS mode
    load_one_bank_queue(queue_cases);
    cases += queue_cases;
    switch_mode(1'b1);
    load_one_bank_queue(queue_cases);
    cases += queue_cases;
    $display("load_one_bank: %0d cases against a bound of %0d cycles", cases, LOAD_ONE_BANK_LIMIT);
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

  // Decisions held ahead of a stalled command port
  // The builder takes a decision while fewer than its CAPACITY of 4 commands are inside it (the port register and
  // the 3 FIFO places), and the scheduler keeps 2 more in its output register and skid entry. An allocation's end
  // reaches the builder only after its last decision has left the output register, so a successor starts only when
  // its predecessor sent at most 4 commands.
  localparam int AHEAD_BUILDER = 4;
  localparam int AHEAD_SCHEDULER = 2;
  localparam int AHEAD_PACKETS = 40;
  localparam int AHEAD_SETTLE_CYCLES = 150;
  localparam int AHEAD_FIRST_COMMANDS = 2;
  localparam int AHEAD_LAST_COMMANDS = 5;

  function automatic string mode_name();
    return mac_xgs ? "XGS" : "GPON";
  endfunction

  task automatic read_free(output int count);
    logic [31:0] data;
    reg_read('h0004, data);
    count = int'(data[26:16]);
  endtask

  // Wait until the free count holds still, so that every decision the stall allows has been applied
  task automatic read_free_stalled(output int count);
    int last;
    core_wait(AHEAD_SETTLE_CYCLES);
    read_free(count);
    do begin
      last = count;
      core_wait(AHEAD_SETTLE_CYCLES);
      read_free(count);
    end while (count != last);
  endtask

  // One allocation of many 1-byte packets strobed while cmd_ready is low
  task automatic ahead_alone(string suffix);
    int a;
    int free_before;
    int free_stalled;
    int ahead;
    fill_queue(232, AHEAD_PACKETS, 1, 1);
    settle();
    read_free(free_before);
    cmd_ready_percent = 0;
    core_wait(2);
    a = allocate(29, AHEAD_PACKETS * frame_bytes(mac_xgs, 1), 1'b0);
    while (!allocs[a].strobed) core_wait(1);
    read_free_stalled(free_stalled);
    ahead = free_stalled - free_before;
    $display("output_ahead: %0d descriptors freed with cmd_ready low, %0d commands taken, cmd_valid %b, %s mode", ahead,
             allocs[a].commands, cmd_valid, mode_name());
    $display("FIGURE output_ahead_decisions%s %0d", suffix, ahead);
    if (allocs[a].commands != 0) fail($sformatf("output_ahead: %0d commands taken with cmd_ready low", allocs[a].commands));
    if (ahead != AHEAD_BUILDER + AHEAD_SCHEDULER)
      fail($sformatf("output_ahead: %0d decisions made ahead of a stalled command port, expected %0d", ahead,
                     AHEAD_BUILDER + AHEAD_SCHEDULER));
    cmd_ready_percent = 100;
    wait_allocation(a);
    settle();
  endtask

  // Allocation X of a few commands and Y of another T-CONT strobed behind it, both while cmd_ready is low
  task automatic ahead_successor(string suffix, int commands);
    int x;
    int y;
    int free_before;
    int free_stalled;
    int successor;
    int expected;
    longint report_cycle;
    fill_queue(240, commands, 1, 1);
    fill_queue(248, AHEAD_PACKETS, 1, 1);
    settle();
    read_free(free_before);
    cmd_ready_percent = 0;
    core_wait(2);
    x = allocate(30, 200000, 1'b0);
    y = allocate(31, AHEAD_PACKETS * frame_bytes(mac_xgs, 1), 1'b1);
    report_cycle = -1;
    while (!allocs[y].strobed) core_wait(1);
    for (int i = 0; i < AHEAD_SETTLE_CYCLES; i++) begin
      core_wait(1);
      if (dbru_valid === 1'b1 && report_cycle < 0) report_cycle = core_cycle;
    end
    read_free_stalled(free_stalled);
    successor = free_stalled - free_before - commands;
    expected = (commands <= AHEAD_BUILDER) ? AHEAD_BUILDER + AHEAD_SCHEDULER - commands : 0;
    $display("output_ahead: X of %0d commands, %0d descriptors freed with cmd_ready low, %0d of them by Y, %s mode",
             commands, free_stalled - free_before, successor, mode_name());
    if (report_cycle >= 0 && allocs[x].end_offer_cycle == 0)
      $display("output_ahead: Y's DBRu report %0d cycles after its strobe, before X's last command is offered",
               report_cycle - allocs[y].strobe_cycle);
    else if (report_cycle >= 0)
      $display("output_ahead: Y's DBRu report %0d cycles after its strobe, X's last command offered at cycle %0d",
               report_cycle - allocs[y].strobe_cycle, allocs[x].end_offer_cycle);
    else $display("output_ahead: no DBRu report for Y while cmd_ready is low");
    $display("FIGURE output_ahead_successor_%0d%s %0d", commands, suffix, successor);
    if (allocs[x].commands != 0 || allocs[y].commands != 0)
      fail($sformatf("output_ahead: %0d commands taken with cmd_ready low", allocs[x].commands + allocs[y].commands));
    if (allocs[x].end_offer_cycle != 0)
      fail($sformatf("output_ahead: X's last command offered at cycle %0d behind its first, with cmd_ready low",
                     allocs[x].end_offer_cycle));
    if (successor != expected)
      fail($sformatf("output_ahead: Y made %0d decisions before the last command of X (%0d commands) was offered, expected %0d",
                     successor, commands, expected));
    if (report_cycle >= 0 && expected == 0)
      fail($sformatf("output_ahead: Y's DBRu report came while X's %0d commands wait, so Y started", commands));
    if (report_cycle < 0 && expected > 0)
      fail($sformatf("output_ahead: no DBRu report for Y while X's %0d commands wait", commands));
    cmd_ready_percent = 100;
    wait_allocations();
    settle();
  endtask

  task automatic run_output_ahead();
    start_run(1'b1);
    map_tcont(29);
    map_tcont(30);
    map_tcont(31);
    for (int pass = 0; pass < 2; pass++) begin
      if (pass == 1) switch_mode(1'b0);
      $display("%0t ns: one allocation of %0d 1-byte packets, cmd_ready low from before the strobe, %s mode", $realtime,
               AHEAD_PACKETS, mode_name());
      ahead_alone(pass == 1 ? "_gpon" : "");
      for (int commands = AHEAD_FIRST_COMMANDS; commands <= AHEAD_LAST_COMMANDS; commands++) begin
        $display("%0t ns: X of %0d commands, Y of another T-CONT strobed behind it, %s mode", $realtime, commands,
                 mode_name());
        ahead_successor(pass == 1 ? "_gpon" : "", commands);
      end
    end
    finish_run();
  endtask

  // Register requests after a core reset
  // The core reset reaches the register port through a two-stage release on reg_clk, and the port-up flag follows
  // one edge later, so the first request sampled is the one at the 4th edge.
  localparam int REQUEST_FIRST_CYCLE = 4;
  localparam int REQUEST_LAST_CYCLE = 6;
  localparam int REQUEST_WAIT_CYCLES = 400;

  // Release core_rst_n 0.5 ns after a reg_clk edge and raise a read of QUEUE_CONFIG[3] in the given cycle after it
  task automatic request_after_core_reset(int cycle, output bit acked, output logic [31:0] data, output int waited);
    set_queue(3, 100, 2);
    while (reg_lock) @(posedge reg_clk);
    reg_lock = 1'b1;
    core_rst_n = 1'b0;
    core_reset_asserted();
    #(RESET_MIN_NS);
    @(posedge reg_clk);
    #(DRIVE_NS);
    core_rst_n = 1'b1;
    core_reset_released();
    repeat (cycle - 1) @(posedge reg_clk);
    if (cycle > 1) #(DRIVE_NS);
    reg_req = 1'b1;
    reg_we = 1'b0;
    reg_addr = 16'h2000 + 4 * 3;
    reg_waiting = 1'b1;
    @(posedge reg_clk);
    #(DRIVE_NS);
    reg_req = 1'b0;
    reg_addr = rnd();
    acked = 1'b0;
    data = '0;
    waited = 0;
    while (waited < REQUEST_WAIT_CYCLES && !acked) begin
      @(posedge reg_clk);
      waited++;
      if (reg_ack === 1'b1) begin
        acked = 1'b1;
        data = reg_rdata;
      end
    end
    #(DRIVE_NS);
    reg_waiting = 1'b0;
    reg_lock = 1'b0;
    wait_core_ready();
  endtask

  task automatic run_reg_after_core_reset();
    bit acked;
    logic [31:0] data;
    int first_accepted;
    int waited;
    string figure;
    start_run(1'b1);
    for (int pass = 0; pass < 2; pass++) begin
      if (pass == 1) switch_mode(1'b0);
      first_accepted = 0;
      for (int cycle = 1; cycle <= REQUEST_LAST_CYCLE; cycle++) begin
        request_after_core_reset(cycle, acked, data, waited);
        if (acked)
          $display("%0t ns: read raised in reg_clk cycle %0d after core_rst_n, %s mode: answered %08h %0d reg_clk cycles later, core ready after %0d core cycles",
                   $realtime, cycle, mode_name(), data, waited, init_cycles);
        else
          $display("%0t ns: read raised in reg_clk cycle %0d after core_rst_n, %s mode: no reg_ack in %0d reg_clk cycles",
                   $realtime, cycle, mode_name(), waited);
        if (acked && first_accepted == 0) first_accepted = cycle;
        if (cycle >= REQUEST_FIRST_CYCLE && !acked)
          fail($sformatf("reg_after_core_reset: no reg_ack for a read raised in reg_clk cycle %0d after core_rst_n",
                         cycle));
        if (cycle >= REQUEST_FIRST_CYCLE && acked && (data & 32'h000307FF) != 32'd2047)
          fail($sformatf("reg_after_core_reset: QUEUE_CONFIG[3] read in cycle %0d after core_rst_n answered %08h, reset value 2047",
                         cycle, data));
        if (cycle < REQUEST_FIRST_CYCLE && acked)
          fail($sformatf("reg_after_core_reset: a read raised in reg_clk cycle %0d after core_rst_n was answered (%08h)",
                         cycle, data));

        // end a request that the block ignored with a register reset, as the host must
        if (!acked) begin
          reset_pulse(2, RESET_MIN_NS);
          repeat (4) @(posedge reg_clk);
        end
        reg_expect('h0000, 32'h43544D01, '1, $sformatf("ID after the request in cycle %0d", cycle));
      end
      figure = mac_xgs ? "reg_after_core_reset_first_cycle" : "reg_after_core_reset_first_cycle_gpon";
      $display("FIGURE %s %0d", figure, first_accepted);
    end
    finish_run();
  endtask

  // Start latency against the spacing of acceptances
  // Allocations of T-CONTs 4 to 7 in turn are accepted a fixed number of core cycles apart, and each is strobed
  // LOAD_CYCLES after its acceptance, or once the one before has ended if that comes later. From a spacing of 33
  // up no more than 2 allocations are accepted and not started at a strobe, so the bench's own load model of
  // LOAD_CYCLES a load is the only condition that such a strobe can miss. Below one load time each load falls
  // behind the one before by the difference, so the sweep below the usual spacings runs chains of 8.
  localparam int SPACING_FIRST = 56;
  localparam int SPACING_LAST = 80;
  localparam int SPACING_CLOSE_FIRST = 33;
  localparam int SPACING_CHAIN = 4;
  localparam int SPACING_CLOSE_CHAIN = 8;
  localparam int SPACING_SHORT = 2;
  localparam int SPACING_STREAM = 16;
  localparam int SPACING_RESERVE = 200;
  localparam int SPACING_BOUND_FROM = 36;
  localparam int BURST = 4;
  localparam int BURST_FIRST_GAP = 65;
  localparam int BURST_LAST_GAP = 200;
  localparam int BURST_GAP_STEP = 5;
  localparam int BURST_BOUND_FROM = 130;

  // Top up the sweep's queues when a point could run short
  task automatic spacing_fill(int need, bit every_queue);
    bit sent;
    sent = 1'b0;
    for (int t = 4; t < 8; t++) begin
      if (model.fifo[t * 8].size() < need) begin
        fill_queue(t * 8, SPACING_RESERVE - model.fifo[t * 8].size(), 1, 1);
        sent = 1'b1;
      end
      if (every_queue)
        for (int q = t * 8 + 1; q < t * 8 + 8; q++)
          if (model.fifo[q].size() < 2) begin
            fill_queue(q, 2 - model.fifo[q].size(), 1, 1);
            sent = 1'b1;
          end
    end
    if (sent) settle();
  endtask

  // One point of a sweep, with the worst latency of the allocations accepted after another one
  task automatic spacing_point(int spacing, int chain, int commands, output int worst, output string text);
    int first;
    int a;
    string expected;
    longint base;
    first = allocs.size();
    base = core_cycle + 4;
    for (int j = 0; j < chain; j++) begin
      a = push_allocation(4 + j % 4, commands * frame_bytes(mac_xgs, 1) + smallest_frame(mac_xgs) - 1, 1'b0,
                          LOAD_CYCLES, 1'b1, 1);
      allocs[a].offer_at = base + j * spacing;
    end
    wait_allocations();
    worst = 0;
    text = "";
    for (int k = first + 1; k < first + chain; k++) begin
      text = {text, $sformatf(" %0d", allocs[k].latency)};
      if (allocs[k].latency > worst) worst = allocs[k].latency;
      if (allocs[k].accept_cycle - allocs[k - 1].accept_cycle != spacing)
        fail($sformatf("load_spacing: allocation %0d accepted %0d cycles after the one before, expected %0d", k,
                       allocs[k].accept_cycle - allocs[k - 1].accept_cycle, spacing));
      if (allocs[k].commands != commands)
        fail($sformatf("load_spacing: allocation %0d sent %0d commands, expected %0d", k, allocs[k].commands, commands));

      // accept only the bench's load model as a contention
      expected = "";
      if (allocs[k].load_start_cycle > allocs[k].accept_cycle)
        expected = $sformatf("its load waited %0d cycles for another load",
                             allocs[k].load_start_cycle - allocs[k].accept_cycle);
      if (contention[k] != expected)
        fail($sformatf("load_spacing: allocation %0d, strobed %0d cycles after its acceptance, is contended (%s)", k,
                       allocs[k].strobe_cycle - allocs[k].accept_cycle, contention[k]));
      if (spacing >= SPACING_BOUND_FROM && allocs[k].latency > STARTUP_LIMIT)
        fail($sformatf("load_spacing: start latency %0d cycles for allocation %0d accepted %0d cycles after the one before, bound %0d from a spacing of %0d",
                       allocs[k].latency, k, spacing, STARTUP_LIMIT, SPACING_BOUND_FROM));
    end
  endtask

  // Sweep the spacing down, and report the smallest from which every start met the bound
  task automatic spacing_sweep(string figure, int first_spacing, int last_spacing, int chain, int commands,
                               bit every_queue);
    int worst;
    int worst_bound;
    int bound_from;
    string text;
    worst_bound = 0;
    bound_from = last_spacing + 1;
    for (int spacing = last_spacing; spacing >= first_spacing; spacing--) begin
      spacing_fill(commands * ((chain + 3) / 4), every_queue);
      spacing_point(spacing, chain, commands, worst, text);
      $display("%s: accepted %0d cycles apart, latencies%s", figure, spacing, text);
      if (worst <= STARTUP_LIMIT && bound_from == spacing + 1) bound_from = spacing;
      if (spacing >= SPACING_BOUND_FROM && worst > worst_bound) worst_bound = worst;
    end
    $display("FIGURE %s_within_bound_from_cycles %0d", figure, bound_from);
    $display("FIGURE %s_worst_cycles %0d", figure, worst_bound);
  endtask

  // An allocation accepted a given gap after the last of a burst accepted in consecutive cycles
  // The burst's loads run one after another, so the follower's load can start long after its acceptance although
  // no allocation was accepted in the LOAD_CYCLES before it.
  task automatic burst_sweep(string figure);
    int first;
    int a;
    int follower;
    int bound_from;
    int worst_bound;
    longint base;
    bound_from = BURST_LAST_GAP + BURST_GAP_STEP;
    worst_bound = 0;
    for (int gap = BURST_LAST_GAP; gap >= BURST_FIRST_GAP; gap -= BURST_GAP_STEP) begin
      spacing_fill(SPACING_SHORT * 2, 1'b1);
      first = allocs.size();
      base = core_cycle + 4;
      for (int j = 0; j <= BURST; j++) begin
        a = push_allocation(4 + j % 4, SPACING_SHORT * frame_bytes(mac_xgs, 1) + smallest_frame(mac_xgs) - 1, 1'b0,
                            LOAD_CYCLES, 1'b1, 1);
        allocs[a].offer_at = base + j;
      end
      follower = a;
      allocs[follower].offer_at = base + BURST - 1 + gap;
      wait_allocations();
      $display("%s: accepted %0d cycles after the last of %0d, strobed %0d cycles after its acceptance and %0d after the end before it, latency %0d",
               figure, allocs[follower].accept_cycle - allocs[follower - 1].accept_cycle, BURST,
               allocs[follower].strobe_cycle - allocs[follower].accept_cycle, gap_to_end(follower, 1),
               allocs[follower].latency);
      if (allocs[follower].accept_cycle - allocs[follower - 1].accept_cycle != gap ||
          allocs[follower - 1].accept_cycle - allocs[first].accept_cycle != BURST - 1)
        fail($sformatf("load_spacing: burst accepted over %0d cycles and the next one %0d cycles later, expected %0d and %0d",
                       allocs[follower - 1].accept_cycle - allocs[first].accept_cycle,
                       allocs[follower].accept_cycle - allocs[follower - 1].accept_cycle, BURST - 1, gap));
      if (contention[follower] != "" && contention[follower].substr(0, 14) != "its load waited")
        fail($sformatf("load_spacing: allocation %0d after the burst is contended (%s)", follower, contention[follower]));
      if (allocs[follower].latency <= STARTUP_LIMIT && bound_from == gap + BURST_GAP_STEP) bound_from = gap;
      if (gap >= BURST_BOUND_FROM && allocs[follower].latency > worst_bound) worst_bound = allocs[follower].latency;
      if (gap >= BURST_BOUND_FROM && allocs[follower].latency > STARTUP_LIMIT)
        fail($sformatf("load_spacing: start latency %0d cycles for an allocation accepted %0d cycles after a burst of %0d, bound %0d from a gap of %0d",
                       allocs[follower].latency, gap, BURST, STARTUP_LIMIT, BURST_BOUND_FROM));
    end
    $display("FIGURE %s_within_bound_from_cycles %0d", figure, bound_from);
    $display("FIGURE %s_worst_cycles %0d", figure, worst_bound);
  endtask

  task automatic run_load_spacing();
    string suffix;
    start_run(1'b1);
    for (int t = 4; t < 8; t++) map_tcont(t);
    for (int pass = 0; pass < 2; pass++) begin
      if (pass == 1) switch_mode(1'b0);
      suffix = (pass == 1) ? "_gpon" : "";
      $display("%0t ns: allocations of %0d commands from one queue, %s mode", $realtime, SPACING_SHORT, mode_name());
      spacing_sweep({"load_spacing", suffix}, SPACING_FIRST, SPACING_LAST, SPACING_CHAIN, SPACING_SHORT, 1'b0);
      $display("%0t ns: allocations of %0d commands streamed while the next one loads, 16 prefetches a load, %s mode",
               $realtime, SPACING_STREAM, mode_name());
      spacing_sweep({"load_spacing_stream", suffix}, SPACING_FIRST, SPACING_LAST, SPACING_CHAIN, SPACING_STREAM, 1'b1);
      $display("%0t ns: chains of %0d allocations of %0d commands closer than the loading time, 16 prefetches a load, %s mode",
               $realtime, SPACING_CLOSE_CHAIN, SPACING_SHORT, mode_name());
      spacing_sweep({"load_spacing_close", suffix}, SPACING_CLOSE_FIRST, SPACING_FIRST - 1, SPACING_CLOSE_CHAIN,
                    SPACING_SHORT, 1'b1);
      $display("%0t ns: one allocation after a burst of %0d accepted in consecutive cycles, 16 prefetches a load, %s mode",
               $realtime, BURST, mode_name());
      burst_sweep({"load_spacing_burst", suffix});
    end
    finish_run();
  endtask

  // Start latency of a load accepted behind two successor claims
  // Allocation P of T-CONT 12 streams one decision a cycle while Q1 and Q2 of the same T-CONT are accepted behind
  // it, and both are strobed in the two cycles after the acceptance of R, of T-CONT 13. P ends 3 to 23 cycles after
  // that acceptance. R is strobed at the first cycle that is 64 cycles after its acceptance, after Q2's end and
  // 32 cycles after Q1's end. Cycles count from P's acceptance.
  localparam int CLAIM_TCONT = 12;
  localparam int CLAIM_QUEUE = CLAIM_TCONT * 8 + 1;
  localparam int CLAIM_OTHER_TCONT = 13;
  localparam int CLAIM_OTHER_QUEUE = CLAIM_OTHER_TCONT * 8 + 6;
  localparam int CLAIM_OTHER_DESCRIPTORS = 4;
  localparam int CLAIM_SPARE = 4;
  localparam int CLAIM_QUANTUM = 131071;
  localparam int CLAIM_STROBE_GAP = 70;
  localparam int CLAIM_FIRST_ACCEPT = 80;
  localparam int CLAIM_SECOND_ACCEPT = 144;
  localparam int CLAIM_LOAD_GAPS[2] = '{64, 100};
  localparam int CLAIM_END_FIRST = 3;
  localparam int CLAIM_END_LAST = 23;
  localparam int CLAIM_FIRST_LATENCY = 7;
  localparam int CLAIM_TRIES = 3;

  function automatic longint claim_strobe_cycle(int q1, int q2, int r);
    longint cycle;
    cycle = allocs[r].accept_cycle + LOAD_CYCLES;
    if (allocs[q1].end_offer_cycle + TWO_BEFORE_GAP > cycle) cycle = allocs[q1].end_offer_cycle + TWO_BEFORE_GAP;
    if (allocs[q2].end_cycle + 1 > cycle) cycle = allocs[q2].end_cycle + 1;
    return cycle;
  endfunction

  function automatic string claim_setup(int p, int q1, int q2, int r, int load_gap, int frames);
    string missed;
    int gaps;
    int commands;
    int first_gap;
    real rate;
    missed = "";
    if (allocs[q1].accept_cycle - allocs[p].accept_cycle != CLAIM_FIRST_ACCEPT ||
        allocs[q2].accept_cycle - allocs[p].accept_cycle != CLAIM_SECOND_ACCEPT ||
        allocs[r].accept_cycle - allocs[q2].accept_cycle != load_gap)
      missed = {missed, $sformatf(", Q1, Q2 and R accepted %0d, %0d and %0d cycles after P",
                                  allocs[q1].accept_cycle - allocs[p].accept_cycle,
                                  allocs[q2].accept_cycle - allocs[p].accept_cycle,
                                  allocs[r].accept_cycle - allocs[p].accept_cycle)};
    if (allocs[p].strobe_cycle - allocs[p].accept_cycle != CLAIM_STROBE_GAP || !allocs[p].uncontended)
      missed = {missed, $sformatf(", P strobed %0d cycles after its acceptance (%s)",
                                  allocs[p].strobe_cycle - allocs[p].accept_cycle, contention[p])};
    gaps = command_gaps(p, CLAIM_QUEUE, 0, rate, commands, first_gap);
    if (commands != frames || allocs[p].commands != frames || gaps > 0)
      missed = {missed, $sformatf(", P sent %0d commands with %0d gaps, expected %0d at one decision a cycle",
                                  allocs[p].commands, gaps, frames)};
    if (allocs[q1].strobe_cycle != allocs[r].accept_cycle + 1 || allocs[q2].strobe_cycle != allocs[r].accept_cycle + 2)
      missed = {missed, $sformatf(", Q1 and Q2 strobed %0d and %0d cycles after R's acceptance",
                                  allocs[q1].strobe_cycle - allocs[r].accept_cycle,
                                  allocs[q2].strobe_cycle - allocs[r].accept_cycle)};
    if (allocs[q1].at_strobe || allocs[q2].at_strobe || allocs[q1].commands != 1 || allocs[q2].commands != 1)
      missed = {missed, ", Q1 and Q2 not one command each behind the allocation before"};
    if (allocs[r].strobe_cycle != claim_strobe_cycle(q1, q2, r) || !allocs[r].uncontended)
      missed = {missed, $sformatf(", R strobed %0d cycles after its acceptance, %0d after Q1's end and %0d after Q2's (%s)",
                                  allocs[r].strobe_cycle - allocs[r].accept_cycle, gap_to_end(r, 2),
                                  gap_to_end(r, 1), contention[r])};
    if (allocs[r].commands != CLAIM_OTHER_DESCRIPTORS)
      missed = {missed, $sformatf(", R sent %0d commands", allocs[r].commands)};
    return (missed == "") ? "" : missed.substr(2, missed.len() - 1);
  endfunction

  task automatic claim_load_case(int load_gap, int frames, output int ended_after, output int latency,
                                 output bit checked);
    int p;
    int q1;
    int q2;
    int r;
    longint base;
    string missed;

    // top up queue a to the grant and four more, and give queue b its four
    fill_queue(CLAIM_QUEUE, frames + CLAIM_SPARE - model.fifo[CLAIM_QUEUE].size(), 64, 64);
    fill_queue(CLAIM_OTHER_QUEUE, CLAIM_OTHER_DESCRIPTORS, 64, 64);
    settle();
    clear_taken();
    record_all = 1'b1;

    // offer the four allocations at their cycles
    base = core_cycle + 4;
    p = push_allocation(CLAIM_TCONT, frames * frame_bytes(mac_xgs, 64), 1'b0, CLAIM_STROBE_GAP, 1'b0, 0);
    q1 = push_allocation(CLAIM_TCONT, frame_bytes(mac_xgs, 64), 1'b0,
                         CLAIM_SECOND_ACCEPT + load_gap + 1 - CLAIM_FIRST_ACCEPT, 1'b0, 0);
    q2 = push_allocation(CLAIM_TCONT, frame_bytes(mac_xgs, 64), 1'b0, load_gap + 2, 1'b0, 0);
    r = push_allocation(CLAIM_OTHER_TCONT, MAX_GRANT, 1'b0, LOAD_CYCLES, 1'b1, 1);
    allocs[p].offer_at = base;
    allocs[q1].offer_at = base + CLAIM_FIRST_ACCEPT;
    allocs[q2].offer_at = base + CLAIM_SECOND_ACCEPT;
    allocs[r].offer_at = base + CLAIM_SECOND_ACCEPT + load_gap;

    // hold R's strobe to 32 cycles after Q1's end, in time because R also waits for Q2's end
    wait_allocation(q1);
    if (allocs[q1].end_offer_cycle + TWO_BEFORE_GAP - allocs[r].accept_cycle > LOAD_CYCLES)
      allocs[r].gap = int'(allocs[q1].end_offer_cycle + TWO_BEFORE_GAP - allocs[r].accept_cycle);
    wait_allocations();
    record_all = 1'b0;

    // judge the case
    ended_after = int'(allocs[p].end_offer_cycle - allocs[r].accept_cycle);
    latency = allocs[r].latency;
    $display("claim_load: %s mode, R accepted %0d cycles after Q2, P of %0d frames ended %0d cycles after R's acceptance, Q1 and Q2 %0d and %0d cycles after it, R strobed %0d cycles after its acceptance and %0d after Q1's end, start latency %0d cycles, %s",
             mode_name(), load_gap, frames, ended_after, allocs[q1].end_offer_cycle - allocs[r].accept_cycle,
             allocs[q2].end_offer_cycle - allocs[r].accept_cycle, allocs[r].strobe_cycle - allocs[r].accept_cycle,
             gap_to_end(r, 2), latency, bound_note(r));
    missed = claim_setup(p, q1, q2, r, load_gap, frames);
    checked = (missed == "");
    if (missed != "") fail($sformatf("claim_load: set-up not met, %s", missed));
    else if (latency > STARTUP_LIMIT)
      fail($sformatf("claim_load: start latency %0d cycles for R, P ended %0d cycles after R's acceptance, R accepted %0d cycles after Q2, %s mode, bound %0d",
                     latency, ended_after, load_gap, mode_name(), STARTUP_LIMIT));
  endtask

  task automatic run_claim_load();
    int frames;
    int lead;
    int ended_after;
    int latency;
    int cases;
    int checked;
    bit met;
    string text;
    start_run(1'b1);
    map_tcont(CLAIM_TCONT);
    map_tcont(CLAIM_OTHER_TCONT);
    set_quantum(CLAIM_QUEUE, CLAIM_QUANTUM);
    cases = 0;
    checked = 0;
    for (int pass = 0; pass < 2; pass++) begin
      if (pass == 1) switch_mode(1'b0);
      for (int g = 0; g < 2; g++) begin
        $display("%0t ns: R accepted %0d cycles after Q2, P ending %0d to %0d cycles after it, %s mode", $realtime,
                 CLAIM_LOAD_GAPS[g], CLAIM_END_FIRST, CLAIM_END_LAST, mode_name());

        // P's end after R's acceptance, less its frames, from the cycle counts of the input and then as measured
        lead = CLAIM_STROBE_GAP + CLAIM_FIRST_LATENCY - 1 - CLAIM_SECOND_ACCEPT - CLAIM_LOAD_GAPS[g];
        text = "";
        for (int target = CLAIM_END_FIRST; target <= CLAIM_END_LAST; target++) begin
          ended_after = target - 1;
          for (int tries = 0; tries < CLAIM_TRIES && ended_after != target; tries++) begin
            frames = target - lead;
            claim_load_case(CLAIM_LOAD_GAPS[g], frames, ended_after, latency, met);
            lead = ended_after - frames;
            cases++;
            if (met) checked++;
          end
          if (ended_after != target)
            fail($sformatf("claim_load: set-up not met, P ended %0d cycles after R's acceptance, expected %0d",
                           ended_after, target));
          text = {text, $sformatf(" %0d", latency)};
        end
        $display("claim_load: %s mode, R accepted %0d cycles after Q2, start latencies for P ending %0d to %0d cycles after R's acceptance:%s",
                 mode_name(), CLAIM_LOAD_GAPS[g], CLAIM_END_FIRST, CLAIM_END_LAST, text);
      end
    end
    $display("claim_load: %0d cases, %0d strobes of R checked against %0d cycles", cases, checked, STARTUP_LIMIT);
    if (checked == 0) fail("claim_load: no strobe met the start latency conditions, so the bound was never checked");
    finish_run();
  endtask

  // Start latency of a load accepted behind a one-bank stream
  // X sends the 200 one-bank descriptors of queue 0, about one decision in two cycles. Y1 (one queue of T-CONT 3)
  // and Y2 (queue 18, whose 4 descriptors lie in the stream's bank) take two frames each, and the late allocation
  // Y3 (T-CONT 4, two descriptors on each queue) takes all of its T-CONT. Cycles count from X's strobe. X is
  // accepted at -72, and the others 81 cycles apart from cycle 67, so that Y3 comes behind X alone, X and Y1, or
  // all three. Y1 is strobed 2 cycles after Y3's acceptance and so starts as X ends, and Y2 at cycle 431. Y3 is
  // strobed a delay after the first cycle that is 2 after the end before it and 32 after the end two places before.
  // Behind all three the delay is swept, behind fewer it is 0, which keeps the run inside the bench's watchdog when
  // it shares a simulation with other runs.
  localparam int BEHIND_STREAM_QUEUE = 0;
  localparam int BEHIND_FIRST_TCONT = 3;
  localparam int BEHIND_FIRST_QUEUE = BEHIND_FIRST_TCONT * 8 + 5;
  localparam int BEHIND_SECOND_TCONT = LOAD_TCONT;
  localparam int BEHIND_SECOND_QUEUE = LOAD_QUEUE;
  localparam int BEHIND_LATE_TCONT = 4;
  localparam int BEHIND_QUEUED = 4;
  localparam int BEHIND_SENT = 2;
  localparam int BEHIND_LATE_EACH = 2;
  localparam int BEHIND_STROBE_GAP = 72;
  localparam int BEHIND_FIRST_ACCEPT = 67;
  localparam int BEHIND_ACCEPT_STEP = 81;
  localparam int BEHIND_FIRST_LAG = 2;
  localparam int BEHIND_SECOND_STROBE = 431;
  localparam int BEHIND_END_GAP = 2;
  localparam int BEHIND_PLACES = 3;
  localparam int BEHIND_DELAYS = 4;
  localparam int BEHIND_HOLD = 1000000;

  // X, then Y1 and Y2 in the order of acceptance, and Y3 last whatever its place
  function automatic string behind_name(int k, int first, int late);
    if (k == first) return "X";
    return $sformatf("Y%0d", (k == late) ? BEHIND_PLACES : k - first);
  endfunction

  // Fill every queue of the case, whatever the place of the late allocation
  task automatic behind_fill();
    fill_one_bank(FIGURE_ONE_BANK_FRAMES, 3);
    for (int i = 0; i < BEHIND_QUEUED; i++) begin
      send(port_of(BEHIND_SECOND_QUEUE), 64);
      for (int s = 0; s < 3; s++) send(port_of(8 + s), 64);
    end
    fill_queue(BEHIND_FIRST_QUEUE, BEHIND_QUEUED, 64, 64);
    for (int i = 0; i < BEHIND_LATE_EACH; i++)
      for (int q = BEHIND_LATE_TCONT * 8; q < BEHIND_LATE_TCONT * 8 + 8; q++) send(port_of(q), 64);
  endtask

  // Conditions of the late allocation's strobe as built, and the frames of the case
  function automatic string behind_setup(int first, int late);
    string missed;
    longint strobe;
    int waiting;
    int gaps;
    int commands;
    int first_gap;
    real rate;
    missed = "";
    strobe = allocs[late].strobe_cycle;

    // acceptance spacings and loading time
    for (int n = 1; n <= late - first; n++)
      if (allocs[late].accept_cycle - allocs[late - n].accept_cycle < LOAD_CYCLES * n)
        missed = {missed, $sformatf(", %s accepted %0d cycles before Y3, less than %0d",
                                    behind_name(late - n, first, late),
                                    allocs[late].accept_cycle - allocs[late - n].accept_cycle, LOAD_CYCLES * n)};
    if (strobe - allocs[late].accept_cycle < LOAD_CYCLES)
      missed = {missed, $sformatf(", strobed %0d cycles after its acceptance", strobe - allocs[late].accept_cycle)};

    // allocations waiting and active at the strobe
    waiting = 0;
    for (int k = first; k < allocs.size(); k++)
      if (k != late && allocs[k].accepted && allocs[k].accept_cycle <= strobe &&
          !(allocs[k].started && allocs[k].start_cycle < strobe)) waiting++;
    if (waiting > 0)
      missed = {missed, $sformatf(", %0d more allocations accepted and not started at the strobe", waiting)};
    for (int k = first; k < late; k++)
      if (!allocs[k].ended || allocs[k].end_cycle >= strobe)
        missed = {missed, $sformatf(", %s active at the strobe", behind_name(k, first, late))};

    // the ends before it
    if (allocs[late - 1].tcont == allocs[late].tcont)
      missed = {missed, ", the allocation before it is of the same T-CONT"};
    if (late - 2 >= first && strobe - allocs[late - 2].end_offer_cycle < TWO_BEFORE_GAP)
      missed = {missed, $sformatf(", strobed %0d cycles after the last command of %s", strobe -
                                  allocs[late - 2].end_offer_cycle, behind_name(late - 2, first, late))};
    if (last_cmd_ready_low >= allocs[first].accept_cycle) missed = {missed, ", cmd_ready fell during the case"};
    if (!allocs[late].uncontended) missed = {missed, $sformatf(", contended for the bench (%s)", contention[late])};

    // frames, and the stream in one bank
    gaps = command_gaps(first, BEHIND_STREAM_QUEUE, 0, rate, commands, first_gap);
    if (commands != FIGURE_ONE_BANK_FRAMES || allocs[first].commands != FIGURE_ONE_BANK_FRAMES)
      missed = {missed, $sformatf(", X sent %0d frames, %0d of them from queue %0d, expected %0d",
                                  allocs[first].commands, commands, BEHIND_STREAM_QUEUE, FIGURE_ONE_BANK_FRAMES)};
    if (rate > LOAD_ONE_BANK_RATE)
      missed = {missed, $sformatf(", X at %0.3f decisions a cycle, so its descriptors are not in one bank", rate)};
    for (int k = first + 1; k < late; k++)
      if (allocs[k].commands != BEHIND_SENT)
        missed = {missed, $sformatf(", %s sent %0d frames, expected %0d", behind_name(k, first, late),
                                    allocs[k].commands, BEHIND_SENT)};
    if (allocs[late].commands != BEHIND_LATE_EACH * 8)
      missed = {missed, $sformatf(", Y3 sent %0d frames, expected %0d", allocs[late].commands,
                                  BEHIND_LATE_EACH * 8)};
    return (missed == "") ? "" : missed.substr(2, missed.len() - 1);
  endfunction

  function automatic string behind_cycles(int first, int late, longint zero);
    string text;
    text = "";
    for (int k = first; k <= late; k++)
      text = {text, $sformatf(" %s %0d and %0d", behind_name(k, first, late), allocs[k].accept_cycle - zero,
                              allocs[k].strobe_cycle - zero)};
    return text;
  endfunction

  task automatic behind_case(int place, int delay, output int latency, output bit met, output int checked);
    int first;
    int late;
    int k;
    longint zero;
    string missed;
    string text;
    string ends;
    int tconts[3];
    tconts = '{BEHIND_FIRST_TCONT, BEHIND_SECOND_TCONT, BEHIND_LATE_TCONT};
    behind_fill();
    settle();
    clear_taken();
    record_all = 1'b1;

    // offer X and the allocations behind it at their cycles
    zero = core_cycle + 4 + BEHIND_STROBE_GAP;
    first = push_allocation(BEHIND_STREAM_QUEUE / 8, FIGURE_ONE_BANK_FRAMES * frame_bytes(mac_xgs, 64), 1'b0,
                            BEHIND_STROBE_GAP, 1'b0, 0);
    allocs[first].offer_at = zero - BEHIND_STROBE_GAP;
    for (int j = 1; j < place; j++) begin
      k = push_allocation(tconts[j - 1], BEHIND_SENT * frame_bytes(mac_xgs, 64), 1'b0, BEHIND_HOLD, 1'b0, 0);
      allocs[k].offer_at = zero + BEHIND_FIRST_ACCEPT + (j - 1) * BEHIND_ACCEPT_STEP;
    end
    late = push_allocation(BEHIND_LATE_TCONT, MAX_GRANT, 1'b0, BEHIND_HOLD, 1'b1, BEHIND_END_GAP + delay);
    allocs[late].offer_at = zero + BEHIND_FIRST_ACCEPT + (place - 1) * BEHIND_ACCEPT_STEP;

    // strobe Y1 just after the late acceptance and Y2 at its cycle
    if (place >= 2)
      allocs[first + 1].gap = int'(allocs[late].offer_at + BEHIND_FIRST_LAG - allocs[first + 1].offer_at);
    if (place >= 3) allocs[first + 2].gap = int'(zero + BEHIND_SECOND_STROBE - allocs[first + 2].offer_at);

    // hold the late strobe to 32 cycles after the end two places before, then let the end before it place it
    if (place >= 2) begin
      wait_allocation(late - 2);
      allocs[late].gap = int'(allocs[late - 2].end_offer_cycle + TWO_BEFORE_GAP + delay - allocs[late].accept_cycle);
      if (allocs[late].gap < LOAD_CYCLES) allocs[late].gap = LOAD_CYCLES;
    end else allocs[late].gap = LOAD_CYCLES;
    wait_allocations();
    record_all = 1'b0;

    // judge the case
    zero = allocs[first].strobe_cycle;
    latency = allocs[late].latency;
    text = "";
    checked = 0;
    for (k = first; k < late; k++) begin
      text = {text, $sformatf(", %s %0d", behind_name(k, first, late), allocs[k].latency)};
      if (allocs[k].uncontended) checked++;
      else text = {text, " (contended)"};
    end
    ends = $sformatf("%0d after the end before it", gap_to_end(late, 1));
    if (place >= 2) ends = {ends, $sformatf(" and %0d after the end two places before", gap_to_end(late, 2))};
    $display("load_behind_stream: %s mode, Y3 behind %0d, delay %0d, cycles from X's strobe: accepted at %0d, strobed at %0d, %s, first command at %0d; start latency %0d cycles, %s; others%s",
             mode_name(), place, delay, allocs[late].accept_cycle - zero, allocs[late].strobe_cycle - zero, ends,
             allocs[late].first_cycle - zero, latency, bound_note(late), text);
    $display("load_behind_stream: X offered from %0d to %0d, accepted and strobed at%s",
             allocs[first].first_cycle - zero, allocs[first].end_offer_cycle - zero, behind_cycles(first, late, zero));
    missed = behind_setup(first, late);
    met = (missed == "");
    if (!met) fail($sformatf("load_behind_stream: set-up not met, %s", missed));
    else begin
      checked++;
      if (latency > STARTUP_LIMIT)
        fail($sformatf("load_behind_stream: start latency %0d cycles for Y3 behind %0d, strobed %0d cycles after the end before it, %s mode, bound %0d",
                       latency, place, gap_to_end(late, 1), mode_name(), STARTUP_LIMIT));
    end
    for (k = first; k < late; k++)
      if (allocs[k].uncontended && allocs[k].latency > STARTUP_LIMIT)
        fail($sformatf("load_behind_stream: start latency %0d cycles for %s, %s mode, bound %0d", allocs[k].latency,
                       behind_name(k, first, late), mode_name(), STARTUP_LIMIT));
    drain_all();
    settle();
  endtask

  task automatic run_load_behind_stream();
    int latency;
    int worst;
    int cases;
    int over;
    int checked;
    int strobes;
    bit met;
    string text;
    start_run(1'b1);
    for (int t = 0; t <= BEHIND_LATE_TCONT; t++) map_tcont(t);
    set_quantum(BEHIND_STREAM_QUEUE, LOAD_QUEUE_QUANTUM);
    cases = 0;
    over = 0;
    worst = 0;
    strobes = 0;
    for (int pass = 0; pass < 2; pass++) begin
      if (pass == 1) switch_mode(1'b0);
      for (int place = BEHIND_PLACES; place >= 1; place--) begin
        $display("%0t ns: Y3 accepted behind %0d allocations during a one-bank stream, %s mode", $realtime, place,
                 mode_name());
        text = "";
        for (int delay = 0; delay < ((place == BEHIND_PLACES) ? BEHIND_DELAYS : 1); delay++) begin
          behind_case(place, delay, latency, met, checked);
          cases++;
          strobes += checked;
          if (met && latency > worst) worst = latency;
          if (met && latency > STARTUP_LIMIT) over++;
          text = {text, $sformatf(" %0d", latency)};
        end
        $display("load_behind_stream: %s mode, Y3 behind %0d, start latencies by delay:%s", mode_name(), place, text);
      end
    end
    $display("load_behind_stream: %0d cases, %0d strobes checked against %0d cycles, Y3 at worst %0d cycles, %0d cases over the bound",
             cases, strobes, STARTUP_LIMIT, worst, over);
    finish_run();
  endtask
