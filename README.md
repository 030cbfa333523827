# Chapala-TM

Chapala-TM is the upstream traffic manager of a dual-mode GPON and XGS-PON ONU. It takes packet descriptors from the switch, classifies them into 256 queues (eight classes for each of 32 T-CONTs), keeps them in linked lists in SRAM, and turns each bandwidth-map allocation into XGEM (or GEM) fragment commands for the MAC's transmit DMA, by strict priority across classes and deficit round robin within a class. It is one flat level, `chapala_tm`, in IHP SG13G2 at 155.52 MHz with 14 SRAM macros, on an L-shaped outline whose north-east quarter is left to the PON PHY and the MAC.

![Routed chapala_tm (run r28): the L outline with the FIFO pair in the north arm, queue table, statistics, deficit and quantum memories in the south-west square, the four descriptor and next-pointer banks in the east arm, the TopMetal1 supply straps over the whole L and the pins on the west, south and notch edges; signal wires are not drawn](doc/images/chapala_tm_routed.png)

**Status: signed off by the sign-off command; the project's own clock-phase item stays open.** The full-size design goes from a clean checkout through synthesis, equivalence, placement, clock tree, routing and GDS. The figures below come from run r30, the whole sign-off run on the layout of commit 4d9c8fe, unless the table names another run. Its stages up to routing are those of run r28, which built them from a clean checkout into an empty build folder, and only the final stage ran again; that stage now resizes capacitance misses, delays the register port's clock root and repairs hold on the routed database. The commits after 4d9c8fe change documents, open items and run records only. The sign-off command's verdict line reads `SIGNOFF PASS chapala_tm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record`. CI (run r29, 9 of 9 steps) passed on a clean clone of 877aeb9 in 53 minutes from an empty build folder; CI stops at routing, so the final stage's change lies outside it. Every miss stands in `signoff/pending` or below, and the runs are recorded in [runs/](runs/README.rst).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Cells | about 101,000 | 133,708 at NUM_SLOTS = 2, the smallest value the plan accepts (32% over); the specification gives the size by unit (scheduler 58,280, slot array 28,910, classifier 19,832 with the units kept) | r28 synthesis; r26 |
| Setup, every mode and corner | slack >= 0 | +0.257 ns worst (xgs, slow) by the sign-off command; gpon +0.970 ns, shift +0.924 ns | r30 |
| Hold, 50 ps uncertainty | slack >= 0 | +0.086 ns worst by the sign-off command | r30 |
| Router violations and antennas | none | 0 and 0 | r28 |
| DRC and LVS | none | both clean with the kit's main rules; the kit's extra rules were not run | r28 |
| Equivalence with the RTL | proved | rtl check passes (7 of 7 items), equiv check and `make eq` pass | r28 |
| Core clock insertion through the mux | <= 3.0 ns, both rate modes | 2.807 ns (xgs), 2.818 ns (gpon) slow; 1.341 and 1.345 ns fast; routed, extracted parasitics | r28, clock-report-routed |
| Core clock skew | <= 0.6 ns | 0.271 ns slow, 0.127 ns fast, both modes, routed | r28, clock-report-routed |
| Core high and low phase | >= 3.2 ns | 3.215 ns at the mux output in the mode-change simulation; at the sinks 3.191 ns high and 3.209 ns low at the slow corner, 3.201 and 3.215 ns at the fast corner (open) | check-phase; r28, clock-report-routed |
| Clock checks of the sign-off command | pass | pass, scan_clk port skew in shift mode 0.552 ns against 1.2 (r28: 1.886 ns) | r28, r30 |
| Capacitance limits | none over | none over after the final stage's resize (r28: one pin, 324.7 fF against 300 at the maximum RC corner) | r28, r30 |
| Starting utilization | 62% | 62.21% of the L core on the frozen 2,600 um box | r28, check-floorplan |
| Static IR drop | <= 3% per rail | 0.155% (1.86 mV) worst, with the supplies over the TopMetal1 pin shapes | r28 |
| Upstream throughput | >= 9,953.28 Mb/s | 56,777 Mb/s in the workload run | r28 bench |
| Start latency | <= 9 core cycles | 7; every strobe that meets the interface's conditions within 9 in start_bound | r28 bench |
| One decision a cycle on one queue | 1.0 | 1.000 alone; 0.697 with an enqueue every 4 cycles to another queue and 0.876 over back-to-back allocations, as the interface now states | r28 bench |
| Mode switch, 4 each way under traffic | no descriptor lost or repeated | passes | r28 bench |
| Mutants caught | 26 of 30, 14 of 20 in control logic | 26 of 30 and 15 of 20 (86.7% and 75%) | r28, r30 |
| Coverage | 90% of lines and branches | 99.70% and 99.20% | r28 |
| Power, workload run, xgs | (figure only) | 204.9 mW, 88.2 mW of it in the clock network | r28 |
| Sign-off in three modes at slow and fast corners | SIGNOFF PASS | SIGNOFF PASS | r30 |

## What is closed and open

Closed: SIGNOFF PASS in modes xgs, gpon and shift at the slow, typical and fast corners (r30), after the final stage resized the one capacitance miss of r28 and delayed the register port's clock root for the scan port skew; every testbench run, including the six tests of the review of the single-queue stream; the mutant draw and coverage; setup and hold in every mode and corner by the sign-off command; the rtl check, with every register named as in the RTL and `make check-names` pairing all 20,735 register bits; DRC and LVS with the kit's main rules; power and static IR drop; the structure, parasitics, crossings, placement, grid, antenna, routing, macros, gatesim, corners, sdc, constrained and exceptions checks; the frozen outline with its floorplan check; the record (runs/signoff.csv written again by r30); core insertion and skew; scan insertion and the shift simulation through all 16 chains; the TopMetal2 check; the protocol models (`make model`); and the hand-off views (`make handoff`, built on the r28 layout in 4 minutes, 19 files with a manifest).

Open:

- Core clock phase at the sinks in XGS mode: 3.191 ns high at the slow corner on the routed layout, against 3.2 ns (findings R9 and D3). The third construction (r25) met it on the r22 netlist at 3.201 ns; here the slot registers behind the gate copies and two descriptor SRAM clock pins fall 9 ps short. Listed as the project's own item.
- One decision a cycle on one queue holds when the queue streams alone. An enqueue every 4 cycles to another queue of the T-CONT takes it to 0.697, because frees drain one a cycle (review case T4), and back-to-back allocations to 0.876. The interface states both; pushing two frees a cycle to different banks would recover the rate and has not been done.
- The 9-cycle start bound holds under the interface's conditions, which now include gaps of 16 and 32 cycles after earlier ends and a load that began at acceptance (review case T3). Strobes outside them take up to 21 cycles.
- Cells: 133,708 against about 101,000, with NUM_SLOTS at the smallest value the plan accepts. The specification names what could be recovered.
- The kit's extra DRC rules and density were not run (`decks.extra_rules = false`).
- A load beside a stream queue whose descriptors all lie in one bank is not measured (review case T7).
- Release 1.0 and its run with `--release` were not made. The final stage's change lies after routing, so CI, which stops at routing, does not exercise it.

This block is one flat level, so there is no hierarchy to time flat. The design review table is in `doc/design_review.rst`.

## RTL freeze

The RTL was frozen at commit fee0715 (the single-queue stream, r18). After it an RTL change needs a reason from a report, a review or a failing test, named in its commit message and in runs/. One change has been made since: review case T5, a pop that finds every bank empty waits for a queued free instead of dropping (commit dc142ec, run r24). The outline was frozen with the RTL, as a 2,600 um box.

## Using the repository

The test command is `make ci`, which CI calls through `.ci/run` with build/ linked to a new empty folder under /var/cache. It runs the lock, design, testbench, mutant and coverage checks of the sign-off command, synthesis, the register-name pairing, the equivalence proof of the netlist, placement, the early sign-off check, the floorplan check, routing and the flow gate, and ends with one line `N passed, M failed`.

Other targets: `make model` (protocol models, outside CI), `make checks` (own simulations: model self-test, four-state reset, random start, clock phases, bound checks, scan shift), `make check-names` (the netlist's flip-flops paired with the RTL's registers by name), `make size-report` (cells and flip-flops by unit), `make synth`, `make place`, `make cts`, `make route`, `make bench` (testbench runs as sign-off runs them), `make final` (GDS merged with the SRAM and cell layouts), `make clock-report` and `make clock-report-routed` (core insertion, skew and phases on the tree and on the routed layout), `make check-top-metal`, `make layout-image-routed`, `make handoff` (abstract, Liberty for each rate mode and corner, netlist, SPEF and SDC), and `make signoff`, which builds the level to GDS, runs the sign-off command and then every own check, and fails if any fails (`make signoff SIGNOFF_FLAGS="-j 6 --record"` also writes runs/signoff.csv). Results go to `build/`, which may be a link to a folder under /var/cache. A stage is redone when the content of its inputs changes.

The project needs the installed sign-off command `signoff`, which judges every check and compares the locked limits in `signoff/chapala_tm.limits.toml`, and the synthesis, place-and-route, simulation and equivalence tools described in [tools/README.rst](tools/README.rst), with the IHP SG13G2 kit under `$PDK_ROOT` and OpenROAD's flow platform under `$FLOW_HOME`.

## Documents

- `doc/specification.rst`: the plan, with floorplan, clocking and the derived sizes and margins
- `doc/interface.rst`: ports, registers and behaviour, to verify from
- `doc/design_review.rst`: review findings and the run that covers each
- `doc/integration.rst` and `doc/clock_mux.rst`: notes for chip integration
- `doc/verification.rst`: the test plan and results
- `doc/protocol_models.rst`, `doc/units_engine.rst`, `doc/units_periphery.rst`, `doc/unit_interfaces.rst`: design detail
