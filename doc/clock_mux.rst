Core clock mux
==============

The core clock is either clk_xgs (155.52 MHz) or clk_gpon (77.76 MHz), two clocks with no fixed phase between them. ``u_clock_mux`` (module ``tm_clock_mux``) switches between them so that the core never sees a high or low phase shorter than 3.2 ns, and ``u_core_test_mux`` (module ``tm_clock_test_mux``) after it passes scan_clk in test mode. Both are built from library cells, instantiated by name, so that the constraints can set case analysis on their pins and the layout can fence them at the inner corner of the notch, next to the PON clock pins.

Structure
---------

Each side of the mux has the same four stages, running on its own clock. The XGS side is shown. The GPON side is the same with the names exchanged.

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Instance
     - Cell
     - Function
   * - (logic)
     - AND
     - ``xgs_request = select_xgs & gpon_enable_n``. The side asks for its clock only while the other side's enable is low.
   * - ``u_xgs_sync``
     - ``tm_sync``, 2 flip-flops
     - Synchronizes the request to clk_xgs.
   * - ``u_xgs_clk_inv``, ``u_xgs_enable``
     - sg13g2_inv_1, sg13g2_dfrbp_1
     - Enable flip-flop clocked on the falling edge of clk_xgs. Its Q drives the gate, its Q_N the other side's request.
   * - ``u_xgs_gate``
     - sg13g2_nand2_2
     - A = clk_xgs, B = xgs_enable. Gives the inverted clock while enabled and holds 1 otherwise.
   * - ``u_out``
     - sg13g2_nand2_2
     - Merges the two gated sides into ``core_clk``.
   * - ``u_xgs_reset``
     - ``tm_reset_sync``
     - Releases the port reset on clk_xgs for the synchronizer and the enable.

The test mux is three NANDs and an inverter: ``u_func_gate`` (the mux output and not test_mode), ``u_scan_gate`` (scan_clk and test_mode) and ``u_out`` merging them. ``xgs_active`` and ``gpon_active`` (the two enables) go back to ``tm_mode_control`` through synchronizers on the core clock.

Each stage is there for one reason:

- The request gate makes the mux break before make. A side can start only once the other side's enable flip-flop shows that it has stopped.
- The select and the other side's enable are asynchronous to this side's clock, so they pass two flip-flops before they are used.
- The enable changes on the falling edge, while its own clock is low. At that time the NAND output is 1 whatever B is, so enabling or disabling never shortens a phase. The clock then passes whole, from the next rising edge.
- When neither side is enabled, both gate outputs are 1 and the merge holds the core clock low. A stop is therefore always a long low phase.
- The gate and the merge form a NAND pair, and so do the two stages of the test mux. Each clock edge passes one rising and one falling NAND output in each pair, so the difference between rise and fall delay cancels. A single mux2 or AND-OR stage would lose 23 to 70 ps of one phase at the slow corner, and the XGS half period (3.215 ns) is only 15 ps above 3.2 ns.

Switching sequence
------------------

A rate change starts at pon_mode_xgs. ``tm_mode_control`` synchronizes it, closes the notch ports (alloc_ready, cmd_valid and dbru_valid low) and only then changes ``select_xgs``. Going from XGS to GPON:

#. ``select_xgs`` falls on a core clock edge, which is a clk_xgs edge, so ``xgs_request`` falls at once.
#. Two rising edges of clk_xgs later the synchronizer output falls, and at the next falling edge ``xgs_enable`` falls. The last high phase has passed whole, and the core clock stays low from that falling edge.
#. ``xgs_enable_n`` rises, so ``gpon_request`` rises. It is asynchronous to clk_gpon. The first rising edge of clk_gpon captures it, the second sets the synchronizer output, the falling edge after it sets ``gpon_enable``, and the next rising edge of clk_gpon is the first rising edge of the new core clock.
#. ``tm_mode_control`` sees ``gpon_active`` through its synchronizer, pulses ``recompute`` and raises alloc_ready 32 cycles of the new clock after it started.

The way back is the same with the clocks exchanged.

.. list-table::
   :header-rows: 1

   * - Change
     - Old clock runs on after the select changes
     - Core clock held low
     - Ports closed to alloc_ready high, at most
   * - XGS to GPON
     - 2.5 clk_xgs cycles (16.1 ns)
     - 2 to 3 clk_gpon periods (25.7 to 38.6 ns)
     - about 0.51 us
   * - GPON to XGS
     - 2.5 clk_gpon cycles (32.2 ns)
     - 2 to 3 clk_xgs periods (12.9 to 19.3 ns)
     - about 0.32 us

The low time is two periods of the new clock plus the wait for its first rising edge. If the first synchronizer stage resolves late, one more period of the new clock is added. The last column adds the interface's 4 cycles to close the ports, the 2.5 cycles of the old side, 4 periods of stop at most, and the 32 cycles before alloc_ready rises.

Why no phase is short
---------------------

Every high phase at the mux output is a whole high phase of one source clock, because each enable changes only while its own clock is low. Every low phase is either a whole low phase of one source, or a stop that lasts at least two periods of the new clock, because a side is requested only after the other side's enable has fallen and its own synchronizer has taken two edges. The two sides are never enabled together, since each request waits for the other side's inverted enable.

What remains is the difference between the rise and fall delays along the path. At the mux and test mux, the NAND pairs keep it to a few picoseconds (estimated at -7 to +6 ps at the slow corner in the specification, section Sizes and margins). The tree after the mux adds its own, which is why the phases are measured at the sinks too. The argument also assumes a 50% duty cycle at the clock ports, since any error there passes straight to the core.

Reset
-----

core_rst_n clears both enable flip-flops and both synchronizers at once. Both gate outputs go to 1 and the core clock stops low. If the reset arrives during a high phase, that phase is cut short. This is harmless, because the core is held in reset at the same time and the memories are initialized after the reset.

At the release, each side's ``tm_reset_sync`` lets go after two edges of its own clock. Both enables are low, so exactly the side that ``select_xgs`` names sends a request. Its clock reaches the core 4 to 5 of its own cycles after core_rst_n rises, and the core reset is released two core edges later. Both PON clocks must run whenever core_rst_n is released.

The core domain has no clock until one side is enabled, so ``select_xgs`` at the release is the reset value of its register in ``tm_mode_control``. If pon_mode_xgs names the other rate, the core runs an ordinary switch as soon as it is out of reset, and alloc_ready stays low until the switch and the initialization have both ended.

With test_mode high, each ``tm_reset_sync`` takes its port reset directly, through its sg13g2_mux2_1. The mux's flip-flops are not on a scan chain.

Constraints
-----------

The constraints create clocks on the ports only, so the core tree carries whichever port clock the case analysis leaves through the mux. The table under Results gives the case analysis that each mode sets on the mux's cells.

In every mode the mux's own flip-flops stay on clk_xgs and clk_gpon and are timed as ordinary registers of those clocks. The paths from ``select_xgs`` and from the other side's enable into the request synchronizers are crossings, bounded by a maximum delay of 6.43 ns with hold removed.

Case analysis turns each B pin into a constant, so two checks are left out of the mode constraints and must be made on the routed layout:

- The path from an enable flip-flop to its gate's B pin has half a period, from the falling edge to the next rising edge (3.215 ns in XGS).
- B must change after A has fallen at the gate. The enable's clock runs through ``u_xgs_clk_inv`` and the flip-flop, so this holds as long as that delay exceeds the skew between the two pins inside the fence.

Both are short paths inside the 40 um fence at the inner corner.

Verification
------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - What it must show
   * - Mode-switch simulation
     - Four switches in each direction under traffic, with the request landing at different points of the other clock's cycle. No high or low phase under 3.2 ns at the mux output, and no descriptor lost or repeated.
   * - Phases on the routed layout
     - High and low phase of the core clock at the mux output, at the test mux output and at every sink, at the slow and fast corners, in both rate modes. None under 3.2 ns.
   * - Half-period enable path
     - Routed delay from each enable flip-flop to its gate's B pin, against half the period, at both corners.
   * - Scan
     - The mux's flip-flops and the synchronizers are on no chain, and the shift simulation passes through every chain.

Results
-------

Figures marked r18 come from the routed layout of run r18 and will be refreshed from the release layout.

The mode-switch simulation (``make check-phase``) runs the testbench's mode_switch run and measures every high and low phase of ``core_clk`` at the output of ``u_clock_mux``. The cells there are the kit's models without delays, so it checks the switching sequence, and the delays of the routed cells are left to the clock report.

.. list-table::
   :header-rows: 1

   * - Run
     - Phases
     - Shortest high
     - Shortest low
     - Limit
     - Result
   * - mode_switch, seed 1
     - 144,286
     - 3.215 ns
     - 3.215 ns
     - 3.2 ns
     - pass
   * - the same, clk_xgs high for 3.0 ns of its period
     - 
     - 
     - 
     - 3.1 ns
     - fails, as it must

The routed clock report (``make clock-report-routed``) times each rate mode at each corner in a session of its own, on the extracted parasitics of the flow. Insertion is the latest arrival at a sink of the core tree, counted from the PON clock port through the mux, the test mux and the tree, with the 5% late derate. Skew is taken over every register and SRAM clock pin.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Insertion (r18)
     - Registers (r18)
     - Skew (r18)
     - Shortest high and low phase at the sinks (r18)
   * - xgs
     - slow
     - 2.294 ns
     - 1.801 to 2.294 ns
     - 0.494 ns
     - 3.194 and 3.145 ns, under 3.2 ns
   * - xgs
     - fast
     - 1.054 ns
     - 0.831 to 1.054 ns
     - 0.222 ns
     - 3.205 and 3.190 ns, the low phase under 3.2 ns
   * - gpon
     - slow
     - 2.314 ns
     - 1.820 to 2.314 ns
     - 0.494 ns
     - 6.409 and 6.360 ns
   * - gpon
     - fast
     - 1.061 ns
     - 0.838 to 1.061 ns
     - 0.222 ns
     - 6.420 and 6.404 ns

The limits are 3.0 ns of insertion, 0.6 ns of skew and 3.2 ns for each phase. The two rate modes differ by 20 ps of insertion, which is the other gate and its port wire. The short XGS phases at the sinks are design-review finding R9 and stay open. The phases at the mux and test mux outputs have not been measured on the routed layout.

The two checks that case analysis hides in the rate modes (see Constraints) are timed by the sign-off command as clock-gating checks in shift mode, where the gates carry no case analysis and clk_xgs keeps its period. Gating setup is the half-period path from the enable flip-flop to B, and gating hold shows that B changes after A has fallen. The figures are for the worse gate, ``u_xgs_gate``, from the sign-off slack group run on the r18 layout.

.. list-table::
   :header-rows: 1

   * - Corner
     - Gating setup slack (r18)
     - Gating hold slack (r18)
   * - slow
     - 2.500 ns
     - 0.381 ns
   * - typical
     - 2.693 ns
     - 0.218 ns
   * - fast
     - 2.806 ns
     - 0.130 ns

Each mode's constraints set this case analysis on the mux's cells, and the hand-off constraints carry the same lines.

.. list-table::
   :header-rows: 1

   * - Mode
     - Case analysis
     - Effect
   * - xgs
     - ``u_clock_mux.u_xgs_gate/B`` = 1, ``u_clock_mux.u_gpon_gate/B`` = 0, test_mode = 0, scan_en = 0
     - clk_xgs passes to the core tree, clk_gpon stops at its gate
   * - gpon
     - ``u_clock_mux.u_xgs_gate/B`` = 0, ``u_clock_mux.u_gpon_gate/B`` = 1, test_mode = 0, scan_en = 0
     - clk_gpon passes, clk_xgs stops at its gate
   * - shift
     - test_mode = 1, scan_en = 1, nothing on the gates
     - ``u_core_test_mux.u_func_gate`` blocks both PON clocks and scan_clk drives every tree

Phases at the sinks with the duty-cycle tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Figures come from the runs recorded in runs/. Run r25 measured the high and low phase at every core sink, on the tree with placement parasitics and on the routed layout with its extracted parasitics. You can repeat the two measurements with ``make clock-report`` and ``make clock-report-routed``.

.. list-table:: Shortest phases at the core sinks, run r25
   :header-rows: 1

   * - Layout
     - Mode
     - Corner
     - High (ns)
     - Low (ns)
   * - tree
     - xgs
     - slow
     - 3.208
     - 3.208
   * - tree
     - xgs
     - fast
     - 3.207
     - 3.214
   * - routed
     - xgs
     - slow
     - 3.201
     - 3.208
   * - routed
     - xgs
     - fast
     - 3.204
     - 3.214
   * - routed
     - gpon
     - slow
     - 6.417
     - 6.422
   * - routed
     - gpon
     - fast
     - 6.420
     - 6.428

In run r25 every XGS phase met 3.2 ns. The shortest high phase was on slot registers behind the gate copies, 1 ps above the limit at the slow corner. On the r28 layout, built with the same construction from the netlist that names every register as the RTL does, that margin was gone: the routed report reads 3.191 ns high and 3.209 ns low at the slow corner and 3.201 and 3.215 ns at the fast corner in XGS mode, with insertion 2.807 ns and skew 0.271 ns (slow) and 1.341 and 0.127 ns (fast). The sinks under 3.2 ns are slot registers behind the gate copies and the clock pins of the bank 2 and 3 descriptor SRAMs, so the phase at the sinks stays open. A stage trace of the tree read 3.207 ns of high phase at the test mux output at the slow corner in XGS mode (3.212 ns at the fast corner), so the mux and test mux lose about 8 ps at the slow corner, a little more than the estimate. The report does not yet cover the mux output, the test mux output or the half-period enable path.
