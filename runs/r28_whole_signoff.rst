Whole sign-off run on the layout of commit 877aeb9 (r28)
========================================================

Run r28 built the level from a clean checkout of commit 877aeb9 into an empty build folder with ``make signoff SIGNOFF_FLAGS="-j 8 --record"``: synthesis, the flow to GDS, the sign-off command on the final layout, then every own check. The commits after 877aeb9 change documents, open items and run records only. A synthesis of the later tree gave the same netlist byte for byte (SHA-256 dff3d9f9...), so the layout is that of the landed head.

The first sign-off command of the run was killed by the kernel for want of memory after 1,707 s, with 13 checks passed, because a CI dry run was building its own layout on the machine at the same time. ``make signoff`` went on with the own checks, which are reported below. The sign-off command was then run again alone on the same final layout (DEF SHA-256 d02fed8c...), with the same flags and folder, and its report is the one below. It took 77 minutes at ``-j 8``, with a peak of 37.7 GB in use on the machine.

Layout
------

The flow took 51 minutes to GDS, with the CI dry run sharing the machine. Routing left 0 router violations and 0 antenna violations, and the flow's extraction read +0.068 ns of setup slack (xgs, slow) and +0.054 ns of hold (xgs, fast). The synthesis has 133,708 cells and 20,737 flip-flops, and the start utilization of the L core is 62.21% on the frozen 2,600 um box.

Sign-off report
---------------

::

  SIGNOFF FAIL chapala_tm (not signed off): 27 passed; failed: clocks, electrical, record; not applicable: frozen, rebuilt, levels, faults
  FAIL  electrical   25 of 28 items passed, 1452 s
          fail capacitance/xgs/slow_1p08V_125C: 1 pins over; worst rebuffer6848/Y 324.7 fF (at most 300)
  FAIL  clocks       26 of 27 items passed, 4575 s
          fail port_skew/shift/slow_1p08V_125C/scan_clk: 1.886 ns (at most 1.2), u_registers.write_data_q[20]$_DFFE_PN0P_/CLK at 2.767, mean 4.653; 74 of 770 port registers over
  FAIL  record       0 of 1 items passed, 0 s
          fail pending/*: nothing fails under the pending row chapala_tm:record: remove the row
          note: 67 figures were written to runs/signoff.csv, not compared
  PASS  slack        66 of 66 items passed
  PASS  rtl          7 of 7 items passed, 3146 s
  PASS  lvs          14 of 14 items passed
  PASS  drc          3 of 3 items passed
  PASS  ir           2 of 2 items passed
  PASS  mutants      2 of 2 items passed, 4296 s

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow (ns)
     - Setup typical (ns)
     - Setup fast (ns)
     - Hold slow (ns)
     - Hold typical (ns)
     - Hold fast (ns)
   * - xgs
     - +0.257
     - +1.745
     - +2.398
     - +0.277
     - +0.185
     - +0.102
   * - gpon
     - +0.969
     - +2.305
     - +2.724
     - +0.277
     - +0.185
     - +0.102
   * - shift
     - +0.924
     - +2.634
     - +2.780
     - +0.277
     - +0.185
     - +0.102

Static IR drop was 1.86 mV (0.155% of VDD), DRC with the kit's main rules and LVS were clean, and the power of the workload run in xgs was 204.9 mW, 88.2 mW of it in the clock network. Mutants were 86.7% caught overall and 75% in control logic, and coverage was 99.70% of lines and 99.20% of branches. The bench passed all 12 runs, with 56,777 Mb/s upstream and a start latency of 7 cycles.

The rtl check passes for the first time in a whole run, in 3,146 s, with every register named as in the RTL (run r27). The record failed only because its pending row no longer fails: this run wrote the 67 figures of ``runs/signoff.csv``, and the row was removed.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Floorplan (make check-floorplan)
     - pass: frozen box, start utilization 62.21%, 16 chains of 20,679 flip-flops
   * - Clock report on the tree (make clock-report)
     - miss: xgs slow high phase 3.194 ns at a slot register behind a gate copy; insertion 2.810 ns, skew 0.253 ns
   * - Clock report on the routed layout (make clock-report-routed)
     - miss: xgs slow 3.191 ns high, 3.209 ns low; fast 3.201 and 3.215 ns; insertion 2.807 ns (slow) and 1.341 ns (fast), skew 0.271 and 0.127 ns; gpon within 11 ps of xgs
   * - TopMetal2 (make check-top-metal)
     - pass, after failing on its bad sample
   * - Register names (make check-names-final)
     - pass: 20,735 of 20,735 paired
   * - make checks
     - 6 of 6 pass: model self-test, four-state reset, random start, clock phases at the mux (3.215 ns), bound checks, scan shift through all 16 chains with both faults caught

Misses and their causes
-----------------------

Capacitance. The flow times the nominal extraction, and sign-off takes the maximum RC corner as that extraction with 1.12 times its capacitance. One inverter, rebuffer6848, drives 290 fF by the flow's count and 324.7 fF at the maximum RC corner, against 300. The fix is a capacitance margin in the flow's repairs or an ECO on the routed database that reads the scaled extraction.

Port skew of scan_clk in shift mode. In shift mode scan_clk drives every tree. The duty-cycle construction (r25) levels the groups below the core taps with inverter pairs, which made the core tree about 0.5 ns longer than before (insertion 2.807 ns against 2.294 ns in r18). The mean scan_clk arrival moved to 4.653 ns at the slow corner while the register port's flip-flops on the short reg_clk tree stayed at 2.767 ns, 1.886 ns from the mean against a limit of 1.2. r20 passed this item on the flow's older tree.

Phase at the sinks. Listed under the project's own key: the third construction met 3.201 ns on the r22 netlist and misses by 9 ps here, at slot registers behind the gate copies and at the clock pins of two descriptor SRAMs.

CI run r29
----------

A CI dry run on a clean clone of 877aeb9, with ``.ci/run`` linking build/ to a new empty folder, passed 9 of 9 steps in 53 minutes: function 1,450 s, synthesis 57 s, names 8 s, equivalence 63 s, placement 111 s, floorplan check 3 s, early check 408 s, routing 2,999 s and flow gate 1 s. It ran beside run r28's sign-off command, at a lower priority, so the time is longer than CI alone takes. The earlier dry run on 4f72717 had failed its equivalence step after the hour, because the reference still named array bits by element; the reference now names them as synthesis does.
