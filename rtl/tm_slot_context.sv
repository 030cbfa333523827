// One allocation context

module tm_slot_context (
    input  logic          clk,
    input  logic          rst_n,
    input  logic          scan_enable,

    // allocation
    input  logic          allocation_write,
    input  logic [22:0]   allocation_in,
    output logic [22:0]   allocation,

    // queue word from the table
    input  logic          word_write,
    input  logic [2:0]    word_queue,
    input  logic [63:0]   word,

    // deficit, head offset and quantum
    input  logic          deficit_write,
    input  logic [2:0]    deficit_queue,
    input  logic [31:0]   deficit_word,
    input  logic          quantum_write,
    input  logic [2:0]    quantum_queue,
    input  logic [16:0]   quantum,

    // prefetched head
    input  logic          refill_write,
    input  logic [2:0]    refill_queue,
    input  logic          refill_list,
    input  logic [47:0]   refill_descriptor,
    input  logic          refill_next_write,
    input  logic [9:0]    refill_next,

    // enqueue and configuration
    input  logic          enqueue_write,
    input  logic [2:0]    enqueue_queue,
    input  logic [9:0]    enqueue_index,
    input  logic [47:0]   enqueue_descriptor,
    output logic          link_valid,
    output logic [9:0]    link_tail,
    input  logic          config_write,
    input  logic [2:0]    config_queue,
    input  logic [10:0]   config_threshold,
    input  logic [1:0]    config_class,

    // whole record from a hand-over
    input  logic          record_write,
    input  logic [2:0]    record_queue,
    input  logic [213:0]  record_in,

    output logic [1847:0] records
);

    logic          gated_clk;
    logic          any_write;
    logic [230:0]  record_q [8];
    logic [230:0]  record_next [8];
    logic [10:0]   enqueue_count;
    logic          enqueue_list;

    // gate the clock of an idle context
    assign any_write = allocation_write | word_write | deficit_write | quantum_write | refill_write | enqueue_write
                       | config_write | record_write;

    // Open the gate during scan shift, so that the chains through this slot keep shifting.
    tm_clock_gate u_clock_gate (
        .clk        (clk),
        .enable     (any_write),
        .test_enable(scan_enable),
        .gated_clk  (gated_clk)
    );

    // decide the enqueue from the count
    assign enqueue_count = record_q[enqueue_queue][50:40];
    assign enqueue_list = enqueue_count[0];
    assign link_valid = enqueue_write && enqueue_count >= 11'd2;
    assign link_tail = enqueue_list ? record_q[enqueue_queue][39:30] : record_q[enqueue_queue][29:20];

    always_comb begin
        for (int queue = 0; queue < 8; queue++) begin
            record_next[queue] = record_q[queue];

            if (word_write && word_queue == 3'(queue)) begin
                record_next[queue][63:0] = word;
                record_next[queue][113] = 1'b0;
                record_next[queue][172] = 1'b0;
            end

            if (deficit_write && deficit_queue == 3'(queue)) begin
                record_next[queue][95:64] = deficit_word;
            end

            if (quantum_write && quantum_queue == 3'(queue)) begin
                record_next[queue][112:96] = quantum;
            end

            if (refill_write && refill_queue == 3'(queue)) begin
                if (refill_list) begin
                    record_next[queue][172] = 1'b1;
                    record_next[queue][220:173] = refill_descriptor;
                    if (refill_next_write) begin
                        record_next[queue][230:221] = refill_next;
                    end
                end else begin
                    record_next[queue][113] = 1'b1;
                    record_next[queue][161:114] = refill_descriptor;
                    if (refill_next_write) begin
                        record_next[queue][171:162] = refill_next;
                    end
                end
            end

            // A list of one takes its head's next pointer from the link, because the head may already be read.
            if (enqueue_write && enqueue_queue == 3'(queue)) begin
                record_next[queue][50:40] = enqueue_count + 11'd1;
                if (enqueue_list) begin
                    record_next[queue][39:30] = enqueue_index;
                    if (enqueue_count < 11'd2) begin
                        record_next[queue][19:10] = enqueue_index;
                        record_next[queue][172] = 1'b1;
                        record_next[queue][220:173] = enqueue_descriptor;
                    end else if (enqueue_count == 11'd3) begin
                        record_next[queue][230:221] = enqueue_index;
                    end
                end else begin
                    record_next[queue][29:20] = enqueue_index;
                    if (enqueue_count < 11'd2) begin
                        record_next[queue][9:0] = enqueue_index;
                        record_next[queue][113] = 1'b1;
                        record_next[queue][161:114] = enqueue_descriptor;
                    end else if (enqueue_count == 11'd2) begin
                        record_next[queue][171:162] = enqueue_index;
                    end
                end
            end

            if (config_write && config_queue == 3'(queue)) begin
                record_next[queue][61:51] = config_threshold;
                record_next[queue][63:62] = config_class;
            end

            // Keep the quantum that the claim read from the quantum memory, so that a QUANTUM write reaches the
            // successor even while the T-CONT is never loaded again. The returned record carries no quantum:
            // its bits 213:96 are the record's bits 230:113.
            if (record_write && record_queue == 3'(queue)) begin
                record_next[queue] = {record_in[213:96], record_next[queue][112:96], record_in[95:0]};
            end
        end
    end

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            allocation <= '0;
            for (int queue = 0; queue < 8; queue++) begin
                record_q[queue] <= '0;
            end
        end else begin
            if (allocation_write) begin
                allocation <= allocation_in;
            end
            for (int queue = 0; queue < 8; queue++) begin
                record_q[queue] <= record_next[queue];
            end
        end
    end

    for (genvar queue = 0; queue < 8; queue++) begin : gen_records
        assign records[queue * 231 +: 231] = record_q[queue];
    end

endmodule
