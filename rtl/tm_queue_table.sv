// Queue table and owner table

module tm_queue_table #(
    parameter int NUM_SLOTS = 8
) (
    input  logic         clk,
    input  logic         rst_n,
    output logic         queue_table_init_done,

    // register bus (QUEUE_CONFIG)
    input  logic         reg_bus_request,
    input  logic         reg_bus_write,
    input  logic [15:2]  reg_bus_address,
    input  logic [31:0]  reg_bus_write_data,
    output logic         queue_table_reg_done,
    output logic [31:0]  queue_table_reg_read_data,

    // enqueue probe and update
    input  logic         probe_valid,
    input  logic [7:0]   probe_queue,
    input  logic         probe_ahead,
    output logic         probe_done,
    output logic [10:0]  probe_count,
    output logic [10:0]  probe_threshold,
    input  logic         apply_valid,
    input  logic [7:0]   apply_queue,
    input  logic [9:0]   apply_index,
    input  logic [47:0]  apply_descriptor,
    output logic         apply_done,

    // link write for queues held in the table
    output logic         table_link_valid,
    output logic [9:0]   table_link_tail,
    output logic [9:0]   table_link_next,

    // forwarding to the owner
    output logic         owner_enqueue_valid,
    output logic         owner_enqueue_set,
    output logic [3:0]   owner_enqueue_id,
    output logic [2:0]   owner_enqueue_queue,
    output logic [9:0]   owner_enqueue_index,
    output logic [47:0]  owner_enqueue_descriptor,
    output logic         owner_config_valid,
    output logic         owner_config_set,
    output logic [3:0]   owner_config_id,
    output logic [2:0]   owner_config_queue,
    output logic [10:0]  owner_config_threshold,
    output logic [1:0]   owner_config_class,
    output logic         owner_read_set,
    output logic [$clog2(NUM_SLOTS)-1:0] owner_read_id,
    output logic [2:0]   owner_read_queue,
    input  logic [10:0]  slot_read_count,
    input  logic [10:0]  slot_read_threshold,
    input  logic [1:0]   slot_read_class,
    input  logic [10:0]  set_read_count,
    input  logic [10:0]  set_read_threshold,
    input  logic [1:0]   set_read_class,

    // slot load
    input  logic         load_request_valid,
    input  logic [3:0]   load_request_slot,
    input  logic [4:0]   load_request_tcont,
    output logic         load_response_valid,
    output logic         load_response_successor,
    output logic         load_word_valid,
    output logic [2:0]   load_word_queue,
    output logic [63:0]  load_word,

    // copy of a slot into a working set
    input  logic         copy_request_valid,
    input  logic [3:0]   copy_request_slot,
    input  logic [4:0]   copy_request_tcont,
    input  logic         copy_request_set,
    output logic         copy_grant,

    // release of a working set at the end of its allocation
    input  logic         release_request_valid,
    input  logic         release_request_set,
    input  logic [4:0]   release_request_tcont,
    output logic         release_grant,
    output logic         release_handover,
    output logic [3:0]   release_slot,
    input  logic         return_valid,
    input  logic [2:0]   return_queue,
    input  logic [213:0] return_record
);

    typedef enum logic [2:0] {
        OWNER_TABLE,
        OWNER_LOADING,
        OWNER_HELD,
        OWNER_COPYING,
        OWNER_RELEASING
    } owner_state_t;

    // The initialization comes first, so that the reset state is encoded as 0
    typedef enum logic [2:0] {
        OP_INIT,
        OP_IDLE,
        OP_READ,
        OP_MODIFY,
        OP_LOAD,
        OP_WRITEBACK
    } operation_t;

    // owner table
    owner_state_t state_q [32];
    logic         owner_set_q [32];
    logic [3:0]   owner_id_q [32];
    logic         successor_valid_q [32];
    logic [3:0]   successor_slot_q [32];

    // memory controller
    operation_t   operation_q;
    logic [7:0]   operation_address_q;
    logic [2:0]   load_step_q;
    logic [4:0]   load_tcont_q;
    logic [3:0]   load_slot_q;
    logic [63:0]  capture_q;
    logic         load_read_q;
    logic [2:0]   load_read_queue_q;
    logic         load_capture_q;
    logic [2:0]   load_capture_queue_q;
    logic         load_last_q;
    logic         modify_stage_q;
    logic         modify_config_q;
    logic [9:0]   modify_index_q;
    logic [10:0]  modify_threshold_q;
    logic [1:0]   modify_class_q;

    // copy and release in progress
    logic [1:0]   copy_timer_q;
    logic [4:0]   copy_tcont_q;
    logic         copy_set_q;
    logic [4:0]   release_tcont_q;
    logic         release_handover_q;
    logic [3:0]   release_slot_q;

    // read results
    logic [1:0]   read_stage_q;
    logic         read_from_table_q [2];
    logic         read_from_set_q [2];
    logic         read_for_register_q [2];

    // register request
    logic         config_pending_q;
    logic         config_write_q;
    logic [7:0]   config_queue_q;
    logic [10:0]  config_threshold_q;
    logic [1:0]   config_class_q;
    logic         config_unmapped_q;
    logic         config_busy_q;
    logic         probe_busy_q;
    logic         probe_ahead_q;
    logic         apply_busy_q;
    logic         load_busy_q;
    logic         copy_busy_q;
    logic         release_busy_q;

    // share of the memory port
    logic         enqueue_turn_q;
    logic         transfer_hold_q;

    // decision of this cycle
    logic         memory_free;
    logic         decide_release;
    logic         decide_copy;
    logic         decide_load;
    logic         decide_config;
    logic         decide_apply;
    logic         decide_probe;
    logic         apply_table;
    logic         probe_table;
    logic [4:0]   config_tcont;
    logic [4:0]   apply_tcont;
    logic [4:0]   probe_tcont;
    logic         config_ready;
    logic         apply_ready;
    logic         probe_ready;

    // memory port
    logic         memory_enable;
    logic         memory_write;
    logic [7:0]   memory_address;
    logic [63:0]  memory_write_data;
    logic [63:0]  memory_read_data;
    logic [7:0]   init_address_q;

    // modified word
    logic [63:0]  modified_word;
    logic [10:0]  modified_count;
    logic         modified_list;
    logic         modified_link;
    logic [9:0]   modified_tail;

    // find what may be decided
    assign memory_free = operation_q == OP_IDLE;
    assign config_tcont = config_queue_q[7:3];
    assign apply_tcont = apply_queue[7:3];
    assign probe_tcont = probe_queue[7:3];

    function automatic logic usable(owner_state_t state, logic memory);
        return state == OWNER_HELD || (state == OWNER_TABLE && memory);
    endfunction

    assign config_ready = config_pending_q && !config_busy_q
                          && (config_unmapped_q || usable(state_q[config_tcont], memory_free));
    assign apply_ready = apply_valid && !apply_busy_q && usable(state_q[apply_tcont], memory_free);
    assign probe_ready = probe_valid && !probe_busy_q && read_stage_q == 2'd0
                         && usable(state_q[probe_tcont], memory_free);

    always_comb begin
        decide_release = 1'b0;
        decide_copy = 1'b0;
        decide_load = 1'b0;
        decide_config = 1'b0;
        decide_apply = 1'b0;
        decide_probe = 1'b0;
        if (operation_q != OP_INIT) begin
            if (release_request_valid && !release_busy_q && memory_free && !transfer_hold_q
                && state_q[release_request_tcont] == OWNER_HELD && owner_set_q[release_request_tcont]
                && owner_id_q[release_request_tcont][0] == release_request_set) begin
                decide_release = 1'b1;
            end else if (copy_request_valid && !copy_busy_q && copy_timer_q == 2'd0
                         && state_q[copy_request_tcont] == OWNER_HELD
                         && !owner_set_q[copy_request_tcont]
                         && owner_id_q[copy_request_tcont] == copy_request_slot) begin
                decide_copy = 1'b1;
            end else if (load_request_valid && !load_busy_q
                         && ((state_q[load_request_tcont] == OWNER_TABLE && memory_free && !transfer_hold_q)
                             || (state_q[load_request_tcont] == OWNER_HELD
                                 && !successor_valid_q[load_request_tcont]))) begin
                decide_load = 1'b1;
            end else if (config_ready && (read_stage_q == 2'd0 || config_write_q || config_unmapped_q)) begin
                decide_config = 1'b1;
            end else if (apply_ready) begin
                decide_apply = 1'b1;
            end else if (probe_ready) begin
                decide_probe = 1'b1;
            end
        end
    end

    assign apply_table = state_q[apply_tcont] == OWNER_TABLE;
    assign probe_table = state_q[probe_tcont] == OWNER_TABLE;

    // Loads and write-backs hold the port for 8 cycles each and go ahead of the enqueue stage. To keep the
    // enqueue rate bounded while allocations follow each other closely, each load or release decision opens
    // a turn that ends with the next probe. During a turn a load from the table or a release waits while an
    // enqueue update or probe of a T-CONT in the table waits for the port, so one update and one probe pass
    // between two transfers.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enqueue_turn_q <= 1'b0;
            transfer_hold_q <= 1'b0;
        end else begin
            if (decide_release || decide_load) begin
                enqueue_turn_q <= 1'b1;
            end else if (decide_probe) begin
                enqueue_turn_q <= 1'b0;
            end
            transfer_hold_q <= enqueue_turn_q && ((apply_valid && apply_table) || (probe_valid && probe_table));
        end
    end

    // modify a word held in the table
    always_comb begin
        modified_count = capture_q[50:40];
        modified_list = modified_count[0];
        modified_link = modified_count >= 11'd2;
        modified_tail = modified_list ? capture_q[39:30] : capture_q[29:20];
        modified_word = capture_q;
        if (modify_config_q) begin
            modified_word[61:51] = modify_threshold_q;
            modified_word[63:62] = modify_class_q;
        end else begin
            modified_word[50:40] = modified_count + 11'd1;
            if (modified_list) begin
                modified_word[39:30] = modify_index_q;
                if (!modified_link) begin
                    modified_word[19:10] = modify_index_q;
                end
            end else begin
                modified_word[29:20] = modify_index_q;
                if (!modified_link) begin
                    modified_word[9:0] = modify_index_q;
                end
            end
        end
    end

    // drive the memory port
    always_comb begin
        memory_enable = 1'b0;
        memory_write = 1'b0;
        memory_address = operation_address_q;
        memory_write_data = modified_word;
        if (operation_q == OP_INIT) begin
            memory_enable = 1'b1;
            memory_write = 1'b1;
            memory_address = init_address_q;
            memory_write_data = {2'd0, 11'd2047, 51'd0};
        end else if (operation_q == OP_MODIFY && modify_stage_q) begin
            memory_enable = 1'b1;
            memory_write = 1'b1;
        end else if (operation_q == OP_LOAD) begin
            memory_enable = 1'b1;
            memory_address = {load_tcont_q, load_step_q};
        end else if (operation_q == OP_WRITEBACK) begin
            memory_enable = return_valid;
            memory_write = 1'b1;
            memory_address = {release_tcont_q, return_queue};
            memory_write_data = return_record[63:0];
        end else if (decide_config && !config_unmapped_q && state_q[config_tcont] == OWNER_TABLE) begin
            memory_enable = 1'b1;
            memory_address = config_queue_q;
        end else if (decide_apply && apply_table) begin
            memory_enable = 1'b1;
            memory_address = apply_queue;
        end else if (decide_probe && probe_table) begin
            memory_enable = 1'b1;
            memory_address = probe_queue;
        end
    end

    tm_sram_1p_256x64 u_table_ram (
        .clk       (clk),
        .enable    (memory_enable),
        .write     (memory_write),
        .address   (memory_address),
        .write_data(memory_write_data),
        .read_data (memory_read_data)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_q <= '0;
        end else begin
            capture_q <= memory_read_data;
        end
    end

    // sequence the memory operations
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            operation_q <= OP_INIT;
            operation_address_q <= '0;
            init_address_q <= '0;
            load_step_q <= '0;
            load_tcont_q <= '0;
            load_slot_q <= '0;
            modify_stage_q <= 1'b0;
            modify_config_q <= 1'b0;
            modify_index_q <= '0;
            modify_threshold_q <= '0;
            modify_class_q <= '0;
            load_read_q <= 1'b0;
            load_read_queue_q <= '0;
            load_capture_q <= 1'b0;
            load_capture_queue_q <= '0;
            load_last_q <= 1'b0;
            load_word_valid <= 1'b0;
            load_word_queue <= '0;
            load_word <= '0;
            table_link_valid <= 1'b0;
            table_link_tail <= '0;
            table_link_next <= '0;
        end else begin
            load_read_q <= operation_q == OP_LOAD;
            load_read_queue_q <= load_step_q;
            load_capture_q <= load_read_q;
            load_capture_queue_q <= load_read_queue_q;
            load_last_q <= load_capture_q && load_capture_queue_q == 3'd7;
            load_word_valid <= load_capture_q;
            load_word_queue <= load_capture_queue_q;
            if (load_capture_q) begin
                load_word <= capture_q;
            end
            table_link_valid <= 1'b0;

            case (operation_q)
                OP_INIT: begin
                    init_address_q <= init_address_q + 8'd1;
                    if (init_address_q == 8'd255) begin
                        operation_q <= OP_IDLE;
                    end
                end
                OP_READ: begin
                    operation_q <= OP_IDLE;
                end
                OP_MODIFY: begin
                    modify_stage_q <= 1'b1;
                    if (modify_stage_q) begin
                        modify_stage_q <= 1'b0;
                        operation_q <= OP_IDLE;
                        table_link_valid <= !modify_config_q && modified_link;
                        table_link_tail <= modified_tail;
                        table_link_next <= modify_index_q;
                    end
                end
                OP_LOAD: begin
                    load_step_q <= load_step_q + 3'd1;
                    if (load_step_q == 3'd7) begin
                        operation_q <= OP_IDLE;
                    end
                end
                OP_WRITEBACK: begin
                    if (return_valid && return_queue == 3'd7) begin
                        operation_q <= OP_IDLE;
                    end
                end
                default: begin
                    if (decide_release) begin
                        operation_q <= OP_WRITEBACK;
                    end else if (decide_load && state_q[load_request_tcont] == OWNER_TABLE) begin
                        operation_q <= OP_LOAD;
                        load_step_q <= '0;
                    end else if (decide_config && !config_unmapped_q
                                 && state_q[config_tcont] == OWNER_TABLE) begin
                        operation_q <= config_write_q ? OP_MODIFY : OP_READ;
                        operation_address_q <= config_queue_q;
                        modify_config_q <= 1'b1;
                        modify_threshold_q <= config_threshold_q;
                        modify_class_q <= config_class_q;
                    end else if (decide_apply && apply_table) begin
                        operation_q <= OP_MODIFY;
                        operation_address_q <= apply_queue;
                        modify_config_q <= 1'b0;
                        modify_index_q <= apply_index;
                    end else if (decide_probe && probe_table) begin
                        operation_q <= OP_READ;
                    end
                end
            endcase

            if (decide_load) begin
                load_tcont_q <= load_request_tcont;
                load_slot_q <= load_request_slot;
            end
        end
    end

    assign queue_table_init_done = operation_q != OP_INIT;

    // keep the owner table
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int tcont = 0; tcont < 32; tcont++) begin
                state_q[tcont] <= OWNER_TABLE;
                owner_set_q[tcont] <= 1'b0;
                owner_id_q[tcont] <= '0;
                successor_valid_q[tcont] <= 1'b0;
                successor_slot_q[tcont] <= '0;
            end
            copy_timer_q <= '0;
            copy_tcont_q <= '0;
            copy_set_q <= 1'b0;
            release_tcont_q <= '0;
            release_handover_q <= 1'b0;
            release_slot_q <= '0;
        end else begin
            // the owner moves to the slot once its last word is registered there
            if (load_last_q) begin
                state_q[load_tcont_q] <= OWNER_HELD;
                owner_set_q[load_tcont_q] <= 1'b0;
                owner_id_q[load_tcont_q] <= load_slot_q;
            end

            // the owner moves to the set with the copy's last beat
            if (copy_timer_q != 2'd0) begin
                copy_timer_q <= copy_timer_q - 2'd1;
                if (copy_timer_q == 2'd1) begin
                    state_q[copy_tcont_q] <= OWNER_HELD;
                    owner_set_q[copy_tcont_q] <= 1'b1;
                    owner_id_q[copy_tcont_q] <= {3'd0, copy_set_q};
                end
            end

            // the last returned word ends the release
            if (operation_q == OP_WRITEBACK && return_valid && return_queue == 3'd7) begin
                if (release_handover_q) begin
                    state_q[release_tcont_q] <= OWNER_HELD;
                    owner_set_q[release_tcont_q] <= 1'b0;
                    owner_id_q[release_tcont_q] <= release_slot_q;
                    successor_valid_q[release_tcont_q] <= 1'b0;
                end else begin
                    state_q[release_tcont_q] <= OWNER_TABLE;
                end
            end

            if (decide_release) begin
                state_q[release_request_tcont] <= OWNER_RELEASING;
                release_tcont_q <= release_request_tcont;
                release_handover_q <= successor_valid_q[release_request_tcont];
                release_slot_q <= successor_slot_q[release_request_tcont];
            end

            if (decide_copy) begin
                state_q[copy_request_tcont] <= OWNER_COPYING;
                copy_timer_q <= 2'd2;
                copy_tcont_q <= copy_request_tcont;
                copy_set_q <= copy_request_set;
            end

            if (decide_load) begin
                if (state_q[load_request_tcont] == OWNER_TABLE) begin
                    state_q[load_request_tcont] <= OWNER_LOADING;
                end else begin
                    successor_valid_q[load_request_tcont] <= 1'b1;
                    successor_slot_q[load_request_tcont] <= load_request_slot;
                end
            end
        end
    end

    // answer the requesters
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            release_grant <= 1'b0;
            release_handover <= 1'b0;
            release_slot <= '0;
            copy_grant <= 1'b0;
            load_response_valid <= 1'b0;
            load_response_successor <= 1'b0;
            apply_done <= 1'b0;
            release_busy_q <= 1'b0;
            copy_busy_q <= 1'b0;
            load_busy_q <= 1'b0;
            apply_busy_q <= 1'b0;
        end else begin
            release_grant <= decide_release;
            if (decide_release) begin
                release_handover <= successor_valid_q[release_request_tcont];
                release_slot <= successor_slot_q[release_request_tcont];
            end
            copy_grant <= decide_copy;
            load_response_valid <= decide_load;
            if (decide_load) begin
                load_response_successor <= state_q[load_request_tcont] != OWNER_TABLE;
            end
            apply_done <= decide_apply;

            // the requester drops its request in the cycle after the answer
            release_busy_q <= decide_release;
            copy_busy_q <= decide_copy;
            load_busy_q <= decide_load;
            apply_busy_q <= decide_apply;
        end
    end

    // forward to slots and sets
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            owner_enqueue_valid <= 1'b0;
            owner_enqueue_set <= 1'b0;
            owner_enqueue_id <= '0;
            owner_enqueue_queue <= '0;
            owner_enqueue_index <= '0;
            owner_enqueue_descriptor <= '0;
            owner_config_valid <= 1'b0;
            owner_config_set <= 1'b0;
            owner_config_id <= '0;
            owner_config_queue <= '0;
            owner_config_threshold <= '0;
            owner_config_class <= '0;
            owner_read_set <= 1'b0;
            owner_read_id <= '0;
            owner_read_queue <= '0;
        end else begin
            owner_enqueue_valid <= decide_apply && state_q[apply_tcont] == OWNER_HELD;
            if (decide_apply) begin
                owner_enqueue_set <= owner_set_q[apply_tcont];
                owner_enqueue_id <= owner_id_q[apply_tcont];
                owner_enqueue_queue <= apply_queue[2:0];
                owner_enqueue_index <= apply_index;
                owner_enqueue_descriptor <= apply_descriptor;
            end

            owner_config_valid <= decide_config && config_write_q && !config_unmapped_q
                                  && state_q[config_tcont] == OWNER_HELD;
            if (decide_config) begin
                owner_config_set <= owner_set_q[config_tcont];
                owner_config_id <= owner_id_q[config_tcont];
                owner_config_queue <= config_queue_q[2:0];
                owner_config_threshold <= config_threshold_q;
                owner_config_class <= config_class_q;
            end

            if (decide_probe) begin
                owner_read_set <= owner_set_q[probe_tcont];
                owner_read_id <= owner_id_q[probe_tcont][$clog2(NUM_SLOTS)-1:0];
                owner_read_queue <= probe_queue[2:0];
            end else if (decide_config) begin
                owner_read_set <= owner_set_q[config_tcont];
                owner_read_id <= owner_id_q[config_tcont][$clog2(NUM_SLOTS)-1:0];
                owner_read_queue <= config_queue_q[2:0];
            end
        end
    end

    // collect read results two cycles after the decision
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_stage_q <= '0;
            for (int i = 0; i < 2; i++) begin
                read_from_table_q[i] <= 1'b0;
                read_from_set_q[i] <= 1'b0;
                read_for_register_q[i] <= 1'b0;
            end
            probe_busy_q <= 1'b0;
            probe_ahead_q <= 1'b0;
            probe_done <= 1'b0;
            probe_count <= '0;
            probe_threshold <= '0;
        end else begin
            read_stage_q <= {read_stage_q[0], 1'b0};
            if (decide_probe || (decide_config && !config_write_q && !config_unmapped_q)) begin
                read_stage_q[0] <= 1'b1;
                read_from_table_q[0] <= decide_probe ? state_q[probe_tcont] == OWNER_TABLE
                                                     : state_q[config_tcont] == OWNER_TABLE;
                read_from_set_q[0] <= decide_probe ? owner_set_q[probe_tcont] : owner_set_q[config_tcont];
                read_for_register_q[0] <= !decide_probe;
            end
            read_from_table_q[1] <= read_from_table_q[0];
            read_from_set_q[1] <= read_from_set_q[0];
            read_for_register_q[1] <= read_for_register_q[0];

            probe_busy_q <= decide_probe || (probe_busy_q && !probe_done);
            if (decide_probe) begin
                probe_ahead_q <= probe_ahead;
            end
            probe_done <= read_stage_q[1] && !read_for_register_q[1];
            if (read_stage_q[1]) begin
                if (read_from_table_q[1]) begin
                    probe_count <= capture_q[50:40] + {10'd0, probe_ahead_q};
                    probe_threshold <= capture_q[61:51];
                end else if (read_from_set_q[1]) begin
                    probe_count <= set_read_count + {10'd0, probe_ahead_q};
                    probe_threshold <= set_read_threshold;
                end else begin
                    probe_count <= slot_read_count + {10'd0, probe_ahead_q};
                    probe_threshold <= slot_read_threshold;
                end
            end
        end
    end

    // serve QUEUE_CONFIG
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            config_pending_q <= 1'b0;
            config_write_q <= 1'b0;
            config_queue_q <= '0;
            config_threshold_q <= '0;
            config_class_q <= '0;
            config_unmapped_q <= 1'b0;
            config_busy_q <= 1'b0;
            queue_table_reg_done <= 1'b0;
            queue_table_reg_read_data <= '0;
        end else begin
            queue_table_reg_done <= 1'b0;
            queue_table_reg_read_data <= '0;
            if (reg_bus_request && reg_bus_address[15:12] == 4'h2) begin
                config_pending_q <= 1'b1;
                config_write_q <= reg_bus_write;
                config_queue_q <= reg_bus_address[9:2];
                config_threshold_q <= reg_bus_write_data[10:0];
                config_class_q <= reg_bus_write_data[17:16];
                config_unmapped_q <= reg_bus_address[11:10] != 2'd0;
            end
            if (decide_config) begin
                config_pending_q <= 1'b0;
                config_busy_q <= !config_write_q && !config_unmapped_q;
                queue_table_reg_done <= config_unmapped_q
                                        || (config_write_q && state_q[config_tcont] == OWNER_HELD);
            end
            if (operation_q == OP_MODIFY && modify_stage_q && modify_config_q) begin
                queue_table_reg_done <= 1'b1;
            end
            if (read_stage_q[1] && read_for_register_q[1]) begin
                config_busy_q <= 1'b0;
                queue_table_reg_done <= 1'b1;
                if (read_from_table_q[1]) begin
                    queue_table_reg_read_data <= {14'd0, capture_q[63:62], 5'd0, capture_q[61:51]};
                end else if (read_from_set_q[1]) begin
                    queue_table_reg_read_data <= {14'd0, set_read_class, 5'd0, set_read_threshold};
                end else begin
                    queue_table_reg_read_data <= {14'd0, slot_read_class, 5'd0, slot_read_threshold};
                end
            end
        end
    end

endmodule
