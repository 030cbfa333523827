Chapala-TM specification
========================

Chapala-TM is the upstream traffic manager of a dual-mode GPON and XGS-PON ONU. The switch hands it descriptors of packets that already sit in buffer memory. The block sorts them into 256 queues, eight for each of 32 T-CONTs, and keeps them in linked lists. When the MAC's bandwidth-map parser sends an allocation for a T-CONT, the block loads that T-CONT's queue state into a context slot, and at the allocation's start strobe it turns the grant into XGEM fragment commands (GEM in GPON mode) for the MAC's transmit DMA, one decision a core cycle. It also reports T-CONT occupancy for DBRu and counts packets, bytes and drops for every queue.

The block is one flat level, ``chapala_tm``, in IHP SG13G2 at 155.52 MHz, with about 133,000 cells and 14 SRAM macros. What you see at the ports and registers is given in the interface specification, and the signals between units in the unit interfaces document. This document gives the structure behind them, the floorplan and clocking, and the derivation of the main sizes and margins. Every name used here is binding for the RTL, the constraints and the sign-off limits.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 16 62

   * - Unit
     - Clock
     - Function
   * - ``tm_clock_mux``
     - clk_xgs, clk_gpon
     - Glitch-free mux of the two PON clocks, built from library cells, with selects synchronized on each clock. Its output is the core clock. The note "Core clock mux" describes it.
   * - ``tm_clock_test_mux``
     - 
     - One mux at each clock root (core, sw_clk, reg_clk) that passes scan_clk while test_mode is high.
   * - ``tm_ingress_fifo``
     - sw_clk to core
     - 256-entry asynchronous FIFO of the 48 stored descriptor bits, on the two 2P 256x32 macros, with Gray-coded pointers.
   * - ``tm_drop_return``
     - core to sw_clk
     - 16-entry flip-flop FIFO that returns the buffer handle of every dropped descriptor to the switch.
   * - ``tm_classifier``
     - core
     - 128-entry GEM port match table in flip-flops, two pipeline stages. Drops on a miss, a zero length, or a port ID above 4,095 in GPON mode.
   * - ``tm_enqueue``
     - core
     - Tail-drop test, descriptor allocation, link, and queue update or forward to the queue's owner.
   * - ``tm_linked_list``
     - core
     - Four banks of one descriptor macro and one next-pointer macro each, a free list per bank, and the arbiter of the bank ports.
   * - ``tm_queue_table``
     - core
     - Controller of the queue table SRAM and of the 32-entry owner table. Every read-modify-write of a queue and every change of owner passes through it.
   * - ``tm_alloc_fifo``
     - core
     - 16-entry FIFO of accepted allocations waiting for a slot, and the registered alloc_start.
   * - ``tm_slot_array``
     - core
     - ``NUM_SLOTS`` contexts, each with one allocation and its T-CONT's 8 queues, and the load, refill, hand-over and write-back engines.
   * - ``tm_scheduler``
     - core
     - Strict priority across classes, deficit round robin within a class, and the one-cycle grant-budget update, on two working sets in the hub.
   * - ``tm_header_builder``
     - core
     - XGEM or GEM header with HEC, the 128-bit fragment command, and the command FIFO in front of the port.
   * - ``tm_occupancy``
     - core
     - 32 T-CONT byte counters of 24 bits and the DBRu report.
   * - ``tm_statistics``
     - core
     - Per-queue packets and bytes sent and descriptors dropped, in the statistics SRAM.
   * - ``tm_mode_control``
     - core
     - Rate select, closing and reopening of the notch ports, the recompute pulse, and the initialization handshake (``core_ready``).
   * - ``tm_registers``
     - reg_clk and core
     - Request/acknowledge port, its crossing into the core, the register bus and the register map.
   * - wrappers
     - 
     - ``tm_sram_*`` for each macro type, ``tm_clock_gate`` (sg13g2_slgcp_1), ``tm_sync`` and ``tm_reset_sync``. Only these and the two clock muxes, whose cells the constraints name, instantiate library cells.

``NUM_SLOTS`` is the sizing parameter of ``chapala_tm``. It is planned at 8 and accepted from 2 to 10. A slot holds about 1,900 flip-flops with 2 descriptors of prefetch per queue. The plan put the block at about 101,000 cells, but the units outside the slots already take about 110,000, so no accepted value reaches it. ``NUM_SLOTS`` is therefore set to 2, the smallest accepted value, and the block synthesizes to 133,311 cells. The section "Cells by unit" gives the split.

Memories
--------

Every macro is a kit macro with a one-cycle read. Sizes are from the kit's LEF views.

.. list-table::
   :header-rows: 1
   :widths: 34 7 27 18 14

   * - Macro
     - Count
     - Use
     - Size (um)
     - Area (um2)
   * - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 2
     - ingress FIFO, bits 31:0 and 47:32
     - 702.83 x 136.97
     - 96,267
   * - RM_IHPSG13_1P_256x48_c2_bm_bist
     - 4
     - descriptor banks
     - 596.48 x 118.78
     - 70,850
   * - RM_IHPSG13_1P_256x16_c2_bm_bist
     - 4
     - next pointers and free lists
     - 236.80 x 118.78
     - 28,127
   * - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 2
     - queue table, statistics
     - 784.48 x 118.78
     - 93,181
   * - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 2
     - deficits with head offsets, quanta
     - 416.64 x 118.78
     - 49,488

The 14 macros take 873,779 um2 (0.874 mm2): 192,533 for the FIFO, 283,400 for the descriptors, 112,508 for the next pointers, 186,361 for the queue table and statistics, and 98,977 for deficits and quanta.

Only the FIFO is two-port, because it joins two clocks: its A port writes on sw_clk and its B port reads on the core clock. The kit has no two-port 256x48 or 256x64, and every other memory can be served through one port by its controller. Accesses by memory are:

.. list-table::
   :header-rows: 1

   * - Memory
     - Accesses
   * - descriptor bank
     - enqueue write, refill read, load read
   * - next-pointer bank
     - pop read, link write, free write, refill read
   * - queue table
     - one read or write a cycle, in the order that ``tm_queue_table`` decides
   * - statistics
     - one access a cycle: allocation-end updates, combined drops, register reads in a fixed share
   * - deficits, quanta
     - slot load and write-back, register access

Every SRAM output goes straight into a flip-flop placed in the rows at its pins, with no logic in between. The section "Sizes and margins" shows why.

Data formats
------------

A descriptor is 48 bits. The switch word carries it in bits 47:0, and bits 63:48 are neither checked nor stored.

.. list-table:: Descriptor
   :header-rows: 1

   * - Bits
     - Field
   * - 17:0
     - buffer handle
   * - 31:18
     - length in bytes, 1 to 16,383
   * - 47:32
     - GEM port ID

A descriptor index is 10 bits, {bank, entry}: bits 9:8 name the bank and bits 7:0 the entry in its two macros. Each bank's next-pointer word holds the 10-bit index of the next descriptor in its list, either a queue list or the bank's free list.

Each queue has one word in the queue table, at address q.

.. list-table:: Queue table word
   :header-rows: 1

   * - Bits
     - Field
   * - 9:0
     - head0, head of list 0
   * - 19:10
     - head1, head of list 1
   * - 29:20
     - tail0
   * - 39:30
     - tail1
   * - 50:40
     - count, descriptors in the queue
   * - 61:51
     - threshold for tail drop
   * - 63:62
     - class, 0 highest

.. list-table:: Deficit word (deficit SRAM, address q)
   :header-rows: 1

   * - Bits
     - Field
   * - 17:0
     - deficit in bytes
   * - 31:18
     - offset, bytes of the head packet already sent

.. list-table:: Quantum word (quantum SRAM, address q)
   :header-rows: 1

   * - Bits
     - Field
   * - 16:0
     - quantum in bytes, as written to QUANTUM
   * - 31:17
     - unused, written 0

.. list-table:: Statistics word (statistics SRAM, address q)
   :header-rows: 1

   * - Bits
     - Field
   * - 19:0
     - packets sent (TX_PACKETS)
   * - 47:20
     - payload bytes sent (TX_BYTES)
   * - 63:48
     - descriptors dropped (DROPPED)

The counters wrap. The 18-bit deficit holds the largest quantum (131,071) plus a frame, and the 11-bit count holds 1,024 descriptors. An occupancy counter of 24 bits holds 1,024 descriptors of 16,383 bytes (16,776,192).

Queue ownership
---------------

The heads, tails and count of a queue have exactly one owner at a time: the queue table, a slot, or a working set. ``tm_queue_table`` keeps an owner table with one entry for each T-CONT and decides, one change a cycle in a fixed order (enqueue first, then change of owner), every enqueue and every change of owner.

.. list-table::
   :header-rows: 1

   * - State
     - Owner
     - Meaning
   * - table
     - queue table
     - no allocation holds the T-CONT
   * - loading
     - queue table
     - a slot is reading the T-CONT's 8 words
   * - owned
     - slot or working set
     - one allocation holds the T-CONT
   * - owned with successor
     - slot or working set
     - a second allocation for the T-CONT waits in its own slot
   * - writing back
     - the ending working set
     - its 8 words are being written to the table

The rules are:

- Load. A slot takes a T-CONT in state table. Enqueues to the T-CONT stall in the controller while its 8 words are read, and the slot becomes owner only after the last word has reached it.
- Enqueue. The current owner applies it. The table does a read-modify-write of the word and the link write. A slot or working set updates its own registers and performs the link. An enqueue into an empty list also passes the descriptor to the owner's prefetch.
- Successor. An allocation for a T-CONT in state owned is recorded as its successor. When the first allocation ends, the successor takes its registers directly, including that cycle's enqueue. An allocation for a T-CONT in state loading, owned with successor or writing back waits in its slot until it can claim. Waiting allocations for one T-CONT claim in arrival order.
- Write-back. An allocation that ends with no successor writes its 8 words back. Enqueues to the T-CONT stall until the last write, and the state then returns to table.
- Working sets. The standby set is filled from the slot of the oldest allocation not yet copied, and the owner moves to the set in the cycle of the copy's last beat. Enqueues to the T-CONT stall from the first beat of the copy up to that beat. At the end of an allocation the active set passes its registers to the successor or writes them back.

QUEUE_CONFIG writes (threshold and class) follow the enqueue rule. They are applied to the current owner, whether the table word, a slot or a working set, and they stall while the T-CONT is loading, being copied or writing back. So a write is never lost when an allocation ends, and it is acknowledged only once it has been applied. QUANTUM writes go to the quantum SRAM and take effect at the T-CONT's next load.

This protocol is model-checked before the RTL of these units is written. The document "Protocol models" gives the two models, what they leave out, the decisions that the RTL must implement and the testbench case that each counterexample became.

Linked lists
------------

Each queue is two interleaved linked lists, so that two pointer chases are in flight and one queue can sustain one decision a cycle although a dependent read takes two cycles. The lists are kept normalized, so that list 0 always holds the oldest descriptor of the queue:

- A dequeue always sends the head of list 0, and the two lists are then swapped.
- An enqueue goes to list (c mod 2), where c is the count after that cycle's commit. With c of 2 or more the descriptor is linked behind that list's tail. Otherwise it starts the list in the owner's prefetch.

With these two rules the descriptors of a queue alternate between the lists in order, and list 0 is never empty while list 1 holds a descriptor.

Descriptors are allocated from four free lists, one in each bank, threaded through the next pointers. The allocator takes the next bank in round-robin order that has a free entry. Every SRAM output passes a capture register, so a pop that reads the next pointer in cycle n registers the new free head at the end of cycle n+2, and the bank is neither popped nor pushed in n+1 and n+2. A sent descriptor, its queue's tail included, is freed when its decision is applied and waits in an 8-entry free queue until its bank's port is free, and the owner chooses between linking and starting an empty list from the count after that cycle's commit, so a link is never written to a freed descriptor. The drop for an empty free list is decided at the pop from the registered free counts, and only when no free is waiting. The port order, the pop and free timing and the chase are given once, in the document "Queue engine", section "Linked list".

Each decision frees the sent descriptor and, unless the stream holds the next head, reads the next head's next pointer and descriptor (the refill). Consecutive descriptors of a queue usually lie in different banks, because the allocator takes the banks in turn. A free that meets a refill, a link or a chase read in its bank waits in the free queue, so decisions do not wait for frees until 5 are waiting.

Scheduler
---------

The scheduler works on the active working set, a register copy of one slot in the hub, so that its one-cycle loop never reaches a distant slot. The standby set is filled from the next allocation's slot while the active one runs.

For each queue the set keeps flags and sums that the previous cycle computed:

.. list-table::
   :header-rows: 1

   * - Flag or sum
     - Meaning
   * - backlogged
     - count above 0
   * - head valid
     - the head descriptor is in the prefetch
   * - eligible
     - head valid, and the deficit covers the head's frame bytes
   * - frame bytes
     - header (8 bytes XGS, 5 GPON) plus the unsent part of the head packet, padded to 4 bytes with at least 8 in XGS mode, and at most 4,095 of payload in GPON mode

In one cycle the scheduler takes the highest class that has a backlogged queue, picks by deficit round robin within it, subtracts the pick's frame bytes from the 18-bit grant left, compares, and commits either the whole remainder or a fragment that fills the grant. In the same cycle it updates the grant left, the deficit, the offset and the head, and recomputes the picked queue's flags from its second prefetched descriptor, so that the queue can be picked again in the next cycle. If the class has no eligible queue, the cycle either adds the quanta of the class (a DRR round) or waits while a head is being refilled. A lower class is never served meanwhile. An allocation ends when no queue is backlogged, or when the grant left cannot hold a header and a fragment of 4 bytes. The frame and fragment rules are those of the interface specification, section Scheduling.

Decisions pass to ``tm_header_builder``, which builds the header in one stage and the HEC in the next, and registers the command in its FIFO in front of the port.

The start latency is counted in core cycles after the alloc_start edge. The port register, the flags, the pick, the apply, the two builder stages and the command register give cmd_valid 6 cycles after that edge, and a first queue that needs a DRR round gives 7. The cycle-by-cycle table is in the document "Queue engine", section "Start latency". The allocation must already be loaded into its slot, and a working set must be free for its copy. The interface specification asks for this with the 64-cycle loading time and with the gaps that it asks the MAC to leave after an allocation of the same T-CONT and after the allocation two places before.

Stream and chase
----------------

The scheduler streams one queue, and the linked list chases its two lists (document "Queue engine", section "Stream"). The cases below follow from that design.

- Epoch. ``chase_epoch`` is 2 bits. The stream moves at most once a cycle, and a chase read is answered exactly 3 cycles after it is made, so at most 3 moves fall between a read and its response and an old response never carries the current epoch. The linked list makes no read in the first cycle of a new epoch, because it clears its credits and positions in that cycle.
- Credit with an epoch change. The scheduler gives no credit in a cycle in which it moves the stream, so the credit that arrives with a new epoch is always empty. The first credit of the new stream names its entry.
- Mode change or core reset with chase reads in flight. A core reset clears the chase, the stream and the response registers with everything else. A mode change stops the core clock with all state held, and the stream may be chasing the standby set's first queue then. The reads in flight complete when the clock runs again and are taken as usual, because descriptors and next pointers do not depend on the mode. The flags are computed again in the new mode from the same descriptors.
- Link in the same cycle as a credit of the list's tail. The scheduler does not mark a credit as the tail when a link to that list is decided in the same cycle, so the chase follows the entry's next pointer. The link is written in the next cycle, which is the earliest cycle of the credit's read, and it takes the bank first, so the read finds the new pointer. A link one cycle after a credit marked as the tail gives the stream entry its next pointer directly.
- Loads while a stream runs. A chase read goes ahead of slot prefetches in its bank, so every prefetch can lose a cycle to the chase. With descriptors spread over the banks, a load of 16 prefetches took 41 to 42 cycles while another queue streamed at one decision a cycle, against 34 with no stream, inside the 64-cycle loading time. A queue whose descriptors all lie in one bank keeps that bank busy for the chase at one decision a cycle, and a load whose prefetches fall in that bank then waits for the run to end. That case is not measured.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Domain
   * - clk_xgs
     - 6.430 ns
     - port at the notch's inner corner
     - core in XGS mode, XGS side of the mux
   * - clk_gpon
     - 12.860 ns
     - port at the notch's inner corner, asynchronous to clk_xgs
     - core in GPON mode, GPON side of the mux
   * - core
     - clk_xgs or clk_gpon
     - ``u_clock_mux`` output, then ``u_core_test_mux``
     - every core unit
   * - sw_clk
     - 8.0 ns
     - port, west edge, through ``u_sw_test_mux``
     - FIFO write side, drop return read side
   * - reg_clk
     - 20.0 ns
     - port, south edge, through ``u_reg_test_mux``
     - register port and its crossing
   * - scan_clk
     - 40.0 ns
     - port, south edge
     - every tree, in shift only

The core clock comes from ``tm_clock_mux``. Each side gates its PON clock with a NAND whose enable changes only while that clock is low, a NAND merges the two sides, and the test mux after it is a pair of NANDs as well. The input pon_mode_xgs selects the rate. A synchronized copy of it first closes the notch ports (alloc_ready, cmd_valid and dbru_valid low), and only then does the select reach the mux. The core clock stops low for a few cycles and never gives a high or low phase under 3.2 ns. The note "Core clock mux" gives the sequence, its length in cycles and what must be verified.

The constraints create clocks on ports only. There is one netlist and one layout, timed in three modes:

.. list-table::
   :header-rows: 1

   * - Mode
     - Case analysis
     - Core tree carries
   * - xgs
     - ``u_clock_mux/u_xgs_gate/B`` = 1, ``u_clock_mux/u_gpon_gate/B`` = 0, test_mode = 0, scan_en = 0
     - clk_xgs
   * - gpon
     - ``u_clock_mux/u_xgs_gate/B`` = 0, ``u_clock_mux/u_gpon_gate/B`` = 1, test_mode = 0, scan_en = 0
     - clk_gpon
   * - shift
     - test_mode = 1, scan_en = 1
     - scan_clk, as do the sw_clk and reg_clk trees

In every mode, crossings between asynchronous clocks and the asynchronous inputs (pon_mode_xgs and the three port resets) are bounded by a maximum delay of one XGS period, 6.43 ns, with hold removed. Each of these exceptions carries its reason in the constraints.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Released by
   * - core_rst_n
     - core, both sides of the ingress FIFO and the drop return, the mux's own synchronizers
     - ``tm_reset_sync`` on each clock that it reaches
   * - sw_rst_n
     - sw_clk, both sides of the ingress FIFO and the drop return
     - ``tm_reset_sync`` on sw_clk and on the core clock
   * - reg_rst_n
     - register port and its crossing
     - ``tm_reset_sync`` on reg_clk and on the core clock

Resets are asserted asynchronously and released after two edges of the clock of each domain they reach. No port accepts a transfer while any logic behind it is in reset. What each reset clears, the ports during it and the minimum lengths are in the interface specification, section Clocks and resets. With test_mode high, each ``tm_reset_sync`` passes its port reset straight through a library mux, so that shifting can never reset the chains.

Scan has 16 chains, stitched by location after the first global placement with sg13g2_sdfrbp_1 as the scan cell. A chain never mixes clock domains and never ends on a synchronizer's first stage. The mux's flip-flops, the synchronizers and the reset synchronizers are not scanned. Each scan output is ANDed with test_mode, so it is constant in the rate modes. Only shift is constrained as a mode. Capture is not timed on its own.

Corners
-------

.. list-table::
   :header-rows: 1

   * - Corner
     - Standard cells
     - SRAM macros
   * - slow
     - slow_1p08V_125C
     - slow_1p08V_125C
   * - fast
     - fast_1p32V_m40C
     - fast_1p32V_m55C

The kit has no fast SRAM view at -40 C, so the fast corner uses the nearest one, at -55 C. Every mode is signed off at both corners with extracted parasitics and a 5% derate on cells and nets, early and late.

Floorplan
---------

The outline is an L. The north-east quarter of the die's bounding box is left out for the PHY's PCS and the MAC's transmit DMA, and the allocation, command and DBRu ports face it on the notch's two inner edges. The core lies 30 um inside every edge of the L, the notch's edges included. The box side S was fixed at the RTL freeze at 2,600 um, which gives 62% starting utilization of the L-shaped core (section "Sizes and margins"), and the notch starts at H = S/2 = 1,300 um in both x and y. The floorplan takes S as a setting, so a later netlist cannot move the outline, and the floorplan check fails if the starting utilization drifts more than one point from 62%. The regions and pin spans below were first worked out for S = 2,480 um (H = 1,240); the floorplan script places every region from the edges and the notch corner, so the same rules hold at 2,600 um.

.. list-table::
   :header-rows: 1
   :widths: 16 24 34 26

   * - Region
     - Place (um)
     - Macros
     - Logic
   * - North arm
     - x 0 to H, y H to S
     - FIFO 0 and FIFO 1, a facing pair at the west end of the north edge
     - sw_clk side, classifier, enqueue, drop return
   * - South-west square
     - x 0 to H, y 0 to H
     - queue table and statistics, a facing pair in the south-west corner, with deficits and quanta as a facing pair above it on the west edge
     - register block, queue table controller, part of the slot array
   * - East arm
     - x H to S, y 0 to H
     - the four banks in the south-east corner, one bank a row (descriptor macro at the east edge, next-pointer macro west of it), rows in two facing pairs
     - header builder, occupancy, part of the slot array
   * - Hub
     - within about 500 um of the inner corner (H, H)
     - none
     - clock mux and core test mux, allocation FIFO, mode control, scheduler and its working sets

Macros are placed in R0 or MX so that their Metal2 pins, which lie along one long edge, face standard-cell rows. Each macro has a halo of 10 um on its pin edge and 40 um on the others. The two macros of a facing pair share a channel of 120 um between their pin edges, which holds the capture rows of both and the routing out of the channel's open end. Pairs stacked in one region are 40 um apart. Only Metal5 crosses a macro, so no macro row spans a region from wall to wall, and each row leaves an open end for routing. The clock mux and the core test mux are fenced in a 40 um square at the inner corner of the core.

.. list-table:: Pins by edge
   :header-rows: 1
   :widths: 22 20 10 48

   * - Edge
     - Layer
     - Pins
     - Ports
   * - West, below the FIFO pair
     - Metal3
     - 88
     - switch enqueue and drop return, sw_clk, sw_rst_n
   * - Notch, vertical edge
     - Metal3
     - 27 + 2
     - allocation, upward from the corner; core_rst_n and pon_mode_xgs at the corner
   * - Notch, horizontal edge
     - Metal2
     - 160 + 2
     - fragment command and DBRu, eastward from the corner; clk_xgs and clk_gpon at the corner
   * - South, between the queue table pair and the banks
     - Metal2
     - 120
     - register port, reg_clk, reg_rst_n, scan

Signals route on Metal1 to Metal5. The power grid is Metal1 rails, horizontal Metal5 straps, and vertical TopMetal1 straps that carry the block's VDD and VSS pins, with a Metal5 grid across the Metal4 supply pins of each SRAM joined to the TopMetal1 straps. The TopMetal1 straps are 2.2 um wide. Nothing is drawn on TopMetal2, which belongs to the chip. The static IR drop on each rail is limited to 3% of the supply.

The core clock enters at the inner corner. The core test mux drives one sg13g2_inv_4, which drives one sg13g2_inv_8, and from there a trunk of sg13g2_inv_16 with a double-width routing rule runs to the centre of each of the three regions. Each branch is H (about 1,240 um) of Manhattan length, so the three balance by construction. Inside each region the trunk splits four times, into 49 taps in all, and every path from the mux to a tap has the same number of stages. Each tap ends in a pair of inverters. The tree builder grows the leaves from the taps with sg13g2_inv_8 and sg13g2_inv_16 at a slew aim of 80 ps. Each clock gate is copied to every tap group that has registers behind it. The copies of a group take their clock from one inverter beside the taps, ahead of the delay pair, and each copy drives one sg13g2_inv_1 that drives one sg13g2_inv_8, from which the tree builder grows the gated leaves. A sizing pass then evens out the duty cycle at the sinks (see Duty cycle below). Because the tree builder grows each group below a tap or a gate copy to its own depth, every group then gets pairs of sg13g2_inv_16 at its root until its mean arrival is level with the latest group. The farthest sinks, at the outer corners of the two arms, lie about 2,430 um from the mux. Each SRAM clock pin is moved up its leaf by two or four inverters, whichever brings its lead over its capture flip-flops nearest 0.15 ns at the slow corner. The check allows 0 to 0.3 ns. The sw_clk and reg_clk trees are local to the north arm and the south edge.

Sizes and margins
-----------------

Each figure below is derived from the kit's views or from the targets, with the arithmetic shown. Figures marked as estimates rest on a typical wire model or on hand-built stage chains, and are replaced by the measured figure of the routed layout in the run records.

Cells by unit
~~~~~~~~~~~~~

The flat netlist has 133,311 cells, 20,737 flip-flops and 14 macros in 2,947,334 um2 at ``NUM_SLOTS`` = 2 (run r26). Gates that synthesis makes carry no unit name there, so the split below comes from a second synthesis with the same settings in which every unit of the top is kept as a module. That synthesis cannot optimize logic across unit borders, so its cells sum to 3.05% more and its area to 1.64% more than the flat netlist. Flip-flops and macros agree unit by unit. Of the flat area, standard cells take 2.07 mm2 and the macros 0.874 mm2. You get both reports with ``make size-report``. Area in the table includes the macros.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 12 18

   * - Unit
     - Cells
     - Flip-flops
     - Macros
     - Area (um2)
   * - ``u_scheduler``
     - 58,280
     - 6,504
     - 0
     - 808,423
   * - ``u_slot_array``
     - 28,910
     - 5,028
     - 2
     - 575,401
   * - ``u_classifier``
     - 19,832
     - 3,489
     - 0
     - 330,118
   * - ``u_occupancy``
     - 6,570
     - 878
     - 0
     - 98,804
   * - ``u_queue_table``
     - 5,291
     - 849
     - 1
     - 174,628
   * - ``u_linked_list``
     - 4,640
     - 936
     - 8
     - 475,393
   * - ``u_header_builder``
     - 3,123
     - 735
     - 0
     - 58,496
   * - ``u_statistics``
     - 2,220
     - 421
     - 1
     - 130,628
   * - ``u_alloc_fifo``
     - 1,918
     - 434
     - 0
     - 34,346
   * - ``u_drop_return``
     - 1,590
     - 362
     - 0
     - 28,548
   * - ``u_enqueue``
     - 1,499
     - 355
     - 0
     - 27,376
   * - ``u_registers``
     - 1,418
     - 363
     - 0
     - 27,961
   * - ``u_ingress_fifo``
     - 1,251
     - 350
     - 2
     - 217,651
   * - ``u_mode_control``
     - 64
     - 17
     - 0
     - 1,241
   * - ``u_clock_mux``
     - 19
     - 10
     - 0
     - 595
   * - ``u_core_reset``, ``u_sw_reset``, ``u_reg_reset``
     - 11
     - 6
     - 0
     - 361
   * - ``u_core_test_mux``, ``u_sw_test_mux``, ``u_reg_test_mux``
     - 12
     - 0
     - 0
     - 114
   * - top level
     - 731
     - 0
     - 0
     - 5,481
   * - sum of the units
     - 137,379
     - 20,737
     - 14
     - 2,995,565
   * - flat netlist
     - 133,311
     - 20,737
     - 14
     - 2,947,334

A slot costs 12,075 cells and 1,881 flip-flops, all of them in ``u_slot_array`` (the synthesis with units kept at ``NUM_SLOTS`` = 3 against 2). The flat netlist grows by 15,032 cells between the same two values, because a flat synthesis draws the whole block anew and its count varies by about 2% with the order of its gates. Everything else is the fixed part of the block: 113,229 cells with the units kept, or about 110,000 at the flat netlist's 3% lower count. The scheduler takes half of it, and the scheduler, the classifier and the slot array's engines (about 4,760 cells) together take 73%. For that reason the plan's 101,000 cells cannot be met at any accepted ``NUM_SLOTS``.

Part of this size comes from implementation choices that a later revision can recover without a change of function, in some cases at the cost of a few cycles. The figures are estimates from the bit counts in the RTL, priced at the 6.4 cells per flip-flop that a slot measures for stored records with their write and read selects.

.. list-table::
   :header-rows: 1
   :widths: 18 60 22

   * - Unit
     - Choice
     - Cells at stake
   * - ``u_slot_array``
     - The slot contexts hold their eight 231-bit records and the allocation in flip-flops. Loads, refills, enqueues and hand-overs each write one record at a time, so the records can be held in SRAM with these writes taken in turn. The copy reads four records a beat, and would need a wider read or more beats.
     - 12,000 a slot, 24,000 at ``NUM_SLOTS`` = 2
   * - ``u_scheduler``
     - The two working sets hold about 2,180 flip-flops each. They repeat the record storage of the slots, since every allocation is held first in a slot and then, after a two-beat copy, in a set.
     - at least 14,000 a set
   * - ``u_scheduler``, ``u_linked_list``
     - The stream of up to 4 entries per list (about 510 flip-flops), the flags of the stream queue after the applied decision, and the chase that fills the stream. A shallower stream or one held in fewer bits per entry can recover part of it.
     - up to 8,926, the growth of the block when they were added (run r18)
   * - ``u_classifier``
     - The queue numbers of the 128 entries (1,024 flip-flops) are read only through the match and by register reads, so they can sit in a 256x16 macro read in a third pipeline stage. The port numbers must stay in flip-flops, because every entry is compared in the same cycle.
     - about 4,000, for one macro of 28,127 um2
   * - enabled registers of every unit
     - 18,248 flip-flops load under an enable. The kit's flip-flop has no enable pin and inferred clock gating is barred for scan, so each enable becomes a hold select in front of its flip-flop. Clock gates placed in the RTL, as the slots already have, can take these selects away.
     - not estimated

The occupancy counters stay in flip-flops, because they take four reads and two writes a cycle. The per-queue flags and cases of the scheduler are what hold the pick to one cycle, so they are not counted here.

Outline and utilization
~~~~~~~~~~~~~~~~~~~~~~~

With box side S, a notch of S/2 and an inset i = 30 um on every edge of the L, the core is the square of side S - 2i less the notch grown by i, which is a square of side S/2:

.. math::

   A_\mathrm{core} = (S - 60)^2 - (S/2)^2

To fill 62% of it, A_core = (A_cells + 0.874 mm2) / 0.62. Solved for S:

.. math::

   S = \frac{120 + \sqrt{3600 + 3 A_\mathrm{core}}}{1.5}

Up to the freeze the floorplan script rounded S up to an even micron. It snaps the core edges onto the site grid.

.. list-table::
   :header-rows: 1

   * - Cells (mm2)
     - Cells and macros (mm2)
     - Core needed (mm2)
     - S exact (um)
     - S used (um)
     - L core (mm2)
     - Utilization
     - L die (mm2)
   * - 1.8
     - 2.674
     - 4.313
     - 2,478.3
     - 2,480
     - 4.319
     - 61.9%
     - 4.613
   * - 1.9
     - 2.774
     - 4.474
     - 2,522.7
     - 2,524
     - 4.479
     - 61.9%
     - 4.778
   * - 2.0
     - 2.874
     - 4.635
     - 2,566.3
     - 2,568
     - 4.641
     - 61.9%
     - 4.946

A box of 2,460 um gives a core of 2,400² - 1,230² = 4,247,100 um2, which 1.8 mm2 of cells fills to 63.0%, 1.9 mm2 to 65.3% and 2.0 mm2 to 67.7%, so the box was sized from the synthesized area until the RTL freeze. There the synthesis of the frozen RTL (2.078 mm2 of cells and 0.874 mm2 of macros) called for S = 2,600 um, and the outline was fixed at that size. The snapped L core is 4,750,761 um2, and the synthesis with every register named as in the RTL fills it to 62.13% (floorplan log of the layout trial after the freeze).

Pins
~~~~

The pins of an edge are spread evenly over the span that the floorplan leaves free. For S = 2,480:

.. list-table::
   :header-rows: 1

   * - Edge
     - Span (um)
     - Length (um)
     - Pins
     - Pitch (um)
     - Track pitch (um)
   * - West, y 1,260 to 1,996
     - below the FIFO pair's halo
     - 736
     - 88
     - 8.5
     - 0.42 (Metal3)
   * - South, x 875 to 1,517
     - queue table pair to banks
     - 642
     - 120
     - 5.4
     - 0.48 (Metal2)
   * - Notch vertical, y 1,270 to 1,540
     - from the corner
     - 270
     - 27
     - 10.0
     - 0.42 (Metal3)
   * - Notch horizontal, x 1,270 to 2,430
     - from the corner
     - 1,160
     - 160
     - 7.3
     - 0.48 (Metal2)

Every edge has at least ten routing tracks per pin, so the pins do not limit the floorplan. The south edge is the densest and sets how far apart the queue table pair and the banks must stay.

SRAM read
~~~~~~~~~

An SRAM read launches at the macro's clock pin and is captured by a scan flip-flop in the channel. The slowest macro is the 256x48 (the 2P 256x32 B port is within 4 ps of it). Clock-to-output is read from the kit's slow_1p08V_125C Liberty view of each macro at a clock transition of 0.192 ns, and the setup of sg13g2_sdfrbp_1 from the slow_1p08V_125C standard-cell Liberty at the macro's output transition and a clock transition of 0.15 ns.

.. list-table:: Read budget at the slow corner, 256x48, XGS period
   :header-rows: 1

   * - Item
     - 10 fF
     - 20 fF
     - 34 fF
   * - Period
     - 6.430
     - 6.430
     - 6.430
   * - Setup uncertainty, 3%
     - -0.193
     - -0.193
     - -0.193
   * - Clock to output (Liberty)
     - 5.348
     - 5.370
     - 5.401
   * - Same with 5% late derate
     - -5.615
     - -5.639
     - -5.671
   * - Output transition (Liberty)
     - 0.082
     - 0.111
     - 0.152
   * - Setup of sg13g2_sdfrbp_1 (Liberty)
     - -0.328
     - -0.337
     - -0.351
   * - Left for wire and clock skew
     - 0.294
     - 0.261
     - 0.216

At a moderate load of 20 fF, a capture flip-flop and about 80 um of wire, about 0.26 ns is left. The other macros leave more: 0.37 ns (256x64), 0.40 ns (256x32) and 0.54 ns (256x16) at 20 fF. Because of this, every output goes straight into a flip-flop in the channel, and each SRAM clock pin may be clocked up to 0.3 ns ahead of its capture flip-flops, within the 0.6 ns skew target. The macros' input setup times are negative across the whole table of the same view, so their input paths have several nanoseconds to spare and absorb the early clock. The figures rest on the kit's slow SRAM views and no wire. The routed timing of every read path is the measured figure.

Duty cycle
~~~~~~~~~~

In XGS mode a half period is 3.215 ns, so a path that delays the falling edge 15 ps less than the rising edge (or the reverse) already gives a phase under 3.2 ns. A single non-inverting cell has unequal rise and fall delays. At the slow corner an sg13g2_mux2 test stage loses 23 to 33 ps of one phase and an AND-OR gate about 70 ps. A NAND passes each edge with the opposite polarity, so in a pair of NANDs with similar loads each edge sees one rising and one falling output, and the difference cancels. For that reason both the mux and the test mux are pairs of sg13g2_nand2_2, and their inverting stages come in even numbers.

The same holds for the tree after the mux. The estimates below are stage chains built from the slow_1p08V_125C Liberty tables, with the loads of the planned tree and wire resistance left out. They are estimates.

.. list-table:: Change of the high phase from the mux input to a sink, slow corner (estimate)
   :header-rows: 1

   * - Path
     - Change (ps)
   * - mux and test mux, 4 sg13g2_nand2_2, root load a buffer
     - -7 to +6
   * - the same, root load an sg13g2_inv_16
     - +38
   * - 7 sg13g2_buf_16 trunk stages and 6 sg13g2_buf_8 branch stages
     - +97
   * - 7 sg13g2_buf_16 trunk stages and 11 sg13g2_buf_8 branch stages
     - +144
   * - 7 sg13g2_buf_16 trunk stages and 6 sg13g2_buf_4 branch stages
     - -125
   * - 8 sg13g2_inv_8 stages, 30 to 150 fF each
     - +1 to +11

A tree of plain buffers therefore loses much more than the 15 ps margin at the sinks, in either direction, because sg13g2_buf_4 rises about 29 ps slower than it falls and sg13g2_buf_8 and sg13g2_buf_16 fall 3 to 6 ps slower than they rise. The core tree must be built from cells whose rise and fall delays match at their loads (inverters in pairs) and its root must see a small load. The high and low phases of the core clock at the mux output and at the sinks, at both corners and in both rate modes, are measured on the routed layout.

Inverters in pairs cancel only where the two stages of a pair see the same load and input slew. A loaded inverter rises more slowly than it falls, so it shortens the high phase where its input carries the inverted clock and lengthens it where its input carries the true clock. Every branching net of the trunk carries the inverted clock, so each branching stage lengthens the high phase, by 3 to 10 ps at the slow corner, and the taps gain about 20 ps over the root. The tree builder's stages differ in fan-out and wire, and which polarity a heavily loaded stage falls on is left to chance. The clock gate sg13g2_slgcp_1 loses about 27 ps of high phase even when it drives a single small inverter. The tree is built in these steps to keep every sink within the margin:

- The second root stage is an sg13g2_inv_8. It has the inverted clock at its input and drives the three branches, so it shortens the high phase by about 11 ps, against the branching stages. The taps then carry 3.216 to 3.227 ns of high phase at the slow corner.
- Each gate copy drives one sg13g2_inv_1, which drives an sg13g2_inv_8. The small inverter rises late under its load, and the stages after it carry its slow edge on, which gives back most of what the gate takes.
- The tree builder uses sg13g2_inv_8 and sg13g2_inv_16 only, at a slew aim of 80 ps, so that no stage is heavily loaded.
- After the tree is built, the flow times the slow corner in XGS mode and resizes the tree builder's inverters among sg13g2_inv_4, sg13g2_inv_8 and sg13g2_inv_16, from the taps down. Where some sink below an inverter has a high phase more than 6 ps short of the half period and none is more than 3 ps over it, or the reverse, the inverter is resized by one step. It is made larger where its input carries the inverted clock and smaller where its input carries the true clock to lengthen the phase, and the other way round to shorten it.
- A smaller inverter is slower, so the sizing pass moves arrivals as well as phases. The pairs that level the groups come after it and take out the spread between groups. Each pair of lightly loaded sg13g2_inv_16 changes the high phase by less than 1 ps.

The measured phases are given in the note "Core clock mux".

Notch ports
~~~~~~~~~~~

The allocation, command and DBRu ports are timed on the core clock with 40% of its period outside the block, counted from the mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1

   * - Item
     - XGS (ns)
     - GPON (ns)
   * - Period
     - 6.430
     - 12.860
   * - Outside the block, 40%
     - 2.572
     - 5.144
   * - Setup uncertainty, 3%
     - 0.193
     - 0.386
   * - Left inside the block
     - 3.665
     - 7.330
   * - Output flip-flop clock to Q, sg13g2_sdfrbp_1 at 10 fF, with derate
     - 0.40
     - 0.40
   * - Output buffer to 20 fF, sg13g2_buf_4, with derate
     - 0.19
     - 0.19
   * - Left for the port wire and the register's offset from the mean
     - 3.07
     - 6.74

XGS mode binds. Every port has a flip-flop at the boundary, placed near its pin, and the sign-off timing holds port registers close to the mean clock arrival. The 3.07 ns left covers that offset and the wire to a pin at the far end of the horizontal notch edge. The switch port (4.0 ns of 8.0, 3.76 ns left after 0.24 ns uncertainty) and the register port (9.0 ns of 20.0) leave more.

Clock insertion
~~~~~~~~~~~~~~~

The longest core clock path runs from the clock port at the inner corner through the mux, the test mux and the trunk to a tap, then down the tree to a sink at the far corner of an arm, about 2,430 um of Manhattan distance. The estimate below uses the slow_1p08V_125C Liberty and the wire values of the flow's correlated RC (2.49 ohm/um and 0.145 fF/um for clock wire, half the resistance on the double-width trunk). It is an estimate.

.. list-table:: Insertion at the slow corner (estimate)
   :header-rows: 1

   * - Stage
     - Delay (ns)
   * - mux and test mux, 4 sg13g2_nand2_2
     - 0.31
   * - trunk, 1,240 um, 7 sg13g2_buf_16 at 180 um
     - 0.85
   * - branch, 1,190 um, 5 stages of fan-out at 240 um to 10 stages at 120 um, sg13g2_buf_8
     - 0.73 to 1.21
   * - leaf, 8 sinks
     - 0.13
   * - Total
     - 2.02 to 2.49
   * - With 5% late derate
     - 2.12 to 2.61

The insertion therefore lies between about 2.1 and 2.6 ns at the slow corner, under the 3.0 ns cap, with 0.4 to 0.9 ns for detours around the macro rows. The same chains give about 1.1 ns at the fast corner. The two rate modes differ only in the gate NAND and the port wire, a few picoseconds. A tree of matched inverters, as the duty cycle asks for, is faster than this chain. The routed tree is the measured figure.

DRR quantum floor
~~~~~~~~~~~~~~~~~

One DRR round must make every backlogged queue with a valid head eligible, or a round could end with the grant unused and the allocation would have to wait round after round. The largest frame is that of the longest descriptor, 16,383 bytes, padded to 16,384 in XGS mode, plus the 8-byte header: 16,392 bytes. In GPON mode the largest frame is 5 + 4,095 = 4,100 bytes. The quantum in use is therefore the configured QUANTUM or 16,392, whichever is larger. Configured quanta below 16,392 all act as 16,392, so weights between queues of one class take effect from 16,392 to 131,071 bytes. A round is made only for a deficit below the head frame, at most 16,391, and the scheduler registers every queue of the round as eligible in the next cycle, so a class never has two rounds in consecutive cycles. The deficit then never exceeds 16,391 + 131,071 = 147,462, within its 18 bits.

Start latency
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Cycles
     - Limit
     - Margin
   * - standby set ready at the strobe
     - 6
     - 9
     - 3
   * - standby set ready, first queue needs a DRR round
     - 7
     - 9
     - 2
   * - standby set still being copied
     - 8
     - 9
     - 1
   * - standby set still being copied, first queue needs a round
     - 9
     - 9
     - 0

The latency counts core cycles from the clock edge that registers alloc_start to the edge after which cmd_valid is high, without contention at cmd_ready, with the allocation loaded and no other allocation active. Deficits carry over between allocations, so a first queue below its head frame is an ordinary case, and it uses the last cycle of margin when the set is still being copied. A set that is not yet free at the strobe misses the limit by far, so the interface specification makes the set's release a condition of the bound: the MAC leaves 16 core cycles between the end of an allocation and the strobe of the next one of the same T-CONT (measured: the successor's latency is 19 - k cycles for a gap of k), and 32 cycles between the end of an allocation and the strobe of the allocation two places later (measured: within the bound from about 24 cycles). The workload prints the latency as ``FIGURE start_latency_cycles``.

Statistics bandwidth
~~~~~~~~~~~~~~~~~~~~

The statistics SRAM allows one access a cycle, and an update is a read and a write of one word. Counting each sent packet in the SRAM would take two accesses a decision, so an allocation of 68 one-cycle decisions would need 136 accesses in 68 cycles. Instead the working set sums packets and payload bytes for each of its 8 queues, and ``tm_statistics`` adds them at the allocation's end: at most 8 updates, 16 accesses, an allocation. Drops pass through an 8-entry combining buffer keyed by queue, so a burst of drops to one queue costs one update. Register reads have a fixed share of the cycles.

In the worst case every allocation sends one frame from each of its 8 queues. A frame takes at least 16 bytes, two cycles of the XGS line, so the end-of-allocation updates need at most one access per cycle of line time, and less as soon as a queue sends more than one frame. Where updates do queue up, ``tx_stat_ready`` holds the allocation's end, and nothing is lost. The testbench compares the statistics with the reference model in a run with minimum packets and heavy tail drop.

Line rate
~~~~~~~~~

The XGS-PON upstream line runs at 9,953.28 Mb/s, which is 64 bits a cycle at 155.52 MHz, or 8 bytes a core cycle. The smallest XGS frame is 16 bytes (an 8-byte header and 8 bytes of padded payload), two cycles of the line. One decision in two cycles would keep the line full at minimum frames only if no cycle were lost between allocations, and one decision a cycle leaves a factor of two. A queue whose descriptors all lie in one bank gets about one decision in two cycles, and sixteen such queues at 1- to 8-byte packets fall 0.6% short of the line (the interface specification, section Throughput). In GPON mode the upstream line of 1,244.16 Mb/s is 16 bits a cycle at 77.76 MHz, and the smallest frame of 6 bytes takes three cycles. The workload prints the measured rate as ``FIGURE upstream_mbps``, which must be at least 9,953.28.
