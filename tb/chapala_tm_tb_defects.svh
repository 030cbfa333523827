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
