Release 1.2: layout, record, hand-off and release run (r51, r52, r53)
=====================================================================

Layout, r51
-----------

A clone of commit 524b9b0 (the RTL of run r50) with an empty build folder ran ``make final``: synthesis to the merged
GDS in 83 minutes at 4 threads. Synthesis gives 133,566 cells (133,552 in the sign-off's count, 133,493 on release
1.1). After the clock tree xgs slow setup read -0.015 ns (TNS -0.02 ns), and the route stage ended at +0.057 ns with
0 router and 0 antenna violations::

  route: detailed route, extracted, xgs   slow setup   0.057 ns TNS      0.00 ns, hold   0.223 ns TNS      0.00 ns
  route: detailed route, extracted, shift fast setup   2.784 ns TNS      0.00 ns, hold   0.051 ns TNS      0.00 ns

The final stage resized 661 inverters for the clock phases (every sink at least 3.206 ns on its estimate), moved the
clock pins of the bank 0 and bank 1 next-pointer SRAMs, sized two scan clock buffers, and put 13 buffers ahead of the
register port's tree. The timing ECO, which times with the kit's cell Liberty at maximum RC, left one miss::

  eco: extracted, xgs   slow setup  -0.433 ns TNS     -4.16 ns, hold   0.205 ns TNS      0.00 ns
  eco: repaired, xgs   slow setup  -0.163 ns TNS     -2.52 ns, hold   0.205 ns TNS      0.00 ns

Its ends are the address pins of the next-pointer and descriptor SRAMs of banks 0 to 2, from the chase and bank
arbitration logic that the waiting prefetch's terms lengthened. On release 1.1 the same row was -0.042 ns. The flow
gate's row in signoff/pending now holds -0.163 ns, and ``scripts/flow_gate.py`` on r51's logs gives
``flow gate: PASS, 36 figures, 1 open as listed in signoff/pending``.

Record
------

The layout moved the wire length by 4.5% (11.17 to 11.68 m), beyond the record check's 2%, and the bench figures
had moved with the RTL (run r50). ``runs/signoff.csv`` was renewed in two ``--only ... --record`` runs: lock, design
and bench on commit 0f299ca (3 passed, bench 19 of 19), and size, placement, routing, power, slack, constrained and
exceptions on commit e636f66 (7 passed)::

  figures: synth_cells=1.3355e+05 ... cell_area_um2=2.9186e+06 wire_length_um=1.1677e+07 power_mw=199.9
           setup_slack_ns=0.23313 hold_slack_ns=0.10836 timed_endpoints=2.5177e+05 exceptions=16 excepted_endpoints=83564

A first release run on commit e636f66, started beside the layout record run, was stopped after 13 checks had passed (lock, design, size, structure, antenna, grid, crossings, drc, placement,
equiv, rtl, lvs, coverage),
because its record check would have compared the new wire length with release 1.1's.

Hand-off
--------

``make handoff HANDOFF_RUN=r51`` on commit e636f66: 21 views and 16 read-backs, 15 pass. The kit-Liberty read-back
at xgs slow is OPEN as listed, at -0.1712 ns; with the sign-off's Liberty the same file reads +0.2329 ns. Its own
failing samples (the project's xgs constraints, no clock uncertainty, the XGS clock at half its period, the abstract
as the writer left it) failed as they must.

Routed clock report
-------------------

``make clock-report-routed`` on r51 passes: insertion 2.766 ns (xgs) and 2.787 ns (gpon) at the slow corner, skew
0.409 ns over all sinks, every sink's high and low phase at least 3.205 ns, the mux output 3.2060 ns high at xgs
slow, and every SRAM clock 0.082 to 0.220 ns (slow) and 0.043 to 0.113 ns (fast) ahead of its capture registers.

Release run, r52
----------------

A clean clone of commit 81d9b78, build/ linked to r51's folder (nothing was rebuilt), ran
``make signoff SIGNOFF_FLAGS="-j 8 --release"`` beside CI dry run r53::

  PASS  bench        19 of 19 items passed, 1703 s
  PASS  slack        90 of 90 items passed, 4840 s
  PASS  ir           2 of 2 items passed, 5698 s
  PASS  mutants      2 of 2 items passed, 6430 s
  PASS  record       112 of 112 items passed, 0 s
  SIGNOFF PASS chapala_tm: 30 passed; not applicable: frozen, rebuilt, levels, faults
  signoff: sign-off command and own checks passed

IR drop 0.084% (VDD, 1.01 mV). rtl: 20,698 of 20,728 registers' next states proved, the rest on 64 random runs of
20,000 cycles. Mutants 26 of 30 and 15 of 20, the survivors those of run r45 and 107. The names check pairs 20,726
RTL register bits. Start utilization 62.37%.

CI dry run, r53
---------------

A clean clone of commit 81d9b78 ran ``.ci/run`` with HOME set to an empty folder, beside the release run at low
priority. CI linked build/ to a new empty folder and passed 12 of 12 steps in 84 minutes (function 3,145 s, route
3,217 s, final 1,662 s). Its routed DEF (SHA-256 ac3d5d49...) and final DEF (2dedeeae...) equal r51's byte for byte,
and its function step gave mutants 26 of 30 and 15 of 20 and coverage 99.52% of lines and 98.98% of branches.
