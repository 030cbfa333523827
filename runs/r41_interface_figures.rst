Interface figures measured for the specification's corrections (run r41)
========================================================================

The interface specification left a reader to guess in several places, and stated two behaviours wrongly: when an
allocation ends while cmd_ready is low, and the enqueue rate. The corrections change documents only. Four bench
runs were added so that each new figure rests on a case that asserts it. They run with the sign-off bench
(tb/chapala_tm_tb_figures.svh) on the RTL of run r40, in Verilator, with seeds 1 to 4 in XGS and GPON mode unless
a row says otherwise.

.. list-table::
   :header-rows: 1

   * - Run
     - Measured
     - Asserted
   * - ``enqueue_pace``: 720 descriptors offered at once, rate over 320 after the ingress FIFO has filled
     - 5.000 core cycles a descriptor in the table, for one queue and for eight in turn (GPON the same); 4.000 with
       the T-CONT loaded (one row read 3.997 in a shared run)
     - within 0.08 of 5 and 4
   * - ``output_ahead``: cmd_ready low, decisions counted as freed descriptors in STATUS
     - 6 for one allocation; a successor behind an allocation of 2, 3, 4 or 5 commands made 4, 3, 2 and 0 before
       that allocation's last command was offered
     - exactly those
   * - ``load_spacing``: four T-CONTs accepted k cycles apart, each strobed 64 cycles after acceptance
     - start latency 6 to 7 for k of 56 to 80, also with 16 prefetches and with a stream beside the next load;
       chains of 8 with 16 prefetches 6 from k = 36, up to 13 at 35 and 29 at 33
     - within 9 from k = 36
   * - ``load_spacing``: four accepted in consecutive cycles, a fifth 65 to 200 cycles later
     - the fifth started 18 to 35 cycles after its strobe for gaps of 65 to 125, within 9 from 130
     - within 9 from 130
   * - ``reg_after_core_reset``: request sampled at the n-th reg_clk edge after core_rst_n rises
     - edges 1 to 3 never acknowledged within 400 reg_clk cycles; edges 4 to 6 answered after the initialization,
       84 to 86 reg_clk cycles later in XGS and 167 to 170 in GPON
     - 1 to 3 ignored, 4 to 6 answered

Each case was seen to fail once on a wrong expected number in a copy of the bench (output_ahead expecting 5, 8
errors; reg_after_core_reset claiming edge 3 answered, 2 errors; load_spacing asserting from k = 35 and from a gap
of 125, 4 errors). enqueue_pace fails on the 1.0.1 RTL, whose enqueue stage took a cached count for consecutive
descriptors of one queue: 2.809 cycles in the table and 1.376 loaded for one queue.

What the figures changed in the specification
---------------------------------------------

- A definition of "no other load under way" as a gap of 65 cycles after the previous acceptance does not hold: after
  four acceptances in a row, a fifth 65 to 125 cycles later waited for the loads queued ahead of it. Loads run one
  at a time in acceptance order and take 22 cycles with 2 prefetches and 36 to 37 with 16 (a probe that was not
  kept), so the specification now asks that the n-th allocation accepted before be at least 64 x n cycles older,
  which follows from the 64-cycle loading time and is stricter than every measured case that started within 9
  cycles (k = 36 apart, or a gap of 130 after four in a row).
- The block decides up to 6 commands ahead of a stalled port (4 in the command builder, the offered one included,
  and 2 in the scheduler's output register and skid entry), and an allocation ends once its last decision has left
  the scheduler, that is, with at most 4 of its commands still waiting. The DBRu report of an allocation strobed
  behind it came 8 to 10 cycles after its strobe, before the earlier allocation's last command was offered.
- The enqueue rate does not depend on whether consecutive descriptors go to one queue or to several.
