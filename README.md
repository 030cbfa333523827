# Chapala-TM

**Release 1.1 is the layout of run r48: release 1.0.1's RTL with six defects repaired and the return record's unread quantum field removed, laid out from synthesis. Its release run, a clean clone of commit 6619aed running `make signoff SIGNOFF_FLAGS="-j 8 --release"`, ended in `SIGNOFF PASS chapala_tm: 30 passed; not applicable: frozen, rebuilt, levels, faults` (record 112 of 112 against runs/signoff.csv), and every own check passed (`signoff: sign-off command and own checks passed`). Its stages up to routing came from the build folder of the first attempt, r44, whose inputs they share; CI dry run r49 built the same routed and final DEF from an empty folder and passed 12 of 12 steps. Its figures come from commit 6619aed unless a row names another run. The commits after it change documents and run records only, so a build of the head repeats r48's layout.** What release 1.1 contains, what was run and what was not are in [doc/release.rst](doc/release.rst). Release 1.0.1 is commit 4e8b0c1 (run r38).

Chapala-TM is the upstream traffic manager of a dual-mode GPON and XGS-PON ONU. It takes packet descriptors from the switch, classifies them into 256 queues (eight classes for each of 32 T-CONTs), keeps them in linked lists in SRAM, and turns each bandwidth-map allocation into XGEM (or GEM) fragment commands for the MAC's transmit DMA, by strict priority across classes and deficit round robin within a class. It is one flat level, `chapala_tm`, in IHP SG13G2 at 155.52 MHz with 14 SRAM macros, on an L-shaped outline whose north-east quarter is left to the PON PHY and the MAC.

![Routed chapala_tm, layout of run r48: the L outline with the FIFO pair in the north arm, queue table, statistics, deficit and quantum memories in the south-west square, the four descriptor and next-pointer banks in the east arm, the TopMetal1 supply straps over the whole L, the notch shaded where its routing obstructions lie, and the pins on the west, south and notch edges; signal wires are not drawn](doc/images/chapala_tm_routed.png)

The picture is written by `make layout-image-routed` (scripts/layout_image.tcl) from the r48 layout's DEF, as the release run's own check wrote it. Runs are recorded in [runs/](runs/README.rst): r38 is the release run of 1.0.1, r40 the six RTL repairs, the throughput measurements and their first layout, r41 the bench runs behind the interface specification's corrections, r44 to r48 the return record, the first release attempt, the two final-stage fixes that it called for and the release run, r45 the eight mutant survivors, and r46 review case T7.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, every mode and corner | slack >= 0 | +0.206 ns worst (gpon slow, scan_in[9] into the scan input of `u_registers.write_data_q[6]`, held to the 6.43 ns crossing limit in service); +0.234 ns xgs slow; inside the core +0.313 ns; shift and capture +1.335 ns; by the sign-off command | r48 |
| Hold, 50 ps uncertainty | slack >= 0 | +0.107 ns worst (fast, every mode) by the sign-off command | r48 |
| Hand-off views time clean | every read-back >= 0 | 15 of 16 read-backs pass; with the kit's cell Liberty (revision 0.1.4) xgs slow setup reads **-0.051 ns (miss, listed as open)**; with the one that sign-off reads (0.1.3) +0.257 ns setup at xgs slow and +0.107 ns hold worst | r48, make handoff |
| Flow's own slack at the delivered database | listed misses hold their figures | timing ECO, kit Liberty, maximum RC: xgs slow setup -0.042 ns (listed in signoff/pending); every other mode and corner and all hold met; route stage met everywhere (+0.112 ns) | r48, flow gate |
| Every pin on the outline | all pins | 399 of 399 signal pins touch the outline and are reachable; floorplan check pin_sides and notch pass | r48, check-floorplan |
| Core clock insertion through the mux | <= 3.0 ns, both rate modes | 2.976 ns (xgs), 2.996 ns (gpon) slow, 4 ps under the limit; 1.571 and 1.585 ns fast; routed, nominal RC | r48, clock-report-routed |
| Core clock skew | <= 0.6 ns | 0.368 ns slow, 0.259 ns fast, both modes, routed | r48, clock-report-routed |
| Core high and low phase | >= 3.2 ns | sinks at least 3.203 ns; mux output 3.2063 ns high at xgs slow, test mux output 3.2139 ns | r48, clock-report-routed |
| SRAM clock against its capture flip-flops | 0 to 0.3 ns before (plan) | 0.075 to 0.164 ns before at the slow corner, 0.034 to 0.097 ns at the fast corner, all 14 | r48, clock-report-routed |
| Starting utilization | 62% | 62.21% of the L core on the frozen 2,600 um box | r48, check-floorplan |
| Static IR drop | <= 3% per rail | 0.081% (0.975 mV) on the worse rail, static, fed over the 51 TopMetal1 pins of each net | r48 |
| Router violations and antennas | none | 0 and 0 | r48 |
| DRC and LVS | none | both clean with the kit's main deck (drc 3 of 3; the SRAM macros' insides and density are not checked); LVS 14 of 14 items. The full rule deck was not run on this layout | r48 |
| Equivalence with the RTL | proved | rtl 7 of 7 (29 of 65,054 compare points rest on 20,000 random cycles), equiv 6 of 6; the own name check pairs all 20,705 RTL register bits, and the final netlist is proved equal to the RTL (make eq-final) | r48 |
| Upstream throughput | >= 9,953.28 Mb/s | 57,067 Mb/s in the workload run; **9,897 Mb/s (miss, listed as open)** from sixteen queues whose descriptors each lie in one bank, at 1- to 8-byte packets in back-to-back allocations of 1,920 bytes | r40 bench, same RTL behaviour |
| Start latency | <= 9 core cycles | 7 in the workload run; **up to 30 (miss, listed as open)** for an allocation whose load needs a prefetch from the bank of a stream queue whose descriptors all lie in one bank (review case T7) | r40 bench; r46 |
| One decision per cycle (requirement 1) | 1.0 | 1.000 alone; **under enqueue load 0.59 to 0.76 (miss, listed as open)**: every enqueue costs decisions, to any queue of any T-CONT, the running queue included; 0.51 for a queue whose descriptors lie in one bank; 0.876 over back-to-back allocations | r40 bench |
| Full ingress FIFO queued | <= 6,144 core cycles after the switch goes idle | 256 descriptors queued in 3,538 to 3,751 cycles with 2 to 16 allocations kept accepted and strobed 0 to 64 cycles after acceptance (directed runs); at most 15 cycles a descriptor by design; the bench case enqueue_share passes | r40 bench |
| Mutants caught | 26 of 30, 14 of 20 in control logic | 86.7% (26 of 30) and 75% (15 of 20); nine survivors, the eight of run r45 that no port shows and 107, whose proof did not finish in time. Coverage 99.5% of lines and 99.0% of branches | r48 |
| Cells | about 101,000 | 133,493 after synthesis (32% over, NUM_SLOTS = 2, the smallest the plan accepts) | r48; r26 |
| Power, workload run, xgs | (figure only) | 200.6 mW (internal 137.3, switching 63.2, leakage 0.04 mW) | r48 |
| Sign-off in four modes at slow and fast corners | SIGNOFF PASS | SIGNOFF PASS with `--release`, 30 checks, record 112 of 112; every own check of `make signoff` passes | r48 |

The bench figures are those of the sign-off bench on the r40 RTL; the return record change moves no behaviour at the ports, and the release run's bench check compared every bench figure with runs/signoff.csv.

## What is closed and open

Closed in release 1.1: six RTL defects against the interface specification, each with a bench case that failed on the 1.0.1 RTL and passes now (run r40): the tail-drop count sees dequeues (drop_count_dequeue), a strobe with no accepted allocation left is refused and counted wherever the allocations wait (strobe_surplus), the enqueue stage gets a turn at the queue table's port after every load and write-back (enqueue_share), an enqueue at a queue's last decision keeps the queue backlogged and clears its deficit only when it empties (enqueue_at_last_pick), a GPON head behind a 4,095-byte part waits for its own flags (gpon_part_rest), and a successor claim reads the quanta, so a QUANTUM write reaches every allocation accepted after its acknowledge (quantum_held). The return record no longer carries the quantum field, which nothing read, so the register name check pairs every RTL register bit (commit abb6340). The final stage sizes the buffers on scan_clk's way to the test muxes and buffers any driver over its slew limit (commits 8e6767b and 0723ff4, run r48), which closed a shift hold miss and a slew miss of the first release attempt. CI's flow gate reads every mode and corner's setup and hold of the route stage and of the timing ECO against rows with figures in signoff/pending, and fails on an unlisted miss, on a listed figure more than 0.010 ns worse than its row, on a listed figure now met, and on a missing or unreadable line; its self-test of 16 cases runs first in the same CI step. The interface specification states when an allocation ends while cmd_ready is low, the enqueue rate for one queue and for several, when no other load is under way, the register port around a core reset, and the start latency case that misses, each with a bench run (runs r41 and r46). Earlier closures (hand-off timing, pins on the outline, capture, the routed clock report, the full rule deck on the 1.0.1 layout) are described in doc/release.rst. No ECO or metal-change script became unused with this layout: every stage of flow/ runs in it.

Open:

- One decision per cycle (requirement 1) holds only without enqueues: every enqueue costs decisions, to any queue of any T-CONT, the running queue included. With one 64-byte descriptor offered every 4 to 8 cycles a run of 64-byte packets makes 0.59 to 0.76 decisions a cycle (the interface specification, section Throughput, gives the table). Two frees a cycle, which would recover part of it, have not been tried.
- A queue whose descriptors all lie in one bank gets 0.51 decisions a cycle, and sixteen such queues at 1- to 8-byte packets send 9,897 Mb/s, 0.6% under the XGS-PON line rate of 9,953.28 Mb/s (run r40, bench run one_bank_lines). The workload run and every other case measured exceed the line rate.
- Review case T7: beside a stream queue whose descriptors all lie in one bank, a load that needs a prefetch from that bank ends about 24 cycles after the stream, so an allocation accepted 64 cycles before its strobe starts up to 30 cycles after it, against 9 (run r46, bench run load_one_bank, which fails and therefore runs in none of the sign-off runs). The chase reads and frees of the stream go ahead of the prefetches; an RTL change is needed.
- With the kit's cell Liberty (libs.ref revision 0.1.4, cells 3 to 7% slower than the revision 0.1.3 that the sign-off command reads) xgs slow setup misses by 0.051 ns on the linked list's paths into the bank 0 next-pointer SRAM address; the hand-off read-back lists it as open, and the flow gate holds the ECO's -0.042 ns. The final stage clocks those SRAMs early so that they lead their capture registers, and that lead comes off their address paths.
- The core clock insertion at the slow corner is 2.996 ns in GPON mode, 4 ps under its 3.0 ns limit.
- Eight mutants of the r40 draw survive the bench: registers that are never reset in the statistics unit (buffer_valid_q) and the classifier (compare_valid_q), a statistics SRAM clock inverted, a descriptor SRAM enable stuck at 1, and in control logic three conditions of the queue table (config_unmapped_q, decide_release, the modify stage's enable) and one bit of the linked list's initialization counter. Run r45 traced all eight to the ports: none changes what a port shows, so no test can catch them (the verification document, section Mutants). That rests on reasoning and simulation, not on a proof. One more (107) survives when its proof does not finish in time.
- The full rule deck (`make drc-full-deck`) was not run on this layout. The release run reused the stages up to routing from r44's build folder; CI dry run r49 from an empty folder built the same routed and final DEF byte for byte.
- The rtl check rests 29 of its 65,054 compare points on random simulation (r48). The 2-T-CONT ownership model does not finish. The bench case enqueue_share fails on the 1.0.1 RTL by only 5 of 250 descriptors, so a weaker enqueue share could pass it.
- Cells: 133,493 against about 101,000.

This block is one flat level, so there is no hierarchy to time flat. The design review table is in `doc/design_review.rst`.

## RTL freeze

The RTL was frozen at commit fee0715 (the single-queue stream, r18). After it an RTL change needs a reason from a report, a review or a failing test, named in its commit message and in runs/. Three sets of changes have been made since: review case T5, a pop that finds every bank empty waits for a queued free instead of dropping (commit dc142ec, run r24), the six repairs of run r40 (commits fba3b7c, 451d0c8, caa54c9, 2077002, f153a3e and 24e7e5d, each named for the bench case that failed before it), and the return record without its unread quantum field, for the failing register name check (commit abb6340, run r48). The outline was frozen with the RTL, as a 2,600 um box.

## Using the repository

The test command is `make ci`, which CI calls through `.ci/run` with build/ linked to a new empty folder under /var/cache. It runs the lock, design, testbench, mutant and coverage checks of the sign-off command, synthesis, the register-name pairing, the equivalence proof of the netlist, placement, the early sign-off check, the floorplan check, routing, the final stage with its changes on the routed database and the timing ECO, the flow gate on the route stage's and the ECO's slack, the routed clock report and the final netlist's equivalence proof, and ends with one line `N passed, M failed`.

Other targets: `make model` (protocol models, outside CI), `make checks` (own simulations: model self-test, four-state reset, random start, clock phases, bound checks, scan shift), `make check-names` (the netlist's flip-flops paired with the RTL's registers by name), `make eq` and `make eq-final` (the synthesized and the final netlist proved equal to the RTL), `make size-report` (cells and flip-flops by unit), `make synth`, `make place`, `make cts`, `make route`, `make bench` (testbench runs as sign-off runs them), `make final` (GDS merged with the SRAM and cell layouts), `make clock-report` and `make clock-report-routed` (core insertion, skew and phases on the tree and on the routed layout), `make check-top-metal`, `make layout-image-routed`, `make handoff` (abstract, Liberty for each rate mode and corner and for shift and capture, netlist, SPEF and SDC, each constraint file read back with both cell Liberty revisions), `make drc-full-deck` (the kit's full rule deck, recommended rules included, on the final GDS), and `make signoff`, which builds the level to GDS, runs the sign-off command and then every own check, and fails if any fails (`make signoff SIGNOFF_FLAGS="-j 8 --record"` also writes runs/signoff.csv, and `SIGNOFF_FLAGS="-j 8 --release"` applies the release bars). Results go to `build/`, which may be a link to a folder under /var/cache. A stage is redone when the content of its inputs changes.

The project needs the installed sign-off command `signoff`, which judges every check and compares the locked limits in `signoff/chapala_tm.limits.toml`, and the synthesis, place-and-route, simulation and equivalence tools described in [tools/README.rst](tools/README.rst), with the IHP SG13G2 kit under `$PDK_ROOT` and OpenROAD's flow platform under `$FLOW_HOME`.

## Documents

- `doc/release.rst`: releases 1.1, 1.0.1 and 1.0, their figures, what was and was not run, and how to rebuild
- `doc/specification.rst`: the plan, with floorplan, clocking and the derived sizes and margins
- `doc/interface.rst`: ports, registers and behaviour, to verify from
- `doc/design_review.rst`: review findings and the run that covers each
- `doc/integration.rst` and `doc/clock_mux.rst`: notes for chip integration
- `doc/verification.rst`: the test plan and results
- `doc/protocol_models.rst`, `doc/units_engine.rst`, `doc/units_periphery.rst`, `doc/unit_interfaces.rst`: design detail
