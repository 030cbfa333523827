Layout for release 1.0.1, whole sign-off with --record (r35)
===========================================================

Run r35 built the layout from commit 734d442 in the project's build folder (synthesis repeated and gave the same
netlist as release 1.0, byte for byte; every layout stage ran again) and then ran ``make signoff SIGNOFF_FLAGS="-j 8
--record"``, ``make handoff HANDOFF_RUN=r35`` and ``make drc-full-deck``. The final DEF's SHA-256 begins
70cb82c37178543c. It is no release run: the layout was built in a used folder, and one own check fails (below).

What changed from release 1.0
-----------------------------

- Capture is a fourth mode (``constraints/capture.sdc``): test_mode high, scan_en low, scan_clk on every tree, the
  18 ns port budgets of shift. The layout stages time and repair it with the other three modes.
- The notch: the floorplan replaces the database's reserved routing obstructions over the notch by ones that stop
  one spacing of each layer short of the two notch edges, and every pin ends on the outline.
- The final stage and a new timing ECO stage take their routed wires from OpenRCX on the DEF, with the technology
  LEF's cut resistances, at maximum RC for the slow corner and minimum RC for the fast one, as sign-off does. The
  ECO repairs setup and hold on them with 0.05 ns margins, with the clock trees kept as they are. The hand-off SPEF
  is the same extraction.
- Every layout stage's repair prices speed at 10 (the router's ``-area_per_period``).
- The hand-off read-back runs with the kit's Liberty (revision 0.1.4) and the one that sign-off reads (0.1.3), and
  fails on any negative slack that is not listed as open.

Flow figures
------------

- Start utilization 62.21% of the L core; placement 65.0% of the rows; global route without overflow.
- Route stage, on the router's nominal extraction with the kit's Liberty: xgs slow setup -0.046 ns, hold +0.051 ns;
  0 router violations, 0 antennas.
- Final stage: 0 drivers over their capacitance limit at maximum RC; clock phase balancing on the OpenRCX wires,
  1,409 sinks under 3.206 ns before, 68 after two passes, 70 inverters resized, shortest sink phase 3.2055 ns; 13
  buffers ahead of the register port's tree; 66 hold buffers; 149 cells changed, routed clean.
- Timing ECO, kit Liberty, maximum and minimum RC: before, xgs slow setup -0.260 ns (147 endpoints), hold -0.063 ns
  (xgs fast) and -0.154 / -0.134 ns (shift and capture, slow / fast); after, setup -0.213 ns (124 endpoints; 9 cells
  resized, further steps taken back), hold +0.050 ns everywhere (143 endpoints repaired, 2,847 buffers, 664 cells
  resized); 895 net wires routed again, 0 router violations, 0 antennas.

Sign-off
--------

::

  PASS  slack        90 of 90 items passed, 2443 s
  PASS  clocks       32 of 32 items passed, 5450 s
  PASS  sdc          46 of 46 items passed, 5452 s
  PASS  drc          3 of 3 items passed, 3879 s
  PASS  lvs          14 of 14 items passed, 2861 s
  PASS  routing      6 of 6 items passed, 5322 s
  N/A   record       67 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS chapala_tm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every other check passed too (lock, design, size, structure, bench, placement, grid, equiv, crossings, antenna,
coverage, parasitics, electrical, corners, power, rtl, macros, gatesim, ir, mutants, exceptions, constrained, goals).
Worst slack by mode at the slow and fast corners (ns):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, slow
     - Setup, fast
     - Hold, slow
     - Hold, fast
   * - xgs
     - +0.057
     - +2.403
     - +0.318
     - +0.108
   * - gpon
     - +0.057
     - +2.616
     - +0.318
     - +0.108
   * - shift
     - +0.799
     - +2.795
     - +0.318
     - +0.108
   * - capture
     - +0.799
     - +2.795
     - +0.318
     - +0.108

Other figures: port skew 0.549 ns, IR drop 1.18 mV (0.098%), power 202.4 mW (85.6 mW in the clock network), 2.94 mm2
of cells (173,953 placed cells without fill; 133,708 after synthesis), wire 11.47 m, mutants 86.7% (75% in control logic).

The worst setup path is no longer the linked list's: it is the crossing from ``u_registers.hold_address_q[15]``
(reg_clk) to ``u_registers.target_q[2]`` (core), bounded by one XGS period, which carries five sg13g2_dlygate4sd3
cells (about 3.5 ns at the slow corner) that the layout stages put in for hold in the test modes. In capture at the fast corner that path has +0.97 ns of hold slack, so most of that delay is not needed;
taking it out is left for the next layout.

Own checks
----------

``make signoff`` ended ``signoff: FAIL``. Passed: the floorplan check (with the new items ``pin_sides``, every pin
on its edge, and ``notch``, 14 layers obstructed a spacing back from the notch edges), the TopMetal2 check, the
register-name pairing of the final netlist (20,735 of 20,735), the six own simulations, the routed picture.

Failed: the routed clock report, on two of its items, in every mode and corner where they show:

- ``clock: xgs slow phases at u_clock_mux.u_out/Y, high 3.1992 ns, low 3.2308 ns (limit 3.20) MISS`` (3.2004 ns on
  the release 1.0 layout, whose report read the router's own extraction; the phases at every sink are at least
  3.205 ns, and at the test mux output 3.2103 ns).
- The next-pointer SRAMs clocked after their capture flip-flops: banks 0 to 3 by 0.020 to 0.060 ns at the fast
  corner, bank 2 by 0.009 ns at the slow corner, where the specification's plan allows an SRAM clock up to 0.3 ns
  before its capture flip-flops and never after. The read paths meet setup and hold in the sign-off timing.

Insertion 2.881 ns (xgs slow, limit 3.0), skew over all sinks 0.433 ns slow and 0.326 ns fast (limit 0.6).

Hand-off
--------

``make handoff`` built 21 views, with the capture constraints and its slow timing model. Its 16 read-backs (four
modes, two corners, two Liberty revisions) all passed but one, listed as open: xgs slow setup with the kit's Liberty,
-0.238 ns (from ``u_linked_list.chase_bank_q[0]`` to the bank 2 descriptor SRAM's address). With the Liberty that
sign-off reads the read-back gives +0.057 ns setup and +0.108 ns hold, the sign-off command's own figures within
1 ps. The half-period self-test failed as it must, and the abstract check passed (399 of 399 pins touch the outline
and are reachable) after failing on the writer's own abstract. The table is in the integration notes, section
Hand-off views.

Full rule deck
--------------

``make drc-full-deck`` ran ``signoff run`` on a copy of the configuration with ``extra_rules = true``, ``--only drc``,
in its own folder. Beside the sign-off run it was stopped by the out-of-memory killer (it runs at the lowest
priority for that); started again alone at 18:06 with two cores, it had finished the main rules (front, back,
wells) and was still in the recommended rules at the end of the session. There is no result.

CI dry run r36
--------------

A clean clone of commit 969c8cb (after r35: the route stage's repair called through tools/, documents) ran
``.ci/run`` with an empty HOME and a new build folder. Synthesis, names, equivalence, placement, the floorplan check,
the early check, the function checks, routing and the flow gate passed; the routed DEF equals r35's (SHA-256
deba5db0e02cc86c). The final stage with the ECO, the routed clock report and the final equivalence proof were still
running at the end of the session.
