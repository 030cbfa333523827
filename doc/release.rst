Releases
########

Release 1.3 (not signed off)
============================

Release 1.3 holds the RTL of release 1.2 with four repairs, laid out from synthesis in run r57, whose final stage
and timing ECO were run again in run r61 for the core clock insertion. It has no whole sign-off: neither
``make signoff`` nor a release run was made on its layout. The last release with a whole sign-off is 1.2.

What changed from 1.2, and why
------------------------------

Each RTL change is made for a bench case that fails on the RTL before it (runs r55 and r57):

- A waiting slot prefetch took its bank ahead of the chase, frees and pops for every load, which slowed streams from
  one-bank queues below the interface's line rates (one_bank_lines, check-slots). Only an urgent prefetch now goes
  ahead, after the chase, and the chase grant is release 1.1's (commit 91bf676).
- A QUEUE_CONFIG class change did not reach a queue that was picked in every cycle until its run ended
  (class_change). The scheduler reloads the class in every cycle (commit eebbb0a).
- Only a load whose allocation was the next to start could take turns from a one-bank stream, so a load further back
  waited for the stream's end and an allocation loaded behind it started 12 cycles after its strobe
  (load_behind_stream). The prefetches of a load that began at its allocation's acceptance are urgent too (commit
  feda924).

The interface specification names the beginning of another load, not only an acceptance, in the start latency
condition at a hand-over of the same T-CONT (run r56), and states in Allocations that a load queued behind another
can take longer than 64 cycles beside a one-bank stream. The final stage resizes the inverters above the latest
clock sinks and can take out a balance pair above them (run r61).

What was run and what was not
-----------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - sign-off bench, ``--only lock,design,bench --record`` on commit 4d4c70d (r58)
     - 3 passed, bench 19 of 19
   * - sign-off layout checks, ``--only size,placement,routing,power,slack,constrained,exceptions --record`` on
       commit b2930b1, layout r57 (r59)
     - 7 passed: setup +0.085 ns, hold +0.106 ns, power 203.1 mW
   * - ``make handoff HANDOFF_RUN=r57``
     - 21 views, 16 read-backs, 15 pass, xgs slow with the kit's Liberty open at -0.191 ns
   * - CI dry run r60, clean clone of commit eae9962 (layout r57)
     - every step passed but the routed clock report (insertion 3.014 and 3.034 ns)
   * - layout r61 and its routed clock report
     - routed clock report PASS (insertion 2.918 and 2.938 ns, skew 0.359 ns), timing ECO -0.191 ns at xgs slow, flow gate PASS, make eq-final PASS; the hand-off views were not built again
   * - own checks (``make checks`` without the scan check) and the protocol models
     - passed
   * - DRC, LVS, IR drop, rtl and equiv, mutants, coverage, gate-level simulation, the full rule deck
     - not run on this layout

Release 1.2
===========

Release 1.2 of chapala_tm holds the RTL of release 1.1 with the two start latency repairs, laid out from synthesis
(run r51). Its release run r52, a clean clone of commit 81d9b78 running ``make signoff SIGNOFF_FLAGS="-j 8 --release"``,
ended in SIGNOFF PASS (30 checks, record 112 of 112 against runs/signoff.csv) with every own check passed. The stages came from the build folder of run r51, whose inputs they share, and CI dry run r53
built the layout from an empty folder and passed 12 of 12 steps, with the same routed and final DEF. The hand-off views were built with ``make handoff HANDOFF_RUN=r51`` on
commit e636f66, whose stage inputs are those of 81d9b78. The commits after 81d9b78 change documents and run records
only.

What changed from 1.1, and why
------------------------------

Each RTL change is made for a bench case that fails on the 1.1 RTL (run r50 gives the failures):

- A successor claim stayed in the load engine while the eight quanta were read after the queue table's answer, so a
  claim that waited for its T-CONT's hand-over held up the next load by 12 more cycles, and an allocation loaded
  behind it started up to 16 cycles after its strobe (bench run claim_load). The slot array now reads the quanta as
  every load begins, and a claim whose quanta are in leaves with the table's answer. A QUANTUM write still reaches
  every allocation accepted after its acknowledge.
- The chase reads and frees of a stream whose descriptors lie in one bank took that bank in every cycle, ahead of
  the slot prefetches, so a load with a prefetch there ended after the stream and its allocation started up to 30
  cycles after its strobe (design review case T7, bench run load_one_bank). A prefetch that was passed over once
  now takes its bank in the next cycle, after the writes only. Its bank is marked busy for the other readers from
  registers alone, because the first layout attempt, with the bank test on the cycle's writes, missed setup by
  0.357 ns after the clock tree.

Both bench runs are now in the sign-off runs, and the bench's watchdog is 3 ms of simulated time. The interface
specification states the start latency allowance for GPON pick drops that holds (about 3 to 5 cycles for every drop
while the first command is held), gives the decision rates under enqueue load as lower bounds for any phase between
sw_clk and the core clock, and no longer lists a case that misses the start latency bound. The flow is unchanged.

Figures against the targets
---------------------------

The README's table gives every figure of runs r51 and r52. The ones that moved from 1.1:

.. list-table::
   :header-rows: 1

   * - Target
     - 1.1 (r48)
     - 1.2 (r51, r52)
   * - Start latency, load behind a successor claim (claim_load)
     - 7 to 16 cycles
     - 7 cycles
   * - Start latency, load beside a one-bank stream (load_one_bank)
     - 7 to 30 cycles
     - 7 cycles
   * - Setup slack, sign-off command, worst
     - +0.206 ns
     - +0.233 ns
   * - Hold slack, sign-off command, worst
     - +0.107 ns
     - +0.108 ns
   * - Hand-off xgs slow setup with the kit's Liberty 0.1.4 (open)
     - -0.051 ns
     - -0.171 ns
   * - Core insertion and skew, slow
     - 2.996 and 0.368 ns
     - 2.787 and 0.409 ns
   * - Upstream throughput, workload
     - 57,067 Mb/s
     - 58,991 Mb/s
   * - Upstream throughput, sixteen one-bank queues at 1 to 8 bytes (open)
     - 9,897 Mb/s
     - 9,886 Mb/s
   * - Cells after synthesis
     - 133,493
     - 133,552
   * - Wire length
     - 11.17 m
     - 11.68 m
   * - Power, workload run
     - 200.6 mW
     - 199.9 mW

Open items
----------

- One decision per cycle holds only without enqueues (at least 0.59 with one enqueue every 4 to 8 cycles), and a
  queue whose descriptors lie in one bank gets 0.51; at minimum frames sixteen such queues fall 0.7% under the
  XGS-PON line rate.
- With the kit's cell Liberty revision 0.1.4, xgs slow setup misses by 0.171 ns on the linked list's paths into the
  SRAM addresses of banks 0 to 2; the flow gate holds the ECO's figure (-0.163 ns) and the hand-off read-back lists
  it. The waiting prefetch's arbitration terms lengthened these paths.
- Eight mutants survive the bench, the same eight as on release 1.1 (registers never reset in the statistics unit and the classifier, a statistics SRAM clock inverted, a descriptor SRAM enable stuck at 1, three queue table conditions and a bit of the linked list's initialization counter); run r45 traced them to the ports, by reasoning and simulation. Mutant 107 survives when its proof does not finish in time.
- The full rule deck was not run on this layout, and neither protocol model was run again for the repairs.

Release 1.1
===========

Release 1.1 of chapala_tm holds the RTL of release 1.0.1 with six defects repaired and the return record's unread
quantum field removed, laid out from synthesis (run r48). Its release run, a clean clone of commit 6619aed
running ``make signoff SIGNOFF_FLAGS="-j 8 --release"``, ended in SIGNOFF PASS (30 checks, record 112 of 112 against
runs/signoff.csv) with every own check passed. The stages up to routing came from the build folder of the first
attempt, r44, whose inputs they share, and CI dry run r49 built the same routed and final DEF from an empty folder.
The hand-off views were built with ``make handoff HANDOFF_RUN=r48`` on commit 0723ff4, whose stage inputs are those
of 6619aed. The commits after 6619aed change documents and run records only.

What changed from 1.0.1, and why
--------------------------------

Each RTL change is made for a bench case or a check that fails on the 1.0.1 RTL (runs r40 and r48 give the
failures):

- The tail-drop test used a cached count for a descriptor whose queue matched the one ahead, and the cache never saw
  dequeues, so descriptors were dropped with the queue far below its threshold. Every descriptor now probes the
  owner, and a descriptor of the same queue still in the allocation stage is added to the count. The enqueue stage
  now takes one descriptor every 4 core cycles while the T-CONT is loaded or active and every 5 while it is not, for
  one queue or several (one queue went at 2 and 3 before).
- A strobe with no accepted allocation left was counted as pending while strobed allocations waited in the
  allocation FIFO, and the next allocation then started without its own strobe. The scheduler now counts the
  allocations accepted and not started, wherever they wait.
- Loads and write-backs of the queue table always went ahead of the enqueue stage, which starved while allocations
  followed each other closely. The enqueue stage now gets a turn after each one, so a descriptor takes at most 15
  cycles and a full ingress FIFO is queued within about 3,850 cycles.
- An enqueue applied in the cycle of a queue's last decision was missing from the flags registered at the pick, so
  the allocation ended with the queue backlogged and the queue kept its deficit. A per-queue flag now holds such an
  enqueue until the flags count it.
- In GPON mode the head behind a 4,095-byte part was judged against a frame taken from the offset before the part,
  and could be passed over. It now waits for its flags, as the part's queue does.
- A successor claim took the quantum in use from the ending allocation, so a QUANTUM write could be put off for good
  while allocations of its T-CONT followed each other. A claim now reads the quanta from the quantum SRAM.
- After that repair nothing read the quantum field of the return record, and the register name check failed on its
  17 bits. The return record no longer carries it (214 bits instead of 231).

The flow changed in three places. The clock tree stage removes a tap left with only gated registers. The final stage
moves an SRAM clock pin only where the pin keeps the clock phase target. The final stage also gives the buffers on
scan_clk's way to the test muxes the size that meets the clock slew target, and takes drivers over their slew limit
with those over their capacitance limit, with a buffer beside a cell that has no larger size. The first release
attempt, r44, showed why: a buf_1 left by the placement repair made the register port's shift clock 0.9 ns late, so
that a scan input's shift hold read -0.042 ns in sign-off, and one routed net had a 2.68 ns slew. CI's flow gate holds
every mode and corner's slack of the route stage and of the timing ECO against rows with figures in signoff/pending.
The interface specification gives measured decision rates under enqueue load and for queues whose descriptors lie in
one bank, the corrections of run r41, and the start latency case of review case T7 that misses.

Figures against the targets
---------------------------

The README's table gives every figure of run r48. The ones that moved from 1.0.1:

.. list-table::
   :header-rows: 1

   * - Target
     - 1.0.1 (r38)
     - 1.1 (r48)
   * - Setup slack, sign-off command, worst
     - +0.041 ns
     - +0.206 ns
   * - Hold slack, sign-off command, worst
     - +0.108 ns
     - +0.107 ns
   * - Hand-off xgs slow setup with the kit's Liberty 0.1.4 (open)
     - -0.385 ns
     - -0.051 ns
   * - Core insertion and skew, slow
     - 2.876 and 0.430 ns
     - 2.996 and 0.368 ns
   * - Upstream throughput, workload
     - 56,777 Mb/s
     - 57,067 Mb/s
   * - Upstream throughput, sixteen one-bank queues at 1 to 8 bytes (open)
     - 9,897 Mb/s (measured on the 1.0.1 RTL)
     - 9,897 Mb/s
   * - Decisions a cycle, 64-byte packets, one enqueue every 4 to 8 cycles (open)
     - 0.56 to 0.70
     - 0.59 to 0.76
   * - Cells after synthesis
     - 133,694
     - 133,493
   * - Power, workload run
     - 
     - 200.6 mW

Open items
----------

- One decision per cycle holds only without enqueues, and a queue whose descriptors lie in one bank gets 0.51; at
  minimum frames sixteen such queues fall 0.6% under the XGS-PON line rate.
- Beside a stream queue whose descriptors all lie in one bank, an allocation whose load needs a prefetch from that
  bank starts up to 30 cycles after its strobe, against 9 (review case T7, run r46).
- With the kit's cell Liberty revision 0.1.4, xgs slow setup misses by 0.051 ns on the bank 0 next-pointer SRAM
  address paths; the flow gate holds the ECO's figure (-0.042 ns) and the hand-off read-back lists it.
- The core insertion at the slow corner in GPON mode is 2.996 ns, 4 ps under its limit.
- Eight mutants survive the bench. Run r45 found that none changes what a port shows, by reasoning and simulation.
- The full rule deck was not run on this layout. The release run reused the stages up to routing from r44's build
  folder (see run r48); CI dry run r49, from an empty build folder, built the same routed and final DEF.

Release 1.0.1
=============

Release 1.0.1 of chapala_tm is commit 4e8b0c1, which follows commit 4e425c9 and records run r38 (the commits after it
add run records only). It keeps the RTL of release 1.0 (no function changed) and closes the four items that release 1.0's integration notes left open at
hand-off, as far as the list below says: hand-off views that time clean as delivered, every pin on the outline,
scan capture timed, and the kit's full rule deck run once. Its release run, r38, was made on commit 4e425c9; the
release commit adds documents and run records only (README, doc/, runs/, the flow gate's open-items text and a
comment in the hand-off make file), so no input of a layout stage or of the sign-off configuration differs from the
run's. A release run of the release commit itself was not made.

What changed from 1.0, and why
------------------------------

- Hand-off timing. The release 1.0 views read back negative with the router's timer where the sign-off command
  passed (run r34 put the two readings side by side, arc by arc). Three causes: the layout stages and the hand-off
  took routed wires from the router's own extractor, which reads up to 17% more capacitance on single nets than the
  sign-off command's OpenRCX; the final stage used a tenth of the technology LEF's cut resistance; and the kit's
  cell Liberty (libs.ref revision 0.1.4) is 3 to 7% slower on the binding cells than the revision 0.1.3 that the
  sign-off command reads. The final stage, a new timing ECO stage and the hand-off now take their wires from OpenRCX
  on the DEF with the LEF's cut resistances, at maximum RC for the slow corner and minimum RC for the fast one, as
  sign-off takes them; the ECO repairs setup and hold on them with 0.05 ns margins. ``make handoff`` reads every
  hand-off constraint file back with the netlist and SPEF alone, with both Liberty revisions, and fails on any
  negative slack that is not listed as open; it was seen to fail on the 1.0 views and on a constraint file with the
  clock at half its period.
- Every pin on the outline. The notch was an obstruction to the router, so its pins ended 0.28 um inside. The
  floorplan now replaces the database's routing obstructions over the notch by ones that stop one spacing of each
  layer short of the two notch edges; every pin shape lies on the boundary of the L. The floorplan check's new items
  ``pin_sides`` and ``notch`` and the abstract check failed on the 1.0 layout and abstract.
- Capture is a fourth mode (``constraints/capture.sdc``: test_mode high, scan_en low, scan_clk on every tree, the
  18 ns port budgets of shift), timed and repaired by the layout stages, signed off, and handed off with its own SDC
  and slow timing view. The integration notes say how capture is clocked and what a pattern generator must mask.
- The routed clock report (run r37). The final stage now sizes the XGS port tree's inverters for the phase at the
  PON clock mux output (3.1992 ns on the first 1.0.1 layout, r35, against 3.2 ns; 3.2044 ns now), and moves an SRAM
  clock pin that is not 0.02 to 0.28 ns ahead of its capture registers to the tree net that keeps it 0.04 to
  0.25 ns ahead in both corners with the most input slack (the four next-pointer SRAMs were up to 0.060 ns late).
- Every layout stage's repair prices speed at 10.

Figures against the targets
---------------------------

Every figure is from run r38 unless the row names another run.

.. list-table::
   :header-rows: 1

   * - Target
     - Measured
     - Check
   * - Setup slack >= 0 in every mode and corner, 3% setup uncertainty, 5% derates
     - +0.041 ns worst (xgs and gpon, slow); shift and capture +0.797 ns at the slow corner
     - sign-off slack
   * - Hold slack >= 0, 50 ps uncertainty
     - +0.108 ns worst (fast, every mode)
     - sign-off slack
   * - Hand-off views time clean in every mode and corner
     - 15 of 16 read-backs pass; xgs slow setup with the kit's Liberty revision 0.1.4 reads -0.385 ns (open, listed);
       with the revision that sign-off reads, +0.040 ns setup and +0.108 ns hold worst
     - make handoff
   * - Every pin on the outline, reachable from outside
     - 399 of 399 signal pins touch the outline and are reachable; 399 ports on their edges; the notch obstructed a
       spacing back from its edges on 14 layers
     - make handoff (abstract check); check-floorplan
   * - Core skew <= 0.6 ns, insertion <= 3.0 ns, through the mux, both rate modes
     - 0.430 ns and 2.876 ns (xgs, slow), 0.430 ns and 2.895 ns (gpon, slow); 0.329 ns and 1.615 ns (xgs, fast)
     - routed clock report (make clock-report-routed)
   * - No core high or low phase under 3.2 ns
     - mode-switch simulation: 3.215 ns; routed: at least 3.205 ns at the sinks, 3.2044 ns high at the mux output
       (xgs, slow), at least 3.2144 ns at the test mux output
     - check-phase; routed clock report
   * - SRAM clocks 0 to 0.3 ns ahead of their capture flip-flops (plan)
     - 0.057 to 0.249 ns (slow), 0.054 to 0.118 ns (fast), all 14 macros
     - routed clock report
   * - Port budgets and skew at the port registers
     - every port register within the sign-off clock check's bound; port skew 0.549 ns
     - sign-off clocks
   * - Starting utilization 62%
     - 62.21% of the L core on the frozen box; 73.98% after routing
     - check-floorplan
   * - Static IR drop <= 3% per rail
     - 1.18 mV (0.098%) worst
     - sign-off ir
   * - Upstream throughput >= 9,953.28 Mb/s
     - 56,777 Mb/s in the workload run
     - sign-off bench
   * - Start latency <= 9 core cycles
     - 7 in the workload run
     - sign-off bench
   * - One decision a cycle on one queue
     - 1.000 alone; 0.697 with an enqueue every 4 cycles to another queue, 0.876 over back-to-back allocations, as
       the interface states
     - sign-off bench
   * - Scan shift through all 16 chains
     - every chain at its length with 0 wrong bits; two bad netlists caught
     - check-scan
   * - Equivalence with the RTL
     - rtl 7 of 7 and equiv 6 of 6; every register bit paired by name (20,735)
     - sign-off rtl and equiv; check-names-final
   * - DRC and LVS, no waiver
     - clean with the kit's main rules and its recommended rules (590 rules); LVS clean; the full rule deck with the
       maximal rule set, 862 rules, clean in a run of its own
     - sign-off drc and lvs; make drc-full-deck
   * - Nothing on TopVia2 or TopMetal2
     - none in the final GDS; the check fails on its bad sample first
     - check-top-metal
   * - Mutants: 26 of 30, 14 of 20 in control logic
     - 86.7% and 75%
     - sign-off mutants
   * - Coverage: 90% of lines and branches
     - 99.70% and 99.20%
     - sign-off coverage
   * - Size: about 101,000 cells
     - 133,694 cells (32% over) at NUM_SLOTS = 2, the smallest value the plan accepts
     - sign-off size; make size-report (r26)
   * - Power (figure only)
     - 202.3 mW in the workload run in xgs, 85.5 mW of it in the clock network
     - sign-off power

The release run
---------------

Run r38 cloned commit 4e425c9 into a new folder, linked build/ to an empty folder under /var/cache and ran
``make signoff SIGNOFF_FLAGS="-j 8 --release"``. It took 3 hours 28 minutes, 93 minutes of them in the sign-off
command. The routed DEF equals that of runs r35 and r36; the final DEF's SHA-256 begins 658a0428ed444ee0. The record
is runs/r38_release.rst.

::

  PASS  record       69 of 69 items passed, 0 s
  SIGNOFF PASS chapala_tm: 30 passed; not applicable: frozen, rebuilt, levels, faults
  signoff: sign-off command and own checks passed

``make handoff HANDOFF_RUN=r38`` then built the 21 views on that layout in 215 s, with 16 read-backs (four modes,
slow and fast corners, two Liberty revisions): 15 pass and one reads OPEN, as listed.

What was run and what was not
-----------------------------

Run: every check of the sign-off command with the release bars, in xgs, gpon, shift and capture at the slow,
typical and fast corners; the own checks of ``make signoff`` (floorplan check, routed clock report, TopMetal2 check,
register-name pairing on the final netlist, six own simulations, routed picture); ``make handoff`` with its
read-backs and abstract check; ``make drc-full-deck`` (the full rule deck, see below).

Not run, or run only in part:

- No whole sign-off run with ``--record`` on this layout. runs/signoff.csv holds run r35's figures (the first
  1.0.1 layout); the release run's record check found all 69 of r38's main figures within its bounds of them.
- A release run of the release commit itself (see above).
- The rtl check proves all but 27 of its 65,144 compare points; those 27 (in ``u_header_builder.stage2_command_q``)
  rest on random cycles, as the check's note says. ``make eq`` and ``make eq-final`` prove the synthesized and the
  final netlist equal to the RTL.
- The SRAMs' BIST ports are tied off and not tested.
- The ownership model of two T-CONTs does not finish; review case T7 is not measured.
- CI runs the function checks and the layout flow through the final stage, the routed clock report and the final
  netlist's equivalence proof, not the whole sign-off command. Its run before this release failed only on the routed
  clock report; dry run r39 on the release commit, from a clean clone with an empty build folder, passed 12 of 12
  steps in 114 minutes beside the full rule deck, with the same final DEF as r38.
- The kit's maximal rule set ran once, in ``make drc-full-deck`` and not in the release run (see The full rule
  deck); density rules and the inside of the SRAM macros were not checked.

The full rule deck
------------------

The sign-off command's drc check runs the kit's rule deck in three parts, and its logs in r38 show the deck's
recommended rules enabled in each (TM2.bR among the 542 rules of the back-end part), with no violation.
``extra_rules = true`` adds the kit's maximal rule set (latch-up, fill, slit, well and implant rules), which a
release of this size leaves out. ``make drc-full-deck`` ran it on the r38 GDS twice: beside the sign-off command
its maximal part was killed for memory; the second run, with four cores after the sign-off command's peak, passed:
``PASS drc 3 of 3 items passed, 6429 s``, 862 KLayout rules against the release check's 590, 0 violations. Nothing
remains to list. Not checked: the inside of the kit's SRAM macros (black boxes to the command) and density, which
the configuration does not ask for. Details are in runs/r38_release.rst.

Open items and weaknesses
-------------------------

- With the kit's cell Liberty revision 0.1.4, xgs slow setup misses by 0.385 ns, from
  ``u_linked_list.chase_bank_q[0]`` to the bank 2 next-pointer SRAM's address. With the revision 0.1.3 that the
  sign-off command reads, the same views meet setup by +0.040 ns. Best figure -0.238 ns (r35); the earlier
  next-pointer SRAM clocks that the routed clock report needed cost the rest (r37). Three attempts did not close
  it (the ECO, a higher repair price, moving the SRAM clocks; runs r34, r35, r37); it needs a change of the linked
  list's address logic.
- The worst setup path at sign-off (+0.041 ns) is the register port crossing into ``u_registers.target_q[2]``,
  held to one XGS period, with five delay cells (about 3.5 ns, slow) put in for hold in the test modes.
- One decision a cycle on one queue falls to 0.697 under an enqueue every 4 cycles to another queue of its T-CONT
  (review case T4), and to 0.876 over back-to-back allocations; the interface states both.
- Cells: 133,694 against about 101,000.

Rebuilding
----------

From a clean checkout of the release commit, with build/ a link to an empty folder under /var/cache, the kit under
``$PDK_ROOT`` and OpenROAD's flow platform under ``$FLOW_HOME``:

.. code-block:: sh

   make signoff SIGNOFF_FLAGS="-j 8 --release"   # layout, sign-off command, own checks
   make handoff HANDOFF_RUN=r38                  # hand-off views, read-backs and manifest in build/handoff
   make drc-full-deck FULL_DECK_FLAGS="-j 4"     # the kit's full rule deck, alone on the machine
   make ci                                       # what CI runs

``make signoff`` takes about 3 hours 30 minutes on 8 threads, and the sign-off command about 38 GB of memory at its
peak, so run nothing else beside it.

Release 1.0
===========

Release 1.0 of chapala_tm is commit b3d70a9. Its release run, r32, gave SIGNOFF PASS with the release bars (``--release``) in modes xgs, gpon and shift at the slow, typical and fast corners, and every own check of ``make signoff`` passed. No miss is left open.

Contents
--------

The release is the repository at commit b3d70a9: the RTL and its testbench, the constraints of the three modes, synthesis, scan, floorplan, grid, placement, clock tree, routing and the final stage's changes on the routed database, the sign-off configuration with the specification's locked limits, the own checks, and the documents. Nothing built is kept in the repository. ``make signoff`` rebuilds the layout from the committed files, and ``make handoff`` then builds the views for chip integration (see Rebuilding).

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Top level
     - ``chapala_tm``, one flat level, L-shaped outline in a 2,600 by 2,600 um box, north-east quarter notched
   * - Kit
     - IHP SG13G2 cells and 14 RM_IHPSG13 SRAM macros; signals on Metal1 to Metal5, supply straps on TopMetal1, nothing on TopVia2 or TopMetal2
   * - Clocks
     - clk_xgs 155.52 MHz, clk_gpon 77.76 MHz, through one glitch-free mux to the core; sw_clk 125 MHz; reg_clk 50 MHz; scan_clk 25 MHz in shift
   * - Modes signed off
     - xgs, gpon and shift, at slow (1.08 V, 125 C, maximum RC), typical (1.20 V, 25 C) and fast (1.32 V, -40 C, minimum RC)
   * - Cells
     - 133,694 after synthesis
   * - Final DEF
     - SHA-256 beginning 0c14fe2bd89da500

The release run
---------------

Run r32 cloned commit b3d70a9 into a new folder, linked build/ to an empty folder under /var/cache and ran ``make signoff SIGNOFF_FLAGS="-j 8 --release"`` alone on the machine. That built synthesis, the floorplan with scan, placement, the clock tree, repair, routing and the final stage, merged the GDS, ran the sign-off command with the release bars, which compare the run's figures with runs/signoff.csv, and then ran every own check. It took 2 hours 48 minutes, 90 of them in the sign-off command. The layout repeats run r31 byte for byte, and every figure of the sign-off report equals r31's, which wrote runs/signoff.csv. The record is runs/r32_release.rst.

::

  PASS  record       69 of 69 items passed, 0 s
  SIGNOFF PASS chapala_tm: 30 passed; not applicable: frozen, rebuilt, levels, faults
  signoff: sign-off command and own checks passed

Figures against the targets
---------------------------

Every figure below is from run r32 unless the row names another run. The first column gives the specification's target.

.. list-table::
   :header-rows: 1

   * - Target
     - Measured
     - Check
   * - Setup slack >= 0 in every mode and corner, 3% setup uncertainty, 5% derates
     - +0.258 ns worst (xgs, slow); gpon +0.959 ns, shift +0.924 ns at the slow corner
     - sign-off slack
   * - Hold slack >= 0, 50 ps uncertainty
     - +0.079 ns worst (shift, fast)
     - sign-off slack
   * - Core skew <= 0.6 ns, insertion <= 3.0 ns, through the mux, both rate modes
     - 0.275 ns and 2.811 ns (xgs, slow), 0.275 ns and 2.823 ns (gpon, slow); 0.127 ns and 1.341 ns (xgs, fast)
     - routed clock report (make clock-report-routed)
   * - No core high or low phase under 3.2 ns
     - mode-switch simulation: 3.215 ns at the mux output; routed: 3.206 ns high and 3.207 ns low at the sinks, 3.2004 ns high at the mux output, 3.2136 ns at the test mux output (xgs, slow)
     - check-phase; routed clock report
   * - Port budgets and skew at the port registers
     - every port register within the sign-off clock check's bound; scan_clk port skew in shift 0.538 ns against 1.2
     - sign-off clocks
   * - Starting utilization 62%
     - 62.21% of the L core on the frozen box; 73.8% after routing
     - check-floorplan
   * - Static IR drop <= 3% per rail
     - 1.86 mV (0.155%) worst
     - sign-off ir
   * - Upstream throughput >= 9,953.28 Mb/s
     - 56,777 Mb/s in the workload run
     - sign-off bench, run workload
   * - Start latency <= 9 core cycles
     - 7 in the workload run; every strobe that meets the interface's conditions within 9
     - sign-off bench, runs workload and start_bound
   * - One decision a cycle on one queue
     - 1.000 alone; 0.697 with an enqueue every 4 cycles to another queue, 0.876 over back-to-back allocations, as the interface states
     - sign-off bench, runs min_packets and stream_load
   * - Mode switch, four times each way under traffic: no descriptor lost or repeated, no phase under 3.2 ns
     - passes; 144,286 phases, shortest 3.215 ns
     - sign-off bench, run mode_switch; check-phase
   * - Resets alone, in mid-traffic, at their minimum length, from a random start, in each cycle of a crossing
     - pass
     - sign-off bench, runs reset_traffic and reset_sweep; check-random-start; check-x (four-state outputs from reset on)
   * - Scan shift through all 16 chains
     - every chain at its length with 0 wrong bits; two bad netlists caught
     - check-scan
   * - Equivalence with the RTL
     - rtl 7 of 7 and equiv 6 of 6; every register bit paired by name (20,735)
     - sign-off rtl and equiv; check-names-final
   * - DRC and LVS, no waiver
     - clean with the kit's main rules; LVS clean
     - sign-off drc and lvs
   * - Nothing on TopVia2 or TopMetal2
     - none in the final GDS; the check fails on its bad sample first
     - check-top-metal
   * - Mutants: 26 of 30, 14 of 20 in control logic
     - 26 of 30 and 15 of 20 (86.7% and 75%)
     - sign-off mutants
   * - Coverage: 90% of lines and branches
     - 99.70% and 99.20%
     - sign-off coverage
   * - Size: about 101,000 cells
     - 133,694 cells (32% over) at NUM_SLOTS = 2, the smallest value the plan accepts
     - sign-off size; make size-report (r26)
   * - Power (figure only)
     - 205.0 mW in the workload run in xgs, 88.2 mW of it in the clock network
     - sign-off power

What was run and what was not
-----------------------------

Run in r32: every check of the sign-off command with the release bars, and the own checks of ``make signoff``: the floorplan check, the routed clock report (both rate modes, slow and fast corners, sinks, mux output and test mux output), the TopMetal2 check, the register-name pairing on the final netlist, the six own simulations (model self-test, four-state control outputs, random start, clock phases in the mode switch, bound checks, scan shift) and the routed layout picture.

Not run, or run only in part:

- The kit's extra DRC rules and its density rules. A release of over 10,000 cells leaves the extra rules out, and the configuration does not ask for density. TM2.bR, one of the recommended rules, therefore applies at the chip, over the chip's own TopMetal2.
- The rtl check proves all but 27 of its 65,144 compare points; those 27 (in ``u_header_builder.stage2_command_q``) rest on 20,000 random cycles, as the check's note says. ``make eq`` proves the synthesized netlist equal to the RTL.
- Capture with scan_clk is not timed as a mode. Only shift is constrained and signed off.
- The SRAMs' BIST ports are tied off and not tested.
- The ownership model of two T-CONTs does not finish, so the case of a standby slot filling while the other runs is checked by the bench only.
- Review case T7, a load beside a stream queue whose descriptors all lie in one bank, is not measured.
- CI runs the function checks, synthesis, the name pairing, the equivalence proof, placement, the early sign-off check, the floorplan check, routing, the flow gate, the final stage, the routed clock report and the equivalence proof of the final netlist on every landing, but not the whole sign-off command. Its dry run r33 passed 12 of 12 steps on commit 478a308, which adds those last three steps after the release commit.

Open items and weaknesses
-------------------------

None fails a target. These are the weaknesses that the release carries:

- One decision a cycle on one queue falls to 0.697 under an enqueue every 4 cycles to another queue of its T-CONT, because frees drain one a cycle (review case T4), and to 0.876 over back-to-back allocations. The interface states both figures. Two frees a cycle to different banks would recover the rate.
- The 9-cycle start bound holds under the conditions that the interface states; strobes outside them take up to 21 cycles.
- Cells: 133,694 against about 101,000. The specification gives the size by unit and what could be recovered.
- The router's timer and the sign-off timer disagree by about 0.5 ns on an SRAM address path in xgs at the slow corner: on the hand-off parasitics the router's timer reads negative setup where the sign-off command reads +0.258 ns (see the integration notes, section Open items at hand-off). Time the block with the chip's own sign-off timer.
- The phase at the PON clock mux output is 3.2004 ns high at the slow corner in xgs, 0.4 ps over the limit, set by the mux's fixed cells.

Rebuilding
----------

From a clean checkout of b3d70a9, with build/ a link to an empty folder under /var/cache, the kit under ``$PDK_ROOT`` and OpenROAD's flow platform under ``$FLOW_HOME``:

.. code-block:: sh

   make signoff SIGNOFF_FLAGS="-j 8 --release"   # layout, sign-off command, own checks
   make handoff HANDOFF_RUN=r32                  # hand-off views and their manifest in build/handoff
   make ci                                       # what CI runs

``make signoff`` takes about 2 hours 50 minutes on 8 threads, and the sign-off command about 38 GB of memory at its peak, so run nothing else beside it. ``make handoff`` takes a few minutes on the routed layout and builds the routed database, DEF and merged GDS, the netlists with and without supply pins, the LEF abstract, Liberty views for xgs and gpon at each corner and for shift at the slow corner (each written in a session with one corner loaded), SPEF at maximum, nominal and minimum RC, one self-contained SDC for each mode, and a manifest that names the commit and the run. The integration notes describe each view.
