# Chapala-TM

**Release 1.2 is the layout of run r51: release 1.1's RTL with the two start latency repairs (a load behind a successor claim, and a load beside a stream whose descriptors lie in one bank, design review case T7), laid out from synthesis. Its release run r52, a clean clone of commit 81d9b78 running `make signoff SIGNOFF_FLAGS="-j 8 --release"`, ended in `SIGNOFF PASS chapala_tm: 30 passed; not applicable: frozen, rebuilt, levels, faults` (record 112 of 112 against runs/signoff.csv), and every own check passed (`signoff: sign-off command and own checks passed`). Its stages came from the build folder of run r51, whose inputs they share; CI dry run r53 built the layout from an empty folder and passed 12 of 12 steps in 84 minutes, with routed and final DEF equal to r51's byte for byte. Its figures come from commit 81d9b78 unless a row names another run. The commits after it change documents and run records only, so a build of the head repeats r51's layout.** What release 1.2 contains, what was run and what was not are in [doc/release.rst](doc/release.rst). Release 1.1 is the layout of run r48 (commit 6619aed).

Chapala-TM is the upstream traffic manager of a dual-mode GPON and XGS-PON ONU. It takes packet descriptors from the switch, classifies them into 256 queues (eight classes for each of 32 T-CONTs), keeps them in linked lists in SRAM, and turns each bandwidth-map allocation into XGEM (or GEM) fragment commands for the MAC's transmit DMA, by strict priority across classes and deficit round robin within a class. It is one flat level, `chapala_tm`, in IHP SG13G2 at 155.52 MHz with 14 SRAM macros, on an L-shaped outline whose north-east quarter is left to the PON PHY and the MAC.

![Routed chapala_tm, layout of run r51: the L outline with the FIFO pair in the north arm, queue table, statistics, deficit and quantum memories in the south-west square, the four descriptor and next-pointer banks in the east arm, the TopMetal1 supply straps over the whole L, the notch shaded where its routing obstructions lie, and the pins on the west, south and notch edges; signal wires are not drawn](doc/images/chapala_tm_routed.png)

The picture is written by `make layout-image-routed` (scripts/layout_image.tcl) from the r51 layout's DEF, as the release run's own check wrote it. Runs are recorded in [runs/](runs/README.rst): r48 is the release run of 1.1, r50 the two start latency repairs with their bench cases and the first layout attempt, r51 the layout of release 1.2 and its record, r52 its release run, r53 the CI dry run, and r45 the mutant survivors of the 1.1 draw.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, every mode and corner | slack >= 0 | +0.233 ns worst (xgs slow, `u_linked_list.chase_bank_q[1]` into the bank 2 descriptor SRAM address); +0.330 ns gpon slow; shift and capture +2.547 ns; by the sign-off command | r51 record, r52 |
| Hold, 50 ps uncertainty | slack >= 0 | +0.108 ns worst (fast, every mode, into the statistics SRAM data) by the sign-off command | r51 record, r52 |
| Hand-off views time clean | every read-back >= 0 | 15 of 16 read-backs pass; with the kit's cell Liberty (revision 0.1.4) xgs slow setup reads **-0.171 ns (miss, listed as open)**; with the one that sign-off reads (0.1.3) +0.233 ns setup at xgs slow and +0.108 ns hold worst | r51, make handoff |
| Flow's own slack at the delivered database | listed misses hold their figures | timing ECO, kit Liberty, maximum RC: xgs slow setup -0.163 ns (listed in signoff/pending); every other mode and corner and all hold met; route stage met everywhere (+0.057 ns) | r51, flow gate |
| Every pin on the outline | all pins | 399 of 399 signal pins touch the outline and are reachable; floorplan check pin_sides and notch pass | r51, check-floorplan, make handoff |
| Core clock insertion through the mux | <= 3.0 ns, both rate modes | 2.766 ns (xgs), 2.787 ns (gpon) slow; 1.518 and 1.536 ns fast; routed, nominal RC | r51, clock-report-routed |
| Core clock skew | <= 0.6 ns | 0.409 ns slow, 0.289 ns fast, both modes, routed | r51, clock-report-routed |
| Core high and low phase | >= 3.2 ns | sinks at least 3.205 ns; mux output 3.2060 ns high at xgs slow, test mux output 3.2150 ns | r51, clock-report-routed |
| SRAM clock against its capture flip-flops | 0 to 0.3 ns before (plan) | 0.082 to 0.220 ns before at the slow corner, 0.043 to 0.113 ns at the fast corner, all 14 | r51, clock-report-routed |
| Starting utilization | 62% | 62.37% of the L core on the frozen 2,600 um box | r51, check-floorplan |
| Static IR drop | <= 3% per rail | 0.084% (1.01 mV) on the worse rail, static, fed over the 51 TopMetal1 pins of each net | r52 |
| Router violations and antennas | none | 0 and 0 | r51, r52 |
| DRC and LVS | none | both clean with the kit's main deck (drc 3 of 3; the SRAM macros' insides and density are not checked); LVS 14 of 14 items. The full rule deck was not run on this layout | r52 |
| Equivalence with the RTL | proved | rtl 7 of 7 (30 of 20,728 registers' compare points rest on 20,000 random cycles), equiv 6 of 6; the own name check pairs all 20,726 RTL register bits, and the final netlist is proved equal to the RTL (make eq-final) | r52 |
| Upstream throughput | >= 9,953.28 Mb/s | 58,991 Mb/s in the workload run; **9,886 Mb/s (miss, listed as open)** from sixteen queues whose descriptors each lie in one bank, at 1- to 8-byte packets in back-to-back allocations of 1,920 bytes | r50 bench, r52 |
| Start latency | <= 9 core cycles | 7 in the workload run; 7 in every case of claim_load (a load behind two successor claims, 312 cases over seeds 1 to 3) and of load_one_bank (a load beside a one-bank stream, review case T7, seeds 1 to 6), both in the sign-off runs; 6 to 9 in load_spacing | r50 bench, r52 |
| One decision per cycle (requirement 1) | 1.0 | 1.000 alone; **under enqueue load at least 0.59 (miss, listed as open)**: every enqueue costs decisions, to any queue of any T-CONT, the running queue included; 0.51 for a queue whose descriptors lie in one bank; 0.876 over back-to-back allocations | r50 bench |
| Full ingress FIFO queued | <= 6,144 core cycles after the switch goes idle | 256 descriptors queued in 3,538 to 3,751 cycles with 2 to 16 allocations kept accepted and strobed 0 to 64 cycles after acceptance (directed runs); at most 15 cycles a descriptor by design; the bench case enqueue_share passes | r40 bench |
| Mutants caught | 26 of 30, 14 of 20 in control logic | 86.7% (26 of 30) and 75% (15 of 20); survivors the eight of run r45 that no port shows and 107, whose proof did not finish in time. Coverage 99.5% of lines and 99.0% of branches | r52 |
| Cells | about 101,000 | 133,552 after synthesis (32% over, NUM_SLOTS = 2, the smallest the plan accepts) | r51 record; r26 |
| Power, workload run, xgs | (figure only) | 199.9 mW at the typical corner | r51 record |
| Sign-off in four modes at slow and fast corners | SIGNOFF PASS | SIGNOFF PASS with `--release`, 30 checks, record 112 of 112; every own check of `make signoff` passes | r52 |

The bench figures are those of the sign-off bench on the repaired RTL (run r50 and the bench record of commit 0f299ca); the release run's bench check compared every bench figure with runs/signoff.csv.

## What is closed and open

Closed in release 1.2: the start latency bound of 9 core cycles holds in the two cases that missed it on the 1.1 RTL, each with a bench run that fails on that RTL and passes now, and both runs are in the sign-off runs (run r50). A load behind a successor claim no longer waits for the claim's quanta, because the slot array reads the quanta as every load begins (claim_load, 7 to 16 cycles before, 7 now). A slot prefetch that was passed over once takes its bank ahead of the chase, frees, pops and other refills, so a load beside a stream whose descriptors lie in one bank ends in time (load_one_bank, review case T7, up to 30 cycles before, 7 now). The interface specification states the start latency allowance for GPON pick drops that holds, and gives the decision rates under enqueue load as lower bounds that hold at any phase between sw_clk and the core clock. Earlier closures are described in doc/release.rst. No ECO or metal-change script became unused with this layout: every stage of flow/ runs in it.

Open:

- One decision per cycle (requirement 1) holds only without enqueues: every enqueue costs decisions, to any queue of any T-CONT, the running queue included. With one 64-byte descriptor offered every 4 to 8 cycles a run of 64-byte packets makes at least 0.59 decisions a cycle, and 0.59 to 0.80 over bench seeds 1 to 24 (the interface specification, section Throughput, gives the table). Two frees a cycle, which would recover part of it, have not been tried. The bench's own bound for one descriptor every 8 cycles to a lower class (0.68) is above the specification's 0.67, which holds at every phase seen, so that run could fail at a phase that the sign-off seed does not reach.
- A queue whose descriptors all lie in one bank gets 0.51 decisions a cycle, and sixteen such queues at 1- to 8-byte packets send 9,886 Mb/s, 0.7% under the XGS-PON line rate of 9,953.28 Mb/s (bench run one_bank_lines; 9,897 Mb/s on the 1.1 RTL). The workload run and every other case measured exceed the line rate.
- With the kit's cell Liberty (libs.ref revision 0.1.4, cells 3 to 7% slower than the revision 0.1.3 that the sign-off command reads) xgs slow setup misses by 0.171 ns on the linked list's paths into the SRAM addresses of banks 0 to 2 (0.051 ns on release 1.1). The waiting prefetch's terms in the bank arbitration lengthened these paths, and the final stage clocks the next-pointer SRAMs early so that they lead their capture registers. The hand-off read-back lists it as open, and the flow gate holds the ECO's -0.163 ns.
- Eight mutants survive the bench, the same eight as on release 1.1 (registers never reset in the statistics unit and the classifier, a statistics SRAM clock inverted, a descriptor SRAM enable stuck at 1, three queue table conditions and a bit of the linked list's initialization counter); run r45 traced them to the ports, by reasoning and simulation. Mutant 107 survives when its proof does not finish in time.
- The full rule deck (`make drc-full-deck`) was not run on this layout. The release run reused the stages of run r51's build folder; CI dry run r53 from an empty folder built the same routed and final DEF byte for byte.
- The rtl check rests 30 of 20,728 registers' of its compare points on random simulation (r52). The 2-T-CONT ownership model does not finish, and neither protocol model was run again for the repairs, since neither models the slot array's prefetch or its quanta read. The bench case enqueue_share fails on the 1.0.1 RTL by only 5 of 250 descriptors, so a weaker enqueue share could pass it.
- Cells: 133,552 against about 101,000.

This block is one flat level, so there is no hierarchy to time flat. The design review table is in `doc/design_review.rst`.

## RTL freeze

The RTL was frozen at commit fee0715 (the single-queue stream, r18). After it an RTL change needs a reason from a report, a review or a failing test, named in its commit message and in runs/. Four sets of changes have been made since: review case T5, a pop that finds every bank empty waits for a queued free instead of dropping (commit dc142ec, run r24), the six repairs of run r40 (commits fba3b7c, 451d0c8, caa54c9, 2077002, f153a3e and 24e7e5d, each named for the bench case that failed before it), the return record without its unread quantum field, for the failing register name check (commit abb6340, run r48), and the two start latency repairs for the bench cases claim_load and load_one_bank (commits b09d5cc, 6ffe381 and 524b9b0, run r50; the last for the first layout attempt's setup miss). The outline was frozen with the RTL, as a 2,600 um box.

## Using the repository

The test command is `make ci`, which CI calls through `.ci/run` with build/ linked to a new empty folder under /var/cache. It runs the lock, design, testbench, mutant and coverage checks of the sign-off command, synthesis, the register-name pairing, the equivalence proof of the netlist, placement, the early sign-off check, the floorplan check, routing, the final stage with its changes on the routed database and the timing ECO, the flow gate on the route stage's and the ECO's slack, the routed clock report and the final netlist's equivalence proof, and ends with one line `N passed, M failed`.

Other targets: `make model` (protocol models, outside CI), `make checks` (own simulations: model self-test, four-state reset, random start, clock phases, bound checks, the one-bank rates with 10 context slots, scan shift), `make check-names` (the netlist's flip-flops paired with the RTL's registers by name), `make eq` and `make eq-final` (the synthesized and the final netlist proved equal to the RTL), `make size-report` (cells and flip-flops by unit), `make synth`, `make place`, `make cts`, `make route`, `make bench` (testbench runs as sign-off runs them), `make final` (GDS merged with the SRAM and cell layouts), `make clock-report` and `make clock-report-routed` (core insertion, skew and phases on the tree and on the routed layout), `make check-top-metal`, `make layout-image-routed`, `make handoff` (abstract, Liberty for each rate mode and corner and for shift and capture, netlist, SPEF and SDC, each constraint file read back with both cell Liberty revisions), `make drc-full-deck` (the kit's full rule deck, recommended rules included, on the final GDS), and `make signoff`, which builds the level to GDS, runs the sign-off command and then every own check, and fails if any fails (`make signoff SIGNOFF_FLAGS="-j 8 --record"` also writes runs/signoff.csv, and `SIGNOFF_FLAGS="-j 8 --release"` applies the release bars). Results go to `build/`, which may be a link to a folder under /var/cache. A stage is redone when the content of its inputs changes.

The project needs the installed sign-off command `signoff`, which judges every check and compares the locked limits in `signoff/chapala_tm.limits.toml`, and the synthesis, place-and-route, simulation and equivalence tools described in [tools/README.rst](tools/README.rst), with the IHP SG13G2 kit under `$PDK_ROOT` and OpenROAD's flow platform under `$FLOW_HOME`.

## Documents

- `doc/release.rst`: releases 1.2, 1.1, 1.0.1 and 1.0, their figures, what was and was not run, and how to rebuild
- `doc/specification.rst`: the plan, with floorplan, clocking and the derived sizes and margins
- `doc/interface.rst`: ports, registers and behaviour, to verify from
- `doc/design_review.rst`: review findings and the run that covers each
- `doc/integration.rst` and `doc/clock_mux.rst`: notes for chip integration
- `doc/verification.rst`: the test plan and results
- `doc/protocol_models.rst`, `doc/units_engine.rst`, `doc/units_periphery.rst`, `doc/unit_interfaces.rst`: design detail
