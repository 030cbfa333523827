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
