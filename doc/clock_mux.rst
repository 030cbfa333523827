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

Figures come from the layout of run r31, which the release run r32 built again unchanged, unless a table names another run.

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

The routed clock report (``make clock-report-routed``) times each rate mode at each corner in a session of its own, on the extracted parasitics of the flow. Insertion is the latest arrival at a sink of the core tree, counted from the PON clock port through the mux, the test mux and the tree, with the 5% late derate. Skew is taken over every register and SRAM clock pin. The phases come from the late rising and falling arrivals at each pin.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Insertion
     - Registers
     - Skew
     - High and low phase at the mux output
     - At the test mux output
     - Shortest high and low phase at the sinks
   * - xgs
     - slow
     - 2.811 ns
     - 2.602 to 2.811 ns
     - 0.275 ns
     - 3.2004 and 3.2296 ns
     - 3.2136 and 3.2164 ns
     - 3.206 and 3.207 ns
   * - xgs
     - fast
     - 1.341 ns
     - 1.214 to 1.341 ns
     - 0.127 ns
     - 3.2096 and 3.2204 ns
     - 3.2146 and 3.2154 ns
     - 3.206 and 3.215 ns
   * - gpon
     - slow
     - 2.823 ns
     - 2.614 to 2.823 ns
     - 0.275 ns
     - 6.4198 and 6.4402 ns
     - 6.4303 and 6.4297 ns
     - 6.423 and 6.421 ns
   * - gpon
     - fast
     - 1.345 ns
     - 1.218 to 1.345 ns
     - 0.127 ns
     - 6.4268 and 6.4332 ns
     - 6.4310 and 6.4290 ns
     - 6.422 and 6.429 ns

The limits are 3.0 ns of insertion, 0.6 ns of skew and 3.2 ns for each phase, and every figure meets them. The two rate modes differ by 12 ps of insertion, which is the other gate and its port wire. The mux output keeps 0.4 ps above 3.2 ns of high phase at the slow corner in XGS mode: its NAND gates are fixed cells of the RTL, and the test mux after it gives most of the loss back (3.2136 ns). The lines for the mux and test mux outputs were seen to fail on copies of the database with one mux gate resized to sg13g2_nand2_1 (3.1898 ns at the mux output, 3.1941 ns at the test mux output).

The two checks that case analysis hides in the rate modes (see Constraints) are timed by the sign-off command as clock-gating checks in shift mode, where the gates carry no case analysis and clk_xgs keeps its period. Gating setup is the half-period path from the enable flip-flop to B, and gating hold shows that B changes after A has fallen. The figures are for ``u_xgs_gate``, the worse gate, from the sign-off command's timing reports of run r31.

.. list-table::
   :header-rows: 1

   * - Corner
     - Gating setup slack
     - Gating hold slack
   * - slow
     - 2.381 ns
     - 0.473 ns
   * - typical
     - 2.633 ns
     - 0.258 ns
   * - fast
     - 2.780 ns
     - 0.148 ns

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

Phases at the sinks
~~~~~~~~~~~~~~~~~~~

The tree alone does not hold every sink at 3.2 ns. Run r25 met the limit on the tree built from the r22 netlist, with 1 ps to spare, but on the r28 layout the routed report read 3.191 ns high at the slow corner in XGS mode, at the clock pins of the bank 2 and 3 descriptor SRAMs and at slot registers behind the clock-gate copies. An inverter passes the phase error at its input to its output with the sign turned and adds its own rise-fall difference. The delay chains of near-unloaded sg13g2_inv_16 below the trunk pass the error on unchanged, and the heavier stages each add a few picoseconds, so the error reached 24 ps at the SRAM pins.

The final stage therefore balances the phases on the routed wires (run r31). It extracts the routed layout, and for each sink under 3.206 ns it tries the other sizes of the inverters on the sink's way to the root, nearest first, keeping a size only where every sink under that cell gains in both corners, no arrival moves by more than 20 ps and no slew rises over its limit. On the release layout 58 inverters changed, most of them in the delay chains, and the changed cells were routed again with the stage's other changes. ``make clock-report`` still reads the tree before that balancing, so its phase figure is an estimate: 3.194 ns high at the slow corner on the tree of run r28, which the release run built again unchanged. The routed report above is the one that sign-off takes.
