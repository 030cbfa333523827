Routed clock report: the PON mux output's phase and the next-pointer SRAM clocks (r37)
=========================================================================================

Run r37 took the routed database of CI dry run r36 (the same routed DEF as r35, SHA-256 deba5db0e02cc86c) and ran
the final stage and the timing ECO on it three times, each time with a changed final stage, and the routed clock
report after each. It answers the two items on which the routed clock report failed on r35 and in CI run r36 (the
only step of that CI run that failed): the PON clock mux output's high phase, 3.1992 ns at xgs slow against 3.2 ns,
and the four next-pointer SRAMs clocked up to 0.060 ns after their capture flip-flops at the fast corner. The third
version is commit 4e425c9. The build folder of r37 was lost with its machine; release run r38 rebuilt the layout from
a clean checkout of that commit (see ``r38_release.rst``), and its figures stand in the README. The figures below are
those that r37's logs printed; r38's final stage printed the same lines for attempt c, and its final DEF is the same.

The PON clock mux output
------------------------

The XGS clock reaches the mux through its port's own small tree (``clkbuf_0_clk_xgs`` and
``clkbuf_leaf_0_clk_xgs``), whose inverters set the high phase that the mux passes on. The final stage now tries every
combination of their sizes, keeps those that give both mux outputs at least 3.2 ns in both corners, and of those the
one that moves the core root's high phase least, since the sinks are balanced after it. It chose sg13g2_inv_8 for
both: the mux output's high phase went from 3.1991 to 3.2045 ns at the slow corner, the core root's high phase moved
by +5 ps (slow) and +3 ps (fast), and the sink balancing then started from 195 sinks under 3.206 ns and left 7.

The SRAM clock pins
-------------------

For an SRAM whose clock leads its capture registers by less than 0.02 or more than 0.28 ns in either corner, the final
stage takes the clock nets of the same polarity, behind no clock gate, with room under the fanout limit and a driver
within 400 um, guesses each one's lead, and times the pin on each remaining candidate with its new wire estimated:
the lead must lie within 0.04 to 0.25 ns in both corners, and among those it keeps the net with the most setup slack
on the SRAM's inputs over every loaded mode and corner.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Choice of net
     - Routed clock report
     - Setup at xgs slow, kit Liberty, maximum RC: before and after the ECO
   * - a
     - lead nearest 0.08 ns
     - pass
     - -0.667 / -0.433 ns; two pins moved to other branches, and the bank 2 descriptor address paths lost 0.14 ns of
       reconvergence credit (0.404 to 0.266 ns)
   * - b
     - guessed lead in the window, then most slack by the guess
     - miss: bank 3's next-pointer SRAM 0.017 ns late at the slow corner, behind a long new wire
     - -0.519 / -0.390 ns
   * - c (4e425c9)
     - each candidate timed with the pin on it, lead 0.04 to 0.25 ns in both corners, most input slack
     - pass
     - -0.454 / -0.366 ns

Attempt c moved the four next-pointer SRAM clocks: bank 0 to ``clknet_1_0_0_clock_east_4_8_0_delay_2_net`` (its worst input slack
at xgs slow with the kit's Liberty from -0.098 to -0.213 ns), bank 1 to ``clknet_leaf_14_clock_east_4_3_0_delay_2_net`` (-0.120 to
-0.309 ns), bank 2 to ``clknet_5_0_0_clock_east_4_5_0_delay_2_net`` (-0.158 to -0.334 ns) and bank 3 to
``clknet_3_1_0_clock_east_4_12_0_delay_2_net`` (-0.197 to -0.306 ns).

With attempt c the routed clock report passed: the four next-pointer SRAMs lead their capture registers by 0.057 to
0.249 ns at the slow corner and 0.054 to 0.075 ns at the fast one, mux output high phase 3.2044 ns (slow) and 3.2112 ns (fast), every sink at least 3.205 ns. The
final stage put in 86 hold buffers and changed 114 cells, routed clean. After the ECO, hold was at least +0.051 ns
everywhere with the kit's Liberty. A session of our own with the Liberty that sign-off reads (revision 0.1.3) at
maximum RC read +0.04 ns worst setup at xgs slow (the next-pointer address paths about +0.08 ns, the register port
crossing into ``u_registers.target_q[2]`` about +0.06 ns), and ``make eq-final`` proved the final netlist equal to the
RTL.

What it costs
-------------

Setup with the kit's cell Liberty (revision 0.1.4) at xgs slow is worse than on r35: -0.366 ns after the ECO against
-0.213 ns, on the linked list's SRAM address paths: the four next-pointer SRAMs are now clocked earlier, and every picosecond
of their lead comes off their address paths. That miss was open before r37 (see the integration notes, Open items at
hand-off) and stays listed; its best figure remains r35's.
