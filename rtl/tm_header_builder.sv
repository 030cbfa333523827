// Fragment command builder

module tm_header_builder (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         core_mode_xgs,
    input  logic         ports_open,
    output logic         builder_ready,
    input  logic         decision_valid,
    input  logic [17:0]  decision_handle,
    input  logic [13:0]  decision_offset,
    input  logic [13:0]  decision_payload,
    input  logic [2:0]   decision_pad,
    input  logic [4:0]   decision_tcont,
    input  logic [7:0]   decision_queue,
    input  logic [15:0]  decision_port,
    input  logic         decision_last_fragment,
    input  logic         allocation_end,
    input  logic         allocation_end_empty,
    input  logic [4:0]   allocation_end_tcont,
    output logic         cmd_valid,
    input  logic         cmd_ready,
    output logic [127:0] cmd_data
);

    localparam int FIFO_DEPTH = 3;
    localparam int CAPACITY = FIFO_DEPTH + 1;
    localparam logic [11:0] HEC_POLYNOMIAL = 12'h539;

    // Remainder of message times x^12, most significant bit first
    function automatic logic [11:0] hec_remainder(input logic [50:0] message, input int length);
        logic [11:0] remainder;
        logic        feedback;
        remainder = '0;
        for (int i = 50; i >= 0; i--) begin
            if (i < length) begin
                feedback = remainder[11] ^ message[i];
                remainder = {remainder[10:0], 1'b0} ^ (feedback ? HEC_POLYNOMIAL : 12'd0);
            end
        end
        return remainder;
    endfunction

    logic         new_entry;
    logic         pop;
    logic [2:0]   occupancy_q;
    logic [2:0]   occupancy_next;

    logic         stage1_valid_q;
    logic         stage1_empty_q;
    logic         stage1_last_q;
    logic [17:0]  stage1_handle_q;
    logic [13:0]  stage1_offset_q;
    logic [13:0]  stage1_payload_q;
    logic [2:0]   stage1_pad_q;
    logic [4:0]   stage1_tcont_q;
    logic [7:0]   stage1_queue_q;
    logic [15:0]  stage1_port_q;
    logic         stage1_last_fragment_q;
    logic         end_alone;
    logic         ends_stage1;
    logic         ends_stage2;
    logic         ends_fifo;
    logic         ends_port;
    logic [1:0]   fifo_newest;
    logic [127:0] stage2_out;
    logic [127:0] fifo_head;
    logic [127:0] fifo_out;
    logic [127:0] port_next;
    logic         newer_next;

    logic [50:0]  xgs_message;
    logic [26:0]  gpon_message;
    logic [11:0]  xgs_remainder;
    logic [11:0]  gpon_remainder;
    logic [63:0]  xgs_header;
    logic [39:0]  gpon_header;
    logic [63:0]  header;
    logic [127:0] command;
    logic         stage2_valid_q;
    logic [127:0] stage2_command_q;

    logic [127:0] fifo_q [FIFO_DEPTH];
    logic [1:0]   fifo_write_q;
    logic [1:0]   fifo_read_q;
    logic [1:0]   fifo_count_q;
    logic         fifo_push;
    logic         fifo_pop;
    logic         port_full_q;
    logic         port_load;
    logic         port_full_next;

    // Credit for every command in the builder, so that a decision is never refused
    assign new_entry = decision_valid | (allocation_end & allocation_end_empty);
    assign pop = cmd_valid & cmd_ready;
    assign occupancy_next = occupancy_q + {2'd0, new_entry} - {2'd0, pop};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            occupancy_q <= '0;
            builder_ready <= 1'b0;
        end else begin
            occupancy_q <= occupancy_next;
            builder_ready <= occupancy_next < 3'(CAPACITY);
        end
    end

    // Stage 1: register the decision or the empty command
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_valid_q <= 1'b0;
            stage1_empty_q <= 1'b0;
            stage1_last_q <= 1'b0;
            stage1_handle_q <= '0;
            stage1_offset_q <= '0;
            stage1_payload_q <= '0;
            stage1_pad_q <= '0;
            stage1_tcont_q <= '0;
            stage1_queue_q <= '0;
            stage1_port_q <= '0;
            stage1_last_fragment_q <= 1'b0;
        end else begin
            stage1_valid_q <= new_entry;
            if (decision_valid) begin
                stage1_empty_q <= 1'b0;
                stage1_last_q <= allocation_end;
                stage1_handle_q <= decision_handle;
                stage1_offset_q <= decision_offset;
                stage1_payload_q <= decision_payload;
                stage1_pad_q <= decision_pad;
                stage1_tcont_q <= decision_tcont;
                stage1_queue_q <= decision_queue;
                stage1_port_q <= decision_port;
                stage1_last_fragment_q <= decision_last_fragment;
            end else if (allocation_end & allocation_end_empty) begin
                stage1_empty_q <= 1'b1;
                stage1_last_q <= 1'b1;
                stage1_handle_q <= '0;
                stage1_offset_q <= '0;
                stage1_payload_q <= '0;
                stage1_pad_q <= '0;
                stage1_tcont_q <= allocation_end_tcont;
                stage1_queue_q <= '0;
                stage1_port_q <= '0;
                stage1_last_fragment_q <= 1'b0;
            end
        end
    end

    // An end that comes after the last decision marks the newest command, wherever it waits
    assign end_alone = allocation_end & ~allocation_end_empty & ~decision_valid;
    assign ends_stage1 = end_alone & stage1_valid_q;
    assign ends_stage2 = end_alone & ~stage1_valid_q & stage2_valid_q;
    assign ends_fifo = end_alone & ~stage1_valid_q & ~stage2_valid_q & (fifo_count_q != 2'd0);
    assign ends_port = end_alone & ~stage1_valid_q & ~stage2_valid_q & (fifo_count_q == 2'd0);
    assign fifo_newest = (fifo_write_q == 2'd0) ? 2'(FIFO_DEPTH - 1) : fifo_write_q - 2'd1;

    // Stage 2: header and HEC
    assign xgs_message = {stage1_payload_q, 2'd0, stage1_port_q, 18'd0, stage1_last_fragment_q};
    assign gpon_message = {stage1_payload_q[11:0], stage1_port_q[11:0], 2'd0, stage1_last_fragment_q};
    assign xgs_remainder = hec_remainder(xgs_message, 51);
    assign gpon_remainder = hec_remainder({24'd0, gpon_message}, 27);
    assign xgs_header = {xgs_message, xgs_remainder, ^{xgs_message, xgs_remainder}};
    assign gpon_header = {gpon_message, gpon_remainder, ^{gpon_message, gpon_remainder}};

    always_comb begin
        if (stage1_empty_q) begin
            header = '0;
        end else if (core_mode_xgs) begin
            header = xgs_header;
        end else begin
            header = {gpon_header, 24'd0};
        end
    end

    assign command = {header, stage1_handle_q, stage1_offset_q, stage1_payload_q, stage1_pad_q, stage1_tcont_q,
                      stage1_queue_q, stage1_last_fragment_q, stage1_last_q | ends_stage1};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage2_valid_q <= 1'b0;
            stage2_command_q <= '0;
        end else begin
            stage2_valid_q <= stage1_valid_q;
            if (stage1_valid_q) begin
                stage2_command_q <= command;
            end
        end
    end

    // Command FIFO behind the port register
    assign stage2_out = {stage2_command_q[127:1], stage2_command_q[0] | ends_stage2};
    // Decode the unused read index 3 as 2, so that the read is defined in every state
    assign fifo_head = fifo_read_q[1] ? fifo_q[2] : fifo_q[{1'b0, fifo_read_q[0]}];
    assign fifo_out = {fifo_head[127:1], fifo_head[0] | (ends_fifo & fifo_read_q == fifo_newest)};
    assign port_load = (fifo_count_q != 2'd0 | stage2_valid_q) & (~port_full_q | pop);
    assign fifo_pop = port_load & (fifo_count_q != 2'd0);
    assign fifo_push = stage2_valid_q & ~(port_load & (fifo_count_q == 2'd0));
    assign port_full_next = port_load | (port_full_q & ~pop);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < FIFO_DEPTH; i++) begin
                fifo_q[i] <= '0;
            end
            fifo_write_q <= '0;
            fifo_read_q <= '0;
            fifo_count_q <= '0;
        end else begin
            if (ends_fifo) begin
                fifo_q[fifo_newest][0] <= 1'b1;
            end
            if (fifo_push) begin
                fifo_q[fifo_write_q] <= stage2_out;
                fifo_write_q <= (fifo_write_q == 2'(FIFO_DEPTH - 1)) ? 2'd0 : fifo_write_q + 2'd1;
            end
            if (fifo_pop) begin
                fifo_read_q <= (fifo_read_q == 2'(FIFO_DEPTH - 1)) ? 2'd0 : fifo_read_q + 2'd1;
            end
            fifo_count_q <= fifo_count_q + {1'b0, fifo_push} - {1'b0, fifo_pop};
        end
    end

    // Port register, held while the ports are closed
    // The newest command is not offered before the next one or the end arrives, because only then is
    // it known whether it carries the allocation's last bit.
    always_comb begin
        if (port_load) begin
            port_next = (fifo_count_q != 2'd0) ? fifo_out : stage2_out;
        end else begin
            port_next = {cmd_data[127:1], cmd_data[0] | ends_port};
        end
    end

    assign newer_next = new_entry | stage1_valid_q | (3'(fifo_count_q) + 3'(fifo_push) != 3'(fifo_pop));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_full_q <= 1'b0;
            cmd_valid <= 1'b0;
            cmd_data <= '0;
        end else begin
            port_full_q <= port_full_next;
            cmd_valid <= port_full_next & ports_open & (port_next[0] | newer_next);
            cmd_data <= port_next;
        end
    end

endmodule
