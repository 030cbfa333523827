// GEM port classifier

module tm_classifier (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        core_mode_xgs,
    input  logic        ingress_valid,
    output logic        ingress_ready,
    input  logic [47:0] ingress_descriptor,
    output logic        classified_valid,
    input  logic        classified_ready,
    output logic [47:0] classified_descriptor,
    output logic [7:0]  classified_queue,
    output logic        classifier_drop_valid,
    input  logic        classifier_drop_ready,
    output logic [17:0] classifier_drop_handle,
    output logic        count_drop_miss,
    output logic        count_drop_length,
    output logic        count_drop_port,
    input  logic        reg_bus_request,
    input  logic        reg_bus_write,
    input  logic [15:2] reg_bus_address,
    input  logic [31:0] reg_bus_write_data,
    output logic        classifier_reg_done,
    output logic [31:0] classifier_reg_read_data
);

    localparam int ENTRIES = 128;

    logic                 entry_valid_q [ENTRIES];
    logic [15:0]          entry_port_q [ENTRIES];
    logic [7:0]           entry_queue_q [ENTRIES];

    logic                 table_access;
    logic                 table_write;
    logic [6:0]           table_index;
    logic                 compare_valid_q;
    logic [47:0]          compare_descriptor_q;
    logic [ENTRIES-1:0]   match_q;
    logic [ENTRIES-1:0]   match_next;
    logic [15:0]          compare_port;
    logic                 compare_load;
    logic                 compare_advance;
    logic                 result_free;
    logic                 written_entry_match;

    logic [ENTRIES-1:0]   lower_match;
    logic [ENTRIES-1:0]   lowest_match;
    logic                 hit;
    logic [7:0]           hit_queue;
    logic                 zero_length;
    logic                 port_too_large;
    logic                 drop;

    // Register access, CLASSIFIER[i] at 0x1000 + 4i
    assign table_access = reg_bus_request & (reg_bus_address[15:12] == 4'h1) & (reg_bus_address[11:9] == 3'd0);
    assign table_write = table_access & reg_bus_write;
    assign table_index = reg_bus_address[8:2];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < ENTRIES; i++) begin
                entry_valid_q[i] <= 1'b0;
                entry_port_q[i] <= '0;
                entry_queue_q[i] <= '0;
            end
        end else if (table_write) begin
            entry_valid_q[table_index] <= reg_bus_write_data[31];
            entry_port_q[table_index] <= reg_bus_write_data[15:0];
            entry_queue_q[table_index] <= reg_bus_write_data[23:16];
        end
    end

    // Answer every request in the range one cycle later
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            classifier_reg_done <= 1'b0;
            classifier_reg_read_data <= '0;
        end else begin
            classifier_reg_done <= reg_bus_request & (reg_bus_address[15:12] == 4'h1);
            if (table_access & ~reg_bus_write) begin
                classifier_reg_read_data <= {entry_valid_q[table_index], 7'd0, entry_queue_q[table_index],
                                             entry_port_q[table_index]};
            end else begin
                classifier_reg_read_data <= '0;
            end
        end
    end

    // Stage 1: compare the port with every entry
    assign result_free = ~(classified_valid | classifier_drop_valid)
                         | (classified_valid & classified_ready)
                         | (classifier_drop_valid & classifier_drop_ready);
    assign compare_advance = compare_valid_q & result_free;
    assign ingress_ready = ~compare_valid_q | compare_advance;
    assign compare_load = ingress_valid & ingress_ready;
    assign compare_port = compare_load ? ingress_descriptor[47:32] : compare_descriptor_q[47:32];

    // Recompare a held descriptor against an entry written under it, so that it sees exactly the old or the new table
    assign written_entry_match = reg_bus_write_data[31] & (reg_bus_write_data[15:0] == compare_port);

    always_comb begin
        for (int i = 0; i < ENTRIES; i++) begin
            if (table_write & (table_index == 7'(i))) begin
                match_next[i] = written_entry_match;
            end else if (compare_load) begin
                match_next[i] = entry_valid_q[i] & (entry_port_q[i] == ingress_descriptor[47:32]);
            end else begin
                match_next[i] = match_q[i];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            compare_valid_q <= 1'b0;
            compare_descriptor_q <= '0;
            match_q <= '0;
        end else begin
            if (compare_load) begin
                compare_descriptor_q <= ingress_descriptor;
            end
            compare_valid_q <= compare_load | (compare_valid_q & ~compare_advance);
            match_q <= match_next;
        end
    end

    // Stage 2: take the lowest matching entry and decide the drop
    assign lower_match[0] = 1'b0;

    for (genvar i = 1; i < ENTRIES; i++) begin : g_lower
        assign lower_match[i] = |match_q[i-1:0];
    end

    assign lowest_match = match_q & ~lower_match;
    assign hit = |match_q;

    always_comb begin
        hit_queue = '0;
        for (int i = 0; i < ENTRIES; i++) begin
            hit_queue = hit_queue | ({8{lowest_match[i]}} & entry_queue_q[i]);
        end
    end

    assign zero_length = compare_descriptor_q[31:18] == 14'd0;
    assign port_too_large = ~core_mode_xgs & (compare_descriptor_q[47:44] != 4'd0);
    assign drop = ~hit | zero_length | port_too_large;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            classified_valid <= 1'b0;
            classified_descriptor <= '0;
            classified_queue <= '0;
            classifier_drop_valid <= 1'b0;
            classifier_drop_handle <= '0;
            count_drop_miss <= 1'b0;
            count_drop_length <= 1'b0;
            count_drop_port <= 1'b0;
        end else begin
            if (compare_advance) begin
                classified_valid <= ~drop;
                classifier_drop_valid <= drop;
                classified_descriptor <= compare_descriptor_q;
                classified_queue <= hit_queue;
                classifier_drop_handle <= compare_descriptor_q[17:0];
            end else if (result_free) begin
                classified_valid <= 1'b0;
                classifier_drop_valid <= 1'b0;
            end
            // Count each drop once, by the first reason in the order miss, length, port
            count_drop_miss <= compare_advance & ~hit;
            count_drop_length <= compare_advance & hit & zero_length;
            count_drop_port <= compare_advance & hit & ~zero_length & port_too_large;
        end
    end

endmodule
