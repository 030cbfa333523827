Chapala-TM interface
====================

Chapala-TM sits between the ONU's switch and the PON MAC. The switch hands it descriptors of packets that are already in buffer memory. It queues them per T-CONT and class, and when the MAC's bandwidth map gives a T-CONT an allocation, it turns the grant into fragment commands for the MAC's transmit DMA. It also reports T-CONT occupancy for DBRu and keeps per-queue statistics. This document gives what you see at the ports and registers, in enough detail to verify the block from it. Timing inside the block is given only where it can be seen at a port.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Frequency
     - Use
   * - clk_xgs
     - 155.52 MHz
     - core clock in XGS mode
   * - clk_gpon
     - 77.76 MHz, asynchronous to clk_xgs
     - core clock in GPON mode
   * - sw_clk
     - 125 MHz, asynchronous
     - switch enqueue and drop return
   * - reg_clk
     - 50 MHz, asynchronous
     - register port
   * - scan_clk
     - 25 MHz
     - scan shift only, with test_mode high

The core clock is clk_xgs when pon_mode_xgs is 1 and clk_gpon when it is 0. The allocation, command and DBRu ports are timed on the core clock, so the MAC must drive and sample them on the PON clock of the current mode. Both PON clocks must run whenever core_rst_n is released.

There are three resets, each active low and asserted asynchronously: core_rst_n, sw_rst_n and reg_rst_n. Each must be held low for at least 300 ns while its clocks run, which covers the two-stage release in every domain that it reaches, including a core clock of 77.76 MHz.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it clears
     - Ports while it and its release run
   * - core_rst_n
     - Every queue, descriptor, allocation and statistic, the register map (classifier table, thresholds, classes, quanta), both sides of the ingress FIFO and the drop return. Descriptors held at the reset are lost and their handles are not returned.
     - sw_desc_ready, alloc_ready, cmd_valid, dbru_valid, sw_drop_valid and reg_ack low
   * - sw_rst_n
     - Both sides of the ingress FIFO and of the drop return. Descriptors in the FIFO and handles not yet returned are lost. Queued descriptors are kept.
     - sw_desc_ready and sw_drop_valid low
   * - reg_rst_n
     - The register port's acknowledge and read data. A request raised before the reset is never acknowledged, but if it has already passed to the core it still completes there (a write takes effect), and the first request after the reset waits for it. The register map is kept.
     - reg_ack low, requests ignored

After core_rst_n rises, the block initializes its memories. This takes at most 300 core cycles, during which alloc_ready stays low and register requests are not answered. After that every register has its reset value and every queue is empty. sw_desc_ready rises at most 8 sw_clk cycles after both sw_rst_n and the initialization have ended. A register request is accepted from the 4th reg_clk cycle after reg_rst_n rises, and likewise from the 4th reg_clk cycle after core_rst_n rises. A request accepted while the core initializes is held and answered once the initialization has ended. A request raised earlier, while either reset is low or in the first 3 reg_clk cycles after it rises, is ignored and never acknowledged, so the host must not raise one then.

Switch enqueue
--------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - sw_desc_valid
     - in
     - 1
     - a descriptor is offered
   * - sw_desc_ready
     - out
     - 1
     - the block takes it at this sw_clk edge
   * - sw_desc_data
     - in
     - 64
     - bits 17:0 buffer handle, 31:18 length in bytes, 47:32 GEM port ID, 63:48 reserved

A descriptor is accepted in each sw_clk cycle where sw_desc_valid and sw_desc_ready are both high. sw_desc_ready may fall while sw_desc_valid is high, and the switch must hold the descriptor until it is accepted. The ingress FIFO holds 256 descriptors. Bits 63:48 are ignored.

Enqueue rate. The enqueue stage takes one descriptor every 4 core cycles while the descriptor's T-CONT is loaded or active, and one every 5 core cycles while it is not, whether consecutive descriptors go to one queue or to several. Every load and every write-back of a T-CONT holds the queue table's memory port for 8 cycles, and each is followed by a turn for the enqueue stage, so while allocations follow each other closely the rate falls, to one descriptor in 15 core cycles at worst. Every descriptor accepted before a sw_clk cycle in which sw_desc_valid is low is queued or dropped within 6,144 core cycles of that cycle (40 us in XGS mode, 79 us in GPON mode), so a full ingress FIFO is queued within that time of the switch going idle, even for a pause of one cycle. Until a descriptor is queued it counts in no occupancy and cannot be scheduled, and an allocation that ends meanwhile does not wait for it. It counts toward the tail-drop tests of later descriptors of its queue from its own test on, so consecutive descriptors of one queue are tested as if each one ahead were already queued.

Every accepted descriptor ends exactly once: its bytes are all sent in fragment commands, or its handle is returned on the drop return. The only exception is a reset that clears it.

Classification and drops
------------------------

The classifier table has 128 entries. Each maps a GEM port ID to one of 256 queues. Queue q belongs to T-CONT q / 8. A descriptor is dropped, and its handle returned, for any of these reasons, counted where the table says.

.. list-table::
   :header-rows: 1

   * - Reason
     - Where counted
   * - no valid entry matches the GEM port ID
     - DROP_MISS
   * - length is 0
     - DROP_LENGTH
   * - GPON mode and GEM port ID above 4,095
     - DROP_PORT
   * - the queue's count is at or above its threshold (tail drop)
     - the queue's DROPPED statistic
   * - no free descriptor is left (1,024 are in use)
     - the queue's DROPPED statistic
   * - picked in GPON mode with a GEM port ID above 4,095 (queued in XGS mode)
     - the queue's DROPPED statistic

A descriptor stays in use from its enqueue until the decision that sends its last byte or drops it at the pick, and it is free for a new enqueue from 1 core cycle before that decision's command is first offered on cmd_data (earlier while cmd_ready is low). A descriptor is dropped for want of a free descriptor only when every descriptor is in use in this sense.

If several valid entries match, the lowest-numbered one is used. The tail-drop test uses the queue's count when the descriptor reaches the enqueue stage. Dequeues that happen while it is tested can only lower the count, so a descriptor may be dropped that a later test would have taken, never the reverse. Descriptors that are not dropped are queued in the order in which they were accepted from the switch.

Drop return
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - sw_drop_valid
     - out
     - 1
     - a handle is returned
   * - sw_drop_ready
     - in
     - 1
     - the switch takes it at this sw_clk edge
   * - sw_drop_handle
     - out
     - 18
     - buffer handle of the dropped descriptor

Handles are returned in the order in which the drops were decided. The drop-return FIFO holds 16 handles. While it is full, every unit that drops waits, so a switch that holds sw_drop_ready low will in time stop the enqueue port too.

Allocations
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - alloc_valid
     - in
     - 1
     - an allocation is offered
   * - alloc_ready
     - out
     - 1
     - the block takes it at this core clock edge
   * - alloc_data
     - in
     - 24
     - bits 4:0 T-CONT, 22:5 grant in bytes, 23 DBRu requested
   * - alloc_start
     - in
     - 1
     - one-cycle strobe that starts the oldest accepted allocation that has not started

The grant counts the bytes available for GEM or XGEM frames only. When the bandwidth map asks for a DBRu, the MAC must subtract the DBRu bytes from GrantSize before it sends the allocation. A grant of 0 is allowed and gives an empty allocation.

The block holds up to 16 accepted allocations that have not ended. Allocations start in the order in which they were accepted, one at a time. A strobe that comes while an allocation is still active is counted, and the next allocation starts as soon as the active one ends. A strobe with no accepted allocation left is ignored and counted in ALLOC_ERRORS.

The block makes its decisions ahead of the command port. While cmd_ready is low it goes on deciding until 6 commands wait, the one offered on cmd_data included. An allocation ends, and is active no longer, once it has made its last decision and at most 4 of its commands still wait. The next strobed allocation then starts and makes decisions behind them, up to the 6 commands in all. The DBRu report, the statistics, the free descriptors in STATUS, OCCUPANCY, the count of allocations that have not ended and the decisions that a configuration write reaches all follow the decisions, not the command port. With cmd_ready high, each command is offered a few cycles after its decision.

An allocation must be accepted at least 64 core cycles before its strobe. This is the loading time: the block reads the T-CONT's queue state and the first two descriptors of each queue in that time, when no other load is under way. Loads run one at a time in the order of acceptance, so no other load is under way at an acceptance when, for every n, the n-th allocation accepted before it was accepted at least 64 x n core cycles earlier, and every allocation accepted before it that has not yet started was accepted in the same way. Allocations accepted 64 or more cycles apart meet this. A load that waits behind another, because its allocation was accepted while a load was under way, can take longer than 64 cycles while a queue whose descriptors lie in one bank is streaming. A strobe that comes earlier is not lost, but its first command comes later than the start latency below.

Two allocations for the same T-CONT may be accepted back to back. The second starts from where the first left each queue.

Fragment commands
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - cmd_valid
     - out
     - 1
     - a command is offered
   * - cmd_ready
     - in
     - 1
     - the MAC takes it at this core clock edge
   * - cmd_data
     - out
     - 128
     - fragment command, below

cmd_data stays stable while cmd_valid is high and cmd_ready low.

.. list-table:: Fragment command
   :header-rows: 1

   * - Bits
     - Field
   * - 127:64
     - frame header, below
   * - 63:46
     - buffer handle
   * - 45:32
     - byte offset of the fragment in the buffer
   * - 31:18
     - payload bytes in the fragment
   * - 17:15
     - pad bytes after the payload (XGS mode)
   * - 14:10
     - T-CONT
   * - 9:2
     - queue
   * - 1
     - last fragment of its packet
   * - 0
     - last command of the allocation

In XGS mode bits 127:64 hold the 8-byte XGEM header: PLI (payload bytes, 14 bits) in 127:114, key index 0 in 113:112, XGEM port ID in 111:96, options 0 in 95:78, LF in 77 and HEC in 76:64. In GPON mode bits 127:88 hold the 5-byte GEM header: PLI in 127:116, port ID (12 bits) in 115:104, PTI in 103:101 (001 on the last fragment of a packet, 000 otherwise) and HEC in 100:88, and bits 87:64 are 0.

The HEC is the 12-bit remainder of the header's other bits (51 in XGS, 27 in GPON, most significant first) times x^12, divided by x^12 + x^10 + x^8 + x^5 + x^4 + x^3 + 1, followed by one bit that makes the parity of the whole header even.

Every allocation ends with exactly one command that has bit 0 set. If the allocation sends nothing, that command has payload 0, a zero header, handle 0 and T-CONT set, and the MAC must send nothing for it.

Scheduling
----------

Each queue has a class from 0 to 3, a threshold and a quantum. Class 0 has the highest priority. Within a T-CONT, the block serves the highest class that has a queue with descriptors (a backlogged queue), and never serves a lower class while a higher one is backlogged. Within a class it uses deficit round robin.

The frame of a packet's unsent part of r bytes counts these bytes against the grant and the deficit:

.. list-table::
   :header-rows: 1

   * - Mode
     - Frame bytes
     - Smallest fragment frame
   * - XGS
     - 8 + max(8, r rounded up to a multiple of 4)
     - 16
   * - GPON
     - 5 + min(r, 4,095)
     - 9

Each decision takes the class's pointer queue if it is eligible, that is, if its deficit covers its head frame. Otherwise it takes the first eligible queue of the class after the pointer, in queue order modulo 8, and moves the pointer there. If no queue of the class is eligible, every backlogged queue of the class adds its quantum to its deficit. Which queue is eligible never depends on when the block fetches a descriptor: while a queue that the rule would look at has its head descriptor still in flight, the decision waits for it rather than passing it by or starting a round. The quantum in use is the configured value or 16,392, whichever is larger, so one such round always makes a backlogged queue eligible. A queue that becomes empty has its deficit set to 0. At the start of every allocation each class's pointer is at the lowest-numbered queue of the T-CONT.

The chosen queue's head is sent whole if its frame fits in the grant left. Otherwise, and if the grant left holds at least the smallest fragment frame, a fragment fills the grant: in XGS mode its payload is the grant left minus 8, rounded down to a multiple of 4, and in GPON mode it is the grant left minus 5. In GPON mode a packet of more than 4,095 unsent bytes is sent in fragments of 4,095 bytes whatever the grant. The frame bytes are subtracted from the grant left and from the queue's deficit. A descriptor dropped at the pick in GPON mode takes one decision and changes neither. An allocation ends when no queue of the T-CONT is backlogged or when the grant left is below the smallest fragment frame. The sum of frame bytes in an allocation never exceeds its grant.

Deficits and the partly sent state of each head packet carry over from one allocation of a T-CONT to the next.

Start latency. From the core clock edge at which alloc_start is high, the allocation's first command is offered on cmd_data within 9 core cycles when there is no contention. There is no contention when all of these hold:

- the allocation was accepted at least 64 cycles before its strobe, and no other load was under way when it was accepted (see Allocations), so that its load began at once and ended before the strobe,
- no other allocation is active,
- no more allocations are accepted and not started than the block has context slots (NUM_SLOTS, 2 in this build), the strobed allocation included,
- the strobe comes at least 16 cycles after the last command of the previous allocation is first offered, if that allocation was for the same T-CONT,
- no other allocation's load begins in the 11 cycles before that last command is first offered, if the previous allocation was for the same T-CONT. This holds when no other allocation is accepted in those cycles, and every allocation accepted before them that has not started by then was accepted with no other load under way (see Allocations),
- the strobe comes at least 32 cycles after the last command of the allocation two places before it is first offered, and
- cmd_ready is high in every cycle from the strobe to the first command.

In GPON mode every descriptor dropped at the pick while the first command is held adds about 3 to 5 cycles to the bound. The first command is held until the allocation's second command is decided or the allocation ends, so the pick drops up to that point count, after the first decision as well as before it.

The last command is the one with bit 0 set, which is the empty command for an allocation that sends nothing. The two gaps give the block time to hand the queue state of the ended allocation to the next one and to free its working set. A load that begins in those 11 cycles holds the queue table when the hand-over asks for it and delays the hand-over by up to 6 cycles, whether the load began at its acceptance or behind another load. A MAC that strobes earlier still gets every allocation served in order, only later. The bound holds whatever the deficits that carry over from earlier allocations, including a first queue whose deficit is below its head frame.

Throughput. Within an allocation the block makes at most one decision per core cycle. It makes one in every cycle while it has an eligible queue whose head is loaded, cmd_ready is high and no descriptor is being enqueued. A queue that is chosen for many decisions in a row keeps this rate if it was the first queue chosen in its allocation, its consecutive descriptors lie in different banks, and the strobe came more than 10 cycles after the last command of the previous allocation was first offered, which gives the queue time to fetch its next descriptors before it starts. In back-to-back allocations, where each starts as the one before ends, its first decisions, up to the tenth, can therefore wait for descriptors: four allocations of 100 packets of 1 byte (16-byte frames) from one queue of each of two T-CONTs in turn, accepted at once and each strobed 64 cycles after its acceptance, make 0.876 decisions a cycle in the slowest of them. A queue that is first chosen in the middle of an allocation waits about 6 cycles for its next descriptors. A DRR round takes one cycle with no decision.

Every enqueue during such a run costs decisions, to any queue of any T-CONT, the running queue included, because each enqueue writes a descriptor and a link in the banks that the run reads and frees. The table gives the rate of a run of 64-byte packets from one queue while the switch offers 64-byte descriptors at a steady pace, in XGS and GPON mode alike. The rate depends on the phase between sw_clk and the core clock, so each figure is a lower bound for any phase.

.. list-table::
   :header-rows: 1

   * - Descriptors offered during the run
     - Decisions a cycle
   * - none
     - 1.00
   * - one every 4 core cycles to a queue of another T-CONT
     - at least 0.72
   * - one every 4 core cycles to a lower-class queue of the same T-CONT
     - at least 0.59
   * - one every 6 core cycles to a lower-class queue of the same T-CONT
     - at least 0.64
   * - one every 8 core cycles to a lower-class queue of the same T-CONT
     - at least 0.67
   * - one every 5 core cycles to the running queue
     - at least 0.59

A queue whose descriptors all lie in one bank gets one decision in about two cycles (0.51), because each decision needs a free write and a chase read in that bank's single-port next-pointer memory. The block takes the four banks in turn for new descriptors, so a switch that serves four queues in turn leaves each queue's descriptors in one bank. The smallest XGS frame is 16 bytes, two cycles of the XGS-PON line, so such queues fall just short of the line at minimum frames once the cycles between allocations are counted: sixteen one-bank queues of 1- to 8-byte packets, served by back-to-back allocations of 1,920 bytes, give 9,897 Mb/s against the line rate of 9,953.28 Mb/s. With 64-byte packets the same queues give 36,400 Mb/s. A queue alone whose consecutive descriptors lie in different banks makes one decision a cycle, twice the rate that minimum frames need.

DBRu
----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - dbru_valid
     - out
     - 1
     - one-cycle report
   * - dbru_data
     - out
     - 29
     - bits 23:0 occupancy in bytes, 28:24 T-CONT

When an allocation with bit 23 of alloc_data set starts, the block reports that T-CONT's occupancy no later than the allocation's first command, and within 9 core cycles of the start. The start is the strobe's cycle, or, when another allocation is still active then, the cycle after that allocation ends (see Allocations). While cmd_ready is low, that can come before the earlier allocation's last command is offered. The occupancy is the number of bytes still to be sent of all descriptors queued for the T-CONT. A descriptor that is enqueued, sent or dropped in the same cycles may or may not be counted.

Mode change
-----------

pon_mode_xgs is asynchronous. Before the MAC changes it, it must let every started allocation end (its last command taken) and must hold any allocation that has not yet been accepted. After the change, the block:

1. drops alloc_ready, cmd_valid and dbru_valid within 4 cycles of the old core clock, and keeps any command that was not taken,
2. switches the core clock, which stops low for a few cycles and never has a high or low phase shorter than 3.2 ns,
3. recomputes the state of every queue for the new mode,
4. raises alloc_ready again 32 cycles of the new core clock after that clock starts, and shows the new mode in STATUS.

The MAC must wait for alloc_ready before it sends the next allocation. It may change pon_mode_xgs again at any time, also while a change is under way, and the block ends in the mode last set. A change back before the clock is switched reopens the ports without a switch, and one after that starts a second change once the first has ended. pon_mode_xgs is sampled on the current core clock, so a level held for less than two cycles of that clock may be missed. Descriptors are accepted from the switch throughout, and every queued descriptor is kept, except that one with a GEM port ID above 4,095 is dropped when it is picked in GPON mode.

Register port
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - reg_req
     - in
     - 1
     - one-cycle request
   * - reg_we
     - in
     - 1
     - 1 for a write
   * - reg_addr
     - in
     - 16
     - byte address, bits 1:0 ignored
   * - reg_wdata
     - in
     - 32
     - write data
   * - reg_ack
     - out
     - 1
     - one-cycle acknowledge
   * - reg_rdata
     - out
     - 32
     - read data, valid with reg_ack

reg_we, reg_addr and reg_wdata are sampled in the reg_clk cycle in which reg_req is high. The host must not raise reg_req again before it has seen reg_ack. A write has taken effect when it is acknowledged. An unmapped address reads 0 and ignores writes, and is acknowledged like any other.

.. list-table:: Register map
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
     - Reset
   * - 0x0000
     - ID
     - RO
     - 0x43544D01
     - 
   * - 0x0004
     - STATUS
     - RO
     - bit 0 core in XGS mode, bit 1 mode change under way, bits 26:16 free descriptors
     - 
   * - 0x0010
     - DROP_MISS
     - RO
     - 32-bit count, wraps
     - 0
   * - 0x0014
     - DROP_LENGTH
     - RO
     - 32-bit count, wraps
     - 0
   * - 0x0018
     - DROP_PORT
     - RO
     - 32-bit count, wraps
     - 0
   * - 0x001C
     - ALLOC_ERRORS
     - RO
     - 32-bit count, wraps
     - 0
   * - 0x1000 + 4i, i < 128
     - CLASSIFIER[i]
     - RW
     - bit 31 valid, bits 23:16 queue, bits 15:0 GEM port ID
     - 0
   * - 0x2000 + 4q, q < 256
     - QUEUE_CONFIG[q]
     - RW
     - bits 10:0 threshold, bits 17:16 class
     - threshold 2,047, class 0
   * - 0x3000 + 4q, q < 256
     - QUANTUM[q]
     - RW
     - bits 16:0 quantum in bytes
     - 0
   * - 0x4000 + 16q, q < 256
     - TX_PACKETS[q]
     - RO
     - bits 19:0 packets sent, wraps
     - 0
   * - 0x4004 + 16q
     - TX_BYTES[q]
     - RO
     - bits 27:0 payload bytes sent, counting every fragment, wraps
     - 0
   * - 0x4008 + 16q
     - DROPPED[q]
     - RO
     - bits 15:0 descriptors dropped, wraps
     - 0
   * - 0x5000 + 4t, t < 32
     - OCCUPANCY[t]
     - RO
     - bits 23:0 bytes queued
     - 0

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A CLASSIFIER write while a descriptor with that GEM port is being classified
     - order free: the descriptor uses the old or the new entry
   * - A QUEUE_CONFIG write while an allocation of that T-CONT is loaded or active
     - the new threshold and class are applied to the queue's current state before the write is acknowledged, and are never lost when the allocation ends
   * - A QUEUE_CONFIG write and an enqueue to that queue
     - order free: the tail-drop test uses the old or the new threshold
   * - A QUANTUM write while the T-CONT is loaded or active
     - takes effect in every allocation of the T-CONT accepted after the write is acknowledged. An allocation accepted before it, the active one included, uses the old or the new quantum
   * - TX_PACKETS and TX_BYTES read during an allocation of that T-CONT
     - show the counts up to the end of the previous allocation; sent packets and bytes are added when each allocation ends, at its last decision
   * - DROPPED read while drops of that queue are under way
     - order free: the count includes each drop within 16 core cycles of its decision
   * - An enqueue to a queue in the cycle of a decision on it
     - order free: the new descriptor is or is not eligible for that decision, and is never lost
   * - An enqueue while every descriptor is in use, within 16 core cycles before a command that frees one is first offered
     - order free: the descriptor is queued or dropped. An enqueue after that command is queued unless an earlier enqueue took the free descriptor
   * - The last descriptor of a queue sent while another is enqueued to it
     - both are kept: the new descriptor starts the queue again
   * - Two allocations for one T-CONT, the second accepted at any time around the first one's end
     - the second starts from the first one's final queue state
   * - alloc_start and alloc_valid in one cycle
     - the strobe starts the oldest allocation accepted before that cycle

TX_PACKETS counts a packet when its last fragment is sent. TX_BYTES counts the payload of every fragment, without headers or padding.
