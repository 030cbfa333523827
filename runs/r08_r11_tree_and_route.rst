Balanced tree, repair and first routing (r08 to r11)
====================================================

The first tree (r05) let the tree builder reach up to 1,200 um from one tap per region, and its leaves went round macro rows. The core tree was rebuilt as an inverter trunk on a double-width rule from the test mux to each region's centre, a split of each region's sinks into 16 taps of equal depth that cuts at macro rows, copies of the slot clock gates at each tap, and leaves of inverters only. The decisive steps, at mode xgs and the slow corner:

.. list-table::
   :header-rows: 1

   * - Change
     - Insertion (ns)
     - Skew (ns)
   * - first tree (r05)
     - 7.50
     - 3.97
   * - inverter trunk, median split, gate copies on the taps
     - 4.31
     - 2.13
   * - splits placed at macro rows
     - 2.78
     - 0.78
   * - small root inverter, per-tap gate copies with their own driver
     - 2.57
     - 0.65
   * - leaves of inverters only
     - 2.35
     - 0.44
   * - SRAM clocks two stages up, extra taps where a row still crosses a leaf (r08)
     - 2.33
     - 0.50

At the fast corner r08 reads 1.13 ns and 0.24 ns, and every SRAM clock pin is 0 to 0.3 ns ahead of its capture registers. The shortest XGS phase at the sinks is 3.159 ns: the clock-gate cell loses 40 to 55 ps of high phase, which stays open.

Repair after the tree (r09) first ran setup before hold. Setup repair upsized 11,484 cells and packed the SRAM channels, and hold then stayed at -0.71 ns on the FIFO and statistics SRAM data inputs, whose slow-corner hold is 1.00 ns. With hold repaired first and a 0.1 ns margin, hold was met everywhere.

The first routing (r10) had no global-route overflow, but the router left 1,596 violations, 1,595 of them at the port pins (1,256 off grid, 191 shorts, 148 minimum area), because the pins were placed off their tracks. With each pin centred on its layer's track and the notch pins 0.28 um off the notch, a trial (r11) routed with no violation and no antenna fault, and that placement of pins is now in the floorplan stage.

The GPON setup miss of -2.12 ns in r10 runs from scan_in[5] into a reg_clk chain: the notch budget of 5.14 ns on the core clock plus the clock arrival used up the 6.43 ns crossing limit. Scan inputs now get a zero budget in the service modes. The remaining xgs miss of -0.14 to -0.16 ns runs from u_scheduler.return_queue to the slot records (23 endpoints in the sign-off slack check). The sign-off slack check also found a recovery miss of -0.11 ns in shift mode on reg_rst_n, and 66 clock-gate test-enable pins over their slew limit, which the repairs had skipped because the net is held constant. Neither has been run again since.
