# Chapala-TM

**Release 1.0 is commit b3d70a9 (run r32, SIGNOFF PASS with the release bars); what it contains is in [doc/release.rst](doc/release.rst). Release 1.0.1 is under way and not released.** Its layout (run r35, built from commit 734d442) passes the sign-off command in four modes, xgs, gpon, shift and the new capture mode, at the slow, typical and fast corners (`SIGNOFF PASS chapala_tm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record`, run with `--record`, which wrote runs/signoff.csv), but `make signoff` ends `signoff: FAIL` because the routed clock report misses two of its own items (below), and one hand-off read-back stays open. The release run of 1.0.1 from a clean checkout has not been made.

Chapala-TM is the upstream traffic manager of a dual-mode GPON and XGS-PON ONU. It takes packet descriptors from the switch, classifies them into 256 queues (eight classes for each of 32 T-CONTs), keeps them in linked lists in SRAM, and turns each bandwidth-map allocation into XGEM (or GEM) fragment commands for the MAC's transmit DMA, by strict priority across classes and deficit round robin within a class. It is one flat level, `chapala_tm`, in IHP SG13G2 at 155.52 MHz with 14 SRAM macros, on an L-shaped outline whose north-east quarter is left to the PON PHY and the MAC.

![Routed chapala_tm, layout of run r35: the L outline with the FIFO pair in the north arm, queue table, statistics, deficit and quantum memories in the south-west square, the four descriptor and next-pointer banks in the east arm, the TopMetal1 supply straps over the whole L, the notch shaded where its routing obstructions lie, and the pins on the west, south and notch edges; signal wires are not drawn](doc/images/chapala_tm_routed.png)

The picture is written by `make layout-image-routed` (scripts/layout_image.tcl) from the r35 layout's DEF. The figures below come from run r35 on commit 734d442 unless the table names another run; the commits after it change documents, run records, the flow gate's list and the hand-off's listed miss. Runs are recorded in [runs/](runs/README.rst); r34 traces why the release 1.0 hand-off views read back negative, r35 records this layout. CI dry run r36 on a clean clone of commit 969c8cb, with an empty build folder, passed its first nine steps (function, synthesis, names, equivalence, placement, floorplan check, early check, routing, flow gate) and rebuilt the routed DEF byte for byte as r35's (SHA-256 deba5db0e02cc86c), with the route stage's repair now called through tools/; its last three steps (final stage with the timing ECO, routed clock report, final equivalence) were still running when the session ended and have no result. The routed clock report would fail as in r35.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, every mode and corner | slack >= 0 | +0.057 ns worst (xgs and gpon, slow) by the sign-off command; shift and capture +0.799 ns | r35 |
| Hold, 50 ps uncertainty | slack >= 0 | +0.108 ns worst (fast, every mode) by the sign-off command | r35 |
| Hand-off views time clean | every read-back >= 0 | 15 of 16 read-backs pass; with the kit's cell Liberty (revision 0.1.4) xgs slow setup reads -0.238 ns, listed as open; with the one that sign-off reads (0.1.3) +0.057 ns | r35, make handoff |
| Every pin on the outline | all pins | 399 of 399 signal pins touch the outline and are reachable; floorplan check pin_sides and notch pass | r35 |
| Core clock insertion through the mux | <= 3.0 ns, both rate modes | 2.881 ns (xgs), 2.885 ns (gpon) slow; 1.616 and 1.615 ns fast; routed, nominal RC | r35, clock-report-routed |
| Core clock skew | <= 0.6 ns | 0.433 ns slow, 0.326 ns fast, both modes, routed | r35, clock-report-routed |
| Core high and low phase | >= 3.2 ns | sinks at least 3.205 ns (xgs fast) and 3.206 ns (slow); test mux output 3.2103 ns; **mux output 3.1992 ns high at xgs slow (miss)**; 3.215 ns in the mode-change simulation | r35, clock-report-routed, check-phase |
| SRAM clock against its capture flip-flops | 0 to 0.3 ns before (plan) | **the four next-pointer SRAMs 0.020 to 0.060 ns after at the fast corner (miss)**; the other ten within the plan | r35, clock-report-routed |
| Port budgets, skew at the port registers | sign-off clock check | pass; port skew 0.549 ns | r35 |
| Starting utilization | 62% | 62.21% of the L core on the frozen 2,600 um box | r35, check-floorplan |
| Static IR drop | <= 3% per rail | 0.098% (1.18 mV) | r35 |
| Router violations and antennas | none | 0 and 0 | r35 |
| DRC and LVS | none | both clean with the kit's main rules; the full rule deck (recommended rules) has no result yet | r35 |
| Equivalence with the RTL | proved | rtl 7 of 7, equiv 6 of 6; all 20,735 register bits of the final netlist paired by name | r35 |
| Upstream throughput | >= 9,953.28 Mb/s | 56,777 Mb/s in the workload run | r35 bench |
| Start latency | <= 9 core cycles | 7 | r35 bench |
| One decision a cycle on one queue | 1.0 | 1.000 alone; 0.697 with an enqueue every 4 cycles to another queue and 0.876 over back-to-back allocations, as the interface states | r32 bench |
| Mutants caught | 26 of 30, 14 of 20 in control logic | 86.7% and 75% | r35 |
| Cells | about 101,000 | 133,708 after synthesis (32% over, NUM_SLOTS = 2, the smallest the plan accepts) | r35; r26 |
| Power, workload run, xgs | (figure only) | 202.4 mW, 85.6 mW of it in the clock network | r35 |
| Sign-off in four modes at slow and fast corners | SIGNOFF PASS | SIGNOFF PASS (with `--record`; the `--release` run of 1.0.1 is not made) | r35 |

## What is closed and open

Closed on r35: the hand-off timing's causes were found and fixed where they lay (run r34): the flow and the hand-off took their routed wires from the router's own extractor, which reads up to 17% more capacitance on single nets than sign-off's, and the final stage used a tenth of the LEF's cut resistance; both now use OpenRCX on the DEF with the LEF's cuts, at maximum and minimum RC as sign-off does, and a timing ECO stage repairs hold on those wires. The read-back now fails on any negative slack (seen on the 1.0 views). Every pin lies on the outline, the notch held by obstructions a spacing back from its edges (the checks failed on the 1.0 layout and abstract). Capture is constrained, signed off, and handed off, and the integration notes say how it is clocked and what a pattern generator must mask.

Open:

- The routed clock report fails on r35: the PON clock mux output's high phase is 3.1992 ns at xgs slow against 3.2 ns, and the four next-pointer SRAMs are clocked up to 0.060 ns after their capture flip-flops, against the plan's 0 to 0.3 ns before. `make signoff` therefore fails. Neither fails the sign-off command's timing.
- With the kit's cell Liberty (libs.ref revision 0.1.4, cells 3 to 7% slower than the revision 0.1.3 that the sign-off command reads) xgs slow setup misses by 0.238 ns on the linked list's SRAM address paths; the read-back lists it as open. The ECO, a higher repair price and moving the SRAM clocks did not close it (runs r34, r35); the address logic would have to change.
- The worst setup path at sign-off (+0.057 ns) is a register-port to core crossing padded with about 3.5 ns of hold delay for the test modes, most of which capture does not need.
- The kit's full rule deck (`make drc-full-deck`, recommended rules such as TM2.bR included) has no result: its runs on the r32 and r35 layouts were stopped for memory beside other runs, and the third, on r35, had run its main rules (front, back, wells) but not finished the recommended rules after 95 minutes when the session ended.
- The release run of 1.0.1 from a clean checkout was not made, and CI dry run r36 did not finish.
- The route stage's call of the router's own routed-timing repair moved behind a procedure in tools/ after run r35 (same command and arguments); CI dry run r36 rebuilt the same routed DEF with it.
- One decision a cycle on one queue drops to 0.697 under an enqueue every 4 cycles to another queue (review case T4); the two-frees fix has not been done. A load beside a stream queue with all descriptors in one bank is not measured (T7). The rtl check rests 27 of its 65,144 compare points on random simulation. The 2-T-CONT ownership model does not finish.
- Cells: 133,708 against about 101,000.

This block is one flat level, so there is no hierarchy to time flat. The design review table is in `doc/design_review.rst`.

## RTL freeze

The RTL was frozen at commit fee0715 (the single-queue stream, r18). After it an RTL change needs a reason from a report, a review or a failing test, named in its commit message and in runs/. One change has been made since: review case T5, a pop that finds every bank empty waits for a queued free instead of dropping (commit dc142ec, run r24). The outline was frozen with the RTL, as a 2,600 um box.

## Using the repository

The test command is `make ci`, which CI calls through `.ci/run` with build/ linked to a new empty folder under /var/cache. It runs the lock, design, testbench, mutant and coverage checks of the sign-off command, synthesis, the register-name pairing, the equivalence proof of the netlist, placement, the early sign-off check, the floorplan check, routing, the flow gate, the final stage with its changes on the routed database and the timing ECO, and the routed clock report, and ends with one line `N passed, M failed`.

Other targets: `make model` (protocol models, outside CI), `make checks` (own simulations: model self-test, four-state reset, random start, clock phases, bound checks, scan shift), `make check-names` (the netlist's flip-flops paired with the RTL's registers by name), `make eq` and `make eq-final` (the synthesized and the final netlist proved equal to the RTL), `make size-report` (cells and flip-flops by unit), `make synth`, `make place`, `make cts`, `make route`, `make bench` (testbench runs as sign-off runs them), `make final` (GDS merged with the SRAM and cell layouts), `make clock-report` and `make clock-report-routed` (core insertion, skew and phases on the tree and on the routed layout), `make check-top-metal`, `make layout-image-routed`, `make handoff` (abstract, Liberty for each rate mode and corner and for shift and capture, netlist, SPEF and SDC, each constraint file read back with both cell Liberty revisions), `make drc-full-deck` (the kit's full rule deck, recommended rules included, on the final GDS), and `make signoff`, which builds the level to GDS, runs the sign-off command and then every own check, and fails if any fails (`make signoff SIGNOFF_FLAGS="-j 8 --record"` also writes runs/signoff.csv, and `SIGNOFF_FLAGS="-j 8 --release"` applies the release bars). Results go to `build/`, which may be a link to a folder under /var/cache. A stage is redone when the content of its inputs changes.

The project needs the installed sign-off command `signoff`, which judges every check and compares the locked limits in `signoff/chapala_tm.limits.toml`, and the synthesis, place-and-route, simulation and equivalence tools described in [tools/README.rst](tools/README.rst), with the IHP SG13G2 kit under `$PDK_ROOT` and OpenROAD's flow platform under `$FLOW_HOME`.

## Documents

- `doc/release.rst`: release 1.0, its figures, what was and was not run, and how to rebuild
- `doc/specification.rst`: the plan, with floorplan, clocking and the derived sizes and margins
- `doc/interface.rst`: ports, registers and behaviour, to verify from
- `doc/design_review.rst`: review findings and the run that covers each
- `doc/integration.rst` and `doc/clock_mux.rst`: notes for chip integration
- `doc/verification.rst`: the test plan and results
- `doc/protocol_models.rst`, `doc/units_engine.rst`, `doc/units_periphery.rst`, `doc/unit_interfaces.rst`: design detail
