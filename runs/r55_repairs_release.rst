Release 1.3: three RTL repairs and their layout (r55)
=====================================================

Three defects of release 1.2 were repaired in one layout. Two came from the start latency repair for design review
case T7: every waiting slot prefetch took its bank ahead of the chase, frees and pops, which slowed streams from
one-bank queues, and its terms lengthened the chase grant into the linked list's SRAM addresses. The third is older:
a QUEUE_CONFIG class change did not reach a queue that was picked in every cycle.

Bench cases
-----------

Three runs were added or sharpened first, written from the interface specification, and seen to fail on the RTL of
release 1.2 (Verilator builds of the bench, seed 1, and the project's simulator where named):

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.2
     - Repaired
   * - one_bank_lines, bounds raised to the interface's 9,897 (9,896.5) and 36,400 Mb/s, NUM_SLOTS = 2
     - 1,933 and 2,376 cycles, 9,886.4 and 36,328.0 Mb/s (FAIL)
     - 1,931 and 2,371 cycles, 9,896.64 and 36,404.64 Mb/s (pass), release 1.1's figures
   * - the same in make check-slots, NUM_SLOTS = 10
     - 9,860.9 and 36,312.8 Mb/s (FAIL)
     - 9,896.64 and 36,404.64 Mb/s (pass)
   * - one_bank_held (new): at most 4 allocations in flight, NUM_SLOTS = 2 and 10
     - 9,927.5 and 36,450.8 Mb/s (2), 9,927.5 and 36,497.0 (10), pass
     - 9,937.8 and 36,527.9 Mb/s at both (pass)
   * - class_change (new), 68 cases, seeds 1 to 4
     - 32 of 68 fail, 38 to 116 commands of the queue after the acknowledge
     - 0 of 68 fail, at most 2 commands after the acknowledge
   * - load_one_bank (T7 and its 32 older cases), claim_load
     - 7 cycles in every case
     - 7 cycles in every case

one_bank_held drives the input of the report that found the defect, but on this bench it passes on the RTL of release
1.2 at both slot counts, and was seen to fail there only with at most 3 allocations in flight (1,935 and 2,404
cycles). Its figures differ from the report's (1,931 and 2,379 cycles at NUM_SLOTS = 10) for a cause that was not
found. The project's simulator printed its known fault 1357 on the scheduler during the 64-byte pass; its figures
matched Verilator's with and without the fault's way round.

Scheduler (eebbb0a)
-------------------

The scheduler kept each queue's class in ``class_hot_q`` and reloaded it only for a queue not touched in the cycle
before and for the stream queue's view, so a queue committed in every cycle kept its old class until its run ended.
The class is now reloaded in every cycle. class_change passes, and the twelve sign-off runs pass.

Linked list and slot array (91bf676)
------------------------------------

A one-bank stream needs its bank for a chase read and a free per decision, and runs with its free queue at the hold
level, so any other read in that bank costs the stream a decision. Four variants were simulated before the repair,
each with the twelve sign-off runs:

.. list-table::
   :header-rows: 1

   * - Variant
     - one_bank_lines, cycles
     - load_one_bank (T7)
   * - release 1.1's linked list
     - 1,931 and 2,371
     - 15 cycles, and up to 30 in the older cases (FAIL)
   * - a waiting prefetch ahead of frees, pops and set refills, never of the chase
     - 1,933 and 2,371
     - 7 cycles
   * - the same with set refills ahead of the prefetch
     - 1,933 and 2,371
     - 7 cycles
   * - the same only while the free queue holds fewer than 2
     - 1,932 and 2,374
     - 15 cycles (FAIL)
   * - repair: as the second, for urgent prefetches only
     - 1,931 and 2,371
     - 7 cycles

A monitor on the second variant found its two lost cycles in the minimum-frame case: two prefetches took the bank of
the first stream while the free queue stood at 6 and 7, above its hold level of 5, so the hold lasted two cycles
longer. In T7, by contrast, the prefetch takes the free's turn at every level from 1 to 7. A prefetch turn is
therefore only worth a stream cycle for the allocation that starts next. The slot array now marks its prefetches
urgent while the loading slot is the next to start and the standby set holds no allocation before it, and only an
urgent prefetch that was passed over once goes ahead, of frees, pops and set refills. The chase grant is release
1.1's again. In one_bank_lines the queues of even T-CONTs lie in banks 0 and 1 and those of odd T-CONTs in banks 2 and 3, so a
prefetch that meets a running stream belongs to the allocation two places behind it, which is not urgent.

Layouts
-------

A trial layout of the second variant (before the urgent mark) reached the detailed route at -0.253 ns with the
flow's own extraction at xgs slow, after a hold repair that took 0.23 ns of setup where rows were packed, and was
stopped. Layout r55, a clean clone of commit 7d46bd4 with an empty build folder, ran ``make final`` at 4 threads:
133,296 cells after synthesis, +0.014 ns at xgs slow after the clock tree, and +0.089 ns after the detailed route
with 0 router and 0 antenna violations::

  route: detailed route, extracted, xgs   slow setup   0.089 ns TNS      0.00 ns, hold   0.221 ns TNS      0.00 ns
  eco: extracted, xgs   slow setup  -0.300 ns TNS     -1.69 ns, hold   0.239 ns TNS      0.00 ns
  eco: repaired, xgs   slow setup  -0.045 ns TNS     -0.14 ns, hold   0.255 ns TNS      0.00 ns

The timing ECO, with the kit's cell Liberty at maximum RC, ends 3 ps short of release 1.1's -0.042 ns, on the
scheduler's chase credit registers; on r51 it read -0.163 ns on the linked list's SRAM addresses. A second ECO with
twice the area price (``-area_per_period 40``) gave the same -0.045 ns and was not kept. The flow gate's row holds
release 1.1's -0.042 ns, and the gate passes within its 10 ps (36 figures, 1 open).

The routed clock report passes: insertion 2.884 ns (xgs) and 2.906 ns (gpon) at the slow corner, skew 0.266 ns,
every sink's phase at least 3.206 ns, the mux output 3.2053 ns high at xgs slow, and every SRAM clock 0.071 to
0.163 ns (slow) and 0.023 to 0.074 ns (fast) ahead of its capture registers. The insertion rose by 118 ps on r51's.

Hand-off
--------

``make handoff HANDOFF_RUN=r55``: 16 read-backs, 14 pass and 2 listed open, both with the kit's cell Liberty at the
slow corner. At xgs slow the worst path runs from ``u_linked_list.chase_bank_q[3]`` into the bank 3 descriptor SRAM
address at -0.0448 ns (r51: -0.171, release 1.1: -0.051). At gpon slow a path from scan_in[0] through a hold delay
cell (1.09 ns) into ``u_registers.address_q[15]``, the first scan flip-flop of a register port chain, reads -0.0197 ns
against its nominal functional-mode budget (1 ns on the core clock, then the 6.43 ns crossing limit); the same path
reads -0.0001 ns at xgs slow. It passed on r51 and is a new listed miss. With the Liberty that sign-off reads, xgs
slow reads +0.2365 ns and gpon slow +0.2231 ns.
