// Allocation FIFO

module tm_alloc_fifo (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        core_ready,
    input  logic        ports_open,
    input  logic        alloc_valid,
    output logic        alloc_ready,
    input  logic [23:0] alloc_data,
    input  logic        alloc_start,
    output logic        alloc_fifo_valid,
    input  logic        alloc_fifo_ready,
    output logic [23:0] alloc_fifo_data,
    output logic        start_strobe,
    input  logic        start_taken,
    output logic        start_dbru,
    output logic [4:0]  start_tcont,
    input  logic        allocation_end
);

    localparam int DEPTH = 16;

    logic        input_valid_q;
    logic [23:0] input_data_q;
    logic        ready_offered_q;
    logic        accept;
    logic [4:0]  outstanding_q;
    logic [4:0]  outstanding_next;
    logic [5:0]  committed;
    logic [23:0] entry_q [DEPTH];
    logic [3:0]  write_pointer_q;
    logic [3:0]  read_pointer_q;
    logic [3:0]  start_pointer_q;
    logic [4:0]  count_q;
    logic        pop;

    // Register the port
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input_valid_q <= 1'b0;
            input_data_q <= '0;
            ready_offered_q <= 1'b0;
            start_strobe <= 1'b0;
        end else begin
            input_valid_q <= alloc_valid;
            input_data_q <= alloc_data;
            ready_offered_q <= alloc_ready;
            start_strobe <= alloc_start;
        end
    end

    assign accept = input_valid_q & ready_offered_q;

    // Count allocations accepted and not ended, keeping room for one more under the ready now shown
    assign outstanding_next = outstanding_q + {4'd0, accept} - {4'd0, allocation_end};
    assign committed = {1'b0, outstanding_next} + {5'd0, alloc_ready};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            outstanding_q <= '0;
            alloc_ready <= 1'b0;
        end else begin
            outstanding_q <= outstanding_next;
            alloc_ready <= core_ready & ports_open & (committed < 6'(DEPTH));
        end
    end

    // Queue of accepted allocations
    assign pop = alloc_fifo_valid & alloc_fifo_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < DEPTH; i++) begin
                entry_q[i] <= '0;
            end
            write_pointer_q <= '0;
            read_pointer_q <= '0;
            start_pointer_q <= '0;
            count_q <= '0;
        end else begin
            if (accept) begin
                entry_q[write_pointer_q] <= input_data_q;
                write_pointer_q <= write_pointer_q + 4'd1;
            end
            if (pop) begin
                read_pointer_q <= read_pointer_q + 4'd1;
            end
            if (start_taken) begin
                start_pointer_q <= start_pointer_q + 4'd1;
            end
            count_q <= count_q + {4'd0, accept} - {4'd0, pop};
        end
    end

    assign alloc_fifo_valid = count_q != 5'd0;
    assign alloc_fifo_data = entry_q[read_pointer_q];

    // An entry stays in place until 16 later acceptances, so the oldest allocation not yet started
    // can still be read here for its DBRu report after the slot array has taken it.
    assign start_dbru = entry_q[start_pointer_q][23];
    assign start_tcont = entry_q[start_pointer_q][4:0];

endmodule
