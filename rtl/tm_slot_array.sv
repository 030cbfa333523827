// Allocation context slots

module tm_slot_array #(
    parameter int NUM_SLOTS = 8
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_enable,
    output logic         slot_array_init_done,

    // register bus (QUANTUM)
    input  logic         reg_bus_request,
    input  logic         reg_bus_write,
    input  logic [15:2]  reg_bus_address,
    input  logic [31:0]  reg_bus_write_data,
    output logic         slot_array_reg_done,
    output logic [31:0]  slot_array_reg_read_data,

    // accepted allocations
    input  logic         alloc_fifo_valid,
    output logic         alloc_fifo_ready,
    input  logic [22:0]  alloc_fifo_data,

    // load from the queue table
    output logic         load_request_valid,
    output logic [3:0]   load_request_slot,
    output logic [4:0]   load_request_tcont,
    input  logic         load_response_valid,
    input  logic         load_response_successor,
    input  logic         load_word_valid,
    input  logic [2:0]   load_word_queue,
    input  logic [63:0]  load_word,

    // updates forwarded by the queue table
    input  logic         owner_enqueue_valid,
    input  logic         owner_enqueue_set,
    input  logic [3:0]   owner_enqueue_id,
    input  logic [2:0]   owner_enqueue_queue,
    input  logic [9:0]   owner_enqueue_index,
    input  logic [47:0]  owner_enqueue_descriptor,
    input  logic         owner_config_valid,
    input  logic         owner_config_set,
    input  logic [3:0]   owner_config_id,
    input  logic [2:0]   owner_config_queue,
    input  logic [10:0]  owner_config_threshold,
    input  logic [1:0]   owner_config_class,
    input  logic [$clog2(NUM_SLOTS)-1:0] owner_read_id,
    input  logic [2:0]   owner_read_queue,
    output logic [10:0]  slot_read_count,
    output logic [10:0]  slot_read_threshold,
    output logic [1:0]   slot_read_class,
    output logic         slot_link_valid,
    output logic [9:0]   slot_link_tail,
    output logic [9:0]   slot_link_next,

    // head prefetch
    output logic         slot_refill_valid,
    input  logic         slot_refill_ready,
    output logic [9:0]   slot_refill_index,
    output logic [7:0]   slot_refill_tag,
    output logic         slot_refill_urgent,
    input  logic         refill_response_valid,
    input  logic         refill_response_set,
    input  logic [7:0]   refill_response_tag,
    input  logic [47:0]  refill_response_descriptor,
    input  logic [9:0]   refill_response_next,

    // copy into the standby working set
    input  logic         standby_free,
    input  logic         standby_set,
    output logic         copy_request_valid,
    output logic [3:0]   copy_request_slot,
    output logic [4:0]   copy_request_tcont,
    output logic         copy_request_set,
    input  logic         copy_grant,
    output logic         copy_valid,
    output logic         copy_last,
    output logic         copy_set,
    output logic [22:0]  copy_allocation,
    output logic [923:0] copy_records,

    // hand-over and write-back at the end of an allocation
    input  logic [4:0]   release_request_tcont,
    input  logic         release_grant,
    input  logic         release_handover,
    input  logic [3:0]   release_slot,
    input  logic         return_valid,
    input  logic [2:0]   return_queue,
    input  logic [213:0] return_record
);

    localparam int SLOT_BITS = $clog2(NUM_SLOTS);
    localparam int ORDER_BITS = SLOT_BITS + 1;
    localparam logic [16:0] QUANTUM_FLOOR = 17'd16392;

    typedef enum logic [2:0] {
        SLOT_FREE,
        SLOT_QUEUED,
        SLOT_LOADING,
        SLOT_WAITING,
        SLOT_READY
    } slot_state_t;

    typedef enum logic [1:0] {
        LOAD_IDLE,
        LOAD_REQUEST,
        LOAD_WORDS,
        LOAD_PREFETCH
    } load_state_t;

    // slots
    slot_state_t     slot_state_q [NUM_SLOTS];
    logic [22:0]     allocation [NUM_SLOTS];
    logic [1847:0]   records [NUM_SLOTS];
    logic            context_link_valid [NUM_SLOTS];
    logic [9:0]      context_link_tail [NUM_SLOTS];

    // allocation order
    logic [3:0]            order_q [NUM_SLOTS];
    logic [ORDER_BITS-1:0] order_tail_q;
    logic [ORDER_BITS-1:0] order_load_q;
    logic [ORDER_BITS-1:0] order_copy_q;
    logic [3:0]            free_slot;
    logic                  free_found;
    logic                  take_allocation;

    // load engine
    load_state_t     load_state_q;
    logic [3:0]      load_slot_q;
    logic            load_claim_q;
    logic            accept_idle_q;
    logic            load_prompt_q;
    logic            load_start;
    logic [3:0]      words_seen_q;
    logic [3:0]      deficits_seen_q;
    logic [3:0]      quanta_seen_q;
    logic            quanta_done;
    logic [1:0]      requested_q [8];
    logic [1:0]      refill_next_q [8];
    logic [1847:0]   load_records;
    logic [15:0]     prefetch_need;
    logic            prefetch_found;
    logic [3:0]      prefetch_list;
    logic            prefetch_complete;

    // deficit and quantum memories
    logic            memory_init_done_q;
    logic [7:0]      memory_init_address_q;
    logic            load_read_q;
    logic [2:0]      load_read_queue_q;
    logic            read_valid_q [2];
    logic [2:0]      read_queue_q [2];
    logic            quantum_read_q;
    logic [2:0]      quantum_read_queue_q;
    logic            quantum_valid_q [2];
    logic [2:0]      quantum_queue_q [2];
    logic            quantum_stage_valid_q;
    logic [2:0]      quantum_stage_queue_q;
    logic [31:0]     deficit_capture_q;
    logic [16:0]     quantum_capture_q;
    logic            deficit_stage_valid_q;
    logic [2:0]      deficit_stage_queue_q;
    logic [31:0]     deficit_stage_q;
    logic [16:0]     quantum_stage_q;
    logic            deficit_enable;
    logic            deficit_write;
    logic [7:0]      deficit_address;
    logic [31:0]     deficit_write_data;
    logic [31:0]     deficit_read_data;
    logic            quantum_enable;
    logic            quantum_write;
    logic [7:0]      quantum_address;
    logic [31:0]     quantum_write_data;
    logic [31:0]     quantum_read_data;

    // QUANTUM register
    logic            register_pending_q;
    logic            register_write_q;
    logic            register_unmapped_q;
    logic [7:0]      register_queue_q;
    logic [16:0]     register_data_q;
    logic            register_go;
    logic [1:0]      register_read_q;

    // copy engine
    logic            copy_waiting_q;
    logic [1:0]      copy_beat_q;
    logic [3:0]      copy_slot_q;
    logic            copy_target_q;
    logic [3:0]      copy_head_slot;

    // release
    logic            release_handover_q;
    logic [3:0]      release_slot_q;
    logic [4:0]      release_tcont_q;

    // refill response fields
    logic [3:0]      response_slot;
    logic [2:0]      response_queue;
    logic            response_list;

    // find a free slot for the next allocation
    always_comb begin
        free_found = 1'b0;
        free_slot = '0;
        for (int slot = NUM_SLOTS - 1; slot >= 0; slot--) begin
            if (slot_state_q[slot] == SLOT_FREE) begin
                free_found = 1'b1;
                free_slot = 4'(slot);
            end
        end
    end

    assign alloc_fifo_ready = free_found && slot_array_init_done;
    assign take_allocation = alloc_fifo_valid && alloc_fifo_ready;

    // select the slot under load
    assign load_records = records[SLOT_BITS'(load_slot_q)];

    always_comb begin
        prefetch_need = '0;
        for (int queue = 0; queue < 8; queue++) begin
            prefetch_need[2 * queue] = load_records[queue * 231 + 40 +: 11] != 11'd0
                                       && !load_records[queue * 231 + 113] && !requested_q[queue][0];
            prefetch_need[2 * queue + 1] = load_records[queue * 231 + 40 +: 11] >= 11'd2
                                           && !load_records[queue * 231 + 172] && !requested_q[queue][1];
        end
        prefetch_found = 1'b0;
        prefetch_list = '0;
        for (int list = 15; list >= 0; list--) begin
            if (prefetch_need[list]) begin
                prefetch_found = 1'b1;
                prefetch_list = 4'(list);
            end
        end
        prefetch_complete = 1'b1;
        for (int queue = 0; queue < 8; queue++) begin
            if ((load_records[queue * 231 + 40 +: 11] != 11'd0 && !load_records[queue * 231 + 113])
                || (load_records[queue * 231 + 40 +: 11] >= 11'd2 && !load_records[queue * 231 + 172])) begin
                prefetch_complete = 1'b0;
            end
        end
    end

    // decode refill responses
    assign response_slot = refill_response_tag[7:4];
    assign response_queue = refill_response_tag[3:1];
    assign response_list = refill_response_tag[0];

    // hold every context
    for (genvar slot = 0; slot < NUM_SLOTS; slot++) begin : gen_slot
        logic refill_here;

        assign refill_here = refill_response_valid && !refill_response_set && response_slot == 4'(slot);

        tm_slot_context u_context (
            .clk               (clk),
            .rst_n             (rst_n),
            .scan_enable       (scan_enable),
            .allocation_write  (take_allocation && free_slot == 4'(slot)),
            .allocation_in     (alloc_fifo_data),
            .allocation        (allocation[slot]),
            .word_write        (load_word_valid && load_slot_q == 4'(slot)),
            .word_queue        (load_word_queue),
            .word              (load_word),
            .deficit_write     (deficit_stage_valid_q && load_slot_q == 4'(slot)),
            .deficit_queue     (deficit_stage_queue_q),
            .deficit_word      (deficit_stage_q),
            .quantum_write     (quantum_stage_valid_q && load_slot_q == 4'(slot)),
            .quantum_queue     (quantum_stage_queue_q),
            .quantum           (quantum_stage_q),
            .refill_write      (refill_here),
            .refill_queue      (response_queue),
            .refill_list       (response_list),
            .refill_descriptor (refill_response_descriptor),
            .refill_next_write (refill_next_q[response_queue][response_list]),
            .refill_next       (refill_response_next),
            .enqueue_write     (owner_enqueue_valid && !owner_enqueue_set && owner_enqueue_id == 4'(slot)),
            .enqueue_queue     (owner_enqueue_queue),
            .enqueue_index     (owner_enqueue_index),
            .enqueue_descriptor(owner_enqueue_descriptor),
            .link_valid        (context_link_valid[slot]),
            .link_tail         (context_link_tail[slot]),
            .config_write      (owner_config_valid && !owner_config_set && owner_config_id == 4'(slot)),
            .config_queue      (owner_config_queue),
            .config_threshold  (owner_config_threshold),
            .config_class      (owner_config_class),
            .record_write      (return_valid && release_handover_q && release_slot_q == 4'(slot)),
            .record_queue      (return_queue),
            .record_in         (return_record),
            .records           (records[slot])
        );
    end

    // register the link of a slot enqueue
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_link_valid <= 1'b0;
            slot_link_tail <= '0;
            slot_link_next <= '0;
        end else begin
            slot_link_valid <= 1'b0;
            for (int slot = 0; slot < NUM_SLOTS; slot++) begin
                if (context_link_valid[slot]) begin
                    slot_link_valid <= 1'b1;
                    slot_link_tail <= context_link_tail[slot];
                end
            end
            slot_link_next <= owner_enqueue_index;
        end
    end

    // answer count and threshold reads
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_read_count <= '0;
            slot_read_threshold <= '0;
            slot_read_class <= '0;
        end else begin
            slot_read_count <= records[owner_read_id][owner_read_queue * 231 + 40 +: 11];
            slot_read_threshold <= records[owner_read_id][owner_read_queue * 231 + 51 +: 11];
            slot_read_class <= records[owner_read_id][owner_read_queue * 231 + 62 +: 2];
        end
    end

    // keep the slot states and the allocation order
    assign copy_head_slot = order_q[order_copy_q[ORDER_BITS-2:0]];
    assign load_start = load_state_q == LOAD_IDLE && order_load_q != order_tail_q;
    assign quanta_done = quanta_seen_q == 4'd8;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int slot = 0; slot < NUM_SLOTS; slot++) begin
                slot_state_q[slot] <= SLOT_FREE;
                order_q[slot] <= '0;
            end
            order_tail_q <= '0;
            order_load_q <= '0;
            order_copy_q <= '0;
            load_state_q <= LOAD_IDLE;
            load_slot_q <= '0;
            load_claim_q <= 1'b0;
            accept_idle_q <= 1'b0;
            load_prompt_q <= 1'b0;
            words_seen_q <= '0;
            deficits_seen_q <= '0;
            quanta_seen_q <= '0;
            for (int queue = 0; queue < 8; queue++) begin
                requested_q[queue] <= '0;
                refill_next_q[queue] <= '0;
            end
            load_request_valid <= 1'b0;
            slot_refill_valid <= 1'b0;
            slot_refill_index <= '0;
            slot_refill_tag <= '0;
            slot_refill_urgent <= 1'b0;
            copy_waiting_q <= 1'b0;
            copy_beat_q <= '0;
            copy_slot_q <= '0;
            copy_target_q <= 1'b0;
            copy_request_valid <= 1'b0;
            release_handover_q <= 1'b0;
            release_slot_q <= '0;
            release_tcont_q <= '0;
        end else begin
            // take an allocation into a free slot
            if (take_allocation) begin
                slot_state_q[SLOT_BITS'(free_slot)] <= SLOT_QUEUED;
                order_q[order_tail_q[ORDER_BITS-2:0]] <= free_slot;
                order_tail_q <= (order_tail_q[ORDER_BITS-2:0] == (ORDER_BITS-1)'(NUM_SLOTS - 1))
                                ? {!order_tail_q[ORDER_BITS-1], {(ORDER_BITS-1){1'b0}}}
                                : order_tail_q + 1'b1;
            end

            // Mark the prefetches urgent while the loading slot is the next to start, with no allocation waiting in
            // the standby set before it, and for a load that began as its allocation was accepted. Only these may
            // take turns from a running stream. The second keeps every load of allocations spaced by the loading
            // time within that time, whatever its place, so that the loads behind it start at their acceptance.
            // Loads queued behind others keep to the idle turns of the stream's bank.
            slot_refill_urgent <= load_state_q == LOAD_PREFETCH
                                  && ((order_load_q == order_copy_q && standby_free) || load_prompt_q);
            accept_idle_q <= take_allocation && load_state_q == LOAD_IDLE && order_load_q == order_tail_q;
            if (load_start) begin
                load_prompt_q <= accept_idle_q;
            end

            // load the oldest queued slot
            if (slot_refill_valid && slot_refill_ready) begin
                slot_refill_valid <= 1'b0;
            end
            // The quanta are read from the start of every load, so that a successor claim has them by the time
            // its T-CONT is handed over and never holds up the loads behind it.
            quanta_seen_q <= load_start ? 4'd0 : quanta_seen_q + 4'(quantum_stage_valid_q);
            case (load_state_q)
                LOAD_IDLE: begin
                    if (load_start) begin
                        load_slot_q <= order_q[order_load_q[ORDER_BITS-2:0]];
                        load_state_q <= LOAD_REQUEST;
                        load_request_valid <= 1'b1;
                    end
                end
                LOAD_REQUEST: begin
                    if (load_response_valid) begin
                        load_request_valid <= 1'b0;
                        slot_state_q[SLOT_BITS'(load_slot_q)] <= load_response_successor ? SLOT_WAITING : SLOT_LOADING;
                        load_claim_q <= load_response_successor;
                        words_seen_q <= '0;
                        deficits_seen_q <= '0;
                        for (int queue = 0; queue < 8; queue++) begin
                            requested_q[queue] <= '0;
                        end
                        if (load_response_successor && quanta_done) begin
                            load_state_q <= LOAD_IDLE;
                            order_load_q <= (order_load_q[ORDER_BITS-2:0] == (ORDER_BITS-1)'(NUM_SLOTS - 1))
                                            ? {!order_load_q[ORDER_BITS-1], {(ORDER_BITS-1){1'b0}}}
                                            : order_load_q + 1'b1;
                        end else begin
                            load_state_q <= LOAD_WORDS;
                        end
                    end
                end
                // A successor claim takes only the quanta. The copy engine waits for the claim to end, because the
                // hand-over can finish first.
                LOAD_WORDS: begin
                    words_seen_q <= words_seen_q + 4'(load_word_valid);
                    deficits_seen_q <= deficits_seen_q + 4'(deficit_stage_valid_q);
                    if (load_claim_q && quanta_done) begin
                        load_state_q <= LOAD_IDLE;
                        order_load_q <= (order_load_q[ORDER_BITS-2:0] == (ORDER_BITS-1)'(NUM_SLOTS - 1))
                                        ? {!order_load_q[ORDER_BITS-1], {(ORDER_BITS-1){1'b0}}}
                                        : order_load_q + 1'b1;
                    end else if (!load_claim_q && words_seen_q == 4'd8 && deficits_seen_q == 4'd8 && quanta_done) begin
                        load_state_q <= LOAD_PREFETCH;
                    end
                end
                default: begin
                    if (prefetch_found && (!slot_refill_valid || slot_refill_ready)) begin
                        slot_refill_valid <= 1'b1;
                        slot_refill_index <= prefetch_list[0]
                            ? load_records[prefetch_list[3:1] * 231 + 10 +: 10]
                            : load_records[prefetch_list[3:1] * 231 +: 10];
                        slot_refill_tag <= {load_slot_q, prefetch_list};
                        requested_q[prefetch_list[3:1]][prefetch_list[0]] <= 1'b1;
                        refill_next_q[prefetch_list[3:1]][prefetch_list[0]] <= prefetch_list[0]
                            ? load_records[prefetch_list[3:1] * 231 + 10 +: 10]
                              != load_records[prefetch_list[3:1] * 231 + 30 +: 10]
                            : load_records[prefetch_list[3:1] * 231 +: 10]
                              != load_records[prefetch_list[3:1] * 231 + 20 +: 10];
                    end else if (!prefetch_found && prefetch_complete && !slot_refill_valid) begin
                        slot_state_q[SLOT_BITS'(load_slot_q)] <= SLOT_READY;
                        load_state_q <= LOAD_IDLE;
                        order_load_q <= (order_load_q[ORDER_BITS-2:0] == (ORDER_BITS-1)'(NUM_SLOTS - 1))
                                        ? {!order_load_q[ORDER_BITS-1], {(ORDER_BITS-1){1'b0}}}
                                        : order_load_q + 1'b1;
                    end
                end
            endcase

            // copy the oldest slot into the standby set once it owns its queues
            copy_request_valid <= 1'b0;
            if (!copy_waiting_q && copy_beat_q == 2'd0 && order_copy_q != order_load_q
                && slot_state_q[SLOT_BITS'(copy_head_slot)] == SLOT_READY && standby_free && !copy_request_valid) begin
                copy_waiting_q <= 1'b1;
                copy_request_valid <= 1'b1;
                copy_slot_q <= copy_head_slot;
                copy_target_q <= standby_set;
            end else if (copy_waiting_q && !copy_grant) begin
                copy_request_valid <= 1'b1;
            end
            if (copy_grant) begin
                copy_waiting_q <= 1'b0;
                copy_beat_q <= 2'd2;
            end else if (copy_beat_q == 2'd2) begin
                copy_beat_q <= 2'd0;
            end
            if (copy_beat_q == 2'd2) begin
                slot_state_q[SLOT_BITS'(copy_slot_q)] <= SLOT_FREE;
                order_copy_q <= (order_copy_q[ORDER_BITS-2:0] == (ORDER_BITS-1)'(NUM_SLOTS - 1))
                                ? {!order_copy_q[ORDER_BITS-1], {(ORDER_BITS-1){1'b0}}}
                                : order_copy_q + 1'b1;
            end

            // a successor owns its queues after the last returned word
            if (release_grant) begin
                release_handover_q <= release_handover;
                release_slot_q <= release_slot;
                release_tcont_q <= release_request_tcont;
            end
            if (return_valid && release_handover_q && return_queue == 3'd7) begin
                slot_state_q[SLOT_BITS'(release_slot_q)] <= SLOT_READY;
            end
        end
    end

    assign load_request_slot = load_slot_q;
    assign load_request_tcont = allocation[SLOT_BITS'(load_slot_q)][4:0];
    assign copy_request_slot = copy_slot_q;
    assign copy_request_tcont = allocation[SLOT_BITS'(copy_slot_q)][4:0];
    assign copy_request_set = copy_target_q;

    // send the copy beats
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            copy_valid <= 1'b0;
            copy_last <= 1'b0;
            copy_set <= 1'b0;
            copy_allocation <= '0;
            copy_records <= '0;
        end else begin
            copy_valid <= copy_grant || copy_beat_q == 2'd2;
            copy_last <= copy_beat_q == 2'd2;
            if (copy_grant || copy_beat_q == 2'd2) begin
                copy_set <= copy_target_q;
                copy_allocation <= allocation[SLOT_BITS'(copy_slot_q)];
                copy_records <= copy_grant ? records[SLOT_BITS'(copy_slot_q)][923:0] : records[SLOT_BITS'(copy_slot_q)][1847:924];
            end
        end
    end

    // read deficits and quanta of the slot under load
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            memory_init_done_q <= 1'b0;
            memory_init_address_q <= '0;
            load_read_q <= 1'b0;
            load_read_queue_q <= '0;
            quantum_read_q <= 1'b0;
            quantum_read_queue_q <= '0;
        end else begin
            if (!memory_init_done_q) begin
                memory_init_address_q <= memory_init_address_q + 8'd1;
                if (memory_init_address_q == 8'd255) begin
                    memory_init_done_q <= 1'b1;
                end
            end

            // read the deficits once the table answers with the T-CONT's own queues
            if (load_response_valid && !load_response_successor) begin
                load_read_q <= 1'b1;
                load_read_queue_q <= '0;
            end else if (load_read_q) begin
                load_read_queue_q <= load_read_queue_q + 3'd1;
                if (load_read_queue_q == 3'd7) begin
                    load_read_q <= 1'b0;
                end
            end

            // read the quanta as the load begins
            if (load_start) begin
                quantum_read_q <= 1'b1;
                quantum_read_queue_q <= '0;
            end else if (quantum_read_q) begin
                quantum_read_queue_q <= quantum_read_queue_q + 3'd1;
                if (quantum_read_queue_q == 3'd7) begin
                    quantum_read_q <= 1'b0;
                end
            end
        end
    end

    assign slot_array_init_done = memory_init_done_q;
    assign register_go = register_pending_q && !register_unmapped_q && memory_init_done_q && !quantum_read_q
                         && register_read_q == 2'd0;

    always_comb begin
        deficit_enable = 1'b0;
        deficit_write = 1'b0;
        deficit_address = {allocation[SLOT_BITS'(load_slot_q)][4:0], load_read_queue_q};
        deficit_write_data = {return_record[95:82], return_record[81:64]};
        quantum_enable = 1'b0;
        quantum_write = 1'b0;
        quantum_address = {allocation[SLOT_BITS'(load_slot_q)][4:0], quantum_read_queue_q};
        quantum_write_data = {15'd0, register_data_q};
        if (!memory_init_done_q) begin
            deficit_enable = 1'b1;
            deficit_write = 1'b1;
            deficit_address = memory_init_address_q;
            deficit_write_data = '0;
            quantum_enable = 1'b1;
            quantum_write = 1'b1;
            quantum_address = memory_init_address_q;
            quantum_write_data = '0;
        end else begin
            if (return_valid && !release_handover_q) begin
                deficit_enable = 1'b1;
                deficit_write = 1'b1;
                deficit_address = {release_tcont_q, return_queue};
            end else if (load_read_q) begin
                deficit_enable = 1'b1;
            end
            if (quantum_read_q) begin
                quantum_enable = 1'b1;
            end else if (register_go) begin
                quantum_enable = 1'b1;
                quantum_write = register_write_q;
                quantum_address = register_queue_q;
            end
        end
    end

    tm_sram_1p_256x32 u_deficit_ram (
        .clk       (clk),
        .enable    (deficit_enable),
        .write     (deficit_write),
        .address   (deficit_address),
        .write_data(deficit_write_data),
        .read_data (deficit_read_data)
    );

    tm_sram_1p_256x32 u_quantum_ram (
        .clk       (clk),
        .enable    (quantum_enable),
        .write     (quantum_write),
        .address   (quantum_address),
        .write_data(quantum_write_data),
        .read_data (quantum_read_data)
    );

    // capture and stage the read words
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            deficit_capture_q <= '0;
            quantum_capture_q <= '0;
            for (int i = 0; i < 2; i++) begin
                read_valid_q[i] <= 1'b0;
                read_queue_q[i] <= '0;
                quantum_valid_q[i] <= 1'b0;
                quantum_queue_q[i] <= '0;
            end
            deficit_stage_valid_q <= 1'b0;
            quantum_stage_valid_q <= 1'b0;
            quantum_stage_queue_q <= '0;
            deficit_stage_queue_q <= '0;
            deficit_stage_q <= '0;
            quantum_stage_q <= '0;
        end else begin
            deficit_capture_q <= deficit_read_data;
            quantum_capture_q <= quantum_read_data[16:0];
            read_valid_q[0] <= load_read_q;
            read_queue_q[0] <= load_read_queue_q;
            read_valid_q[1] <= read_valid_q[0];
            read_queue_q[1] <= read_queue_q[0];
            deficit_stage_valid_q <= read_valid_q[1];
            deficit_stage_queue_q <= read_queue_q[1];
            quantum_valid_q[0] <= quantum_read_q;
            quantum_queue_q[0] <= quantum_read_queue_q;
            quantum_valid_q[1] <= quantum_valid_q[0];
            quantum_queue_q[1] <= quantum_queue_q[0];
            quantum_stage_valid_q <= quantum_valid_q[1];
            quantum_stage_queue_q <= quantum_queue_q[1];
            deficit_stage_q <= deficit_capture_q;
            quantum_stage_q <= quantum_capture_q > QUANTUM_FLOOR ? quantum_capture_q : QUANTUM_FLOOR;
        end
    end

    // serve QUANTUM
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            register_pending_q <= 1'b0;
            register_write_q <= 1'b0;
            register_unmapped_q <= 1'b0;
            register_queue_q <= '0;
            register_data_q <= '0;
            register_read_q <= '0;
            slot_array_reg_done <= 1'b0;
            slot_array_reg_read_data <= '0;
        end else begin
            slot_array_reg_done <= 1'b0;
            slot_array_reg_read_data <= '0;
            register_read_q <= {register_read_q[0], register_go && !register_write_q};
            if (reg_bus_request && reg_bus_address[15:12] == 4'h3) begin
                register_pending_q <= 1'b1;
                register_write_q <= reg_bus_write;
                register_unmapped_q <= reg_bus_address[11:10] != 2'd0;
                register_queue_q <= reg_bus_address[9:2];
                register_data_q <= reg_bus_write_data[16:0];
            end
            if (register_pending_q && register_unmapped_q) begin
                register_pending_q <= 1'b0;
                slot_array_reg_done <= 1'b1;
            end
            if (register_go) begin
                register_pending_q <= 1'b0;
                slot_array_reg_done <= register_write_q;
            end
            if (register_read_q[1]) begin
                slot_array_reg_done <= 1'b1;
                slot_array_reg_read_data <= {15'd0, quantum_capture_q};
            end
        end
    end

endmodule
