Final-stage change for the capacitance and scan port skew misses (r30)
=====================================================================

Run r30 is the whole sign-off run on the layout of commit 4d9c8fe. Its stages up to routing are those of run r28, whose build from an empty folder this run's folder was copied from, and their content stamps matched, so only the final stage ran again. The sign-off command ran alone on the final layout (DEF SHA-256 51945ec9...).

Cause
-----

r28 failed two checks. One inverter (rebuffer6848) drove 324.7 fF against 300 at the maximum RC corner, which sign-off takes as 1.12 times the nominal extraction that the flow times. And in shift mode, where scan_clk drives every tree, the register port's flip-flops were clocked 1.886 ns before the mean scan_clk arrival (limit 1.2), because the duty-cycle construction made the core tree about 0.5 ns longer than the flow's earlier tree while the register port's tree stayed short.

Fix
---

The final stage now changes the routed database before it writes the views:

- It extracts the routed wires, reads a copy with 1.12 times the capacitance and resizes each driver over its limit to the next cell of its kind (rebuffer6848, sg13g2_inv_1 to sg13g2_inv_2).
- It inserts sg13g2_buf_2 cells after u_reg_test_mux, ahead of the register port tree's root, until the root arrival has grown by 1.2 ns at the slow corner (13 cells, 21.214 to 22.463 ns on estimated wires).
- It repairs hold on estimated wires, because the later register port clock made a core flip-flop feeding the acknowledge synchronizer miss hold by 29 ps in shift mode at the fast corner (32 buffers).
- It legalizes only the changed cells, routes their nets again, and stops on any capacitance, router or antenna violation left (none).

The functional budgets of the register port count from the mean arrival of its flip-flops, so they follow the later clock.

Sign-off report
---------------

::

  SIGNOFF PASS chapala_tm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup slack was +0.257 ns worst (xgs, slow), gpon +0.970 ns and shift +0.924 ns at the slow corner, and hold +0.086 ns worst. The scan_clk port skew in shift mode was 0.552 ns (limit 1.2). Static IR drop was 1.86 mV (0.155%), DRC with the kit's main rules and LVS were clean, mutants were 86.7% caught (75% in control logic), coverage 99.70% of lines and 99.20% of branches, and the workload run's power was 205.0 mW. runs/signoff.csv was written again by this run.

On the final layout of this run, `make check-names-final` paired all 20,735 register bits, `make check-top-metal` passed after failing on its bad sample, and `make clock-report-routed` read the same core figures as r28: 3.191 ns high and 3.209 ns low at the slow corner in xgs (miss, the project's own item), insertion 2.807 ns and skew 0.271 ns. The floorplan check and `make checks` were not run again: the placement up to routing and the RTL are those of r28, where both passed.
