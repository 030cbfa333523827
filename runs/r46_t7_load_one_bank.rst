Loads beside a one-bank stream (run r46)
========================================

Design-review case T7 says that chase reads go ahead of slot prefetches, so a stream queue whose descriptors all lie
in one bank can hold up a load. Its observable form is the start latency. The Chapala-TM interface specification
(section Allocations, and paragraph Start latency of section Scheduling) gives 9 cycles from the strobe to the first
command for an allocation that was accepted at least 64 cycles before its strobe, with no other load under way at
its acceptance and no other allocation active at the strobe. The new bench run ``load_one_bank`` asserts that bound
beside a one-bank stream. It fails, and the case stays open.

The run
-------

Queue 0 of T-CONT 0 gets 64 descriptors of 64 bytes, each followed by one descriptor to each of three queues of
T-CONT 1, so that the allocator's turn over the four banks puts all of queue 0 in one bank. One allocation sends
them, strobed 70 cycles after its acceptance, and the stream runs at 0.543 decisions a cycle, which confirms the
single bank (the run fails above 0.6). The allocator is then back at the stream's bank, and T-CONT 2 gets 3
descriptors of 40 to 200 bytes on each of its 8 queues, so its load prefetches 16 heads. Four placements were used:

- same bank as the stream (each descriptor followed by three spacers to T-CONT 1),
- the next bank (one spacer before each descriptor and two after),
- spread, sent in turn to the 8 queues with no spacers, so the first head lies in the stream's bank,
- spread as before, after one spacer, so the first head lies in the next bank.

T-CONT 2 is offered when the stream has 22, 28, 34 or 40 commands left. It is strobed 64 cycles after its
acceptance, or in the cycle after the stream's last command if that comes later. Every strobe met all the start
latency conditions, as the bench judges them, and each one is held to 9 cycles. The 16 cases run in XGS mode and
again in GPON mode after a mode change. The run takes about 0.92 ms of simulated time and 2.1 s in Verilator.

Results
-------

The start latencies come from the sign-off command's Verilator build of the bench (functional SRAM models) on the RTL
of commit abb6340, with seeds 1 to 6. Every figure was the same for all six seeds and in both modes, and "stream
end" counts cycles from the acceptance of T-CONT 2. The load time runs from the acceptance to the last beat of the
copy into the standby set. It was read with a probe of the slot array in a private build of the same bench, which
was not committed, and it is accurate to about one cycle.

.. list-table:: Start latency in cycles (bound 9)
   :header-rows: 1

   * - Placement of T-CONT 2's descriptors
     - Stream end 37, strobe at 64
     - Stream end 49, strobe at 64
     - Stream end 61, strobe at 64
     - Stream end 73, strobe at 74
   * - same bank as the stream
     - 7
     - 16
     - 28
     - 30
   * - next bank
     - 7
     - 7
     - 7
     - 7
   * - spread, first head in the stream's bank
     - 7
     - 16
     - 28
     - 30
   * - spread, first head in the next bank
     - 7
     - 14
     - 26
     - 28

.. list-table:: Load time in cycles (the interface's loading time is 64)
   :header-rows: 1

   * - Placement of T-CONT 2's descriptors
     - Stream end 37
     - Stream end 49
     - Stream end 61
     - Stream end 73
   * - same bank as the stream
     - 61
     - 73
     - 85
     - 97
   * - next bank
     - 44
     - 44
     - 44
     - 44
   * - spread, first head in the stream's bank
     - 61
     - 73
     - 85
     - 97
   * - spread, first head in the next bank
     - 59
     - 71
     - 83
     - 95

The bound fails in 18 of the 32 cases of each simulation, by up to 21 cycles. The first failures of seed 1 read::

   ERROR 39885.5 ns: start latency 16 cycles for allocation 5 (T-CONT 2), strobe at cycle 6187
   ERROR 40374.2 ns: load_one_bank: start latency 16 cycles beside a one-bank stream, same bank as the stream, XGS mode, bound 9
   BENCH FAIL: 36 errors in test load_one_bank

The first line comes from the bench's own check of every uncontended strobe, the second from the run. In a copy of
the run with a 120-descriptor stream, T-CONT 2 offered with 40 to 100 commands left (stream end 68 to 188 cycles
after the acceptance, strobe right after it) started in 31 cycles with a prefetch in the stream's bank, 29 with the
first head in the next bank and 7 in the next bank, so the latency stops growing at about 31 cycles.

Cause
-----

The probe shows the first prefetch in the stream's bank waiting until the cycle after the stream's last command
(53 cycles in the same-bank case with 40 commands left). The 16 prefetches then go out one a cycle, and the copy
into the standby set follows. Each decision of a one-bank stream writes a free and makes a chase read in that bank's next-pointer memory,
and both go ahead of prefetches, so the bank has no free cycle while the stream runs. The prefetch queue is served
in order, so one prefetch in that bank holds up those behind it in other banks too, and a spread placement is
almost as slow as the same bank. Prefetches that all lie in other banks are not held up at all. No RTL was changed.

The check was seen to fail once on a wrong expected number. With the run's bound set to 6 in the private build,
one cycle below the 7 measured in the next-bank cases, every next-bank case failed as well
(``load_one_bank: start latency 7 cycles beside a one-bank stream, next bank, XGS mode, bound 6``). The run now
holds every case to the interface's 9 cycles.

The run fails, so it is in none of the twelve sign-off runs. The sign-off command with ``--only design,bench`` on
commit 194748c passed both, which shows that the other runs are unchanged::

   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        19 of 19 items passed, 1175 s
   SIGNOFF PARTIAL chapala_tm (not signed off): 2 passed; not run: lock, coverage, mutants, ...

The start latencies of the table were read from that build's bench, run alone with ``+test=load_one_bank`` and
``+seed=1`` to ``+seed=6``.

Not tried
---------

- Gate-level netlists and the other simulator. Only the RTL in Verilator was run.
- cmd_ready low, enqueues during the load, and more than one load waiting.
- Streams whose descriptors are spread over two or three banks, and stream queues in other T-CONTs or classes.
- Loads with other prefetch counts than 16.
