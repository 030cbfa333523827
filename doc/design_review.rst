Design review
=============

The plan was reviewed twice before design work, by readers who had only the requirements and the plan and who worked concrete cases through it. A third set of findings came from deriving the specification's sizes and margins and from the protocol models. Each finding below has a failing case that was shown by hand, and the plan or the specification now carries its fix. The last column names the testbench run, model or flow run that covers it. Testbench runs are named by their ``+test`` argument, and the results of each are in the verification plan and in runs/.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - 
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A queue holds only b. b is sent while an enqueue of c, which saw count 1, links behind b. The link and the free of b write the same next-pointer word, which corrupts the free list or loses c. Without an immediate free, b leaks on every drain.
     - serious
     - A sent descriptor, the tail included, is freed at once, and the owner chooses between link and new list from the count after that cycle's commit.
     - both protocol models; ``drain_refill``
   * - R2
     - Ownership moved at the first load read. An enqueue forwarded to the slot before the last queue word arrives is overwritten, and its descriptor is lost.
     - serious
     - Enqueues to a T-CONT stall during its load, and the owner changes after the last word reaches the slot.
     - ownership model; ``load_enqueue``
   * - R3
     - Picking on eligible rather than backlogged ends an allocation with grant unused when the quantum is below the packet size, and lets a lower class in while a higher one waits for its deficit.
     - serious
     - Backlogged flag, highest backlogged class first, DRR rounds within it, wait on refill, end only when nothing is backlogged or the grant is too small.
     - ``drr``
   * - R4
     - With one bank holding free entries, two pops in consecutive cycles take the same stale head, so one descriptor is handed out twice.
     - serious
     - A bank is neither popped nor pushed again until its new free head is registered. The drop for an empty free list is decided at the pop from a registered count.
     - linked-list model; ``free_limit``
   * - R5
     - A second allocation for a T-CONT that is writing back waits for a hand-over that never comes, and its slot is lost.
     - serious
     - The owner table holds the successor and the write-back state. An allocation for a T-CONT in write-back waits for the table state, then loads.
     - ownership model (deadlock); ``successor``
   * - R6
     - During a rate change the notch handshakes stay high while the core clock stops, so a command is taken twice and an allocation is lost.
     - serious
     - The MAC ends its allocations first, a synchronized copy of pon_mode_xgs closes the notch ports before the select reaches the mux, and alloc_ready reopens a fixed time after the new clock runs.
     - ``mode_switch``
   * - R7
     - A GEM port above 4,095 queued in XGS mode goes out on a truncated port in GPON mode, and frame sums from one mode overrun the grant in the other.
     - serious
     - The classifier drops such ports in GPON mode, queued ones are dropped at the pick with the handle returned, and the mode changes with no allocation active.
     - ``mode_switch``, ``gpon``
   * - R8
     - A 0 shifted through the core reset synchronizer resets the chains in mid-shift.
     - serious
     - Reset synchronizers are not scanned, and with test_mode high each internal reset comes from its port through a library mux.
     - floorplan check (chains); scan shift simulation through all 16 chains (check-scan)
   * - R9
     - At the slow corner a mux2 test stage and an AND-OR gate take the XGS low phase to about 3.12 ns, under 3.2 ns.
     - serious
     - Gating and test-mux stages are NAND pairs so that rise and fall errors cancel.
     - check-phase at the mux output in the mode-switch simulation (3.215 ns); routed clock report at the mux output, the test mux output and every sink, both rate modes and corners (3.2004, 3.2136 and 3.206 ns at the slow corner in XGS, run r31)
   * - R10
     - Two 40 um halos in a 60 um channel leave no row for capture flip-flops, so SRAM outputs drive up to 870 um.
     - serious
     - 10 um halo on the pin edge, channels of 120 um with capture rows, SRAM clocks up to 0.3 ns early.
     - floorplan check (pin edges); clock report (SRAM early window); routed timing of run r12 (setup met in every mode)
   * - R11
     - FIFO 0, quanta and their halos fill the north arm wall to wall, so its top shelf has no exit.
     - serious
     - The FIFO pair is a facing pair at the west end of the north arm, and quanta and deficits move to the south-west square.
     - floorplan check; global route of run r12 with no overflow
   * - R12
     - The slot array's flip-flops need more area than the hub, so the one-cycle grant loop would cross about 1 mm.
     - serious
     - Two working sets in the hub carry the loop, and the outline is sized from the synthesized area.
     - placed timing of the grant loop (run r07); ``workload`` start latency
   * - R13
     - Minimum packets need two statistics accesses a decision against one available.
     - serious
     - Transmitted counts are summed in the working set and added at the allocation's end, drops pass through an 8-entry combining buffer.
     - ``min_packets``
   * - R14
     - With two descriptors of prefetch and a two-cycle dependent read, one queue of minimum packets gets one decision in two cycles.
     - serious
     - Two interleaved lists per queue. The linked list chases both lists of the queue under service, one entry a cycle, and the scheduler keeps up to 4 heads per list ahead of the list heads and takes that queue's flags from its state after the decision being applied. One queue of 1-byte packets gets one decision every cycle.
     - ``min_packets`` (decisions per cycle)
   * - R15
     - A 30 um inset on every edge of the L gives 63% in a 2,460 um box, not 62%.
     - minor
     - The box is derived from the synthesized area over the inset L core.
     - floorplan check (utilization, 62.06% in run r07)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - 
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - XGS mode, 12 grant bytes left, long packet at the head. An 8-byte header and a 4-byte payload break XGEM delineation, since a payload of 1 to 7 bytes is padded to 8.
     - serious
     - XGS frames count max(8, payload rounded up to 4) and the smallest fragment frame is 16 bytes. GPON keeps its rule.
     - ``drr`` (12 bytes left)
   * - S2
     - A MAC that passes GrantSize unchanged includes the DBRu bytes, and the block fills all of it with frames, so the burst overruns by 4 bytes.
     - serious
     - The grant in alloc_data counts frame bytes only, and the MAC subtracts the DBRu first.
     - ``drr`` (grant exactly the frame bytes, with DBRu)
   * - S3
     - A quantum far below a 9,000-byte packet needs seven rounds before the first pick (12 cycles against 9), and a quantum of 0 hangs the scheduler.
     - serious
     - The quantum in use is at least 16,392 bytes, the largest padded XGEM frame, so one round always makes a backlogged queue eligible.
     - ``drr`` (quantum 0 and 1,500 with 9,000-byte packets)
   * - S4
     - A threshold written while a slot owns the queue goes to the table word, and the slot's write-back restores the old value.
     - serious
     - QUEUE_CONFIG writes are stalled during load and write-back and otherwise applied to the current owner before they are acknowledged.
     - ownership model; ``successor`` (QUEUE_CONFIG while loaded and active)

Findings from the specification and models
------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - 
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - D1
     - Queues whose descriptors all fall in one bank make every decision need a free write and a refill read on one single-port next-pointer macro.
     - minor
     - Open. A decision waits a cycle for the bank port, so such a queue gets 0.51 decisions a cycle, and the interface specification says so. At 16-byte frames this falls short of the line once the cycles between allocations are counted: sixteen one-bank queues served by back-to-back allocations of 1,920 bytes give 9,897 Mb/s against 9,953.28. The line rate target is met for every other case measured.
     - ``min_packets``, ``one_bank`` (0.513 decisions a cycle in XGS and GPON), ``one_bank_lines`` (9,896.6 Mb/s at 1 to 8 bytes, 36,405 Mb/s at 64 bytes)
   * - D2
     - Sixteen accepted allocations with eight slots: a run of short allocations strobes one that has not loaded, and its first command misses 9 cycles.
     - serious
     - The start latency bound names the slot condition. The MAC keeps no more allocations accepted and not started than there are slots.
     - ``workload`` (start latency)
   * - D3
     - Buffer stages after the test mux lose up to 125 ps of one phase, so the sinks see under 3.2 ns even though the mux does not.
     - serious
     - The tree uses inverters only, with equal depth to every tap, a sizing pass that evens the high phase below each tree inverter, pairs that level the groups below the taps, and one small inverter after each gate copy to give back the gate's loss (runs r21 and r25). On the r28 layout the slot registers behind the gate copies and two SRAM clock pins still read 3.191 ns at the slow corner, so the final stage now resizes the inverters on the way to each sink under 3.206 ns on the extracted routed wires; every sink then reads 3.206 ns or more (run r31).
     - clock report at the sinks
   * - D4
     - At reset release the core has no clock until the mux's enables come up, so the mux starts on the reset value of the select (XGS).
     - minor
     - Both PON clocks must run during and after reset, and a mode change follows at once when pon_mode_xgs is 0.
     - ``reset_traffic``; mode-control unit test
   * - D5
     - Capture with test_mode high runs every domain on scan_clk, and hold across former crossings is not timed. Case analysis also hides the half-period path from each mux enable to its gate.
     - minor
     - None: only shift is a sign-off mode. The half-period path is listed for a routed check.
     - not covered
   * - M1
     - A link written behind a tail whose next pointer has already been read is lost from the prefetch.
     - serious
     - The owner loads the new descriptor into that list's next-head register as well as linking it in memory.
     - linked-list model; ``drain_refill``
   * - M2
     - Two allocations for one T-CONT claimed out of arrival order deadlock.
     - serious
     - Allocations for one T-CONT are claimed for load or succession in arrival order.
     - ownership model; ``successor``
   * - D6
     - Horizontal Metal5 straps over the cell rows, parallel to the Metal1 rails, either block the rail-to-TopMetal1 via stacks (the grid generator refuses them within about 8 um of a strap) or, joined to the rails, build rail-long via walls on Metal2 to Metal4 that overflowed global routing by 81,714 tracks.
     - minor
     - Metal5 is used for the macro grids across each SRAM's Metal4 supply pins only, and the rails join the vertical TopMetal1 straps directly. The static drop of this grid is still to be measured.
     - floorplan check (layers); sign-off ir (not yet run)
   * - D7
     - With allocations back to back, loads and write-backs take most cycles of the queue table's single memory port, and the in-order enqueue stage waits behind them: about 18 GPON cycles a descriptor were measured in the mode-change run. A bench that expects the ingress FIFO to drain within 8 us of the switch going idle then sees allocations end while descriptors are still in the FIFO.
     - minor
     - The interface specification now gives the enqueue rate and the bound for a full FIFO (6,144 core cycles), and the bench waits for that bound. Enqueues are not given priority over loads, because the start latency depends on the loads.
     - ``workload``, ``mode_switch``, ``backpressure``

Review of the single-queue stream
---------------------------------

The stream of the queue under service and the chase of its two lists were added after the first two reviews, so they were reviewed in the same way, from the documents alone. Each case was then checked against the RTL. Where the RTL already handled a case, the documents now state the rule that handles it. The runs named here are the testbench runs that check each case.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - 
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - T1
     - A queue alone in its class (the stream queue, deficit 40, 72-byte frames, quantum 131,071) is found not eligible and gets a round. If the next pick read flags without that round, a second round would follow, and the deficit would reach 262,142, past its 18 bits.
     - serious
     - Already handled. A round registers every queue that it adds a quantum to as eligible for the next cycle, the stream queue included, so the class is picked from in the next cycle. No class has rounds in two consecutive cycles, and no deficit exceeds 147,462. The queue-engine document and the specification now state this.
     - ``drr_single``, ``drr``; assertions on rounds and deficits
   * - T2
     - The documents gave two timings for the free lists. Under the specification's (free head registered at the end of n+1, bank free in n+2), a free pushed in n+2 to the bank popped in n is overwritten by the pop's registration, and one descriptor is lost or handed out twice (R4 again).
     - serious
     - The RTL has the queue-engine document's timing (free head at the end of n+2, no pop or push in n+1 and n+2, frees through an 8-entry queue, responses after 3 cycles, link and chase ahead of frees, pops and refills). The specification now refers to that document, decisions 9, 11 and 12 are corrected, and the linked-list model follows the RTL. The model fails on a variant that pushes in n+2.
     - linked-list model; ``list_timing``; bound checks (``make check-bound``)
   * - T3
     - The 9-cycle start bound fails (a) for a first queue below its head frame, which needs a round first, while the standby set is still being copied and (b) for a second allocation of one T-CONT strobed at the first one's end (19 cycles). An allocation two places after a short one is strobed too early in the same way (33 cycles).
     - serious
     - Case (a) is within the bound: the picked queue is eligible in the cycle after the round (T1), so a round costs one cycle, 7 cycles with a ready set and 9 while it is copied. For (b) the set can only be ready once the previous allocations have released it, so the interface specification now states the bound's conditions: 16 cycles from the end of an allocation to the strobe of the next one of the same T-CONT, and 32 cycles to the strobe of the allocation two places later. The specification's and the queue-engine document's latency tables now count alike.
     - ``start_bound`` (every strobe that meets the conditions within 9 cycles, including the condition that its load began at acceptance, which the bench found missing from the list), ``drr_single``, ``workload``
   * - T4
     - The chase makes one read a cycle for both lists, so each chase cycle lost to a write after the 2-cycle margin costs a decision, and the next allocation starts with a nearly empty stream. The interface still blamed free-list updates for lost decisions.
     - minor
     - Open. The queue-engine document gives the conditions of one decision a cycle. Every lost cycle in the enqueue runs was one of ``free_hold``: the free queue drains no faster than it fills, so each free that waits for its bank stays behind. Every enqueue costs decisions, to any queue of any T-CONT, the running queue included. The interface specification's throughput paragraph gives the measured rates, 0.59 to 0.76 decisions a cycle with 64-byte packets and one enqueue every 4 to 8 cycles, and the back-to-back case. Pushing two frees a cycle is left open.
     - ``stream_load`` (0.706 decisions a cycle under an enqueue every 4 cycles with 1-byte packets, no gap after the tenth command in back-to-back allocations), ``enqueue_rate`` (the rates of the throughput paragraph, each held to a lower bound), ``min_packets``
   * - T5
     - With every descriptor queued and the stream sending one command a cycle, sent descriptors wait in the free queue (up to 15 cycles were seen), and an enqueue after their commands was dropped for want of a free descriptor.
     - minor
     - A pop that finds every bank empty now waits while a free is waiting or arriving, and drops only when none is. The interface specification states when a sent descriptor is free again and lists an enqueue just before such a command as order free.
     - ``free_early``, ``free_limit``
   * - T6
     - Cases the review did not reach: the 2-bit epoch and its wrap-around, a credit in the cycle of an epoch change, a mode change or core reset with chase reads in flight, and a link in the cycle of a credit of the list's tail.
     - minor
     - None needed. The specification (section "Stream and chase") gives for each the reason it cannot go wrong.
     - ``stream_corners``, ``mode_switch``, ``reset_traffic``, ``min_packets``
   * - T7
     - Chase reads go ahead of slot prefetches, and a stream queue whose descriptors all lie in one bank keeps that bank busy at one decision a cycle, so a load can take longer than the 64 cycles that the interface allows.
     - minor
     - Fixed in RTL. A slot prefetch of the allocation that starts next, or of a load that began at its allocation's acceptance, passed over once, takes its bank in the next cycle after the chase, ahead of frees, pops and set refills, so it waits only for the writes and the chase reads of its bank. Prefetches of a load queued behind another wait for the bank unless its allocation starts next, so they cost a stream no decision.
     - ``load_one_bank`` (its 32 cases with 16 prefetches, and one queue in the stream's bank strobed 2 cycles after the stream's last command; seeds 1 to 6, XGS and GPON), ``load_behind_stream`` (loads behind the stream that are not the next to start), ``stream_corners``

