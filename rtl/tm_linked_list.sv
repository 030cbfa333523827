// Descriptor banks and free lists

module tm_linked_list (
    input  logic        clk,
    input  logic        rst_n,
    output logic        linked_list_init_done,
    output logic [10:0] free_descriptors,

    // allocation
    input  logic        pop_request,
    output logic        pop_done,
    output logic        pop_empty,
    output logic [9:0]  pop_index,

    // descriptor write
    input  logic        descriptor_write_valid,
    input  logic [9:0]  descriptor_write_index,
    input  logic [47:0] descriptor_write_data,

    // link writes from the three kinds of owner
    input  logic        table_link_valid,
    input  logic [9:0]  table_link_tail,
    input  logic [9:0]  table_link_next,
    input  logic        slot_link_valid,
    input  logic [9:0]  slot_link_tail,
    input  logic [9:0]  slot_link_next,
    input  logic        set_link_valid,
    input  logic [9:0]  set_link_tail,
    input  logic [9:0]  set_link_next,

    // frees of sent descriptors
    input  logic        free_valid,
    input  logic [9:0]  free_index,
    output logic        free_hold,

    // refill reads
    input  logic        set_refill_valid,
    input  logic [9:0]  set_refill_index,
    input  logic [4:0]  set_refill_tag,
    input  logic        slot_refill_valid,
    output logic        slot_refill_ready,
    input  logic [9:0]  slot_refill_index,
    input  logic [7:0]  slot_refill_tag,
    input  logic        slot_refill_urgent,
    output logic        refill_response_valid,
    output logic        refill_response_set,
    output logic [7:0]  refill_response_tag,
    output logic [47:0] refill_response_descriptor,
    output logic [9:0]  refill_response_next,

    // chase of the queue under service, one credit per entry
    input  logic [1:0]  chase_epoch,
    input  logic [1:0]  chase_credit,
    input  logic [1:0]  chase_credit_last,
    input  logic [1:0]  chase_credit_start,
    input  logic [19:0] chase_credit_index,
    output logic        chase_response_valid,
    output logic        chase_response_list,
    output logic [1:0]  chase_response_epoch,
    output logic [47:0] chase_response_descriptor,
    output logic [9:0]  chase_response_next
);

    localparam int FREE_DEPTH = 8;
    localparam int SET_DEPTH = 16;
    localparam int SLOT_DEPTH = 2;

    // initialization
    logic       init_done_q;
    logic [7:0] init_entry_q;

    // free lists
    // The counters hold the entries in use rather than the free ones, so that they reset to zero.
    logic [7:0]  free_head_q [4];
    logic [8:0]  used_count_q [4];
    logic [10:0] used_descriptors_q;
    logic [1:0]  pop_wait_q [4];
    logic [1:0]  round_robin_q;

    // request queues
    logic [9:0] free_queue_q [FREE_DEPTH];
    logic [2:0] free_read_q;
    logic [2:0] free_write_q;
    logic [3:0] free_level_q;
    logic [14:0] set_queue_q [SET_DEPTH];
    logic [3:0] set_read_q;
    logic [3:0] set_write_q;
    logic [4:0] set_level_q;
    logic [17:0] slot_queue_q [SLOT_DEPTH];
    logic       slot_read_q;
    logic       slot_write_q;
    logic [1:0] slot_level_q;
    logic       slot_waited_q;

    // port use this cycle
    logic       link_valid;
    logic [9:0] link_tail;
    logic [9:0] link_next;
    logic [3:0] next_busy;
    logic [3:0] descriptor_busy;
    logic       free_go;
    logic [9:0] free_entry;
    logic [1:0] free_bank;
    logic       pop_go;
    logic       pop_none;
    logic [1:0] pop_bank;
    logic       set_go;
    logic       slot_go;
    logic       slot_ahead;
    logic [1:0] slot_ahead_bank;
    logic       slot_first;
    logic [9:0] refill_index;
    logic [1:0] refill_bank;
    logic       set_available;
    logic [9:0] set_head_index;
    logic [9:0] slot_head_index;

    // bank ports
    logic        next_enable [4];
    logic        next_write [4];
    logic [7:0]  next_address [4];
    logic [15:0] next_write_data [4];
    logic [15:0] next_read_data [4];
    logic        descriptor_enable [4];
    logic        descriptor_write [4];
    logic [7:0]  descriptor_address [4];
    logic [47:0] descriptor_write_word [4];
    logic [47:0] descriptor_read_data [4];

    // read pipeline
    logic [9:0]  next_capture_q [4];
    logic [47:0] descriptor_capture_q [4];
    logic        refill_read_valid_q;
    logic        refill_read_set_q;
    logic [7:0]  refill_read_tag_q;
    logic [1:0]  refill_read_bank_q;
    logic        refill_stage_valid_q;
    logic        refill_stage_set_q;
    logic [7:0]  refill_stage_tag_q;
    logic [1:0]  refill_stage_bank_q;
    logic        pop_done_q;

    // chase, one state per list
    logic [1:0]  chase_epoch_q;
    logic [2:0]  chase_pending_q [2];
    logic        chase_last_q [2];
    logic        chase_known_q [2];
    logic [9:0]  chase_index_q [2];
    logic [1:0]  chase_wait_q [2];
    logic        chase_follow_q [2];
    logic [1:0]  chase_bank_q [2];
    logic        chase_turn_q;
    logic        chase_reset;
    logic [9:0]  chase_address [2];
    logic        chase_ready [2];
    logic        chase_follow [2];
    logic        chase_go;
    logic        chase_list;
    logic [9:0]  chase_index;
    logic [1:0]  chase_bank;
    logic        chase_read_valid_q;
    logic        chase_read_list_q;
    logic [1:0]  chase_read_epoch_q;
    logic [1:0]  chase_read_bank_q;
    logic        chase_stage_valid_q;
    logic        chase_stage_list_q;
    logic [1:0]  chase_stage_epoch_q;
    logic [1:0]  chase_stage_bank_q;

    // pick the link of this cycle
    always_comb begin
        link_valid = table_link_valid | slot_link_valid | set_link_valid;
        link_tail = table_link_tail;
        link_next = table_link_next;
        if (slot_link_valid) begin
            link_tail = slot_link_tail;
            link_next = slot_link_next;
        end
        if (set_link_valid) begin
            link_tail = set_link_tail;
            link_next = set_link_next;
        end
    end

    // arbitrate the bank ports
    assign free_entry = free_queue_q[free_read_q];
    assign free_bank = free_entry[9:8];
    assign set_available = set_level_q != 5'd0;
    assign set_head_index = set_queue_q[set_read_q][14:5];
    assign slot_head_index = slot_queue_q[slot_read_q][17:8];

    always_comb begin
        next_busy = '0;
        descriptor_busy = '0;
        if (link_valid) begin
            next_busy[link_tail[9:8]] = 1'b1;
        end
        if (descriptor_write_valid) begin
            descriptor_busy[descriptor_write_index[9:8]] = 1'b1;
        end

        // The chase comes after the writes and before frees, pops and refills. It reads only entries whose
        // link was served before its credit arrived, so it never needs to wait behind a lower port user.
        chase_go = 1'b0;
        chase_list = chase_turn_q;
        for (int step = 1; step >= 0; step--) begin
            logic list;
            list = 1'(chase_turn_q + 1'(step));
            if (chase_ready[list] && init_done_q && !next_busy[chase_address[list][9:8]]
                && !descriptor_busy[chase_address[list][9:8]]) begin
                chase_go = 1'b1;
                chase_list = list;
            end
        end
        chase_index = chase_address[chase_list];
        chase_bank = chase_index[9:8];
        if (chase_go) begin
            next_busy[chase_bank] = 1'b1;
            descriptor_busy[chase_bank] = 1'b1;
        end

        // An urgent prefetch passed over once goes ahead of frees, pops and set refills, but never of the chase.
        // A stream whose entries lie in one bank needs that bank for a chase read and a free per decision, so each
        // such turn costs the stream a cycle, and only the allocation that starts next may take it. The bank is
        // marked from registers alone to keep the late link inputs off the free and pop paths.
        slot_ahead = init_done_q && slot_waited_q && slot_level_q != 2'd0 && slot_refill_urgent;
        slot_ahead_bank = slot_head_index[9:8];
        slot_first = slot_ahead && !next_busy[slot_ahead_bank] && !descriptor_busy[slot_ahead_bank];
        if (slot_ahead) begin
            next_busy[slot_ahead_bank] = 1'b1;
            descriptor_busy[slot_ahead_bank] = 1'b1;
        end

        free_go = init_done_q && free_level_q != 4'd0 && !next_busy[free_bank] && pop_wait_q[free_bank] == 2'd0;
        if (free_go) begin
            next_busy[free_bank] = 1'b1;
        end

        pop_none = used_count_q[0] == 9'd256 && used_count_q[1] == 9'd256 && used_count_q[2] == 9'd256
                   && used_count_q[3] == 9'd256;
        pop_go = 1'b0;
        pop_bank = round_robin_q;
        if (pop_request && !pop_done_q && !pop_none && init_done_q) begin
            for (int step = 3; step >= 0; step--) begin
                if (used_count_q[2'(round_robin_q + 2'(step))] != 9'd256
                    && pop_wait_q[2'(round_robin_q + 2'(step))] == 2'd0
                    && !next_busy[2'(round_robin_q + 2'(step))]) begin
                    pop_go = 1'b1;
                    pop_bank = 2'(round_robin_q + 2'(step));
                end
            end
        end
        if (pop_go) begin
            next_busy[pop_bank] = 1'b1;
        end

        set_go = !slot_ahead && set_available && !next_busy[set_head_index[9:8]]
                 && !descriptor_busy[set_head_index[9:8]];
        slot_go = slot_first || (!slot_ahead && !set_go && slot_level_q != 2'd0 && !next_busy[slot_head_index[9:8]]
                                 && !descriptor_busy[slot_head_index[9:8]]);
        refill_index = set_go ? set_head_index : slot_head_index;
        refill_bank = refill_index[9:8];
    end

    // drive the bank ports
    always_comb begin
        for (int bank = 0; bank < 4; bank++) begin
            next_enable[bank] = 1'b0;
            next_write[bank] = 1'b0;
            next_address[bank] = free_head_q[bank];
            next_write_data[bank] = '0;
            descriptor_enable[bank] = 1'b0;
            descriptor_write[bank] = 1'b0;
            descriptor_address[bank] = descriptor_write_index[7:0];
            descriptor_write_word[bank] = descriptor_write_data;

            if (!init_done_q) begin
                next_enable[bank] = 1'b1;
                next_write[bank] = 1'b1;
                next_address[bank] = init_entry_q;
                next_write_data[bank] = {8'd0, init_entry_q + 8'd1};
                descriptor_enable[bank] = 1'b1;
                descriptor_write[bank] = 1'b1;
                descriptor_address[bank] = init_entry_q;
                descriptor_write_word[bank] = '0;
            end else if (link_valid && link_tail[9:8] == 2'(bank)) begin
                next_enable[bank] = 1'b1;
                next_write[bank] = 1'b1;
                next_address[bank] = link_tail[7:0];
                next_write_data[bank] = {6'd0, link_next};
            end else if (chase_go && chase_bank == 2'(bank)) begin
                next_enable[bank] = 1'b1;
                next_address[bank] = chase_index[7:0];
            end else if (free_go && free_bank == 2'(bank)) begin
                next_enable[bank] = 1'b1;
                next_write[bank] = 1'b1;
                next_address[bank] = free_entry[7:0];
                next_write_data[bank] = {6'd0, 2'(bank), free_head_q[bank]};
            end else if (pop_go && pop_bank == 2'(bank)) begin
                next_enable[bank] = 1'b1;
            end else if ((set_go || slot_go) && refill_bank == 2'(bank)) begin
                next_enable[bank] = 1'b1;
                next_address[bank] = refill_index[7:0];
            end

            if (init_done_q) begin
                if (descriptor_write_valid && descriptor_write_index[9:8] == 2'(bank)) begin
                    descriptor_enable[bank] = 1'b1;
                    descriptor_write[bank] = 1'b1;
                end else if (chase_go && chase_bank == 2'(bank)) begin
                    descriptor_enable[bank] = 1'b1;
                    descriptor_address[bank] = chase_index[7:0];
                end else if ((set_go || slot_go) && refill_bank == 2'(bank)) begin
                    descriptor_enable[bank] = 1'b1;
                    descriptor_address[bank] = refill_index[7:0];
                end
            end
        end
    end

    // instantiate the banks
    for (genvar bank = 0; bank < 4; bank++) begin : gen_bank
        tm_sram_1p_256x48 u_descriptor_ram (
            .clk       (clk),
            .enable    (descriptor_enable[bank]),
            .write     (descriptor_write[bank]),
            .address   (descriptor_address[bank]),
            .write_data(descriptor_write_word[bank]),
            .read_data (descriptor_read_data[bank])
        );

        tm_sram_1p_256x16 u_next_ram (
            .clk       (clk),
            .enable    (next_enable[bank]),
            .write     (next_write[bank]),
            .address   (next_address[bank]),
            .write_data(next_write_data[bank]),
            .read_data (next_read_data[bank])
        );

        // capture the macro outputs
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                next_capture_q[bank] <= '0;
                descriptor_capture_q[bank] <= '0;
            end else begin
                next_capture_q[bank] <= next_read_data[bank][9:0];
                descriptor_capture_q[bank] <= descriptor_read_data[bank];
            end
        end
    end

    // clear the banks and thread the free lists
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            init_done_q <= 1'b0;
            init_entry_q <= '0;
        end else if (!init_done_q) begin
            init_entry_q <= init_entry_q + 8'd1;
            if (init_entry_q == 8'd255) begin
                init_done_q <= 1'b1;
            end
        end
    end

    assign linked_list_init_done = init_done_q;

    // Register a popped bank's new free head from the capture register, two cycles after the read.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int bank = 0; bank < 4; bank++) begin
                free_head_q[bank] <= '0;
                used_count_q[bank] <= '0;
                pop_wait_q[bank] <= '0;
            end
            round_robin_q <= '0;
            pop_done_q <= 1'b0;
            pop_empty <= 1'b0;
            pop_index <= '0;
            used_descriptors_q <= '0;
        end else begin
            for (int bank = 0; bank < 4; bank++) begin
                if (pop_wait_q[bank] == 2'd1) begin
                    free_head_q[bank] <= next_capture_q[bank][7:0];
                end
                if (pop_wait_q[bank] != 2'd0) begin
                    pop_wait_q[bank] <= pop_wait_q[bank] - 2'd1;
                end
            end
            if (free_go) begin
                free_head_q[free_bank] <= free_entry[7:0];
            end
            if (pop_go) begin
                pop_wait_q[pop_bank] <= 2'd2;
                round_robin_q <= pop_bank + 2'd1;
            end
            for (int bank = 0; bank < 4; bank++) begin
                used_count_q[bank] <= used_count_q[bank] + 9'(pop_go && pop_bank == 2'(bank))
                                      - 9'(free_go && free_bank == 2'(bank));
            end
            used_descriptors_q <= used_descriptors_q + 11'(pop_go) - 11'(free_go);

            // Drop only when no free is waiting or arriving. A sent descriptor reaches its free list a few
            // cycles after the decision, so an earlier drop would refuse a descriptor already sent.
            pop_done_q <= pop_go || (pop_request && !pop_done_q && pop_none && init_done_q
                                     && free_level_q == 4'd0 && !free_valid);
            pop_empty <= !pop_go;
            if (pop_go) begin
                pop_index <= {pop_bank, free_head_q[pop_bank]};
            end
        end
    end

    assign pop_done = pop_done_q;
    assign free_descriptors = 11'd1024 - used_descriptors_q;

    // queue frees
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < FREE_DEPTH; i++) begin
                free_queue_q[i] <= '0;
            end
            free_read_q <= '0;
            free_write_q <= '0;
            free_level_q <= '0;
            free_hold <= 1'b0;
        end else begin
            if (free_valid) begin
                free_queue_q[free_write_q] <= free_index;
                free_write_q <= free_write_q + 3'd1;
            end
            if (free_go) begin
                free_read_q <= free_read_q + 3'd1;
            end
            free_level_q <= free_level_q + 4'(free_valid) - 4'(free_go);
            free_hold <= free_level_q + 4'(free_valid) - 4'(free_go) >= 4'd5;
        end
    end

    // queue refill requests
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < SET_DEPTH; i++) begin
                set_queue_q[i] <= '0;
            end
            set_read_q <= '0;
            set_write_q <= '0;
            set_level_q <= '0;
            for (int i = 0; i < SLOT_DEPTH; i++) begin
                slot_queue_q[i] <= '0;
            end
            slot_read_q <= '0;
            slot_write_q <= '0;
            slot_level_q <= '0;
            slot_waited_q <= 1'b0;
            slot_refill_ready <= 1'b0;
        end else begin
            if (set_refill_valid) begin
                set_queue_q[set_write_q] <= {set_refill_index, set_refill_tag};
                set_write_q <= set_write_q + 4'd1;
            end
            if (set_go) begin
                set_read_q <= set_read_q + 4'd1;
            end
            set_level_q <= set_level_q + 5'(set_refill_valid) - 5'(set_go);

            if (slot_refill_valid && slot_refill_ready) begin
                slot_queue_q[slot_write_q] <= {slot_refill_index, slot_refill_tag};
                slot_write_q <= !slot_write_q;
            end
            if (slot_go) begin
                slot_read_q <= !slot_read_q;
            end
            slot_level_q <= slot_level_q + 2'(slot_refill_valid && slot_refill_ready) - 2'(slot_go);
            slot_waited_q <= slot_level_q != 2'd0 && !slot_go;
            slot_refill_ready <= init_done_q
                                 && slot_level_q + 2'(slot_refill_valid && slot_refill_ready) - 2'(slot_go) < 2'd2;
        end
    end

    // find each list's next read
    // Two cycles after a read its next pointer is in the capture register, and the following read takes it
    // from there. A credit that arrives in the same cycle counts, unless it names a new start.
    assign chase_reset = chase_epoch != chase_epoch_q;

    always_comb begin
        for (int list = 0; list < 2; list++) begin
            logic [3:0] pending;
            logic       last;
            pending = {1'b0, chase_pending_q[list]} + 4'(chase_credit[list] && !chase_credit_start[list]);
            last = chase_credit[list] ? chase_credit_last[list] : chase_last_q[list];
            chase_address[list] = chase_wait_q[list] == 2'd1 ? next_capture_q[chase_bank_q[list]] : chase_index_q[list];
            chase_ready[list] = !chase_reset && pending != 4'd0
                                && ((chase_wait_q[list] == 2'd0 && chase_known_q[list])
                                    || (chase_wait_q[list] == 2'd1 && chase_follow_q[list]));
            chase_follow[list] = !(pending == 4'd1 && last);
        end
    end

    // track credits, positions and capture waits
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            chase_epoch_q <= '0;
            chase_turn_q <= 1'b0;
            for (int list = 0; list < 2; list++) begin
                chase_pending_q[list] <= '0;
                chase_last_q[list] <= 1'b0;
                chase_known_q[list] <= 1'b0;
                chase_index_q[list] <= '0;
                chase_wait_q[list] <= '0;
                chase_follow_q[list] <= 1'b0;
                chase_bank_q[list] <= '0;
            end
        end else begin
            chase_epoch_q <= chase_epoch;
            if (chase_go) begin
                chase_turn_q <= !chase_list;
            end
            for (int list = 0; list < 2; list++) begin
                logic taken;
                taken = chase_go && chase_list == 1'(list);
                if (chase_reset) begin
                    chase_pending_q[list] <= 3'(chase_credit[list]);
                    chase_last_q[list] <= chase_credit_last[list];
                    chase_known_q[list] <= chase_credit[list] && chase_credit_start[list];
                    chase_index_q[list] <= chase_credit_index[list * 10 +: 10];
                    chase_wait_q[list] <= '0;
                    chase_follow_q[list] <= 1'b0;
                end else begin
                    chase_pending_q[list] <= chase_pending_q[list] + 3'(chase_credit[list]) - 3'(taken);
                    if (chase_credit[list]) begin
                        chase_last_q[list] <= chase_credit_last[list];
                    end
                    if (taken) begin
                        chase_wait_q[list] <= 2'd2;
                        chase_follow_q[list] <= chase_follow[list];
                        chase_bank_q[list] <= chase_index[9:8];
                        chase_known_q[list] <= 1'b0;
                    end else if (chase_wait_q[list] != 2'd0) begin
                        chase_wait_q[list] <= chase_wait_q[list] - 2'd1;
                        if (chase_wait_q[list] == 2'd1) begin
                            chase_known_q[list] <= chase_follow_q[list];
                            chase_index_q[list] <= next_capture_q[chase_bank_q[list]];
                        end
                    end
                    if (chase_credit[list] && chase_credit_start[list]) begin
                        chase_known_q[list] <= 1'b1;
                        chase_index_q[list] <= chase_credit_index[list * 10 +: 10];
                    end
                end
            end
        end
    end

    // return chase reads from the capture registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            chase_read_valid_q <= 1'b0;
            chase_read_list_q <= 1'b0;
            chase_read_epoch_q <= '0;
            chase_read_bank_q <= '0;
            chase_stage_valid_q <= 1'b0;
            chase_stage_list_q <= 1'b0;
            chase_stage_epoch_q <= '0;
            chase_stage_bank_q <= '0;
            chase_response_valid <= 1'b0;
            chase_response_list <= 1'b0;
            chase_response_epoch <= '0;
            chase_response_descriptor <= '0;
            chase_response_next <= '0;
        end else begin
            chase_read_valid_q <= chase_go;
            chase_read_list_q <= chase_list;
            chase_read_epoch_q <= chase_epoch;
            chase_read_bank_q <= chase_bank;

            chase_stage_valid_q <= chase_read_valid_q;
            chase_stage_list_q <= chase_read_list_q;
            chase_stage_epoch_q <= chase_read_epoch_q;
            chase_stage_bank_q <= chase_read_bank_q;

            chase_response_valid <= chase_stage_valid_q;
            chase_response_list <= chase_stage_list_q;
            chase_response_epoch <= chase_stage_epoch_q;
            chase_response_descriptor <= descriptor_capture_q[chase_stage_bank_q];
            chase_response_next <= next_capture_q[chase_stage_bank_q];
        end
    end

    // return refill reads from the capture registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            refill_read_valid_q <= 1'b0;
            refill_read_set_q <= 1'b0;
            refill_read_tag_q <= '0;
            refill_read_bank_q <= '0;
            refill_stage_valid_q <= 1'b0;
            refill_stage_set_q <= 1'b0;
            refill_stage_tag_q <= '0;
            refill_stage_bank_q <= '0;
            refill_response_valid <= 1'b0;
            refill_response_set <= 1'b0;
            refill_response_tag <= '0;
            refill_response_descriptor <= '0;
            refill_response_next <= '0;
        end else begin
            refill_read_valid_q <= set_go || slot_go;
            refill_read_set_q <= set_go;
            refill_read_bank_q <= refill_bank;
            if (set_go) begin
                refill_read_tag_q <= {3'd0, set_queue_q[set_read_q][4:0]};
            end else begin
                refill_read_tag_q <= slot_queue_q[slot_read_q][7:0];
            end

            refill_stage_valid_q <= refill_read_valid_q;
            refill_stage_set_q <= refill_read_set_q;
            refill_stage_tag_q <= refill_read_tag_q;
            refill_stage_bank_q <= refill_read_bank_q;

            refill_response_valid <= refill_stage_valid_q;
            refill_response_set <= refill_stage_set_q;
            refill_response_tag <= refill_stage_tag_q;
            refill_response_descriptor <= descriptor_capture_q[refill_stage_bank_q];
            refill_response_next <= next_capture_q[refill_stage_bank_q];
        end
    end

endmodule
