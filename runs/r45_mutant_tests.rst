Surviving mutants of the r40 sign-off (r45)
===========================================

The mutant check of the r40 sign-off met both bars with 26 of 30 mutants caught over all modules and 16 of 20 in
control logic. Eight mutants survived, four in each draw. Each was traced from its place in the RTL to the ports,
with the aim of a bench test that fails on it. None of the eight changes anything that a port shows, so no test was
added and the bench is unchanged. The reasons are given below, together with a simulation of each mutant that
compares every output of the block with the run that has no mutant on.

Method
------

The mutated netlist of the sign-off (every mutant compiled in and chosen with ``+signoff_mutant=N``, 150 for none)
was built again with Verilator from the same recipe, with a scratch copy of the testbench that writes every value
of the output ports (sw_desc_ready, sw_drop_valid, sw_drop_handle, alloc_ready, cmd_valid, cmd_data, dbru_valid,
dbru_data, reg_ack and reg_rdata) at each rising edge of clk_xgs, clk_gpon, sw_clk and reg_clk where one of them has
changed. The bench drives its inputs from its own random numbers and from what it sees at the outputs, so two runs
with equal traces saw equal ports throughout. Each run started from all ones (``+verilator+rand+reset+1``), as the
sign-off's mutant runs do.

Fourteen tests of the bench ran alone with each of the eight mutants and with none. Three scenarios were added to the
scratch copy only, to reach the conditions that the mutants change, and two tests and two scenarios ran again with
``+seed=2``:

- core_rst_n pulses of 300 ns, 24 of them, each 60 to 221 cycles into a stream of descriptors to queues with
  threshold 0 (tail drops into the statistics unit's drop buffer) and to unmapped GEM ports (misses in the
  classifier), with DROPPED and DROP_MISS read as soon as the block answers after each reset,
- 240 register accesses to the unmapped QUEUE_CONFIG addresses 0x2400 to 0x2FFC while allocations of four T-CONTs
  load, run and write back, with QUEUE_CONFIG read back after each round,
- 24 rounds of an allocation of T-CONT 9 strobed 200 cycles after its acceptance, an allocation of T-CONT 10 with 0
  to 11 packets offered 80 cycles after it, and a successor of T-CONT 9 offered 150 cycles after it, meant to load
  the successor while the first still holds the queues and to end the short allocation around the hand-over.

The second scenario ends with model errors even with no mutant on, because it enqueues to T-CONTs that the model
checks exactly while their allocations are loaded. Its traces are still compared, since the stimulus is the same in
every run.

Mutants
-------

Mutant 5 (the valid bit of one entry of the statistics drop buffer is never reset). The core clock stops while
core_rst_n is low, because the clock mux's enables are reset with it, and the entry's queue and count are reset. A
valid bit left over therefore holds queue 0 with a count of 0. Being the only valid entry, it is flushed at the first
read slot after the statistics initialization and adds 0 to DROPPED[0]. Only a register read of DROPPED[0] while a
real drop of queue 0 waits in a lower entry could show it, and no drop can reach the buffer that early, because the
classifier table is empty after the reset and a queue needs a CLASSIFIER write and a descriptor behind it before it
can drop.

Mutant 11 (the classifier's compare stage valid is never reset). The core clock is stopped during core_rst_n. After
the release, the reset synchronizer holds the core in reset for two core edges, and at the first of them the stage
valid loads 0: the ingress FIFO offers nothing and the classifier's result registers are held empty, so the stage
counts as advancing. Nothing downstream takes a result in that cycle.

Mutant 21 (the statistics SRAM clocked on the inverted core clock). The statistics unit reads only in even cycles and
writes back only in odd ones. A read taken half a cycle early leaves the word on the macro's output until the next
read, because the macro does not drive its output on a write, so the capture register takes the same word. The
write-back's inputs are registered and stable through the whole cycle.

Mutant 24 (the enable of the bank 2 descriptor SRAM stuck at 1). At idle the bank reads the word at the descriptor
write index. That changes the macro's output only in cycles whose capture no chase or refill response takes: every
real read is captured in the next cycle and passed on from the capture register in the one after.

Mutant 90 (``!config_unmapped_q`` stuck at 1 in the queue table's memory port). An access to an unmapped
QUEUE_CONFIG address then reads the queue table word of its queue field. Writes are not affected. The read falls in
an idle cycle, in the cycle after the read of a probe or register read, or in the first cycle of a modification,
and in none of these does an operation take its word from the capture register in the next cycle: loads,
modifications, probes and register reads each take the word of their own read exactly one cycle after it.

Mutant 92 (``decide_release`` stuck at 1 for ``release_slot_q``). The successor slot is copied in every cycle
instead of at the release decision. It is used once, when the last word of the write-back is written, to hand the
T-CONT to its successor slot. The requesting T-CONT cannot change in between, because the scheduler lets only one
working set be waiting or releasing at a time, and the successor slot of a T-CONT in release is not written.

Mutant 100 (the modify stage's term stuck at 1 in the queue table memory's enable). The enable is then high in every
cycle after the initialization. At idle this is a read of the last operation's word, which nothing takes, as for
mutant 90. In the two cycles of a write-back before the first returned word it writes the last returned record again,
at the releasing T-CONT's queue 7 (queue 0 for the first write-back after a reset). The write-back overwrites that
word with the T-CONT's own record before it ends, and no access to the T-CONT can be decided while it is released.

Mutant 110 (bit 7 of the linked list's initialization counter inverted). The counter then visits 128, 1, 130, 3 and
so on, which is still each of the 256 entries once, and it stops after the same 256 cycles. Each entry e is written
with the next pointer e + 1 and a cleared descriptor whatever the order, so the four free lists are threaded as
before and STATUS, the accepted descriptors and the drops for want of a free descriptor are unchanged.

The reasons for 5, 11, 21, 24, 90, 92 and 110 agree with those that the verification document (section Mutants)
gives for the survivors of the first draw, where they were numbered 5, 12, 21, 24, 91, 92 and 111. Mutant 100 is new
in this draw.

Results
-------

Every comparison gave a trace equal to the run with no mutant on, and the same bench verdict. Each row below was run
with each of the eight mutants on and with none (``+verilator+seed+1``, bench seed 1 unless given).

.. list-table::
   :header-rows: 1

   * - Test or scenario
     - Output changes traced
     - Verdict with and without mutants
     - Mutants with a trace equal to none
   * - reset_traffic (seeds 1 and 2)
     - 5,088 and 5,112
     - pass
     - all eight
   * - reset_sweep
     - 2,692
     - pass
     - all eight
   * - reg_after_core_reset
     - 174
     - pass
     - all eight
   * - drop_count_dequeue
     - 651
     - pass
     - all eight
   * - backpressure
     - 7,137
     - pass
     - all eight
   * - free_limit
     - 3,438
     - pass
     - all eight
   * - list_timing
     - 3,908
     - pass
     - all eight
   * - one_bank
     - 5,140
     - pass
     - all eight
   * - workload
     - 5,492
     - pass
     - all eight
   * - successor (seeds 1 and 2)
     - 1,752 and 1,804
     - pass
     - all eight
   * - start_bound
     - 5,409
     - pass
     - all eight
   * - quantum_held
     - 2,762
     - pass
     - all eight
   * - gpon
     - 730
     - pass
     - all eight
   * - mode_switch
     - 23,154
     - pass
     - all eight
   * - core resets during drops (seeds 1 and 2)
     - 3,021 and 3,019
     - pass
     - all eight
   * - unmapped QUEUE_CONFIG accesses
     - 2,247
     - fail (model, see above)
     - all eight
   * - hand-over between (seeds 1 and 2)
     - 1,571 and 1,519
     - pass
     - all eight

To show that the comparison sees a change, four mutants that the bench catches were traced the same way. Each gave
a different trace where the bench fails on it: 8 (``successor_valid_q`` never reset) and 102 (a threshold bit of the
copy) on successor, 20 (the core reset synchronizer) on reg_after_core_reset, and 17 (the deficit SRAM's write) on
workload.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Test
     - Run group
     - Caught
     - Seeds
   * - 5
     - statistics drop buffer valid bit not reset
     - none possible
     - none
     - no
     - 1, 2
   * - 11
     - classifier compare valid not reset
     - none possible
     - none
     - no
     - 1, 2
   * - 21
     - statistics SRAM on the inverted clock
     - none possible
     - none
     - no
     - 1, 2
   * - 24
     - bank 2 descriptor SRAM always enabled
     - none possible
     - none
     - no
     - 1, 2
   * - 90
     - unmapped QUEUE_CONFIG access reads the queue table
     - none possible
     - none
     - no
     - 1, 2
   * - 92
     - successor slot copied in every cycle
     - none possible
     - none
     - no
     - 1, 2
   * - 100
     - queue table memory enabled in every cycle
     - none possible
     - none
     - no
     - 1, 2
   * - 110
     - free-list initialization in another order
     - none possible
     - none
     - no
     - 1, 2

Activation
----------

An equal trace says little if the run never reached the mutant's condition. The scratch copy of the bench was
therefore also built on the RTL, with counters of each mutant's condition read from inside the design (this copy only;
the sign-off bench never reaches inside). It ran reset_traffic, reset_sweep, successor, start_bound, workload,
free_limit, list_timing, mode_switch, drop_count_dequeue and the three scenarios, from all ones as above.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Condition counted
     - Count over nine tests and the three scenarios
   * - 5
     - drop buffer entries valid at a core reset
     - 8 at the first reset of each of the 12 runs (the all-ones start), 4 more over the 24 resets during drops
   * - 11
     - compare stage valid at a core reset
     - at the first reset of each run, and at 1 of 1 later resets in reset_traffic, 2 of 88 in reset_sweep and 8 of
       24 during drops
   * - 21
     - statistics reads, and reads in consecutive cycles
     - 7,753 reads, none consecutive
   * - 24
     - cycles with the bank 2 descriptor SRAM idle after its initialization
     - 312,341
   * - 90
     - unmapped QUEUE_CONFIG decisions with the table's port not in use
     - 188, all in the unmapped QUEUE_CONFIG scenario
   * - 92
     - hand-overs at the end of a write-back, and write-back cycles in which the requesting T-CONT's successor slot
       differs from the one taken at the decision
     - 698 hand-overs, no such cycle
   * - 100
     - idle cycles of the queue table memory, and write-back cycles without a returned word
     - 239,171 and 5,668 (two a write-back, as 56 cycles for the 28 allocations of the unmapped QUEUE_CONFIG
       scenario show)
   * - 110
     - linked list initializations
     - 125

Sign-off runs
-------------

Both sign-off groups were run on the RTL and bench of commit abb6340, which this record leaves unchanged, each with
its own output folder. The mutant check ran with ``-j 3`` and the bench with ``-j 1``, so that together they
kept within four cores of the shared machine.

.. code-block:: text

   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        19 of 19 items passed, 1121 s
   SIGNOFF PARTIAL chapala_tm (not signed off): 2 passed; not run: lock, coverage, mutants, ...

   PASS  mutants      2 of 2 items passed, 2405 s
   SIGNOFF PARTIAL chapala_tm (not signed off): 1 passed; not run: lock, design, bench, ...

.. list-table::
   :header-rows: 1

   * - Figure
     - Required
     - r40 sign-off
     - This run
   * - mutants caught, all modules
     - 26 of 30 (85%)
     - 26 of 30 (86.7%)
     - 26 of 30 (86.7%)
   * - mutants caught, control logic
     - 14 of 20 (70%)
     - 16 of 20 (80%)
     - 15 of 20 (75%)
   * - bench runs passed
     - 12 of 12
     - 12 of 12
     - 12 of 12
   * - simulation time of the twelve runs
     - under 40 s
     - about 9 s
     - 16.8 s (longest run 3.8 s)

The bench's 1,121 s include its build on one core. The twelve runs took 16.8 s of wall time on a machine loaded by
other jobs, against about 9 s on a quiet one, and the bench is the same.

The same eight mutants survive in this run, with the same numbers. A ninth, 107 ('reduce_or' stuck at 0 as the
condition of LOAD_WORDS in the logic of the slot array's refill tag), survives as well: the r40 sign-off proved it
equivalent, and in this run its proof did not finish in the time that the sign-off command allows. It is the mutant
108 of the first draw, which the verification document already describes in that way. Its tag is rewritten only
while no refill request is waiting, and the next request writes its own tag, so it changes no port either. The
control draw therefore reads 15 of 20 here against 16 of 20 in the r40 sign-off, above the bar of 14.

Not done
--------

No bench test was added, so the twelve run groups of design.json and the bench's run time are unchanged. The three
scenarios stayed in the scratch copy: none of them fails on any of the eight mutants, and the unmapped QUEUE_CONFIG
scenario would first need its T-CONTs checked as traffic rather than exactly. The equivalence of the eight mutants
rests on the reasoning above, the trace comparison and the activation counts, which cover the runs listed and no
more. No formal proof of them was attempted beyond the sign-off command's own, which do not finish within its time
limit, so the mutant check will keep listing them as survivors. Mutant 107 was reasoned about only, not traced.
