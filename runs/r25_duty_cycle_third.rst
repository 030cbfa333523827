Even duty cycle with level groups (r25)
=======================================

Run r25 builds the tree of commit 85ab66f on the r18 design (133,311 cells), then repairs and routes it. Floorplan and placement ran again first, because the clock settings share their file. It starts from the construction of r21, which on this design (run r22) left the shortest XGS low phase at 3.191 ns and the core skew at 0.554 ns on the tree, and 3.188 ns and 0.646 ns after routing. The targets are at least 3.2 ns of high and low phase at every core sink in XGS mode, at most 0.6 ns of skew and at most 3.0 ns of insertion, in both rate modes at the slow and fast corners.

Cause
-----

A trace script read the late rise and fall arrivals at every stage input of the core tree on the r22 tree, with placement parasitics, in XGS mode at the slow corner. It gave each stage's change of the true-clock high phase and of the arrival, summed by the part of the tree that the stage belongs to:

.. list-table:: Change of the high phase by part of the tree, r22 tree, xgs slow
   :header-rows: 1

   * - Part
     - Sinks
     - Phase change (ps)
     - Delay (ns)
   * - root pair (sg13g2_inv_4, sg13g2_inv_16)
     - 20,471
     - +17.9
     - 0.221
   * - trunk to the taps
     - 20,471
     - +12.9 to +24.9
     - 0.783 to 0.992
   * - delay pair at the tap
     - 16,729
     - -0.4 to +0.6
     - 0.092 to 0.101
   * - inverter feeding the gate copies
     - 3,742
     - +0.2 to +3.4
     - 0.046 to 0.107
   * - gate copy, sg13g2_slgcp_1
     - 3,742
     - -27.6 to -25.6
     - 0.140 to 0.170
   * - sg13g2_inv_1 after the copy
     - 3,742
     - +9.0 to +11.2
     - 0.141 to 0.152
   * - sg13g2_inv_8 after that
     - 3,742
     - +5.5 to +6.3
     - 0.091 to 0.100
   * - tree builder's leaves, after sizing
     - 20,471
     - -38.4 to -0.3
     - 0.078 to 0.751

The test mux output carries 3.207 ns of high phase. The first root stage, an sg13g2_inv_4 loaded by the sg13g2_inv_16 after it, adds 18 ps, and the second stage passes it on unchanged. Every branching net of the trunk carries the inverted clock, so each branching stage has the true clock at its input and lengthens the high phase by its slow rise, by 3 to 5 ps at each of the upper levels and up to 10 ps at the last, which drives all the parts and gate feeds of two leaf groups. No stage of the trunk works the other way, and the taps sat at 3.239 to 3.250 ns. On the r15 design r21 read about 3.222 ns at the taps. The difference between the two designs was not traced further.

The sizing pass then had to take about 30 ps off below every tap. It did so mostly by shrinking inverters that carry the inverted clock at their input, and left 1,209 sg13g2_inv_4 in the tree, some of them taking 150 ps to drive two sg13g2_inv_16. The arrivals inside one group spread by at most 28 ps without the pass and by up to 116 ps with it, and the mean delay below the taps grew by 90 ps. Where a leaf driver was already an sg13g2_inv_4, the pass had no step left, and the u_scheduler next_q registers under tap clock_east_4_2_0 kept 3.239 ns of high phase, which is the 3.191 ns low phase of r22. The trace of that path gives the true-clock high phase at each input pin and the change due to the stage before it::

  clock_east_3_1_2/A                      sg13g2_inv_16   3.2369   +0.8
  clock_east_4_2_0_1/A                    sg13g2_inv_16   3.2470  +10.1
  clock_east_4_2_0_delay_1/A              sg13g2_inv_16   3.2496   +2.6
  ...
  clkbuf_leaf_11_clock_east_4_2_0_.../A   sg13g2_inv_4    3.2413   -2.9
  u_scheduler.next_q[0][6][0][3]/CLK                      3.2392   -2.2

The skew has a second cause, which the sizing pass only widens. The tree builder grows the leaves of each tap and each gate copy on their own. The tap groups hold 93 to 697 sinks and the gated groups 1 to 161, and they came out from one to five pairs of inverters deep:

.. list-table:: Groups below the taps and gate copies, by depth
   :header-rows: 1

   * - Levels of the tree builder
     - Groups
     - Delay in the tree builder's report (ps)
   * - 2
     - 12
     - 102 to 156
   * - 4
     - 19
     - 244 to 292
   * - 6
     - 47
     - 360 to 418
   * - 8
     - 26
     - 453 to 535
   * - 10
     - 1
     - 621

The gated groups are the small ones, and the gate copy with its two inverters costs them about 0.34 ns, so they land among the others. Without the sizing pass the skew over all sinks was already 0.472 ns at the slow corner.

Fix
---

Two changes, both in the tree stage script and the clock settings:

- The second root stage is an sg13g2_inv_8 (``clock_trunk_root_cell``). It has the inverted clock at its input and drives the three branches, so its slow rise shortens the high phase by 11 ps, against the branching stages. The first stage, now loaded by the smaller cell, adds 12 ps instead of 18. The taps sit at 3.216 to 3.227 ns, and the sizing pass resizes 288 inverters instead of 1,790 and leaves 110 sg13g2_inv_4 in the tree.
- After the sizing pass, each group below a tap or a gate copy gets pairs of sg13g2_inv_16 at its root, until its mean register arrival is level with the latest group. The number of pairs is the gap divided by the delay of the taps' own delay pairs (0.095 ns), rounded. The aim is the latest group of the first round, so that a group which gets one pair too many does not raise it for the others. This run added 289 pairs in two rounds, and the group means lie within 0.087 ns.

The SRAM clock moves now follow the levelling, so that the lead over the capture registers is read on the final arrivals. The gate copies, their two inverters, the tree builder's cells and slew aim, and the sizing rule are those of r21.

Results
-------

``make clock-report`` on the tree (placement parasitics), r22 before and r25 after:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Shortest high (ns)
     - Shortest low (ns)
     - Insertion (ns)
     - Skew (ns)
   * - xgs slow, r22
     - 3.209
     - 3.191
     - 2.517
     - 0.554
   * - xgs slow, r25
     - 3.208
     - 3.208
     - 2.596
     - 0.215
   * - xgs fast, r22
     - 3.208
     - 3.206
     - 1.236
     - 0.262
   * - xgs fast, r25
     - 3.207
     - 3.214
     - 1.320
     - 0.144
   * - gpon slow, r22
     - 6.423
     - 6.407
     - 2.539
     - 0.554
   * - gpon slow, r25
     - 6.422
     - 6.424
     - 2.616
     - 0.215
   * - gpon fast, r22
     - 6.423
     - 6.421
     - 1.244
     - 0.262
   * - gpon fast, r25
     - 6.422
     - 6.429
     - 1.328
     - 0.144

Over registers alone the skew is 0.165 ns at the slow corner. The rest is the SRAM clock pins, which lead their capture registers by 0.087 to 0.130 ns at the slow corner and 0.019 to 0.068 ns at the fast corner.

``make clock-report-routed`` on the final layout with its extracted parasitics, against the flow's tree (r18) and the withdrawn trial (r22), in XGS mode at the slow corner:

.. list-table::
   :header-rows: 1

   * - xgs, routed, slow corner
     - r18 (flow tree)
     - r22 (r21 tree)
     - r25 (this tree)
   * - Shortest high phase at the sinks
     - 3.194 ns
     - 3.206 ns
     - 3.201 ns
   * - Shortest low phase at the sinks
     - 3.145 ns
     - 3.188 ns
     - 3.208 ns
   * - Core insertion
     - 2.294 ns
     - 2.585 ns
     - 2.575 ns
   * - Core skew
     - 0.494 ns
     - 0.646 ns
     - 0.238 ns

All modes and corners of r25, routed:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Shortest high (ns)
     - Shortest low (ns)
     - Insertion (ns)
     - Skew (ns)
   * - xgs slow
     - 3.201
     - 3.208
     - 2.575
     - 0.238
   * - xgs fast
     - 3.204
     - 3.214
     - 1.223
     - 0.110
   * - gpon slow
     - 6.417
     - 6.422
     - 2.588
     - 0.238
   * - gpon fast
     - 6.420
     - 6.428
     - 1.227
     - 0.110

Every target is met. The shortest high phase is again on a slot register behind a gate copy (u_slot_array.gen_slot[0].u_context.allocation[7]), and repair and routing took 7 ps off it at the slow corner, so 1 ps is left. Register skew is 0.209 ns at the slow corner, and the SRAM clock pins lead their capture registers by 0.073 to 0.128 ns (slow) and 0.026 to 0.062 ns (fast). The slacks that ``route.log`` printed::

  route: global route has no overflow, 2359 gcells above the adjusted capacity
  route: 0 router violations
  route: 0 antenna violations
  route: detailed route, extracted, xgs   slow setup   0.171 ns TNS      0.00 ns, hold   0.238 ns TNS      0.00 ns
  route: detailed route, extracted, xgs   fast setup   2.202 ns TNS      0.00 ns, hold   0.090 ns TNS      0.00 ns
  route: detailed route, extracted, gpon  slow setup   1.254 ns TNS      0.00 ns, hold   0.238 ns TNS      0.00 ns
  route: detailed route, extracted, gpon  fast setup   2.698 ns TNS      0.00 ns, hold   0.090 ns TNS      0.00 ns
  route: detailed route, extracted, shift slow setup   1.017 ns TNS      0.00 ns, hold   0.238 ns TNS      0.00 ns
  route: detailed route, extracted, shift fast setup   2.796 ns TNS      0.00 ns, hold   0.067 ns TNS      0.00 ns

The final stage prints no slack of its own. After repair the design area is 3,756,748 um2 (58% utilization). The levelling pairs add 578 sg13g2_inv_16 to the tree.

Tries
-----

Each try built the tree alone in a scratch folder on the r18 placement and was judged by the clock report and the stage trace.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Try
     - High / low, skew (ns)
     - What it showed
   * - r22 construction, as merged
     - 3.209 / 3.191, 0.554
     - The reference. 1,790 and 116 inverters resized.
   * - Without the sizing pass
     - 3.215 / 3.166, 0.472
     - The pass costs 0.08 ns of skew and 0.1 ns of insertion. Tap groups spread 4 to 15 ps inside.
   * - Root pair sizes, without rebuilding
     - tap means 3.185 to 3.286 high
     - Fifteen pairs of sizes from sg13g2_inv_1 to sg13g2_inv_16. An sg13g2_inv_4 and then an sg13g2_inv_8 puts the taps nearest 3.215 ns (mean 3.222 ns).
   * - sg13g2_inv_8 second root stage, sizing as before
     - 3.209 / 3.209, 0.543
     - Phases met, 287 inverters resized, skew unchanged.
   * - The same, sizing among sg13g2_inv_8 and sg13g2_inv_16 only
     - 3.209 / 3.198, 0.530
     - Too little range for the gated groups.
   * - sg13g2_inv_8 root stage and levelling pairs, aim raised every round
     - 3.207 / 3.207, 0.307
     - Each round's overshoot raised the aim, and insertion grew to 2.688 ns.
   * - The same with a fixed aim (this run)
     - 3.208 / 3.208, 0.215
     - Register skew 0.165 ns, insertion 2.596 ns.
   * - The same with a 4 ps band and three passes
     - 3.208 / 3.208, 0.306
     - No phase gained, and the extra moves spread the groups again.
   * - Gate copy's second inverter sg13g2_inv_16, or an sg13g2_inv_8 after it
     - slow 3.213 / 3.203 at best
     - Gated sinks gain at the fast corner and lose low phase at the slow corner. Not taken.

What is not checked
-------------------

The second root stage drives the three branch wires with a 0.19 ns rising slew at the slow corner, against the tree's aim of 80 ps. The first trunk stage of each branch restores the edge (0.066 ns at the second), and no slew limit is violated, but these three nets are the ones to watch for noise. The sizing pass and the levelling time one corner and mode (slow, XGS) with placement parasitics. The fast corner and the routed layout are measured after them, not steered. The phases at the mux output and the test mux output are read by the trace only (3.207 ns high at the slow corner and 3.212 ns at the fast corner, on placement parasitics), not by the clock report. The routed high phase of the gated registers has 1 ps to spare at the slow corner, so a change to the tree, the placement or the extraction can break it first. The sign-off run has not been made on this layout.
