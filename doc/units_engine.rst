Queue engine
============

The queue engine holds every queued descriptor and turns allocations into decisions. It consists of five units: ``tm_enqueue`` tests and links new descriptors, ``tm_linked_list`` keeps the four descriptor banks and their free lists, ``tm_queue_table`` keeps the queue table and decides every change of owner, ``tm_slot_array`` holds ``NUM_SLOTS`` loaded allocations, and ``tm_scheduler`` runs the active allocation on one of its two working sets. All five run on the core clock. Every SRAM output is registered in a capture flip-flop with no logic in front of it, and a second register follows wherever the data then travels to another region.

Queue state
-----------

A queue is two interleaved linked lists. Its table word holds both heads and tails, the count, the threshold and the class. List 0 always holds the oldest descriptor, so list 0 has ceil(count/2) entries and list 1 has floor(count/2). An enqueue goes to list (count mod 2), with the count taken after the commit of the same cycle. For a count of 2 or more it is linked behind that list's tail, otherwise it starts the list and its descriptor goes straight into the owner's prefetch. A whole-packet dequeue takes the head of list 0, frees it at once and swaps the lists.

An owner keeps two prefetched descriptors per queue, the heads of both lists, each with its next pointer once known. The queue under service in a working set also has a stream of up to four more descriptors per list (see Stream). A head's next pointer comes from the refill read when the head was not the list's tail at the time of the read. Otherwise it comes from the owner's own link decision, which also covers a link that arrives while the head's refill is in flight. The working sets keep the lists by physical position with a bit that names list 0, so a swap moves no data and a refill response always lands in the list that issued it. Slots, the table and the return bus use the logical order.

The queue record that moves between slots and working sets is 231 bits wide:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:0
     - table word: head0, head1, tail0, tail1 (10 bits each), count 50:40, threshold 61:51, class 63:62
   * - 81:64
     - deficit
   * - 95:82
     - bytes already sent of the list 0 head
   * - 112:96
     - quantum in use, the larger of the configured quantum and 16,392
   * - 113, 161:114, 171:162
     - list 0 head: prefetched, descriptor, next index
   * - 172, 220:173, 230:221
     - list 1 head: same fields

The return bus from a working set to a slot or the table carries the record without its quantum field, 214 bits: bits 95:0 as above and bits 230:113 as its bits 213:96. A slot keeps the quantum that its claim read; the table takes bits 63:0 and the deficit memory bits 95:64.

Enqueue
-------

``tm_enqueue`` is a three-stage pipeline. The test stage reads the count and threshold from the current owner (probe) and drops the descriptor when the count is at or above the threshold. The allocation stage pops a descriptor and writes it to its bank, and the update stage asks the queue table to apply the enqueue at the owner. A probe is answered in 3 cycles, a pop in 1 and an update in 1, and the stages overlap. Every descriptor sends its probe as it enters the test stage, and the answer is tested in the cycle it arrives, while the next descriptor enters in the cycle the test stage empties. Descriptors therefore pass every 4 cycles while their T-CONT is held in a slot or a working set, and every 5 cycles while it is in the table, where each probe and each update takes the table's memory port. An enqueue or probe of a T-CONT whose words are being loaded, copied or written back waits, and because descriptors are enqueued in order, the whole pipeline waits with it.

A probe can miss the enqueue of a descriptor of the same queue that is still in the allocation stage. The enqueue stage marks such a probe, and the queue table adds one to the count that it returns. A descriptor in the update stage needs no such care, because the queue table decides an update before a probe, so the owner has applied it when the probe reads. The count seen by the test is therefore exact for enqueues and includes every dequeue up to the read. It is one too high only when the descriptor ahead is then dropped at the pop for want of a free descriptor. A drop for an empty free list is decided at the pop from the registered free counts of the four banks.

Owner table
-----------

``tm_queue_table`` keeps one entry per T-CONT with the state (table, loading, held, copying, releasing), the owner (slot number or working set) and one successor slot. It takes at most one decision a cycle, in this order: release of a working set, copy of a slot into the standby set, load or successor claim, QUEUE_CONFIG access, enqueue update, probe. Each load and each write-back holds the table's memory port for 8 cycles, so the enqueue stage gets a turn after every one: until the next probe has been decided, a load from the table or a release waits while an enqueue update or probe of a T-CONT in the table waits for the port. One update and one probe therefore pass between two transfers, a descriptor of a T-CONT in the table takes at most 15 cycles however closely allocations follow (10 for the transfer and 5 for its own probe and update), and a full ingress FIFO of 256 descriptors is queued within about 3,850 cycles. A load or release waits up to 5 cycles for the turn. An enqueue, a probe and a QUEUE_CONFIG access to a T-CONT that is loading, copying or releasing wait. Forwarded updates land in the owner's registers at the end of the cycle after the decision, and each change of owner is timed so that its first read of the old owner comes after that.

.. list-table::
   :header-rows: 1

   * - Change
     - Decision in cycle t
     - Owner for decisions from
   * - load from the table
     - 8 table reads in t+1 to t+8, words at the slot in t+4 to t+11
     - t+12 (the slot)
   * - successor claim
     - T-CONT held and no successor yet
     - unchanged
   * - copy to the standby set
     - beats read from the slot in t+1 and t+2
     - t+3 (the set)
   * - release with successor
     - 8 records on the return bus in t+2 to t+9
     - t+10 (the successor slot)
   * - release without successor
     - 8 table and deficit writes in t+2 to t+9
     - t+10 (the table)

An allocation for a T-CONT that is loading, copying, releasing or already has a successor waits, and the slot array claims allocations in arrival order, so a younger allocation never overtakes an older one of the same T-CONT. A QUEUE_CONFIG write is applied to the owner (table word, slot or set) before its done pulse, so a later write-back carries it. A QUEUE_CONFIG read returns the owner's values. Addresses from 0x2400 to 0x2FFF read 0.

Linked list
-----------

Each bank has one descriptor SRAM and one next-pointer SRAM with one access a cycle. The ports are shared in this fixed priority:

.. list-table::
   :header-rows: 1

   * - Next-pointer SRAM
     - Descriptor SRAM
   * - link write
     - descriptor write
   * - chase read (needs both SRAMs)
     - chase read
   * - urgent prefetch read that waited a cycle (needs both SRAMs)
     - urgent prefetch read that waited a cycle
   * - free push (from the free queue)
     - refill read
   * - pop read
     -
   * - refill read (needs both SRAMs)
     -

The unit relies on these ordering rules:

#. A link write and a descriptor write are served in the cycle they arrive, one cycle after their decision. A free push of a descriptor can therefore never overtake the link write to the same word, and no link is ever written to a freed descriptor because the owner decides from the count after the commit.
#. Refill requests arrive one cycle after their decision and wait behind any write of the same cycle, so a refill reads a next pointer only after the link that set it, and a descriptor only after its write.
#. A pop reads the next pointer in cycle n, the macro output is captured at the end of n+1, and the new free head is registered from the capture register at the end of n+2. The bank is neither popped nor pushed in n+1 and n+2. A pop takes the next bank in round-robin order that has a free entry by its registered count and a free port. If no bank has a free entry by the registered counts, the pop drops the descriptor only when no free is waiting in the free queue or arriving from the scheduler, and otherwise waits for the next push.
#. Frees wait in an 8-entry queue, in order. ``free_hold`` rises when 5 or more are waiting, and the scheduler stops committing until it falls. The scheduler sends the free of a decision picked in cycle t in t+2, the free queue can push it in t+3 at the earliest, and a pop can take it in t+4, one cycle before the decision's command is offered at the port. A free waits while its bank has a link write, a chase read or an urgent prefetch that waited in the same cycle or a pop in one of the two cycles before, and while older frees wait.
#. The scheduler credits the chase with an entry only when the queue's count already includes it, so the link that points to the entry was written no later than the cycle the credit arrives, and a link write in that cycle takes the bank first. The next pointer read with an entry is used only if the entry was not the list's tail when it was credited.
#. A chase read goes ahead of frees, pops and refills, and waits only behind link and descriptor writes. A free that loses its bank to the chase waits a cycle, and a pop takes another bank or waits.
#. The slot array marks its prefetch reads urgent while the loading slot is the next allocation to start, with no allocation waiting in the standby set before it, and for a load that began in the cycle after its allocation's acceptance, with no other load under way or queued. An urgent prefetch read that is not served in its first cycle takes its bank in the next, after the writes and the chase, ahead of frees, pops and set refills. Without this, the chase reads and frees of a stream whose entries all lie in one bank hold that bank's next-pointer SRAM in every cycle until the stream ends, and a load with a prefetch in that bank ends after the stream. Such a stream runs with its free queue at the hold level, so each prefetch read that takes a free's turn costs it one decision. The second mark keeps every load of allocations spaced by the loading time within its 64 cycles, whatever its place. Prefetches of a load queued behind another are not urgent, unless its allocation is the next to start, and wait for the bank, so they take no cycle from a stream. The stream holds at most four entries per list, so the chase stops once the scheduler stops committing.

The counters of the unit count the entries in use, so that they reset to 0. Each bank's ``used_count_q`` runs from 0 to 256, and the bank has a free entry while it is below 256. ``used_descriptors_q`` counts all four banks, and ``free_descriptors`` is 1,024 minus it. The unit clears the banks and threads the free lists for 256 cycles after reset, and ``init_done_q`` then rises and drives ``linked_list_init_done``.

Refill requests from the working sets wait in a 16-entry queue, and the scheduler keeps at most 15 of them outstanding. Requests from the slot array wait in a 2-entry queue and are served when the working-set queue has none ready. A refill read returns its descriptor and next pointer 3 cycles after it is served, with the tag of its list.

The chase follows the two lists of the scheduler's stream queue, one entry per credit. For each list it keeps the open credits, whether the last of them is the list's tail, and its position. The next pointer of a read is in the capture register two cycles later, and the list's next read takes its address from there, so each list can read every second cycle and the two lists together once a cycle. At most one chase read is made a cycle, and the list that did not read last goes first. A chase read returns its descriptor and next pointer 3 cycles after it is made, on its own response port, so refill reads of other banks go on in the same cycles. After a credit marked as the tail, the list's position is unknown, and the next credit names its entry. A change of ``chase_epoch`` clears every credit and position, and responses carry the epoch of their read so that the scheduler can drop old ones.

Slot array
----------

A slot holds one allocation and the 8 queue records of its T-CONT, 1,888 flip-flops, behind its own clock gate. The gate's test enable is tied low, so scan insertion must either drive it or leave these flip-flops out of the chains.

The load engine takes slots in arrival order. It asks the queue table for the T-CONT, and the answer is either a load or a successor claim. The slot array reads the T-CONT's 8 quanta from its quantum SRAM in the 8 cycles after the load engine takes the slot, whatever the answer. A load streams the 8 table words while the slot array reads the 8 deficits from its deficit SRAM. It then prefetches the head of every non-empty list, one refill request a cycle. The slot is ready when every non-empty list has its head. Enqueues that reach the slot during the prefetch are applied as in any owner.

The copy engine fills the standby working set from the oldest slot once that slot is ready, in two beats of four queue records. The slot is freed with the second beat. A successor slot becomes ready when the last record of its hand-over has arrived. QUANTUM accesses use the quantum SRAM when the load engine does not. A successor claim takes the quanta read at its start, and its hand-over takes every field from the ending working set except the quantum, so a quantum written before an allocation is accepted is in use in that allocation even when the T-CONT is never written back between allocations. A claim leaves the load engine with the queue table's answer once its quanta are in, which they are when the claim waited 11 cycles or more for the answer, so a claim that waits for its T-CONT's hand-over holds up the loads behind it no longer than the wait. The copy engine waits until a claim's quanta are in.

Scheduler
---------

The scheduler works in three steps a cycle apart: flags, pick and apply. Only the pick and the grant left form a loop of one cycle. Every other update of the working set is made in the cycle after the pick, from a registered decision.

.. list-table::
   :header-rows: 1

   * - Step
     - Work in the cycle
   * - flags
     - For each queue of the set named by a registered set select: backlogged, eligible (head prefetched and its frame covered by the deficit, also for a head to be dropped in GPON mode), waiting (backlogged with no head), the class as one-hot, and the frame, payload and pad of the head. The same values are computed for the cases that a commit can lead to (the second head after a dequeue and the head after a 4,095-byte GPON fragment). The stream queue's values count the decision being applied (see below). All of them are registered.
   * - pick
     - From the registered flags: the highest class with a backlogged queue and a one-hot search from the class's pointer for the first queue that is eligible or waiting. The queue found is picked only if it is eligible. Beside the pick every queue's frame is compared with the grant left. The grant left, the pointer and the picked queue's next flags (from the registered cases) are updated, and the decision is registered (queue, set, kind, payload, frame and pad). If the class has no eligible queue and none is waiting, a round is registered instead.
   * - apply
     - The decision updates deficit, offset, count, list swap, head and refill request, frees the head, adds the transmitted packets and bytes, reports the occupancy and the pick drop, and writes the decision output. A round adds the quanta.

The set registers of a queue picked in cycle t change at the end of t+1. For the stream queue the flags computed in t+1 therefore take the decision of t into account. After a dequeue, its head is the second head of its set registers, the head behind that is the front of the stream for the list just dequeued, and its deficit is the set register less the frame being applied, plus the quantum of a round being applied. The cases for a commit in t+1 are computed the same way and selected by the commit, so the stream queue can be picked in every cycle, and its eligibility is known in the pick cycle without a longer loop. After a fragment or a 4,095-byte part the stream queue counts as waiting for two cycles, until its set registers hold the new offset, and so does the head behind it when the queue holds one, because its frame and deficit case would be taken from the offset before the part.

The registered cases of a queue are computed from set registers that may not yet count an enqueue applied in the pick cycle or in the few cycles before it. Each queue therefore keeps a flag for an enqueue into its set until its flags are computed from set registers that count it. A queue picked for a whole packet or a pick drop while that flag is set, or with an enqueue in the pick cycle, stays backlogged and counts as waiting until its flags are computed again, so the allocation does not end with the new descriptor queued, and the deficit clear at the apply (a count of 1, the enqueue included) agrees with the flags. On the stream path only an enqueue in the pick cycle can be missing, and the correction applies only when the cases show no further descriptor.

A round sets the eligible flag of every queue that it adds a quantum to, in the cycle after the round, because the quantum in use (at least 16,392 bytes) covers any head frame. This holds for the stream queue too, whose round flag takes precedence over its view of the set registers. The class is therefore picked from in the cycle after a round, a class never has rounds in two consecutive cycles, and no deficit exceeds 147,462 (a deficit of at most 16,391 below the head frame plus a quantum of at most 131,071). A round at the start of an allocation or after a decision adds exactly one cycle.

Any other queue keeps its registered flags in t+1. The cases registered in t are also computed before the commit of t, so a queue picked with cases that are not current (picked or in a round in one of the two cycles before) counts as waiting until its flags are computed again. While the search reaches a waiting queue before an eligible one, whether the queue waits for its head or in this way, no queue is picked and no round is made. The order of the decisions therefore never depends on when a head is fetched.

Each class pointer holds the last queue picked in its class, one-hot, and is cleared at reset and at the start of every allocation. A cleared pointer lets the search start at queue 0, as a pointer at queue 0 does, so no pointer register resets to 1. A queue's one-hot class is likewise 0 from reset until its flags are first registered one cycle later, and every other flag of the queue is low in that cycle.

The set select is registered one cycle ahead and copied for each queue: the active set during an allocation, otherwise the standby set (or the set whose copy ends in this cycle). Enqueues into the active set take the count after the decision applied in the same cycle.

The allocation ends when no queue is backlogged or the grant left is below the smallest fragment frame. Decisions wait in an output register with one skid entry behind it and are offered while ``builder_ready`` is high. A pick is made only when both entries can take the decision one cycle later. The end goes out with the last decision if that decision is still waiting, and otherwise on its own in a later cycle, for example after pick drops that follow the last decision. The builder then marks the newest command, which it holds until the end or the next decision arrives. ``allocation_end_empty`` is high only for an allocation that issued no decision.

Refills are counted when the decision is applied, so a pick is allowed with 14 refills outstanding only if no dequeue is being applied, which keeps the limit of 15. Chase reads are not refills and do not count. At the end, the set waits for its refills, asks the queue table for a release, streams its 8 records on the return bus, sends its transmitted counts to the statistics unit and becomes free. Only one set asks for a release at a time, because the return bus and the release grant serve one set. When both sets finish their refills in the same cycle, set 0 goes first, and a set takes the grant only when the registered request names it.

Stream
------

The scheduler keeps one stream, for one queue of one working set. During an allocation it follows the queue last picked. Before an allocation starts, it takes the first backlogged queue of the top class in the standby set, so a queue that is picked first starts with a full stream. The stream holds up to 4 entries per list beyond the list heads, by physical list, each with its descriptor and next pointer, and fills them through the chase of the linked list.

A dequeue of a list head with a stream entry moves the front entry into the head and issues no refill. If the front entry's read is not back, the head waits with no descriptor (the queue counts as waiting) and the entry moves once the read returns. The set registers have one write port for these moves, and a dequeue goes first. A dequeue of a list with no stream entry refills the head through the refill queue.

The stream credits the chase with one entry per list a cycle when the list holds more entries than its head and its stream entries, the stream has room, the list is not dequeued in that cycle and its head is not waiting. A credited entry that is the list's tail takes its next pointer from the link that is later written behind it. The next credit of that list then names its entry, and so does the first credit after a refill or a move of the stream. Such a credit is given only when no read of the list is open.

The stream moves when another queue is picked or the allocation ends. A move drops the entries, raises ``chase_epoch`` and drops the reads still in flight. The stream does not move while a head waits for its read, and an ended set waits for such a head before it is released, so the set's records always carry prefetched heads.

Start latency
-------------

.. list-table::
   :header-rows: 1

   * - Cycle after the alloc_start edge
     - Step
   * - 1
     - ``start_strobe`` from the port register, standby set made active, flags computed from it
   * - 2
     - pick
   * - 3
     - apply, decision output written
   * - 4
     - ``decision_valid``
   * - 5, 6
     - builder stages
   * - 7
     - ``cmd_valid`` at the port

The interface specification counts the latency in edges, from the edge that samples alloc_start to the edge after which cmd_valid is high, and ``cmd_valid`` in cycle 7 of the table is 6 cycles in that count. A first queue below its head frame needs a round in cycle 2 and is picked in cycle 3, which gives 7. A standby set that is still being copied adds 2 cycles, 8 without a round and 9 with one, so the bound of 9 holds in every case whose set is copied before the strobe or during it. ``count_alloc_error`` is raised for a strobe that finds no allocation waiting. The scheduler counts the allocations accepted and not started, from the acceptance at the port to the start, wherever they wait (allocation FIFO, slot or working set), and refuses a strobe when that count does not exceed the strobes already pending. A strobe in the cycle of an acceptance does not see that allocation.

The set of an ended allocation becomes free for the next copy only after its release, and a successor slot is ready only after the hand-over. Both take longer than the gap between two short allocations:

.. list-table::
   :header-rows: 1

   * - Cycle after the last pick
     - Step
   * - 1
     - end decided, the set waits for its refills and for a head waiting on a chase read
   * - 3 to 5
     - release request and grant
   * - 6 to 14
     - 8 records on the return bus, and a successor slot owns the T-CONT after the last
   * - 15 to 24
     - 8 statistics updates
   * - 25
     - set free, then the standby offer and the two copy beats

The table holds for an end with no refill outstanding, a statistics unit that is ready, no other release under way and no load holding the queue table, and each of these can add cycles. A load takes the table for the 8 records of its T-CONT, and a release requested during it waits for its end: an allocation accepted 6 to 11 cycles before the end is offered delays the hand-over, and with it the successor's first command, by 1 to 6 cycles. A load that waits behind another begins when that one ends, not at its acceptance, and delays the hand-over in the same way when it begins 3 to 8 cycles before the end (run r56). A successor of the same T-CONT is copied once its hand-over ends, and an allocation two places later waits for the ended set. The interface specification therefore asks the MAC to leave 16 cycles after the end of an allocation before the strobe of the next one of the same T-CONT, to let no load begin in the 11 cycles before such an end, and to leave 32 cycles after the end of an allocation before the strobe of the allocation two places later. Both gaps are counted from the cycle in which the end is offered on cmd_data.

The DBRu request does not wait for the working set. An allocation starts at the port when its strobe has come and the previous allocation has ended and sent its end to the builder. In that cycle the scheduler takes the T-CONT and DBRu bit from the allocation FIFO, which keeps a start pointer to the oldest allocation not yet started, and registers the request, so the report reaches the port 3 cycles later. The previous allocation's last occupancy update is already counted then.

Measured figures
----------------

The load figures come from the engine's own testbench (the five units with stand-ins for the periphery) with the functional SRAM models, and were not measured again after the stream was added. The others come from the top-level testbench on the RTL with the functional SRAM models. The rows for a round first, early strobes, enqueues during a stream, back-to-back allocations and loads beside a stream were measured with directed runs, and the table names the runs that check them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - load with 2 prefetches, no other traffic
     - 22 cycles
     - engine testbench
   * - load with 16 prefetches under enqueue traffic
     - 36 to 52 cycles
     - engine testbench
   * - start latency to ``cmd_valid``, worst of 16 uncontended allocations
     - 7 cycles
     - run ``workload``
   * - start latency with a round first, one queue alone in its class
     - one cycle more than without the round
     - run ``drr_single``
   * - start latency of a second allocation of the same T-CONT, strobed k cycles after the first one's end
     - 19 - k cycles for k up to 10, within the bound from k = 11
     - run ``start_bound``
   * - start latency of an allocation two places after a short one, strobed k cycles after the earlier allocation's end
     - 33 cycles for k of about 12, within the bound from k of about 24
     - run ``start_bound``
   * - single queue of 1-byte packets (16-byte frames), 600 packets
     - one decision every cycle, 1.000 per cycle
     - run ``min_packets``
   * - the same with an enqueue to another queue of the T-CONT every 4 cycles
     - 0.660 per cycle, losses all under ``free_hold``
     - run ``min_packets`` (variant)
   * - single queue in 4 back-to-back allocations of 150 decisions
     - 0.915 per cycle after the first allocation
     - run ``min_packets`` (variant)
   * - load with 16 prefetches while another queue streams at one decision a cycle
     - 41 to 42 cycles (34 with no stream)
     - run ``stream_load``

A single backlogged queue is served from its stream. Each list is dequeued every second cycle, and its chase reads every second cycle. An entry is credited in the cycle after a dequeue frees its place, and it is in the stream 5 cycles later, 2 cycles before the dequeue that moves it into the head. The 4 entries per list therefore cover the chase latency with a margin of 2 cycles per list.

The chase makes at most one read a cycle for both lists, and that is exactly the rate at which one decision a cycle uses entries. The margin is therefore spent by chase cycles lost to link and descriptor writes and to waiting prefetches of a load in the bank that the chase needs, and it is regained only when the head waits for its entry and a decision is lost. The free queue behaves the same way. Frees arrive at one a cycle and leave at one a cycle at most, so every cycle in which the oldest free waits for its bank (a pop in one of the two cycles before, a link write, a waiting prefetch or a chase read) leaves one more free waiting, until 5 wait and ``free_hold`` stops the decisions. One decision a cycle therefore holds while all of these are true:

- the queue was the first picked of the allocation and had waited as standby long enough to fill its stream (about 10 cycles),
- no more than 2 chase cycles per list are lost to writes over the run, or the run is short enough that the margin covers them, and
- no more than 4 free cycles are lost over the run.

Enqueues to other queues of the T-CONT break the last two, because each pops a bank and writes a descriptor and usually a link. With one such enqueue every 4 cycles, a run of 250 decisions took 379 cycles (0.660 a cycle), and every lost cycle was a cycle of ``free_hold``. In back-to-back allocations the next set waits as standby only briefly, so its queue starts with a nearly empty stream: 150 decisions took 165 cycles, 14 of them lost to heads waiting for the chase at the start. A queue that becomes the stream queue during an allocation has an empty stream for about 6 cycles, and its first dequeues wait for their refills. Pushing two frees a cycle in different banks would let the free queue recover, and has not been done.
