Protocol models
===============

The heads, tails and count of every queue have exactly one owner, and a queue is kept as two interleaved linked lists in single-port banks. Both protocols are model-checked with Rumur before the RTL of ``tm_queue_table``, ``tm_slot_array``, ``tm_enqueue`` and ``tm_linked_list`` is written. Two Murphi models cover them:

* ``model/ownership.m`` checks the queue-ownership messages of the owner table, the slots and the two working sets.
* ``model/linked_list.m`` checks the linked-list pipeline cycle by cycle, with the bank memories, free lists, pops, pushes, links, refills and the chase of the stream queue.

The ownership model runs at the smallest size at which requests collide: 1 T-CONT with 2 queues, 2 slots and 4 descriptors. The linked-list model runs with 2 queues and 4 descriptors in 2 banks of 2. Idle fields are undefined so that equivalent states merge.

Running the models
------------------

You need the Debian package ``rumur``. Include ``model/model.mk`` in the top-level makefile and run::

   make model

Each model is generated into ``build/model/`` for 4 checker threads, compiled with ``cc -O2 -mcx16`` and run under a limit of 600 s. Each run prints its state count, run time and ``PASS`` or ``FAIL``, and the full output is kept in ``build/model/NAME.log``. The target fails if a model reports an error or does not finish. The models are not run in CI.

The figures below are from runs on the 15-core project machine with 4 checker threads.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ownership
     - 413,424
     - 2,250,096
     - 22 s
     - no error, liveness proved
   * - linked_list
     - 1,179,936
     - 7,360,416
     - 202 s
     - no error, liveness proved

Ownership model
---------------

The model contains the owner-table entry of the T-CONT (states table, loading, owned, owned with successor, writing back, the owner's place and the successor slot), the table's queue words, 2 slots and 2 working sets. Every place holds a full copy of the 2 queue words (count, list of descriptors, threshold, class) and an owns flag. A reference copy of every queue is updated with each accepted enqueue, register write and send, and a free pool of 4 descriptors feeds the enqueues. The tail-drop test uses thresholds of 2 and 4.

Each rule is one decision of the controller or one step of an engine:

* An allocation arrives in the lowest free slot and is claimed for a load or as successor.
* A load reads one queue word a step, and the owner moves to the slot after the last word.
* An enqueue or a threshold and class write is applied by the current owner, and it is not enabled while the T-CONT is loading, being copied or writing back.
* The standby set is filled from the slot of the oldest allocation not yet copied, one queue word a beat, and the owner moves to the set at the last beat.
* A start makes the standby set active. The active set sends heads, and its end either hands its words to the successor slot or writes them back one word a step.

An engine that meets a state it does not expect (an enqueue at a place that does not own, a hand-over to a slot that is not the successor, an end in state table) stops with an error.

The properties are:

.. list-table::
   :header-rows: 1

   * - Property
     - Kind
     - Checks
   * - exactly one owner
     - invariant
     - the table, the slots and the sets together hold one owns flag for the T-CONT
   * - owner table points at the owner
     - invariant
     - the owner's place in the owner table is the place that owns
   * - owner holds the queue contents
     - invariant
     - count, descriptors in order, threshold and class at the owner equal the reference
   * - every descriptor free or queued once
     - invariant
     - no descriptor is lost or duplicated
   * - tail-drop decision, dequeue order
     - assertion
     - the owner drops exactly when the reference queue is full, and sends the reference head
   * - every allocation starts and ends
     - liveness
     - from every reachable state all slots can become free and both sets idle

The model leaves out the prefetch and refill of heads (lists are abstract sequences here and exact in the linked-list model), the allocation FIFO, the start-strobe timing (a start waits for a ready standby set), deficits and statistics. All decisions of one controller cycle are taken as one atomic step in the fixed order enqueue first, then change of owner, so the enqueue of a hand-over cycle is always carried to the successor. With a single T-CONT the standby set is never filled while another T-CONT's allocation runs. A run with 2 T-CONTs was tried and was still running after 300 s with 25.6 million states, so it is not part of ``make model``.

Linked-list model
-----------------

One rule is one clock cycle. Its inputs are a new enqueue request for queue 0, queue 1 or none, and a scheduler commit of queue 0, queue 1 or none. The model contains, for each of 2 banks, a descriptor memory and a next-pointer memory of 2 entries with one access a cycle, a registered free head, a registered free count and the free list threaded through the next pointers. The round-robin bank pointer, the request stage, the link stage, the free queue and the owner's registers of one T-CONT with 2 queues complete it. Each queue has a count and two list records, each with the prefetched head (index and a valid flag), the next-head index, the tail and a refill in flight. The payload written to a descriptor entry is its own index, and sent entries are undefined, so a read of an entry before its write or after its send is caught.

The timing is that of the RTL. A pop in cycle n registers the new free head at the end of n+2 from the value it read, and the bank is neither popped nor pushed in n+1 and n+2. The free of a commit is registered in the commit cycle, enters the free queue in the next cycle and can be pushed in the cycle after that. A refill's or a chase read's data can be used 4 cycles after the read (3 cycles to the response and 1 to register it), and the chase can follow a next pointer two cycles after its read. A commit needs a prefetched head and is not made while 5 or more frees wait.

Queue 0 is the stream queue. It has a stream of two entries per physical list, the scheduler's credit registers, and for each list the chase state of the linked list (open credits, the tail mark of the last credit, the position and the capture wait).

A cycle does the following, in this order of port priority:

#. Refills and chase reads whose data has come back complete. A chase response fills the oldest open stream entry of its list.
#. The commit sends the head of list 0, registers its free and swaps the two lists, so list 0 holds the oldest descriptor. A waiting head takes its stream entry once it is filled, unless a commit moved another entry in that cycle.
#. The link stage takes the count after that commit, c. The descriptor goes to list (c mod 2). For c of 2 or more it is linked behind that list's tail, otherwise it starts the list in the prefetch. The link write and the descriptor write take their banks first. A link behind a tail whose refill is in flight is also passed to that refill as the next head.
#. The chase makes at most one read, of an entry whose credit has arrived, a credit arriving in this cycle included, when neither memory of its bank is written.
#. The oldest free is pushed onto its bank when the bank's next-pointer memory is free and its new free head is registered.
#. A pop for the request stage takes the next bank in round-robin order that has a registered free count above zero, a registered free head and a free next-pointer memory. The request is dropped when every registered free count is zero and no free is waiting or registered, and otherwise waits.
#. One refill reads the next pointer and the descriptor of a list's next head. Queue 0 refills only a list with no stream entry.
#. The scheduler credits each list of queue 0 from the count after this cycle's link, and marks the credit when the entry is the list's tail.

The properties are:

.. list-table::
   :header-rows: 1

   * - Property
     - Kind
     - Checks
   * - one access a cycle
     - assertion
     - no memory of a bank sees two accesses in a cycle
   * - free count matches free list
     - invariant
     - walking each free list from its head gives its registered free count, which fails when a bank is popped or pushed before its new free head is registered
   * - every descriptor free, in flight or queued once
     - invariant
     - no descriptor is lost, leaked or allocated twice, counting the registered free and the free queue
   * - count matches queue, lists hold the queue in order
     - invariant
     - walking list 0 and list 1 gives every second entry of the reference queue, in order
   * - sent in order, refill reads a written descriptor
     - assertion
     - each commit sends the reference head, and every prefetched payload was written
   * - chase reads a written descriptor, stream entry in order
     - assertion
     - every chase read finds a written payload, and each entry moved into a head is that list's next entry
   * - stream holds the queue in order
     - invariant
     - every filled stream entry is the reference entry two places behind the one before it
   * - queues drain
     - liveness
     - from every reachable state both queues and the pipeline can become empty

The model leaves out ownership changes (the owner is fixed and always has its registers), tail drop against thresholds, fragments (a commit sends the whole head) and more than one owner issuing refills. It has 2 of the 4 banks, and its free queue holds every descriptor, so it never reaches the hold level of 5 at this size. The stream stays on queue 0, so moves of the stream and the epoch that drops old reads are not modelled, and it holds two entries per list instead of 4. With 4 descriptors a list never holds more than one entry behind its head, so the second stream entry and a credit given while a head waits for its entry, which would count that entry twice, cannot be reached at this size. The scheduler's flags and the frame arithmetic are outside the model.

Larger sizes do not finish in 10 minutes. With 6 descriptors in 2 banks of 3, where each list can hold two stream entries, the checker had explored 10.9 million states after 8 minutes with 1.4 million still waiting, and the queue of waiting states was still growing. Limiting queue 1 to 3 descriptors or taking 5 descriptors did not bring it within 10 minutes either.

Decisions
---------

The architecture does not state the rules below. The models depend on them, and the RTL must implement them.

#. Waiting allocations for one T-CONT are claimed, for a load or as successor, in arrival order. A younger allocation never claims while an older one for the same T-CONT is still waiting.
#. The owner table holds one successor. An allocation for a T-CONT in state loading or owned with successor waits in its slot and is recorded as successor once the state is owned.
#. Enqueues and threshold or class writes to a T-CONT stall during the working-set copy, from its first beat up to and including the beat at which the owner moves.
#. Threshold and class writes follow the enqueue rule. They are applied by the current owner (table word, slot or working set) and stall while the T-CONT is loading, being copied or writing back.
#. The standby set is filled only from the slot of the oldest allocation not yet copied, and only once that slot owns its T-CONT. A successor slot is copied after its hand-over. The slot is released at the copy's last beat.
#. An allocation that ends with no successor is written back from its working set. That set cannot be filled as standby before its last write.
#. When a link is written behind a tail whose next pointer has already been read (the tail is in the prefetch, or a refill of it is in flight), the new descriptor is also loaded into that list's next-head register. Without this bypass the descriptor is lost.
#. A refill reads the next pointer and the descriptor of the next head in the same cycle, from the two memories of that bank, and registers both in the next cycle. If the fetched entry is the list's tail, the next-head register becomes empty. The next pointer of a prefetched head has therefore always been read before the head is sent and freed.
#. Port priority in a bank is link write, then chase read, then free push, then pop read, then refill read on the next-pointer memory, and descriptor write before chase read and refill read on the descriptor memory. Link and descriptor writes are never refused, so the link stage decides once, from the count after that cycle's commit.
#. The chase reads an entry only after the credit that counts it, and follows its next pointer only if the credit did not mark it as the tail. A credited tail takes its next pointer from the link written behind it, and the next credit of its list names that entry.
#. A pop reads the next pointer in cycle n, the capture register holds it at the end of n+1, the new free head is registered from there at the end of n+2, and the bank can be popped or pushed again in cycle n+3.
#. Frees wait in an 8-entry queue, in order, and the oldest is pushed when its bank's next-pointer port is free and its free head is registered. The scheduler stops committing while 5 or more frees wait.
#. A pop skips a bank that is pushed in the same cycle, has its free head still being registered or has its next-pointer port taken, and takes the next bank in round-robin order. If every bank with a free entry is blocked, the request waits a cycle. Registered free counts that are all zero drop it only when no free is waiting or registered, and otherwise it waits.
#. An enqueue into an empty list passes the descriptor to the prefetch and also writes it to the descriptor memory in the same cycle, so a later write-back and load find it there.
#. An owner issues at most one refill a cycle, lowest queue and list first.

Counterexamples and testbench cases
-----------------------------------

Two counterexamples came from drafts of the models themselves, and each led to a decision above. The others came from variants that were broken on purpose to show that the checks can fail. The variants are not kept in the repository.

.. list-table::
   :header-rows: 1

   * - Testbench case
     - Model and change
     - Counterexample
   * - ``successor_claim_order``
     - ownership, draft without decision 1
     - Allocation A loads and is copied to set 0, and its slot is freed. B arrives in slot 1 and C in slot 0. C is claimed as successor before B. When A ends, C owns the T-CONT, B becomes C's successor, and the standby fill waits for B, which is the oldest. Neither can move, and the liveness property fails.
   * - ``link_to_prefetched_tail``
     - linked list, draft without decision 7
     - Three enqueues to queue 0 with no commit. The first descriptor starts list 0 in the prefetch, and the third is linked behind it. The list's next-head register stays empty because the tail's next pointer was read at prefetch, so the third descriptor is unreachable and the list check fails.
   * - ``enqueue_during_load``
     - ownership, owner moved at the first load read (R2)
     - The slot becomes owner after reading the word of queue 0. An enqueue to queue 1 is applied to the slot before queue 1's word arrives, and the slot's word no longer matches the queue.
   * - ``enqueue_during_load``
     - ownership, enqueues not stalled while loading
     - An enqueue to queue 0 is applied to the table after the slot has read queue 0's word. At the last word the slot owns a count one short, and the descriptor is lost.
   * - ``enqueue_during_copy``
     - ownership, enqueues not stalled during the working-set copy
     - An enqueue to queue 0 is applied to the slot after the first beat has copied queue 0. The owner moves to the set at the second beat with the old word, and the descriptor is lost.
   * - ``threshold_write_during_writeback``
     - ownership, threshold writes during write-back go to the table word
     - The write lands in the table word while the ending set still owns the T-CONT with the old threshold and class, which its write-back then restores.
   * - ``alloc_around_writeback``
     - ownership, an allocation during write-back recorded as successor (R5)
     - The first allocation ends without a successor and starts writing back. Two allocations for the T-CONT then arrive and are recorded as successors. The write-back returns the state to table and no hand-over ever comes, so the liveness property fails.
   * - ``last_descriptor_drain``
     - linked list, link decided from the count before the commit (R1)
     - Queue 0 holds descriptors 0 and 1, and an enqueue of descriptor 3 is in the link stage. In the cycle that sends descriptor 0, the link stage still sees list 0 with tail 0 and writes ``next[0] = 3`` while the free writes ``next[0]`` = free head. Both hit one next-pointer memory in one cycle.
   * - ``min_packets``
     - linked list, credits never marked as the tail
     - Queue 0 holds three descriptors, and list 1 is credited for its tail. The chase reads the tail before anything is linked behind it and keeps its unwritten next pointer, which becomes the list's next head when the tail moves into the head. The list check fails.
   * - ``back_to_back_pop``
     - linked list, pop allowed before the new free head is registered (R4)
     - Enqueues pop one bank in two cycles in a row. The second pop takes the stale head, which is already handed out, and the free count no longer matches the free list.
   * - ``list_timing``
     - linked list, push allowed in the second cycle after a pop, as a free head registered at the end of n+1 would allow
     - Enqueues pop bank 0 in cycle n, and the free of a sent bank-0 descriptor is pushed in n+2. The push makes the sent descriptor the free head, the pop's registration at the end of n+2 overwrites it, and the free count no longer matches the free list.

Each testbench case should drive the sequence above at the top level with the matching timing (for example, for ``enqueue_during_load``, an enqueue to every queue of a T-CONT in each cycle of its load) and end with a check that every descriptor is either queued or free exactly once.
