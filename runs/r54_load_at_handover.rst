A load at the hand-over of the same T-CONT (r54)
================================================

Random GPON traffic met every condition of the start latency list of the interface specification and still missed
the bound by one cycle. The successor R of allocation P (same T-CONT) waited for its hand-over, because the load of
a third allocation S, accepted shortly before P's last command, held the queue table when P's working set asked to
be released. The release waited for the 8 records of that load, and R's working set was filled after its strobe.

To find the window, a scratch run of the top-level bench (written for this analysis and not kept in the tree, on an
early RTL of run r55, whose queue table and release logic are those of release 1.2) repeated the
case with P of 128 frames of 64 bytes at one decision a cycle, R of the same T-CONT accepted 96 cycles after P and
strobed 16, 17 or 18 cycles after P's last command was first offered, and S of another T-CONT accepted at every
cycle from 40 before to 14 after that command. NUM_SLOTS = 2, cmd_ready high, XGS and GPON. Every strobe of R met the
conditions of the list as it then stood.

.. list-table::
   :header-rows: 1

   * - S accepted, cycles before P's last command
     - R's start latency, strobe 16 after
     - strobe 17 after
     - strobe 18 after
   * - 12 or more, or 5 or fewer (and after it)
     - 6
     - 6
     - 6
   * - 11
     - 7
     - 6
     - 6
   * - 10
     - 8
     - 7
     - 6
   * - 9
     - 9
     - 8
     - 7
   * - 8
     - 10
     - 9
     - 8
   * - 7
     - 11
     - 10
     - 9
   * - 6
     - 12
     - 11
     - 10

XGS and GPON gave the same table at a strobe 16 cycles after the end (GPON at 17 and 18 was cut short by the bench's
watchdog after the first cases of 17, all 6). An acceptance 6 to 11 cycles before the end delays the hand-over by 1 to
6 cycles, and an acceptance 5 or fewer cycles before it lets the release go first. The interface specification now
lists the condition that no other allocation is accepted in the 11 cycles before the last command of the previous
allocation is first offered, if that allocation was for the same T-CONT, and states that such a load can delay the
hand-over by up to 6 cycles. The engine document and the integration notes say the same. The bench's own list of
start latency conditions was not changed, so it holds such strobes to the bound as well; none of the sign-off runs
meets the case.
