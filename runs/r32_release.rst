Release run (r32) and CI dry run (r33)
======================================

Release run r32
---------------

Run r32 is the release run of commit b3d70a9. It cloned that commit into a new folder, linked build/ to an empty folder under /var/cache and ran, alone on the machine:

::

  make signoff SIGNOFF_FLAGS="-j 8 --release"

That built synthesis, the floorplan with scan, placement, the clock tree, repair after it, routing and the final stage, merged the GDS, ran the sign-off command with the release bars and then every own check. It took 2 hours 48 minutes in all (10,068 s), 90 minutes of them in the sign-off command. The hand-off views and CI dry run r33 ran beside it, both lighter than the sign-off command, CI at the lowest CPU priority.

The layout repeats run r31 exactly: the synthesized netlist is the same file, the DEF of every stage from the floorplan to routing matches r31's apart from its header, and the final DEF's SHA-256 begins 0c14fe2bd89da500 in both. The stages run on 8 threads each. Every figure of the sign-off report equals r31's except the simulator's wall time.

Sign-off report
~~~~~~~~~~~~~~~

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  PASS  design       14 of 14 items passed, 4 s
  PASS  size         2 of 2 items passed, 59 s
  PASS  structure    7 of 7 items passed, 238 s
  PASS  equiv        6 of 6 items passed, 593 s
  PASS  antenna      1 of 1 items passed, 647 s
  PASS  placement    3 of 3 items passed, 749 s
  PASS  crossings    14 of 14 items passed, 862 s
  PASS  grid         7 of 7 items passed, 864 s
  PASS  coverage     3 of 3 items passed, 1667 s
  PASS  power        6 of 6 items passed, 2163 s
  PASS  bench        19 of 19 items passed, 2763 s
  PASS  lvs          14 of 14 items passed, 3020 s
  PASS  parasitics   3 of 3 items passed, 3475 s
  PASS  electrical   28 of 28 items passed, 3476 s
  PASS  corners      15 of 15 items passed, 3483 s
  PASS  slack        66 of 66 items passed, 3483 s
  PASS  drc          3 of 3 items passed, 3556 s
  PASS  macros       23 of 23 items passed, 3636 s
  PASS  gatesim      24 of 24 items passed, 3665 s
  PASS  ir           2 of 2 items passed, 3731 s
  PASS  rtl          7 of 7 items passed, 4068 s
  PASS  routing      6 of 6 items passed, 4886 s
  PASS  mutants      2 of 2 items passed, 5218 s
  PASS  exceptions   3 of 3 items passed, 5393 s
  PASS  clocks       27 of 27 items passed, 5394 s
  PASS  constrained  26 of 26 items passed, 5394 s
  PASS  sdc          36 of 36 items passed, 5396 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       69 of 69 items passed, 0 s
  SIGNOFF PASS chapala_tm: 30 passed; not applicable: frozen, rebuilt, levels, faults

The release bars compared the run's main figures with runs/signoff.csv, which run r31 wrote (record check), ran the testbench without extra benches, and left out the kit's extra DRC rules, as a release of over 10,000 cells does.

.. list-table::
   :header-rows: 1

   * - Figure
     - r32
   * - Setup slack, worst (xgs, slow)
     - +0.258 ns
   * - Hold slack, worst (shift, fast)
     - +0.079 ns
   * - scan_clk port skew in shift
     - 0.538 ns (limit 1.2)
   * - Static IR drop, worst rail
     - 1.86 mV, 0.155% (VDD)
   * - Power, workload run
     - 205.0 mW, 88.2 mW of it in the clock network
   * - Mutants caught, all and control logic
     - 26 of 30 and 15 of 20 (86.7% and 75%)
   * - Coverage, lines and branches
     - 99.70% and 99.20%

Own checks
~~~~~~~~~~

::

  check: utilization  pass start 62.21% of the L core (target 62% within one point)
  clock: xgs slow insertion 2.811 ns (limit 3.0) pass
  clock: xgs slow skew 0.275 ns over all sinks (limit 0.6) pass
  clock: xgs slow phases at u_clock_mux.u_out/Y, high 3.2004 ns, low 3.2296 ns (limit 3.20) pass
  clock: xgs slow phases at u_core_test_mux.u_out/Y, high 3.2136 ns, low 3.2164 ns (limit 3.20) pass
  clock: xgs slow phases at the sinks, high at least 3.206 ns, low at least 3.207 ns (limit 3.20) pass
  clock: xgs fast phases at the sinks, high at least 3.206 ns, low at least 3.215 ns (limit 3.20) pass
  clock: gpon slow insertion 2.823 ns (limit 3.0) pass
  clock: PASS
  top metal: PASS, no shape on TopVia2 or TopMetal2 in build/flow/final/chapala_tm.gds (TopVia2 0, TopMetal2 0)
  names: 20735 RTL register bits, 20737 netlist flip-flops, 20735 paired
  names: PASS
  checks: check-model pass (2 s)
  checks: check-x pass (122 s)
  checks: check-random-start pass (36 s)
  checks: check-phase pass (18 s)
  checks: check-bound pass (24 s)
  checks: check-scan pass (23 s)
  6 passed, 0 failed
  image: wrote build/flow/reports/routed.png
  signoff: sign-off command and own checks passed

The TopMetal2 check and the own simulations each failed on their bad inputs first, as they are written to. The routed picture in the README is this run's.

Hand-off views
~~~~~~~~~~~~~~

``make handoff HANDOFF_RUN=r32`` built the views on the release layout in 305 s, while the sign-off command ran. Its manifest:

::

  Chapala-TM hand-off views

  Built by make handoff from commit b3d70a9, on the layout of run r32 (final stage stamp 44cf13503a1f), at 2026-12-26 10:12 UTC.

  File                       Bytes        View                                                                         Mode   Corner
  -------------------------  -----------  ---------------------------------------------------------------------------  -----  ---------------------------------
  chapala_tm.def             219,069,463  routed layout, DEF 5.8
  chapala_tm.gds             240,749,970  layout merged with the cell and SRAM layouts
  chapala_tm.lef             196,664      abstract: L outline, pins, TopMetal1 supply straps, obstructions
  chapala_tm.odb             313,635,403  routed database, in the router's own format
  chapala_tm.v               24,278,891   final netlist without supply pins or fill cells
  chapala_tm_fast.spef       357,476,334  parasitics of the routed layout, minimum RC, capacitance 0.88 times nominal         fast, 1.32 V, -40 C (SRAMs -55 C)
  chapala_tm_gpon.sdc        7,215        constraints, self-contained, for the netlist and parasitics                  gpon   every corner
  chapala_tm_gpon_fast.lib   1,158,079    timing view, cell chapala_tm                                                 gpon   fast, 1.32 V, -40 C (SRAMs -55 C)
  chapala_tm_gpon_slow.lib   1,110,059    timing view, cell chapala_tm                                                 gpon   slow, 1.08 V, 125 C
  chapala_tm_gpon_typ.lib    1,159,747    timing view, cell chapala_tm                                                 gpon   typical, 1.20 V, 25 C
  chapala_tm_pg.v            29,364,699   final netlist with supply pins, without fill cells
  chapala_tm_shift.sdc       5,030        constraints, self-contained, for the netlist and parasitics                  shift  every corner
  chapala_tm_shift_slow.lib  1,139,369    timing view, cell chapala_tm                                                 shift  slow, 1.08 V, 125 C
  chapala_tm_slow.spef       357,314,347  parasitics of the routed layout, maximum RC, capacitance 1.12 times nominal         slow, 1.08 V, 125 C
  chapala_tm_typ.spef        357,438,013  parasitics of the routed layout, nominal RC                                         typical, 1.20 V, 25 C
  chapala_tm_xgs.sdc         7,217        constraints, self-contained, for the netlist and parasitics                  xgs    every corner
  chapala_tm_xgs_fast.lib    1,157,646    timing view, cell chapala_tm                                                 xgs    fast, 1.32 V, -40 C (SRAMs -55 C)
  chapala_tm_xgs_slow.lib    1,108,390    timing view, cell chapala_tm                                                 xgs    slow, 1.08 V, 125 C
  chapala_tm_xgs_typ.lib     1,158,233    timing view, cell chapala_tm                                                 xgs    typical, 1.20 V, 25 C

  Each constraint file read back with the netlist and parasitics alone, against the project's own constraints on the routed database (worst slack, ns):

  Mode   Corner  Setup    Project  Hold     Project  Result
  -----  ------  -------  -------  -------  -------  ------
  xgs    slow    -0.2494  -0.2494  0.1967   0.1967   pass
  xgs    fast    2.1087   2.1087   -0.0498  -0.0498  pass
  gpon   slow    0.8859   0.8859   0.1967   0.1967   pass
  gpon   fast    2.6765   2.6765   -0.0498  -0.0498  pass
  shift  slow    0.8612   0.8612   -0.0063  -0.0063  pass
  shift  fast    2.7563   2.7563   -0.1564  -0.1564  pass

CI dry run r33
--------------

Run r33 ran ``.ci/run`` on a clean clone of commit 478a308, which adds three CI steps after the release commit: the final stage, the routed clock report and the equivalence proof of the final netlist (``make eq-final``). It ran beside the release run, at the lowest CPU priority and first in line for the kernel's out-of-memory choice, so that it could not take the release run down.

::

  ci: function pass (1781 s)
  ci: synth pass (87 s)
  ci: names pass (12 s)
  ci: equivalence pass (67 s)
  ci: place pass (105 s)
  ci: floorplan_check pass (4 s)
  ci: early pass (518 s)
  ci: route pass (4164 s)
  ci: flow_gate pass (2 s)
  ci: final pass (433 s)
  ci: clock_routed pass (26 s)
  ci: equivalence_final pass (88 s)
  12 passed, 0 failed

It took 80 minutes from the empty folder to the summary line, most of it in routing, which shared the cores with the release run at the lowest priority (the route stage of run r28 took 18 minutes).

``make eq-final`` was seen to fail on two inputs before it went into CI: on the r31 final netlist without the clock-gate copy option the proof ended inconclusive (exit 2) on the 50 copies of the slot clock gates, and on a copy of that netlist with one sg13g2_nand2_1 turned into sg13g2_and2_1 it found 52 points that differ (exit 2). On the r31 final netlist with the option it proved the netlist equal to the RTL in 3 minutes. Its build folder held the same synthesized netlist and the same final DEF (SHA-256 0c14fe2bd89da500...) as the release run.
