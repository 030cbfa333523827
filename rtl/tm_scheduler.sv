// Scheduler and working sets

module tm_scheduler #(
    parameter int NUM_SLOTS = 8
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         core_mode_xgs,

    // allocation start
    input  logic         start_strobe,
    input  logic         alloc_fifo_valid,
    input  logic [3:0]   slot_allocations,
    output logic         count_alloc_error,
    output logic         allocation_idle,
    output logic         dbru_request_valid,
    output logic [4:0]   dbru_request_tcont,

    // decisions to the header builder
    input  logic         builder_ready,
    output logic         decision_valid,
    output logic [17:0]  decision_handle,
    output logic [13:0]  decision_offset,
    output logic [13:0]  decision_payload,
    output logic [2:0]   decision_pad,
    output logic [4:0]   decision_tcont,
    output logic [7:0]   decision_queue,
    output logic [15:0]  decision_port,
    output logic         decision_last_fragment,
    output logic         allocation_end,
    output logic         allocation_end_empty,
    output logic [4:0]   allocation_end_tcont,

    // drops at the pick
    output logic         pick_drop_valid,
    input  logic         pick_drop_ready,
    output logic [17:0]  pick_drop_handle,
    output logic         pick_stat_drop_valid,
    input  logic         pick_stat_drop_ready,
    output logic [7:0]   pick_stat_drop_queue,

    // statistics and occupancy
    output logic         tx_stat_valid,
    input  logic         tx_stat_ready,
    output logic [7:0]   tx_stat_queue,
    output logic [15:0]  tx_stat_packets,
    output logic [17:0]  tx_stat_bytes,
    output logic         occupancy_sub_valid,
    output logic [4:0]   occupancy_sub_tcont,
    output logic [13:0]  occupancy_sub_bytes,

    // copy from a slot
    output logic         standby_free,
    output logic         standby_set,
    input  logic         copy_valid,
    input  logic         copy_last,
    input  logic         copy_set,
    input  logic [23:0]  copy_allocation,
    input  logic [931:0] copy_records,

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
    input  logic [3:0]   owner_read_id,
    input  logic [2:0]   owner_read_queue,
    output logic [10:0]  set_read_count,
    output logic [10:0]  set_read_threshold,
    output logic [1:0]   set_read_class,
    output logic         set_link_valid,
    output logic [9:0]   set_link_tail,
    output logic [9:0]   set_link_next,

    // linked list
    output logic         free_valid,
    output logic [9:0]   free_index,
    input  logic         free_hold,
    output logic         set_refill_valid,
    output logic [9:0]   set_refill_index,
    output logic [4:0]   set_refill_tag,
    input  logic         refill_response_valid,
    input  logic         refill_response_set,
    input  logic [7:0]   refill_response_tag,
    input  logic [47:0]  refill_response_descriptor,
    input  logic [9:0]   refill_response_next,

    // end of allocation
    output logic         release_request_valid,
    output logic         release_request_set,
    output logic [4:0]   release_request_tcont,
    input  logic         release_grant,
    output logic         return_valid,
    output logic [2:0]   return_queue,
    output logic [232:0] return_record
);

    localparam int HELD_BITS = $clog2(NUM_SLOTS + 4);
    localparam logic [4:0] REFILL_LIMIT = 5'd14;

    typedef enum logic [2:0] {
        SET_FREE,
        SET_FILLING,
        SET_STANDBY,
        SET_ACTIVE,
        SET_ENDING,
        SET_WAITING,
        SET_RELEASING,
        SET_STATISTICS
    } set_state_t;

    // working sets, lists kept by physical position
    set_state_t  set_state_q [2];
    logic [4:0]  tcont_q [2];
    logic [17:0] grant_q [2];
    logic        dbru_q [2];
    logic [9:0]  head_q [2][8][2];
    logic [9:0]  tail_q [2][8][2];
    logic        valid_q [2][8][2];
    logic [47:0] descriptor_q [2][8][2];
    logic        next_valid_q [2][8][2];
    logic [9:0]  next_q [2][8][2];
    logic        refill_next_q [2][8][2];
    logic        first_q [2][8];
    logic [10:0] count_q [2][8];
    logic [10:0] threshold_q [2][8];
    logic [1:0]  class_q [2][8];
    logic [17:0] deficit_q [2][8];
    logic [13:0] offset_q [2][8];
    logic [16:0] quantum_q [2][8];
    logic [15:0] packets_q [2][8];
    logic [17:0] bytes_q [2][8];
    logic [4:0]  outstanding_q [2];
    logic [3:0]  step_q [2];

    // allocation control
    logic        active_valid_q;
    logic        active_q;
    logic [17:0] grant_left_q;
    logic [2:0]  pointer_q [4];
    logic        decided_q;
    logic [4:0]  pending_q;
    logic [4:0]  refills_q;
    logic        starting;
    logic        start_set;
    logic        source;
    logic [HELD_BITS-1:0] held;
    logic        strobe_refused;

    // registered flags of the active set
    logic        backlogged_q [8];
    logic        eligible_q [8];
    logic        waiting_q [8];
    logic [1:0]  flag_class_q [8];
    logic        drop_q [8];
    logic [14:0] frame_q [8];
    logic [13:0] payload_q [8];
    logic [2:0]  pad_q [8];
    logic        last_q [8];
    logic        more_q [8];
    logic        more_second_q [8];
    logic        stale_q [8];
    logic        second_eligible_q [8];
    logic        second_waiting_q [8];
    logic        second_drop_q [8];
    logic [14:0] second_frame_q [8];
    logic [13:0] second_payload_q [8];
    logic [2:0]  second_pad_q [8];
    logic        second_last_q [8];
    logic        second_drop_eligible_q [8];
    logic        cap_eligible_q [8];
    logic [14:0] cap_frame_q [8];
    logic [13:0] cap_payload_q [8];
    logic        cap_last_q [8];
    logic        round_second_eligible_q [8];
    logic        grant_small_q;

    // per-queue results of a commit, computed beside the pick
    logic        fits [8];
    logic        small_after [8];
    logic [17:0] grant_after [8];
    logic [17:0] deficit_after [8];
    logic [17:0] deficit_after_fragment [8];
    logic [13:0] offset_after_cap [8];
    logic [13:0] offset_after_fragment [8];
    logic [13:0] fragment_payload;
    logic [14:0] fragment_frame;

    // statistics one cycle after the commit
    logic        stat_valid_q;
    logic        stat_packet_q;
    logic [2:0]  stat_queue_q;
    logic [13:0] stat_payload_q;

    // refills issued and returned
    logic        refill_issue;
    logic [1:0]  refill_return;

    // flags computed this cycle
    logic        backlogged [8];
    logic        eligible [8];
    logic        waiting [8];
    logic        drop_head [8];
    logic [14:0] frame [8];
    logic [13:0] payload [8];
    logic [2:0]  pad [8];
    logic        last [8];
    logic        second_eligible [8];
    logic        second_waiting [8];
    logic        second_drop [8];
    logic [14:0] second_frame [8];
    logic [13:0] second_payload [8];
    logic [2:0]  second_pad [8];
    logic        second_last [8];
    logic        second_drop_eligible [8];
    logic        cap_eligible [8];
    logic [14:0] cap_frame [8];
    logic [13:0] cap_payload [8];
    logic        cap_last [8];
    logic        round_second_eligible [8];

    // pick
    logic [3:0]  class_backlogged;
    logic [1:0]  top_class;
    logic [7:0]  eligible_mask;
    logic        any_waiting;
    logic        any_backlogged;
    logic        pick_found;
    logic [2:0]  pick;
    logic        may_decide;
    logic        end_now;
    logic        do_round;
    logic        do_pick;
    logic        pick_drop;
    logic        pick_whole;
    logic        pick_cap;
    logic        pick_fragment;
    logic        dequeue;
    logic [13:0] sent_payload;
    logic        out_free;
    logic        drop_free;

    // output stage
    logic        out_valid_q;
    logic        end_q;
    logic        end_empty_q;

    // enqueue into a set
    logic        enqueue_here [2];
    logic [10:0] enqueue_count;
    logic        enqueue_first;
    logic        enqueue_list;

    // copy decode
    logic [232:0] copy_record [4];

    // frame bytes of r unsent bytes
    function automatic logic [14:0] frame_bytes(logic [13:0] remaining, logic xgs);
        logic [14:0] rounded;
        rounded = ({1'b0, remaining} + 15'd3) & ~15'd3;
        if (xgs) begin
            return 15'd8 + (rounded < 15'd8 ? 15'd8 : rounded);
        end
        return 15'd5 + (remaining > 14'd4095 ? 15'd4095 : {1'b0, remaining});
    endfunction

    function automatic logic [2:0] pad_bytes(logic [13:0] remaining, logic xgs);
        logic [14:0] rounded;
        rounded = ({1'b0, remaining} + 15'd3) & ~15'd3;
        if (!xgs) begin
            return 3'd0;
        end
        return 3'((rounded < 15'd8 ? 15'd8 : rounded) - {1'b0, remaining});
    endfunction

    // choose the set whose flags are computed
    assign start_set = set_state_q[0] == SET_STANDBY ? 1'b0 : 1'b1;
    assign starting = !active_valid_q && !end_q && (start_strobe || pending_q != 5'd0)
                      && (set_state_q[0] == SET_STANDBY || set_state_q[1] == SET_STANDBY);
    assign source = starting ? start_set : active_q;

    // compute the flags of every queue from the set registers
    always_comb begin
        for (int queue = 0; queue < 8; queue++) begin
            logic        first;
            logic [13:0] remaining;
            logic [13:0] second_remaining;
            logic [13:0] cap_remaining;
            logic [17:0] deficit;
            logic [18:0] round_deficit;
            first = first_q[source][queue];
            remaining = descriptor_q[source][queue][first][31:18] - offset_q[source][queue];
            second_remaining = descriptor_q[source][queue][!first][31:18];
            cap_remaining = remaining - 14'd4095;
            deficit = deficit_q[source][queue];
            round_deficit = {1'b0, deficit} + {2'd0, quantum_q[source][queue]};

            backlogged[queue] = count_q[source][queue] != 11'd0;
            drop_head[queue] = !core_mode_xgs && descriptor_q[source][queue][first][47:32] > 16'd4095;
            frame[queue] = frame_bytes(remaining, core_mode_xgs);
            payload[queue] = (!core_mode_xgs && remaining > 14'd4095) ? 14'd4095 : remaining;
            pad[queue] = pad_bytes(remaining, core_mode_xgs);
            last[queue] = core_mode_xgs || remaining <= 14'd4095;
            eligible[queue] = valid_q[source][queue][first] && (drop_head[queue] || {3'd0, frame[queue]} <= deficit);
            waiting[queue] = backlogged[queue] && !valid_q[source][queue][first];

            second_drop[queue] = !core_mode_xgs && descriptor_q[source][queue][!first][47:32] > 16'd4095;
            second_frame[queue] = frame_bytes(second_remaining, core_mode_xgs);
            second_payload[queue] = (!core_mode_xgs && second_remaining > 14'd4095) ? 14'd4095 : second_remaining;
            second_pad[queue] = pad_bytes(second_remaining, core_mode_xgs);
            second_last[queue] = core_mode_xgs || second_remaining <= 14'd4095;
            second_waiting[queue] = count_q[source][queue] >= 11'd2 && !valid_q[source][queue][!first];
            second_eligible[queue] = valid_q[source][queue][!first] && count_q[source][queue] >= 11'd2
                && (second_drop[queue]
                    || {4'd0, frame[queue]} + {4'd0, second_frame[queue]} <= {1'b0, deficit});
            second_drop_eligible[queue] = valid_q[source][queue][!first] && count_q[source][queue] >= 11'd2
                && (second_drop[queue] || {3'd0, second_frame[queue]} <= deficit);
            round_second_eligible[queue] = valid_q[source][queue][!first] && count_q[source][queue] >= 11'd2
                && (second_drop[queue]
                    || {4'd0, frame[queue]} + {4'd0, second_frame[queue]} <= round_deficit);

            cap_frame[queue] = frame_bytes(cap_remaining, 1'b0);
            cap_payload[queue] = cap_remaining > 14'd4095 ? 14'd4095 : cap_remaining;
            cap_last[queue] = cap_remaining <= 14'd4095;
            cap_eligible[queue] = {4'd0, cap_frame[queue]} + 19'd4100 <= {1'b0, deficit};
        end
    end

    // pick by strict priority and deficit round robin
    always_comb begin
        class_backlogged = '0;
        for (int queue = 0; queue < 8; queue++) begin
            if (backlogged_q[queue]) begin
                class_backlogged[flag_class_q[queue]] = 1'b1;
            end
        end
        any_backlogged = class_backlogged != 4'd0;
        top_class = class_backlogged[0] ? 2'd0 : class_backlogged[1] ? 2'd1 : class_backlogged[2] ? 2'd2 : 2'd3;

        eligible_mask = '0;
        any_waiting = 1'b0;
        for (int queue = 0; queue < 8; queue++) begin
            eligible_mask[queue] = eligible_q[queue] && flag_class_q[queue] == top_class;
            any_waiting = any_waiting || (waiting_q[queue] && flag_class_q[queue] == top_class);
        end

        pick_found = 1'b0;
        pick = '0;
        for (int step = 7; step >= 0; step--) begin
            if (eligible_mask[3'(pointer_q[top_class] + 3'(step))]) begin
                pick_found = 1'b1;
                pick = 3'(pointer_q[top_class] + 3'(step));
            end
        end
    end

    assign out_free = (!out_valid_q || builder_ready) && (!end_q || allocation_end);
    assign drop_free = !pick_drop_valid && !pick_stat_drop_valid;
    assign may_decide = active_valid_q && out_free && !free_hold && refills_q <= REFILL_LIMIT;
    assign end_now = active_valid_q && !end_q && (!any_backlogged || grant_small_q);
    assign do_pick = may_decide && !end_now && pick_found && (!drop_q[pick] || drop_free);
    assign do_round = may_decide && !end_now && !pick_found && !any_waiting;
    assign pick_drop = do_pick && drop_q[pick];
    assign pick_whole = do_pick && !drop_q[pick] && fits[pick] && last_q[pick];
    assign pick_cap = do_pick && !drop_q[pick] && fits[pick] && !last_q[pick];
    assign pick_fragment = do_pick && !drop_q[pick] && !fits[pick];
    assign dequeue = pick_drop || pick_whole;
    assign refill_issue = dequeue && count_q[active_q][pick] >= 11'd3;
    assign refill_return[0] = refill_response_valid && refill_response_set && !refill_response_tag[4];
    assign refill_return[1] = refill_response_valid && refill_response_set && refill_response_tag[4];
    assign sent_payload = pick_fragment ? fragment_payload : payload_q[pick];

    // register the flags, with the picked queue and a round taken from the precomputed cases
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int queue = 0; queue < 8; queue++) begin
                backlogged_q[queue] <= 1'b0;
                eligible_q[queue] <= 1'b0;
                waiting_q[queue] <= 1'b0;
                flag_class_q[queue] <= '0;
                drop_q[queue] <= 1'b0;
                frame_q[queue] <= '0;
                payload_q[queue] <= '0;
                pad_q[queue] <= '0;
                last_q[queue] <= 1'b0;
                more_q[queue] <= 1'b0;
                more_second_q[queue] <= 1'b0;
                stale_q[queue] <= 1'b0;
                second_eligible_q[queue] <= 1'b0;
                second_waiting_q[queue] <= 1'b0;
                second_drop_q[queue] <= 1'b0;
                second_frame_q[queue] <= '0;
                second_payload_q[queue] <= '0;
                second_pad_q[queue] <= '0;
                second_last_q[queue] <= 1'b0;
                second_drop_eligible_q[queue] <= 1'b0;
                cap_eligible_q[queue] <= 1'b0;
                cap_frame_q[queue] <= '0;
                cap_payload_q[queue] <= '0;
                cap_last_q[queue] <= 1'b0;
                round_second_eligible_q[queue] <= 1'b0;
            end
        end else begin
            for (int queue = 0; queue < 8; queue++) begin
                logic [14:0] next_frame;
                backlogged_q[queue] <= backlogged[queue];
                eligible_q[queue] <= eligible[queue];
                waiting_q[queue] <= waiting[queue];
                flag_class_q[queue] <= class_q[source][queue];
                drop_q[queue] <= drop_head[queue];
                frame_q[queue] <= frame[queue];
                payload_q[queue] <= payload[queue];
                pad_q[queue] <= pad[queue];
                last_q[queue] <= last[queue];
                more_q[queue] <= count_q[source][queue] >= 11'd2;
                more_second_q[queue] <= count_q[source][queue] >= 11'd3;
                stale_q[queue] <= 1'b0;
                second_eligible_q[queue] <= second_eligible[queue];
                second_waiting_q[queue] <= second_waiting[queue];
                second_drop_q[queue] <= second_drop[queue];
                second_frame_q[queue] <= second_frame[queue];
                second_payload_q[queue] <= second_payload[queue];
                second_pad_q[queue] <= second_pad[queue];
                second_last_q[queue] <= second_last[queue];
                second_drop_eligible_q[queue] <= second_drop_eligible[queue];
                cap_eligible_q[queue] <= cap_eligible[queue];
                cap_frame_q[queue] <= cap_frame[queue];
                cap_payload_q[queue] <= cap_payload[queue];
                cap_last_q[queue] <= cap_last[queue];
                round_second_eligible_q[queue] <= round_second_eligible[queue];
                next_frame = frame[queue];

                if (do_round && flag_class_q[queue] == top_class && backlogged_q[queue]) begin
                    eligible_q[queue] <= valid_q[active_q][queue][first_q[active_q][queue]];
                    second_eligible_q[queue] <= round_second_eligible_q[queue];
                    stale_q[queue] <= stale_q[queue];
                end

                // A queue committed last cycle has stale precomputed cases, so it waits one cycle instead.
                if (do_pick && pick == 3'(queue)) begin
                    stale_q[queue] <= 1'b1;
                    if (stale_q[queue]) begin
                        backlogged_q[queue] <= dequeue ? more_q[queue] : 1'b1;
                        eligible_q[queue] <= 1'b0;
                        waiting_q[queue] <= dequeue ? more_q[queue] : 1'b1;
                        more_q[queue] <= dequeue ? more_second_q[queue] : more_q[queue];
                    end else if (dequeue) begin
                        backlogged_q[queue] <= more_q[queue];
                        eligible_q[queue] <= pick_drop ? second_drop_eligible_q[queue] : second_eligible_q[queue];
                        waiting_q[queue] <= second_waiting_q[queue];
                        drop_q[queue] <= second_drop_q[queue];
                        next_frame = second_frame_q[queue];
                        payload_q[queue] <= second_payload_q[queue];
                        pad_q[queue] <= second_pad_q[queue];
                        last_q[queue] <= second_last_q[queue];
                        more_q[queue] <= more_second_q[queue];
                    end else if (pick_cap) begin
                        eligible_q[queue] <= cap_eligible_q[queue];
                        next_frame = cap_frame_q[queue];
                        payload_q[queue] <= cap_payload_q[queue];
                        pad_q[queue] <= '0;
                        last_q[queue] <= cap_last_q[queue];
                    end
                end
                frame_q[queue] <= next_frame;
            end
        end
    end

    // size a fragment that fills the grant
    always_comb begin
        if (core_mode_xgs) begin
            fragment_payload = 14'((grant_left_q - 18'd8) & ~18'd3);
            fragment_frame = {1'b0, fragment_payload} + 15'd8;
        end else begin
            fragment_payload = 14'(grant_left_q - 18'd5);
            fragment_frame = 15'(grant_left_q);
        end
    end

    // compute every queue's commit results beside the pick
    always_comb begin
        for (int queue = 0; queue < 8; queue++) begin
            fits[queue] = {3'd0, frame_q[queue]} <= grant_left_q;
            grant_after[queue] = grant_left_q - {3'd0, frame_q[queue]};
            small_after[queue] = core_mode_xgs ? grant_after[queue] < 18'd16 : grant_after[queue] < 18'd9;
            deficit_after[queue] = deficit_q[active_q][queue] - {3'd0, frame_q[queue]};
            deficit_after_fragment[queue] = deficit_q[active_q][queue] - {3'd0, fragment_frame};
            offset_after_cap[queue] = offset_q[active_q][queue] + 14'd4095;
            offset_after_fragment[queue] = offset_q[active_q][queue] + fragment_payload;
        end
    end

    // keep the grant test for the next cycle
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            grant_small_q <= 1'b1;
        end else if (starting) begin
            grant_small_q <= core_mode_xgs ? grant_q[start_set] < 18'd16 : grant_q[start_set] < 18'd9;
        end else if (pick_fragment) begin
            grant_small_q <= 1'b1;
        end else if (pick_whole || pick_cap) begin
            grant_small_q <= small_after[pick];
        end
    end

    // count strobes and allocations waiting to start
    // Only the allocation FIFO's valid is visible here, so a strobe is refused only while that FIFO is empty.
    assign held = HELD_BITS'(slot_allocations)
                  + HELD_BITS'(set_state_q[0] == SET_FILLING || set_state_q[0] == SET_STANDBY)
                  + HELD_BITS'(set_state_q[1] == SET_FILLING || set_state_q[1] == SET_STANDBY);
    assign strobe_refused = start_strobe && !alloc_fifo_valid && {{(5 - HELD_BITS){1'b0}}, held} <= pending_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_q <= '0;
            count_alloc_error <= 1'b0;
        end else begin
            count_alloc_error <= strobe_refused;
            pending_q <= pending_q + 5'(start_strobe && !strobe_refused) - 5'(starting);
        end
    end

    assign allocation_idle = !active_valid_q && pending_q == 5'd0 && !end_q && !out_valid_q && !start_strobe;

    // decode the copy records
    for (genvar record = 0; record < 4; record++) begin : gen_copy
        assign copy_record[record] = copy_records[record * 233 +: 233];
    end

    // decide an enqueue into a set from the count after this cycle's commit
    always_comb begin
        enqueue_here[0] = owner_enqueue_valid && owner_enqueue_set && !owner_enqueue_id[0];
        enqueue_here[1] = owner_enqueue_valid && owner_enqueue_set && owner_enqueue_id[0];
        enqueue_count = count_q[owner_enqueue_id[0]][owner_enqueue_queue];
        enqueue_first = first_q[owner_enqueue_id[0]][owner_enqueue_queue];
        if (dequeue && active_q == owner_enqueue_id[0] && pick == owner_enqueue_queue) begin
            enqueue_count = enqueue_count - 11'd1;
            enqueue_first = !enqueue_first;
        end
        enqueue_list = enqueue_first ^ enqueue_count[0];
    end

    // update the working sets
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int set = 0; set < 2; set++) begin
                set_state_q[set] <= SET_FREE;
                tcont_q[set] <= '0;
                grant_q[set] <= '0;
                dbru_q[set] <= 1'b0;
                outstanding_q[set] <= '0;
                step_q[set] <= '0;
                for (int queue = 0; queue < 8; queue++) begin
                    first_q[set][queue] <= 1'b0;
                    count_q[set][queue] <= '0;
                    threshold_q[set][queue] <= '0;
                    class_q[set][queue] <= '0;
                    deficit_q[set][queue] <= '0;
                    offset_q[set][queue] <= '0;
                    quantum_q[set][queue] <= '0;
                    packets_q[set][queue] <= '0;
                    bytes_q[set][queue] <= '0;
                    for (int list = 0; list < 2; list++) begin
                        head_q[set][queue][list] <= '0;
                        tail_q[set][queue][list] <= '0;
                        valid_q[set][queue][list] <= 1'b0;
                        descriptor_q[set][queue][list] <= '0;
                        next_valid_q[set][queue][list] <= 1'b0;
                        next_q[set][queue][list] <= '0;
                        refill_next_q[set][queue][list] <= 1'b0;
                    end
                end
            end
            active_valid_q <= 1'b0;
            active_q <= 1'b0;
            grant_left_q <= '0;
            for (int class_index = 0; class_index < 4; class_index++) begin
                pointer_q[class_index] <= '0;
            end
            decided_q <= 1'b0;
            refills_q <= '0;
            set_link_valid <= 1'b0;
            set_link_tail <= '0;
            set_link_next <= '0;
            free_valid <= 1'b0;
            free_index <= '0;
            set_refill_valid <= 1'b0;
            set_refill_index <= '0;
            set_refill_tag <= '0;
            dbru_request_valid <= 1'b0;
            dbru_request_tcont <= '0;
        end else begin
            set_link_valid <= 1'b0;
            free_valid <= 1'b0;
            set_refill_valid <= 1'b0;
            dbru_request_valid <= 1'b0;

            // fill the standby set from a slot
            if (copy_valid) begin
                set_state_q[copy_set] <= copy_last ? SET_STANDBY : SET_FILLING;
                if (!copy_last) begin
                    tcont_q[copy_set] <= copy_allocation[4:0];
                    grant_q[copy_set] <= copy_allocation[22:5];
                    dbru_q[copy_set] <= copy_allocation[23];
                end
                for (int record = 0; record < 4; record++) begin
                    logic [2:0] queue;
                    queue = {copy_last, 2'(record)};
                    first_q[copy_set][queue] <= 1'b0;
                    head_q[copy_set][queue][0] <= copy_record[record][9:0];
                    head_q[copy_set][queue][1] <= copy_record[record][19:10];
                    tail_q[copy_set][queue][0] <= copy_record[record][29:20];
                    tail_q[copy_set][queue][1] <= copy_record[record][39:30];
                    count_q[copy_set][queue] <= copy_record[record][50:40];
                    threshold_q[copy_set][queue] <= copy_record[record][61:51];
                    class_q[copy_set][queue] <= copy_record[record][63:62];
                    deficit_q[copy_set][queue] <= copy_record[record][81:64];
                    offset_q[copy_set][queue] <= copy_record[record][95:82];
                    quantum_q[copy_set][queue] <= copy_record[record][112:96];
                    valid_q[copy_set][queue][0] <= copy_record[record][113];
                    descriptor_q[copy_set][queue][0] <= copy_record[record][161:114];
                    next_valid_q[copy_set][queue][0] <= copy_record[record][162];
                    next_q[copy_set][queue][0] <= copy_record[record][172:163];
                    valid_q[copy_set][queue][1] <= copy_record[record][173];
                    descriptor_q[copy_set][queue][1] <= copy_record[record][221:174];
                    next_valid_q[copy_set][queue][1] <= copy_record[record][222];
                    next_q[copy_set][queue][1] <= copy_record[record][232:223];
                    packets_q[copy_set][queue] <= '0;
                    bytes_q[copy_set][queue] <= '0;
                end
            end

            // start the standby set
            if (starting) begin
                set_state_q[start_set] <= SET_ACTIVE;
                active_valid_q <= 1'b1;
                active_q <= start_set;
                grant_left_q <= grant_q[start_set];
                for (int class_index = 0; class_index < 4; class_index++) begin
                    pointer_q[class_index] <= '0;
                end
                decided_q <= 1'b0;
                dbru_request_valid <= dbru_q[start_set];
                dbru_request_tcont <= tcont_q[start_set];
            end

            // end the allocation
            if (end_now) begin
                active_valid_q <= 1'b0;
                set_state_q[active_q] <= SET_ENDING;
            end

            // add the quanta of a round
            if (do_round) begin
                for (int queue = 0; queue < 8; queue++) begin
                    if (flag_class_q[queue] == top_class && backlogged_q[queue]) begin
                        deficit_q[active_q][queue] <= deficit_q[active_q][queue] + {1'b0, quantum_q[active_q][queue]};
                    end
                end
            end

            // commit the pick
            if (do_pick) begin
                pointer_q[top_class] <= pick;
                decided_q <= decided_q || !pick_drop;
                if (pick_fragment) begin
                    grant_left_q <= grant_left_q - {3'd0, fragment_frame};
                    deficit_q[active_q][pick] <= deficit_after_fragment[pick];
                    offset_q[active_q][pick] <= offset_after_fragment[pick];
                end else if (pick_cap) begin
                    grant_left_q <= grant_after[pick];
                    deficit_q[active_q][pick] <= deficit_after[pick];
                    offset_q[active_q][pick] <= offset_after_cap[pick];
                end else if (pick_whole) begin
                    grant_left_q <= grant_after[pick];
                    deficit_q[active_q][pick] <= deficit_after[pick];
                end
                if (dequeue) begin
                    logic old_first;
                    old_first = first_q[active_q][pick];
                    count_q[active_q][pick] <= count_q[active_q][pick] - 11'd1;
                    first_q[active_q][pick] <= !old_first;
                    offset_q[active_q][pick] <= '0;
                    if (count_q[active_q][pick] == 11'd1) begin
                        deficit_q[active_q][pick] <= '0;
                    end
                    free_valid <= 1'b1;
                    free_index <= head_q[active_q][pick][old_first];
                    valid_q[active_q][pick][old_first] <= 1'b0;
                    next_valid_q[active_q][pick][old_first] <= 1'b0;
                    if (refill_issue) begin
                        head_q[active_q][pick][old_first] <= next_q[active_q][pick][old_first];
                        refill_next_q[active_q][pick][old_first] <= next_q[active_q][pick][old_first]
                                                                     != tail_q[active_q][pick][old_first];
                        set_refill_valid <= 1'b1;
                        set_refill_index <= next_q[active_q][pick][old_first];
                        set_refill_tag <= {active_q, pick, old_first};
                    end
                end
            end

            // add sent packets and bytes
            if (stat_valid_q) begin
                packets_q[active_q][stat_queue_q] <= packets_q[active_q][stat_queue_q] + 16'(stat_packet_q);
                bytes_q[active_q][stat_queue_q] <= bytes_q[active_q][stat_queue_q] + {4'd0, stat_payload_q};
            end

            // take refill responses
            if (refill_response_valid && refill_response_set) begin
                valid_q[refill_response_tag[4]][refill_response_tag[3:1]][refill_response_tag[0]] <= 1'b1;
                descriptor_q[refill_response_tag[4]][refill_response_tag[3:1]][refill_response_tag[0]]
                    <= refill_response_descriptor;
                if (refill_next_q[refill_response_tag[4]][refill_response_tag[3:1]][refill_response_tag[0]]) begin
                    next_valid_q[refill_response_tag[4]][refill_response_tag[3:1]][refill_response_tag[0]] <= 1'b1;
                    next_q[refill_response_tag[4]][refill_response_tag[3:1]][refill_response_tag[0]]
                        <= refill_response_next;
                end
            end
            for (int set = 0; set < 2; set++) begin
                outstanding_q[set] <= outstanding_q[set] + 5'(refill_issue && active_q == 1'(set))
                                      - 5'(refill_return[set]);
            end
            refills_q <= refills_q + 5'(refill_issue) - 5'(refill_return != 2'd0);

            // apply an enqueue
            for (int set = 0; set < 2; set++) begin
                if (enqueue_here[set]) begin
                    count_q[set][owner_enqueue_queue] <= enqueue_count + 11'd1;
                    tail_q[set][owner_enqueue_queue][enqueue_list] <= owner_enqueue_index;
                    if (enqueue_count < 11'd2) begin
                        head_q[set][owner_enqueue_queue][enqueue_list] <= owner_enqueue_index;
                        valid_q[set][owner_enqueue_queue][enqueue_list] <= 1'b1;
                        descriptor_q[set][owner_enqueue_queue][enqueue_list] <= owner_enqueue_descriptor;
                        next_valid_q[set][owner_enqueue_queue][enqueue_list] <= 1'b0;
                    end else begin
                        set_link_valid <= 1'b1;
                        set_link_tail <= tail_q[set][owner_enqueue_queue][enqueue_list];
                        if (enqueue_count <= 11'd3) begin
                            next_valid_q[set][owner_enqueue_queue][enqueue_list] <= 1'b1;
                            next_q[set][owner_enqueue_queue][enqueue_list] <= owner_enqueue_index;
                        end
                    end
                end
            end
            set_link_next <= owner_enqueue_index;

            // apply a threshold and class write
            if (owner_config_valid && owner_config_set) begin
                threshold_q[owner_config_id[0]][owner_config_queue] <= owner_config_threshold;
                class_q[owner_config_id[0]][owner_config_queue] <= owner_config_class;
            end

            // release an ended set once its refills are back
            for (int set = 0; set < 2; set++) begin
                case (set_state_q[set])
                    SET_ENDING: begin
                        if (outstanding_q[set] == 5'd0 && set_state_q[1 - set] != SET_WAITING
                            && set_state_q[1 - set] != SET_RELEASING) begin
                            set_state_q[set] <= SET_WAITING;
                        end
                    end
                    SET_WAITING: begin
                        if (release_grant) begin
                            set_state_q[set] <= SET_RELEASING;
                            step_q[set] <= '0;
                        end
                    end
                    SET_RELEASING: begin
                        if (step_q[set] != 4'd8) begin
                            step_q[set] <= step_q[set] + 4'd1;
                        end else if (set_state_q[1 - set] != SET_STATISTICS) begin
                            set_state_q[set] <= SET_STATISTICS;
                            step_q[set] <= '0;
                        end
                    end
                    SET_STATISTICS: begin
                        if (!tx_stat_valid || tx_stat_ready) begin
                            step_q[set] <= step_q[set] + 4'd1;
                            if (step_q[set] == 4'd8) begin
                                set_state_q[set] <= SET_FREE;
                            end
                        end
                    end
                    default: begin
                    end
                endcase
            end
        end
    end

    // stream a released set to the successor or the table
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            release_request_valid <= 1'b0;
            release_request_set <= 1'b0;
            release_request_tcont <= '0;
            return_valid <= 1'b0;
            return_queue <= '0;
            return_record <= '0;
        end else begin
            release_request_valid <= 1'b0;
            return_valid <= 1'b0;
            for (int set = 0; set < 2; set++) begin
                if (set_state_q[set] == SET_WAITING && !release_grant) begin
                    release_request_valid <= 1'b1;
                    release_request_set <= 1'(set);
                    release_request_tcont <= tcont_q[set];
                end
                if (set_state_q[set] == SET_RELEASING && step_q[set] != 4'd8) begin
                    logic [2:0] queue;
                    logic       first;
                    queue = step_q[set][2:0];
                    first = first_q[set][queue];
                    return_valid <= 1'b1;
                    return_queue <= queue;
                    return_record <= {next_q[set][queue][!first], next_valid_q[set][queue][!first],
                                      descriptor_q[set][queue][!first], valid_q[set][queue][!first],
                                      next_q[set][queue][first], next_valid_q[set][queue][first],
                                      descriptor_q[set][queue][first], valid_q[set][queue][first],
                                      quantum_q[set][queue], offset_q[set][queue], deficit_q[set][queue],
                                      class_q[set][queue], threshold_q[set][queue], count_q[set][queue],
                                      tail_q[set][queue][!first], tail_q[set][queue][first],
                                      head_q[set][queue][!first], head_q[set][queue][first]};
                end
            end
        end
    end

    // report transmitted counts after the release
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tx_stat_valid <= 1'b0;
            tx_stat_queue <= '0;
            tx_stat_packets <= '0;
            tx_stat_bytes <= '0;
        end else begin
            if (tx_stat_ready) begin
                tx_stat_valid <= 1'b0;
            end
            for (int set = 0; set < 2; set++) begin
                if (set_state_q[set] == SET_STATISTICS && (!tx_stat_valid || tx_stat_ready) && step_q[set] != 4'd8) begin
                    tx_stat_valid <= packets_q[set][step_q[set][2:0]] != 16'd0 || bytes_q[set][step_q[set][2:0]] != 18'd0;
                    tx_stat_queue <= {tcont_q[set], step_q[set][2:0]};
                    tx_stat_packets <= packets_q[set][step_q[set][2:0]];
                    tx_stat_bytes <= bytes_q[set][step_q[set][2:0]];
                end
            end
        end
    end

    // offer the standby set
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            standby_free <= 1'b0;
            standby_set <= 1'b0;
        end else begin
            standby_free <= 1'b0;
            if (set_state_q[0] == SET_FREE && set_state_q[1] != SET_FILLING && set_state_q[1] != SET_STANDBY
                && !copy_valid) begin
                standby_free <= 1'b1;
                standby_set <= 1'b0;
            end else if (set_state_q[1] == SET_FREE && set_state_q[0] != SET_FILLING
                         && set_state_q[0] != SET_STANDBY && !copy_valid) begin
                standby_free <= 1'b1;
                standby_set <= 1'b1;
            end
        end
    end

    // answer count and threshold reads
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            set_read_count <= '0;
            set_read_threshold <= '0;
            set_read_class <= '0;
        end else begin
            set_read_count <= count_q[owner_read_id[0]][owner_read_queue];
            set_read_threshold <= threshold_q[owner_read_id[0]][owner_read_queue];
            set_read_class <= class_q[owner_read_id[0]][owner_read_queue];
        end
    end

    // hold the decision until the builder takes it
    assign decision_valid = out_valid_q && builder_ready;
    assign allocation_end = end_q && (out_valid_q || end_empty_q ? builder_ready : 1'b1);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid_q <= 1'b0;
            decision_handle <= '0;
            decision_offset <= '0;
            decision_payload <= '0;
            decision_pad <= '0;
            decision_tcont <= '0;
            decision_queue <= '0;
            decision_port <= '0;
            decision_last_fragment <= 1'b0;
            end_q <= 1'b0;
            end_empty_q <= 1'b0;
            allocation_end_tcont <= '0;
        end else begin
            if (decision_valid) begin
                out_valid_q <= 1'b0;
            end
            if (allocation_end) begin
                end_q <= 1'b0;
            end
            if (do_pick && !pick_drop) begin
                logic first;
                first = first_q[active_q][pick];
                out_valid_q <= 1'b1;
                decision_handle <= descriptor_q[active_q][pick][first][17:0];
                decision_offset <= offset_q[active_q][pick];
                decision_payload <= sent_payload;
                decision_pad <= pick_whole ? pad_q[pick] : 3'd0;
                decision_tcont <= tcont_q[active_q];
                decision_queue <= {tcont_q[active_q], pick};
                decision_port <= descriptor_q[active_q][pick][first][47:32];
                decision_last_fragment <= pick_whole;
            end
            // An end that follows a pick drop comes too late to mark the last command, so it is sent as an empty one.
            if (end_now) begin
                end_q <= 1'b1;
                end_empty_q <= !out_valid_q || !decided_q;
                allocation_end_tcont <= tcont_q[active_q];
            end
        end
    end

    assign allocation_end_empty = end_empty_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stat_valid_q <= 1'b0;
            stat_packet_q <= 1'b0;
            stat_queue_q <= '0;
            stat_payload_q <= '0;
        end else begin
            stat_valid_q <= do_pick && !pick_drop;
            stat_packet_q <= pick_whole;
            stat_queue_q <= pick;
            stat_payload_q <= sent_payload;
        end
    end

    // report pick drops and sent bytes
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pick_drop_valid <= 1'b0;
            pick_drop_handle <= '0;
            pick_stat_drop_valid <= 1'b0;
            pick_stat_drop_queue <= '0;
            occupancy_sub_valid <= 1'b0;
            occupancy_sub_tcont <= '0;
            occupancy_sub_bytes <= '0;
        end else begin
            if (pick_drop_ready) begin
                pick_drop_valid <= 1'b0;
            end
            if (pick_stat_drop_ready) begin
                pick_stat_drop_valid <= 1'b0;
            end
            occupancy_sub_valid <= do_pick;
            occupancy_sub_tcont <= tcont_q[active_q];
            occupancy_sub_bytes <= pick_drop
                ? descriptor_q[active_q][pick][first_q[active_q][pick]][31:18] - offset_q[active_q][pick]
                : sent_payload;
            if (pick_drop) begin
                pick_drop_valid <= 1'b1;
                pick_drop_handle <= descriptor_q[active_q][pick][first_q[active_q][pick]][17:0];
                pick_stat_drop_valid <= 1'b1;
                pick_stat_drop_queue <= {tcont_q[active_q], pick};
            end
        end
    end

endmodule
