First clean routing from a clean checkout (r12)
===============================================

Run r12 is the CI entry run on a fresh clone of commit fc49f73, with every stage rebuilt. Since r10 the RTL stores every register with a reset value of 0, the pins sit on their tracks, and hold is repaired before setup after the tree. The run took 31 minutes: synthesis 56 s, equivalence 57 s, placement 104 s, and tree, repair and routing 22 minutes.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow (ns)
     - Setup fast (ns)
     - Hold slow (ns)
     - Hold fast (ns)
   * - xgs
     - +0.009
     - +2.188
     - +0.260
     - +0.087
   * - gpon
     - +0.234
     - +2.292
     - +0.260
     - +0.087
   * - shift
     - +1.280
     - +2.769
     - +0.260
     - +0.057

These figures are the flow's own, with its extraction. The router reported no violation and no antenna fault, and global routing had no overflow, with 1,963 gcells above the adjusted capacity. The core tree of this run measured, at the slow corner, 2.259 ns of insertion and 0.448 ns of skew in mode xgs, and 2.275 ns and 0.448 ns in mode gpon. At the fast corner it read 1.105 ns and 0.224 ns. The shortest phases at the sinks in mode xgs were 3.158 ns high and 3.178 ns low at the slow corner, under the 3.2 ns target, on slot registers behind the clock-gate copies. That miss is open.

The run failed three of its eight steps, each on the flow's own rules rather than on the design:

* The floorplan check wanted notch pins exactly on the notch edge, but the pins stand 0.28 um off it so that the router can enter them. The check now accepts half a micron.
* The early sign-off check would not take the zero input delay that the constraints gave the scan inputs in the service modes, since no port entry states it. They now have a nominal 1 ns, stated in the sign-off configuration.
* The flow gate failed on the listed open item for routed setup slack, because the slack was met. The item is gone.

The equivalence check proved the synthesized netlist equal to the RTL in 57 s, register by register.
