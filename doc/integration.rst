Integration notes
=================

Chapala-TM is delivered as one hard block, ``chapala_tm``, with an L-shaped outline. Its north-east quarter is left free for the PHY's PCS and the MAC's transmit DMA, and the ports that they use face that notch. The switch port is on the west edge, and the register and scan ports are on the south edge. What each port does is specified in the interface specification. These notes give what you need to place, clock, power and test the block in the chip.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 20 40 14 13 13

   * - Edge
     - Ports
     - Clock
     - Pins
     - Budget in and out
   * - West
     - sw_desc_valid, sw_desc_ready, sw_desc_data[63:0], sw_drop_valid, sw_drop_ready, sw_drop_handle[17:0], sw_clk, sw_rst_n
     - sw_clk
     - 88
     - 4.0 ns
   * - Notch, vertical edge
     - alloc_valid, alloc_ready, alloc_start, alloc_data[23:0]
     - core
     - 27
     - 40% of the period
   * - Notch, horizontal edge
     - cmd_valid, cmd_ready, cmd_data[127:0], dbru_valid, dbru_data[28:0]
     - core
     - 160
     - 40% of the period
   * - Notch, inner corner
     - clk_xgs, clk_gpon (horizontal edge), core_rst_n, pon_mode_xgs (vertical edge)
     - 
     - 4
     - asynchronous inputs
   * - South
     - reg_clk, reg_rst_n, reg_req, reg_we, reg_addr[15:0], reg_wdata[31:0], reg_ack, reg_rdata[31:0]
     - reg_clk
     - 85
     - 9.0 ns
   * - South
     - scan_clk, test_mode, scan_en, scan_in[15:0], scan_out[15:0]
     - scan_clk
     - 35
     - 18.0 ns, shift only

The core clock is clk_xgs in XGS mode and clk_gpon in GPON mode, so the MAC must drive and sample the notch ports on the PON clock of the current mode. In XGS mode 40% of the period is 2.57 ns, and in GPON mode 5.14 ns. Budgets count from the mean clock arrival at the block's port registers, so the block's clock insertion is not part of them. Every port has a flip-flop at the boundary. Inputs are timed as driven by sg13g2_buf_4, and outputs against a load of 20 fF. pon_mode_xgs and the three resets are asynchronous and may change at any time.

Clocks and resets
-----------------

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

Both PON clocks must keep running during a reset and during a rate change, because the mux's synchronizers and the core's reset release need edges on each of them. Deliver clk_xgs with a 50% duty cycle. Any duty-cycle error at the port passes straight to the core clock, whose high and low phases must stay at 3.2 ns or more while the half period is 3.215 ns. The note "Core clock mux" describes the mux.

Each reset is active low, asserted asynchronously and released through a synchronizer in every domain that it reaches, so you may release it without regard to any clock. Hold each reset low for at least 300 ns while its clocks run. The resets may be applied alone or together, in any order. What each clears, the state of the ports while it runs and the time to the first transfer afterwards are in the interface specification, section Clocks and resets. Note that core_rst_n is followed by up to 300 core cycles of memory initialization, during which alloc_ready stays low and register requests are not answered.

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

Send each allocation at least 64 core cycles before its alloc_start strobe: 412 ns in XGS mode and 823 ns in GPON mode. In that time the block reads the T-CONT's queue state and the first two descriptors of each queue into a context slot. With that lead and no other allocation active, the first command is offered within 9 core cycles of the strobe.

The block accepts up to 16 allocations that have not ended but holds only ``NUM_SLOTS`` (8) of them in slots. A later allocation is loaded only when a slot has been freed by an earlier one moving on to the scheduler, so with more than eight allocations waiting, a ninth one's 64 cycles start later than its acceptance. If you rely on the start latency for every allocation, keep at most eight allocations accepted and not yet started.

The grant in alloc_data counts only the bytes available for GEM or XGEM frames. Where the bandwidth map asks for a DBRu, subtract the DBRu bytes from GrantSize before you send the allocation, and set bit 23 so that the block reports the T-CONT's occupancy on the DBRu port. A grant of 0 gives an empty allocation, which still ends with one command.

Fragment commands follow the interface specification, section Fragment commands. Each carries the frame header with its HEC, the buffer handle, offset, payload and pad bytes for the DMA, and the flags for the last fragment of a packet and the last command of an allocation.

Scan
----

The block has 16 scan chains with sg13g2_sdfrbp_1 flip-flops, stitched by location, each on one clock domain.

.. list-table::
   :header-rows: 1

   * - Port
     - In service
     - Shift
   * - test_mode
     - 0
     - 1: every clock root takes scan_clk, every internal reset comes straight from its port
   * - scan_en
     - 0
     - 1: flip-flops take their scan inputs
   * - scan_clk
     - idle
     - 25 MHz, 18 ns budget in and out
   * - scan_in[15:0]
     - ignored
     - chain inputs
   * - scan_out[15:0]
     - 0
     - chain outputs, each ANDed with test_mode

Hold the three resets high while you shift. The PON clock mux, the synchronizers and the reset synchronizers are not on any chain. Only shift is constrained and signed off as a mode. Capture with scan_clk is not timed as a mode of its own.

Power
-----

The block's VDD and VSS pins are the vertical TopMetal1 straps of its grid. Connect the chip's grid to them from TopMetal2 through TopVia2. The block draws nothing on TopMetal2, so TopMetal2 over the block belongs to the chip, which must itself keep to the kit's TM2.bR rule: 5 um of space between TopMetal2 lines where one of them is wider than 5 um and they run side by side for more than 50 um. This applies to power straps and rings too. The kit's rule deck lists TM2.bR among its recommended rules, so run those when you check the chip. Signals inside the block use Metal1 to Metal5, and its LEF view blocks those layers and TopMetal1 over the whole outline.

The block's static IR drop is limited to 3% of each rail, measured from its own TopMetal1 pins. Drops at the chip and block levels add, so the chip's budget for a rail must allow the block's 3% on top of the chip grid's own drop from the pads to those pins.

Hand-off views
--------------

``make handoff`` builds the views below from the routed database of a clean checkout.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - the block's layout, with the SRAM macros merged in
   * - LEF
     - outline, pins and obstructions, for placement and routing at the chip level
   * - Liberty
     - one timing model for each corner (slow_1p08V_125C, fast_1p32V_m40C) and rate mode
   * - Netlist
     - the final Verilog netlist, with the macros as instances of the kit's cells
   * - SPEF
     - extracted parasitics of the routed block, for each corner
   * - SDC
     - one set of constraints for each mode (xgs, gpon, shift), with a written reason for each exception

The views are not kept in the repository. The README lists the figures of the release that they come from, and whether it is signed off.
