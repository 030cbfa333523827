Release 1.1: the return record, two final-stage fixes and the release run (r44, r47, r48)
======================================================================================

Return record
-------------

The register name check failed on layout r40: 17 RTL register bits, the quantum field (bits 96 to 112) of the
return record, had no flip-flop in the netlist. Since the quantum repair the slot contexts keep the quantum that
their claim read, so nothing reads those bits and synthesis removes them. Commit abb6340 takes the field out of the
return record (231 to 214 bits; the slot contexts take its bits 213:96 as their record's bits 230:113). After it
``make check-names`` pairs all 20,705 RTL register bits, and the synthesized netlist is proved equal to the RTL.
Synthesis gives 133,507 cells (133,493 in the sign-off's count).

First release attempt, r44
--------------------------

A clean clone of abb6340 with an empty build folder ran ``make signoff SIGNOFF_FLAGS="-j 8 --release"``. The flow
ran from synthesis to the merged GDS in 81 minutes: route xgs slow +0.112 ns, hold +0.076 ns. The timing ECO, which
times with the kit's cell Liberty, ended with two unlisted misses that CI's flow gate fails on:

::

  eco: repaired, gpon  slow setup  -0.064 ns TNS     -0.06 ns, hold   0.247 ns TNS      0.00 ns
  eco: repaired, shift slow setup   1.325 ns TNS      0.00 ns, hold  -0.406 ns TNS     -0.41 ns

The hold miss is scan_in[9] into the scan input of ``u_registers.write_data_q[6]``, the first flip-flop of a chain
in the register port's domain. In shift mode its clock arrived at 5.33 ns against 2.74 ns for the core's mean: the
placement repair had left a buf_1 (``rebuffer33115``, output slew 0.74 ns) on scan_clk's wire to the register and
switch test muxes, 0.9 ns more than r40 had there, and the final stage then adds its fixed 1.2 ns chain after the
register test mux. The ECO could add no delay on the path, because in service the same path is held to the
6.43 ns crossing limit from the scan input's nominal 1 ns budget, where it had -0.047 ns. An own timing session with
the sign-off's Liberty and extraction read -0.042 ns of hold there, and the sign-off's shift slow hold report then
gave the same -0.0418 ns. The sign-off's slew reports also showed ``_121432_/B`` at 2.678 ns against a 2.507 ns limit
in every mode at the slow corner: its driver, the a22oi_1 ``remap68413``, reaches a load 306 um away by a route taken
about 400 um round the east arm. The final stage had checked only capacitance.

The sign-off command was stopped after 13 checks had passed (lock, design, size, structure, equiv, placement,
antenna, grid, drc, crossings, lvs, bench 19 of 19, rtl 7 of 7), since slack and electrical would fail.

Final stage fixes, r47 and r48
------------------------------

Commit 8e6767b makes the final stage give each buffer on scan_clk's way to the test muxes the smallest size whose
output slew meets the clock slew target (0.08 ns), before it delays the register port's tree. Run r47 repeated the
final stage on r44's routed database: both buffers went to buf_16 (slews 0.727 and 0.822 ns to 0.072 and 0.086 ns),
the register port's root arrival fell from 22.703 to 21.617 ns before its delay chain, and the final stage needed 55
hold buffers instead of 253. Its ECO met hold everywhere (+0.086 ns worst) and read -0.054 ns of setup at xgs slow.

Commit 0723ff4 adds the drivers of pins over their slew limit to the final stage's capacitance list and puts a buf_4
beside a driver that has no larger size. Run r48 ran the final stage again on the same routed database:

::

  final: 1 drivers of pins over their slew limit at maximum RC
  final: scan clock buffer rebuffer577 sg13g2_buf_2 to sg13g2_buf_16, output slew 0.727 to 0.072 ns
  final: scan clock buffer rebuffer33115 sg13g2_buf_1 to sg13g2_buf_16, output slew 0.822 to 0.086 ns
  final: remap68413/Y sg13g2_a22oi_1 has no larger size, 1 loads behind load_buffer185267 (sg13g2_buf_4)
  eco: repaired, xgs   slow setup  -0.042 ns TNS     -0.89 ns, hold   0.241 ns TNS      0.00 ns
  eco: repaired, gpon  slow setup   0.049 ns TNS      0.00 ns, hold   0.241 ns TNS      0.00 ns
  eco: repaired, shift fast setup   2.790 ns TNS      0.00 ns, hold   0.086 ns TNS      0.00 ns

The stages up to routing were taken from r44's build folder, whose inputs these commits do not change (the content
stamps confirm it). The remaining ECO miss, -0.042 ns at xgs slow with the kit's Liberty on the bank 0 next-pointer
SRAM address, is the row of signoff/pending that the flow gate holds (-0.276 ns on r40). The flow gate passes on r48's
logs with 36 figures and that one row.

.. list-table::
   :header-rows: 1

   * - Figure
     - r40
     - r44
     - r48
   * - ECO xgs slow setup, kit Liberty
     - -0.276 ns
     - -0.144 ns
     - -0.042 ns
   * - ECO shift slow hold, kit Liberty
     - +0.190 ns
     - -0.406 ns
     - +0.241 ns
   * - Sign-off setup, worst
     - +0.143 ns
     - not read
     - +0.206 ns (gpon slow, scan_in[9] into ``u_registers.write_data_q[6]``)
   * - Sign-off hold, worst
     - +0.105 ns
     - -0.042 ns (shift slow)
     - +0.107 ns (fast)
   * - Hand-off xgs slow setup, kit Liberty
     - -0.258 ns
     - not read
     - -0.051 ns
   * - Core insertion, slow, xgs and gpon
     - 2.809 and 2.841 ns
     - not read
     - 2.976 and 2.996 ns

Own checks on r48 before the sign-off: check-names-final, eq-final (the final netlist proved equal to the RTL),
clock-report-routed, check-floorplan and check-top-metal all pass. The core insertion at the slow corner rose by
0.17 ns on r44's tree and stands 4 ps under its 3.0 ns limit in GPON mode.

Record and release run
----------------------

The record check compares the run's main figures with runs/signoff.csv within 2% (0.129 ns for a slack), and r48's
setup moved by 0.063 ns and its power by 1.3%. The record was renewed first, on commit 0723ff4 in r48's build folder,
with ``signoff run signoff/chapala_tm.toml -j 8 --only size,placement,routing,power,slack,constrained,exceptions,electrical,clocks --record``:
nine checks pass (electrical 37 of 37, slack 90 of 90, clocks 32 of 32), 54 minutes. Commit 6619aed holds that
file and the flow gate's renewed row.

The release run cloned 6619aed into the folder of r48, whose build folder held r48's layout, and ran
``make signoff SIGNOFF_FLAGS="-j 8 --release"``. No stage ran again (the content stamps matched), and CI dry run r49
ran beside it at the lowest priority. It took 112 minutes:

::

  PASS  slack        90 of 90 items passed, 4605 s
  PASS  ir           2 of 2 items passed, 5966 s
  PASS  routing      6 of 6 items passed, 6423 s
  PASS  record       112 of 112 items passed, 0 s
  SIGNOFF PASS chapala_tm: 30 passed; not applicable: frozen, rebuilt, levels, faults
  signoff: sign-off command and own checks passed

Setup +0.206 ns (gpon slow, scan_in[9] into the scan input of ``u_registers.write_data_q[6]``, held to the 6.43 ns
crossing limit in service), hold +0.107 ns, IR drop 0.081% (0.975 mV), power 200.6 mW, DRC 0 and LVS 14 of 14,
bench 19 of 19, coverage 99.5% of lines and 99.0% of branches, mutants 26 of 30 and 15 of 20 (survivors 5, 11, 21,
24, 90, 92, 100, 107 and 110), rtl 7 of 7 with 29 of 65,054 compare points on 20,000 random cycles. Every own check
passed: check-floorplan, clock-report-routed, check-top-metal, check-names-final, checks and layout-image-routed,
whose picture is the README's.

Hand-off
--------

``make handoff HANDOFF_RUN=r48`` on commit 0723ff4 wrote 21 views and 16 read-backs; the manifest names that commit
and run r48. 15 read-backs pass and one reads OPEN as listed: xgs slow setup with the kit's Liberty, -0.0507 ns.
With the sign-off's Liberty the read-backs give +0.257 ns setup at xgs slow, +0.240 ns at gpon slow and +0.107 ns
hold at the fast corner. Each deliberate failure of the check (the project's own XGS file, a file without clock
uncertainty, the clock at half its period, the abstract as written) fails as it must.

Not done
--------

The full rule deck was not run on this layout. The release run reused the stages up to routing from r44's build
folder rather than building them again. CI dry run r49, on a clean clone of commit 2c16d07 with an empty build folder
and HOME, ran beside the release run at the lowest priority and passed 12 of 12 steps in 78 minutes; its routed DEF
(SHA-256 f1f91e296b977619...) and final DEF (429d9d1dd445381f...) equal r48's byte for byte, so the build from scratch
gives the layout that was signed off. Its mutants check caught 26 of 30 and 15 of 20 (mutant 107's proof did not
finish, as in run r45).
