// Per-queue statistics

module tm_statistics (
    input  logic        clk,
    input  logic        rst_n,
    output logic        statistics_init_done,
    input  logic        enqueue_stat_drop_valid,
    output logic        enqueue_stat_drop_ready,
    input  logic [7:0]  enqueue_stat_drop_queue,
    input  logic        pick_stat_drop_valid,
    output logic        pick_stat_drop_ready,
    input  logic [7:0]  pick_stat_drop_queue,
    input  logic        tx_stat_valid,
    output logic        tx_stat_ready,
    input  logic [7:0]  tx_stat_queue,
    input  logic [15:0] tx_stat_packets,
    input  logic [17:0] tx_stat_bytes,
    input  logic        reg_bus_request,
    input  logic        reg_bus_write,
    input  logic [15:2] reg_bus_address,
    output logic        statistics_reg_done,
    output logic [31:0] statistics_reg_read_data
);

    localparam int BUFFER_ENTRIES = 8;
    localparam logic [5:0] COUNT_LIMIT = 6'd63;

    typedef enum logic [1:0] {
        OP_NONE,
        OP_REGISTER,
        OP_TRANSMIT,
        OP_DROP
    } operation_t;

    // Memory initialization
    logic       init_done_q;
    logic [7:0] init_address_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            init_done_q <= 1'b0;
            init_address_q <= '0;
        end else if (!init_done_q) begin
            init_address_q <= init_address_q + 8'd1;
            init_done_q <= init_address_q == 8'd255;
        end
    end

    assign statistics_init_done = init_done_q;

    // Drop combining buffer
    logic                    buffer_valid_q [BUFFER_ENTRIES];
    logic [7:0]              buffer_queue_q [BUFFER_ENTRIES];
    logic [5:0]              buffer_count_q [BUFFER_ENTRIES];
    logic                    drop_in_valid;
    logic [7:0]              drop_in_queue;
    logic                    drop_hit;
    logic [2:0]              drop_hit_index;
    logic                    free_found;
    logic [2:0]              free_index;
    logic                    drop_take;
    logic                    flush_found;
    logic [2:0]              flush_index;
    logic [2:0]              flush_pointer_q;
    logic                    flush_now;

    // Read slot and operation pipeline
    logic                    phase_q;
    logic                    read_slot;
    logic                    turn_drop_q;
    logic                    register_pending_q;
    logic [7:0]              register_queue_q;
    logic [1:0]              register_field_q;
    logic                    transmit_clear;
    logic                    drop_clear;
    logic                    choose_transmit;
    logic                    choose_drop;
    operation_t              issue_kind;
    logic [7:0]              issue_queue;
    logic [15:0]             issue_packets;
    logic [17:0]             issue_bytes;
    logic [6:0]              issue_drops;
    logic [6:0]              buffer_forward;
    logic                    forward_match;

    operation_t              first_kind_q;
    logic [7:0]              first_queue_q;
    logic [15:0]             first_packets_q;
    logic [17:0]             first_bytes_q;
    logic [6:0]              first_drops_q;
    logic [1:0]              first_field_q;
    operation_t              second_kind_q;
    logic [7:0]              second_queue_q;
    logic [15:0]             second_packets_q;
    logic [17:0]             second_bytes_q;
    logic [6:0]              second_drops_q;
    logic [1:0]              second_field_q;

    logic [63:0]             read_data;
    logic [63:0]             capture_q;
    logic [19:0]             sum_packets;
    logic [27:0]             sum_bytes;
    logic [15:0]             sum_drops;
    logic                    write_back_valid_q;
    logic [7:0]              write_back_queue_q;
    logic [63:0]             write_back_data_q;

    logic                    memory_enable;
    logic                    memory_write;
    logic [7:0]              memory_address;
    logic [63:0]             memory_write_data;

    logic                    range_access;
    logic                    register_read;

    // Take a pick drop before an enqueue drop
    assign drop_in_valid = pick_stat_drop_valid | enqueue_stat_drop_valid;
    assign drop_in_queue = pick_stat_drop_valid ? pick_stat_drop_queue : enqueue_stat_drop_queue;

    always_comb begin
        drop_hit = 1'b0;
        drop_hit_index = '0;
        free_found = 1'b0;
        free_index = '0;
        for (int i = BUFFER_ENTRIES - 1; i >= 0; i--) begin
            if (buffer_valid_q[i] & (buffer_queue_q[i] == drop_in_queue)) begin
                drop_hit = 1'b1;
                drop_hit_index = 3'(i);
            end
            if (!buffer_valid_q[i]) begin
                free_found = 1'b1;
                free_index = 3'(i);
            end
        end
    end

    // Flush the next valid entry after the last one flushed
    always_comb begin
        flush_found = 1'b0;
        flush_index = '0;
        for (int i = BUFFER_ENTRIES - 1; i >= 0; i--) begin
            if (buffer_valid_q[3'(flush_pointer_q + 3'(i))]) begin
                flush_found = 1'b1;
                flush_index = flush_pointer_q + 3'(i);
            end
        end
    end

    assign drop_take = drop_hit
                     ? ((buffer_count_q[drop_hit_index] != COUNT_LIMIT) | (flush_now & (flush_index == drop_hit_index)))
                     : free_found;
    assign pick_stat_drop_ready = drop_take;
    assign enqueue_stat_drop_ready = drop_take & ~pick_stat_drop_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < BUFFER_ENTRIES; i++) begin
                buffer_valid_q[i] <= 1'b0;
                buffer_queue_q[i] <= '0;
                buffer_count_q[i] <= '0;
            end
            flush_pointer_q <= '0;
        end else begin
            if (flush_now) begin
                buffer_valid_q[flush_index] <= 1'b0;
                flush_pointer_q <= flush_index + 3'd1;
            end
            if (drop_in_valid & drop_take) begin
                if (drop_hit & flush_now & (flush_index == drop_hit_index)) begin
                    buffer_valid_q[drop_hit_index] <= 1'b1;
                    buffer_count_q[drop_hit_index] <= 6'd1;
                end else if (drop_hit) begin
                    buffer_count_q[drop_hit_index] <= buffer_count_q[drop_hit_index] + 6'd1;
                end else begin
                    buffer_valid_q[free_index] <= 1'b1;
                    buffer_queue_q[free_index] <= drop_in_queue;
                    buffer_count_q[free_index] <= 6'd1;
                end
            end
        end
    end

    // Register access, TX_PACKETS, TX_BYTES and DROPPED at 0x4000 + 16q
    assign range_access = reg_bus_request & (reg_bus_address[15:12] == 4'h4);
    assign register_read = range_access & ~reg_bus_write & (reg_bus_address[3:2] != 2'd3);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            register_pending_q <= 1'b0;
            register_queue_q <= '0;
            register_field_q <= '0;
        end else if (register_read) begin
            register_pending_q <= 1'b1;
            register_queue_q <= reg_bus_address[11:4];
            register_field_q <= reg_bus_address[3:2];
        end else if (read_slot) begin
            register_pending_q <= 1'b0;
        end
    end

    // Read slots are the even cycles and write-backs the odd ones, so one read-modify-write completes every two cycles
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase_q <= 1'b0;
        end else begin
            phase_q <= ~phase_q;
        end
    end

    assign read_slot = init_done_q & ~phase_q;

    // Skip a queue whose previous update is not yet written
    assign transmit_clear = tx_stat_valid & ~((second_kind_q == OP_TRANSMIT | second_kind_q == OP_DROP)
                                              & (second_queue_q == tx_stat_queue));
    assign drop_clear = flush_found & ~((second_kind_q == OP_TRANSMIT | second_kind_q == OP_DROP)
                                        & (second_queue_q == buffer_queue_q[flush_index]));

    // Register reads first, then transmit counts and drops in turn
    assign choose_transmit = read_slot & ~register_pending_q & transmit_clear & (~drop_clear | ~turn_drop_q);
    assign choose_drop = read_slot & ~register_pending_q & drop_clear & ~choose_transmit;
    assign flush_now = choose_drop;
    assign tx_stat_ready = choose_transmit;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            turn_drop_q <= 1'b0;
        end else if (choose_transmit) begin
            turn_drop_q <= 1'b1;
        end else if (choose_drop) begin
            turn_drop_q <= 1'b0;
        end
    end

    // Forward the counts not yet in the memory to a register read
    always_comb begin
        buffer_forward = '0;
        for (int i = 0; i < BUFFER_ENTRIES; i++) begin
            if (buffer_valid_q[i] & (buffer_queue_q[i] == register_queue_q)) begin
                buffer_forward = {1'b0, buffer_count_q[i]};
            end
        end
    end

    assign forward_match = (second_kind_q == OP_TRANSMIT | second_kind_q == OP_DROP) & (second_queue_q == register_queue_q);

    always_comb begin
        issue_kind = OP_NONE;
        issue_queue = '0;
        issue_packets = '0;
        issue_bytes = '0;
        issue_drops = '0;
        if (read_slot & register_pending_q) begin
            issue_kind = OP_REGISTER;
            issue_queue = register_queue_q;
            issue_packets = forward_match ? second_packets_q : 16'd0;
            issue_bytes = forward_match ? second_bytes_q : 18'd0;
            issue_drops = buffer_forward + (forward_match ? second_drops_q : 7'd0);
        end else if (choose_transmit) begin
            issue_kind = OP_TRANSMIT;
            issue_queue = tx_stat_queue;
            issue_packets = tx_stat_packets;
            issue_bytes = tx_stat_bytes;
        end else if (choose_drop) begin
            issue_kind = OP_DROP;
            issue_queue = buffer_queue_q[flush_index];
            issue_drops = {1'b0, buffer_count_q[flush_index]};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_kind_q <= OP_NONE;
            first_queue_q <= '0;
            first_packets_q <= '0;
            first_bytes_q <= '0;
            first_drops_q <= '0;
            first_field_q <= '0;
            second_kind_q <= OP_NONE;
            second_queue_q <= '0;
            second_packets_q <= '0;
            second_bytes_q <= '0;
            second_drops_q <= '0;
            second_field_q <= '0;
        end else begin
            first_kind_q <= issue_kind;
            first_queue_q <= issue_queue;
            first_packets_q <= issue_packets;
            first_bytes_q <= issue_bytes;
            first_drops_q <= issue_drops;
            first_field_q <= register_field_q;
            second_kind_q <= first_kind_q;
            second_queue_q <= first_queue_q;
            second_packets_q <= first_packets_q;
            second_bytes_q <= first_bytes_q;
            second_drops_q <= first_drops_q;
            second_field_q <= first_field_q;
        end
    end

    // Statistics memory
    always_comb begin
        memory_enable = 1'b0;
        memory_write = 1'b0;
        memory_address = '0;
        memory_write_data = '0;
        if (!init_done_q) begin
            memory_enable = 1'b1;
            memory_write = 1'b1;
            memory_address = init_address_q;
        end else if (phase_q) begin
            memory_enable = write_back_valid_q;
            memory_write = 1'b1;
            memory_address = write_back_queue_q;
            memory_write_data = write_back_data_q;
        end else begin
            memory_enable = issue_kind != OP_NONE;
            memory_address = issue_queue;
        end
    end

    tm_sram_1p_256x64 u_statistics_ram (
        .clk       (clk),
        .enable    (memory_enable),
        .write     (memory_write),
        .address   (memory_address),
        .write_data(memory_write_data),
        .read_data (read_data)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_q <= '0;
        end else begin
            capture_q <= read_data;
        end
    end

    // Add the counts to the word read two cycles before
    assign sum_packets = capture_q[19:0] + {4'd0, second_packets_q};
    assign sum_bytes = capture_q[47:20] + {10'd0, second_bytes_q};
    assign sum_drops = capture_q[63:48] + {9'd0, second_drops_q};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_back_valid_q <= 1'b0;
            write_back_queue_q <= '0;
            write_back_data_q <= '0;
        end else begin
            write_back_valid_q <= second_kind_q == OP_TRANSMIT | second_kind_q == OP_DROP;
            write_back_queue_q <= second_queue_q;
            write_back_data_q <= {sum_drops, sum_bytes, sum_packets};
        end
    end

    // Answer a read when its word is summed, and every other access in the range at once
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            statistics_reg_done <= 1'b0;
            statistics_reg_read_data <= '0;
        end else begin
            statistics_reg_done <= (range_access & ~register_read) | (second_kind_q == OP_REGISTER);
            if (second_kind_q == OP_REGISTER) begin
                case (second_field_q)
                    2'd0: statistics_reg_read_data <= {12'd0, sum_packets};
                    2'd1: statistics_reg_read_data <= {4'd0, sum_bytes};
                    default: statistics_reg_read_data <= {16'd0, sum_drops};
                endcase
            end else begin
                statistics_reg_read_data <= '0;
            end
        end
    end

endmodule
