// Switch ingress FIFO

module tm_ingress_fifo (
    input  logic        sw_clk,
    input  logic        sw_rst_n,
    input  logic        core_port_rst_n,
    input  logic        test_mode,
    input  logic        sw_desc_valid,
    output logic        sw_desc_ready,
    input  logic [47:0] sw_desc_data,
    input  logic        clk,
    input  logic        rst_n,
    input  logic        core_ready,
    output logic        ingress_valid,
    input  logic        ingress_ready,
    output logic [47:0] ingress_descriptor
);

    localparam int BUFFER_DEPTH = 3;

    function automatic logic [8:0] to_gray(input logic [8:0] binary);
        return binary ^ (binary >> 1);
    endfunction

    function automatic logic [8:0] from_gray(input logic [8:0] gray);
        logic [8:0] binary;
        binary[8] = gray[8];
        for (int i = 7; i >= 0; i--) begin
            binary[i] = binary[i + 1] ^ gray[i];
        end
        return binary;
    endfunction

    // Switch side

    logic       core_rst_sw_n;
    logic       write_rst_n;
    logic       input_valid_q;
    logic [47:0] input_data_q;
    logic       ready_offered_q;
    logic       ready_q;
    logic       write_up_q;
    logic [8:0] write_pointer_q;
    logic [8:0] write_gray_q;
    logic [8:0] release_gray_sw;
    logic       core_ready_sw;
    logic       accept;
    logic [8:0] used_entries;
    logic [9:0] committed_entries;
    logic [31:0] low_read;
    logic [31:0] high_read;
    logic        read_issue;
    logic [8:0]  read_pointer_q;
    logic [8:0]  read_gray_q;
    logic [8:0]  release_pointer_q;
    logic [8:0]  release_gray_q;

    // Release the core reset on sw_clk, so that a core reset clears this side at once
    tm_reset_sync u_core_reset (
        .clk       (sw_clk),
        .port_rst_n(core_port_rst_n),
        .test_mode (test_mode),
        .rst_n     (core_rst_sw_n)
    );

    assign write_rst_n = sw_rst_n & core_rst_sw_n;

    tm_sync #(.WIDTH(9)) u_release_gray_sync (
        .clk     (sw_clk),
        .rst_n   (write_rst_n),
        .async_in(release_gray_q),
        .sync_out(release_gray_sw)
    );

    tm_sync u_core_ready_sync (
        .clk     (sw_clk),
        .rst_n   (write_rst_n),
        .async_in(core_ready),
        .sync_out(core_ready_sw)
    );

    // Register the port
    always_ff @(posedge sw_clk or negedge write_rst_n) begin
        if (!write_rst_n) begin
            input_valid_q <= 1'b0;
            input_data_q <= '0;
            ready_offered_q <= 1'b0;
        end else begin
            input_valid_q <= sw_desc_valid;
            input_data_q <= sw_desc_data;
            ready_offered_q <= ready_q;
        end
    end

    assign accept = input_valid_q & ready_offered_q;

    // Keep room for this accept, one more under the ready now shown, and the next
    assign used_entries = write_pointer_q - from_gray(release_gray_sw);
    assign committed_entries = {1'b0, used_entries} + {9'd0, accept} + {9'd0, ready_q};

    always_ff @(posedge sw_clk or negedge write_rst_n) begin
        if (!write_rst_n) begin
            ready_q <= 1'b0;
            write_up_q <= 1'b0;
            write_pointer_q <= '0;
            write_gray_q <= '0;
        end else begin
            ready_q <= core_ready_sw & (committed_entries <= 10'd255);
            write_up_q <= 1'b1;
            if (accept) begin
                write_pointer_q <= write_pointer_q + 9'd1;
                write_gray_q <= to_gray(write_pointer_q + 9'd1);
            end
        end
    end

    assign sw_desc_ready = ready_q;

    // Descriptor store
    tm_sram_2p_256x32 u_ram_low (
        .write_clk    (sw_clk),
        .write_enable (accept),
        .write_address(write_pointer_q[7:0]),
        .write_data   (input_data_q[31:0]),
        .read_clk     (clk),
        .read_enable  (read_issue),
        .read_address (read_pointer_q[7:0]),
        .read_data    (low_read)
    );

    tm_sram_2p_256x32 u_ram_high (
        .write_clk    (sw_clk),
        .write_enable (accept),
        .write_address(write_pointer_q[7:0]),
        .write_data   ({16'd0, input_data_q[47:32]}),
        .read_clk     (clk),
        .read_enable  (read_issue),
        .read_address (read_pointer_q[7:0]),
        .read_data    (high_read)
    );

    // Core side

    logic [8:0]  write_gray_core;
    logic        write_up_core;
    logic        flush;
    logic        empty;
    logic        pop;
    logic [1:0]  credits_used_q;
    logic        inflight_q;
    logic        capture_valid_q;
    logic [47:0] capture_q;
    logic [47:0] buffer_q [BUFFER_DEPTH];
    logic [1:0]  buffer_write_q;
    logic [1:0]  buffer_read_q;
    logic [1:0]  buffer_count_q;

    tm_sync #(.WIDTH(9)) u_write_gray_sync (
        .clk     (clk),
        .rst_n   (rst_n),
        .async_in(write_gray_q),
        .sync_out(write_gray_core)
    );

    tm_sync u_write_up_sync (
        .clk     (clk),
        .rst_n   (rst_n),
        .async_in(write_up_q),
        .sync_out(write_up_core)
    );

    // Empty the core side while the switch side is in reset
    assign flush = ~write_up_core;
    assign empty = read_gray_q == write_gray_core;
    assign pop = ingress_valid & ingress_ready;

    // Read only when the buffer can take every read in flight
    assign read_issue = ~flush & ~empty & ((credits_used_q != 2'd3) | pop);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pointer_q <= '0;
            read_gray_q <= '0;
            release_pointer_q <= '0;
            release_gray_q <= '0;
            credits_used_q <= '0;
            inflight_q <= 1'b0;
            capture_valid_q <= 1'b0;
        end else if (flush) begin
            read_pointer_q <= '0;
            read_gray_q <= '0;
            release_pointer_q <= '0;
            release_gray_q <= '0;
            credits_used_q <= '0;
            inflight_q <= 1'b0;
            capture_valid_q <= 1'b0;
        end else begin
            if (read_issue) begin
                read_pointer_q <= read_pointer_q + 9'd1;
                read_gray_q <= to_gray(read_pointer_q + 9'd1);
            end
            // Free an entry only when the classifier takes it, so that the buffer counts in the 256
            if (pop) begin
                release_pointer_q <= release_pointer_q + 9'd1;
                release_gray_q <= to_gray(release_pointer_q + 9'd1);
            end
            credits_used_q <= credits_used_q + {1'b0, read_issue} - {1'b0, pop};
            inflight_q <= read_issue;
            capture_valid_q <= inflight_q;
        end
    end

    // Capture the macro outputs
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            capture_q <= '0;
        end else begin
            capture_q <= {high_read[15:0], low_read};
        end
    end

    // Output buffer
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < BUFFER_DEPTH; i++) begin
                buffer_q[i] <= '0;
            end
            buffer_write_q <= '0;
            buffer_read_q <= '0;
            buffer_count_q <= '0;
        end else if (flush) begin
            buffer_write_q <= '0;
            buffer_read_q <= '0;
            buffer_count_q <= '0;
        end else begin
            if (capture_valid_q) begin
                buffer_q[buffer_write_q] <= capture_q;
                buffer_write_q <= (buffer_write_q == 2'(BUFFER_DEPTH - 1)) ? 2'd0 : buffer_write_q + 2'd1;
            end
            if (pop) begin
                buffer_read_q <= (buffer_read_q == 2'(BUFFER_DEPTH - 1)) ? 2'd0 : buffer_read_q + 2'd1;
            end
            buffer_count_q <= buffer_count_q + {1'b0, capture_valid_q} - {1'b0, pop};
        end
    end

    assign ingress_valid = buffer_count_q != 2'd0;
    // Decode the unused read index 3 as 2, so that the read is defined in every state
    assign ingress_descriptor = buffer_read_q[1] ? buffer_q[2] : buffer_q[{1'b0, buffer_read_q[0]}];

endmodule
