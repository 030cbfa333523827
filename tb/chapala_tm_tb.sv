// Chapala-TM testbench

`timescale 1ns / 1ps

// Context slots of the block under test, set from a file list by the define; the block's own value otherwise
`ifdef BENCH_SLOTS
`define BENCH_SLOTS_SET
`else
`define BENCH_SLOTS 2
`endif

module chapala_tm_tb #(
  parameter int SLOTS = `BENCH_SLOTS
);

  import tm_reference_model::*;

  localparam realtime DRIVE_NS = 0.5;
  localparam int MAX_GRANT = 262143;
  localparam int INIT_LIMIT = 305;
  localparam int STARTUP_LIMIT = 9;
  localparam int DBRU_LIMIT = 9;
  localparam int LOAD_CYCLES = 64;
  localparam int SAME_TCONT_GAP = 16;
  localparam int TWO_BEFORE_GAP = 32;
  localparam int QUIET_BEFORE_STROBE = 10;
  localparam int STREAM_FILL_COMMANDS = 10;
  localparam real ENQUEUE_LOAD_RATE = 2.0 / 3.0;
  localparam real ENQUEUE_LOAD_TOLERANCE = 0.05;
  localparam int ENQUEUE_BOUND_CYCLES = 6144;
  localparam realtime RESET_MIN_NS = 300.0;
  localparam int SWITCH_READY_EDGES = 33;
  localparam realtime EDGE_MARGIN_NS = 0.2;

  // Ports
  logic          clk_xgs;
  logic          clk_gpon;
  logic          core_rst_n;
  logic          pon_mode_xgs;
  logic          sw_clk;
  logic          sw_rst_n;
  logic          sw_desc_valid;
  logic          sw_desc_ready;
  logic [63:0]   sw_desc_data;
  logic          sw_drop_valid;
  logic          sw_drop_ready;
  logic [17:0]   sw_drop_handle;
  logic          alloc_valid;
  logic          alloc_ready;
  logic [23:0]   alloc_data;
  logic          alloc_start;
  logic          cmd_valid;
  logic          cmd_ready;
  logic [127:0]  cmd_data;
  logic          dbru_valid;
  logic [28:0]   dbru_data;
  logic          reg_clk;
  logic          reg_rst_n;
  logic          reg_req;
  logic          reg_we;
  logic [15:0]   reg_addr;
  logic [31:0]   reg_wdata;
  logic          reg_ack;
  logic [31:0]   reg_rdata;
  logic          scan_clk;
  logic          test_mode;
  logic          scan_en;
  logic [15:0]   scan_in;
  logic [15:0]   scan_out;

`ifdef BENCH_SLOTS_SET
  chapala_tm #(
    .NUM_SLOTS(SLOTS)
  ) dut (
`else
  chapala_tm dut (
`endif
    .clk_xgs        (clk_xgs),
    .clk_gpon       (clk_gpon),
    .core_rst_n     (core_rst_n),
    .pon_mode_xgs   (pon_mode_xgs),
    .sw_clk         (sw_clk),
    .sw_rst_n       (sw_rst_n),
    .sw_desc_valid  (sw_desc_valid),
    .sw_desc_ready  (sw_desc_ready),
    .sw_desc_data   (sw_desc_data),
    .sw_drop_valid  (sw_drop_valid),
    .sw_drop_ready  (sw_drop_ready),
    .sw_drop_handle (sw_drop_handle),
    .alloc_valid    (alloc_valid),
    .alloc_ready    (alloc_ready),
    .alloc_data     (alloc_data),
    .alloc_start    (alloc_start),
    .cmd_valid      (cmd_valid),
    .cmd_ready      (cmd_ready),
    .cmd_data       (cmd_data),
    .dbru_valid     (dbru_valid),
    .dbru_data      (dbru_data),
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  tm_model model;
  string   test_name;
  string   test_list;
  int      tests_run;
  int      seed;
  bit [31:0] rng_state;

  // Random numbers of the bench's own, so that every simulator draws the same
  function automatic int unsigned rnd();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic int rnd_range(int low, int high);
    return low + int'(rnd() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(rnd() % 100) < percent;
  endfunction

  function void fail(string message);
    model.fail(message);
  endfunction

  task automatic end_run();
    if (model.errors == 0) $display("BENCH PASS");
    else begin
      $display("BENCH FAIL: %0d errors in test %s", model.errors, test_name);
      $error("bench failed");
    end
    $finish;
  endtask

  task automatic fatal(string message);
    fail(message);
    end_run();
  endtask

  // Clocks
  realtime last_xgs_rise;
  realtime last_gpon_rise;
  real xgs_period_ns = 6.43;
  real xgs_high_ns = 3.215;

  // Phase of each clock against clk_xgs, drawn from the seed
  function automatic real clock_phase(int salt);
    int value;
    if (!$value$plusargs("seed=%d", value)) value = 1;
    return real'(((value * 7919 + salt * 104729) % 1000)) / 1000.0 * 3.0;
  endfunction

  initial begin
    string text;
    xgs_period_ns = 6.43;
    if ($value$plusargs("period_ns=%s", text)) xgs_period_ns = text.atoreal();
    xgs_high_ns = xgs_period_ns / 2.0;
    if ($value$plusargs("xgs_high_ns=%s", text)) xgs_high_ns = text.atoreal();
    clk_xgs = 1'b0;
    #(0.2);
    forever begin
      clk_xgs = 1'b1;
      last_xgs_rise = $realtime;
      #(xgs_high_ns);
      clk_xgs = 1'b0;
      #(xgs_period_ns - xgs_high_ns);
    end
  end

  initial begin
    clk_gpon = 1'b0;
    #(1.1 + clock_phase(1));
    forever begin
      clk_gpon = 1'b1;
      last_gpon_rise = $realtime;
      #(6.43);
      clk_gpon = 1'b0;
      #(6.43);
    end
  end

  initial begin
    sw_clk = 1'b0;
    #(0.45 + clock_phase(2));
    forever begin
      sw_clk = 1'b1;
      #(4.0);
      sw_clk = 1'b0;
      #(4.0);
    end
  end

  initial begin
    reg_clk = 1'b0;
    #(3.3 + clock_phase(3));
    forever begin
      reg_clk = 1'b1;
      #(10.0);
      reg_clk = 1'b0;
      #(10.0);
    end
  end

  // Core side state
  typedef struct {
    int      tcont;
    int      grant;
    bit      dbru;
    int      gap;
    bit      after_idle;
    int      idle;
    longint  offer_at;
    longint  accept_cycle;
    longint  load_start_cycle;
    longint  strobe_cycle;
    longint  start_cycle;
    longint  first_cycle;
    longint  end_cycle;
    longint  end_offer_cycle;
    bit      accepted;
    bit      strobed;
    bit      started;
    bit      ended;
    bit      exact;
    bit      xgs;
    bit      uncontended;
    bit      at_strobe;
    bit      dbru_seen;
    bit      dbru_late;
    int      frame_sum;
    int      commands;
    int      latency;
  } allocation_t;

  allocation_t allocs[$];
  string       contention[int];
  int          offered_count;
  int          accepted_count;
  int          strobed_count;
  int          ended_count;
  int          spurious_strobes;
  int          dbru_order[$];
  logic [127:0] expected_cmds[$];
  int          expected_rounds[$];
  int          occupancy_prefix[$];
  int          prefix_owner;
  longint      core_cycle = 0;
  longint      load_free_cycle = 0;
  longint      last_end_cycle;
  longint      last_disturb_cycle;
  longint      last_cmd_ready_low;
  longint      core_release_cycle;
  bit          mac_xgs = 1'b1;
  bit          mac_hold;
  bit          mac_offer_in_reset;
  bit          in_core_init;
  bit          core_initialized;
  longint      init_cycles;
  int          cmd_ready_percent;
  bit          prev_cmd_stalled;
  logic [127:0] prev_cmd_data;
  bit          mode_switching;
  bit          switch_target;
  bit          switch_on_new;
  int          switch_old_edges;
  int          switch_new_edges;
  int          switch_ready_cycles;
  bit          record_cycles;
  longint      command_cycles[$];
  int          command_rounds[$];
  bit          record_all;
  longint      taken_cycles[$];
  int          taken_queues[$];
  int          taken_allocs[$];
  int          taken_rounds[$];
  bit          strobe_hold;
  longint      total_frame_bytes;
  longint      total_commands;
  int          worst_latency;
  int          latency_samples;

  function automatic string describe(logic [127:0] c);
    return $sformatf("handle %05h offset %0d payload %0d pad %0d tcont %0d queue %0d lf %0b la %0b header %016h",
                     cmd_handle(c), cmd_offset(c), cmd_payload(c), cmd_pad(c), cmd_tcont(c), cmd_queue(c), c[1], c[0],
                     c[127:64]);
  endfunction

  function automatic int push_allocation(int tcont, int grant, bit dbru, int gap, bit after_idle, int idle);
    allocation_t a;
    a = '{default: 0};
    a.tcont = tcont;
    a.grant = grant;
    a.dbru = dbru;
    a.gap = gap;
    a.after_idle = after_idle;
    a.idle = idle;
    a.offer_at = 0;
    allocs.push_back(a);
    return allocs.size() - 1;
  endfunction

  function void add_contention(int k, string reason);
    contention[k] = (contention[k] == "") ? reason : {contention[k], ", ", reason};
  endfunction

  function void start_allocation(int k, longint cycle, bit at_strobe);
    int previous;
    int waiting;
    allocs[k].started = 1'b1;
    allocs[k].start_cycle = cycle;
    allocs[k].at_strobe = at_strobe;
    allocs[k].xgs = mac_xgs;
    allocs[k].exact = model.exact[allocs[k].tcont];
    previous = k - 1;

    // Judge the strobe by the start latency conditions of the interface. cmd_ready is judged at the first command.
    waiting = 0;
    for (int j = k; j < allocs.size(); j++)
      if (allocs[j].accepted && allocs[j].accept_cycle <= allocs[k].strobe_cycle) waiting++;
    contention[k] = "";
    if (allocs[k].strobe_cycle - allocs[k].accept_cycle < LOAD_CYCLES)
      add_contention(k, $sformatf("accepted %0d cycles before its strobe",
                                  allocs[k].strobe_cycle - allocs[k].accept_cycle));
    if (allocs[k].load_start_cycle > allocs[k].accept_cycle)
      add_contention(k, $sformatf("its load waited %0d cycles for another load",
                                  allocs[k].load_start_cycle - allocs[k].accept_cycle));
    if (!at_strobe)
      add_contention(k, "another allocation active at the strobe");
    if (waiting > SLOTS)
      add_contention(k, $sformatf("%0d allocations accepted and not started", waiting));
    if (previous >= 0 && allocs[previous].tcont == allocs[k].tcont && allocs[previous].ended &&
        allocs[k].strobe_cycle - allocs[previous].end_offer_cycle < SAME_TCONT_GAP)
      add_contention(k, $sformatf("%0d cycles after the end of the same T-CONT",
                                  allocs[k].strobe_cycle - allocs[previous].end_offer_cycle));
    if (previous >= 1 && allocs[previous - 1].ended &&
        allocs[k].strobe_cycle - allocs[previous - 1].end_offer_cycle < TWO_BEFORE_GAP)
      add_contention(k, $sformatf("%0d cycles after the end two places before",
                                  allocs[k].strobe_cycle - allocs[previous - 1].end_offer_cycle));
    allocs[k].uncontended = (contention[k] == "");
    expected_cmds.delete();
    expected_rounds.delete();
    occupancy_prefix.delete();
    prefix_owner = k;
    if (allocs[k].exact) begin
      model.schedule(allocs[k].tcont, allocs[k].grant);
      expected_cmds = model.expected;
      expected_rounds = model.rounds_before;
      occupancy_prefix = model.occupancy_prefix;
    end
  endfunction

  function void end_allocation(int k);
    int left;
    allocs[k].ended = 1'b1;
    allocs[k].end_cycle = core_cycle;
    ended_count++;
    last_end_cycle = core_cycle;
    left = allocs[k].grant - allocs[k].frame_sum;
    if (allocs[k].exact && expected_cmds.size() > 0)
      fail($sformatf("allocation %0d (T-CONT %0d grant %0d) ended at cycle %0d, model still expects %0d commands, next: %s",
                     k, allocs[k].tcont, allocs[k].grant, core_cycle, expected_cmds.size(), describe(expected_cmds[0])));
    // An idle switch port for the specified enqueue bound means that every accepted descriptor is queued.
    if (!allocs[k].exact && left >= smallest_frame(allocs[k].xgs) && core_cycle - last_disturb_cycle > 1000 &&
        $realtime - last_drop_block > settle_ns() && $realtime - last_accept_time > settle_ns())
      if (model.mark_gone(allocs[k].tcont, $realtime, k) > 0)
        $display("%0t ns: allocation %0d (T-CONT %0d) ended with %0d of %0d grant bytes left after %0d commands",
                 $realtime, k, allocs[k].tcont, left, allocs[k].grant, allocs[k].commands);
    if (strobed_count > ended_count) start_allocation(ended_count, core_cycle, 1'b0);
  endfunction

  function void take_command(logic [127:0] c);
    int k;
    int frame;
    int rounds;
    logic [127:0] want;
    k = ended_count;
    rounds = 0;
    model.check_command(c, allocs[k].tcont, allocs[k].xgs, $realtime, frame);
    if (allocs[k].exact) begin
      if (expected_cmds.size() == 0)
        fail($sformatf("allocation %0d (T-CONT %0d) extra command at cycle %0d: %s", k, allocs[k].tcont, core_cycle,
                       describe(c)));
      else begin
        want = expected_cmds.pop_front();
        if (cmd_payload(want) == 0) begin
          if ((c & empty_command_mask()) != want)
            fail($sformatf("allocation %0d cycle %0d: seen %s, expected the empty last command of T-CONT %0d", k,
                           core_cycle, describe(c), allocs[k].tcont));
        end else if (c != want)
          fail($sformatf("allocation %0d cycle %0d command %0d: seen %s, expected %s", k, core_cycle,
                         allocs[k].commands, describe(c), describe(want)));
        rounds = expected_rounds.size() > 0 ? expected_rounds.pop_front() : 0;
        if (record_cycles) begin
          command_cycles.push_back(core_cycle);
          command_rounds.push_back(rounds);
        end
      end
    end
    if (record_all) begin
      taken_cycles.push_back(core_cycle);
      taken_queues.push_back(cmd_queue(c));
      taken_allocs.push_back(k);
      taken_rounds.push_back(rounds);
    end
    allocs[k].commands++;
    allocs[k].frame_sum += frame;
    total_frame_bytes += frame;
    total_commands++;
    if (allocs[k].frame_sum > allocs[k].grant)
      fail($sformatf("allocation %0d (T-CONT %0d) frame bytes %0d exceed the grant %0d at cycle %0d", k,
                     allocs[k].tcont, allocs[k].frame_sum, allocs[k].grant, core_cycle));
    if (cmd_payload(c) == 0 && !c[0]) fail($sformatf("empty command without the last bit: %s", describe(c)));
    if (cmd_payload(c) == 0 && allocs[k].commands > 1)
      fail($sformatf("allocation %0d ends with an empty command after %0d fragments", k, allocs[k].commands - 1));
    if (c[0]) end_allocation(k);
  endfunction

  function void take_dbru(logic [28:0] data);
    int k;
    int tcont;
    int value;
    bit found;
    tcont = int'(data[28:24]);
    value = int'(data[23:0]);
    if (dbru_order.size() == 0) begin
      fail($sformatf("DBRu report for T-CONT %0d (%0d bytes) at cycle %0d with no allocation asking for it", tcont,
                     value, core_cycle));
      return;
    end
    k = dbru_order.pop_front();
    allocs[k].dbru_seen = 1'b1;
    if (allocs[k].dbru_late)
      $display("%0t ns: late DBRu report for allocation %0d came at cycle %0d, strobe at cycle %0d", $realtime, k,
               core_cycle, allocs[k].strobe_cycle);
    if (tcont != allocs[k].tcont)
      fail($sformatf("DBRu report for T-CONT %0d, allocation %0d is for T-CONT %0d", tcont, k, allocs[k].tcont));
    if (model.exact[allocs[k].tcont]) begin
      if (allocs[k].started && k == prefix_owner) begin
        found = 1'b0;
        foreach (occupancy_prefix[i]) if (occupancy_prefix[i] == value) found = 1'b1;
        if (!found)
          fail($sformatf("DBRu report T-CONT %0d occupancy %0d, model %0d before the allocation", tcont, value,
                         occupancy_prefix.size() > 0 ? occupancy_prefix[0] : -1));
      end else if (!allocs[k].started && (ended_count >= strobed_count || allocs[ended_count].tcont != tcont)) begin
        if (value != model.occupancy(tcont))
          fail($sformatf("DBRu report T-CONT %0d occupancy %0d, model %0d", tcont, value, model.occupancy(tcont)));
      end
    end else if (value > model.occupancy_bound(tcont))
      fail($sformatf("DBRu report T-CONT %0d occupancy %0d above every outstanding byte (%0d)", tcont, value,
                     model.occupancy_bound(tcont)));
  endfunction

  // Sample the core-side outputs at a PON clock edge
  function void mac_sample();
    int k;
    if (!core_rst_n) begin
      if (alloc_ready === 1'b1 || cmd_valid === 1'b1 || dbru_valid === 1'b1)
        fail($sformatf("core reset: alloc_ready %b cmd_valid %b dbru_valid %b at cycle %0d", alloc_ready, cmd_valid,
                       dbru_valid, core_cycle));
      return;
    end
    if ($isunknown({alloc_ready, cmd_valid, dbru_valid}))
      fail($sformatf("unknown core-side control output at cycle %0d: alloc_ready %b cmd_valid %b dbru_valid %b",
                     core_cycle, alloc_ready, cmd_valid, dbru_valid));
    if (in_core_init) begin
      if (cmd_valid === 1'b1 || dbru_valid === 1'b1)
        fail($sformatf("cmd_valid or dbru_valid during initialization, cycle %0d", core_cycle));
      if (alloc_ready === 1'b1) begin
        in_core_init = 1'b0;
        core_initialized = 1'b1;
        init_cycles = core_cycle - core_release_cycle;
        if (init_cycles > INIT_LIMIT)
          fail($sformatf("alloc_ready rose %0d core cycles after core_rst_n, limit %0d", init_cycles, INIT_LIMIT));
      end else begin
        if (core_cycle - core_release_cycle == INIT_LIMIT + 1)
          fail($sformatf("alloc_ready still low %0d core cycles after core_rst_n", INIT_LIMIT + 1));
        return;
      end
    end
    if (mode_switching) begin
      if (!switch_on_new) begin
        switch_old_edges++;
        if (switch_old_edges > 4 && (alloc_ready === 1'b1 || cmd_valid === 1'b1 || dbru_valid === 1'b1))
          fail($sformatf("mode change: alloc_ready %b cmd_valid %b dbru_valid %b %0d old clock cycles after the change",
                         alloc_ready, cmd_valid, dbru_valid, switch_old_edges));
        if (switch_old_edges == 8) begin
          mac_xgs = switch_target;
          switch_on_new = 1'b1;
          switch_new_edges = 0;
        end
      end else begin
        switch_new_edges++;
        if (cmd_valid === 1'b1 || dbru_valid === 1'b1)
          fail($sformatf("mode change: cmd_valid %b dbru_valid %b before alloc_ready returned", cmd_valid, dbru_valid));
        if (alloc_ready === 1'b1) begin
          switch_ready_cycles = switch_new_edges;
          mode_switching = 1'b0;
          last_disturb_cycle = core_cycle;
          if (switch_new_edges > 200)
            fail($sformatf("alloc_ready returned %0d new clock cycles after the mode change", switch_new_edges));
        end else if (switch_new_edges > 400) begin
          fail("alloc_ready did not return within 400 cycles of the new core clock");
          mode_switching = 1'b0;
        end
      end
      return;
    end

    // allocation port
    if (alloc_valid && alloc_ready === 1'b1) begin
      allocs[accepted_count].accepted = 1'b1;
      allocs[accepted_count].accept_cycle = core_cycle;

      // Loads run one after another in the order of acceptance
      allocs[accepted_count].load_start_cycle = (load_free_cycle > core_cycle) ? load_free_cycle : core_cycle;
      load_free_cycle = allocs[accepted_count].load_start_cycle + LOAD_CYCLES;
      accepted_count++;
    end

    // command port
    if (prev_cmd_stalled && cmd_valid === 1'b1 && cmd_data !== prev_cmd_data)
      fail($sformatf("cmd_data changed while stalled at cycle %0d: %032h to %032h", core_cycle, prev_cmd_data,
                     cmd_data));
    if (cmd_valid === 1'b1) begin
      k = ended_count;
      if (k >= strobed_count || !allocs[k].started)
        fail($sformatf("cmd_valid at cycle %0d with no started allocation: %s", core_cycle, describe(cmd_data)));
      else begin
        if (allocs[k].commands == 0 && allocs[k].first_cycle == 0) begin
          allocs[k].first_cycle = core_cycle;
          if (allocs[k].dbru && !allocs[k].dbru_seen && dbru_valid !== 1'b1)
            fail($sformatf("first command of allocation %0d (T-CONT %0d) at cycle %0d came before its DBRu report",
                           k, allocs[k].tcont, core_cycle));
          allocs[k].latency = int'(core_cycle - 1 - allocs[k].strobe_cycle);
          if (allocs[k].uncontended && last_cmd_ready_low >= allocs[k].strobe_cycle) begin
            allocs[k].uncontended = 1'b0;
            add_contention(k, "cmd_ready low after the strobe");
          end
          if (allocs[k].uncontended) begin
            latency_samples++;
            if (allocs[k].latency > worst_latency) worst_latency = allocs[k].latency;
            if (allocs[k].latency > STARTUP_LIMIT)
              fail($sformatf("start latency %0d cycles for allocation %0d (T-CONT %0d), strobe at cycle %0d",
                             allocs[k].latency, k, allocs[k].tcont, allocs[k].strobe_cycle));
          end
        end
        if (cmd_data[0] && allocs[k].end_offer_cycle == 0) allocs[k].end_offer_cycle = core_cycle;
        if (cmd_ready) take_command(cmd_data);
      end
    end
    prev_cmd_stalled = (cmd_valid === 1'b1) && !cmd_ready;
    prev_cmd_data = cmd_data;

    // DBRu port
    if (dbru_valid === 1'b1) take_dbru(dbru_data);
    if (dbru_order.size() > 0) begin
      k = dbru_order[0];
      if (!allocs[k].dbru_late && allocs[k].started && core_cycle > allocs[k].start_cycle + DBRU_LIMIT + 1) begin
        fail($sformatf("no DBRu report for allocation %0d (T-CONT %0d) within %0d cycles of its start, strobe at cycle %0d%s",
                       k, allocs[k].tcont, DBRU_LIMIT, allocs[k].strobe_cycle,
                       allocs[k].at_strobe ? "" : $sformatf(", started at cycle %0d after the previous allocation",
                                                            allocs[k].start_cycle)));
        allocs[k].dbru_late = 1'b1;
      end
    end
  endfunction

  // Drive the core-side inputs for the next edge
  function void mac_drive();
    int k;
    bit go;
    if (alloc_valid && allocs.size() > offered_count - 1 && offered_count > 0 && allocs[offered_count - 1].accepted)
      alloc_valid = 1'b0;
    if (!alloc_valid && offered_count < allocs.size() && !mac_hold && !mode_switching &&
        (core_rst_n || mac_offer_in_reset) && core_cycle + 1 >= allocs[offered_count].offer_at) begin
      alloc_valid = 1'b1;
      alloc_data = {allocs[offered_count].dbru, allocs[offered_count].grant[17:0], allocs[offered_count].tcont[4:0]};
      offered_count++;
    end
    if (!alloc_valid) alloc_data = rnd();

    alloc_start = 1'b0;
    if (core_rst_n && !mode_switching && !in_core_init && !strobe_hold) begin
      if (spurious_strobes > 0 && strobed_count == accepted_count && ended_count == strobed_count &&
          offered_count == accepted_count) begin
        alloc_start = 1'b1;
        spurious_strobes--;
        model.alloc_errors++;
      end else if (strobed_count < accepted_count) begin
        k = strobed_count;
        go = (core_cycle + 1 - allocs[k].accept_cycle >= allocs[k].gap);
        if (allocs[k].after_idle)
          go = go && (ended_count == strobed_count) && (core_cycle + 1 - last_end_cycle >= allocs[k].idle);
        if (go) begin
          alloc_start = 1'b1;
          allocs[k].strobed = 1'b1;
          allocs[k].strobe_cycle = core_cycle + 1;
          strobed_count++;
          if (allocs[k].dbru) dbru_order.push_back(k);
          if (ended_count == k) start_allocation(k, core_cycle + 1, 1'b1);
        end
      end
    end

    cmd_ready = chance(cmd_ready_percent);
    if (!cmd_ready) last_cmd_ready_low = core_cycle + 1;
  endfunction

  initial begin : mac
    core_cycle = 0;
    forever begin
      if (mac_xgs) @(posedge clk_xgs);
      else @(posedge clk_gpon);
      core_cycle++;
      mac_sample();
      #(DRIVE_NS);
      mac_drive();
    end
  end

  task automatic core_wait(int cycles);
    repeat (cycles) begin
      if (mac_xgs) @(posedge clk_xgs);
      else @(posedge clk_gpon);
    end
  endtask

  // Switch side
  logic [63:0] sw_queue[$];
  bit          sw_holding;
  int          sw_gap_percent;
  int          drop_ready_percent;
  bit          drop_ready_hold_low;
  realtime     last_drop_block;
  realtime     last_accept_time;
  realtime     first_accept_time;
  longint      sw_cycle;
  longint      sw_accepted;
  longint      last_accept_cycle;
  int          next_handle;
  longint      sw_pushed;

  function automatic logic [63:0] make_descriptor(int port, int length);
    logic [63:0] d;
    d[17:0] = next_handle[17:0];
    d[31:18] = length[13:0];
    d[47:32] = port[15:0];
    d[63:48] = rnd();
    next_handle = (next_handle + 1) % 262144;
    if (next_handle == 0) next_handle = 1;
    return d;
  endfunction

  function void send(int port, int length);
    sw_queue.push_back(make_descriptor(port, length));
    sw_pushed++;
  endfunction

  // Wait until the switch port has taken every descriptor sent so far
  task automatic wait_sent();
    longint target;
    int waited;
    target = sw_pushed;
    waited = 0;
    while (sw_accepted < target && waited < 200000) begin
      @(posedge sw_clk);
      waited++;
    end
    if (sw_accepted < target)
      fatal($sformatf("switch port stuck: %0d descriptors waiting, sw_desc_ready %b", target - sw_accepted,
                      sw_desc_ready));
  endtask

  initial begin : switch_port
    sw_cycle = 0;
    forever begin
      @(posedge sw_clk);
      sw_cycle++;
      if ((!sw_rst_n || !core_rst_n) && sw_desc_ready === 1'b1)
        fail($sformatf("sw_desc_ready high during reset (sw_rst_n %b core_rst_n %b)", sw_rst_n, core_rst_n));
      if (sw_rst_n && core_rst_n && core_initialized && $isunknown(sw_desc_ready))
        fail("sw_desc_ready unknown after reset");
      if (sw_desc_valid && sw_desc_ready === 1'b1) begin
        model.accept(sw_desc_data[17:0], int'(sw_desc_data[31:18]), int'(sw_desc_data[47:32]), $realtime);
        sw_accepted++;
        last_accept_time = $realtime;
        if (first_accept_time == 0) first_accept_time = $realtime;
        last_accept_cycle = sw_cycle;
        sw_holding = 1'b0;
      end
      #(DRIVE_NS);
      if (!sw_holding) begin
        if (sw_queue.size() > 0 && !chance(sw_gap_percent)) begin
          sw_desc_data = sw_queue.pop_front();
          sw_desc_valid = 1'b1;
          sw_holding = 1'b1;
        end else begin
          sw_desc_valid = 1'b0;
          sw_desc_data = {rnd(), rnd()};
        end
      end
    end
  end

  initial begin : drop_port
    forever begin
      @(posedge sw_clk);
      if ((!sw_rst_n || !core_rst_n) && sw_drop_valid === 1'b1)
        fail($sformatf("sw_drop_valid high during reset (sw_rst_n %b core_rst_n %b)", sw_rst_n, core_rst_n));
      if (sw_rst_n && core_rst_n && core_initialized && $isunknown(sw_drop_valid))
        fail("sw_drop_valid unknown after reset");
      if (sw_drop_valid === 1'b1 && sw_drop_ready) model.check_drop(sw_drop_handle);
      #(DRIVE_NS);
      sw_drop_ready = !drop_ready_hold_low && chance(drop_ready_percent);
      if (!sw_drop_ready) last_drop_block = $realtime;
    end
  end

  function bit switch_idle();
    return sw_queue.size() == 0 && !sw_holding;
  endfunction

  task automatic wait_switch_idle();
    int waited;
    waited = 0;
    while (!switch_idle() && waited < 200000) begin
      @(posedge sw_clk);
      waited++;
    end
    if (!switch_idle())
      fatal($sformatf("switch port stuck: %0d descriptors waiting, sw_desc_ready %b", sw_queue.size(), sw_desc_ready));
  endtask

  // Register port
  bit reg_lock;
  bit reg_waiting;

  initial begin : register_monitor
    forever begin
      @(posedge reg_clk);
      if (reg_ack === 1'b1) begin
        if (!reg_rst_n) fail("reg_ack during reg_rst_n");
        else if (!core_rst_n) fail("reg_ack during core_rst_n");
        else if (!core_initialized) fail("reg_ack during core initialization");
        else if (!reg_waiting) fail($sformatf("reg_ack with no request outstanding, rdata %08h", reg_rdata));
      end
      if (reg_rst_n && core_initialized && $isunknown(reg_ack)) fail("reg_ack unknown after reset");
    end
  end

  task automatic reg_access(input bit write, input int address, input logic [31:0] data, output logic [31:0] rdata,
                            output bit acked, input int timeout);
    int waited;
    while (reg_lock) @(posedge reg_clk);
    reg_lock = 1'b1;
    @(posedge reg_clk);
    #(DRIVE_NS);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address[15:0];
    reg_wdata = data;
    reg_waiting = 1'b1;
    @(posedge reg_clk);
    #(DRIVE_NS);
    reg_req = 1'b0;
    reg_we = rnd();
    reg_addr = rnd();
    reg_wdata = rnd();
    acked = 1'b0;
    rdata = '0;
    waited = 0;
    while (!acked && waited < timeout) begin
      @(posedge reg_clk);
      if (reg_ack === 1'b1) begin
        acked = 1'b1;
        rdata = reg_rdata;
      end
      waited++;
    end
    #(DRIVE_NS);
    reg_waiting = 1'b0;
    reg_lock = 1'b0;
  endtask

  task automatic reg_write(int address, logic [31:0] data);
    logic [31:0] rdata;
    bit acked;
    reg_access(1'b1, address, data, rdata, acked, 200);
    if (!acked) fatal($sformatf("no reg_ack for the write of %08h to %04h", data, address));
    model.write_register(address, data);
  endtask

  task automatic reg_read(int address, output logic [31:0] data);
    bit acked;
    reg_access(1'b0, address, '0, data, acked, 200);
    if (!acked) fatal($sformatf("no reg_ack for the read of %04h", address));
  endtask

  task automatic reg_expect(int address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: register %04h reads %08h, expected %08h (mask %08h)", what, address, data, expected, mask));
  endtask

  // Configuration tasks
  int next_entry;

  function automatic int port_of(int queue);
    return 1000 + queue;
  endfunction

  function automatic int high_port_of(int queue);
    return 8192 + queue;
  endfunction

  task automatic map_port(int port, int queue);
    reg_write('h1000 + 4 * next_entry, {1'b1, 7'b0, queue[7:0], port[15:0]});
    next_entry++;
  endtask

  task automatic set_queue(int queue, int threshold, int class_of_queue);
    reg_write('h2000 + 4 * queue, {14'b0, class_of_queue[1:0], 5'b0, threshold[10:0]});
  endtask

  task automatic set_quantum(int queue, int quantum);
    reg_write('h3000 + 4 * queue, {15'b0, quantum[16:0]});
  endtask

  // Map every queue of a T-CONT to its own port
  task automatic map_tcont(int tcont);
    for (int q = tcont * 8; q < tcont * 8 + 8; q++) map_port(port_of(q), q);
  endtask

  // Reset and start
  real initial_reset_ns;

  function void core_reset_asserted();
    model.reset_all();
    allocs.delete();
    contention.delete();
    offered_count = 0;
    accepted_count = 0;
    strobed_count = 0;
    ended_count = 0;
    dbru_order.delete();
    expected_cmds.delete();
    alloc_valid = 1'b0;
    alloc_start = 1'b0;
    mode_switching = 1'b0;
    core_initialized = 1'b0;
    in_core_init = 1'b0;
    prev_cmd_stalled = 1'b0;
    last_disturb_cycle = core_cycle;
    next_entry = 0;
  endfunction

  function void core_reset_released();
    core_release_cycle = core_cycle;
    in_core_init = 1'b1;
    last_disturb_cycle = core_cycle;
  endfunction

  task automatic wait_core_ready();
    int waited;
    waited = 0;
    while (!core_initialized && waited < 2000) begin
      core_wait(1);
      waited++;
    end
    if (!core_initialized) fatal("alloc_ready never rose after core reset");
  endtask

  task automatic start_run(bit xgs);
    pon_mode_xgs = xgs;
    mac_xgs = xgs;
    model.mode_xgs = xgs;
    // A zero length leaves the resets high from the start, to show that a run needs them
    core_rst_n = (initial_reset_ns == 0.0);
    sw_rst_n = (initial_reset_ns == 0.0);
    reg_rst_n = (initial_reset_ns == 0.0);
    core_reset_asserted();
    #(initial_reset_ns);
    reg_rst_n = 1'b1;
    sw_rst_n = 1'b1;
    core_rst_n = 1'b1;
    core_reset_released();
    $display("%0t ns: resets released, %s mode", $realtime, xgs ? "XGS" : "GPON");
    wait_core_ready();
    $display("%0t ns: core ready after %0d cycles", $realtime, init_cycles);
    repeat (4) @(posedge reg_clk);
    reg_expect('h0000, 32'h43544D01, '1, "ID");
    reg_expect('h0004, {5'b0, 11'd1024, 14'b0, 1'b0, xgs}, 32'h07FF0003, "STATUS after reset");
  endtask

  // Allocation tasks
  function automatic int allocate(int tcont, int grant, bit dbru);
    return push_allocation(tcont, grant, dbru, LOAD_CYCLES, 1'b0, 0);
  endfunction

  function automatic int allocate_alone(int tcont, int grant, bit dbru);
    return push_allocation(tcont, grant, dbru, LOAD_CYCLES, 1'b1, 8);
  endfunction

  task automatic wait_allocations();
    int waited;
    waited = 0;
    while (ended_count < allocs.size() && waited < 60000) begin
      core_wait(1);
      waited++;
    end
    if (ended_count < allocs.size()) begin
      int k;
      k = ended_count;
      fatal($sformatf("allocation %0d (T-CONT %0d grant %0d) not ended: offered %0d accepted %0d strobed %0d, %0d commands",
                      k, allocs[k].tcont, allocs[k].grant, offered_count, accepted_count, strobed_count,
                      allocs[k].commands));
    end
  endtask

  function automatic string port_state();
    string text;
    text = $sformatf("allocations offered %0d accepted %0d strobed %0d ended %0d of %0d", offered_count,
                     accepted_count, strobed_count, ended_count, allocs.size());
    if (ended_count < strobed_count)
      text = {text, $sformatf(", active allocation %0d (T-CONT %0d grant %0d) strobed at cycle %0d with %0d commands",
                              ended_count, allocs[ended_count].tcont, allocs[ended_count].grant,
                              allocs[ended_count].strobe_cycle, allocs[ended_count].commands)};
    text = {text, $sformatf(", cycle %0d, alloc_ready %b cmd_valid %b sw_desc_ready %b, %0d descriptors waiting",
                            core_cycle, alloc_ready, cmd_valid, sw_desc_ready, sw_queue.size())};
    return text;
  endfunction

  // Time in which the specification queues a full ingress FIFO, in the current core clock
  function automatic realtime settle_ns();
    return ENQUEUE_BOUND_CYCLES * (mac_xgs ? 6.43 : 12.86);
  endfunction

  // Wait until the block has taken in what the switch sent
  task automatic settle();
    logic [31:0] data;
    int polls;
    bit all_exact;
    realtime poll_start;
    wait_sent();
    core_wait(40);
    all_exact = 1'b1;
    for (int t = 0; t < NUM_TCONTS; t++) if (!model.exact[t]) all_exact = 1'b0;
    polls = 0;
    poll_start = $realtime;
    if (all_exact) begin
      do begin
        reg_read('h0004, data);
        polls++;
      end while (int'(data[26:16]) != NUM_DESCRIPTORS - model.used && $realtime - poll_start < settle_ns());
      if (int'(data[26:16]) != NUM_DESCRIPTORS - model.used)
        fail($sformatf("STATUS free descriptors %0d, model %0d", data[26:16], NUM_DESCRIPTORS - model.used));
    end else begin
      for (int t = 0; t < NUM_TCONTS; t++) begin
        if (!model.exact[t] || !model.tcont_backlogged(t)) continue;
        polls = 0;
        poll_start = $realtime;
        do begin
          reg_read('h5000 + 4 * t, data);
          polls++;
        end while (int'(data[23:0]) != model.occupancy(t) && $realtime - poll_start < settle_ns());
        if (int'(data[23:0]) != model.occupancy(t))
          fail($sformatf("OCCUPANCY[%0d] %0d, model %0d", t, data[23:0], model.occupancy(t)));
      end
    end
    wait_drops();
    core_wait(16);
  endtask

  // Wait for every drop that the model knows of
  // Drops of descriptors taken after the wait began are left out, since traffic may still run
  task automatic wait_drops();
    int waited;
    int pending;
    realtime wait_start;
    waited = 0;
    wait_start = $realtime;
    do begin
      pending = 0;
      foreach (model.records[i])
        if (model.records[i].must_drop && model.records[i].state == STATE_PENDING && !model.records[i].lost &&
            !model.records[i].maybe_lost && model.records[i].accept_time < wait_start) pending++;
      if (pending > 0) begin
        @(posedge sw_clk);
        waited++;
      end
    end while (pending > 0 && waited < 20000);
    if (pending > 0) fail($sformatf("%0d expected drops not returned", pending));
  endtask

  // Traffic sources
  bit traffic_on;
  int traffic_queues[$];
  int traffic_miss_percent;
  int traffic_length_max;
  bit alloc_gen_on;
  int alloc_gen_tconts[$];
  int alloc_gen_depth;
  int alloc_gen_grant_min;
  int alloc_gen_grant_max;
  int alloc_gen_dbru_percent;

  function automatic int imix_length();
    int pick;
    pick = rnd_range(0, 11);
    if (traffic_length_max > 0) return rnd_range(1, traffic_length_max);
    if (pick < 7) return rnd_range(40, 64);
    if (pick < 11) return rnd_range(500, 600);
    return rnd_range(1400, 1518);
  endfunction

  initial begin : traffic_source
    forever begin
      @(posedge sw_clk);
      if (traffic_on && sw_queue.size() < 2 && traffic_queues.size() > 0) begin
        int q;
        q = traffic_queues[rnd() % traffic_queues.size()];
        if (chance(traffic_miss_percent)) send(3000 + rnd_range(0, 63), imix_length());
        else send(port_of(q), imix_length());
      end
    end
  end

  initial begin : allocation_source
    forever begin
      core_wait(1);
      if (alloc_gen_on && !mac_hold && !mode_switching && allocs.size() - ended_count < alloc_gen_depth &&
          alloc_gen_tconts.size() > 0)
        void'(allocate(alloc_gen_tconts[rnd() % alloc_gen_tconts.size()],
                       rnd_range(alloc_gen_grant_min, alloc_gen_grant_max), chance(alloc_gen_dbru_percent)));
    end
  end

  task automatic stop_traffic();
    traffic_on = 1'b0;
    alloc_gen_on = 1'b0;
    wait_switch_idle();
    wait_allocations();
  endtask

  // Send every queued descriptor out and check the end state
  task automatic drain_all();
    bit any;
    stop_traffic();
    drop_ready_percent = 100;
    drop_ready_hold_low = 1'b0;
    cmd_ready_percent = (cmd_ready_percent < 50) ? 50 : cmd_ready_percent;
    for (int round = 0; round < 8; round++) begin
      core_wait(200);
      any = 1'b0;
      for (int t = 0; t < NUM_TCONTS; t++) begin
        if (model.outstanding_in_tcont(t) > 0 || (model.exact[t] && model.tcont_backlogged(t))) begin
          void'(allocate(t, 200000, 1'b0));
          any = 1'b1;
        end
      end
      wait_allocations();
      if (!any) break;
    end
    wait_drops();
    for (int t = 0; t < NUM_TCONTS; t++) if (!model.exact[t]) model.set_exact(t);
  endtask

  task automatic check_statistics();
    logic [31:0] data;
    bit used_queue[NUM_QUEUES];
    for (int q = 0; q < NUM_QUEUES; q++) used_queue[q] = (model.queue_order[q].size() > 0);
    used_queue[255] = 1'b1;
    for (int q = 0; q < NUM_QUEUES; q++) begin
      if (!used_queue[q]) continue;
      reg_expect('h4000 + 16 * q, model.tx_packets[q][31:0], 32'h000FFFFF, $sformatf("TX_PACKETS[%0d]", q));
      reg_expect('h4004 + 16 * q, model.tx_bytes[q][31:0], 32'h0FFFFFFF, $sformatf("TX_BYTES[%0d]", q));
      reg_read('h4008 + 16 * q, data);
      if (model.dropped_unseen[q] == 0) begin
        if (data[15:0] != model.dropped[q][15:0])
          fail($sformatf("DROPPED[%0d] reads %0d, expected %0d", q, data[15:0], model.dropped[q][15:0]));
      end else if (data[15:0] < model.dropped[q][15:0] || data[15:0] > model.dropped[q] + model.dropped_unseen[q])
        fail($sformatf("DROPPED[%0d] reads %0d, expected %0d to %0d", q, data[15:0], model.dropped[q],
                       model.dropped[q] + model.dropped_unseen[q]));
    end
    reg_read('h0010, data);
    if (data < model.drop_miss || data > model.drop_miss + model.unseen_miss)
      fail($sformatf("DROP_MISS reads %0d, expected %0d (+%0d unseen)", data, model.drop_miss, model.unseen_miss));
    reg_read('h0014, data);
    if (data < model.drop_length || data > model.drop_length + model.unseen_length)
      fail($sformatf("DROP_LENGTH reads %0d, expected %0d", data, model.drop_length));
    reg_read('h0018, data);
    if (data < model.drop_port || data > model.drop_port + model.unseen_port)
      fail($sformatf("DROP_PORT reads %0d, expected %0d", data, model.drop_port));
    reg_expect('h001C, model.alloc_errors[31:0], '1, "ALLOC_ERRORS");
  endtask

  task automatic finish_run();
    $display("%0t ns: draining", $realtime);
    drain_all();
    model.check_final();
    reg_expect('h0004, {5'b0, 11'd1024, 14'b0, 1'b0, mac_xgs}, 32'h07FF0003, "STATUS at the end");
    for (int t = 0; t < NUM_TCONTS; t++) reg_expect('h5000 + 4 * t, 32'h0, 32'h00FFFFFF, $sformatf("OCCUPANCY[%0d]", t));
    check_statistics();
    $display("%0t ns: %0d descriptors accepted, %0d commands, %0d drops, %0d allocations", $realtime, model.accepted,
             model.commands_seen, model.drops_seen, allocs.size());
  endtask

  // Timing of the new core clock
  bit switch_timed;
  bit switch_near_edge;
  int switch_edges;

  // Follow the mux's switching sequence to the first edge of the new core clock, and count the edges from it
  // until alloc_ready is sampled high. The select changes at the old edge that first samples alloc_ready low.
  task automatic time_clock_switch(bit xgs, output int edges, output bit near);
    realtime request_time;
    edges = 0;
    if (xgs) begin
      do @(posedge clk_gpon); while (alloc_ready === 1'b1);
      repeat (2) @(posedge clk_gpon);
      @(negedge clk_gpon);
    end else begin
      do @(posedge clk_xgs); while (alloc_ready === 1'b1);
      repeat (2) @(posedge clk_xgs);
      @(negedge clk_xgs);
    end

    // take the new side's two synchronizer edges and the enable, then count from the first core edge
    request_time = $realtime;
    near = (request_time - (xgs ? last_xgs_rise : last_gpon_rise) < EDGE_MARGIN_NS);
    for (int i = 0; i < 3; i++) begin
      if (xgs) @(posedge clk_xgs);
      else @(posedge clk_gpon);
      if (i == 0 && $realtime - request_time < EDGE_MARGIN_NS) near = 1'b1;
    end
    edges = 1;
    while (alloc_ready !== 1'b1 && edges < 400) begin
      if (xgs) @(posedge clk_xgs);
      else @(posedge clk_gpon);
      edges++;
    end
  endtask

  // Mode change as the MAC performs it
  // An accepted allocation may be kept waiting through the change, which the interface allows
  task automatic switch_mode(bit xgs, bit keep_accepted = 1'b0);
    int waited;
    bit generating;
    bit checked;
    logic [31:0] data;
    generating = alloc_gen_on;
    alloc_gen_on = 1'b0;
    if (!keep_accepted) wait_allocations();
    mac_hold = 1'b1;
    while (offered_count != accepted_count) core_wait(1);
    core_wait(rnd_range(2, 20));
    #(rnd_range(0, 5000) / 1000.0);
    switch_target = xgs;
    switch_on_new = 1'b0;
    switch_old_edges = 0;
    mode_switching = 1'b1;
    checked = (alloc_ready === 1'b1);
    pon_mode_xgs = xgs;
    switch_timed = 1'b0;
    fork
      begin
        time_clock_switch(xgs, switch_edges, switch_near_edge);
        switch_timed = 1'b1;
      end
    join_none
    waited = 0;
    while ((mode_switching || !switch_timed) && waited < 1000) begin
      #(10.0);
      waited++;
    end
    if (checked && switch_timed && !switch_near_edge && switch_edges != SWITCH_READY_EDGES)
      fail($sformatf("alloc_ready seen at edge %0d of the new %s clock, expected edge %0d", switch_edges,
                     xgs ? "XGS" : "GPON", SWITCH_READY_EDGES));
    model.mode_xgs = xgs;
    reg_read('h0004, data);
    if (data[0] !== xgs || data[1] !== 1'b0)
      fail($sformatf("STATUS %08h after the change to %s mode", data, xgs ? "XGS" : "GPON"));
    $display("%0t ns: now in %s mode, alloc_ready back after %0d new clock cycles, at edge %0d of the new core clock%s",
             $realtime, xgs ? "XGS" : "GPON", switch_ready_cycles, switch_edges,
             switch_near_edge ? " (request near an edge)" : "");
    mac_hold = 1'b0;
    alloc_gen_on = generating;
  endtask

  task automatic wait_allocation(int k);
    int waited;
    waited = 0;
    while (!(k < allocs.size() && allocs[k].ended) && waited < 60000) begin
      core_wait(1);
      waited++;
    end
    if (!(k < allocs.size() && allocs[k].ended))
      fatal($sformatf("allocation %0d (T-CONT %0d grant %0d) did not end; %s", k, allocs[k].tcont, allocs[k].grant,
                      port_state()));
  endtask

  // Enqueue tasks for exact runs
  task automatic fill_queue(int queue, int count, int length_min, int length_max);
    for (int i = 0; i < count; i++) send(port_of(queue), rnd_range(length_min, length_max));
  endtask

  // Runs
  `include "chapala_tm_tb_runs.svh"
  `include "chapala_tm_tb_defects.svh"
  `include "chapala_tm_tb_figures.svh"

  initial begin : main
    string text;
    $timeformat(-9, 1, "", 0);
    model = new();
    initial_reset_ns = 400.0;
    if ($value$plusargs("initial_reset_ns=%s", text)) initial_reset_ns = text.atoreal();
    clk_xgs = 1'b0;
    core_rst_n = (initial_reset_ns == 0.0);
    sw_rst_n = (initial_reset_ns == 0.0);
    reg_rst_n = (initial_reset_ns == 0.0);
    pon_mode_xgs = 1'b1;
    sw_desc_valid = 1'b0;
    sw_desc_data = '0;
    sw_drop_ready = 1'b1;
    alloc_valid = 1'b0;
    alloc_data = '0;
    alloc_start = 1'b0;
    cmd_ready = 1'b1;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_clk = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    offered_count = 0;
    accepted_count = 0;
    strobed_count = 0;
    ended_count = 0;
    spurious_strobes = 0;
    last_end_cycle = 0;
    last_disturb_cycle = 0;
    last_cmd_ready_low = 0;
    core_release_cycle = 0;
    mac_xgs = 1'b1;
    mac_hold = 1'b0;
    mac_offer_in_reset = 1'b0;
    in_core_init = 1'b0;
    core_initialized = 1'b0;
    init_cycles = 0;
    cmd_ready_percent = 100;
    prev_cmd_stalled = 1'b0;
    prev_cmd_data = '0;
    mode_switching = 1'b0;
    switch_target = 1'b1;
    switch_on_new = 1'b0;
    switch_old_edges = 0;
    switch_new_edges = 0;
    switch_ready_cycles = 0;
    record_cycles = 1'b0;
    record_all = 1'b0;
    strobe_hold = 1'b0;
    total_frame_bytes = 0;
    total_commands = 0;
    worst_latency = 0;
    latency_samples = 0;
    sw_holding = 1'b0;
    sw_gap_percent = 0;
    drop_ready_percent = 100;
    drop_ready_hold_low = 1'b0;
    last_drop_block = 0;
    last_accept_time = 0;
    first_accept_time = 0;
    sw_accepted = 0;
    last_accept_cycle = 0;
    next_handle = 1;
    sw_pushed = 0;
    prefix_owner = -1;
    reg_lock = 1'b0;
    reg_waiting = 1'b0;
    next_entry = 0;
    traffic_on = 1'b0;
    traffic_miss_percent = 0;
    traffic_length_max = 0;
    alloc_gen_on = 1'b0;
    alloc_gen_depth = 4;
    alloc_gen_grant_min = 200;
    alloc_gen_grant_max = 4000;
    alloc_gen_dbru_percent = 0;
    if (!$value$plusargs("test=%s", test_list)) test_list = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    rng_state = 32'h9E3779B9 ^ (seed * 32'h01000193);
    if (rng_state == 0) rng_state = 1;

    // run the tests of a comma-separated list in turn, each from its own reset
    test_list = {test_list, ","};
    while (test_list.len() > 1) begin
      int comma;
      comma = 0;
      while (test_list[comma] != ",") comma++;
      test_name = test_list.substr(0, comma - 1);
      test_list = test_list.substr(comma + 1, test_list.len() - 1);
      if (tests_run > 0) bench_defaults();
      tests_run++;
      $display("test %s seed %0d, clk_xgs period %0.3f ns", test_name, seed, xgs_period_ns);
      if (tests_run == 1) $display("bench: %0d context slots", SLOTS);
      run_test();
    end
    end_run();
  end

  task automatic run_test();
    case (test_name)
      "enqueue_rate": run_enqueue_rate();
      "enqueue_pace": run_enqueue_pace();
      "one_bank": run_one_bank();
      "one_bank_lines": run_one_bank_lines();
      "one_bank_held": run_one_bank_held();
      "load_one_bank": run_load_one_bank();
      "workload": run_workload();
      "mode_switch": run_mode_switch();
      "reset_traffic": run_reset_traffic();
      "reset_sweep": run_reset_sweep();
      "drain_refill": run_drain_refill();
      "load_enqueue": run_load_enqueue();
      "drr": run_drr();
      "free_limit": run_free_limit();
      "successor": run_successor();
      "backpressure": run_backpressure();
      "min_packets": run_min_packets();
      "gpon": run_gpon();
      "drr_single": run_drr_single();
      "list_timing": run_list_timing();
      "start_bound": run_start_bound();
      "stream_load": run_stream_load();
      "free_early": run_free_early();
      "stream_corners": run_stream_corners();
      "gpon_part_rest": run_gpon_part_rest();
      "strobe_surplus": run_strobe_surplus();
      "drop_count_dequeue": run_drop_count_dequeue();
      "enqueue_at_last_pick": run_enqueue_at_last_pick();
      "quantum_held": run_quantum_held();
      "enqueue_share": run_enqueue_share();
      "output_ahead": run_output_ahead();
      "load_spacing": run_load_spacing();
      "claim_load": run_claim_load();
      "reg_after_core_reset": run_reg_after_core_reset();
      "class_change": run_class_change();
      "load_behind_stream": run_load_behind_stream();
      default: fatal($sformatf("unknown test %s", test_name));
    endcase
  endtask

  // Settings that a run may change, back to their start values for the next test of a list
  function void bench_defaults();
    traffic_on = 1'b0;
    traffic_queues.delete();
    traffic_miss_percent = 0;
    traffic_length_max = 0;
    alloc_gen_on = 1'b0;
    alloc_gen_tconts.delete();
    alloc_gen_depth = 4;
    alloc_gen_grant_min = 200;
    alloc_gen_grant_max = 4000;
    alloc_gen_dbru_percent = 0;
    sw_gap_percent = 0;
    drop_ready_percent = 100;
    drop_ready_hold_low = 1'b0;
    cmd_ready_percent = 100;
    spurious_strobes = 0;
    mac_hold = 1'b0;
    strobe_hold = 1'b0;
    record_cycles = 1'b0;
    record_all = 1'b0;
    command_cycles.delete();
    command_rounds.delete();
    total_frame_bytes = 0;
    total_commands = 0;
    worst_latency = 0;
    latency_samples = 0;
  endfunction

  // Watchdog
  initial begin : watchdog
    real limit_us;
    string text;
    limit_us = 3000.0;
    if ($value$plusargs("watchdog_us=%s", text)) limit_us = text.atoreal();
    #(limit_us * 1000.0);
    fatal($sformatf("watchdog: run still going after %0.0f us; %s", limit_us, port_state()));
  end

endmodule
