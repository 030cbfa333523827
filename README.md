# Chapala-TM

**Release 1.0.1 is commit 4e8b0c1, which follows commit 4e425c9 and records run r38; it keeps 4e425c9's layout and every input of its stages, and adds documents and run records only. The commits after it add run records (the full rule deck's result, CI dry run r39) and no stage input. What the release contains is in [doc/release.rst](doc/release.rst).** Its release run, r38, cloned commit 4e425c9 into a new folder with build/ linked to an empty one and ran `make signoff SIGNOFF_FLAGS="-j 8 --release"`: `SIGNOFF PASS chapala_tm: 30 passed; not applicable: frozen, rebuilt, levels, faults`, in the modes xgs, gpon, shift and capture at the slow, typical and fast corners, and every own check passed. `make handoff` on that layout built every view, and 15 of its 16 read-backs pass; the sixteenth, xgs slow setup with the kit's cell Liberty revision, is listed as open (below). A release run of the release commit itself was not made: it would repeat r38's stages, whose inputs are the same. Release 1.0 is commit b3d70a9 (run r32).

Chapala-TM is the upstream traffic manager of a dual-mode GPON and XGS-PON ONU. It takes packet descriptors from the switch, classifies them into 256 queues (eight classes for each of 32 T-CONTs), keeps them in linked lists in SRAM, and turns each bandwidth-map allocation into XGEM (or GEM) fragment commands for the MAC's transmit DMA, by strict priority across classes and deficit round robin within a class. It is one flat level, `chapala_tm`, in IHP SG13G2 at 155.52 MHz with 14 SRAM macros, on an L-shaped outline whose north-east quarter is left to the PON PHY and the MAC.

![Routed chapala_tm, layout of run r38: the L outline with the FIFO pair in the north arm, queue table, statistics, deficit and quantum memories in the south-west square, the four descriptor and next-pointer banks in the east arm, the TopMetal1 supply straps over the whole L, the notch shaded where its routing obstructions lie, and the pins on the west, south and notch edges; signal wires are not drawn](doc/images/chapala_tm_routed.png)

The picture is written by `make layout-image-routed` (scripts/layout_image.tcl) from the r38 layout's DEF, as the release run's own check wrote it. The figures below come from release run r38 on commit 4e425c9 unless the table names another run. Runs are recorded in [runs/](runs/README.rst): r34 traces why the release 1.0 hand-off views read back negative, r35 records the first layout of 1.0.1, r37 the final stage's changes for the routed clock report, and r38 the release run, the hand-off views and the full rule deck. CI dry run r39 on a clean clone of the release commit 4e8b0c1 passed 12 of 12 steps in 114 minutes, with the same final DEF as r38.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, every mode and corner | slack >= 0 | +0.041 ns worst (xgs and gpon, slow) by the sign-off command; shift and capture +0.797 ns | r38 |
| Hold, 50 ps uncertainty | slack >= 0 | +0.108 ns worst (fast, every mode) by the sign-off command | r38 |
| Hand-off views time clean | every read-back >= 0 | 15 of 16 read-backs pass; with the kit's cell Liberty (revision 0.1.4) xgs slow setup reads **-0.385 ns (miss, listed as open)**; with the one that sign-off reads (0.1.3) +0.040 ns | r38, make handoff |
| Every pin on the outline | all pins | 399 of 399 signal pins touch the outline and are reachable; floorplan check pin_sides and notch pass | r38 |
| Core clock insertion through the mux | <= 3.0 ns, both rate modes | 2.876 ns (xgs), 2.895 ns (gpon) slow; 1.615 and 1.625 ns fast; routed, nominal RC | r38, clock-report-routed |
| Core clock skew | <= 0.6 ns | 0.430 ns slow, 0.329 ns fast, both modes, routed | r38, clock-report-routed |
| Core high and low phase | >= 3.2 ns | sinks at least 3.205 ns; mux output 3.2044 ns high at xgs slow, test mux output 3.2144 ns; 3.215 ns in the mode-change simulation | r38, clock-report-routed, check-phase |
| SRAM clock against its capture flip-flops | 0 to 0.3 ns before (plan) | 0.057 to 0.249 ns before at the slow corner, 0.054 to 0.118 ns at the fast corner, all 14 | r38, clock-report-routed |
| Port budgets, skew at the port registers | sign-off clock check | pass; port skew 0.549 ns | r38 |
| Starting utilization | 62% | 62.21% of the L core on the frozen 2,600 um box | r38, check-floorplan |
| Static IR drop | <= 3% per rail | 0.098% (1.18 mV) | r38 |
| Router violations and antennas | none | 0 and 0 | r38 |
| DRC and LVS | none | both clean with the kit's main deck, its recommended rules (TM2.bR among them) enabled, 590 rules; the full rule deck with the maximal rule set, 862 rules, 0 violations in `make drc-full-deck` | r38 |
| Equivalence with the RTL | proved | rtl 7 of 7, equiv 6 of 6; all 20,735 register bits of the final netlist paired by name | r38 |
| Upstream throughput | >= 9,953.28 Mb/s | 56,777 Mb/s in the workload run | r38 bench |
| Start latency | <= 9 core cycles | 7 | r38 bench |
| One decision a cycle on one queue | 1.0 | 1.000 alone; 0.697 with an enqueue every 4 cycles to another queue and 0.876 over back-to-back allocations, as the interface states | r38 bench |
| Mutants caught | 26 of 30, 14 of 20 in control logic | 86.7% and 75% | r38 |
| Cells | about 101,000 | 133,694 after synthesis (32% over, NUM_SLOTS = 2, the smallest the plan accepts) | r38; r26 |
| Power, workload run, xgs | (figure only) | 202.3 mW, 85.5 mW of it in the clock network | r38 |
| Sign-off in four modes at slow and fast corners | SIGNOFF PASS | SIGNOFF PASS with `--release` | r38 |

## What is closed and open

Closed in 1.0.1: the hand-off timing's causes were found and fixed where they lay (run r34): the flow and the hand-off took their routed wires from the router's own extractor, which reads up to 17% more capacitance on single nets than sign-off's, and the final stage used a tenth of the LEF's cut resistance; both now use OpenRCX on the DEF with the LEF's cuts, at maximum and minimum RC as sign-off does, and a timing ECO stage repairs setup and hold on those wires. The read-back now fails on any negative slack (seen on the 1.0 views). Every pin lies on the outline, the notch held by obstructions a spacing back from its edges (the checks failed on the 1.0 layout and abstract). Capture is constrained, signed off and handed off, and the integration notes say how it is clocked and what a pattern generator must mask. The routed clock report's two misses of r35 (the PON mux output's high phase and the next-pointer SRAMs clocked after their capture flip-flops) are closed by the final stage (run r37), and `make signoff` passes. The kit's full rule deck ran once on the release layout (`make drc-full-deck`, 862 rules, 0 violations; the SRAM macros' insides and density are not checked).

Open:

- With the kit's cell Liberty (libs.ref revision 0.1.4, cells 3 to 7% slower than the revision 0.1.3 that the sign-off command reads) xgs slow setup misses by 0.385 ns on the linked list's SRAM address paths (from `u_linked_list.chase_bank_q[0]` to the bank 2 next-pointer SRAM); the read-back lists it as open. Its best figure was -0.238 ns on the r35 layout; the final stage's earlier SRAM clocks for the routed clock report cost the rest (run r37). The ECO, a higher repair price and moving the SRAM clocks did not close it (runs r34, r35, r37); the address logic would have to change.
- The worst setup path at sign-off (+0.041 ns) is a register-port to core crossing padded with about 3.5 ns of hold delay for the test modes, most of which capture does not need.
- No whole sign-off run with `--record` was made on the 1.0.1 layout: runs/signoff.csv holds run r35's figures, and the release run's record check found all 69 of r38's main figures within its bounds of them.
- One decision a cycle on one queue drops to 0.697 under an enqueue every 4 cycles to another queue (review case T4); the two-frees fix has not been done. A load beside a stream queue with all descriptors in one bank is not measured (T7). The rtl check rests 27 of its 65,144 compare points on random simulation. The 2-T-CONT ownership model does not finish.
- Cells: 133,694 against about 101,000.

This block is one flat level, so there is no hierarchy to time flat. The design review table is in `doc/design_review.rst`.

## RTL freeze

The RTL was frozen at commit fee0715 (the single-queue stream, r18). After it an RTL change needs a reason from a report, a review or a failing test, named in its commit message and in runs/. One change has been made since: review case T5, a pop that finds every bank empty waits for a queued free instead of dropping (commit dc142ec, run r24). The outline was frozen with the RTL, as a 2,600 um box.

## Using the repository

The test command is `make ci`, which CI calls through `.ci/run` with build/ linked to a new empty folder under /var/cache. It runs the lock, design, testbench, mutant and coverage checks of the sign-off command, synthesis, the register-name pairing, the equivalence proof of the netlist, placement, the early sign-off check, the floorplan check, routing, the flow gate, the final stage with its changes on the routed database and the timing ECO, and the routed clock report, and ends with one line `N passed, M failed`.

Other targets: `make model` (protocol models, outside CI), `make checks` (own simulations: model self-test, four-state reset, random start, clock phases, bound checks, scan shift), `make check-names` (the netlist's flip-flops paired with the RTL's registers by name), `make eq` and `make eq-final` (the synthesized and the final netlist proved equal to the RTL), `make size-report` (cells and flip-flops by unit), `make synth`, `make place`, `make cts`, `make route`, `make bench` (testbench runs as sign-off runs them), `make final` (GDS merged with the SRAM and cell layouts), `make clock-report` and `make clock-report-routed` (core insertion, skew and phases on the tree and on the routed layout), `make check-top-metal`, `make layout-image-routed`, `make handoff` (abstract, Liberty for each rate mode and corner and for shift and capture, netlist, SPEF and SDC, each constraint file read back with both cell Liberty revisions), `make drc-full-deck` (the kit's full rule deck, recommended rules included, on the final GDS), and `make signoff`, which builds the level to GDS, runs the sign-off command and then every own check, and fails if any fails (`make signoff SIGNOFF_FLAGS="-j 8 --record"` also writes runs/signoff.csv, and `SIGNOFF_FLAGS="-j 8 --release"` applies the release bars). Results go to `build/`, which may be a link to a folder under /var/cache. A stage is redone when the content of its inputs changes.

The project needs the installed sign-off command `signoff`, which judges every check and compares the locked limits in `signoff/chapala_tm.limits.toml`, and the synthesis, place-and-route, simulation and equivalence tools described in [tools/README.rst](tools/README.rst), with the IHP SG13G2 kit under `$PDK_ROOT` and OpenROAD's flow platform under `$FLOW_HOME`.

## Documents

- `doc/release.rst`: releases 1.0.1 and 1.0, their figures, what was and was not run, and how to rebuild
- `doc/specification.rst`: the plan, with floorplan, clocking and the derived sizes and margins
- `doc/interface.rst`: ports, registers and behaviour, to verify from
- `doc/design_review.rst`: review findings and the run that covers each
- `doc/integration.rst` and `doc/clock_mux.rst`: notes for chip integration
- `doc/verification.rst`: the test plan and results
- `doc/protocol_models.rst`, `doc/units_engine.rst`, `doc/units_periphery.rst`, `doc/unit_interfaces.rst`: design detail
