Six RTL repairs, the throughput figures and the layout of run r40
==================================================================

Top-level simulation of release 1.0.1 against the interface specification found six RTL defects. The RTL is
frozen, so each repair below is made for a bench case that fails on the 1.0.1 RTL and passes after it. The cases
are in tb/chapala_tm_tb_defects.svh and run with the sign-off bench. All six repairs are laid out together in run
r40, a new run of the whole flow from synthesis.

Defects and repairs
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Failure on the 1.0.1 RTL
     - Cause
     - Repair (commit)
   * - drop_count_dequeue
     - 7 of 100 descriptors (8 in GPON) returned as tail drops to a queue with threshold 16 that never held more than
       12; with threshold 5 and at most 4 held, drops at offsets 58 to 62
     - a descriptor whose queue matched the youngest one in flight took that one's count plus one, which never saw
       dequeues, so the count rose by one a descriptor for as long as they followed each other
     - every descriptor probes the owner; a descriptor of the same queue still in the allocation stage adds one in
       the queue table (f153a3e)
   * - strobe_surplus
     - ALLOC_ERRORS read 0 after a strobe with no allocation left, and the next allocation accepted offered a
       command 36 cycles after its acceptance with no strobe
     - a strobe was refused only while the allocation FIFO was empty, against a count of the allocations in slots
       and working sets alone
     - the scheduler counts the allocations accepted and not started, wherever they wait (fba3b7c)
   * - enqueue_share
     - 245 of 250 descriptors queued 6,144 cycles after the switch went idle, with an allocation ending every
       20 cycles (198 of 250 with the quantum repair below, 1 of 250 after 20,000 cycles in a directed run)
     - loads and write-backs of the queue table always went ahead of the enqueue stage's probe and update
     - a turn for the enqueue stage after every load and write-back (24e7e5d)
   * - enqueue_at_last_pick
     - an allocation ended with 1,005 of its 20,000 bytes sent while a queue was backlogged, and the queue kept a
       deficit of 15,387, at single offsets in GPON and XGS
     - the flags registered at a pick came from cases computed before an enqueue that the apply already counted
     - a per-queue flag for an enqueue that the flags do not yet count keeps the queue backlogged and waiting
       (caa54c9)
   * - gpon_part_rest
     - GPON: queue order 127 120 120 121 120 instead of 127 120 120 120 121
     - the stream path's second-head case took the head frame from set registers that still held the offset before
       a 4,095-byte part
     - the head behind a part waits, like the part's own queue, until its flags are recomputed (451d0c8)
   * - quantum_held
     - a queue written from QUANTUM 131,071 to 0 kept 130 frames a round in every later allocation (320 frames
       against 60 of the other queue, at most 66 allowed)
     - a successor claim took the quantum in use from the ending allocation and never read the quantum SRAM
     - a successor claim reads the quanta as a load does, and the hand-over keeps the slot's quantum (2077002)

Before and after, on the sign-off bench (seed 1):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0.1 RTL
     - Repaired RTL
   * - New defect cases passing
     - 0 of 6
     - 6 of 6
   * - Start latency, workload (cycles)
     - 7
     - 7
   * - Upstream throughput, workload (Mb/s)
     - 56,777
     - 57,067
   * - Decisions a cycle, plain / enqueue every 4 cycles with 1-byte packets / back to back
     - 1 / 0.697 / 0.876
     - 1 / 0.706 / 0.876
   * - Enqueue rate, T-CONT held in a slot or set / in the table / worst with allocations following closely
     - 2 cycles for one queue, 4 for changing queues / 3 and 5 / not bounded
     - 4 / 5 / 15 cycles

Contended start latencies of the ``start_bound`` sweep (not held to the 9-cycle bound) moved by one cycle in
places (for example a strobe 4 cycles after the end before it, 19 to 20 cycles), because the slower enqueue of one
queue shifts when each step of the sweep starts; the uncontended figures are unchanged.

Throughput figures
------------------

The bench's new runs ``enqueue_rate``, ``one_bank`` and ``one_bank_lines`` measure the decision rate under enqueue
load and for queues whose descriptors lie in one bank. On the repaired RTL, seed 1, with the spread of seeds 1 to 8
in parentheses:

.. list-table::
   :header-rows: 1

   * - Case
     - 1.0.1 RTL
     - Repaired RTL
   * - 64-byte enqueue every 4 cycles to another T-CONT (XGS; GPON the same)
     - 0.627
     - 0.723 (0.72, one seed 1.00)
   * - every 4 cycles to a lower-class queue of the same T-CONT
     - 0.557
     - 0.591 (0.59)
   * - every 6 cycles, same
     - 0.644
     - 0.661 (0.65 to 0.67)
   * - every 8 cycles, same
     - 0.698
     - 0.739 (0.70 to 0.74)
   * - every 5 cycles to the running queue
     - 0.651
     - 0.761 (0.60 to 0.76)
   * - one queue with every descriptor in one bank, XGS and GPON
     - 0.513
     - 0.513
   * - sixteen one-bank queues, 1 to 8 bytes, back-to-back allocations of 1,920 bytes (Mb/s)
     - 9,896.6
     - 9,896.6
   * - the same with 64-byte packets (Mb/s)
     - 36,405
     - 36,405

The one-bank minimum-frame case stays 0.6% below the XGS-PON line rate of 9,953.28 Mb/s and is listed as open.
Two frees a cycle, which would recover decisions under enqueue load, were not attempted.

Flow changes
------------

- Clock tree: on the repaired netlist one of the 50 taps was left with only gated registers, whose clock comes from
  gate copies ahead of the taps, and the delay-pair step stopped on a tap net without loads. The tree stage now
  removes such a tap with the stages that feed it alone (49 taps).
- Final stage: on a trial layout of the repaired RTL, a next-pointer SRAM clock pin that the final stage moved to
  keep it ahead of its capture registers read 3.197 ns high on the routed wires, and the routed clock report failed
  (limit 3.2 ns). A move is now taken only where the pin's own phases keep the registers' target of 3.206 ns. On
  the same trial route the report then passed (3.204 ns), and the ECO's xgs slow setup with the kit's Liberty went
  from -0.109 to -0.256 ns, since the allowed nets give the SRAM inputs less slack.

Layout r40
----------

Run r40 built commit 2d6e8d0 (whose stage inputs are those of 310a493) from synthesis to GDS in build/ with
``make final``, 58 minutes 39 s. Its sign-off was cut off with the machine. On a new machine the same inputs were
built again from synthesis, and then once more from the floorplan on commit 97a6241, whose change to the flow's
make file reran every stage: each build gave the same final DEF (SHA-256 efaf4500... after the final stage) and the
same figures as below. Commit 97a6241's GDS rule read its content stamp as the DEF and failed, so the GDS of the
sign-off run was merged by hand with the command of the corrected rule of commit 9de262c.

.. list-table::
   :header-rows: 1

   * - Stage
     - xgs slow setup (ns)
     - worst hold (ns)
     - Note
   * - placement
     - +0.06 (estimate)
     -
     - 1.0.1 RTL on this machine: -0.05
   * - route, nominal RC, kit Liberty 0.1.4
     - +0.114
     - +0.059
     - 0 router violations, 0 antennas
   * - ECO, maximum and minimum RC, kit Liberty 0.1.4
     - -0.276
     - +0.051
     - 3,541 cells added or resized, 0 violations; bank 0 and 1 next-pointer SRAM addresses

Synthesis gave 133,578 cells with 20,707 flip-flops (1.0.1: 133,708 on this machine).

The flow gate on these logs (``scripts/flow_gate.py`` as CI runs it) first failed on the row that 1.0.1 left for the
route stage, now met: ``FAIL flow:route:setup:xgs_slow +0.114 ns is met, so remove its row``. With that row removed
and the ECO's row renewed at -0.276 ns it passes: ``PASS, 36 figures, 1 open as listed in signoff/pending``.

Routed clock report
-------------------

::

  clock: xgs slow insertion 2.809 ns (limit 3.0) pass
  clock: xgs slow skew 0.314 ns over all sinks (limit 0.6) pass
  clock: xgs slow phases at u_clock_mux.u_out/Y, high 3.2060 ns, low 3.2240 ns (limit 3.20) pass
  clock: xgs slow phases at the sinks, high at least 3.205 ns, low at least 3.203 ns (limit 3.20) pass
  clock: xgs fast skew 0.253 ns over all sinks (limit 0.6) pass
  clock: PASS

The 14 SRAM clocks lead their capture registers by 0.075 to 0.165 ns at the slow corner and 0.022 to 0.080 ns at
the fast one.

Hand-off views
--------------

``make handoff HANDOFF_RUN=r40`` built the 21 views in 140 s, beside the sign-off command. Of the 16 read-backs 15
pass; xgs slow with the kit's Liberty reads OPEN, as listed:

::

  xgs      slow    kit      -0.2577  -0.2577  0.1895  0.1895   OPEN
  xgs      slow    signoff  0.1432   -        0.3074  -        pass
  xgs      fast    kit      2.0591   2.0591   0.0281  0.0281   pass
  xgs      fast    signoff  2.3607   -        0.1052  -        pass

The worst path with the kit's Liberty runs from ``u_linked_list.chase_wait_q[0]`` to the bank 0 next-pointer SRAM's
address (-0.258 ns, against -0.385 ns on the 1.0.1 layout). The read-back of the project's own constraint file and of
a file without clock uncertainty failed as they must, and so did the one with the XGS clock at half its period.

Sign-off
--------

``make signoff SIGNOFF_FLAGS="-j 8 --record"`` on commit 97a6241, in the build folder of the layout, 83 minutes in
the sign-off command:

::

  PASS  bench        19 of 19 items passed, 1358 s
  PASS  lvs          14 of 14 items passed, 2574 s
  PASS  rtl          7 of 7 items passed, 2603 s
  PASS  slack        90 of 90 items passed, 2882 s
  PASS  drc          3 of 3 items passed, 3328 s
  PASS  ir           2 of 2 items passed, 3713 s
  SIGNOFF PASS chapala_tm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - r40
   * - Worst setup, xgs slow
     - +0.143 ns, ``u_linked_list.chase_wait_q[3]`` to the bank 1 next-pointer SRAM address
   * - Worst setup, gpon slow; shift and capture
     - +0.697 ns; +2.548 ns
   * - Worst hold, fast corner, every mode
     - +0.105 ns
   * - Static IR drop
     - 0.085% (1.03 mV) on VDD, 0.078% on VSS
   * - Mutants caught
     - 86.7% (26 of 30) and 80% (16 of 20) in control logic
   * - Line and branch coverage
     - 99.5% and 99.0%
   * - rtl check
     - 26 of 65,054 compare points on 20,000 random cycles, 0 differences in 64 runs
   * - Power, workload run, xgs typical
     - 203.2 mW

Of the own checks, check-floorplan, clock-report-routed, check-top-metal, the six own simulations (``6 passed, 0
failed``) and layout-image-routed passed. check-names-final failed, so ``make signoff`` ends in FAIL:

::

  names: 20722 RTL register bits, 20707 netlist flip-flops, 20705 paired
  names: 17 RTL registers and 0 netlist flip-flops without a partner
  names: only in the RTL: return_record[96] = u_queue_table.return_record[96] = u_scheduler.return_record[96] = ...

The 17 bits are the quantum field (96 to 112) of the return record. Since the quantum repair (2077002) a slot context
keeps the quantum that its claim read and takes every other field of the record, so nothing reads these bits and
synthesis removes their flip-flops. The equivalence run on the same netlist leaves 17 reference registers unpaired
and proves the outputs and every other register equal. The field has to leave the return record in the RTL, which
means another layout; until then the name check and CI's names step fail and are listed as open.

Eight mutants survive, four in each draw: ``u_statistics.buffer_valid_q`` and ``u_classifier.compare_valid_q``
never reset, a statistics SRAM clock inverted, a bank 2 descriptor SRAM enable stuck at 1, and in control logic three
conditions of the queue table and one bit of the linked list's initialization counter. No better test has been
written for them.

CI dry run r42 on a clean clone of 97a6241, beside the sign-off, passed 10 of 12 steps: function (bench, mutants,
coverage), synth, equivalence, place, floorplan_check, early, route, flow_gate, clock_routed and
equivalence_final. names failed as above, and final failed on the GDS rule; its final DEF equals this run's.

``make handoff HANDOFF_RUN=r40`` then rebuilt the views in 151 s, with the same read-backs as above.
