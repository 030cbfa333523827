Periphery units
===============

These units surround the queue engine. They take descriptors from the switch and classify them, return dropped handles, build the fragment commands, report occupancy, keep statistics, serve the register port and run the rate change. What is seen at the ports is in the interface specification. This note gives what each unit does inside, its latency and its reset, so that you can verify the units on their own and read traces of the whole block. Every unit runs on the core clock (``clk``) and core reset (``rst_n``) unless stated.

tm_ingress_fifo
---------------

The ingress FIFO carries descriptors from sw_clk to the core on the two 256x32 two-port macros (``u_ram_low`` holds bits 31:0, ``u_ram_high`` bits 47:32). Bits 63:48 of sw_desc_data are not stored.

On the switch side, sw_desc_valid and sw_desc_data are registered at the port, and a registered copy of sw_desc_ready tells which of them were accepted. An accepted descriptor is written to the macro in the next cycle. sw_desc_ready is computed one cycle ahead, so it leaves room for the descriptor being accepted now and the one the present ready may still let in. The write pointer crosses to the core in Gray code.

On the core side, the read pointer issues a macro read when the FIFO is not empty and the output buffer has a free place for every read in flight. The macro output goes straight into a capture register, and from there into a three-place output buffer that drives ``ingress_valid`` and ``ingress_descriptor``. With the classifier always ready, one descriptor leaves per core cycle. An entry is released to the switch side only when the classifier takes it, so exactly 256 descriptors fit, the output buffer included.

.. list-table::
   :header-rows: 1

   * - Event
     - Switch side
     - Core side
   * - sw_rst_n asserted
     - cleared at once
     - cleared 2 to 3 core cycles later, through a synchronizer of the switch side's up flag. Reads in flight are discarded.
   * - core_rst_n asserted
     - cleared at once, through a reset synchronizer of core_rst_n on sw_clk
     - cleared at once
   * - initialization
     - sw_desc_ready stays low until core_ready has crossed to sw_clk
     - nothing to read

sw_desc_ready rises 6 sw_clk cycles after sw_rst_n rises and 4 sw_clk cycles after core_ready rises, within the 8 cycles of the specification. Note that the core side is not cleared by an asynchronous reset from the switch side, because ``ingress_valid`` must never change under the classifier between two core edges.

tm_drop_return
--------------

The drop return is a 16-entry flip-flop FIFO from the core to sw_clk. Three channels write to it with fixed priority: the classifier (0), tm_enqueue (1) and the pick drops of tm_scheduler (2). A channel's ready is low while the FIFO is full, while a higher channel is valid, and while the switch side is in reset, so every unit that drops waits in these cases. The write pointer crosses to sw_clk in Gray code, and the switch side reads the entry straight into the sw_drop_handle register. The entry is released to the core only when the switch takes it, so the 16 handles include the one at the port.

Resets work as in the ingress FIFO. A switch reset clears the switch side at once and the core side 2 to 3 core cycles later. A core reset clears both at once. Handles in the FIFO at either reset are lost.

tm_classifier
-------------

The classifier table holds 128 entries of valid, GEM port (16 bits) and queue (8 bits) in flip-flops. A descriptor takes two cycles:

1. The GEM port is compared with every entry, and the match vector is registered with the descriptor.
2. The lowest match is selected, its queue is read, and the drop is decided. The result goes into the output register for tm_enqueue or for the drop return.

A descriptor leaves every cycle while the output is taken. A dropped descriptor is counted once, in the first of these that applies: DROP_MISS (no valid entry matches), DROP_LENGTH (length 0), DROP_PORT (GPON mode and a port above 4,095). The count pulse comes in the cycle after the drop is decided.

A CLASSIFIER write takes effect at the clock edge at which the register bus request is seen. If a descriptor is held in stage 1 at that edge, its match bit for the written entry is compared again with the new value, so each descriptor is classified against exactly the table before or the table after every write. CLASSIFIER addresses from 0x1200 to 0x1FFC read 0 and ignore writes. Reset clears every entry.

tm_header_builder
-----------------

The header builder turns each decision into a 128-bit command in two stages and sends it through a command FIFO:

1. The decision, or the empty command of an allocation that sent nothing, is registered.
2. The XGEM header (XGS mode) or GEM header (GPON mode) is formed and its HEC computed, and the command is registered.

The port register (cmd_valid, cmd_data) is the head of the FIFO, and three more places stand behind it. A decision presented in cycle n is offered on cmd_data from cycle n + 3 when the FIFO is empty and the next decision or the end has arrived by cycle n + 2. builder_ready is registered and stays high while the commands in the builder, counted from stage 1 to the port, leave room for one more after the next edge. With cmd_ready high it never falls, so one decision per cycle passes.

The last command of an allocation gets bit 0 as follows. An allocation_end that comes with a decision marks that decision. An allocation_end that comes alone marks the newest command in the builder, in stage 1, stage 2, the FIFO or the port. Because only the end can tell that a command is the last one, the newest command is not offered at the port until a later decision or the end has arrived, so the MAC never takes a command whose bit 0 could still change. An allocation_end with allocation_end_empty set makes the empty command (zero header, handle, offset, payload and queue, bit 0 set, T-CONT from allocation_end_tcont). The scheduler must therefore not send a decision of another allocation before the end, and must send an empty end only while builder_ready is high.

The HEC is computed over the header's other bits, most significant first, as the remainder of the message times x^12 divided by x^12 + x^10 + x^8 + x^5 + x^4 + x^3 + 1, and is followed by the even-parity bit of the whole header. Pad bytes are passed through from the decision in both modes. While ports_open is low, cmd_valid is low and the command at the port is held. Reset empties the FIFO and drops builder_ready for one cycle.

tm_occupancy
------------

Thirty-two 24-bit counters hold the bytes queued for each T-CONT. An add from tm_enqueue and a subtract from tm_scheduler are registered first, and merged into one signed change when they name the same T-CONT. The counters are updated in the next cycle. A DBRu request is registered and answered in the next cycle, so dbru_valid rises 2 cycles after ``dbru_request_valid``. The report is suppressed while ports_open is low. OCCUPANCY reads are answered one cycle after the request. Reset clears every counter.

tm_statistics
-------------

The statistics macro (``u_statistics_ram``) holds one word for each queue: packets sent in bits 19:0, payload bytes sent in 47:20 and drops in 63:48. After reset the unit writes every word to 0 in 256 cycles and then raises ``statistics_init_done``.

The macro has one port, so the unit alternates read and write cycles. A read cycle serves, in order of priority, a pending register read, then transmit counts and drops in turn. An update reads the word in a read cycle, adds its counts two cycles later and writes the word back in the next write cycle, so one update completes every two cycles. A queue whose update is still in flight is not read again until the write is done.

Drops pass through an 8-entry combining buffer keyed by queue, which counts up to 63 drops for each entry. Each buffer entry is written back in turn. A drop is refused while its queue's entry is at 63 or, for a new queue, while all 8 entries are in use. A pick drop is taken before an enqueue drop in the same cycle.

A register read adds the counts that are not yet in the macro: the buffer entry of its queue and an update in flight. A DROPPED read therefore includes every drop taken before the read request reached the unit, and TX_PACKETS and TX_BYTES include every ``tx_stat`` transfer taken before it. The read is answered 4 or 5 cycles after the request. Writes and offset 0xC read 0 and are answered in the next cycle.

tm_alloc_fifo
-------------

alloc_valid, alloc_data and alloc_start are registered at the port, and a registered copy of alloc_ready tells which allocations were accepted. Accepted allocations wait in a 16-entry flip-flop FIFO for the slot array. The unit counts allocations accepted and not yet ended (each allocation_end releases one). alloc_ready is low while core_ready or ports_open is low, and when the count leaves no room for the allocation that the present alloc_ready may still let in and one more. It can therefore fall one cycle before the 16th allocation is counted. The registered strobe is passed on as ``start_strobe``, in the same cycle as the acceptance of an allocation offered with it, and a cycle before that allocation appears at the FIFO output.

A second read pointer marks the oldest allocation that has not started at the port, and its T-CONT and DBRu bit go to the scheduler (``start_tcont``, ``start_dbru``) for the DBRu request. The scheduler advances the pointer with ``start_taken``. An entry is written again only after 16 later acceptances, and no more than 16 allocations are accepted and not ended, so the entry is still in place after the slot array has taken it.

tm_registers
------------

On reg_clk the request and its fields are registered at the port. Address bits 1:0 and write data bits 30:24 are not registered, because no register uses them. The request is launched into the core by toggling a request flag and holding the fields in a register. On the core clock the toggle is synchronized, the fields are copied to the register bus, and a one-cycle ``reg_bus_request`` is sent to every unit. The unit of the address range answers with its done pulse, and its read data is held and the acknowledge flag toggled back. On reg_clk the synchronized acknowledge gives the one-cycle reg_ack with reg_rdata. The unit answers its own registers (0x0000 to 0x0FFF) and unmapped ranges (0x6000 and above) one cycle after the request. Writes return 0 on reg_rdata.

A request is taken from the 4th reg_clk cycle after reg_rst_n rises, and from the 4th after core_rst_n rises. The core side holds a request until core_ready, so the first request after a core reset is answered after initialization.

reg_rst_n clears only the port side: the acknowledge, the read data and the record of a request waiting for its acknowledge. The launch registers and the toggles are cleared by core_rst_n alone, through a reset synchronizer on reg_clk, because an asynchronous clear in the cycle of a launch could hand the core a torn request. A request in the core at a register reset still completes there (a write takes effect) but is not acknowledged. A request made after the reset waits until that one has completed. core_rst_n clears both sides at once.

tm_mode_control
---------------

The unit synchronizes pon_mode_xgs and runs the rate change. While the synchronized mode equals the clock select, ``ports_open`` is high and nothing happens. When they differ:

1. ``ports_open`` falls at once, so alloc_ready, cmd_valid and dbru_valid fall at the next edge.
2. When ``allocation_idle`` is high, ``clock_select_xgs`` changes. The mux stops the old clock and starts the new one.
3. When the synchronized ``xgs_active`` and ``gpon_active`` show the new side alone, ``core_mode_xgs`` changes and ``recompute`` pulses for one cycle.
4. After 28 more cycles ``ports_open`` rises, so alloc_ready rises on the 32nd edge of the new clock.

If the mode returns to the current select before step 2, the ports reopen without a switch. ``mode_change_busy`` (STATUS bit 1) is high from the change of the synchronized mode to step 4. After reset, clock_select_xgs and core_mode_xgs are 1, so a block reset with pon_mode_xgs low first starts on clk_xgs and changes to GPON at once. ``core_ready`` is the registered AND of the init_done signals of the units that own memories.

Every register of the unit resets to 0. The mode is therefore synchronized inverted, and the select, the core mode and the port state are held as their complements:

.. list-table::
   :header-rows: 1

   * - Register
     - Holds
     - Drives
   * - ``u_mode_sync`` (2 stages)
     - pon_mode_xgs inverted (1 = GPON)
     - compared with ``clock_select_gpon_q``
   * - ``clock_select_gpon_q``
     - clock select, 1 = clk_gpon
     - ``clock_select_xgs`` inverted
   * - ``core_mode_gpon_q``
     - core mode, 1 = GPON rules
     - ``core_mode_xgs`` inverted
   * - ``closed_q``
     - ports closed from step 1 to step 4
     - ``ports_open`` low
