Runs
====

Each row is one run of the flow or of synthesis on the full-size design. Slack is at the slow corner in mode xgs, with scan flip-flops, clock gates, 5% derates and 0.193 ns of setup uncertainty. Placement figures use ideal clocks and estimated wires. A record below the table gives cause and fix for each run that decided something.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
   * - r01
     - dc89b72
     - synthesis, NUM_SLOTS = 8
     - 
     - 
     - 
     - 
     - 
     - 182,346 logic cells, 3.25 mm2 of cells
   * - r02
     - dc89b72
     - synthesis, NUM_SLOTS = 2
     - 
     - 
     - 
     - 
     - 
     - 121,226 logic cells, 2.04 mm2 of cells
   * - r03
     - dc89b72
     - placement, no timing repair
     - -2.09
     - -2,372
     - 
     - 
     - 
     - box 2,584 um, start utilization 62.09%
   * - r04
     - dc89b72
     - r03 with setup repair
     - -0.25
     - -98.4
     - 
     - 
     - 
     - 3.47 mm2 with macros
   * - r05
     - dc89b72
     - trial clock tree on r03
     - 
     - 
     - 
     - 
     - 
     - insertion 7.50 ns, skew 3.97 ns
   * - r06
     - 234c24b
     - placement, no timing repair
     - -0.38
     - -13.4
     - 
     - 
     - 
     - 
   * - r07
     - 6a2b654
     - placement with setup repair
     - +0.11
     - 0.00
     - 
     - 
     - 
     - box 2,552 um, start 62.06%, placed 73.40%
   * - r08
     - 987798f
     - balanced core tree on r07's placement
     - 
     - 
     - 
     - 
     - 
     - insertion 2.33 ns, skew 0.50 ns (slow, both modes)
   * - r09
     - 4ed933e (scripts), RTL of 11:13
     - tree, hold then setup repair
     - -0.40 (xgs), -2.52 (gpon)
     - -1.18 (xgs)
     - +0.10 (fast)
     - 
     - 
     - 
   * - r10
     - 4ed933e (scripts), RTL of 11:13
     - detailed route, extracted
     - -0.144 (xgs), -2.12 (gpon)
     - -0.33 (xgs)
     - +0.05 (shift fast)
     - none (1,662 gcells over the adjusted capacity)
     - 1,596
     - 3.481 mm2, 56%
   * - r11
     - r10 with pins on tracks (trial)
     - detailed route
     - +0.006 (xgs)
     - 
     - +0.058 (fast)
     - none
     - 0
     - 
   * - r12
     - fc49f73
     - CI run from a clean clone: synthesis to detailed route
     - +0.009 (xgs), +0.234 (gpon), +1.280 (shift)
     - 0.00
     - +0.057 (shift fast)
     - none (1,963 gcells over the adjusted capacity)
     - 0
     - 124,385 cells; box 2,554 um, start 62.13%, placed 73.21%
   * - r13
     - 2dc45d5
     - CI run from a clean clone: synthesis to detailed route
     - +0.029 (xgs), +0.047 (gpon), +0.821 (shift)
     - 0.00
     - +0.060 (shift fast)
     - none (1,673 gcells over the adjusted capacity)
     - 0
     - 124,385 cells; placed 73.21%
   * - r14
     - fc49f73 (layout of r12)
     - whole sign-off run, three modes, slow, typical and fast
     - -0.125 (xgs slow)
     - 
     - +0.099
     - 
     - 5 (M1.e)
     - cell area 2.60 mm2, die 6.52 mm2 (box)
   * - r15
     - 769e93d
     - CI run from a clean clone, with scan-output buffers and routed setup margin
     - +0.179 (xgs), +0.288 (gpon), +0.884 (shift)
     - 0.00
     - +0.051 (shift fast)
     - none (1,809 gcells over the adjusted capacity)
     - 0
     - 
   * - r16
     - 769e93d (layout of r15)
     - sign-off slack and electrical checks
     - +0.167
     - 
     - +0.028
     - 
     - 
     - both checks pass
   * - r17
     - 1ba39d0 (layout of r15)
     - whole sign-off run with make signoff
     - +0.167
     - 0.00
     - +0.028
     - 
     - 3 (M1.e)
     - 18 checks pass; see its record
   * - r18
     - bdd8ac0
     - single-queue stream RTL, Metal1 band around the SRAMs, detailed route
     - +0.156 (xgs), +1.491 (gpon), +1.058 (shift)
     - 0.00
     - +0.052 (shift fast)
     - none (2,442 gcells over the adjusted capacity)
     - 0
     - 133,311 cells, box 2,600 um, 62.06% at the start
   * - r19
     - 54eba45
     - CI run from a clean clone of the r18 design
     - as r18
     - 
     - 
     - 
     - 0
     - 7 of 8 steps; the floorplan check failed on chains split by inverter pairs (fixed in 06ac5de)
   * - r20
     - f562d74 (layout of r18)
     - whole sign-off run with make signoff
     - +0.254
     - 0.00
     - +0.020
     - 
     - 0
     - 23 checks pass; DRC and LVS clean
   * - r21
     - d39df7d
     - core tree with even duty cycle on the r15 RTL, repair and detailed route (trial, not in the flow)
     - +0.157 (xgs), +0.327 (gpon), +1.055 (shift)
     - 0.00
     - +0.050 (shift fast)
     - none (996 gcells over the adjusted capacity)
     - 0
     - design area 3.525 mm2, 57%
   * - r22
     - 7731d56
     - the r21 tree on the single-queue stream RTL, detailed route (trial, withdrawn)
     - +0.152 (xgs), +1.043 (gpon), +1.028 (shift)
     - 0.00
     - +0.053 (shift fast)
     - none (2,182 gcells over the adjusted capacity)
     - 0
     - core skew 0.646 ns, over the 0.6 ns target
   * - r23
     - ddec3fe
     - CI run from a clean clone, mutants and coverage in the function step
     - as r18
     - 
     - 
     - 
     - 0
     - 8 of 8 steps; mutants 26 of 30 and 15 of 20
   * - r24
     - dc142ec
     - synthesis, equivalence and bench after the review of the stream (T5)
     - 
     - 
     - 
     - 
     - 
     - 133,335 cells, 20,737 flip-flops
   * - r26
     - 8beeb37
     - synthesis with the units kept as modules, report only, NUM_SLOTS = 2 and 3
     - 
     - 
     - 
     - 
     - 
     - 137,379 cells summed by unit against 133,311 flat (+3.05%); a slot 12,075 cells
   * - r27
     - 83d2ffa
     - routed and rtl check, register names as in the RTL, frozen 2,600 um box
     - +0.184
     - 0
     - +0.060
     - 
     - 0
     - 133,371 cells, start utilization 62.13%; rtl check passes in 1,449 s
   * - r25
     - 85ab66f
     - core tree with even duty cycle and levelled groups on the r18 design, repair and detailed route
     - +0.171 (xgs), +1.254 (gpon), +1.017 (shift)
     - 0.00
     - +0.067 (shift fast)
     - none (2,359 gcells over the adjusted capacity)
     - 0
     - core skew 0.238 ns, phases at least 3.201 ns high and 3.208 ns low (xgs slow); design area 3.757 mm2, 58%
   * - r28
     - 877aeb9
     - whole sign-off from a clean checkout and an empty build folder, own checks
     - +0.257
     - 0
     - +0.102
     - 
     - 0
     - 133,708 cells; SIGNOFF FAIL on clocks (scan port skew), electrical (one pin) and record (row removed); 27 checks pass
   * - r29
     - 877aeb9
     - CI dry run from a clean clone, empty build folder, beside run r28
     - +0.164
     - 0
     - +0.068
     - 
     - 0
     - 9 of 9 steps in 53 minutes
   * - r30
     - 4d9c8fe
     - final stage with the capacitance resize, register port clock delay and hold repair; whole sign-off
     - +0.257
     - 0
     - +0.086
     - 
     - 0
     - SIGNOFF PASS; 133694 cells
   * - r31
     - d05b729
     - final stage with the core clock phase balancing; whole make signoff
     - +0.258
     - 0
     - +0.079
     - 
     - 0
     - SIGNOFF PASS and every own check; 133694 cells
   * - r32
     - b3d70a9
     - release run: clean clone, empty build folder, make signoff with --release; same layout as r31
     - +0.258
     - 0
     - +0.079
     - 
     - 0
     - SIGNOFF PASS with the release bars (30 checks, record 69 of 69) and every own check; release 1.0
   * - r33
     - 478a308
     - CI dry run from a clean clone, empty build folder, through the final stage and the final netlist's equivalence proof
     - 
     - 
     - 
     - 
     - 0
     - 12 of 12 steps in 80 minutes, beside r32
   * - r34
     - e3375d8
     - timing sessions on the r32 layout and its hand-off views; trials of the new final and ECO stages on the r32 routed database
     - -0.249 (read-back, kit Liberty); +0.258 (sign-off)
     - -5.22
     - -0.156 (read-back, kit Liberty)
     - 
     - 
     - causes: Liberty revision 0.1.4 against 0.1.3, the router's extractor against OpenRCX, 2 ohm cuts in the final stage
   * - r35
     - 734d442
     - whole flow (notch obstructions, pins on the outline, capture mode, OpenRCX wires, timing ECO, repair price 10), make signoff with --record, make handoff, the full rule deck
     - +0.057
     - 0
     - +0.108
     - 0 at global route
     - 0
     - see r35_release_candidate.rst
   * - r36
     - 969c8cb
     - CI dry run from a clean clone, empty build folder
     - -0.046 (route stage)
     - 
     - 
     - 
     - 0
     - 9 of 12 steps passed (through routing and the flow gate), routed DEF equal to r35's; final, clock_routed and equivalence_final had not ended when the session ended
   * - r37
     - 4e425c9
     - final stage and timing ECO on the r36 routed database, three versions of the final stage's mux phase and SRAM clock changes
     - -0.366 (ECO, kit Liberty); about +0.04 (sign-off Liberty, own session)
     - 
     - +0.051 (ECO, kit Liberty)
     - 
     - 0
     - routed clock report passes (third version); see r37_clock_report_fixes.rst
   * - r38
     - 4e425c9
     - release run: clean clone, empty build folder, make signoff with --release; make handoff; the full rule deck
     - +0.041
     - 0
     - +0.108
     - 
     - 0
     - SIGNOFF PASS with the release bars (30 checks, record 69 of 69) and every own check; 15 of 16 read-backs pass, one listed open; full rule deck 862 rules, 0 violations; release 1.0.1
   * - r39
     - 4e8b0c1
     - CI dry run from a clean clone, empty build folder and HOME
     - 
     - 
     - 
     - 
     - 0
     - 12 of 12 steps in 114 minutes, beside the full rule deck; final DEF equal to r38's
   * - r40
     - 97a6241
     - six RTL repairs; whole flow from synthesis (first on 2d6e8d0, then again on 97a6241 on a new machine, same final
       DEF); make signoff with --record; make handoff
     - +0.143
     - 0
     - +0.105
     - 0
     - 0
     - SIGNOFF PASS (29 checks); own checks all pass but check-names-final (17 unread register bits); 15 of 16
       read-backs pass, one listed open
   * - r41
     - 101ece6
     - bench runs enqueue_pace, output_ahead, load_spacing and reg_after_core_reset on the r40 RTL
     - 
     - 
     - 
     - 
     - 
     - 19 of 19 bench items; figures in r41_interface_figures.rst
   * - r42
     - 97a6241
     - CI dry run from a clean clone, empty build folder and HOME, beside the sign-off of r40
     - 
     - 
     - 
     - 
     - 0
     - 10 of 12 steps; names failed (17 unread register bits), final failed on the GDS merge rule (corrected in
       9de262c); final DEF after the timing ECO equal to r40's, flow gate passed
   * - r43
     - 782462d
     - CI dry run from a clean clone, empty build folder and HOME
     - 
     - 
     - 
     - 
     - 0
     - stopped at the session's end during the final stage: function (bench with the four new runs, mutants,
       coverage), synth, equivalence, place, floorplan_check, early and route passed, names failed as in r42; routed
       DEF equal to r40's; final, flow_gate, clock_routed and equivalence_final not run to the end
   * - r44
     - abb6340
     - return record without its quantum field; first release attempt from a clean clone and an empty build folder,
       whole flow from synthesis
     - +0.112
     - 0
     - +0.076
     - 0
     - 0
     - ECO with the kit's Liberty: shift slow hold -0.406 ns, gpon slow setup -0.064 ns; sign-off stopped after 13
       passing checks, its shift slow hold read -0.042 ns and its slew 2.678 ns against 2.507 at one pin
   * - r45
     - 1dc5ed8
     - the eight mutant survivors of r40 traced at every output port of the mutated netlist
     - 
     - 
     - 
     - 
     - 
     - no port difference for any of the eight; sign-off mutants 26 of 30 and 15 of 20; figures in
       r45_mutant_tests.rst
   * - r46
     - 194748c
     - bench run load_one_bank (design-review case T7) on the RTL of commit abb6340, XGS and GPON, seeds 1 to 6
     - 
     - 
     - 
     - 
     - 
     - start latency 7 to 30 cycles against 9, 18 of 32 cases fail; T7 open; figures in r46_t7_load_one_bank.rst
   * - r47
     - 8e6767b
     - final stage sizes the scan clock's buffers before the register port's delay chain, on r44's routed database
     - 
     - 
     - 
     - 
     - 0
     - ECO, kit Liberty: xgs slow setup -0.054 ns, hold met everywhere (+0.086 ns); sign-off stopped, superseded by r48
   * - r48
     - 0723ff4, 6619aed
     - final stage also buffers a driver over its slew limit; final stage, ECO and GDS on r44's routed database;
       record renewed with --only and --record; release run; make handoff
     - +0.206
     - 0
     - +0.107
     - 0
     - 0
     - release run on 6619aed: SIGNOFF PASS (30 checks, record 112 of 112), every own check
       passes; make handoff 15 of 16 read-backs pass, one listed open
   * - r49
     - 2c16d07
     - CI dry run from a clean clone, empty build folder and HOME, beside the release run at the lowest priority
     - 
     - 
     - 
     - 
     - 0
     - 12 of 12 steps in 78 minutes; routed and final DEF equal to r48's byte for byte; mutants 26 of 30 and 15 of 20
   * - r50
     - 4f7b98d
     - start latency repairs (b09d5cc, 6ffe381); first layout attempt, stopped after the clock tree
     - -0.357
     - -8.02
     - +0.132
     - 
     - 
     - bench: claim_load and load_one_bank pass (7 cycles), twelve sign-off runs pass; after the clock tree
       160 ends miss setup at xgs slow through the waiting prefetch's bank test, fixed in 524b9b0
   * - r51
     - 524b9b0, e636f66, 81d9b78
     - layout of release 1.2 from synthesis; record renewed with --only and --record; make handoff
     - +0.233
     - 0
     - +0.108
     - 0
     - 0
     - route +0.057 ns, ECO kit Liberty xgs slow -0.163 ns (listed); 133,552 cells; make handoff 15 of 16
       read-backs pass, one listed open (-0.171 ns)
   * - r52
     - 81d9b78
     - release run on r51's build folder
     - +0.233
     - 0
     - +0.108
     - 0
     - 0
     - SIGNOFF PASS (30 checks, record 112 of 112), every own check passes; IR 0.084%; mutants 26 of 30 and 15 of 20
   * - r53
     - 81d9b78
     - CI dry run from a clean clone, empty build folder and HOME, beside the release run at low priority
     - 
     - 
     - 
     - 
     - 0
     - 12 of 12 steps in 84 minutes; routed and final DEF equal to r51's byte for byte; mutants 26 of 30 and 15 of 20

   * - r54
     - 
     - scratch bench sweep of a load accepted near the hand-over of the same T-CONT (not kept in the tree)
     - 
     - 
     - 
     - 
     - 
     - an acceptance 6 to 11 cycles before the previous allocation's end delays its successor by 1 to 6 cycles

   * - r55
     - 7d46bd4
     - detailed route, final stage and timing ECO (kit Liberty, maximum RC)
     - +0.089 (route), -0.045 (ECO)
     - -0.14 (ECO)
     - +0.221
     - 0
     - 0
     - 133,296 cells; hand-off 14 of 16 read-backs

   * - r56
     - feda924
     - scratch bench sweep of a load begun behind another near the hand-over of the same T-CONT (not kept in the tree)
     - 
     - 
     - 
     - 
     - 
     - a load that begins 3 to 8 cycles before the previous allocation's end delays its successor by 1 to 6 cycles

   * - r57
     - feda924
     - synthesis to timing ECO (kit Liberty, maximum RC)
     - -0.125 (route), -0.191 (ECO)
     - -2.51 (route), -7.93 (ECO)
     - +0.106
     - 0
     - 0
     - 133,567 cells; clock insertion 3.014 and 3.034 ns (miss); hand-off 15 of 16 read-backs

   * - r58
     - 4d4c70d
     - sign-off --only lock,design,bench --record
     - 
     - 
     - 
     - 
     - 
     - 3 passed, bench 19 of 19

   * - r59
     - b2930b1
     - sign-off --only size,placement,routing,power,slack,constrained,exceptions --record on r57
     - +0.085 (sign-off)
     - 
     - +0.106
     - 
     - 
     - 7 passed, 203.1 mW

   * - r60
     - eae9962
     - CI dry run from an empty build folder and HOME
     - -0.191 (ECO)
     - 
     - 
     - 0
     - 0
     - every step passed but the routed clock report (insertion)

   * - r61
     - f1977f8
     - final stage and timing ECO again on r57's routed database, with the insertion repair
     - -0.191 (ECO)
     - 
     - 
     - 0
     - 0
     - clock insertion 2.918 and 2.938 ns, routed clock report PASS, final netlist equivalence PASS

Records
-------

``signoff.csv`` is generated by the sign-off command's ``--record`` option; the committed copy comes from runs r58 (bench figures, ``--only lock,design,bench --record`` on commit 4d4c70d) and r59 (layout figures of r57, ``--only size,placement,routing,power,slack,constrained,exceptions --record`` on commit b2930b1). The other figures come from earlier runs and were not renewed.

* ``r01_r02_sizing.rst``: cell counts and the choice of NUM_SLOTS
* ``r03_r07_placed_timing.rst``: the scheduler's pick loop and its restructuring
* ``r05_trial_tree.rst``: the first clock tree
* ``r08_r11_tree_and_route.rst``: the balanced tree, repair after it, and the first routing
* ``r12_clean_route.rst``: the first clean routing from a clean checkout
* ``r14_first_signoff.rst``: the first whole sign-off run, with excerpts of its report, and run r13
* ``r17_whole_signoff.rst``: the whole sign-off run on the r15 layout and the Metal1 spacing markers
* ``r18_single_queue_stream.rst``: one decision a cycle on one queue, and the floorplan check's chain tracing
* ``r20_whole_signoff.rst``: the whole sign-off run on the r18 layout, and the RTL freeze
* ``r21_duty_cycle.rst``: the core clock's high and low phases at every sink, a tree that evens them out on the r15 RTL, and its trial on the r18 RTL (r22), which missed skew and was withdrawn
* ``r24_review_fixes.rst``: the cases of the review of the stream checked against the RTL, the wait for queued frees at an empty pop, and the linked-list model with the RTL's timing
* ``r26_size_by_unit.rst``: cells, flip-flops, macros and area by unit, the cost of a slot, and the fixed part of the block
* ``r27_register_names.rst``: register names that the rtl check pairs, and the frozen outline
* ``r25_duty_cycle_third.rst``: why the r21 tree missed on the r18 RTL, a lighter trunk root and pairs that level the groups below the taps, and the routed phases and skew
* ``r28_whole_signoff.rst``: the whole sign-off run on the layout of commit 877aeb9, its misses and their causes, and CI run r29
* ``r30_final_eco.rst``: the final stage's change for the capacitance and scan port skew misses of r28, and its whole sign-off run
* ``r31_phase_balance.rst``: the core clock's phases balanced at the sinks after routing, and the whole ``make signoff`` on that layout
* ``r32_release.rst``: the release run of release 1.0 with its sign-off report, own checks and hand-off manifest, and CI dry run r33
* ``r34_handoff_timing.rst``: why the release 1.0 views read back negative, what each reading gave, and the trials on the r32 routed database
* ``r35_release_candidate.rst``: the layout for release 1.0.1, its whole sign-off with ``--record``, the hand-off read-backs with both Liberty revisions, and the full rule deck
* ``r37_clock_report_fixes.rst``: the final stage's changes for the PON mux output's phase and the next-pointer SRAM clocks, in three attempts on the r36 routed database
* ``r38_release.rst``: the release run of release 1.0.1 with its sign-off report and own checks, the hand-off read-backs, the full rule deck, and CI dry run r39
* ``r40_rtl_repairs.rst``: the six RTL repairs with their failing bench cases, the throughput measurements under enqueue load and for one-bank queues, the flow changes they needed, and the layout, sign-off and hand-off of run r40
* ``r41_interface_figures.rst``: the bench runs enqueue_pace, output_ahead, load_spacing and reg_after_core_reset, measured for the corrections of the interface specification
* ``r45_mutant_tests.rst``: the eight mutant survivors of the r40 draw traced to the ports, none of which a port shows
* ``r46_t7_load_one_bank.rst``: the start latency of allocations loaded beside a stream whose descriptors lie in one bank (design-review case T7), which misses the interface's bound
* ``r48_release.rst``: release 1.1, the return record without its quantum field, the first release attempt r44 and the two final-stage fixes that it called for, the record and the release run
* ``r50_start_latency_repairs.rst``: the two start latency repairs with their bench cases before and after, the decision rates over 24 seeds, and the first layout attempt
* ``r51_release.rst``: release 1.2, the layout of run r51, its record, hand-off, release run r52 and CI dry run r53
* ``r54_load_at_handover.rst``: the window in which another allocation's load delays the hand-over to a successor of the same T-CONT, and the condition that the interface specification now lists
* ``r55_repairs_release.rst``: the three repairs of release 1.3's first layout with their bench cases, the linked-list variants tried, layout r55, its ECO and hand-off read-backs
* ``r56_load_behind_at_handover.rst``: a load begun behind another at the hand-over of the same T-CONT, and the start latency condition that names it
* ``r57_loads_behind_release.rst``: the urgent prefetches of a load that began at its acceptance with bench case load_behind_stream, layout r57, its record, hand-off and CI dry run r60, and the insertion repair of run r61
