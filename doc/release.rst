Release 1.0
===========

Release 1.0 of chapala_tm is commit b3d70a9. Its release run, r32, gave SIGNOFF PASS with the release bars (``--release``) in modes xgs, gpon and shift at the slow, typical and fast corners, and every own check of ``make signoff`` passed. No miss is left open.

Contents
--------

The release is the repository at commit b3d70a9: the RTL and its testbench, the constraints of the three modes, synthesis, scan, floorplan, grid, placement, clock tree, routing and the final stage's changes on the routed database, the sign-off configuration with the specification's locked limits, the own checks, and the documents. Nothing built is kept in the repository. ``make signoff`` rebuilds the layout from the committed files, and ``make handoff`` then builds the views for chip integration (see Rebuilding).

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Top level
     - ``chapala_tm``, one flat level, L-shaped outline in a 2,600 by 2,600 um box, north-east quarter notched
   * - Kit
     - IHP SG13G2 cells and 14 RM_IHPSG13 SRAM macros; signals on Metal1 to Metal5, supply straps on TopMetal1, nothing on TopVia2 or TopMetal2
   * - Clocks
     - clk_xgs 155.52 MHz, clk_gpon 77.76 MHz, through one glitch-free mux to the core; sw_clk 125 MHz; reg_clk 50 MHz; scan_clk 25 MHz in shift
   * - Modes signed off
     - xgs, gpon and shift, at slow (1.08 V, 125 C, maximum RC), typical (1.20 V, 25 C) and fast (1.32 V, -40 C, minimum RC)
   * - Cells
     - 133,694 after synthesis
   * - Final DEF
     - SHA-256 beginning 0c14fe2bd89da500

The release run
---------------

Run r32 cloned commit b3d70a9 into a new folder, linked build/ to an empty folder under /var/cache and ran ``make signoff SIGNOFF_FLAGS="-j 8 --release"`` alone on the machine. That built synthesis, the floorplan with scan, placement, the clock tree, repair, routing and the final stage, merged the GDS, ran the sign-off command with the release bars, which compare the run's figures with runs/signoff.csv, and then ran every own check. It took 2 hours 48 minutes, 90 of them in the sign-off command. The layout repeats run r31 byte for byte, and every figure of the sign-off report equals r31's, which wrote runs/signoff.csv. The record is runs/r32_release.rst.

::

  PASS  record       69 of 69 items passed, 0 s
  SIGNOFF PASS chapala_tm: 30 passed; not applicable: frozen, rebuilt, levels, faults
  signoff: sign-off command and own checks passed

Figures against the targets
---------------------------

Every figure below is from run r32 unless the row names another run. The first column gives the specification's target.

.. list-table::
   :header-rows: 1

   * - Target
     - Measured
     - Check
   * - Setup slack >= 0 in every mode and corner, 3% setup uncertainty, 5% derates
     - +0.258 ns worst (xgs, slow); gpon +0.959 ns, shift +0.924 ns at the slow corner
     - sign-off slack
   * - Hold slack >= 0, 50 ps uncertainty
     - +0.079 ns worst (shift, fast)
     - sign-off slack
   * - Core skew <= 0.6 ns, insertion <= 3.0 ns, through the mux, both rate modes
     - 0.275 ns and 2.811 ns (xgs, slow), 0.275 ns and 2.823 ns (gpon, slow); 0.127 ns and 1.341 ns (xgs, fast)
     - routed clock report (make clock-report-routed)
   * - No core high or low phase under 3.2 ns
     - mode-switch simulation: 3.215 ns at the mux output; routed: 3.206 ns high and 3.207 ns low at the sinks, 3.2004 ns high at the mux output, 3.2136 ns at the test mux output (xgs, slow)
     - check-phase; routed clock report
   * - Port budgets and skew at the port registers
     - every port register within the sign-off clock check's bound; scan_clk port skew in shift 0.538 ns against 1.2
     - sign-off clocks
   * - Starting utilization 62%
     - 62.21% of the L core on the frozen box; 73.8% after routing
     - check-floorplan
   * - Static IR drop <= 3% per rail
     - 1.86 mV (0.155%) worst
     - sign-off ir
   * - Upstream throughput >= 9,953.28 Mb/s
     - 56,777 Mb/s in the workload run
     - sign-off bench, run workload
   * - Start latency <= 9 core cycles
     - 7 in the workload run; every strobe that meets the interface's conditions within 9
     - sign-off bench, runs workload and start_bound
   * - One decision a cycle on one queue
     - 1.000 alone; 0.697 with an enqueue every 4 cycles to another queue, 0.876 over back-to-back allocations, as the interface states
     - sign-off bench, runs min_packets and stream_load
   * - Mode switch, four times each way under traffic: no descriptor lost or repeated, no phase under 3.2 ns
     - passes; 144,286 phases, shortest 3.215 ns
     - sign-off bench, run mode_switch; check-phase
   * - Resets alone, in mid-traffic, at their minimum length, from a random start, in each cycle of a crossing
     - pass
     - sign-off bench, runs reset_traffic and reset_sweep; check-random-start; check-x (four-state outputs from reset on)
   * - Scan shift through all 16 chains
     - every chain at its length with 0 wrong bits; two bad netlists caught
     - check-scan
   * - Equivalence with the RTL
     - rtl 7 of 7 and equiv 6 of 6; every register bit paired by name (20,735)
     - sign-off rtl and equiv; check-names-final
   * - DRC and LVS, no waiver
     - clean with the kit's main rules; LVS clean
     - sign-off drc and lvs
   * - Nothing on TopVia2 or TopMetal2
     - none in the final GDS; the check fails on its bad sample first
     - check-top-metal
   * - Mutants: 26 of 30, 14 of 20 in control logic
     - 26 of 30 and 15 of 20 (86.7% and 75%)
     - sign-off mutants
   * - Coverage: 90% of lines and branches
     - 99.70% and 99.20%
     - sign-off coverage
   * - Size: about 101,000 cells
     - 133,694 cells (32% over) at NUM_SLOTS = 2, the smallest value the plan accepts
     - sign-off size; make size-report (r26)
   * - Power (figure only)
     - 205.0 mW in the workload run in xgs, 88.2 mW of it in the clock network
     - sign-off power

What was run and what was not
-----------------------------

Run in r32: every check of the sign-off command with the release bars, and the own checks of ``make signoff``: the floorplan check, the routed clock report (both rate modes, slow and fast corners, sinks, mux output and test mux output), the TopMetal2 check, the register-name pairing on the final netlist, the six own simulations (model self-test, four-state control outputs, random start, clock phases in the mode switch, bound checks, scan shift) and the routed layout picture.

Not run, or run only in part:

- The kit's extra DRC rules and its density rules. A release of over 10,000 cells leaves the extra rules out, and the configuration does not ask for density. TM2.bR, one of the recommended rules, therefore applies at the chip, over the chip's own TopMetal2.
- The rtl check proves all but 27 of its 65,144 compare points; those 27 (in ``u_header_builder.stage2_command_q``) rest on 20,000 random cycles, as the check's note says. ``make eq`` proves the synthesized netlist equal to the RTL.
- Capture with scan_clk is not timed as a mode. Only shift is constrained and signed off.
- The SRAMs' BIST ports are tied off and not tested.
- The ownership model of two T-CONTs does not finish, so the case of a standby slot filling while the other runs is checked by the bench only.
- Review case T7, a load beside a stream queue whose descriptors all lie in one bank, is not measured.
- CI runs the function checks, synthesis, the name pairing, the equivalence proof, placement, the early sign-off check, the floorplan check, routing, the flow gate, the final stage, the routed clock report and the equivalence proof of the final netlist on every landing, but not the whole sign-off command. Its dry run r33 passed 12 of 12 steps on commit 478a308, which adds those last three steps after the release commit.

Open items and weaknesses
-------------------------

None fails a target. These are the weaknesses that the release carries:

- One decision a cycle on one queue falls to 0.697 under an enqueue every 4 cycles to another queue of its T-CONT, because frees drain one a cycle (review case T4), and to 0.876 over back-to-back allocations. The interface states both figures. Two frees a cycle to different banks would recover the rate.
- The 9-cycle start bound holds under the conditions that the interface states; strobes outside them take up to 21 cycles.
- Cells: 133,694 against about 101,000. The specification gives the size by unit and what could be recovered.
- The router's timer and the sign-off timer disagree by about 0.5 ns on an SRAM address path in xgs at the slow corner: on the hand-off parasitics the router's timer reads negative setup where the sign-off command reads +0.258 ns (see the integration notes, section Open items at hand-off). Time the block with the chip's own sign-off timer.
- The phase at the PON clock mux output is 3.2004 ns high at the slow corner in xgs, 0.4 ps over the limit, set by the mux's fixed cells.

Rebuilding
----------

From a clean checkout of b3d70a9, with build/ a link to an empty folder under /var/cache, the kit under ``$PDK_ROOT`` and OpenROAD's flow platform under ``$FLOW_HOME``:

.. code-block:: sh

   make signoff SIGNOFF_FLAGS="-j 8 --release"   # layout, sign-off command, own checks
   make handoff HANDOFF_RUN=r32                  # hand-off views and their manifest in build/handoff
   make ci                                       # what CI runs

``make signoff`` takes about 2 hours 50 minutes on 8 threads, and the sign-off command about 38 GB of memory at its peak, so run nothing else beside it. ``make handoff`` takes a few minutes on the routed layout and builds the routed database, DEF and merged GDS, the netlists with and without supply pins, the LEF abstract, Liberty views for xgs and gpon at each corner and for shift at the slow corner (each written in a session with one corner loaded), SPEF at maximum, nominal and minimum RC, one self-contained SDC for each mode, and a manifest that names the commit and the run. The integration notes describe each view.
