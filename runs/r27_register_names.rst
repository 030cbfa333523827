Register names and the frozen outline (r27)
===========================================

Run r27 is a layout trial on commit 83d2ffa, the frozen RTL with two changes to the build: synthesis names every register bit as the sign-off check's RTL reader does, and the floorplan takes the frozen 2,600 um box. It ran from an empty build folder to GDS (36.6 minutes, routing at eight threads), and then ``signoff run --only rtl`` on its final layout.

Cause
-----

On the r18 layout the rtl check (run r20) found 9,504 RTL registers and 8,954 netlist registers without a partner, and 2,459 of the 12,028 paired ones differing, in 8,190 s. Its points.txt showed why. The netlist named the bits of a multi-dimensional register by element, for example ``u_slot_array.gen_slot[0].u_context.record_q[3][5]``, and the check's reader counts them over the whole array, ``record_q[491]``. Every array register fell out of the pairing, and the registers that read them then differed, because their unpaired inputs were free.

Fix
---

Synthesis reads the RTL with array bits counted over the whole array, as the check's reader does. Four registers (``u_scheduler.stream_queue_q`` and ``stream_set_q``) then still took the name of a copy in a local variable of a procedure, and a short list in ``constraints/register_names.txt`` gives them their own. The new ``make check-names`` reads the RTL as the check's reader does and pairs the netlist's flip-flops by name. It fails on the r18 final netlist (15,614 unpaired) and on the synthesis without the list (4 unpaired), and passes on this run's synthesized and final netlists (20,735 of 20,735). The size did not change: 133,371 cells and 20,737 flip-flops.

The floorplan no longer solves the box from the netlist's area. The box is the setting ``die_box`` (2,600 um), and the floorplan check fails on another box and on a start utilization more than one point from 62%. It was seen to fail with the setting at 2,500 um (outline) and with the target at 60.5% (utilization).

Results
-------

.. list-table::
   :header-rows: 1

   * - 
     - r18 layout (r20)
     - r27
   * - rtl check
     - fail, 2,459 of 12,028 paired registers differ
     - pass, 28 of 65,144 compare points rest on random cycles
   * - Registers without a partner (RTL, netlist)
     - 9,504 and 8,954
     - 0 and 0
   * - rtl check time
     - 8,190 s
     - 1,449 s
   * - Start utilization of the L core
     - 62.06%
     - 62.13% (box 2,600 um)
   * - Setup after post-tree repair, xgs slow
     - +0.115 ns
     - -0.076 ns
   * - Setup and hold after routing (flow extraction)
     - +0.156 and +0.052 ns
     - +0.184 and +0.060 ns
   * - Router violations, antennas
     - 0 and 0
     - 0 and 0
   * - Core phases at the sinks, xgs slow, routed
     - 3.194 ns high, 3.145 ns low
     - 3.194 ns high, 3.132 ns low (miss)

Insertion and skew on the routed r27 layout were 2.270 and 0.492 ns at the slow corner and 1.041 and 0.216 ns at the fast corner in xgs, and gpon read within 7 ps of them. The r27 layout used the flow's tree, not the duty-cycle tree, and was not taken to a whole sign-off run.
