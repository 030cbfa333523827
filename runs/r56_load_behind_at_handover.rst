A load begun behind another at the hand-over (r56)
==================================================

The start latency list of the interface specification held a successor of the same T-CONT to the bound when no
other allocation was accepted in the 11 cycles before the previous allocation's end. That names the acceptance, but
a load that waits behind another begins when that load ends, so an allocation accepted well before the window can
still begin its load inside it. Its queue table reads then hold the release of the ended allocation's working set,
as in run r54, and the successor's first command comes later.

A scratch run of the top-level bench (written for this analysis and not kept in the tree) built the case on the RTL of
commit feda924 with NUM_SLOTS = 10, XGS mode and cmd_ready high: allocation P of T-CONT 0 (128 frames of 64 bytes at
one decision a cycle, from a class 1 queue), its successor R of the same T-CONT (4 frames) accepted 76 cycles after
P, and two allocations S1 and S2 of T-CONTs 1 and 2 (two descriptors in each of their queues, grants of 262,143
bytes) accepted 9 cycles apart, so that S2's load waits behind S1's. S1's acceptance was swept over 40 cycles, R was
strobed 16 or 17 cycles after P's last command was first offered, and T-CONT 1 held 5 to 8 queues, which moves the
end of S1's load. Cycles below count from that last command, and a load begins at the slot array's load start.

.. list-table::
   :header-rows: 1

   * - S2's load begins
     - R's start latency, strobe 16 after
     - strobe 17 after
   * - 10 or more cycles before, or 2 or fewer
     - 6
     - 6
   * - 8 before
     - 7
     - 6
   * - 6 before
     - 9
     - 8
   * - 4 before
     - 11
     - 10

Every load began at an even offset in these cases, so 7, 5 and 3 cycles before were not reached. The table follows
r54's, where an acceptance 6 to 11 cycles before the end delays R by 1 to 6 cycles and the load begins 3 cycles after
the acceptance: a load that begins 3 to 8 cycles before the end delays the hand-over by 1 to 6 cycles, however it
came to begin then. The GPON run gave the same figures at strobe 17, and with NUM_SLOTS = 2 the case is contended
(three allocations accepted and not started at R's strobe). On the RTL of release 1.3 (commit 86519cd) the points run (S1 accepted 63 to 55 cycles before
the end) gave the same latencies and the same load beginnings, S1's load lasting 45 or 46 cycles on both: the repair of
run r57 changes nothing here, because S1's load began at its acceptance and only S2's waited.

The interface specification now asks that no other allocation's load begin in those 11 cycles, and gives a
condition that can be judged at the ports: no acceptance in those cycles, and every allocation accepted before them
and not started accepted with no other load under way (section Allocations), so that its load began at its
acceptance. The sentence on the delay states that it holds for a load begun at its acceptance or behind another. The
bench's own list of conditions was not changed, as after r54.
