# Chapala-TM

Chapala-TM is the upstream traffic manager of a dual-mode GPON and XGS-PON ONU. It takes packet descriptors from the switch, classifies them into 256 queues (eight classes for each of 32 T-CONTs), keeps them in linked lists in SRAM, and turns each bandwidth-map allocation into XGEM (or GEM) fragment commands for the MAC's transmit DMA, by strict priority across classes and deficit round robin within a class. It is one flat level, `chapala_tm`, in IHP SG13G2 at 155.52 MHz with 14 SRAM macros, on an L-shaped outline whose north-east quarter is left to the PON PHY and the MAC.

![Placed chapala_tm: the L outline with the FIFO pair in the north arm, queue table, statistics, deficit and quantum memories in the south-west square, and the four descriptor and next-pointer banks in the east arm](doc/images/chapala_tm_placed.png)

**Status: not signed off.** The full-size design goes from a clean checkout through synthesis, equivalence, placement, clock tree, routing and GDS, and every testbench run, the mutant draw and coverage pass. The figures below come from commit bdd8ac0 (run r18, whose flow and RTL the current commit keeps) and from the whole sign-off run r20 on that layout, unless the table names another run. CI (run r23, 8 of 8 steps in 44 minutes) passed on a clean clone of commit ddec3fe; the commits after it change documents, run records and open items only. Every miss stands in `signoff/pending` or below, and the runs are recorded in [runs/](runs/README.rst).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Cells | about 101,000 | 133,311 at NUM_SLOTS = 2, the smallest value the plan accepts (32% over) | r18 synthesis; sizing in r01, r02 |
| Setup, every mode and corner | slack >= 0 | +0.156 ns (xgs, 6.43 ns), +1.491 ns (gpon), +1.058 ns (shift) at the slow corner by the flow's extraction; +0.254 ns worst over every mode and corner by the sign-off command (66 items) | r18; r20 |
| Hold, 50 ps uncertainty | slack >= 0 | +0.052 ns by the flow; +0.020 ns by the sign-off command (shift, fast) | r18; r20 |
| Router violations and antennas | none | 0 and 0 | r18 |
| DRC and LVS | none | both clean with the kit's main rules; the kit's extra rules were not run | r20 |
| Core clock insertion through the mux | <= 3.0 ns, both rate modes | 2.294 ns (xgs), 2.314 ns (gpon), slow corner, routed, extracted parasitics | r18, clock-report-routed |
| Core clock skew | <= 0.6 ns | 0.494 ns, slow corner, both modes, routed | r18, clock-report-routed |
| Core high and low phase | >= 3.2 ns | 3.215 ns at the mux output in the mode-change simulation; at the sinks 3.194 ns high and 3.145 ns low at the slow corner on the routed layout (open) | check-phase; r18, clock-report-routed |
| Starting utilization | 62% | 62.06% of the L core | r18 |
| Static IR drop | <= 3% per rail | 0.07% (0.86 mV) on VDD and 0.06% on VSS, with the supplies over the TopMetal1 pin shapes | r20 |
| Upstream throughput | >= 9,953.28 Mb/s | 56,777 Mb/s in the workload run | bench at ddec3fe |
| Start latency | <= 9 core cycles | 7 | bench at ddec3fe |
| One decision a cycle on one queue | 1.0 | 1.000 | bench at ddec3fe, min_packets |
| Mode switch, 4 each way under traffic | no descriptor lost or repeated | passes | bench at ddec3fe, mode_switch |
| Mutants caught | 26 of 30, 14 of 20 in control logic | 26 and 15 | commit 399488b; CI run r23 |
| Coverage | 90% of lines and branches | 99.70% and 99.20% | commit 399488b |
| Power, workload run, xgs | (figure only) | 170.7 mW, 54.4 mW of it in the clock network | r20 |
| Sign-off in three modes at slow and fast corners | SIGNOFF PASS | not passed: 23 checks pass; rtl and record open, and the rows that no longer fail were removed after the run | r20 |

## What is closed and open

Closed: one decision a cycle on one queue (finding R14), every testbench run, the mutant draw and coverage (now in CI), setup and hold in every mode and corner by the flow and by the sign-off command, the Metal1 spacing markers next to the SRAMs (traced in r17 and cleared by a Metal1 band around each SRAM), DRC and LVS with the kit's main rules, power and static IR drop, equivalence of the final netlist to the synthesized one, the structure, parasitics, crossings, clocks, sdc, constrained and exceptions checks, the specification and interface, the protocol models (`make model`), the floorplan and its check, scan insertion and the shift simulation through all 16 chains, the check that no shape lies on TopMetal2 (seen to fail on a sample with one), and core insertion and skew.

Open:

- Core clock phase at the sinks in XGS mode: 3.194 ns high and 3.145 ns low at the slow corner on the routed layout, and 3.205 and 3.190 ns at the fast corner, against 3.2 ns (finding R9). A tree that evens the duty cycle met it on the r15 RTL (r21) but, on the current RTL, missed skew (0.646 ns) and the low phase (3.188 ns) in r22, and was withdrawn.
- The sign-off command's rtl check, which compares the final netlist with the RTL, reported 2,459 of 12,028 paired registers differing on the r18 layout (r20) while 9,504 registers of the RTL and 8,954 of the final netlist found no partner; the register-paired proof of the synthesized netlist (`make eq`), the command's equiv check of the final netlist against the synthesized one, and the bench on both netlists pass. Its cause is not traced; the row stays open.
- Cells: 133,311 against about 101,000, with NUM_SLOTS at the smallest value the plan accepts.
- `runs/signoff.csv` holds the figures of run r20; a whole run has not yet compared against it.

This block is one flat level, so there is no hierarchy to time flat. The design review table is in `doc/design_review.rst`. The RTL is frozen (see below).

## RTL freeze

The RTL is frozen at commit fee0715, the last change to rtl/ (the single-queue stream, r18), which every later run, the mutant draw and coverage were run on. After it, an RTL change needs a reason from a report, a review or a failing test, named in its commit message and in runs/.

## Using the repository

The test command is `make ci`, which CI calls through `.ci/run`. It runs the lock, design, testbench, mutant and coverage checks of the sign-off command, synthesis, the equivalence proof of the netlist, placement, the early sign-off check, the floorplan check, routing and the flow gate, and ends with one line `N passed, M failed`.

Other targets: `make model` (protocol models, outside CI), `make checks` (own simulations: model self-test, four-state reset, random start, clock phases, scan shift), `make synth`, `make place`, `make cts`, `make route`, `make bench` (testbench runs as sign-off runs them), `make final` (GDS merged with the SRAM and cell layouts), `make clock-report` and `make clock-report-routed` (core insertion, skew and phases on the tree and on the routed layout), `make check-top-metal`, `make handoff` (abstract, Liberty for each rate mode and corner, netlist, SPEF and SDC), and `make signoff`, which builds the level to GDS, runs the sign-off command and then every own check, and fails if any fails (`make signoff SIGNOFF_FLAGS="-j 6 --record"` also writes runs/signoff.csv). Results go to `build/`, which may be a link to a folder under /var/cache. A stage is redone when the content of its inputs changes.

The project needs the installed sign-off command `signoff`, which judges every check and compares the locked limits in `signoff/chapala_tm.limits.toml`, and the synthesis, place-and-route, simulation and equivalence tools described in [tools/README.rst](tools/README.rst), with the IHP SG13G2 kit under `$PDK_ROOT` and OpenROAD's flow platform under `$FLOW_HOME`.

## Documents

- `doc/specification.rst`: the plan, with floorplan, clocking and the derived sizes and margins
- `doc/interface.rst`: ports, registers and behaviour, to verify from
- `doc/design_review.rst`: review findings and the run that covers each
- `doc/integration.rst` and `doc/clock_mux.rst`: notes for chip integration
- `doc/verification.rst`: the test plan and results
- `doc/protocol_models.rst`, `doc/units_engine.rst`, `doc/units_periphery.rst`, `doc/unit_interfaces.rst`: design detail
