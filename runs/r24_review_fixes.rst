Review of the single-queue stream (r24)
=======================================

The review of the stream and chase (design review, section "Review of the single-queue stream") found its cases from the documents alone. Each case was checked against the RTL with directed runs of the top-level testbench that are not kept in the repository, with checkers bound into the scheduler and the linked list. T1, T2 and part (a) of T3 were already handled in the RTL, and the documents now state the rules that handle them. Part (b) of T3, T4, T6 and T7 were settled in the documents, and T5 needed an RTL change.

Cause
-----

A decision's free reaches the linked list two cycles after the pick and waits in the 8-entry free queue while its bank has a link write, a chase read or a recent pop, and while older frees wait. In the directed run with every descriptor queued and 40 enqueues around each of 12 allocations, a free waited up to 15 cycles from its arrival to its push, and 7 were waiting at once. A pop that found every bank empty by the registered counts dropped its descriptor although sent descriptors were already on their way back, 40 times in that run.

Fix
---

The pop drops only when no free is waiting in the free queue or arriving from the scheduler, and otherwise waits for the next push (commit dc142ec). A sent descriptor is then free for an enqueue from one cycle before its command is offered. The change adds 24 cells and no flip-flop, and every register keeps its name.

The other cases were checked as follows:

- T1: a checker of rounds and deficits saw no round of a class in the cycle after a round of that class and a largest deficit of 132,454 in runs with quanta of 16,392 and 131,071 on a queue alone in its class. With the stream queue's round flag removed on purpose, the same checker saw a second round and a deficit of 262,142.
- T2: the linked-list model now has the RTL's pop and free timing, free queue and read latency. It passes with 4 descriptors in 2 banks and two stream entries per list, and fails on a variant that pushes in the second cycle after a pop.
- T3: the first queue of an allocation needing a round added one cycle, and a strobe in the first beat of the copy gave 8 cycles without a round. A second allocation of one T-CONT strobed k cycles after the first one's end took 19 - k cycles, and an allocation two places after a short one took up to 33 cycles.
- T4: one queue of 1-byte packets took 300 decisions in 301 cycles alone, 250 in 379 cycles (0.660) with an enqueue to another queue of the T-CONT every 4 cycles, all 129 lost cycles under ``free_hold``, and 150 in 165 cycles in back-to-back allocations, 14 cycles lost to heads waiting for the chase.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (d7b07f3)
     - After (dc142ec)
   * - ``make bench``
     - 19 of 19 items, 12 runs pass
     - 19 of 19 items, 12 runs pass
   * - Start latency, cycles (workload)
     - 7
     - 7
   * - min_packets, decisions a cycle
     - 1.000
     - 1.000
   * - Synthesized cells
     - 133,311
     - 133,335
   * - Flip-flops
     - 20,737
     - 20,737
   * - Equivalence of the netlist with the RTL
     - 
     - proved
   * - Drops with a free waiting or arriving, directed run
     - 40
     - 0

``make model`` passed: ownership 413,424 states in 22 s, linked list 1,179,936 states and 7,360,416 rules in 202 s, both with 4 checker threads and liveness proved. The linked-list model at the size the review asked for, 6 descriptors in 2 banks of 3, did not finish in 10 minutes (10.9 million states after 8 minutes, 1.4 million still waiting and growing). With queue 1 limited to 3 descriptors it had 11.2 million states after 10 minutes, and with 5 descriptors 7.7 million after 8 minutes, neither near its end. The full 6-descriptor model had 39.6 million states after 26 minutes with 4.7 million still waiting. At the size that finishes, a list never holds its second stream entry.

``make checks`` passed all 5 checks on the changed RTL.

A load of 16 prefetches took 34 cycles with no stream and 41 to 42 cycles while another queue streamed at one decision a cycle. The load beside a stream queue whose descriptors all lie in one bank (finding T7) is not measured, and the layout was not run again.
