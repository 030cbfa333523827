# Chapala-TM

**Release 1.3 has no whole sign-off yet. Its RTL is release 1.2's with three repairs of release 1.3's first layout (r55: one-bank streams slowed by waiting prefetches, the address paths that their terms lengthened, a class change that did not reach a queue picked in every cycle) and one of this layout (loads behind a one-bank stream that were not the next to start waited for the stream's end, bench run load_behind_stream). Its layout is run r61: run r57 laid the repaired RTL out from synthesis, and r61 ran the final stage and the timing ECO again on r57's routed database with the final stage's insertion repair, since r57's core clock insertion (3.014 ns xgs, 3.034 ns gpon at the slow corner) missed the routed clock report's 3.0 ns. The sign-off command's layout checks (size, placement, routing, power, slack, constrained, exceptions) passed on r57 and the bench checks on the RTL, but neither `make signoff` nor a release run was made on r57 or r61, and so DRC, LVS, IR drop, equivalence, mutants and coverage were not run by the sign-off command on this layout. The last layout with a whole sign-off and a release run is release 1.2's, run r51 (commit 81d9b78), whose RTL is not the one at the head.** Figures below come from runs r57 to r61 on commits b2930b1 to the head unless a row names another run. What each release contains, what was run and what was not are in [doc/release.rst](doc/release.rst).

Chapala-TM is the upstream traffic manager of a dual-mode GPON and XGS-PON ONU. It takes packet descriptors from the switch, classifies them into 256 queues (eight classes for each of 32 T-CONTs), keeps them in linked lists in SRAM, and turns each bandwidth-map allocation into XGEM (or GEM) fragment commands for the MAC's transmit DMA, by strict priority across classes and deficit round robin within a class. It is one flat level, `chapala_tm`, in IHP SG13G2 at 155.52 MHz with 14 SRAM macros, on an L-shaped outline whose north-east quarter is left to the PON PHY and the MAC.

![Routed chapala_tm, layout of run r57: the L outline with the FIFO pair in the north arm, queue table, statistics, deficit and quantum memories in the south-west square, the four descriptor and next-pointer banks in the east arm, the TopMetal1 supply straps over the whole L, the notch shaded where its routing obstructions lie, and the pins on the west, south and notch edges; signal wires are not drawn](doc/images/chapala_tm_routed.png)

The picture is written by `make layout-image-routed` (scripts/layout_image.tcl) from the r57 layout's DEF. Runs are recorded in [runs/](runs/README.rst): r51 is the layout of release 1.2, r54 and r56 the loads at a hand-over that the start latency conditions name, r55 release 1.3's first layout and its three repairs, r57 this layout with its repair, record and hand-off, r60 its CI dry run, r61 the insertion repair, and r45 the mutant survivors of the 1.1 draw.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, every mode and corner | slack >= 0 | +0.085 ns worst by the sign-off command on layout r57 (its slack check, 90 of 90 items); with the kit's cell Liberty +0.073 ns at xgs slow in the hand-off read-back with the Liberty that sign-off reads | r59 record (r57) |
| Hold, 50 ps uncertainty | slack >= 0 | +0.106 ns worst by the sign-off command | r59 record (r57) |
| Hand-off views time clean | every read-back >= 0 | 15 of 16 read-backs pass; with the kit's cell Liberty (revision 0.1.4) xgs slow setup reads **-0.191 ns (miss, listed as open)**, from the ingress FIFO's SRAM read port into `u_ingress_fifo.capture_q`; gpon slow with that Liberty +0.290 ns (met again; -0.020 ns on r55) | r57, make handoff HANDOFF_RUN=r57 |
| Flow's own slack at the delivered database | listed misses hold their figures | timing ECO, kit Liberty, maximum RC: xgs slow setup **-0.191 ns** and route stage xgs slow -0.125 ns, both listed in signoff/pending; every other mode and corner and all hold met | r57, flow gate |
| Every pin on the outline | all pins | 399 of 399 signal pins touch the outline and are reachable on their layer (abstract check of make handoff) | r57, make handoff |
| Core clock insertion through the mux | <= 3.0 ns, both rate modes | 2.918 ns (xgs), 2.938 ns (gpon) slow; 1.620 and 1.637 ns fast; routed, nominal RC (r57 before the final stage's insertion repair: 3.014 and 3.034 ns, miss) | r61, clock-report-routed |
| Core clock skew | <= 0.6 ns | 0.359 ns slow, 0.342 ns fast, both modes, routed | r61, clock-report-routed |
| Core high and low phase | >= 3.2 ns | sinks at least 3.204 ns; mux output 3.2051 ns high at xgs slow, test mux output 3.2134 ns | r61, clock-report-routed |
| SRAM clock against its capture flip-flops | 0 to 0.3 ns before (plan) | 0.091 to 0.145 ns before at the slow corner, at least 0.033 ns at the fast corner, all 14 | r61, clock-report-routed |
| Starting utilization | 62% | 62.19% of the L core on the frozen 2,600 um box | r60, check-floorplan |
| Static IR drop | <= 3% per rail | not run on this layout (0.084% on release 1.2's r51) | not run |
| Router violations and antennas | none | 0 and 0 after routing, the final stage and the ECO; the sign-off command's routing check passed on r57 | r57, r59 |
| DRC and LVS | none | **not run on this layout** (clean on release 1.2's r51) | not run |
| Equivalence with the RTL | proved | the synthesized and the final netlist proved equal to the RTL by the project's own proofs (make eq, make eq-final) and the name check passed in CI dry run r60; the sign-off command's rtl and equiv checks were not run on this layout | r60 |
| Upstream throughput | >= 9,953.28 Mb/s | 57,573 Mb/s in the workload run; **9,896.6 Mb/s (miss, listed as open)** from sixteen queues whose descriptors each lie in one bank, at 1- to 8-byte packets in back-to-back allocations of 1,920 bytes (36,405 Mb/s at 64 bytes) | r58 bench record |
| Start latency | <= 9 core cycles | 7 in the workload run; 7 in every case of load_behind_stream (12 cases a seed, Y3 behind three at 12 cycles on release 1.3's first RTL), claim_load (104 cases) and load_one_bank (T7, 36 cases), all in the sign-off runs; 6 to 9 in load_spacing | r58 bench record |
| One decision per cycle (requirement 1) | 1.0 | 1.000 alone; **under enqueue load at least 0.59 (miss, listed as open)**: every enqueue costs decisions, to any queue of any T-CONT, the running queue included; 0.51 for a queue whose descriptors lie in one bank; 0.876 over back-to-back allocations | r50 bench |
| Full ingress FIFO queued | <= 6,144 core cycles after the switch goes idle | 256 descriptors queued in 3,538 to 3,751 cycles with 2 to 16 allocations kept accepted and strobed 0 to 64 cycles after acceptance (directed runs); at most 15 cycles a descriptor by design; the bench case enqueue_share passes | r40 bench |
| Mutants caught | 26 of 30, 14 of 20 in control logic | not run by the sign-off command on this RTL (86.7% and 75% on release 1.2) | not run |
| Cells | about 101,000 | 133,567 after synthesis (32% over, NUM_SLOTS = 2, the smallest the plan accepts); 133,553 in the sign-off size check | r57, r59 record |
| Power, workload run, xgs | (figure only) | 203.1 mW at the typical corner | r59 record (r57) |
| Sign-off in four modes at slow and fast corners | SIGNOFF PASS | **not signed off**: 10 of the command's checks passed in two --only runs (lock, design, bench; size, placement, routing, power, slack, constrained, exceptions), no whole run was made | r58, r59 |

The bench figures come from the sign-off bench on commit 4d4c70d (run r58), whose RTL is the head's.

## What is closed and open

Closed by release 1.3's RTL, each with a bench run that fails on the RTL before its repair and passes now (runs r55 and r57): the one-bank line rates at 2 and 10 context slots (one_bank_lines, check-slots), a class change that reached a queue picked in every cycle only at the end of its run (class_change), and a load behind a one-bank stream whose allocation was not the next to start (load_behind_stream, Y3 at 12 cycles before, 7 now). The gpon slow read-back with the kit's cell Liberty is met again (+0.290 ns). The interface specification names the beginning of another load in the start latency condition at a hand-over of the same T-CONT (run r56). Earlier closures are described in doc/release.rst. No ECO or metal-change script became unused: every stage of flow/ runs in this layout.

Open:

- Release 1.3 is not signed off: no `make signoff` and no release run was made on its layout, so the sign-off command's DRC, LVS, IR drop, equivalence (rtl, equiv), mutant, coverage, clock, electrical and gate-level checks have not judged it, and runs/signoff.csv holds the figures of two --only runs (r58, r59). The layout checks of r59 were made on r57, before the final stage's insertion repair of r61. The full rule deck was not run either.
- Core clock insertion: on r57 the routed clock report missed at the slow corner (3.014 ns xgs, 3.034 ns gpon, limit 3.0 ns), because the east group of the tree came about 0.25 ns after the bulk of the sinks on the routed wires. The final stage now resizes the inverters above the latest sinks and can take out a balance pair above them (run r61). On r61 the routed clock report passes (2.918 and 2.938 ns), the ECO reads the same -0.191 ns, and the final netlist is proved equal to the RTL (make eq-final); the other CI steps were last run in r60 on r57, and a build of the head from an empty folder with this change was not run.
- With the kit's cell Liberty (libs.ref revision 0.1.4, cells 3 to 7% slower than the revision 0.1.3 that the sign-off command reads) xgs slow setup misses by 0.191 ns, from the ingress FIFO's SRAM read port into its capture registers, whose SRAM clock leads them by 0.14 ns at the slow corner (0.045 ns on r55, in other paths). The new synthesis of the repaired RTL placed and clocked these paths differently. A final-stage trial that moved SRAM clock pins for their read paths gained 0.05 ns on its estimates but read -0.208 ns after the ECO, and was not kept (run r61). The hand-off read-back lists it as open, and the flow gate holds the ECO's -0.191 ns and the route stage's -0.125 ns.
- A load queued behind another (its allocation accepted while another load was under way) still waits for a one-bank stream unless its allocation is the next to start; the interface specification states it in Allocations. No bench case drives it, and it rests on reading the RTL.
- One decision per cycle (requirement 1) holds only without enqueues: every enqueue costs decisions, to any queue of any T-CONT, the running queue included. With one 64-byte descriptor offered every 4 to 8 cycles a run of 64-byte packets makes at least 0.59 decisions a cycle (the interface specification, section Throughput, gives the table). The bench's own bound for one descriptor every 8 cycles to a lower class (0.68) is above the specification's 0.67, so that run could fail at a phase that the sign-off seed does not reach.
- A queue whose descriptors all lie in one bank gets 0.51 decisions a cycle, and sixteen such queues at 1- to 8-byte packets send 9,896.6 Mb/s, 0.6% under the XGS-PON line rate of 9,953.28 Mb/s (bench run one_bank_lines). The workload run and every other case measured exceed the line rate.
- Eight mutants survived the bench on release 1.2 (run r45 traced them to the ports), and mutant 107 survives when its proof does not finish in time; the mutant and coverage checks were not run on this RTL.
- The 2-T-CONT ownership model does not finish; the ownership (413,424 states) and linked-list (1,179,936 states) models pass, and neither models the slot prefetch or its urgency.
- Cells: 133,567 against about 101,000.

This block is one flat level, so there is no hierarchy to time flat. The design review table is in `doc/design_review.rst`.

## RTL freeze

The RTL was frozen at commit fee0715 (the single-queue stream, r18). After it an RTL change needs a reason from a report, a review or a failing test, named in its commit message and in runs/. Six sets of changes have been made since: review case T5, a pop that finds every bank empty waits for a queued free instead of dropping (commit dc142ec, run r24), the six repairs of run r40 (commits fba3b7c, 451d0c8, caa54c9, 2077002, f153a3e and 24e7e5d, each named for the bench case that failed before it), the return record without its unread quantum field, for the failing register name check (commit abb6340, run r48), the two start latency repairs for the bench cases claim_load and load_one_bank (commits b09d5cc, 6ffe381 and 524b9b0, run r50; the last for the first layout attempt's setup miss), the three repairs of release 1.3 for one_bank_lines, check-slots and class_change (commits eebbb0a and 91bf676, run r55), and the urgent prefetches of a load that began at its acceptance, for load_behind_stream (commit feda924, run r57). The outline was frozen with the RTL, as a 2,600 um box.

## Using the repository

The test command is `make ci`, which CI calls through `.ci/run` with build/ linked to a new empty folder under /var/cache. It runs the lock, design, testbench, mutant and coverage checks of the sign-off command, synthesis, the register-name pairing, the equivalence proof of the netlist, placement, the early sign-off check, the floorplan check, routing, the final stage with its changes on the routed database and the timing ECO, the flow gate on the route stage's and the ECO's slack, the routed clock report and the final netlist's equivalence proof, and ends with one line `N passed, M failed`.

Other targets: `make model` (protocol models, outside CI), `make checks` (own simulations: model self-test, four-state reset, random start, clock phases, bound checks, the one-bank rates with 10 context slots, scan shift), `make check-names` (the netlist's flip-flops paired with the RTL's registers by name), `make eq` and `make eq-final` (the synthesized and the final netlist proved equal to the RTL), `make size-report` (cells and flip-flops by unit), `make synth`, `make place`, `make cts`, `make route`, `make bench` (testbench runs as sign-off runs them), `make final` (GDS merged with the SRAM and cell layouts), `make clock-report` and `make clock-report-routed` (core insertion, skew and phases on the tree and on the routed layout), `make check-top-metal`, `make layout-image-routed`, `make handoff` (abstract, Liberty for each rate mode and corner and for shift and capture, netlist, SPEF and SDC, each constraint file read back with both cell Liberty revisions), `make drc-full-deck` (the kit's full rule deck, recommended rules included, on the final GDS), and `make signoff`, which builds the level to GDS, runs the sign-off command and then every own check, and fails if any fails (`make signoff SIGNOFF_FLAGS="-j 8 --record"` also writes runs/signoff.csv, and `SIGNOFF_FLAGS="-j 8 --release"` applies the release bars). Results go to `build/`, which may be a link to a folder under /var/cache. A stage is redone when the content of its inputs changes.

The project needs the installed sign-off command `signoff`, which judges every check and compares the locked limits in `signoff/chapala_tm.limits.toml`, and the synthesis, place-and-route, simulation and equivalence tools described in [tools/README.rst](tools/README.rst), with the IHP SG13G2 kit under `$PDK_ROOT` and OpenROAD's flow platform under `$FLOW_HOME`.

## Documents

- `doc/release.rst`: releases 1.3 (not signed off), 1.2, 1.1, 1.0.1 and 1.0, their figures, what was and was not run, and how to rebuild
- `doc/specification.rst`: the plan, with floorplan, clocking and the derived sizes and margins
- `doc/interface.rst`: ports, registers and behaviour, to verify from
- `doc/design_review.rst`: review findings and the run that covers each
- `doc/integration.rst` and `doc/clock_mux.rst`: notes for chip integration
- `doc/verification.rst`: the test plan and results
- `doc/protocol_models.rst`, `doc/units_engine.rst`, `doc/units_periphery.rst`, `doc/unit_interfaces.rst`: design detail
