// Enqueue stage

module tm_enqueue (
    input  logic        clk,
    input  logic        rst_n,

    // classified descriptors
    input  logic        classified_valid,
    output logic        classified_ready,
    input  logic [47:0] classified_descriptor,
    input  logic [7:0]  classified_queue,

    // drops
    output logic        enqueue_drop_valid,
    input  logic        enqueue_drop_ready,
    output logic [17:0] enqueue_drop_handle,
    output logic        enqueue_stat_drop_valid,
    input  logic        enqueue_stat_drop_ready,
    output logic [7:0]  enqueue_stat_drop_queue,

    // occupancy
    output logic        occupancy_add_valid,
    output logic [4:0]  occupancy_add_tcont,
    output logic [13:0] occupancy_add_bytes,

    // count probe at the owner
    output logic        probe_valid,
    output logic [7:0]  probe_queue,
    output logic        probe_ahead,
    input  logic        probe_done,
    input  logic [10:0] probe_count,
    input  logic [10:0] probe_threshold,

    // descriptor allocation
    output logic        pop_request,
    input  logic        pop_done,
    input  logic        pop_empty,
    input  logic [9:0]  pop_index,

    // descriptor write
    output logic        descriptor_write_valid,
    output logic [9:0]  descriptor_write_index,
    output logic [47:0] descriptor_write_data,

    // queue update at the owner
    output logic        apply_valid,
    output logic [7:0]  apply_queue,
    output logic [9:0]  apply_index,
    output logic [47:0] apply_descriptor,
    input  logic        apply_done
);

    // test stage
    logic        test_valid_q;
    logic [47:0] test_descriptor_q;
    logic [7:0]  test_queue_q;
    logic        test_known_q;
    logic [10:0] test_count_q;
    logic [10:0] test_threshold_q;

    // allocation stage
    logic        allocate_valid_q;
    logic [47:0] allocate_descriptor_q;
    logic [7:0]  allocate_queue_q;
    logic        allocate_indexed_q;
    logic        allocate_empty_q;
    logic [9:0]  allocate_index_q;

    // update stage
    logic        update_valid_q;

    logic        test_ready;
    logic [10:0] test_count;
    logic [10:0] test_threshold;
    logic        test_take;
    logic        drop_busy;
    logic        allocate_drop;
    logic        test_drop;
    logic        test_pass;
    logic        allocate_indexed;
    logic        allocate_move;
    logic        allocate_free;
    logic        update_free;

    // A probe misses the enqueue of a descriptor of its queue still in the allocation stage, so the queue
    // table adds it to the count. The update stage needs no such care, because the queue table decides an
    // update before a probe, and the owner has applied it when the probe reads.
    assign probe_ahead = allocate_valid_q && allocate_queue_q == test_queue_q;

    // take the probe answer in the cycle it arrives
    assign test_ready = test_known_q || probe_done;
    assign test_count = test_known_q ? test_count_q : probe_count;
    assign test_threshold = test_known_q ? test_threshold_q : probe_threshold;

    assign drop_busy = enqueue_drop_valid || enqueue_stat_drop_valid;
    assign update_free = !update_valid_q || apply_done;
    assign allocate_indexed = allocate_indexed_q || (pop_done && !pop_empty);
    assign allocate_drop = allocate_valid_q && (allocate_empty_q || (pop_done && pop_empty)) && !drop_busy;
    assign allocate_move = allocate_valid_q && allocate_indexed && update_free;
    assign allocate_free = !allocate_valid_q || allocate_move || allocate_drop;
    assign test_drop = test_valid_q && test_ready && test_count >= test_threshold && !drop_busy
                       && !allocate_drop;
    assign test_pass = test_valid_q && test_ready && test_count < test_threshold && allocate_free;

    assign classified_ready = !test_valid_q || test_drop || test_pass;
    assign test_take = classified_valid && classified_ready;
    assign pop_request = allocate_valid_q && !allocate_indexed_q && !allocate_empty_q;
    assign apply_valid = update_valid_q;
    assign probe_queue = test_queue_q;

    // test against the threshold
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            test_valid_q <= 1'b0;
            test_descriptor_q <= '0;
            test_queue_q <= '0;
            test_known_q <= 1'b0;
            test_count_q <= '0;
            test_threshold_q <= '0;
            probe_valid <= 1'b0;
        end else begin
            if (probe_done) begin
                probe_valid <= 1'b0;
                test_known_q <= 1'b1;
                test_count_q <= probe_count;
                test_threshold_q <= probe_threshold;
            end

            if (test_drop || test_pass) begin
                test_valid_q <= 1'b0;
            end

            // take the next descriptor and probe its queue at once
            if (test_take) begin
                test_valid_q <= 1'b1;
                test_descriptor_q <= classified_descriptor;
                test_queue_q <= classified_queue;
                test_known_q <= 1'b0;
                probe_valid <= 1'b1;
            end
        end
    end

    // allocate a descriptor and write it
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            allocate_valid_q <= 1'b0;
            allocate_descriptor_q <= '0;
            allocate_queue_q <= '0;
            allocate_indexed_q <= 1'b0;
            allocate_empty_q <= 1'b0;
            allocate_index_q <= '0;
            descriptor_write_valid <= 1'b0;
            descriptor_write_index <= '0;
            descriptor_write_data <= '0;
        end else begin
            if (pop_done) begin
                allocate_indexed_q <= !pop_empty;
                allocate_empty_q <= pop_empty;
                allocate_index_q <= pop_index;
            end

            descriptor_write_valid <= allocate_move;
            if (allocate_move) begin
                descriptor_write_index <= pop_done ? pop_index : allocate_index_q;
                descriptor_write_data <= allocate_descriptor_q;
            end

            if (allocate_move || allocate_drop) begin
                allocate_valid_q <= 1'b0;
                allocate_indexed_q <= 1'b0;
                allocate_empty_q <= 1'b0;
            end
            if (test_pass) begin
                allocate_valid_q <= 1'b1;
                allocate_descriptor_q <= test_descriptor_q;
                allocate_queue_q <= test_queue_q;
            end
        end
    end

    // apply at the owner
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            update_valid_q <= 1'b0;
            apply_queue <= '0;
            apply_index <= '0;
            apply_descriptor <= '0;
            occupancy_add_valid <= 1'b0;
            occupancy_add_tcont <= '0;
            occupancy_add_bytes <= '0;
        end else begin
            occupancy_add_valid <= apply_done;
            if (apply_done) begin
                update_valid_q <= 1'b0;
                occupancy_add_tcont <= apply_queue[7:3];
                occupancy_add_bytes <= apply_descriptor[31:18];
            end
            if (allocate_move) begin
                update_valid_q <= 1'b1;
                apply_queue <= allocate_queue_q;
                apply_index <= pop_done ? pop_index : allocate_index_q;
                apply_descriptor <= allocate_descriptor_q;
            end
        end
    end

    // report drops
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enqueue_drop_valid <= 1'b0;
            enqueue_drop_handle <= '0;
            enqueue_stat_drop_valid <= 1'b0;
            enqueue_stat_drop_queue <= '0;
        end else begin
            if (enqueue_drop_ready) begin
                enqueue_drop_valid <= 1'b0;
            end
            if (enqueue_stat_drop_ready) begin
                enqueue_stat_drop_valid <= 1'b0;
            end
            if (allocate_drop) begin
                enqueue_drop_valid <= 1'b1;
                enqueue_drop_handle <= allocate_descriptor_q[17:0];
                enqueue_stat_drop_valid <= 1'b1;
                enqueue_stat_drop_queue <= allocate_queue_q;
            end else if (test_drop) begin
                enqueue_drop_valid <= 1'b1;
                enqueue_drop_handle <= test_descriptor_q[17:0];
                enqueue_stat_drop_valid <= 1'b1;
                enqueue_stat_drop_queue <= test_queue_q;
            end
        end
    end

endmodule
