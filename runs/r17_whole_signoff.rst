Whole sign-off run on the r15 layout (r17)
==========================================

``make signoff`` ran on commit 1ba39d0 (the r15 RTL and flow, rebuilt from a clean build folder to the same layout as r15), with the sign-off command at six cores and ``--record``. The command took 117 minutes, 6,988 seconds of it in the rtl check. Its last line::

    SIGNOFF FAIL chapala_tm (not signed off): 18 passed; failed: equiv, structure, power, ir, parasitics, record;
    open: bench, coverage, mutants, gatesim, rtl, drc; not applicable: frozen, rebuilt, levels, faults

Every failed check except record failed only on its open-item row, which no longer had a miss under it: the netlist-reading fault of r14 is gone, and equiv, structure, power, IR drop and parasitics all passed their items. Record failed because the run wrote ``runs/signoff.csv`` for the first time and had nothing to compare. Passed: lock, design, size, placement, grid, crossings (14 items), antenna, electrical (28), corners, slack (66), lvs (14), exceptions, constrained (26), clocks (27), sdc (36), macros (23), routing and goals.

.. list-table::
   :header-rows: 1

   * - Figure
     - r17
   * - Worst setup slack, every mode and corner
     - +0.167 ns (xgs, slow)
   * - Worst hold slack
     - +0.028 ns (shift, fast)
   * - Power in the workload run, xgs
     - 163.7 mW (50.8 mW in the clock network)
   * - Static IR drop
     - 0.076% (0.91 mV) on VDD, 0.07% on VSS, with the supplies over the 50 TopMetal1 pin shapes of each rail
   * - DRC
     - 3 Metal1 markers (M1.e)
   * - Synthesized cells
     - 124,371

Open items that still failed:

* drc, M1.e: three Metal1 spacing markers at y 546.67 um, x 1,692 to 1,886 um. Traced in the merged GDS: a routed Metal1 wire (0.16 um wide, 83 um long) runs 0.18 um above the top edge of the bank-2 next-pointer SRAM, whose Metal1 fills its whole outline. A line wider than 10 um with a parallel run over 10 um needs 0.60 um by the technology LEF's spacing table, but the detailed router held the wire at the minimum spacing from the abstract's obstruction. The route stage now puts a Metal1 obstruction band of 0.6 um around every SRAM before global routing (commit bdd8ac0, in r18).
* rtl: "2141 of 12629 registers' next states differ from the RTL", and 18 macro inputs (the statistics and queue-table SRAM addresses). The check's points file lists 15,782 registers that it found only in the final netlist, plain vectors such as ``u_queue_table.copy_timer_q`` among them, and 1,808 unmatched registers; the differing registers are those fed by them (the classifier entries from the register-port hold registers, for example). The register-paired proof of the synthesized netlist against the RTL passes, the sign-off equiv check proves the final netlist equal to the synthesized one, and every bench run but min_packets passes on both netlists (gatesim). The cause inside the check is not traced.
* bench, coverage, mutants and gatesim: min_packets (finding R14), fixed in r18.

The own checks of ``make signoff`` then ran. The floorplan check, the TopMetal2 check (which first failed on its sample with a TopMetal2 box), and the own simulations (model self-test, four-state reset, random start, clock phases in the mode-change run, scan shift through all 16 chains) passed. The clock reports missed the phase target: at the slow corner in xgs the shortest high phase at the sinks was 3.166 ns with placement parasitics and 3.161 ns on the routed layout with its extracted parasitics, and the shortest low phase 3.177 and 3.181 ns.
