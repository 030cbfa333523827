# Chapala-TM

Chapala-TM is the upstream traffic manager of a dual-mode GPON and XGS-PON ONU. It takes packet descriptors from the switch, classifies them into 256 queues (eight classes for each of 32 T-CONTs), keeps them in linked lists in SRAM, and turns each bandwidth-map allocation into XGEM (or GEM) fragment commands for the MAC's transmit DMA, by strict priority across classes and deficit round robin within a class. It is one flat level, `chapala_tm`, in IHP SG13G2 at 155.52 MHz with 14 SRAM macros, on an L-shaped outline whose north-east quarter is left to the PON PHY and the MAC.

![Placed chapala_tm: the L outline with the FIFO pair in the north arm, queue table, statistics, deficit and quantum memories in the south-west square, and the four descriptor and next-pointer banks in the east arm](doc/images/chapala_tm_placed.png)

**Status: not signed off.** The full-size design is synthesized, placed on its floorplan and given its clock tree; routing and the first whole sign-off run are under way. The figures below come from the runs recorded in [runs/](runs/README.rst), each at the commit named there.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Cells | about 101,000 | 124,818 (NUM_SLOTS = 2, the nearest value) | synthesis after r07 |
| Setup at the slow corner, mode xgs, 6.43 ns | slack >= 0 | +0.11 ns placed; 0.00 ns after the tree and repair | r07; post-CTS stage |
| Setup, mode gpon, 12.86 ns | slack >= 0 | -2.40 ns after the tree (open) | post-CTS stage |
| Hold, 50 ps uncertainty | slack >= 0 | -0.71 ns before hold repair (open) | post-CTS stage |
| Core clock insertion through the mux | <= 3.0 ns, both rate modes | 2.33 ns (xgs), 2.35 ns (gpon), slow corner | trial tree |
| Core clock skew | <= 0.6 ns | 0.50 ns, slow corner | trial tree |
| Core high and low phase | >= 3.2 ns | 3.215 ns at the mux output (simulation); 3.159 ns at the sinks (open) | check-phase; trial tree |
| Starting utilization | 62% | 62.06% of the L core | r07 |
| Upstream throughput | >= 9,953.28 Mb/s | see the bench results in the verification plan | workload run |
| Start latency | <= 9 core cycles | 8 | workload run |
| Static IR drop | <= 3% per rail | not measured yet | |
| Sign-off in three modes at slow and fast corners | SIGNOFF PASS | not run yet | |

## What is closed and open

Closed: the specification and interface, the protocol models (`make model`), the floorplan and its check, scan insertion and the scan shift simulation through all 16 chains, placed setup timing in mode xgs, and core insertion and skew of the trial tree. Open items stand in `signoff/pending` with their figures, among them the failing testbench runs, the single-queue decision rate (design-review finding R14), the clock phase at the sinks, GPON setup and hold after the tree, and everything after routing. The design review table is in `doc/design_review.rst`.

## Using the repository

The test command is `make ci`, which CI calls through `.ci/run`. It runs the lock, design and testbench checks of the sign-off command, synthesis, the equivalence proof of the netlist, placement, the early sign-off check, the floorplan check, routing and the flow gate, and ends with one line `N passed, M failed`.

Other targets: `make model` (protocol models, outside CI), `make checks` (own simulations: model self-test, four-state reset, random start, clock phases, scan shift), `make synth`, `make place`, `make cts`, `make route`, and `make signoff`. Results go to `build/`, which may be a link to a folder under /var/cache. A stage is redone when the content of its inputs changes.

The project needs the installed sign-off command `signoff`, which judges every check and compares the locked limits in `signoff/chapala_tm.limits.toml`, and the synthesis, place-and-route, simulation and equivalence tools described in [tools/README.rst](tools/README.rst), with the IHP SG13G2 kit under `$PDK_ROOT` and OpenROAD's flow platform under `$FLOW_HOME`.

## Documents

- `doc/specification.rst`: the plan, with floorplan, clocking and the derived sizes and margins
- `doc/interface.rst`: ports, registers and behaviour, to verify from
- `doc/design_review.rst`: review findings and the run that covers each
- `doc/integration.rst` and `doc/clock_mux.rst`: notes for chip integration
- `doc/verification.rst`: the test plan and results
- `doc/protocol_models.rst`, `doc/units_engine.rst`, `doc/units_periphery.rst`, `doc/unit_interfaces.rst`: design detail
