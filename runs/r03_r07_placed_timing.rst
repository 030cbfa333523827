Placed timing of the pick loop (r03 to r07)
===========================================

The first placement of the real netlist (r03) missed setup by 2.09 ns with a TNS of -2,372 ns. Every failing endpoint was in the scheduler: eligible flags, heads, deficits, descriptors and free indexes of the working sets. The worst path ran from a registered class flag through the class decode, the top-class and eligible mask, the rotating pick and the decision decode, and then fanned out to every working-set register::

    u_scheduler.flag_class_q[7][0]/Q      0.59
    top class, eligible mask              2.47
    rotating pick                         3.40
    do_pick and dequeue decode            4.40
    fanout buffers (buf_1)                5.91
    u_scheduler.eligible_q[2]/D           7.98   required 5.89   slack -2.09

A setup repair on that placement (r04) reached -0.25 ns, so repair alone was not the answer: the loop carried the whole working-set update.

The scheduler was restructured (commit 234c24b). Only the pick among registered flags, the grant update and the picked queue's next flags stay in the loop. The decision is registered and applied to heads, deficits, offsets, counts and refills a cycle later, class membership is one-hot, and the pick is one-hot. The start latency grew from 6 to 7 cycles.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - WNS (ns)
     - TNS (ns)
   * - r03
     - first placement
     - -2.09
     - -2,372
   * - r04
     - r03 with setup repair
     - -0.25
     - -98.4
   * - r06
     - restructured scheduler
     - -0.38
     - -13.4
   * - r07
     - r06 with setup repair in the placement stage
     - +0.11
     - 0.00

r07 meets the placement target (worst slack no worse than -0.32 ns). Its floorplan check passed every item: die 2,552 um square with the notch from (1,276, 1,276), start utilization 62.06% of the L core, 399 ports on their edges, 14 macros in R0 or MX, and 16 chains of 19,996 flip-flops with no domain mixed.

Not yet checked at r07: hold, the clock tree, global routing and SRAM read paths with a real tree.
