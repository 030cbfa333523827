Unit interfaces
===============

The units of the core domain meet at the signals below. Names may carry a unit prefix at the top level. All core-domain units use ``clk`` (the core clock after u_core_test_mux) and ``rst_n`` (the core reset from u_core_reset, asserted asynchronously and released synchronously). A valid/ready transfer happens in a cycle where valid and ready are both high.

Core-side register bus
----------------------

tm_registers drives the bus to every unit, and the addressed unit answers.

- ``reg_bus_request`` (one-cycle pulse), ``reg_bus_write``, ``reg_bus_address[15:2]``, ``reg_bus_write_data[31:0]`` (bits 30:24 always 0).
- Each unit answers its own address range with ``<unit>_reg_done`` (one-cycle pulse, any later cycle, exactly once per request in its range) and ``<unit>_reg_read_data[31:0]`` (valid with done, 0 otherwise). tm_registers waits for the done of the addressed unit (it decodes the ranges too) and answers unmapped addresses itself. Ranges: tm_registers 0x0000-0x0FFF (ID, STATUS, counters), tm_classifier 0x1000-0x1FFF, tm_queue_table 0x2000-0x2FFF (QUEUE_CONFIG), tm_slot_array 0x3000-0x3FFF (QUANTUM), tm_statistics 0x4000-0x4FFF, tm_occupancy 0x5000-0x5FFF.

Memory initialization after reset
---------------------------------

Each unit that owns an SRAM clears it after rst_n releases and raises ``<unit>_init_done`` (level). tm_mode_control ANDs them into ``core_ready``; nothing is accepted at the notch ports or the register bus before core_ready (tm_registers holds requests; tm_alloc_fifo holds alloc_ready low; tm_ingress_fifo does not pop). At most 300 cycles.

Mode (tm_mode_control -> all)
-----------------------------

``core_mode_xgs`` (1 = XGS rules), ``ports_open`` (alloc_ready, cmd_valid and dbru_valid are forced low while 0; a held command stays in its FIFO), ``recompute`` (one-cycle pulse after a mode change, before ports reopen: every context recomputes its flags and frame bytes for the new mode). tm_mode_control takes ``allocation_idle`` (from tm_scheduler: no allocation active and none started-but-not-ended) and drives ``clock_select_xgs`` to tm_clock_mux and reads its ``xgs_active``/``gpon_active`` through tm_sync.

Ingress (tm_ingress_fifo -> tm_classifier)
------------------------------------------

``ingress_valid``, ``ingress_ready``, ``ingress_descriptor[47:0]`` (handle 17:0, length 31:18, GEM port 47:32).

Classifier (tm_classifier -> tm_enqueue)
----------------------------------------

``classified_valid``, ``classified_ready``, ``classified_descriptor[47:0]``, ``classified_queue[7:0]``. Classifier drops (-> tm_drop_return channel 0): ``classifier_drop_valid``, ``classifier_drop_ready``, ``classifier_drop_handle[17:0]``; drop-reason pulses to tm_registers counters: ``count_drop_miss``, ``count_drop_length``, ``count_drop_port``.

Drop return inputs (tm_drop_return, three channels, fixed priority 0 highest)
-----------------------------------------------------------------------------

channel 0 classifier, channel 1 ``enqueue_drop_valid/ready/handle`` from tm_enqueue (tail drop, no free descriptor), channel 2 ``pick_drop_valid/ready/handle`` from tm_scheduler (GPON pick drop).

Statistics (-> tm_statistics)
-----------------------------

drops ``enqueue_stat_drop_valid``, ``enqueue_stat_drop_ready``, ``enqueue_stat_drop_queue[7:0]`` and ``pick_stat_drop_valid/ready/queue[7:0]``; transmitted counts at allocation end ``tx_stat_valid``, ``tx_stat_ready``, ``tx_stat_queue[7:0]``, ``tx_stat_packets[15:0]``, ``tx_stat_bytes[17:0]`` (payload bytes; up to 8 transfers per allocation, one per queue with nonzero counts). tm_statistics owns the statistics SRAM (word: packets 19:0, bytes 47:20, drops 63:48), an 8-entry drop combining buffer keyed by queue, and a fixed share of SRAM cycles for register reads.

Occupancy (-> tm_occupancy)
---------------------------

``occupancy_add_valid``, ``occupancy_add_tcont[4:0]``, ``occupancy_add_bytes[13:0]`` (descriptor accepted into a queue, from tm_enqueue), ``occupancy_sub_valid``, ``occupancy_sub_tcont[4:0]``, ``occupancy_sub_bytes[13:0]`` (payload bytes sent, or remaining bytes of a pick drop, from tm_scheduler; at most one each per cycle, both may come in one cycle). DBRu request ``dbru_request_valid``, ``dbru_request_tcont[4:0]`` (from tm_scheduler at the allocation's start, when its DBRu bit is set); tm_occupancy drives the dbru_valid/dbru_data ports (registered at the port), gated by ports_open. 32 counters of 24 bits.

Decisions (tm_scheduler -> tm_header_builder)
---------------------------------------------

``builder_ready`` (registered; while high the scheduler may issue one decision in that cycle and the builder must take it), ``decision_valid``, ``decision_handle[17:0]``, ``decision_offset[13:0]``, ``decision_payload[13:0]``, ``decision_pad[2:0]``, ``decision_tcont[4:0]``, ``decision_queue[7:0]``, ``decision_port[15:0]``, ``decision_last_fragment``; and ``allocation_end`` (one-cycle pulse, at most one cycle after the allocation's last decision, or on its own for an allocation that sent nothing) with ``allocation_end_empty`` (1 if the allocation issued no decision) and ``allocation_end_tcont[4:0]``. The builder marks the allocation's last command (bit 0) or emits the empty command, builds header and HEC in two stages, and keeps a command FIFO in front of the cmd port (registered outputs). Mode for the header format is ``core_mode_xgs``.

Chase (tm_scheduler -> tm_linked_list)
--------------------------------------

The scheduler credits the linked list's chase of its stream queue, and the linked list returns each entry read. Index 0 of a pair is physical list 0, and list 1 uses bits 19:10 of ``chase_credit_index``. Every signal is registered at its source.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Meaning
   * - ``chase_epoch[1:0]``
     - to linked list
     - a change clears every credit and position of the chase
   * - ``chase_credit[1:0]``
     - to linked list
     - one-cycle pulse per list, one more entry to read
   * - ``chase_credit_last[1:0]``
     - to linked list
     - the credited entry is the list's tail, so its next pointer is not followed
   * - ``chase_credit_start[1:0]``
     - to linked list
     - the credit names its entry in ``chase_credit_index``, only when no read of the list is open
   * - ``chase_credit_index[19:0]``
     - to linked list
     - descriptor index of a start credit
   * - ``chase_response_valid``
     - to scheduler
     - one entry read, 3 cycles after the read
   * - ``chase_response_list``
     - to scheduler
     - physical list of the entry
   * - ``chase_response_epoch[1:0]``
     - to scheduler
     - epoch at the read, and the scheduler drops a response of another epoch
   * - ``chase_response_descriptor[47:0]``, ``chase_response_next[9:0]``
     - to scheduler
     - the entry's descriptor and next pointer

Allocations (tm_alloc_fifo -> tm_slot_array)
--------------------------------------------

``alloc_fifo_valid``, ``alloc_fifo_ready``, ``alloc_fifo_data[23:0]`` (same layout as alloc_data). tm_alloc_fifo registers alloc_valid/alloc_data at the port, holds 16 entries, drives alloc_ready (registered) low while full, while !ports_open or !core_ready, and counts 16 allocations accepted but not ended (it takes ``allocation_end`` to release a count). The strobe: alloc_start is registered at the port by tm_alloc_fifo and passed on as ``start_strobe`` (one-cycle pulse) to tm_scheduler. Strobe with no accepted allocation pending: ``count_alloc_error`` pulse to tm_registers (decided in tm_scheduler/tm_slot_array; whoever knows).

Free count
----------

``free_descriptors[10:0]`` from tm_linked_list to tm_registers (STATUS bits 26:16). Mode-change state for STATUS: ``core_mode_xgs``, ``mode_change_busy`` from tm_mode_control.

