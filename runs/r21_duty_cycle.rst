Even duty cycle at the core sinks (r21)
=======================================

Run r21 builds the tree of commit d39df7d on the synthesis of the r15 RTL (124,385 cells), then repairs and routes it. Floorplan and placement ran again first, because the clock settings share their file. Before it, the shortest XGS phases at the sinks were 3.166 ns high, on a slot register behind a gate copy, and 3.177 ns low, on an ungated queue-table register, both at the slow corner. The target is 3.2 ns, and the XGS half period is 3.215 ns, so every path from the port may move an edge by 15 ps at most.

Cause
-----

A small trace script read the late rise and fall arrivals at each stage of the worst paths, with placement parasitics at the slow corner. The mux and test mux leave 3.221 ns at the test mux output, the root inverter adds 19 ps, and the trunk loses 2 to 4 ps at each branching stage, so the taps lie near 3.222 ns. Below the taps two things move the phase.

A loaded inverter rises more slowly than it falls. Behind a stage whose input carries the true clock, the high phase gets longer, and behind one whose input carries the inverted clock, it gets shorter. A lightly loaded pair cancels. The tree builder's stages, however, range from one load to seven sg13g2_inv_16, and which polarity each heavy stage falls on is left to chance, so the leaves moved the high phase by -21 to +28 ps. The ungated sinks spread from 3.201 to 3.253 ns.

In the slow Liberty the clock gate sg13g2_slgcp_1 rises 20 to 40 ps slower than it falls, over its whole load range. It took 34 ps under the tree builder's sg13g2_inv_4 root, 61 ps under an sg13g2_inv_16, and still 28 to 30 ps with a single small inverter at its output.

Fix
---

The tree construction now has these parts, all in ``flow/cts.tcl`` and the clock settings:

- Each gate copy drives one sg13g2_inv_1, which drives an sg13g2_inv_8, and the tree builder grows the gated leaves from that net. The small inverter rises late under its load, and the stages after it give back most of the gate's loss.
- The tree builder takes sg13g2_inv_8 and sg13g2_inv_16 only, with an sg13g2_inv_16 root, at a slew aim of 80 ps (``set_max_transition -clock_path`` in the stage script), so that no stage is heavily loaded.
- After the tree, the flow resizes the tree builder's inverters from the taps down by the measured high phase below each one, in one step among sg13g2_inv_4, sg13g2_inv_8 and sg13g2_inv_16. The specification gives the rule (section Duty cycle). In this run 270 inverters changed in two passes.
- Each tap ends in a pair of sg13g2_inv_16, after the point where the gate copies take their clock. The gated branches pass the gate, its two inverters and a smaller tree, and were 0.2 ns later than the ungated leaves without the pair.
- Each SRAM clock pin moves up by two or four inverters, whichever brings its lead over the mean clock of its capture registers nearest 0.15 ns. Two inverters of the lighter tree gave as little as -0.002 ns at the fast corner, and four everywhere gave 0.321 ns on the deficit RAM.

The trace of the worst gated path at the slow corner after the fix, as true-clock high phase at each input pin and the change due to the stage before it::

  clock_east_gates_1/A                       sg13g2_inv_16   3.2110   +0.6
  ...u_clock_gate.u_cell_18/CLK              sg13g2_inv_8    3.2115   +0.5
  ...u_clock_gate.u_cell_18_load/A           sg13g2_slgcp_1  3.1837  -27.8
  ...u_clock_gate.u_cell_18_drive/A          sg13g2_inv_1    3.1941  +10.4
  clkbuf_0_..._u_cell_18_drive_net/A         sg13g2_inv_8    3.2000   +5.9
  clkbuf_1_0_0_..._u_cell_18_drive_net/A     sg13g2_inv_8    3.2086   +8.6
  clkbuf_3_3__f_..._u_cell_18_drive_net/A    sg13g2_inv_16   3.2105   +1.9
  clkbuf_leaf_4_..._u_cell_18_drive_net/A    sg13g2_inv_8    3.2102   -0.3
  ...record_q[4][166]/CLK                    sg13g2_inv_8    3.2090   -1.2

Results
-------

``make clock-report`` on the tree (placement parasitics), before (26c6740) and after (d39df7d):

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Shortest high (ns)
     - Shortest low (ns)
     - Insertion (ns)
     - Skew (ns)
   * - xgs slow, before
     - 3.166
     - 3.177
     - 2.275
     - 0.464
   * - xgs slow, after
     - 3.207
     - 3.209
     - 2.458
     - 0.481
   * - xgs fast, before
     - 3.194
     - 3.201
     - 1.105
     - 0.223
   * - xgs fast, after
     - 3.210
     - 3.211
     - 1.213
     - 0.222
   * - gpon slow, before
     - 6.385
     - 6.388
     - 2.291
     - 0.464
   * - gpon slow, after
     - 6.425
     - 6.421
     - 2.462
     - 0.481
   * - gpon fast, before
     - 6.412
     - 6.413
     - 1.110
     - 0.223
   * - gpon fast, after
     - 6.427
     - 6.424
     - 1.213
     - 0.222

The skew is over all sinks, SRAM clock pins included. Over registers alone it is 0.423 ns at the slow corner, against 0.464 ns before. Every SRAM clock pin leads its capture registers by 0.02 to 0.22 ns.

``make clock-report-routed`` on the final layout with its extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Shortest high (ns)
     - Shortest low (ns)
     - Insertion (ns)
     - Skew (ns)
   * - xgs slow
     - 3.201
     - 3.209
     - 2.456
     - 0.518
   * - xgs fast
     - 3.205
     - 3.214
     - 1.139
     - 0.228
   * - gpon slow
     - 6.419
     - 6.420
     - 2.459
     - 0.518
   * - gpon fast
     - 6.422
     - 6.426
     - 1.139
     - 0.228

The shortest high phase is on slot registers behind the gate copies. Routing shortened the high phase by about 3 ps on the ungated sinks and 4 ps on the gated ones against the tree's estimate (slow corner, means of 3.213 and 3.210 ns), so the gated registers keep only 1 ps. The SRAM leads read 0.02 to 0.19 ns. The slacks that ``route.log`` printed::

  route: global route has no overflow, 996 gcells above the adjusted capacity
  route: 0 router violations
  route: 0 antenna violations
  route: detailed route, extracted, xgs   slow setup   0.157 ns TNS      0.00 ns, hold   0.239 ns TNS      0.00 ns
  route: detailed route, extracted, xgs   fast setup   2.190 ns TNS      0.00 ns, hold   0.083 ns TNS      0.00 ns
  route: detailed route, extracted, gpon  slow setup   0.327 ns TNS      0.00 ns, hold   0.239 ns TNS      0.00 ns
  route: detailed route, extracted, gpon  fast setup   2.307 ns TNS      0.00 ns, hold   0.083 ns TNS      0.00 ns
  route: detailed route, extracted, shift slow setup   1.055 ns TNS      0.00 ns, hold   0.239 ns TNS      0.00 ns
  route: detailed route, extracted, shift fast setup   2.787 ns TNS      0.00 ns, hold   0.050 ns TNS      0.00 ns

After repair the design area is 3,525,120 um2 (57% utilization). The tree has 294 own repeaters, the delay pairs included, against 196 before.

Tries
-----

Each try built the tree alone in a scratch folder on the same placement and was judged by the clock report and the stage trace, in mode xgs at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 34 22 44

   * - Try
     - High / low (ns)
     - What it showed
   * - Tree builder with sg13g2_inv_16 only
     - 3.119 / 3.189
     - The gate loses 61 ps under an sg13g2_inv_16 root. Skew 0.647 ns.
   * - sg13g2_inv_8 only
     - 3.147 / 3.173
     - No better, and an SRAM lead went negative.
   * - One sg13g2_inv_2 and one sg13g2_inv_8 after each gate copy
     - 3.178 / 3.179
     - The gate alone still loses 30 ps. The ungated spread (3.201 to 3.251 ns) is untouched.
   * - Five tap levels (96 taps)
     - 3.185 / 3.171
     - Shallower leaves do not narrow the spread by themselves.
   * - Larger sink clusters (12, 80 um), sg13g2_inv_16 only
     - 3.177 / 3.187
     - No gain.
   * - sg13g2_inv_8 and sg13g2_inv_16, sg13g2_inv_1 and sg13g2_inv_16 after each copy
     - 3.194 / 3.181
     - The gated sinks now run 20 ps long. Skew 0.732 ns.
   * - A lower capacitance limit for new cells (0.3)
     - no change
     - The tree builder gave the same tree.
   * - Slew aim of 45, 60 or 80 ps
     - 3.185 to 3.191 / 3.197 to 3.201
     - Ungated sinks 3.195 to 3.233 ns for all three aims. Heavy stages are gone.
   * - Six tap levels
     - 3.215 / 3.161
     - All sinks moved up by about 27 ps, and the spread stayed.
   * - Slew aim 80 ps, sg13g2_inv_1 and sg13g2_inv_8 after each copy
     - 3.195 / 3.200
     - Gated sinks 3.195 to 3.218 ns. This is the starting point for the sizing.
   * - The same, sizing the leaf drivers alone
     - 3.197 / 3.206
     - A whole cluster often sits off centre because of the stage above it.
   * - The same, sizing from the taps down
     - 3.209 / 3.209
     - All sinks 3.208 to 3.221 ns. Skew 0.555 ns, with the gated leaves 0.2 ns late.
   * - With the delay pair at each tap
     - 3.209 / 3.209
     - Register skew 0.458 ns.
   * - Four tap levels again (this run)
     - 3.207 / 3.209
     - Skew over all sinks 0.481 ns, against 0.553 ns with five levels.

What is not checked
-------------------

The sizing pass times one corner and mode (slow, XGS) with placement parasitics. The fast corner and the routed layout are measured after it, not steered, and the routed high phase of the gated registers has 1 ps to spare. A trial that aims the pass 4 ps above the half period, repaired and routed in a scratch folder by the stage scripts, read 3.205 ns high and 3.206 ns low at the slow corner and 3.207 and 3.212 ns at the fast corner, but 0.576 ns of skew over all sinks (setup +0.157 ns and hold +0.227 ns in xgs at the slow corner). It trades skew margin for phase margin and is not in the flow. The phases at the mux output and the test mux output are read by the trace only, not by the clock report. The sign-off run has not been made on this layout.

Trial on the single-queue stream RTL (r22)
------------------------------------------

The same tree construction was merged with the r18 design (commit 7731d56) and routed from a clean build folder. Setup after routing was +0.152 ns (xgs, slow) and hold +0.053 ns, with no router violation, but the routed clock report missed two targets at the slow corner:

.. list-table::
   :header-rows: 1

   * - xgs, routed, slow corner
     - r18 (flow tree)
     - r22 (this tree)
   * - Shortest high phase at the sinks
     - 3.194 ns
     - 3.206 ns
   * - Shortest low phase at the sinks
     - 3.145 ns
     - 3.188 ns
   * - Core insertion
     - 2.294 ns
     - 2.585 ns
   * - Core skew
     - 0.494 ns
     - 0.646 ns (target 0.6)

The sizing pass ran twice (1,790 and then 116 inverters resized) and left the low phase 12 ps short, and the arrivals spread 0.15 ns wider than with the flow's tree. Why the same construction behaves differently on the larger netlist was not traced. The change was withdrawn from the flow (commit ddec3fe), so the layout keeps the r18 tree, and the phase at the sinks stays open.
