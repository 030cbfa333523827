Integration notes
=================

Chapala-TM is delivered as one hard block, ``chapala_tm``, with an L-shaped outline in IHP SG13G2. Its north-east quarter is left free for the PHY's PCS and the MAC's transmit DMA, and the ports that they use face that notch. The switch port is on the west edge, and the register and scan ports are on the south edge. Signals inside the block use Metal1 to Metal5, its supplies come up to vertical TopMetal1 straps, and TopMetal2 over the block belongs to the chip. What each port does is specified in the interface specification. These notes give what you need to place, clock, power and test the block in the chip.

These notes describe release 1.3. Its RTL is release 1.2's with four repairs, and its layout is run r57 with the final stage and timing ECO of run r61. That layout has no whole sign-off. The sections Clock insertion and Hand-off views give the figures of run r55, release 1.3's first layout, whose RTL lacks the last repair; the figures measured on r57 are in Open items at hand-off. The sections Outline and pins and Scan give those of the 1.0.1 layouts (runs r38 and r35) where a sentence names them, and the figures of the other sections (power grid and IR drop, port budgets, SRAMs) come from the release 1.0 layout (runs r31 and r32) and were not measured again, except where a sentence names a later run. The manifest in the hand-off folder names the commit and the run that its views were built from.

Outline and pins
----------------

The outline is the bounding box of 2,600 by 2,600 um less its north-east quarter, so the notch is the square from (1,300, 1,300) to (2,600, 2,600) um. The block's cells lie 30 um inside every edge of the L, and the band between holds the block's wires to its pins.

.. list-table::
   :header-rows: 1

   * - Corner of the outline
     - x (um)
     - y (um)
   * - south-west
     - 0
     - 0
   * - north-west
     - 0
     - 2,600
   * - north end of the notch
     - 1,300
     - 2,600
   * - inner corner of the notch
     - 1,300
     - 1,300
   * - east end of the notch
     - 2,600
     - 1,300
   * - south-east
     - 2,600
     - 0

Every signal pin is a shape of 0.20 by 0.72 um on Metal2 or Metal3 at an edge of the outline. The coordinates of each pin are in the LEF abstract and in the PINS section of the routed DEF, both among the hand-off views.

.. list-table::
   :header-rows: 1
   :widths: 20 10 44 10 16

   * - Edge
     - Layer
     - Ports
     - Pins
     - Clock
   * - West, x = 0, y from 1,320 to 2,113 um
     - Metal3
     - sw_desc_valid, sw_desc_ready, sw_desc_data[63:0], sw_drop_valid, sw_drop_ready, sw_drop_handle[17:0], sw_clk, sw_rst_n
     - 88
     - sw_clk
   * - Notch, vertical edge, x = 1,300, y from 1,306 to 1,600 um
     - Metal3
     - alloc_valid, alloc_ready, alloc_start, alloc_data[23:0], core_rst_n, pon_mode_xgs
     - 29
     - core
   * - Notch, horizontal edge, y = 1,300, x from 1,306 to 2,550 um
     - Metal2
     - clk_xgs, clk_gpon, cmd_valid, cmd_ready, cmd_data[127:0], dbru_valid, dbru_data[28:0]
     - 162
     - core
   * - South, y = 0, x from 874 to 1,412 um
     - Metal2
     - reg_clk, reg_rst_n, reg_req, reg_we, reg_addr[15:0], reg_wdata[31:0], reg_ack, reg_rdata[31:0]
     - 85
     - reg_clk
   * - South, y = 0, x from 1,418 to 1,637 um
     - Metal2
     - scan_clk, test_mode, scan_en, scan_in[15:0], scan_out[15:0]
     - 35
     - scan_clk

The PON clocks, core_rst_n and pon_mode_xgs sit within 12 um of the inner corner of the notch, next to the clock mux. Every pin ends on the outline, on the west and south edges and on the two notch edges (x = 1,300 um and y = 1,300 um) alike, so your wire meets it at the boundary of the L. Inside the block the notch is held by routing obstructions that stop one spacing of each layer short of the notch edges (0.21 um on Metal2 to Metal5), so that the block's own router keeps out of the notch while the pins on its edges stay free. The floorplan check (``pin_sides`` and ``notch``) and the abstract check confirm both; each failed on the release 1.0 layout, whose notch pins ended 0.28 um short of the outline (run r34).

Keep-outs
---------

The abstract blocks Metal1 to TopMetal1, with every via layer between them, over the whole L, except around each signal pin: on the pin's layer the obstruction keeps one spacing (0.21 um) from the pin on every side, and the pin itself ends on the outline. Do not place cells or route chip wires on those layers inside the outline. TopVia2 and TopMetal2 are open over the whole block, and the notch is open on every layer, because the block draws nothing there.

The block draws nothing on TopVia2 or TopMetal2. Any TopMetal2 that you run over it, power included, must keep to the kit's rule TM2.bR: 5 um of space between TopMetal2 lines where one of them is wider than 5 um and they run side by side for more than 50 um. The kit's rule deck lists TM2.bR among its recommended rules, so run those rules on the chip. On the block itself the kit's full rule deck is clean: the main deck with its recommended rules enabled (590 rules, TM2.bR among them) in the release run's drc check, and with the maximal rule set added (latch-up, fill, slit, well and implant rules, 862 rules in all) in one run of ``make drc-full-deck`` on the release layout, 0 violations in each (run r38). Neither run looks inside the kit's SRAM macros, and neither checks density, which the chip's fill decides.

Power
-----

The block's VDD and VSS pins are its vertical TopMetal1 straps, 2.2 um wide. There are 51 of each, and the two nets alternate every 25 um.

.. list-table::
   :header-rows: 1

   * - Net
     - Straps, left edge x (um)
     - Over the west part (x below 1,300 um)
     - Over the east arm (x above 1,300 um)
   * - VDD
     - 66.64 + 50 k, k = 0 to 50
     - 25 straps, y from 30.0 to 2,567 um
     - 26 straps, y from 30.0 to 1,298.4 um
   * - VSS
     - 41.64 + 50 k, k = 0 to 50
     - 26 straps, y from 29.6 to 2,567 um
     - 25 straps, y from 30.0 to 1,298.4 um

Connect the chip's grid to the straps from horizontal TopMetal2 lines through TopVia2, with a via at every crossing of a line with a strap of its own net. Cross every strap, and over the east arm keep the lines below y = 1,298 um, where those straps end. Space the lines as TM2.bR asks (see Keep-outs).

The block's static IR drop is limited to 3% of each rail, counted from its own TopMetal1 pins. Drops at the chip and block levels add, so the chip's budget for each rail must allow the block's 3% on top of the chip grid's own drop from the pads to those pins.

.. list-table::
   :header-rows: 1

   * - Rail
     - Limit
     - Measured (r31)
   * - VDD
     - 3%
     - 0.155% (1.86 mV)
   * - VSS
     - 3%
     - 0.077% (0.92 mV)

The run fed the block over every TopMetal1 pin shape. A grid that feeds only some of the straps gives more drop than that, which is another reason to cross them all.

Clocks and port budgets
-----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Must run
   * - clk_xgs
     - 155.52 MHz
     - whenever core_rst_n is released or being released, in both rate modes
   * - clk_gpon
     - 77.76 MHz, asynchronous to clk_xgs
     - the same
   * - sw_clk
     - 125 MHz, asynchronous
     - while sw_rst_n or core_rst_n is being released, and in service
   * - reg_clk
     - 50 MHz, asynchronous
     - while reg_rst_n is being released, and in service
   * - scan_clk
     - 25 MHz
     - only with test_mode high

The core clock is clk_xgs in XGS mode and clk_gpon in GPON mode, so the MAC must drive and sample the notch ports on the PON clock of the current mode. Both PON clocks must keep running during a reset and during a rate change, because the mux's synchronizers and the core's reset release need edges on each of them. Deliver clk_xgs with a 50% duty cycle. Any duty-cycle error at the port passes straight to the core clock, whose high and low phases must stay at 3.2 ns or more while the half period is 3.215 ns. The note Core clock mux describes the mux.

Each port budget counts from the clock's arrival at one register of the block, named by ``-reference_pin`` in the hand-off constraints. That register is the one of its clock whose arrival lies nearest the mean over all the clock's registers at the slow and fast corners, so the block's clock insertion is not part of the budget. Every port has a flip-flop at the boundary, and every port register lies within 500 ps of that mean at every corner, the bound of the sign-off clock check for a block with macros, which passed in r31. Inputs are timed as driven by sg13g2_buf_4 and outputs against a load of 20 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input and output budget
     - In XGS mode
     - In GPON mode
   * - alloc_*, cmd_*, dbru_*
     - core
     - 40% of the core period
     - 2.572 ns
     - 5.144 ns
   * - sw_desc_*, sw_drop_*
     - sw_clk
     - 4.0 ns
     - 4.0 ns
     - 4.0 ns
   * - reg_req, reg_we, reg_addr, reg_wdata, reg_ack, reg_rdata
     - reg_clk
     - 9.0 ns
     - 9.0 ns
     - 9.0 ns
   * - scan_in, scan_out, and in shift every data port
     - scan_clk
     - 18.0 ns, shift only
     - 
     - 

The minimum delay of every budget is 0 ns against the same reference. pon_mode_xgs and the three resets are asynchronous and may change at any time. In service the scan inputs carry a nominal 1 ns against the core clock, since they are read only while scan_en is high.

Clock insertion
---------------

To use the budgets above, the MAC's notch registers must see the PON clock when the block's registers do, and the switch's registers must see sw_clk when the block's do. Balance the chip's clock tree so that its delay to those registers equals its delay to the block's clock pin plus the block's own insertion below. The mean is midway between the early and late arrival, with the 5% derates of the constraints. The register range runs from the earliest to the latest late arrival over the registers of the core tree.

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode
     - Corner
     - Mean arrival
     - Register range
     - Skew over all sinks
   * - clk_xgs
     - xgs
     - slow
     - 2.454 ns
     - 2.660 to 2.884 ns
     - 0.266 ns
   * - clk_xgs
     - xgs
     - fast
     - 1.206 ns
     - 1.313 to 1.534 ns
     - 0.221 ns
   * - clk_gpon
     - gpon
     - slow
     - 2.465 ns
     - 2.682 to 2.906 ns
     - 0.266 ns
   * - clk_gpon
     - gpon
     - fast
     - 1.223 ns
     - 1.336 to 1.556 ns
     - 0.221 ns
   * - sw_clk
     - xgs and gpon
     - slow
     - 1.303 ns
     - 
     - 
   * - sw_clk
     - xgs and gpon
     - fast
     - 0.628 ns
     - 
     - 
   * - reg_clk
     - xgs and gpon
     - slow
     - 2.727 ns
     - 
     - 
   * - reg_clk
     - xgs and gpon
     - fast
     - 1.239 ns
     - 
     - 
   * - scan_clk
     - shift and capture
     - slow
     - 2.794 ns
     - 
     - 
   * - scan_clk
     - shift and capture
     - fast
     - 1.392 ns
     - 
     - 

The mean arrivals come from the sessions that write the hand-off constraints, with the slow corner on maximum RC and the fast corner on minimum RC. The register ranges and skews come from the routed clock report (``make clock-report-routed``) on the final SPEF at nominal RC (run r55). The two rate modes differ by 11 to 22 ps, the delay of the other gate and port wire in the mux. XGS needs the tighter balance, because its notch budget is 2.572 ns. The mean arrivals are taken with the derates of the constraints and the corner parasitics, the register ranges with the late derate and nominal parasitics, so the two columns do not compare directly.

reg_clk arrives late because the final stage delays the root of the register port's tree by a chain of 13 buffers, about 1.2 ns at the slow corner, so that in shift mode, where scan_clk drives every tree, the port's flip-flops lie near the mean scan_clk arrival.

Resets
------

Each reset is active low, asserted asynchronously and released through a synchronizer in every domain that it reaches, so you may release it without regard to any clock. The resets may be applied alone or together, in any order.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clocks that must run
   * - core_rst_n
     - 300 ns
     - clk_xgs, clk_gpon and sw_clk
   * - sw_rst_n
     - 300 ns
     - sw_clk
   * - reg_rst_n
     - 300 ns
     - reg_clk

What each reset clears, the state of the ports while it runs and the time to the first transfer afterwards are in the interface specification, section Clocks and resets. Note that core_rst_n is followed by up to 300 core cycles of memory initialization, during which alloc_ready stays low and register requests are not answered. Hold all three resets high while you shift scan chains.

Rate change
-----------

The block changes rate when pon_mode_xgs changes. On the MAC side, the sequence is:

#. Let every started allocation end, up to its command with bit 0 set, and hold back any allocation not yet accepted.
#. Change pon_mode_xgs. Keep both PON clocks running.
#. Within 4 cycles of the old clock the block drops alloc_ready, cmd_valid and dbru_valid. The core clock then stops low for a few cycles and restarts on the new PON clock.
#. Move your notch logic to the new PON clock and wait for alloc_ready. It rises 32 cycles of the new clock after that clock starts, and STATUS bit 0 then shows the new mode.

The whole change takes about 0.51 us from XGS to GPON and 0.32 us from GPON to XGS. Descriptors are accepted from the switch throughout, and queued descriptors are kept, except that one with a GEM port ID above 4,095 is dropped when it is picked in GPON mode, with its handle returned.

Allocations
-----------

Send each allocation at least 64 core cycles before its alloc_start strobe: 412 ns in XGS mode and 823 ns in GPON mode. In that time the block reads the T-CONT's queue state and the first two descriptors of each queue into a context slot. The first command is offered within 9 core cycles of the strobe when the conditions of the interface specification (section Start latency) hold. In short, the allocation's load began at its acceptance, with no other load under way, and ended before the strobe, no other allocation is active, the strobe comes at least 16 cycles after the end of the previous allocation of the same T-CONT, no other allocation's load begins in the 11 cycles before that end (no acceptance in those cycles, and every allocation accepted before them and not started was accepted with no other load under way), the strobe comes at least 32 cycles after the end of the allocation two places before, and cmd_ready stays high.

The block accepts up to 16 allocations that have not ended but holds only ``NUM_SLOTS`` of them in slots, 2 in this build. A later allocation is loaded only when a slot has been freed by an earlier one moving on to the scheduler, so with more allocations waiting than slots, the next one's 64 cycles start later than its acceptance. If you rely on the start latency for every allocation, keep at most ``NUM_SLOTS`` allocations accepted and not yet started.

The grant in alloc_data counts only the bytes available for GEM or XGEM frames. Where the bandwidth map asks for a DBRu, subtract the DBRu bytes from GrantSize before you send the allocation, and set bit 23 so that the block reports the T-CONT's occupancy on the DBRu port. A grant of 0 gives an empty allocation, which still ends with one command.

Fragment commands follow the interface specification, section Fragment commands.

Scan
----

The block has 16 scan chains of sg13g2_sdfrbp_1 flip-flops, stitched by location. Chain n runs from scan_in[n] to scan_out[n], and each chain holds flip-flops of one clock domain. In shift every clock root takes scan_clk, so every chain shifts on scan_clk.

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain in service
     - Flip-flops in each chain
   * - 0 to 2, 6, 8, 11 to 14
     - core
     - 1,460
   * - 3, 7, 9, 10, 15
     - core
     - 1,459
   * - 4
     - sw_clk
     - 125
   * - 5
     - reg_clk
     - 119

The chains hold 20,679 flip-flops. The PON clock mux, the synchronizers and the reset synchronizers are on no chain.

.. list-table::
   :header-rows: 1

   * - Port
     - In service
     - Shift
     - Capture
   * - test_mode
     - 0
     - 1: every clock root takes scan_clk, every internal reset comes straight from its port
     - 1, as in shift
   * - scan_en
     - 0
     - 1: flip-flops take their scan inputs
     - 0: flip-flops take their functional inputs
   * - scan_clk
     - idle
     - 25 MHz, 18 ns budget in and out
     - 25 MHz, 18 ns budget in and out
   * - scan_in[15:0]
     - ignored
     - chain inputs
     - ignored
   * - scan_out[15:0]
     - 0
     - chain outputs, each ANDed with test_mode
     - the last flip-flop of each chain

To stitch the block into the chip's test, drive test_mode, scan_en and scan_clk from the chip's test controller, and connect each scan_in[n] and scan_out[n] to a chip scan channel, or to the chip's compressor if it has one. A load takes as many scan_clk cycles as the longest chain in the channel, 1,460 for the block alone (58.4 us at 25 MHz). You may join the short chains 4 and 5 to each other or to a chip chain, since every chain shifts on scan_clk.

Capture is clocked like shift: test_mode stays high, so every clock root (the core tree behind the PON clock mux, the sw_clk tree and the reg_clk tree) takes scan_clk through its test mux, and scan_en goes low for the capture pulse, so each scan flip-flop takes its functional input. The three trees then run on one clock, and the paths between them (the ingress FIFO's and the drop return's Gray pointers and SRAM, the register port's toggles and held fields) are timed as paths of scan_clk. Both shift and capture are constrained (``chapala_tm_shift.sdc`` and ``chapala_tm_capture.sdc`` among the hand-off views, scan_clk at 40 ns with 18 ns budgets on every port) and signed off as modes at the slow and fast corners. The capture mode takes no path of scan_clk out of timing: its only exceptions are those of every mode, on the asynchronous inputs and between scan_clk and the PON clocks. The register port's tree starts behind a delay chain of about 1.2 ns (slow corner), so that its port registers lie near the mean scan_clk arrival for the port budgets; the paths from the core tree into it carry hold buffers instead.

The pattern generator must mask, or model as sequential state:

- The 58 flip-flops on no chain: every synchronizer stage (``*sync_first``, ``*sync_last``), the reset synchronizers and the PON clock mux (``u_clock_mux``). Those on the three trees are clocked by scan_clk in shift and capture but cannot be loaded; a scan flip-flop that captures from one of them captures a value that a combinational pattern cannot predict.
- Everything that comes from clk_xgs and clk_gpon. The clock mux's synchronizers, enables and reset synchronizers run on the PON clock ports even in test mode. Hold both PON clocks quiet during a pattern, and mask the core's synchronizer of the mux state (``u_mode_control.u_active_sync``).
- The outputs of the 14 SRAMs. Their contents are not set by shift, and in capture they are clocked by scan_clk, so their read data are unknown to a pattern that does not model the memories.
- The asynchronous inputs: pon_mode_xgs ends in a synchronizer, and with test_mode high each internal reset comes straight from its port, so hold core_rst_n, sw_rst_n and reg_rst_n high (inactive) through shift and capture, or treat them as pattern inputs.

SRAMs
-----

The 14 SRAM macros are the kit's RM_IHPSG13 memories. Their test and delay pins are tied in the RTL, so the chip cannot reach them.

.. list-table::
   :header-rows: 1

   * - Pins
     - Tied to
     - Reason
   * - A_DLY, and B_DLY on the two-port memories
     - 1
     - the value the kit's datasheet asks for
   * - A_BM, and B_BM on the two-port memories
     - all ones
     - every write writes the whole word
   * - A_BIST_EN, and B_BIST_EN
     - 0
     - the memories take their functional inputs
   * - A_BIST_CLK, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM, and their B ports
     - 0
     - unused while BIST_EN is 0

The memories are therefore not tested through their BIST ports, so plan their test from the block's functional ports.

Timing exceptions
-----------------

Each hand-off constraint file carries every exception below with its reason as a comment above it.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Modes
     - Exception
     - Reason
   * - xgs
     - case analysis 1 on u_clock_mux.u_xgs_gate/B and 0 on u_clock_mux.u_gpon_gate/B
     - the XGS mode runs the core on clk_xgs alone, and the GPON side of the mux is off
   * - gpon
     - case analysis 1 on u_clock_mux.u_gpon_gate/B and 0 on u_clock_mux.u_xgs_gate/B
     - the GPON mode runs the core on clk_gpon alone, and the XGS side of the mux is off
   * - xgs, gpon
     - case analysis 0 on test_mode and scan_en
     - the test muxes pass the functional clocks and resets, and the scan flip-flops take their functional data, in service
   * - shift
     - case analysis 1 on test_mode and scan_en
     - every clock root takes scan_clk, every internal reset comes from its port, and the flip-flops take their scan inputs
   * - every mode
     - maximum delay of 6.43 ns without clock latency from pon_mode_xgs, core_rst_n, sw_rst_n and reg_rst_n, and no hold check from them
     - each ends in a synchronizer or an asynchronous clear, which takes any arrival
   * - xgs, gpon
     - maximum delay of 6.43 ns without clock latency, and no hold check, each way between the core clock and sw_clk, the core clock and reg_clk, and clk_xgs and clk_gpon
     - each crossing ends in a synchronizer, a Gray-coded pointer or data held until acknowledged, and the clocks have no fixed phase
   * - shift
     - the same bounds each way between scan_clk and clk_xgs, scan_clk and clk_gpon, and clk_xgs and clk_gpon
     - the mux's own flip-flops stay on the PON clocks while the chains shift on scan_clk
   * - xgs, gpon
     - scan_in[15:0] at a nominal 1 ns against the core clock
     - the scan pins of the flip-flops keep their setup checks while scan_en is held low, and the ports are read only in shift

Hand-off views
--------------

``make handoff`` builds the views below into build/handoff from the routed layout that the flow made, together with a manifest that gives each file, its mode and corner, the commit and the run. Give the run's name as ``HANDOFF_RUN``. The views are not kept in the repository.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - Database, DEF and GDS
     - the routed layout, and its GDS with the cell and SRAM layouts merged in
   * - LEF
     - the L outline as an OVERLAP shape, the signal pins, the VDD and VSS straps on TopMetal1, and the obstructions described under Keep-outs
   * - Netlists
     - the final Verilog netlist without supply pins, and one with them, both without fill cells
   * - SPEF
     - the routed parasitics, extracted as the sign-off command extracts them (OpenRCX with the kit's rules, each cut's resistance from the technology LEF): at nominal for the typical views, and at the slow corner (maximum RC, capacitance 1.12 times nominal) and the fast corner (minimum RC, 0.88 times), resistance unchanged
   * - SDC
     - one self-contained file for each mode (xgs, gpon, shift, capture), with literal port budgets and reference pins, for the hand-off netlist and SPEF
   * - Liberty
     - one timing model for each of xgs and gpon at slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C, and one each for shift and capture at slow_1p08V_125C

Each timing model was written in a session with only its own corner loaded, from its mode's constraints without the driving cells, so that no other corner's delays and no input driver enter its arcs. The models carry no derate, since the 5% derates of the constraints do not reach their arcs, so derate the block's cell at the chip level as you derate your own cells. The models leave out the clock-pair bounds of the constraints, so scan_in[4] and scan_in[5] show setup checks against sw_clk and reg_clk that do not apply in service.

``make handoff`` reads each hand-off constraint file back into a fresh session with only the hand-off netlist and SPEF, once with the kit's cell Liberty (``libs.ref``, revision 0.1.4), which the layout stages time with, and once with the flow platform's copy that the sign-off command reads (revision 0.1.3). It fails on any negative setup or hold slack, and, with the kit's Liberty, unless the file gives the same worst slack as the project's own constraints on the routed database within 2 ps. Two misses are listed as open by name and read OPEN (see Open items at hand-off). The check was seen to fail on the release 1.0 views (five of twelve read-backs, run r34), and it fails on a copy of the XGS file with the clock at half its period. The figures below are from ``make handoff HANDOFF_RUN=r55`` on the layout of run r55 (worst slack, ns):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, kit Liberty
     - Setup, sign-off Liberty
     - Hold, kit Liberty
     - Hold, sign-off Liberty
   * - xgs
     - slow
     - -0.045 (open)
     - +0.237
     - +0.255
     - +0.296
   * - xgs
     - fast
     - +2.117
     - +2.413
     - +0.021
     - +0.105
   * - gpon
     - slow
     - -0.020 (open)
     - +0.223
     - +0.255
     - +0.296
   * - gpon
     - fast
     - +2.427
     - +2.487
     - +0.021
     - +0.105
   * - shift
     - slow
     - +1.472
     - +1.505
     - +0.028
     - +0.296
   * - shift
     - fast
     - +2.819
     - +2.832
     - +0.017
     - +0.104
   * - capture
     - slow
     - +1.472
     - +1.505
     - +0.028
     - +0.296
   * - capture
     - fast
     - +2.819
     - +2.832
     - +0.017
     - +0.104

Release 1.0's hand-off parasitics came from the router's own extractor, which reads up to 17% more capacitance on single nets than OpenRCX, and its read-back used only the kit's Liberty; its negative figures and their causes are in run r34.

Open items at hand-off
----------------------

- Release 1.3's layout has no whole sign-off: DRC, LVS, IR drop and the sign-off command's equivalence, clock and electrical checks have not judged it. Its setup, hold, routing, power and constraint checks passed on run r57.
- Setup at the slow corner misses with the kit's cell Liberty in XGS mode. The kit's ``libs.ref`` holds revision 0.1.4 of the cell Liberty; the sign-off command reads revision 0.1.3, from the flow platform. Their delay tables differ: the cells on the binding paths are 3 to 7% slower in 0.1.4. With 0.1.3 the hand-off views of r57 meet setup in every mode (+0.073 ns at xgs slow), and the sign-off command's slack check passes (+0.085 ns). With 0.1.4 they read -0.191 ns at xgs slow, from the ingress FIFO's SRAM read port into ``u_ingress_fifo.capture_q``, that is a period of about 6.62 ns (151.0 MHz) at that corner. GPON slow reads +0.290 ns with 0.1.4, and every other mode and corner, and hold everywhere, meets with either revision. Time the block with the Liberty revision that your chip signs off with.
- The core clock insertion at the slow corner was 3.014 ns (xgs) and 3.034 ns (gpon) on r57, over the 3.0 ns that the plan allows; on r61, after the final stage's insertion repair, 2.918 ns (xgs) and 2.938 ns (gpon), 82 and 62 ps under it. The hand-off views and the Clock insertion table were not made again on r61.
- The SRAMs cannot be tested through their BIST ports (see SRAMs).
