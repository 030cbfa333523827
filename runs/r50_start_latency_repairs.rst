Start latency repairs (r50)
===========================

Two inputs that meet every condition of the start latency bound (interface specification, section Start latency) missed its 9 core cycles on the RTL of release 1.1. Both are bench runs now, both fail on that RTL and pass on the repaired one, and both are in the sign-off runs. The RTL was changed in three commits (b09d5cc, 6ffe381, 524b9b0); the third was called for by the first layout attempt.

A load behind a successor claim
-------------------------------

Bench run ``claim_load``: allocation P of T-CONT 12 sends from one queue at one decision a cycle, Q1 and Q2 of the same T-CONT (one frame each) are accepted 80 and 144 cycles after P, and R of T-CONT 13 is accepted 64 or 100 cycles after Q2 and strobed 64 cycles after its acceptance, once Q2 has ended and at least 32 cycles after Q1's last command. P's grant is swept so that P ends 3 to 23 cycles after R's acceptance, in XGS and GPON mode, 104 cases a seed. The run also fails a case whose acceptances, strobes or frame counts differ from that input.

Cause: since the QUANTUM repair of release 1.1, a successor claim stayed in the load engine while the eight quanta were read after the queue table's answer. Q2's claim waits for its T-CONT's hand-over, which comes only as P ends, and the 12 cycles of quanta after it put R's load that much later.

Fix (b09d5cc): the slot array reads the quanta in the 8 cycles after the load engine takes a slot, on a pipeline of its own, and the deficits only after the table answers with a load of the T-CONT's own queues. A claim whose quanta are in leaves the load engine with its answer. A QUANTUM write still reaches every allocation accepted after its acknowledge, because a load begins after its allocation's acceptance and register access to the quantum SRAM waits while the quanta are read. The slot context's clock gate now opens for a deficit write as well. A first build without that lost the last deficit and head offset of every load, and eight of the twelve sign-off runs failed on it, for example::

   ERROR 15265.0 ns: allocation 11 cycle 2375 command 0: seen handle 00019 offset 0 payload 612 ... queue 49 ..., expected handle 00010 offset 52 payload 122 ... queue 55 ...

A load beside a one-bank stream (design review T7)
--------------------------------------------------

Bench run ``load_one_bank`` keeps its 32 cases (run r46) and adds the case of one queue whose first descriptors lie in the bank of a 200-command stream: the allocation is accepted while the stream still sends and strobed 64 cycles after its acceptance and 2 cycles after the stream's last command.

Cause, as run r46 found it: each decision of a one-bank stream makes a chase read and a free in that bank's next-pointer SRAM, both went ahead of the slot prefetches, and the prefetch queue is served in order.

Fix (6ffe381, then 524b9b0): a prefetch at the head of the slot queue that was passed over once takes its bank in the next cycle, after the link and descriptor writes only. The bank is marked busy for the chase, frees, pops and other refills from registered state alone, so that the late link inputs do not reach those paths (see the layout attempt below), and the prefetch itself still yields to a write of the same cycle.

Results
-------

Start latency in core cycles, from the simulator's runs of the bench (seed 1 unless given):

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.1 RTL (a608e78)
     - Repaired RTL
   * - claim_load, 4 x 21 cases, seeds 1 to 3
     - 7 to 16, 67 to 70 of 104 cases over 9 (FAIL)
     - 7 in every case (PASS)
   * - load_one_bank, old 32 cases, seeds 1 to 6
     - 7 to 30, 18 of 32 over 9 (run r46, FAIL)
     - 7 in every case (PASS)
   * - load_one_bank, one-bank case, seeds 1 to 3
     - 15 (FAIL)
     - 7 (PASS)

The twelve sign-off runs of design.json pass on the repaired RTL, as do the own checks (``make checks``, 6 of 6). Their figures against ``runs/signoff.csv`` of release 1.1, where they moved:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1
     - Repaired
   * - bench_start_latency_chase_load_1 to _3_cycles
     - 7
     - 6
   * - bench_upstream_mbps
     - 57,067
     - 58,991
   * - bench_upstream_mbps_one_bank_64_bytes
     - 36,405
     - 36,328
   * - bench_upstream_mbps_one_bank_min_frames
     - 9,897
     - 9,886
   * - bench_cycles
     - 15,907
     - 15,757

The decisions under enqueue load do not change: no load runs beside those streams, so no prefetch waits. Over bench seeds 1 to 24 the run enqueue_rate gave 0.723 to 1.000 (another T-CONT, one every 4 cycles), 0.591 to 0.592, 0.648 to 0.673 and 0.700 to 0.742 (lower class, every 4, 6 and 8), and 0.598 to 0.803 (the running queue, every 5).

The first layout attempt
------------------------

Layout run r50 on commit 4f7b98d (RTL of 6ffe381) missed setup after the clock tree by 0.357 ns at xgs slow (TNS -8.0 ns, 160 ends, worst at ``u_linked_list.used_descriptors_q[10]`` and the bank 3 next-pointer SRAM's enable), where release 1.1 had +0.07 ns at that stage. In 6ffe381 the waiting prefetch's bank test read the link and descriptor writes of the cycle, and its result fed the chase, free and pop arbitration, so the late link inputs gained several gate levels on the way to the used count and the SRAM enables. It was stopped before routing. Commit 524b9b0 takes the busy mark from registers alone, and the next attempt (run r51) gave -0.015 ns after the clock tree.

Not run
-------

- The protocol models were not run again. The linked-list model covers the working sets' refills and not the slot array's prefetches, and the ownership model takes a claim as one step, so neither has the changed timing.
- claim_load and load_one_bank ran on the RTL only, with seeds 1 to 3 (claim_load) and 1 to 6 (load_one_bank). cmd_ready low, enqueues during the load and other stream placements were not tried.
