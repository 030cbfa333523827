# Chapala-TM

Chapala-TM is the upstream traffic manager of a dual-mode GPON and XGS-PON ONU. It takes packet descriptors from the switch, classifies them into 256 queues (eight classes for each of 32 T-CONTs), keeps them in linked lists in SRAM, and turns each bandwidth-map allocation into XGEM (or GEM) fragment commands for the MAC's transmit DMA, by strict priority across classes and deficit round robin within a class. It is one flat level, `chapala_tm`, in IHP SG13G2 at 155.52 MHz with 14 SRAM macros, on an L-shaped outline whose north-east quarter is left to the PON PHY and the MAC.

![Placed chapala_tm: the L outline with the FIFO pair in the north arm, queue table, statistics, deficit and quantum memories in the south-west square, and the four descriptor and next-pointer banks in the east arm](doc/images/chapala_tm_placed.png)

**Status: not signed off.** The full-size design goes from a clean checkout through synthesis, equivalence, placement, clock tree, routing and GDS. The first whole sign-off run and its open items are recorded in [runs/](runs/README.rst), and every miss stands in `signoff/pending`. The figures below come from commit 769e93d (run r15, the CI run from a clean checkout) unless the table names another run; the whole sign-off run r14 was made on the layout of commit fc49f73 (run r12).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Cells | about 101,000 | 124,385 at NUM_SLOTS = 2, the value nearest the plan (20% over) | r15 synthesis; sizing in r01, r02 |
| Setup, every mode and corner | slack >= 0 | +0.167 ns by the sign-off command's slack check on the r15 layout; +0.179 ns (xgs, 6.43 ns), +0.288 ns (gpon), +0.884 ns (shift) at the slow corner by the flow's extraction | r16; r15 |
| Hold, 50 ps uncertainty | slack >= 0 | +0.028 ns by the sign-off command on the r15 layout; +0.051 ns by the flow | r16; r15 |
| Router violations and antennas | none | 0 and 0 | r15 |
| DRC and LVS | none | LVS clean; 5 Metal1 spacing markers (M1.e, open) | r14 |
| Core clock insertion through the mux | <= 3.0 ns, both rate modes | 2.456 ns (xgs), 2.459 ns (gpon), slow corner, routed; the sign-off clocks check passed on r12 | r17; r14 |
| Core clock skew | <= 0.6 ns | 0.518 ns over all sinks with the SRAM leads, 0.466 ns over registers, slow corner, both modes, routed | r17 |
| Core high and low phase | >= 3.2 ns | 3.215 ns at the mux output in the mode-change simulation; at the sinks 3.201 ns high and 3.209 ns low (xgs slow, routed) | check-phase; r17 |
| Starting utilization | 62% | 62.13% of the L core (placed 73.2%) | r13, r15 |
| Upstream throughput | >= 9,953.28 Mb/s | 59,102 Mb/s in the workload run | r15 bench |
| Start latency | <= 9 core cycles | 8 | r15 bench |
| One decision a cycle on one queue | 1.0 | 0.25 (open, design-review finding R14) | r15 bench, min_packets |
| Mode switch, 4 each way under traffic | no descriptor lost or repeated | passes | r15 bench, mode_switch |
| Static IR drop | <= 3% per rail | not judged yet (open) | r14 |
| Sign-off in three modes at slow and fast corners | SIGNOFF PASS | not passed: the whole run on r12 passed 14 checks, and slack and electrical passed on r15; misses listed in signoff/pending | r14; r16 |

## What is closed and open

Closed: setup and hold slack and the electrical check of the sign-off command on the r15 layout, the specification and interface, the protocol models (`make model`), synthesis with register-paired equivalence to the RTL, the floorplan and its check, scan insertion and the shift simulation through all 16 chains, setup and hold after routing in every mode, a routing with no router violation, and core insertion and skew. Eleven of the twelve testbench runs pass.

Open, each in `signoff/pending` or in the run records: the single-queue decision rate (run min_packets, finding R14), and with it the mutant and coverage checks, which need every run to pass; five Metal1 spacing markers, and the netlist, power and IR-drop checks, which could not read the r12 netlist and have not been run again since the fix. This block is one flat level, so there is no hierarchy to time flat. The design review table is in `doc/design_review.rst`.

## Using the repository

The test command is `make ci`, which CI calls through `.ci/run`. It runs the lock, design and testbench checks of the sign-off command, synthesis, the equivalence proof of the netlist, placement, the early sign-off check, the floorplan check, routing and the flow gate, and ends with one line `N passed, M failed`.

Other targets: `make model` (protocol models, outside CI), `make checks` (own simulations: model self-test, four-state reset, random start, clock phases, scan shift), `make synth`, `make place`, `make cts`, `make route`, `make final` (GDS merged with the SRAM and cell layouts), `make handoff` (abstract, Liberty for each rate mode and corner, netlist, SPEF and SDC), and `make signoff`. Results go to `build/`, which may be a link to a folder under /var/cache. A stage is redone when the content of its inputs changes.

The project needs the installed sign-off command `signoff`, which judges every check and compares the locked limits in `signoff/chapala_tm.limits.toml`, and the synthesis, place-and-route, simulation and equivalence tools described in [tools/README.rst](tools/README.rst), with the IHP SG13G2 kit under `$PDK_ROOT` and OpenROAD's flow platform under `$FLOW_HOME`.

## Documents

- `doc/specification.rst`: the plan, with floorplan, clocking and the derived sizes and margins
- `doc/interface.rst`: ports, registers and behaviour, to verify from
- `doc/design_review.rst`: review findings and the run that covers each
- `doc/integration.rst` and `doc/clock_mux.rst`: notes for chip integration
- `doc/verification.rst`: the test plan and results
- `doc/protocol_models.rst`, `doc/units_engine.rst`, `doc/units_periphery.rst`, `doc/unit_interfaces.rst`: design detail
