Release 1.3: loads behind a one-bank stream, and the layout of run r57
======================================================================

Release 1.3 repairs a start latency defect left by the one-bank stream repair of run r55 and lays the block out
again. Only a load whose allocation was the next to start could take turns from a stream whose descriptors lie in
one bank, so a load further back waited for the stream's end, and every load behind it waited as well.

Bench case
----------

``load_behind_stream`` (new, in the sign-off runs and in ``make check-slots``) was written from the interface
specification before the repair. X of T-CONT 0 streams 200 frames of 64 bytes from one bank, Y1, Y2 and Y3 of
other T-CONTs are accepted 81 cycles apart behind it (Y2's queue in the stream's bank, Y3 with 16 descriptors over
all banks), and Y3 is strobed when every condition of the start latency list holds. The run also places Y3 behind
one and two allocations and delays its strobe by up to 3 cycles, in XGS and GPON mode, and fails any case whose
acceptance spacings, waiting or active allocations, ends, frames or one-bank stream differ from the input.

.. list-table::
   :header-rows: 1

   * - Case (seeds 1 to 3, NUM_SLOTS = 2 and 10, both modes)
     - Release 1.3 RTL (commit 86519cd)
     - Repaired (commit feda924)
   * - Y3 behind three, strobe delay 0, 1, 2, 3
     - 12, 11, 10, 9 cycles (FAIL)
     - 7 cycles
   * - Y3 behind two and behind one
     - 7 cycles
     - 7 cycles

Cause and repair
----------------

Y2's load began at its acceptance and needed prefetches in the stream's bank. Y1 was then waiting in the standby
set, so Y2 was not the next to start and its prefetches were not urgent; they waited for the stream to end, 251
cycles, and Y3's load waited behind them until Y3's strobe. The slot array (commit feda924) now also marks the
prefetches urgent for a load that began in the cycle after its acceptance with no other load under way or queued.
These are the loads that the loading time of the interface covers, so each ends within its 64 cycles and the next
allocation accepted 64 cycles later again finds no load under way. A load queued behind another still keeps to the
idle turns of the stream's bank, because making every load urgent costs the one-bank line rates: a first version
that marked any load urgent after 24 cycles gave 9,881 and 36,435 Mb/s with 2 slots and 9,871 and 36,313 Mb/s with
10 (one_bank_lines), below the interface's 9,897 and 36,400 Mb/s. With the repair, seed 1:

.. list-table::
   :header-rows: 1

   * - Run
     - Release 1.3
     - Repaired
   * - one_bank_lines, NUM_SLOTS = 2 and 10
     - 9,896.64 and 36,404.64 Mb/s
     - 9,896.64 and 36,404.64 Mb/s
   * - one_bank_held, NUM_SLOTS = 2 and 10
     - 9,937.82 and 36,527.89 Mb/s
     - 9,937.82 and 36,527.89 Mb/s
   * - load_one_bank (T7, 36 cases) and claim_load (104 cases)
     - 7 cycles
     - 7 cycles
   * - workload, seed 1
     - 56,816 Mb/s, 15,957 cycles
     - 58,312 Mb/s, 15,657 cycles

The twelve sign-off runs passed at seed 1 on the repaired RTL, and ``make checks`` without the scan check passed
(model self-test, four-state outputs, random start, clock phases, bound checks, and check-slots with
load_behind_stream at 10 slots). The protocol models were run again although neither models the urgency:
ownership 413,424 states and linked list 1,179,936 states, both PASS.

A load queued behind another can still wait for a one-bank stream when its allocation is not the next to start.
The interface specification now says so in Allocations, and its rule on acceptance spacings asks that the
allocations accepted before and not started met it too. No bench case drives an allocation accepted with the
spacings of the rule behind such a queued load, and the weakness rests on reading the RTL.

Layout r57
----------

A clean clone of commit feda924 with an empty build folder ran ``make final`` at 4 threads. Synthesis gave 133,567
cells (release 1.3's first layout r55: 133,296). The layout came out slower than r55's at every stage:

.. list-table::
   :header-rows: 1

   * - Stage, xgs slow, kit Liberty
     - r55
     - r57
   * - after the clock tree and its repair
     - +0.014 ns
     - -0.265 ns
   * - detailed route, extracted
     - +0.089 ns
     - -0.125 ns
   * - timing ECO, maximum RC
     - -0.045 ns
     - -0.191 ns

The worst ends after the ECO are the ingress FIFO's SRAM read paths into ``capture_q`` (the SRAM's access of 5.62 ns
at the slow corner, two inverters, and a clock that leads the capture registers by only 0.14 ns), the quantum SRAM's
read paths, and the next-pointer SRAM addresses of banks 0 and 1, whose clock pins the final stage moved earlier
because they came after their capture registers at the fast corner. Router and antenna violations were 0 at every
stage. ``make handoff HANDOFF_RUN=r57``: 16 read-backs, 15 pass, xgs slow with the kit's Liberty open at -0.1913 ns;
gpon slow with that Liberty reads +0.2900 ns (r55: -0.0197 ns on scan_in[0] through a hold delay cell, which this
layout did not need), so that read-back left the listed misses. With the Liberty that sign-off reads, xgs slow reads
+0.0731 ns.

A trial of the final stage moved SRAM clock pins inside their lead band for their read paths. It moved the ingress
FIFO's and the quantum SRAM's pins (read slack -0.191 to -0.141 and -0.150 to +0.013 ns on its estimates), but after
the ECO the worst slack read -0.208 ns (TNS -6.55 against -7.93 ns), and the trial was not kept.

Record (r58, r59)
-----------------

``runs/signoff.csv`` was renewed in two ``--only ... --record`` runs. Bench on commit 4d4c70d (3 passed, bench 19 of
19 in 2,476 s): workload 57,573 Mb/s in 15,957 cycles, one-bank queues 9,896.6 and 36,405 Mb/s, held 9,937.8 and
36,559 Mb/s. Layout checks on commit b2930b1, layout r57 (7 passed)::

  figures: synth_cells=1.3355e+05 cell_area_um2=2.9656e+06 wire_length_um=1.0993e+07 power_mw=203.09
           setup_slack_ns=0.084599 hold_slack_ns=0.10644 timed_endpoints=2.5179e+05 exceptions=16

CI dry run r60 and the insertion (r61)
--------------------------------------

CI dry run r60, a clean clone of commit eae9962 with an empty build folder and HOME at the lowest priority, built the
same final DEF as r57 and passed every step but the routed clock report: the core clock insertion at the slow corner
read 3.014 ns (xgs) and 3.034 ns (gpon) against 3.0 ns. A group of about 400 registers in the east arm came about
0.25 ns after the bulk of the sinks (2.6 to 2.8 ns); the tree stage had balanced the groups on estimated wires
within 2.586 to 2.682 ns. The final stage now takes the inverters above the sinks later than 2.95 ns and gives each
the next larger size where the latest arrival below falls, and, while sinks stay later, can take out the last
balance pair above them; the phase passes run after both. A first version, run after the phase passes, resized
three inverters (latest 3.017 to 2.993 ns) and kept the balance pair, since the shortest phase under it would have
fallen to 3.2010 ns. Run r61 ran the final stage and the ECO again on r57's routed database with the repair:

  final: insertion, 3 inverters resized, latest sink 3.0143 to 3.0059 ns at the slow corner (target 2.950), 187 sinks later than the target
  final: insertion, 1 balance pairs taken out, latest sink 2.9171 ns at the slow corner, 0 sinks later than 2.950 ns
  eco: repaired, xgs   slow setup  -0.191 ns TNS     -7.66 ns, hold   0.252 ns TNS      0.00 ns
  clock: xgs slow insertion 2.918 ns (limit 3.0) pass
  clock: gpon slow insertion 2.938 ns (limit 3.0) pass

The routed clock report passes (skew 0.359 ns slow, sinks' phases at least 3.204 ns, every SRAM clock 0.091 to 0.145
ns ahead of its capture registers at the slow corner), the flow gate passes with its two listed rows, and the final
netlist is proved equal to the RTL (``make eq-final``). The ECO's gpon slow setup fell from +0.298 to +0.150 ns. The
hand-off views, the layout record and the other CI steps were not run again on r61; its stages up to routing are
r57's.

Not run on this layout: ``make signoff`` and the release run, and so DRC, LVS, IR drop, the sign-off command's rtl,
equiv, clock, electrical and gate-level checks, mutants, coverage and the full rule deck.
