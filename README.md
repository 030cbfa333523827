# Chapala-TM

**The head of main is the layout of run r40: release 1.0.1's RTL with six defects repaired (a tail drop far below the threshold, a strobe with no allocation left that started a later allocation, an enqueue stage starved by close allocations, an enqueue at a queue's last decision, a GPON head passed over after a 4,095-byte part, a QUANTUM write that never took effect while its T-CONT stayed loaded), laid out again from synthesis. Its figures come from commit 97a6241, built by `make final` and signed off with `make signoff SIGNOFF_FLAGS="-j 8 --record"` in the same build folder: `SIGNOFF PASS chapala_tm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record`. Every own check of `make signoff` passed except check-names-final (17 unread register bits, listed below), so `make signoff` itself ends in FAIL. Commit 97a6241's GDS merge rule took its content stamp for the DEF and failed; that run's GDS was merged by hand with the command of the corrected rule (commit 9de262c). The layout repeats the first r40 build byte for byte up to the final DEF. The later commits add four bench runs, whose figures `--only lock,design,bench --record` added to runs/signoff.csv, the corrected interface specification and documents; the corrected GDS rule and the changed bench list make the flow run again from synthesis at the next build, which is expected to give the same layout and has not been run. No release run from a clean checkout (`--release`) has been made on this layout, so it is not a release. Release 1.0.1 is commit 4e8b0c1 (run r38), and what it contains is in [doc/release.rst](doc/release.rst).**

Chapala-TM is the upstream traffic manager of a dual-mode GPON and XGS-PON ONU. It takes packet descriptors from the switch, classifies them into 256 queues (eight classes for each of 32 T-CONTs), keeps them in linked lists in SRAM, and turns each bandwidth-map allocation into XGEM (or GEM) fragment commands for the MAC's transmit DMA, by strict priority across classes and deficit round robin within a class. It is one flat level, `chapala_tm`, in IHP SG13G2 at 155.52 MHz with 14 SRAM macros, on an L-shaped outline whose north-east quarter is left to the PON PHY and the MAC.

![Routed chapala_tm, layout of run r40: the L outline with the FIFO pair in the north arm, queue table, statistics, deficit and quantum memories in the south-west square, the four descriptor and next-pointer banks in the east arm, the TopMetal1 supply straps over the whole L, the notch shaded where its routing obstructions lie, and the pins on the west, south and notch edges; signal wires are not drawn](doc/images/chapala_tm_routed.png)

The picture is written by `make layout-image-routed` (scripts/layout_image.tcl) from the r40 layout's DEF, as the own check of `make signoff` wrote it. The figures below come from run r40 on commit 97a6241 unless the table names another run. Runs are recorded in [runs/](runs/README.rst): r34 traces why the release 1.0 hand-off views read back negative, r35 records the first layout of 1.0.1, r37 the final stage's changes for the routed clock report, r38 the release run of 1.0.1, r40 the six RTL repairs, the throughput measurements and the new layout, and r41 the bench runs behind the interface specification's corrections. CI dry run r42 on commit 97a6241, from a clean clone, passed 10 of its 12 steps (below).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, every mode and corner | slack >= 0 | +0.143 ns worst (xgs slow, from `u_linked_list.chase_wait_q[3]` to the bank 1 next-pointer SRAM address) by the sign-off command; gpon +0.697 ns; shift and capture +2.548 ns | r40 |
| Hold, 50 ps uncertainty | slack >= 0 | +0.105 ns worst (fast, every mode) by the sign-off command | r40 |
| Hand-off views time clean | every read-back >= 0 | 15 of 16 read-backs pass; with the kit's cell Liberty (revision 0.1.4) xgs slow setup reads **-0.258 ns (miss, listed as open)**; with the one that sign-off reads (0.1.3) +0.143 ns setup and +0.105 ns hold worst | r40, make handoff |
| Flow's own slack at the delivered database | listed misses hold their figures | timing ECO, kit Liberty, maximum RC: xgs slow setup -0.276 ns (listed in signoff/pending); every other mode and corner and all hold met; route stage met everywhere (+0.114 ns) | r40, flow gate |
| Every pin on the outline | all pins | 399 of 399 signal pins touch the outline and are reachable; floorplan check pin_sides and notch pass | r40 |
| Core clock insertion through the mux | <= 3.0 ns, both rate modes | 2.809 ns (xgs), 2.841 ns (gpon) slow; 1.495 and 1.518 ns fast; routed, nominal RC | r40, clock-report-routed |
| Core clock skew | <= 0.6 ns | 0.314 ns slow, 0.253 ns fast, both modes, routed | r40, clock-report-routed |
| Core high and low phase | >= 3.2 ns | sinks at least 3.203 ns; mux output 3.2060 ns high at xgs slow, test mux output 3.2144 ns; 3.215 ns in the mode-change simulation | r40, clock-report-routed, check-phase |
| SRAM clock against its capture flip-flops | 0 to 0.3 ns before (plan) | 0.075 to 0.165 ns before at the slow corner, 0.022 to 0.080 ns at the fast corner, all 14 | r40, clock-report-routed |
| Port budgets, skew at the port registers | sign-off clock check | pass; port skew 0.099 ns (clk_xgs), 0.011 ns (sw_clk) and 0.006 ns (reg_clk) at the slow corner | r40 |
| Starting utilization | 62% | 62.21% of the L core on the frozen 2,600 um box | r40, check-floorplan |
| Static IR drop | <= 3% per rail | 0.085% (1.03 mV) on VDD, 0.078% on VSS | r40 |
| Router violations and antennas | none | 0 and 0 | r40 |
| DRC and LVS | none | both clean with the kit's main deck (590 rules; the SRAM macros' insides and density are not checked); LVS 14 of 14 items. The full rule deck was not run on this layout | r40 |
| Equivalence with the RTL | proved | rtl 7 of 7 (26 of 65,054 compare points rest on 20,000 random cycles, 0 differences in 64 runs), equiv 6 of 6; **the own name check fails**: 17 RTL register bits have no flip-flop of their name (listed as open) | r40 |
| Upstream throughput | >= 9,953.28 Mb/s | 57,067 Mb/s in the workload run; **9,897 Mb/s (miss, listed as open)** from sixteen queues whose descriptors each lie in one bank, at 1- to 8-byte packets in back-to-back allocations of 1,920 bytes | r40 bench |
| Start latency | <= 9 core cycles | 7 | r40 bench |
| One decision per cycle (requirement 1) | 1.0 | 1.000 alone; **under enqueue load 0.59 to 0.76 (miss, listed as open)**: every enqueue costs decisions, to any queue of any T-CONT, the running queue included; 0.51 for a queue whose descriptors lie in one bank; 0.876 over back-to-back allocations | r40 bench |
| Full ingress FIFO queued | <= 6,144 core cycles after the switch goes idle | 256 descriptors queued in 3,538 to 3,751 cycles with 2 to 16 allocations kept accepted and strobed 0 to 64 cycles after acceptance (directed runs); at most 15 cycles a descriptor by design; the bench case enqueue_share passes | r40 bench |
| Mutants caught | 26 of 30, 14 of 20 in control logic | 86.7% (26 of 30) and 80% (16 of 20); four survivors in each draw (listed as open) | r40 |
| Cells | about 101,000 | 133,578 after synthesis (32% over, NUM_SLOTS = 2, the smallest the plan accepts) | r40; r26 |
| Power, workload run, xgs | (figure only) | 203.2 mW (internal 138.3, switching 64.8, leakage 0.04 mW) | r40 |
| Sign-off in four modes at slow and fast corners | SIGNOFF PASS | SIGNOFF PASS, whole run with `--record`; not yet with `--release` | r40 |

## What is closed and open

Closed on this layout: six RTL defects against the interface specification, each with a bench case that failed on the 1.0.1 RTL and passes now (run r40): the tail-drop count now sees dequeues (drop_count_dequeue), a strobe with no accepted allocation left is refused and counted wherever the allocations wait (strobe_surplus), the enqueue stage gets a turn at the queue table's port after every load and write-back (enqueue_share), an enqueue at a queue's last decision keeps the queue backlogged and clears its deficit only when it empties (enqueue_at_last_pick), a GPON head behind a 4,095-byte part waits for its own flags (gpon_part_rest), and a successor claim reads the quanta, so a QUANTUM write reaches every allocation accepted after its acknowledge (quantum_held). CI's flow gate reads every mode and corner's setup and hold of the route stage and of the timing ECO, which writes the delivered database, against rows with figures in signoff/pending, and fails on an unlisted miss, on a listed figure more than 0.010 ns worse than its row, on a listed figure now met, and on a missing or unreadable line; its self-test of 16 cases runs first in the same CI step. The interface specification now states when an allocation ends while cmd_ready is low (the block decides up to 6 commands ahead of the port), the enqueue rate for one queue and for several (5 core cycles in the table, 4 loaded), when no other load is under way, and the register port around a core reset, each with a bench run that asserts it (run r41). Earlier closures (hand-off timing, pins on the outline, capture, the routed clock report, the full rule deck on the 1.0.1 layout) are described in doc/release.rst.

Open:

- One decision per cycle (requirement 1) holds only without enqueues: every enqueue costs decisions, to any queue of any T-CONT, the running queue included. With one 64-byte descriptor offered every 4 to 8 cycles a run of 64-byte packets makes 0.59 to 0.76 decisions a cycle (the interface specification, section Throughput, gives the table). Two frees a cycle, which would recover part of it, have not been tried.
- A queue whose descriptors all lie in one bank gets 0.51 decisions a cycle, and sixteen such queues at 1- to 8-byte packets send 9,897 Mb/s, 0.6% under the XGS-PON line rate of 9,953.28 Mb/s (run r40, bench run one_bank_lines). The workload run and every other case measured exceed the line rate.
- With the kit's cell Liberty (libs.ref revision 0.1.4, cells 3 to 7% slower than the revision 0.1.3 that the sign-off command reads) xgs slow setup misses by 0.258 ns on the linked list's paths into the bank 0 and bank 1 next-pointer SRAM addresses (from `u_linked_list.chase_wait_q[0]`); the hand-off read-back lists it as open, and the flow gate holds the ECO's -0.276 ns. The final stage clocks those SRAMs early so that they lead their capture registers, and that lead comes off their address paths; the address logic would have to change.
- The own name check (check-names-final, and CI's names step) fails: 17 bits of the return record, its quantum field (bits 96 to 112), have no flip-flop in the netlist. The quantum repair made the slot contexts keep their own quantum, so no logic reads those bits any more and synthesis removes their flip-flops; the equivalence proof pairs every other register and finds no difference. The field has to leave the return record in the RTL, which needs a new layout.
- Eight mutants survive the bench (four in each draw, both bars met): registers that are never reset in the statistics unit (buffer_valid_q) and the classifier (compare_valid_q), a statistics SRAM clock inverted, a descriptor SRAM enable stuck at 1, and in control logic three conditions of the queue table (config_unmapped_q, decide_release, the modify stage's enable) and one bit of the linked list's initialization counter. Run r45 traced all eight to the ports: none changes what a port shows, so no test can catch them (the verification document, section Mutants).
- No release run from a clean checkout with `--release` has been made on this layout. CI dry run r42 on a clean clone of commit 97a6241 passed 10 of 12 steps: names failed (the item above), and final failed on that commit's GDS merge rule, which commit 9de262c corrects; the corrected rule was run by hand and on a copy of the DEF. CI dry run r43 on commit 782462d was stopped at the session's end in its final stage, after function (the bench with the four new runs, mutants, coverage), synth, equivalence, place, floorplan_check, early and route had passed (routed DEF equal to r40's) and names had failed; the corrected GDS rule has not yet run in CI.
- Review case T7 (a load beside a stream queue with all descriptors in one bank) is not measured. The rtl check rests 26 of its 65,054 compare points on random simulation. The 2-T-CONT ownership model does not finish. The bench case enqueue_share fails on the 1.0.1 RTL by only 5 of 250 descriptors, so a weaker enqueue share could pass it.
- Cells: 133,578 against about 101,000.

This block is one flat level, so there is no hierarchy to time flat. The design review table is in `doc/design_review.rst`.

## RTL freeze

The RTL was frozen at commit fee0715 (the single-queue stream, r18). After it an RTL change needs a reason from a report, a review or a failing test, named in its commit message and in runs/. Two sets of changes have been made since: review case T5, a pop that finds every bank empty waits for a queued free instead of dropping (commit dc142ec, run r24), and the six repairs of run r40 (commits fba3b7c, 451d0c8, caa54c9, 2077002, f153a3e and 24e7e5d, each named for the bench case that failed before it). The outline was frozen with the RTL, as a 2,600 um box.

## Using the repository

The test command is `make ci`, which CI calls through `.ci/run` with build/ linked to a new empty folder under /var/cache. It runs the lock, design, testbench, mutant and coverage checks of the sign-off command, synthesis, the register-name pairing, the equivalence proof of the netlist, placement, the early sign-off check, the floorplan check, routing, the final stage with its changes on the routed database and the timing ECO, the flow gate on the route stage's and the ECO's slack, the routed clock report and the final netlist's equivalence proof, and ends with one line `N passed, M failed`.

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
