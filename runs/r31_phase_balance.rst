Core clock phases balanced after routing (r31)
==============================================

Run r31 is the whole ``make signoff`` on the layout of commit d05b729: the sign-off command with ``--record`` and then every own check. Its stages up to routing are those of run r28, built from a clean checkout into an empty folder, whose content stamps matched; only the final stage ran again. The final DEF's SHA-256 begins 0c14fe2bd89da500.

Cause
-----

On the r28 layout the routed clock report read the shortest core phase at the sinks as 3.191 ns high at the slow corner in XGS mode, against 3.2 ns (design-review findings R9 and D3). A stage trace of the worst sink, the clock pin of the bank 3 descriptor SRAM, showed why. An inverter passes the phase error at its input to its output with the sign turned and adds its own rise-fall difference, so along the chain the error alternates between the high and the low phase. In the delay chains below the trunk (ten sg13g2_inv_16 in a row with almost no load) the error passed through unchanged, while the heavier trunk and leaf stages each added 4 to 14 ps, so the error grew from 2 ps after the trunk root to 38 ps in the chain and reached the SRAM pin as 24 ps short of the half period. The slot registers behind the clock-gate copies had the same pattern. Resizing a chain inverter changes its own rise-fall difference by about 5 ps, which is the handle the clock stage lacked on estimated wires.

Fix
---

The final stage now reads its own extraction of the routed wires before it changes anything, and for each sink whose high or low phase is under 3.206 ns (the limit plus 6 ps for the rerouting of the change) it tries the other sizes of the inverters on the sink's way to the root (sg13g2_inv_4, _8 and _16), nearest first. A size is kept only where the shortest phase of every sink under that cell's input net rises, in XGS mode at both the slow and fast corners, no sink's earliest or latest arrival moves by more than 20 ps, and no slew at the cell rises over its limit. On the r28 database 58 inverters changed in the first pass (1,284 sinks under 3.206 ns before, none after); the second pass found nothing left. The latest slow arrival moved from 2.807 to 2.811 ns. The changed cells are legalized and routed again with the stage's other changes (capacitance resize, register port clock delay, hold repair).

The routed clock report also judges the phases at the PON clock mux output and at the test mux output now. Each new line was seen to fail on a copy of this database with one mux gate resized: u_clock_mux.u_xgs_gate as sg13g2_nand2_1 gave 3.1898 ns high at the mux output, and u_clock_mux.u_out as sg13g2_nand2_1 gave 3.1941 ns low at the test mux output.

Results
-------

::

  SIGNOFF PASS chapala_tm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  signoff: sign-off command and own checks passed

.. list-table::
   :header-rows: 1

   * - Figure
     - r30
     - r31
   * - Setup slack, worst (xgs, slow)
     - +0.257 ns
     - +0.258 ns
   * - Hold slack, worst (shift, fast)
     - +0.086 ns
     - +0.079 ns
   * - Port skew (scan_clk in shift)
     - 0.552 ns
     - 0.538 ns
   * - Shortest core phase at the sinks, xgs slow (routed report)
     - 3.191 ns high, 3.209 ns low
     - 3.206 ns high, 3.207 ns low
   * - Shortest core phase at the sinks, xgs fast
     - 3.201 ns high, 3.215 ns low
     - 3.206 ns high, 3.215 ns low
   * - Phases at the mux output, xgs slow and fast
     - not measured
     - 3.2004/3.2296 ns and 3.2096/3.2204 ns
   * - Phases at the test mux output, xgs slow and fast
     - not measured
     - 3.2136/3.2164 ns and 3.2146/3.2154 ns
   * - Core insertion and skew, xgs slow
     - 2.807 ns, 0.271 ns
     - 2.811 ns, 0.275 ns
   * - Power, workload run
     - 205.0 mW
     - 205.0 mW
   * - Static IR drop
     - 1.86 mV (0.155%)
     - 1.86 mV (0.155%)

Every other check passed as in r30: DRC with the kit's main rules and LVS clean, rtl 7 of 7 (27 of 65,144 compare points rest on 20,000 random cycles rather than a proof, as the check notes), mutants 86.7% caught (75% in control logic), coverage 99.70% of lines and 99.20% of branches, bench 19 of 19. The own checks all passed: floorplan (start utilization 62.21%), routed clock report in both rate modes at both corners, TopMetal2 (after failing on its bad sample), names (20,735 of 20,735 register bits paired), the six own simulations, and the routed picture. runs/signoff.csv was written by this run. The sign-off command ran for 93 minutes alone on the machine.
