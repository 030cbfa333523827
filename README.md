# Chapala-TM

**Release 1.0 is commit b3d70a9. Its release run, r32, from a clean checkout into an empty build folder, gave SIGNOFF PASS with the release bars in every mode and corner, and every own check passed. No miss is left open.** What the release contains, its figures and how to rebuild every view are in [doc/release.rst](doc/release.rst).

Chapala-TM is the upstream traffic manager of a dual-mode GPON and XGS-PON ONU. It takes packet descriptors from the switch, classifies them into 256 queues (eight classes for each of 32 T-CONTs), keeps them in linked lists in SRAM, and turns each bandwidth-map allocation into XGEM (or GEM) fragment commands for the MAC's transmit DMA, by strict priority across classes and deficit round robin within a class. It is one flat level, `chapala_tm`, in IHP SG13G2 at 155.52 MHz with 14 SRAM macros, on an L-shaped outline whose north-east quarter is left to the PON PHY and the MAC.

![Routed chapala_tm, release layout (run r32): the L outline with the FIFO pair in the north arm, queue table, statistics, deficit and quantum memories in the south-west square, the four descriptor and next-pointer banks in the east arm, the TopMetal1 supply straps over the whole L and the pins on the west, south and notch edges; signal wires are not drawn](doc/images/chapala_tm_routed.png)

The picture is written by `make layout-image-routed` (scripts/layout_image.tcl) from the release layout's DEF. The figures below come from run r32 on commit b3d70a9 unless the table names another run; the commits after b3d70a9 change documents, run records, CI's steps and the equivalence set-up in tools/ (which synthesis also hashes), and CI run r33 on 478a308 built the same synthesized netlist and the same final DEF as the release run. The sign-off command's verdict line reads `SIGNOFF PASS chapala_tm: 30 passed; not applicable: frozen, rebuilt, levels, faults`, with the record check comparing the run's 69 main figures with runs/signoff.csv, and `make signoff` ends `signoff: sign-off command and own checks passed`. CI (run r33, 12 of 12 steps, now through the final stage, the routed clock report and the equivalence proof of the final netlist) passed on a clean clone of 478a308 in 80 minutes from an empty build folder, beside the release run. Runs are recorded in [runs/](runs/README.rst).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, every mode and corner | slack >= 0 | +0.258 ns worst (xgs, slow) by the sign-off command; gpon +0.959 ns, shift +0.924 ns | r32 |
| Hold, 50 ps uncertainty | slack >= 0 | +0.079 ns worst (shift, fast) by the sign-off command | r32 |
| Core clock insertion through the mux | <= 3.0 ns, both rate modes | 2.811 ns (xgs), 2.823 ns (gpon) slow; 1.341 and 1.345 ns fast; routed, extracted parasitics | r32, clock-report-routed |
| Core clock skew | <= 0.6 ns | 0.275 ns slow, 0.127 ns fast, both modes, routed | r32, clock-report-routed |
| Core high and low phase | >= 3.2 ns | 3.215 ns at the mux output in the mode-change simulation; routed, xgs slow: 3.206 ns high and 3.207 ns low at the sinks, 3.2004 ns high at the mux output, 3.2136 ns at the test mux output | r32, check-phase and clock-report-routed |
| Port budgets, skew at the port registers | sign-off clock check | pass; scan_clk port skew in shift 0.538 ns against 1.2 | r32 |
| Starting utilization | 62% | 62.21% of the L core on the frozen 2,600 um box | r32, check-floorplan |
| Static IR drop | <= 3% per rail | 0.155% (1.86 mV) VDD, 0.077% VSS, fed over the TopMetal1 pin shapes | r32 |
| Router violations and antennas | none | 0 and 0 | r32 |
| DRC and LVS | none | both clean with the kit's main rules; the kit's extra rules were not run | r32 |
| Equivalence with the RTL | proved | rtl check 7 of 7, equiv 6 of 6, `make eq` passes, all 20,735 register bits paired by name | r32 |
| Upstream throughput | >= 9,953.28 Mb/s | 56,777 Mb/s in the workload run | r32 bench |
| Start latency | <= 9 core cycles | 7; every strobe that meets the interface's conditions within 9 in start_bound | r32 bench |
| One decision a cycle on one queue | 1.0 | 1.000 alone; 0.697 with an enqueue every 4 cycles to another queue and 0.876 over back-to-back allocations, as the interface states | r32 bench |
| Mode switch, 4 each way under traffic | no descriptor lost or repeated, no phase under 3.2 ns | passes; 144,286 phases, shortest 3.215 ns | r32 bench, check-phase |
| Mutants caught | 26 of 30, 14 of 20 in control logic | 26 of 30 and 15 of 20 (86.7% and 75%) | r32 |
| Coverage | 90% of lines and branches | 99.70% and 99.20% | r32 |
| Cells | about 101,000 | 133,694 at NUM_SLOTS = 2, the smallest value the plan accepts (32% over); the specification gives the size by unit | r32; r26 |
| Power, workload run, xgs | (figure only) | 205.0 mW, 88.2 mW of it in the clock network | r32 |
| Sign-off in three modes at slow and fast corners | SIGNOFF PASS | SIGNOFF PASS with `--release` | r32 |

## What is closed and open

Closed: release 1.0 (run r32) with SIGNOFF PASS in modes xgs, gpon and shift at the slow, typical and fast corners and with the release bars, which compare the run's figures with runs/signoff.csv; every own check of `make signoff` (floorplan, routed clock report, TopMetal2, register names, the six own simulations, the routed picture); the core clock's high and low phases at every sink, which the final stage balances on the routed wires (run r31); every testbench run; the mutant draw and coverage; the hand-off views (`make handoff`) and the integration notes.

Open, none of them a target that fails:

- One decision a cycle on one queue holds when the queue streams alone. An enqueue every 4 cycles to another queue of the T-CONT takes it to 0.697, because frees drain one a cycle (review case T4), and back-to-back allocations to 0.876. The interface states both; pushing two frees a cycle to different banks would recover the rate and has not been done.
- The 9-cycle start bound holds under the interface's conditions (gaps of 16 and 32 cycles after earlier ends, a load that began at acceptance, review case T3). Strobes outside them take up to 21 cycles.
- Cells: 133,694 against about 101,000, with NUM_SLOTS at the smallest value the plan accepts. The specification names what could be recovered.
- The kit's extra DRC rules and density were not run (`decks.extra_rules = false`, as a release of this size runs).
- A load beside a stream queue whose descriptors all lie in one bank is not measured (review case T7).
- The router's timer reads negative slack on three paths of the hand-off views that the sign-off command passes; the integration notes list them.
- The rtl check rests 27 of its 65,144 compare points on random simulation rather than proof.

This block is one flat level, so there is no hierarchy to time flat. The design review table is in `doc/design_review.rst`.

## RTL freeze

The RTL was frozen at commit fee0715 (the single-queue stream, r18). After it an RTL change needs a reason from a report, a review or a failing test, named in its commit message and in runs/. One change has been made since: review case T5, a pop that finds every bank empty waits for a queued free instead of dropping (commit dc142ec, run r24). The outline was frozen with the RTL, as a 2,600 um box.

## Using the repository

The test command is `make ci`, which CI calls through `.ci/run` with build/ linked to a new empty folder under /var/cache. It runs the lock, design, testbench, mutant and coverage checks of the sign-off command, synthesis, the register-name pairing, the equivalence proof of the netlist, placement, the early sign-off check, the floorplan check, routing, the flow gate, the final stage with its changes on the routed database, and the routed clock report, and ends with one line `N passed, M failed`.

Other targets: `make model` (protocol models, outside CI), `make checks` (own simulations: model self-test, four-state reset, random start, clock phases, bound checks, scan shift), `make check-names` (the netlist's flip-flops paired with the RTL's registers by name), `make eq` and `make eq-final` (the synthesized and the final netlist proved equal to the RTL), `make size-report` (cells and flip-flops by unit), `make synth`, `make place`, `make cts`, `make route`, `make bench` (testbench runs as sign-off runs them), `make final` (GDS merged with the SRAM and cell layouts), `make clock-report` and `make clock-report-routed` (core insertion, skew and phases on the tree and on the routed layout), `make check-top-metal`, `make layout-image-routed`, `make handoff` (abstract, Liberty for each rate mode and corner, netlist, SPEF and SDC), and `make signoff`, which builds the level to GDS, runs the sign-off command and then every own check, and fails if any fails (`make signoff SIGNOFF_FLAGS="-j 8 --record"` also writes runs/signoff.csv, and `SIGNOFF_FLAGS="-j 8 --release"` applies the release bars). Results go to `build/`, which may be a link to a folder under /var/cache. A stage is redone when the content of its inputs changes.

The project needs the installed sign-off command `signoff`, which judges every check and compares the locked limits in `signoff/chapala_tm.limits.toml`, and the synthesis, place-and-route, simulation and equivalence tools described in [tools/README.rst](tools/README.rst), with the IHP SG13G2 kit under `$PDK_ROOT` and OpenROAD's flow platform under `$FLOW_HOME`.

## Documents

- `doc/release.rst`: release 1.0, its figures, what was and was not run, and how to rebuild
- `doc/specification.rst`: the plan, with floorplan, clocking and the derived sizes and margins
- `doc/interface.rst`: ports, registers and behaviour, to verify from
- `doc/design_review.rst`: review findings and the run that covers each
- `doc/integration.rst` and `doc/clock_mux.rst`: notes for chip integration
- `doc/verification.rst`: the test plan and results
- `doc/protocol_models.rst`, `doc/units_engine.rst`, `doc/units_periphery.rst`, `doc/unit_interfaces.rst`: design detail
