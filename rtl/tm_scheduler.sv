// Scheduler and working sets

module tm_scheduler #(
    parameter int NUM_SLOTS = 8
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         core_mode_xgs,

    // allocation start
    input  logic         start_strobe,
    input  logic         alloc_valid,
    input  logic         alloc_ready,
    output logic         count_alloc_error,
    output logic         allocation_idle,
    output logic         dbru_request_valid,
    output logic [4:0]   dbru_request_tcont,
    output logic         start_taken,
    input  logic         start_dbru,
    input  logic [4:0]   start_tcont,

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
    input  logic [22:0]  copy_allocation,
    input  logic [923:0] copy_records,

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
    output logic [1:0]   chase_epoch,
    output logic [1:0]   chase_credit,
    output logic [1:0]   chase_credit_last,
    output logic [1:0]   chase_credit_start,
    output logic [19:0]  chase_credit_index,
    input  logic         chase_response_valid,
    input  logic         chase_response_list,
    input  logic [1:0]   chase_response_epoch,
    input  logic [47:0]  chase_response_descriptor,
    input  logic [9:0]   chase_response_next,

    // end of allocation
    output logic         release_request_valid,
    output logic         release_request_set,
    output logic [4:0]   release_request_tcont,
    input  logic         release_grant,
    output logic         return_valid,
    output logic [2:0]   return_queue,
    output logic [213:0] return_record
);

    localparam logic [4:0] REFILL_LIMIT = 5'd14;
    localparam int STREAM_DEPTH = 4;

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
    logic [9:0]  head_q [2][8][2];
    logic [9:0]  tail_q [2][8][2];
    logic        valid_q [2][8][2];
    logic [47:0] descriptor_q [2][8][2];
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
    logic [7:0]  pointer_q [4];
    logic [7:0]  after_pointer [4];
    logic        decided_q;
    logic [4:0]  pending_q;
    logic [4:0]  refills_q;
    logic        starting;
    logic        start_set;
    logic        flag_set_next;
    logic        flag_set_q [8];
    logic        accepted_q;
    logic [4:0]  unstarted_q;
    logic        strobe_refused;
    logic        reported_q;
    logic        release_next [2];

    // registered flags of the active set
    logic        backlogged_q [8];
    logic        eligible_q [8];
    logic        waiting_q [8];
    logic [3:0]  class_hot_q [8];
    logic        drop_q [8];
    logic [14:0] frame_q [8];
    logic [13:0] payload_q [8];
    logic [2:0]  pad_q [8];
    logic        last_q [8];
    logic        more_q [8];
    logic        touched_q [8];
    logic        cases_ok_q [8];
    logic        enqueued_q [8];

    // registered cases of a commit
    logic        more_second_q [8];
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
    logic        grant_small_q;

    // per-queue results of a commit, computed beside the pick
    logic        fits [8];
    logic        small_after [8];
    logic [17:0] grant_after [8];
    logic [13:0] fragment_payload;
    logic [14:0] fragment_frame;

    // flags computed this cycle
    logic        backlogged [8];
    logic        eligible [8];
    logic        waiting [8];
    logic        drop_head [8];
    logic [14:0] frame [8];
    logic [13:0] payload [8];
    logic [2:0]  pad [8];
    logic        last [8];
    logic        more [8];
    logic        more_second [8];
    logic [1:0]  queue_class [8];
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

    // pick
    logic [3:0]  class_backlogged;
    logic [3:0]  top_hot;
    logic [7:0]  in_top;
    logic [7:0]  eligible_mask;
    logic [7:0]  waiting_mask;
    logic [7:0]  stop_mask;
    logic [7:0]  upper_mask;
    logic [7:0]  upper_pick;
    logic [7:0]  lower_pick;
    logic [7:0]  pick_hot;
    logic [7:0]  top_after_pointer;
    logic [7:0]  round_hit;
    logic [7:0]  commit;
    logic        any_waiting;
    logic        any_backlogged;
    logic        pick_found;
    logic        may_decide;
    logic        end_now;
    logic        do_round;
    logic        do_pick;
    logic        picked_drop;
    logic        picked_fits;
    logic        picked_last;
    logic        pick_fragment;
    logic [13:0] picked_payload;
    logic [14:0] picked_frame;
    logic [2:0]  picked_pad;
    logic [17:0] picked_grant_after;
    logic        picked_small_after;
    logic        out_free;
    logic        drop_free;
    logic        refill_room;

    // decision applied in the cycle after the pick
    logic        apply_valid_q;
    logic        apply_set_q;
    logic [2:0]  apply_queue_q;
    logic        apply_drop_q;
    logic        apply_whole_q;
    logic        apply_cap_q;
    logic        apply_fragment_q;
    logic [13:0] apply_payload_q;
    logic [14:0] apply_frame_q;
    logic [2:0]  apply_pad_q;
    logic        apply_round_q;
    logic [7:0]  apply_round_hit_q;
    logic        apply_dequeue;
    logic        apply_out;
    logic        refill_issue;
    logic [1:0]  refill_return;

    // decision output and its skid entry
    logic        out_valid_q;
    logic        skid_valid_q;
    logic [17:0] skid_handle_q;
    logic [13:0] skid_offset_q;
    logic [13:0] skid_payload_q;
    logic [2:0]  skid_pad_q;
    logic [4:0]  skid_tcont_q;
    logic [7:0]  skid_queue_q;
    logic [15:0] skid_port_q;
    logic        skid_last_fragment_q;
    logic        end_q;
    logic        end_empty_q;
    logic [17:0] apply_handle;
    logic [15:0] apply_port;
    logic [13:0] apply_remaining;

    // enqueue into a set
    logic        enqueue_here [2];
    logic [10:0] enqueue_count;
    logic        enqueue_first;
    logic        enqueue_list;

    // copy decode
    logic [230:0] copy_record [4];

    // stream of the queue under service, by physical list
    logic        stream_on_q;
    logic        stream_set_q;
    logic [2:0]  stream_queue_q;
    logic [1:0]  stream_epoch_q;
    logic        stream_filled_q [2][STREAM_DEPTH];
    logic        stream_read_next_q [2][STREAM_DEPTH];
    logic [47:0] stream_descriptor_q [2][STREAM_DEPTH];
    logic [9:0]  stream_next_q [2][STREAM_DEPTH];
    logic [1:0]  stream_read_q [2];
    logic [1:0]  stream_write_q [2];
    logic [1:0]  stream_fill_q [2];
    logic [2:0]  stream_level_q [2];
    logic        head_pending_q [2];
    logic        chase_known_q [2];
    logic        back_tail_q [2];
    logic        flags_set_q;

    // stream control
    logic        stream_here;
    logic        stream_take;
    logic        move_now;
    logic        move_valid;
    logic        move_list;
    logic        late_move [2];
    logic        front_filled [2];
    logic [47:0] front_descriptor [2];
    logic [9:0]  front_next [2];
    logic        chase_take;
    logic        link_here [2];
    logic        credit [2];
    logic        credit_last [2];
    logic        credit_start [2];
    logic [9:0]  credit_index [2];
    logic [7:0]  guess_hot;
    logic [2:0]  guess_queue;
    logic [2:0]  picked_queue;
    logic        target_valid;
    logic        target_set;
    logic [2:0]  target_queue;
    logic        stream_switch;
    logic [7:0]  stream_view;

    // the stream queue after the decision being applied
    logic        view_dequeue;
    logic        view_other;
    logic [17:0] view_deficit;
    logic        front_valid;
    logic        front_drop;
    logic [14:0] front_frame;
    logic [13:0] front_payload;
    logic [2:0]  front_pad;
    logic        front_last;
    logic        front_drop_eligible;
    logic        second_valid [8];
    logic        more_third [8];
    logic        enqueue_now [8];
    logic        dequeue_eligible [8];
    logic        dequeue_second_eligible [8];

    // flags and cases that the stream queue registers
    logic        use_backlogged [8];
    logic        use_eligible [8];
    logic        use_waiting [8];
    logic        use_drop [8];
    logic [14:0] use_frame [8];
    logic [13:0] use_payload [8];
    logic [2:0]  use_pad [8];
    logic        use_last [8];
    logic        use_more [8];
    logic        use_more_second [8];
    logic        use_second_eligible [8];
    logic        use_second_drop_eligible [8];
    logic        use_second_waiting [8];
    logic        use_second_drop [8];
    logic [14:0] use_second_frame [8];
    logic [13:0] use_second_payload [8];
    logic [2:0]  use_second_pad [8];
    logic        use_second_last [8];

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

    function automatic logic [2:0] queue_number(logic [7:0] hot);
        return {hot[4] || hot[5] || hot[6] || hot[7], hot[2] || hot[3] || hot[6] || hot[7],
                hot[1] || hot[3] || hot[5] || hot[7]};
    endfunction

    // choose the set whose flags are computed one cycle ahead
    // The set is registered, and copied per queue, so that its select is not on the flag path.
    assign start_set = set_state_q[0] == SET_STANDBY ? 1'b0 : 1'b1;
    assign starting = !active_valid_q && !end_q && (start_strobe || pending_q != 5'd0)
                      && (set_state_q[0] == SET_STANDBY || set_state_q[1] == SET_STANDBY);
    assign flag_set_next = active_valid_q ? active_q
                         : starting ? start_set
                         : (copy_valid && copy_last) ? copy_set : start_set;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int queue = 0; queue < 8; queue++) begin
                flag_set_q[queue] <= 1'b0;
            end
        end else begin
            for (int queue = 0; queue < 8; queue++) begin
                flag_set_q[queue] <= flag_set_next;
            end
        end
    end

    // see the stream queue as it will be after the decision now applied
    // After a dequeue its head is the second head and the one behind comes from the stream's front, so a queue
    // picked in consecutive cycles never waits for its set registers. A fragment or a 4,095-byte part in flight
    // makes the queue wait instead, until the set registers hold the new offset.
    always_comb begin
        logic        set;
        logic [2:0]  queue;
        logic        pending;
        logic        first;
        logic [17:0] change;
        logic [13:0] remaining;
        set = stream_set_q;
        queue = stream_queue_q;
        pending = apply_valid_q && stream_here;
        first = first_q[set][queue];
        view_dequeue = pending && (apply_drop_q || apply_whole_q);
        view_other = pending && !apply_drop_q && !apply_whole_q;
        // A decision and a round are never applied together, so one adder takes either.
        change = '0;
        if (pending && !apply_drop_q) begin
            change = -{3'd0, apply_frame_q};
        end else if (apply_round_q && apply_set_q == set && apply_round_hit_q[queue]) begin
            change = {1'b0, quantum_q[set][queue]};
        end
        view_deficit = deficit_q[set][queue] + change;
        if (view_dequeue && count_q[set][queue] == 11'd1) begin
            view_deficit = '0;
        end

        remaining = front_descriptor[first][31:18];
        front_valid = stream_level_q[first] != 3'd0 && front_filled[first];
        front_drop = !core_mode_xgs && front_descriptor[first][47:32] > 16'd4095;
        front_frame = frame_bytes(remaining, core_mode_xgs);
        front_payload = (!core_mode_xgs && remaining > 14'd4095) ? 14'd4095 : remaining;
        front_pad = pad_bytes(remaining, core_mode_xgs);
        front_last = core_mode_xgs || remaining <= 14'd4095;
        front_drop_eligible = front_valid && {3'd0, front_frame} <= view_deficit;
    end

    for (genvar queue = 0; queue < 8; queue++) begin : gen_view
        assign stream_view[queue] = stream_on_q && stream_set_q == flag_set_q[queue] && stream_queue_q == 3'(queue);
        assign enqueue_now[queue] = owner_enqueue_valid && owner_enqueue_set && owner_enqueue_id[0] == flag_set_q[queue]
                                    && owner_enqueue_queue == 3'(queue);
    end

    // compute the flags of every queue from the set registers
    always_comb begin
        for (int queue = 0; queue < 8; queue++) begin
            logic        set;
            logic        first;
            logic [10:0] count;
            logic [13:0] remaining;
            logic [13:0] second_remaining;
            logic [13:0] cap_remaining;
            logic [17:0] deficit;
            set = flag_set_q[queue];
            first = first_q[set][queue];
            count = count_q[set][queue];
            remaining = descriptor_q[set][queue][first][31:18] - offset_q[set][queue];
            second_remaining = descriptor_q[set][queue][!first][31:18];
            cap_remaining = remaining - 14'd4095;
            deficit = stream_view[queue] ? view_deficit : deficit_q[set][queue];

            queue_class[queue] = class_q[set][queue];
            backlogged[queue] = count != 11'd0;
            more[queue] = count >= 11'd2;
            more_second[queue] = count >= 11'd3;
            more_third[queue] = count >= 11'd4;
            drop_head[queue] = !core_mode_xgs && descriptor_q[set][queue][first][47:32] > 16'd4095;
            frame[queue] = frame_bytes(remaining, core_mode_xgs);
            payload[queue] = (!core_mode_xgs && remaining > 14'd4095) ? 14'd4095 : remaining;
            pad[queue] = pad_bytes(remaining, core_mode_xgs);
            last[queue] = core_mode_xgs || remaining <= 14'd4095;
            eligible[queue] = valid_q[set][queue][first] && {3'd0, frame[queue]} <= deficit;
            waiting[queue] = backlogged[queue] && !valid_q[set][queue][first];

            second_valid[queue] = valid_q[set][queue][!first];
            second_drop[queue] = !core_mode_xgs && descriptor_q[set][queue][!first][47:32] > 16'd4095;
            second_frame[queue] = frame_bytes(second_remaining, core_mode_xgs);
            second_payload[queue] = (!core_mode_xgs && second_remaining > 14'd4095) ? 14'd4095 : second_remaining;
            second_pad[queue] = pad_bytes(second_remaining, core_mode_xgs);
            second_last[queue] = core_mode_xgs || second_remaining <= 14'd4095;
            second_waiting[queue] = more[queue] && !valid_q[set][queue][!first];
            second_eligible[queue] = valid_q[set][queue][!first] && more[queue]
                && {4'd0, frame[queue]} + {4'd0, second_frame[queue]} <= {1'b0, deficit};
            second_drop_eligible[queue] = valid_q[set][queue][!first] && more[queue]
                && {3'd0, second_frame[queue]} <= deficit;

            // the same with a dequeue of the stream queue in flight
            dequeue_eligible[queue] = second_valid[queue] && {3'd0, second_frame[queue]} <= deficit;
            dequeue_second_eligible[queue] = front_valid && more_second[queue]
                && {4'd0, second_frame[queue]} + {4'd0, front_frame} <= {1'b0, deficit};

            cap_frame[queue] = frame_bytes(cap_remaining, 1'b0);
            cap_payload[queue] = cap_remaining > 14'd4095 ? 14'd4095 : cap_remaining;
            cap_last[queue] = cap_remaining <= 14'd4095;
            // The stream queue waits after a part of a packet, so its cases need no view of the deficit.
            cap_eligible[queue] = {4'd0, cap_frame[queue]} + 19'd4100 <= {1'b0, deficit_q[set][queue]};
        end
    end

    // choose the stream queue's flags and cases
    always_comb begin
        for (int queue = 0; queue < 8; queue++) begin
            use_backlogged[queue] = backlogged[queue];
            use_eligible[queue] = eligible[queue];
            use_waiting[queue] = waiting[queue];
            use_drop[queue] = drop_head[queue];
            use_frame[queue] = frame[queue];
            use_payload[queue] = payload[queue];
            use_pad[queue] = pad[queue];
            use_last[queue] = last[queue];
            use_more[queue] = more[queue];
            use_more_second[queue] = more_second[queue];
            use_second_eligible[queue] = second_eligible[queue];
            use_second_drop_eligible[queue] = second_drop_eligible[queue];
            use_second_waiting[queue] = second_waiting[queue];
            use_second_drop[queue] = second_drop[queue];
            use_second_frame[queue] = second_frame[queue];
            use_second_payload[queue] = second_payload[queue];
            use_second_pad[queue] = second_pad[queue];
            use_second_last[queue] = second_last[queue];
            if (stream_view[queue] && view_dequeue) begin
                use_backlogged[queue] = more[queue];
                use_eligible[queue] = dequeue_eligible[queue];
                use_waiting[queue] = more[queue] && !second_valid[queue];
                use_drop[queue] = second_drop[queue];
                use_frame[queue] = second_frame[queue];
                use_payload[queue] = second_payload[queue];
                use_pad[queue] = second_pad[queue];
                use_last[queue] = second_last[queue];
                use_more[queue] = more_second[queue];
                use_more_second[queue] = more_third[queue];
                use_second_eligible[queue] = dequeue_second_eligible[queue];
                use_second_drop_eligible[queue] = more_second[queue] && front_drop_eligible;
                use_second_waiting[queue] = more_second[queue] && !front_valid;
                use_second_drop[queue] = front_drop;
                use_second_frame[queue] = front_frame;
                use_second_payload[queue] = front_payload;
                use_second_pad[queue] = front_pad;
                use_second_last[queue] = front_last;
            end
            // The set registers still hold the offset before the part, so the head behind it waits as well.
            if (stream_view[queue] && view_other) begin
                use_backlogged[queue] = 1'b1;
                use_eligible[queue] = 1'b0;
                use_waiting[queue] = 1'b1;
                use_second_eligible[queue] = 1'b0;
                use_second_waiting[queue] = more[queue];
            end
        end
    end

    // find the queues at and after each class pointer
    // A cleared pointer leaves the upper search empty, so the search starts at queue 0 as from a pointer at queue 0.
    always_comb begin
        for (int class_index = 0; class_index < 4; class_index++) begin
            after_pointer[class_index][0] = pointer_q[class_index][0];
            for (int queue = 1; queue < 8; queue++) begin
                after_pointer[class_index][queue] = after_pointer[class_index][queue - 1]
                                                    || pointer_q[class_index][queue];
            end
        end
    end

    // pick by strict priority and deficit round robin, one-hot
    always_comb begin
        class_backlogged = '0;
        for (int queue = 0; queue < 8; queue++) begin
            class_backlogged = class_backlogged | (class_hot_q[queue] & {4{backlogged_q[queue]}});
        end
        any_backlogged = class_backlogged != 4'd0;
        top_hot[0] = class_backlogged[0];
        top_hot[1] = !class_backlogged[0] && class_backlogged[1];
        top_hot[2] = !class_backlogged[0] && !class_backlogged[1] && class_backlogged[2];
        top_hot[3] = !class_backlogged[0] && !class_backlogged[1] && !class_backlogged[2];

        top_after_pointer = '0;
        for (int class_index = 0; class_index < 4; class_index++) begin
            top_after_pointer = top_after_pointer | (after_pointer[class_index] & {8{top_hot[class_index]}});
        end

        for (int queue = 0; queue < 8; queue++) begin
            in_top[queue] = (class_hot_q[queue] & top_hot) != 4'd0;
            eligible_mask[queue] = eligible_q[queue] && in_top[queue];
            waiting_mask[queue] = waiting_q[queue] && in_top[queue];
        end
        any_waiting = waiting_mask != 8'd0;

        // Search for the first queue from the pointer that is eligible or waiting. When that queue
        // waits for its head, the decision waits too, so the order never depends on the refill timing.
        stop_mask = eligible_mask | waiting_mask;
        upper_mask = stop_mask & top_after_pointer;
        for (int queue = 0; queue < 8; queue++) begin
            upper_pick[queue] = upper_mask[queue] && (upper_mask & ((8'd1 << queue) - 8'd1)) == 8'd0;
            lower_pick[queue] = stop_mask[queue] && (stop_mask & ((8'd1 << queue) - 8'd1)) == 8'd0;
        end
        pick_hot = upper_mask != 8'd0 ? upper_pick : lower_pick;
        pick_found = (pick_hot & eligible_mask) != 8'd0;
    end

    // select the picked queue's values
    always_comb begin
        picked_drop = 1'b0;
        picked_fits = 1'b0;
        picked_last = 1'b0;
        picked_payload = '0;
        picked_frame = '0;
        picked_pad = '0;
        picked_grant_after = '0;
        picked_small_after = 1'b0;
        for (int queue = 0; queue < 8; queue++) begin
            picked_drop = picked_drop || (pick_hot[queue] && drop_q[queue]);
            picked_fits = picked_fits || (pick_hot[queue] && fits[queue]);
            picked_last = picked_last || (pick_hot[queue] && last_q[queue]);
            picked_payload = picked_payload | (payload_q[queue] & {14{pick_hot[queue]}});
            picked_frame = picked_frame | (frame_q[queue] & {15{pick_hot[queue]}});
            picked_pad = picked_pad | (pad_q[queue] & {3{pick_hot[queue]}});
            picked_grant_after = picked_grant_after | (grant_after[queue] & {18{pick_hot[queue]}});
            picked_small_after = picked_small_after || (pick_hot[queue] && small_after[queue]);
        end
    end

    // decide this cycle
    // A decision lands in the output one cycle after the pick, so the credit counts the one in flight.
    assign out_free = 3'(out_valid_q) + 3'(skid_valid_q) + 3'(apply_out) <= 3'd1 + 3'(decision_valid);
    assign drop_free = !pick_drop_valid && !pick_stat_drop_valid && !(apply_valid_q && apply_drop_q);
    assign refill_room = refills_q < REFILL_LIMIT || (refills_q == REFILL_LIMIT && !apply_dequeue);
    assign may_decide = active_valid_q && out_free && !free_hold && refill_room;
    assign end_now = active_valid_q && !end_q && (!any_backlogged || grant_small_q);
    assign do_pick = may_decide && !end_now && pick_found && (!picked_drop || drop_free);
    assign do_round = may_decide && !end_now && !pick_found && !any_waiting;
    assign pick_fragment = do_pick && !picked_drop && !picked_fits;

    always_comb begin
        for (int queue = 0; queue < 8; queue++) begin
            commit[queue] = do_pick && pick_hot[queue];
            round_hit[queue] = do_round && in_top[queue] && backlogged_q[queue];
        end
    end

    // register the flags, with the picked queue and a round taken from the precomputed cases
    // A queue touched last cycle still has its old set registers, so it keeps its flags for one more cycle.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int queue = 0; queue < 8; queue++) begin
                backlogged_q[queue] <= 1'b0;
                eligible_q[queue] <= 1'b0;
                waiting_q[queue] <= 1'b0;
                // no class until the flags are first loaded, one cycle after reset
                class_hot_q[queue] <= '0;
                drop_q[queue] <= 1'b0;
                frame_q[queue] <= '0;
                payload_q[queue] <= '0;
                pad_q[queue] <= '0;
                last_q[queue] <= 1'b0;
                more_q[queue] <= 1'b0;
                touched_q[queue] <= 1'b0;
                cases_ok_q[queue] <= 1'b0;
                enqueued_q[queue] <= 1'b0;
                more_second_q[queue] <= 1'b0;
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
            end
        end else begin
            for (int queue = 0; queue < 8; queue++) begin
                logic dequeue_here;
                logic unseen;
                dequeue_here = drop_q[queue] || (fits[queue] && last_q[queue]);
                unseen = enqueued_q[queue] || enqueue_now[queue];

                // reload the class in every cycle, so that a class write reaches a queue picked in every cycle
                class_hot_q[queue] <= 4'd1 << queue_class[queue];

                // keep the cases of every queue
                more_second_q[queue] <= more_second[queue];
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
                touched_q[queue] <= commit[queue] || round_hit[queue];
                cases_ok_q[queue] <= !touched_q[queue] && !commit[queue] && !round_hit[queue];

                // hold an enqueue until the flags are computed from set registers that count it
                enqueued_q[queue] <= enqueue_now[queue]
                                     || (enqueued_q[queue] && (commit[queue] || round_hit[queue]
                                                               || (touched_q[queue] && !stream_view[queue])));

                // The stream queue takes this cycle's cases, which already count the decision being applied,
                // and waits after a part of a packet. Any other queue committed with out-of-date cases counts as
                // waiting until its flags are recomputed. An enqueue that the cases miss keeps a queue that they
                // show as emptied backlogged and waiting.
                if (commit[queue] && stream_view[queue]) begin
                    if (dequeue_here) begin
                        backlogged_q[queue] <= use_more[queue] || enqueue_now[queue];
                        eligible_q[queue] <= drop_q[queue] ? use_second_drop_eligible[queue]
                                                           : use_second_eligible[queue];
                        waiting_q[queue] <= use_more[queue] ? use_second_waiting[queue] : enqueue_now[queue];
                        drop_q[queue] <= use_second_drop[queue];
                        frame_q[queue] <= use_second_frame[queue];
                        payload_q[queue] <= use_second_payload[queue];
                        pad_q[queue] <= use_second_pad[queue];
                        last_q[queue] <= use_second_last[queue];
                        more_q[queue] <= use_more_second[queue];
                    end else begin
                        eligible_q[queue] <= 1'b0;
                        waiting_q[queue] <= fits[queue];
                    end
                end else if (commit[queue]) begin
                    if (!cases_ok_q[queue] || (dequeue_here && unseen)) begin
                        backlogged_q[queue] <= !dequeue_here || more_q[queue] || unseen;
                        eligible_q[queue] <= 1'b0;
                        waiting_q[queue] <= !dequeue_here || more_q[queue] || unseen;
                        more_q[queue] <= dequeue_here ? more_second_q[queue] : more_q[queue];
                    end else if (dequeue_here) begin
                        backlogged_q[queue] <= more_q[queue];
                        eligible_q[queue] <= drop_q[queue] ? second_drop_eligible_q[queue] : second_eligible_q[queue];
                        waiting_q[queue] <= second_waiting_q[queue];
                        drop_q[queue] <= second_drop_q[queue];
                        frame_q[queue] <= second_frame_q[queue];
                        payload_q[queue] <= second_payload_q[queue];
                        pad_q[queue] <= second_pad_q[queue];
                        last_q[queue] <= second_last_q[queue];
                        more_q[queue] <= more_second_q[queue];
                    end else if (fits[queue]) begin
                        eligible_q[queue] <= cap_eligible_q[queue];
                        frame_q[queue] <= cap_frame_q[queue];
                        payload_q[queue] <= cap_payload_q[queue];
                        pad_q[queue] <= '0;
                        last_q[queue] <= cap_last_q[queue];
                    end else begin
                        eligible_q[queue] <= 1'b0;
                    end
                end else if (round_hit[queue]) begin
                    eligible_q[queue] <= 1'b1;
                end else if (stream_view[queue]) begin
                    backlogged_q[queue] <= use_backlogged[queue];
                    eligible_q[queue] <= use_eligible[queue];
                    waiting_q[queue] <= use_waiting[queue];
                    drop_q[queue] <= use_drop[queue];
                    frame_q[queue] <= use_frame[queue];
                    payload_q[queue] <= use_payload[queue];
                    pad_q[queue] <= use_pad[queue];
                    last_q[queue] <= use_last[queue];
                    more_q[queue] <= use_more[queue];
                end else if (!touched_q[queue]) begin
                    backlogged_q[queue] <= backlogged[queue];
                    eligible_q[queue] <= eligible[queue];
                    waiting_q[queue] <= waiting[queue];
                    drop_q[queue] <= drop_head[queue];
                    frame_q[queue] <= frame[queue];
                    payload_q[queue] <= payload[queue];
                    pad_q[queue] <= pad[queue];
                    last_q[queue] <= last[queue];
                    more_q[queue] <= more[queue];
                end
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

    // compare every queue's frame with the grant beside the pick
    always_comb begin
        for (int queue = 0; queue < 8; queue++) begin
            fits[queue] = {3'd0, frame_q[queue]} <= grant_left_q;
            grant_after[queue] = grant_left_q - {3'd0, frame_q[queue]};
            small_after[queue] = core_mode_xgs ? grant_after[queue] < 18'd16 : grant_after[queue] < 18'd9;
        end
    end

    // keep the grant left and its test for the next cycle
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            grant_left_q <= '0;
            grant_small_q <= 1'b0;
            for (int class_index = 0; class_index < 4; class_index++) begin
                pointer_q[class_index] <= '0;
            end
            decided_q <= 1'b0;
        end else if (starting) begin
            grant_left_q <= grant_q[start_set];
            grant_small_q <= core_mode_xgs ? grant_q[start_set] < 18'd16 : grant_q[start_set] < 18'd9;
            for (int class_index = 0; class_index < 4; class_index++) begin
                pointer_q[class_index] <= '0;
            end
            decided_q <= 1'b0;
        end else if (do_pick) begin
            for (int class_index = 0; class_index < 4; class_index++) begin
                if (top_hot[class_index]) begin
                    pointer_q[class_index] <= pick_hot;
                end
            end
            decided_q <= decided_q || !picked_drop;
            if (pick_fragment) begin
                grant_left_q <= grant_left_q - {3'd0, fragment_frame};
                grant_small_q <= 1'b1;
            end else if (!picked_drop) begin
                grant_left_q <= picked_grant_after;
                grant_small_q <= picked_small_after;
            end
        end
    end

    // register the decision for the cycle after the pick
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            apply_valid_q <= 1'b0;
            apply_set_q <= 1'b0;
            apply_queue_q <= '0;
            apply_drop_q <= 1'b0;
            apply_whole_q <= 1'b0;
            apply_cap_q <= 1'b0;
            apply_fragment_q <= 1'b0;
            apply_payload_q <= '0;
            apply_frame_q <= '0;
            apply_pad_q <= '0;
            apply_round_q <= 1'b0;
            apply_round_hit_q <= '0;
        end else begin
            apply_valid_q <= do_pick;
            apply_set_q <= active_q;
            apply_queue_q <= picked_queue;
            apply_drop_q <= picked_drop;
            apply_whole_q <= !picked_drop && picked_fits && picked_last;
            apply_cap_q <= !picked_drop && picked_fits && !picked_last;
            apply_fragment_q <= !picked_drop && !picked_fits;
            apply_payload_q <= picked_fits ? picked_payload : fragment_payload;
            apply_frame_q <= picked_fits ? picked_frame : fragment_frame;
            apply_pad_q <= picked_fits && picked_last ? picked_pad : 3'd0;
            apply_round_q <= do_round;
            for (int queue = 0; queue < 8; queue++) begin
                apply_round_hit_q[queue] <= round_hit[queue];
            end
        end
    end

    assign apply_dequeue = apply_valid_q && (apply_drop_q || apply_whole_q);
    assign apply_out = apply_valid_q && !apply_drop_q;
    assign refill_issue = apply_dequeue && count_q[apply_set_q][apply_queue_q] >= 11'd3 && !stream_take;
    assign refill_return[0] = refill_response_valid && refill_response_set && !refill_response_tag[4];
    assign refill_return[1] = refill_response_valid && refill_response_set && refill_response_tag[4];

    // count strobes and allocations waiting to start
    // The acceptance is taken from the port, as the allocation FIFO takes it, so that allocations still in the
    // FIFO count as well as those in slots and working sets. A strobe in the cycle of an acceptance does not see it.
    assign strobe_refused = start_strobe && unstarted_q <= pending_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            accepted_q <= 1'b0;
            unstarted_q <= '0;
            pending_q <= '0;
            count_alloc_error <= 1'b0;
            reported_q <= 1'b0;
        end else begin
            accepted_q <= alloc_valid && alloc_ready;
            unstarted_q <= unstarted_q + 5'(accepted_q) - 5'(starting);
            count_alloc_error <= strobe_refused;
            pending_q <= pending_q + 5'(start_strobe && !strobe_refused) - 5'(starting);
            reported_q <= (reported_q || start_taken) && !starting;
        end
    end

    // The allocation starts at the port once the previous one has ended and its strobe has come.
    // Its DBRu request goes out then, whether or not its working set is ready.
    assign start_taken = !active_valid_q && !end_q && !reported_q
                         && ((start_strobe && !strobe_refused) || pending_q != 5'd0);

    assign allocation_idle = !active_valid_q && pending_q == 5'd0 && !end_q && !out_valid_q && !skid_valid_q && !apply_valid_q
                             && !start_strobe;

    // decode the copy records
    for (genvar record = 0; record < 4; record++) begin : gen_copy
        assign copy_record[record] = copy_records[record * 231 +: 231];
    end

    // release one ended set at a time, set 0 first when both end together
    // Both sets can reach the end of their refills in one cycle, and the return bus and the release grant
    // serve only one of them.
    assign release_next[0] = set_state_q[0] == SET_ENDING && outstanding_q[0] == 5'd0
                             && !(stream_on_q && !stream_set_q && (head_pending_q[0] || head_pending_q[1]))
                             && set_state_q[1] != SET_WAITING && set_state_q[1] != SET_RELEASING;
    assign release_next[1] = set_state_q[1] == SET_ENDING && outstanding_q[1] == 5'd0
                             && !(stream_on_q && stream_set_q && (head_pending_q[0] || head_pending_q[1]))
                             && set_state_q[0] != SET_WAITING && set_state_q[0] != SET_RELEASING
                             && !release_next[0];

    // decide an enqueue into a set from the count after this cycle's commit
    always_comb begin
        enqueue_here[0] = owner_enqueue_valid && owner_enqueue_set && !owner_enqueue_id[0];
        enqueue_here[1] = owner_enqueue_valid && owner_enqueue_set && owner_enqueue_id[0];
        enqueue_count = count_q[owner_enqueue_id[0]][owner_enqueue_queue];
        enqueue_first = first_q[owner_enqueue_id[0]][owner_enqueue_queue];
        if (apply_dequeue && apply_set_q == owner_enqueue_id[0] && apply_queue_q == owner_enqueue_queue) begin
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
                        next_q[set][queue][list] <= '0;
                        refill_next_q[set][queue][list] <= 1'b0;
                    end
                end
            end
            active_valid_q <= 1'b0;
            active_q <= 1'b0;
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
                    next_q[copy_set][queue][0] <= copy_record[record][171:162];
                    valid_q[copy_set][queue][1] <= copy_record[record][172];
                    descriptor_q[copy_set][queue][1] <= copy_record[record][220:173];
                    next_q[copy_set][queue][1] <= copy_record[record][230:221];
                    packets_q[copy_set][queue] <= '0;
                    bytes_q[copy_set][queue] <= '0;
                end
            end

            // start the standby set
            if (starting) begin
                set_state_q[start_set] <= SET_ACTIVE;
                active_valid_q <= 1'b1;
                active_q <= start_set;
            end

            // ask for the DBRu report at the start, before the standby set may be ready
            if (start_taken) begin
                dbru_request_valid <= start_dbru;
                dbru_request_tcont <= start_tcont;
            end

            // end the allocation
            if (end_now) begin
                active_valid_q <= 1'b0;
                set_state_q[active_q] <= SET_ENDING;
            end

            // add the quanta of a round
            if (apply_round_q) begin
                for (int queue = 0; queue < 8; queue++) begin
                    if (apply_round_hit_q[queue]) begin
                        deficit_q[apply_set_q][queue] <= deficit_q[apply_set_q][queue]
                                                         + {1'b0, quantum_q[apply_set_q][queue]};
                    end
                end
            end

            // apply the decision of the last cycle
            if (apply_valid_q) begin
                logic       set;
                logic [2:0] queue;
                logic       old_first;
                set = apply_set_q;
                queue = apply_queue_q;
                old_first = first_q[set][queue];
                if (!apply_drop_q) begin
                    deficit_q[set][queue] <= deficit_q[set][queue] - {3'd0, apply_frame_q};
                end
                if (apply_fragment_q) begin
                    offset_q[set][queue] <= offset_q[set][queue] + apply_payload_q;
                end else if (apply_cap_q) begin
                    offset_q[set][queue] <= offset_q[set][queue] + 14'd4095;
                end
                if (apply_dequeue) begin
                    count_q[set][queue] <= count_q[set][queue] - 11'd1;
                    first_q[set][queue] <= !old_first;
                    offset_q[set][queue] <= '0;
                    if (count_q[set][queue] == 11'd1) begin
                        deficit_q[set][queue] <= '0;
                    end
                    free_valid <= 1'b1;
                    free_index <= head_q[set][queue][old_first];
                    valid_q[set][queue][old_first] <= 1'b0;
                    if (stream_take) begin
                        head_q[set][queue][old_first] <= next_q[set][queue][old_first];
                    end
                    if (refill_issue) begin
                        head_q[set][queue][old_first] <= next_q[set][queue][old_first];
                        refill_next_q[set][queue][old_first] <= next_q[set][queue][old_first]
                                                                 != tail_q[set][queue][old_first];
                        set_refill_valid <= 1'b1;
                        set_refill_index <= next_q[set][queue][old_first];
                        set_refill_tag <= {set, queue, old_first};
                    end
                end
            end

            // add sent packets and bytes
            if (apply_out) begin
                packets_q[apply_set_q][apply_queue_q] <= packets_q[apply_set_q][apply_queue_q] + 16'(apply_whole_q);
                bytes_q[apply_set_q][apply_queue_q] <= bytes_q[apply_set_q][apply_queue_q] + {4'd0, apply_payload_q};
            end

            // take refill responses
            if (refill_response_valid && refill_response_set) begin
                valid_q[refill_response_tag[4]][refill_response_tag[3:1]][refill_response_tag[0]] <= 1'b1;
                descriptor_q[refill_response_tag[4]][refill_response_tag[3:1]][refill_response_tag[0]]
                    <= refill_response_descriptor;
                if (refill_next_q[refill_response_tag[4]][refill_response_tag[3:1]][refill_response_tag[0]]) begin
                    next_q[refill_response_tag[4]][refill_response_tag[3:1]][refill_response_tag[0]]
                        <= refill_response_next;
                end
            end
            // move a stream front into its list head
            if (move_valid) begin
                valid_q[stream_set_q][stream_queue_q][move_list] <= 1'b1;
                descriptor_q[stream_set_q][stream_queue_q][move_list] <= front_descriptor[move_list];
                next_q[stream_set_q][stream_queue_q][move_list] <= front_next[move_list];
            end

            for (int set = 0; set < 2; set++) begin
                outstanding_q[set] <= outstanding_q[set] + 5'(refill_issue && apply_set_q == 1'(set))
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
                    end else begin
                        set_link_valid <= 1'b1;
                        set_link_tail <= tail_q[set][owner_enqueue_queue][enqueue_list];
                        if (enqueue_count <= 11'd3) begin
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
                        if (release_next[set]) begin
                            set_state_q[set] <= SET_WAITING;
                        end
                    end
                    SET_WAITING: begin
                        if (release_grant && release_request_set == 1'(set)) begin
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
                    return_record <= {next_q[set][queue][!first],
                                      descriptor_q[set][queue][!first], valid_q[set][queue][!first],
                                      next_q[set][queue][first],
                                      descriptor_q[set][queue][first], valid_q[set][queue][first],
                                      offset_q[set][queue], deficit_q[set][queue],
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


    // read the applied queue's head before its update
    always_comb begin
        logic first;
        first = first_q[apply_set_q][apply_queue_q];
        apply_handle = descriptor_q[apply_set_q][apply_queue_q][first][17:0];
        apply_port = descriptor_q[apply_set_q][apply_queue_q][first][47:32];
        apply_remaining = descriptor_q[apply_set_q][apply_queue_q][first][31:18] - offset_q[apply_set_q][apply_queue_q];
    end

    // hold decisions until the builder takes them, with one skid entry
    assign decision_valid = out_valid_q && builder_ready;
    assign allocation_end = end_q && !skid_valid_q && (out_valid_q || end_empty_q ? builder_ready : 1'b1);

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
            skid_valid_q <= 1'b0;
            skid_handle_q <= '0;
            skid_offset_q <= '0;
            skid_payload_q <= '0;
            skid_pad_q <= '0;
            skid_tcont_q <= '0;
            skid_queue_q <= '0;
            skid_port_q <= '0;
            skid_last_fragment_q <= 1'b0;
            end_q <= 1'b0;
            end_empty_q <= 1'b0;
            allocation_end_tcont <= '0;
        end else begin
            if (allocation_end) begin
                end_q <= 1'b0;
            end

            // move the skid entry or the new decision to the output
            if (!out_valid_q || decision_valid) begin
                out_valid_q <= skid_valid_q || apply_out;
                if (skid_valid_q) begin
                    decision_handle <= skid_handle_q;
                    decision_offset <= skid_offset_q;
                    decision_payload <= skid_payload_q;
                    decision_pad <= skid_pad_q;
                    decision_tcont <= skid_tcont_q;
                    decision_queue <= skid_queue_q;
                    decision_port <= skid_port_q;
                    decision_last_fragment <= skid_last_fragment_q;
                end else if (apply_out) begin
                    decision_handle <= apply_handle;
                    decision_offset <= offset_q[apply_set_q][apply_queue_q];
                    decision_payload <= apply_payload_q;
                    decision_pad <= apply_pad_q;
                    decision_tcont <= tcont_q[apply_set_q];
                    decision_queue <= {tcont_q[apply_set_q], apply_queue_q};
                    decision_port <= apply_port;
                    decision_last_fragment <= apply_whole_q;
                end
            end

            // park the new decision behind a waiting one
            if (skid_valid_q && (!out_valid_q || decision_valid)) begin
                skid_valid_q <= apply_out;
            end else if (out_valid_q && !decision_valid && apply_out) begin
                skid_valid_q <= 1'b1;
            end
            if (apply_out && (skid_valid_q || (out_valid_q && !decision_valid))) begin
                skid_handle_q <= apply_handle;
                skid_offset_q <= offset_q[apply_set_q][apply_queue_q];
                skid_payload_q <= apply_payload_q;
                skid_pad_q <= apply_pad_q;
                skid_tcont_q <= tcont_q[apply_set_q];
                skid_queue_q <= {tcont_q[apply_set_q], apply_queue_q};
                skid_port_q <= apply_port;
                skid_last_fragment_q <= apply_whole_q;
            end

            // mark the end, empty when no command was sent
            if (end_now) begin
                end_q <= 1'b1;
                end_empty_q <= !decided_q;
                allocation_end_tcont <= tcont_q[active_q];
            end
        end
    end

    assign allocation_end_empty = end_empty_q;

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
            occupancy_sub_valid <= apply_valid_q;
            occupancy_sub_tcont <= tcont_q[apply_set_q];
            occupancy_sub_bytes <= apply_drop_q ? apply_remaining : apply_payload_q;
            if (apply_valid_q && apply_drop_q) begin
                pick_drop_valid <= 1'b1;
                pick_drop_handle <= apply_handle;
                pick_stat_drop_valid <= 1'b1;
                pick_stat_drop_queue <= {tcont_q[apply_set_q], apply_queue_q};
            end
        end
    end

    // find the stream's fronts and the decision on the stream queue
    assign stream_here = stream_on_q && apply_set_q == stream_set_q && apply_queue_q == stream_queue_q;
    assign stream_take = apply_dequeue && stream_here && stream_level_q[first_q[stream_set_q][stream_queue_q]] != 3'd0;
    assign chase_take = chase_response_valid && chase_response_epoch == stream_epoch_q && stream_on_q;
    assign chase_epoch = stream_epoch_q;

    // A dequeue moves the front into the head, or leaves the head waiting until the front's read is back.
    // The head registers have one write port for the stream, so a late move gives way to a dequeue.
    always_comb begin
        for (int list = 0; list < 2; list++) begin
            late_move[list] = head_pending_q[list] && front_filled[list];
        end
        move_now = stream_take && front_filled[first_q[stream_set_q][stream_queue_q]];
        move_valid = move_now || late_move[0] || late_move[1];
        move_list = move_now ? first_q[stream_set_q][stream_queue_q] : !late_move[0];
    end

    always_comb begin
        for (int list = 0; list < 2; list++) begin
            front_filled[list] = stream_filled_q[list][stream_read_q[list]];
            front_descriptor[list] = stream_descriptor_q[list][stream_read_q[list]];
            front_next[list] = stream_next_q[list][stream_read_q[list]];
        end
    end

    // choose the queue to stream
    // During an allocation the stream follows the picked queue. Before it, the stream guesses the first queue
    // of the standby set's top class, so that a single backlogged queue starts with a full stream.
    assign picked_queue = queue_number(pick_hot);

    always_comb begin
        guess_hot = '0;
        for (int queue = 7; queue >= 0; queue--) begin
            if (in_top[queue] && backlogged_q[queue]) begin
                guess_hot = 8'd1 << queue;
            end
        end
        guess_queue = queue_number(guess_hot);
    end

    always_comb begin
        target_valid = 1'b0;
        target_set = start_set;
        target_queue = guess_queue;
        if (active_valid_q) begin
            target_valid = 1'b1;
            target_set = active_q;
            if (do_pick) begin
                target_queue = picked_queue;
            end else if (stream_on_q && stream_set_q == active_q) begin
                target_queue = stream_queue_q;
            end else begin
                target_valid = flags_set_q == active_q;
            end
        end else if (set_state_q[start_set] == SET_STANDBY) begin
            if (stream_on_q && stream_set_q == start_set) begin
                target_valid = 1'b1;
                target_queue = stream_queue_q;
            end else begin
                target_valid = flags_set_q == start_set;
            end
        end
    end

    // Keep the stream while a head waits for the chase, because a move drops the reads in flight.
    assign stream_switch = (target_valid != stream_on_q
                            || (target_valid && (target_set != stream_set_q || target_queue != stream_queue_q)))
                           && !head_pending_q[0] && !head_pending_q[1]
                           && !(stream_take && !front_filled[first_q[stream_set_q][stream_queue_q]]);

    // credit the chase with one entry of a list at a time
    // An entry is credited only once the list holds it, so its link was written before the read. The last
    // entry credited is marked when it is the list's tail, and its next pointer then comes from the link.
    // A waiting head still holds its stream entry, so its list is not credited until the move.
    always_comb begin
        for (int list = 0; list < 2; list++) begin
            logic [10:0] count;
            logic [10:0] length;
            logic [10:0] level;
            logic        first;
            logic        busy;
            count = count_q[stream_set_q][stream_queue_q];
            first = first_q[stream_set_q][stream_queue_q];
            length = first == 1'(list) ? (count + 11'd1) >> 1 : count >> 1;
            level = 11'(stream_level_q[list]);
            busy = apply_dequeue && stream_here && first == 1'(list);
            link_here[list] = enqueue_here[stream_set_q] && owner_enqueue_queue == stream_queue_q
                              && enqueue_count >= 11'd2 && enqueue_list == 1'(list);
            credit[list] = stream_on_q && !stream_switch && !busy && !head_pending_q[list]
                           && stream_level_q[list] != 3'(STREAM_DEPTH) && length > level + 11'd1
                           && (stream_level_q[list] != 3'd0 || valid_q[stream_set_q][stream_queue_q][list])
                           && (chase_known_q[list] || stream_fill_q[list] == stream_write_q[list]);
            credit_last[list] = length == level + 11'd2 && !link_here[list];
            credit_start[list] = !chase_known_q[list];
            credit_index[list] = stream_level_q[list] == 3'd0 ? next_q[stream_set_q][stream_queue_q][list]
                                                              : stream_next_q[list][stream_write_q[list] - 2'd1];
        end
    end

    // keep the stream
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stream_on_q <= 1'b0;
            stream_set_q <= 1'b0;
            stream_queue_q <= '0;
            stream_epoch_q <= '0;
            flags_set_q <= 1'b0;
            chase_credit <= '0;
            chase_credit_last <= '0;
            chase_credit_start <= '0;
            chase_credit_index <= '0;
            for (int list = 0; list < 2; list++) begin
                for (int entry = 0; entry < STREAM_DEPTH; entry++) begin
                    stream_filled_q[list][entry] <= 1'b0;
                    stream_read_next_q[list][entry] <= 1'b0;
                    stream_descriptor_q[list][entry] <= '0;
                    stream_next_q[list][entry] <= '0;
                end
                stream_read_q[list] <= '0;
                stream_write_q[list] <= '0;
                stream_fill_q[list] <= '0;
                stream_level_q[list] <= '0;
                head_pending_q[list] <= 1'b0;
                chase_known_q[list] <= 1'b0;
                back_tail_q[list] <= 1'b0;
            end
        end else begin
            flags_set_q <= flag_set_q[0];
            for (int list = 0; list < 2; list++) begin
                logic moved;
                logic take;
                moved = move_valid && move_list == 1'(list);
                take = chase_take && chase_response_list == 1'(list);
                chase_credit[list] <= credit[list];

                // move the front to the list head, or wait for its read
                if (moved) begin
                    stream_read_q[list] <= stream_read_q[list] + 2'd1;
                    head_pending_q[list] <= 1'b0;
                end
                if (stream_take && first_q[stream_set_q][stream_queue_q] == 1'(list) && !front_filled[list]) begin
                    head_pending_q[list] <= 1'b1;
                end

                // place a chase response, in order
                if (take) begin
                    stream_fill_q[list] <= stream_fill_q[list] + 2'd1;
                    stream_filled_q[list][stream_fill_q[list]] <= 1'b1;
                    stream_descriptor_q[list][stream_fill_q[list]] <= chase_response_descriptor;
                    if (stream_read_next_q[list][stream_fill_q[list]]) begin
                        stream_next_q[list][stream_fill_q[list]] <= chase_response_next;
                    end
                end

                // give a credit
                if (credit[list]) begin
                    stream_write_q[list] <= stream_write_q[list] + 2'd1;
                    stream_filled_q[list][stream_write_q[list]] <= 1'b0;
                    stream_read_next_q[list][stream_write_q[list]] <= !credit_last[list];
                    chase_known_q[list] <= !credit_last[list];
                    back_tail_q[list] <= credit_last[list];
                    chase_credit_last[list] <= credit_last[list];
                    chase_credit_start[list] <= credit_start[list];
                    chase_credit_index[list * 10 +: 10] <= credit_index[list];
                end

                // take the next pointer of a credited tail from its link
                if (link_here[list] && back_tail_q[list] && stream_level_q[list] != 3'd0) begin
                    stream_next_q[list][stream_write_q[list] - 2'd1] <= owner_enqueue_index;
                    back_tail_q[list] <= 1'b0;
                end

                // forget the chase position after a refill, which moves the head past it
                if (refill_issue && stream_here && first_q[stream_set_q][stream_queue_q] == 1'(list)) begin
                    chase_known_q[list] <= 1'b0;
                end

                stream_level_q[list] <= stream_level_q[list] + 3'(credit[list]) - 3'(moved);
            end

            // move the stream, dropping its entries and any read still in flight
            if (stream_switch) begin
                stream_on_q <= target_valid;
                stream_set_q <= target_set;
                stream_queue_q <= target_queue;
                stream_epoch_q <= stream_epoch_q + 2'd1;
                for (int list = 0; list < 2; list++) begin
                    stream_read_q[list] <= '0;
                    stream_write_q[list] <= '0;
                    stream_fill_q[list] <= '0;
                    stream_level_q[list] <= '0;
                    chase_known_q[list] <= 1'b0;
                    back_tail_q[list] <= 1'b0;
                end
            end
        end
    end

endmodule
