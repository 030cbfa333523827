Release run of 1.0.1 (r38), hand-off views and the full rule deck
==================================================================

Release run r38
---------------

Run r38 cloned commit 4e425c9 into a new folder, linked build/ to an empty folder under /var/cache and ran, with
nothing else on the machine until its GDS was written:

::

  make signoff SIGNOFF_FLAGS="-j 8 --release"

That built synthesis, the floorplan with scan, placement, the clock tree, repair after it, routing, the final stage
and the timing ECO, merged the GDS, ran the sign-off command with the release bars and then every own check. It took
3 hours 28 minutes in all (12,488 s): 1 hour 50 minutes to the merged GDS (routing 45 minutes, the final stage 31,
the ECO 13) and 93 minutes in the sign-off command. The full rule deck ran beside the sign-off command from the copy
of the build folder described below, at the lowest CPU priority and first in line for the kernel's out-of-memory
choice. The routed DEF equals r35's and r36's byte for byte (SHA-256 deba5db0e02cc86c); the final DEF's SHA-256
begins 658a0428ed444ee0, the same as the third attempt of run r37 on the r36 routed database.

The release commit that follows 4e425c9 changes documents and run records only (README, doc/, runs/, the flow
gate's open-items text and a comment in the hand-off make file); no input of a layout stage or of the sign-off
configuration differs, so a build of it repeats r38's layout.

Sign-off command
----------------

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  PASS  drc          3 of 3 items passed, 2315 s
        note: the kit's extra rules were not run: this is a release of over 10,000 cells
        note: density was not checked
  PASS  lvs          14 of 14 items passed, 2994 s
  PASS  slack        90 of 90 items passed, 3096 s
  PASS  rtl          7 of 7 items passed, 3550 s
  PASS  routing      6 of 6 items passed, 3826 s
  PASS  clocks       32 of 32 items passed, 5562 s
  PASS  sdc          46 of 46 items passed, 5564 s
  PASS  record       69 of 69 items passed, 0 s
  SIGNOFF PASS chapala_tm: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every other check passed too (design, size, structure, equiv, bench, placement, antenna, crossings, coverage, grid,
power, gatesim, macros, ir, parasitics, electrical, corners, mutants, exceptions, constrained, goals). The record
check compared the run's main figures with runs/signoff.csv, which run r35 wrote with ``--record``; all 69 lie
within its bounds. No whole run with ``--record`` was made on this layout, so the committed figures stay r35's.

Worst slack by mode and corner (ns), from the report's figures:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, slow
     - Setup, typical
     - Setup, fast
     - Hold, slow
     - Hold, typical
     - Hold, fast
   * - xgs
     - +0.041
     - +1.705
     - +2.389
     - +0.318
     - +0.184
     - +0.108
   * - gpon
     - +0.041
     - +1.973
     - +2.617
     - +0.318
     - +0.184
     - +0.108
   * - shift
     - +0.797
     - +2.654
     - +2.791
     - +0.318
     - +0.184
     - +0.108
   * - capture
     - +0.797
     - +2.654
     - +2.791
     - +0.318
     - +0.184
     - +0.108

The worst setup path at xgs slow is the register port crossing from ``u_registers.hold_address_q[14]`` to
``u_registers.target_q[2]`` (+0.041 ns), then the next-pointer SRAM addresses of banks 3 and 0 (+0.080 and
+0.087 ns), whose SRAM clocks the final stage now places ahead of their capture registers (run r37). Other
figures: port skew 0.549 ns, IR drop 1.18 mV (0.098%), power 202.3 mW in the workload run (85.5 mW in the clock
network), 2.94 mm2 of cells (173,974 placed cells; 133,694 after synthesis), wire 11.47 m, 0 router violations,
mutants 86.7% (75% in control logic), lines 99.70% and branches 99.20%.

Own checks
----------

``make signoff`` ended ``signoff: sign-off command and own checks passed``:

- floorplan check: outline, utilization (start 62.21% of the L core, 73.98% after routing), orientation, pin edges,
  keep-outs, pin_sides (399 ports on their edges), notch (14 layers obstructed a spacing back from the notch edges),
  layers, chains (16 of 16, 20,679 flip-flops);
- routed clock report, both rate modes at the slow and fast corners:

  ::

    clock: xgs slow insertion 2.876 ns (limit 3.0) pass
    clock: xgs slow skew 0.430 ns over all sinks (limit 0.6) pass
    clock: xgs slow macro u_linked_list.gen_bank\[2\].u_next_ram.u_macro/A_CLK at 2.624 ns, 0.057 ns before its 10 capture registers pass
    clock: xgs slow phases at u_clock_mux.u_out/Y, high 3.2044 ns, low 3.2256 ns (limit 3.20) pass
    clock: xgs slow phases at the sinks, high at least 3.206 ns, low at least 3.205 ns (limit 3.20) pass
    clock: xgs fast macro u_linked_list.gen_bank\[2\].u_next_ram.u_macro/A_CLK at 1.366 ns, 0.054 ns before its 10 capture registers pass
    clock: xgs fast phases at u_clock_mux.u_out/Y, high 3.2112 ns, low 3.2188 ns (limit 3.20) pass
    clock: gpon slow insertion 2.895 ns (limit 3.0) pass
    clock: PASS

  SRAM clocks lead their capture registers by 0.057 to 0.249 ns at the slow corner and 0.054 to 0.118 ns at the
  fast one; skew 0.430 ns slow and 0.329 ns fast;
- the TopMetal2 check (after failing on its bad sample), the register-name pairing of the final netlist (20,735 of
  20,735), the six own simulations (model self-test, four-state outputs, random start, clock phases, bound checks,
  scan shift with both bad netlists caught) and the routed picture (doc/images/chapala_tm_routed.png is that
  picture).

Hand-off
--------

``make handoff HANDOFF_RUN=r38`` ran in a copy of r38's build folder (the same files; the copy was made after the
final stage, and ``make`` found every stage up to date) in 215 s, beside the full rule deck. It built 21 views with
the capture constraints and slow timing model, and read every constraint file back with the netlist and SPEF alone
(worst slack, ns):

::

  Mode     Corner  Liberty  Setup    Project  Hold    Project  Result
  xgs      slow    kit      -0.3848  -0.3848  0.2593  0.2593   OPEN
  xgs      slow    signoff  0.0399   -        0.3182  -        pass
  xgs      fast    kit      2.0920   2.0920   0.0509  0.0509   pass
  gpon     slow    kit      0.0078   0.0078   0.2593  0.2593   pass
  shift    fast    kit      2.7757   2.7757   0.0526  0.0526   pass
  capture  fast    kit      2.7757   2.7757   0.0526  0.0526   pass

(six of the sixteen rows; the other ten pass, and the integration notes' section Hand-off views lists them all). The
one miss, xgs slow setup with the kit's Liberty revision 0.1.4, runs from ``u_linked_list.chase_bank_q[0]`` to the
bank 2 next-pointer SRAM's address: -0.385 ns, listed as open (it was -0.238 ns on r35; run r37 says why it moved).
With the Liberty that sign-off reads, the read-back gives +0.040 ns setup and +0.108 ns hold, the sign-off command's
own figures within 1 ps. The read-back without clock uncertainty and the one with the XGS clock at half its period
failed, as they must, and the abstract check passed (399 of 399 pins touch the outline and are reachable) after
failing on the writer's own abstract.

Full rule deck
--------------

The sign-off command's drc check runs the kit's rule deck in three parts (front, back, wells) and, with
``extra_rules = true``, a fourth: the kit's maximal rule set (latch-up, fill, slit, well and implant rules). The
logs of r38's own drc check show the deck's recommended rules enabled in all three parts (``RECOMMENDED enabled:
true``; back.log executes rule TM2.bR among its 542 rules), with no violation. The release configuration keeps
``extra_rules = false``, so the maximal rule set does not run in a release.

``make drc-full-deck`` runs the drc check alone, on a copy of the configuration with ``extra_rules = true``, in its
own folder (build/signoff/full_deck). It ran on r38's final GDS from a copy of r38's build folder:

- First try, started at 02:11 beside the sign-off command with two cores, at the lowest CPU priority and first in
  line for the kernel's out-of-memory choice: front, back and wells finished (1,079, 1,214 and 662 s), their reports
  listing no violation, and the maximal rule set was killed by the out-of-memory killer after 26 minutes, at 7.6 GB, while
  the sign-off command was at its peak. The check ended ``ERROR drc 2 of 3 items passed`` (``klayout exited with
  -9``).
- Second try, started at 03:22 with four cores, when the sign-off command's memory had fallen, and beside CI dry
  run r39 from 03:56: the command split the maximal rule set into six parts, each reporting ``Number of DRC errors
  for maximum rule set: 0`` (the well, active, gate and implant rules in 5,737 s, the longest, at 7.1 GB; LU.a in
  892 s; LU.d, LU.d1 and LU.c with LU.c1 in 2,586 to 3,079 s; the metal, fill and slit rules in 1,730 s), and
  front, back and wells ran again with no violation. It ended at 05:09 after 6,429 s:

  ::

    PASS  drc          3 of 3 items passed, 6429 s
          note: black boxes, not checked inside: RM_IHPSG13_1P_256x16_c2_bm_bist, RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
          note: density was not checked
    SIGNOFF PARTIAL chapala_tm (not signed off): 1 passed; ...

  Its deck item reads ``ran 862 KLayout rules`` against the release check's 590, with 0 violations. Nothing of the
  block's own was found to fix. Not checked: the inside of the kit's SRAM macros, which the command takes as black
  boxes, and density, which the configuration does not ask for.

CI dry run r39
--------------

A clean clone of commit 4e8b0c1 ran ``.ci/run`` with an empty HOME and a new build folder, at CPU priority 10 and
first in line for the kernel's out-of-memory choice, beside the full rule deck's second try. It ended
``12 passed, 0 failed`` (exit 0) after 6,851 s (1 hour 54 minutes): function 1,368 s, synthesis 55 s, names 10 s,
equivalence 53 s, placement 82 s, floorplan check 3 s, early check 358 s, routing 3,965 s, flow gate 2 s, final stage
with the timing ECO 2,660 s, routed clock report 14 s, final equivalence 74 s. Its routed DEF equals r38's
(deba5db0e02cc86c) and so does its final DEF (658a0428ed444ee0). The routed clock report, the one step on which the
CI run before r37 failed, passed.
