// Drop return FIFO

module tm_drop_return (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        classifier_drop_valid,
    output logic        classifier_drop_ready,
    input  logic [17:0] classifier_drop_handle,
    input  logic        enqueue_drop_valid,
    output logic        enqueue_drop_ready,
    input  logic [17:0] enqueue_drop_handle,
    input  logic        pick_drop_valid,
    output logic        pick_drop_ready,
    input  logic [17:0] pick_drop_handle,
    input  logic        sw_clk,
    input  logic        sw_rst_n,
    input  logic        core_port_rst_n,
    input  logic        test_mode,
    output logic        sw_drop_valid,
    input  logic        sw_drop_ready,
    output logic [17:0] sw_drop_handle
);

    localparam int DEPTH = 16;

    function automatic logic [4:0] to_gray(input logic [4:0] binary);
        return binary ^ (binary >> 1);
    endfunction

    logic [17:0] entry_q [DEPTH];
    logic [4:0]  write_pointer_q;
    logic [4:0]  write_gray_q;
    logic [4:0]  release_gray_core;
    logic        read_up_core;
    logic        flush;
    logic        full;
    logic        write;
    logic [17:0] write_handle;
    logic        core_rst_sw_n;
    logic        read_rst_n;
    logic        read_up_q;
    logic [4:0]  read_pointer_q;
    logic [4:0]  read_gray_q;
    logic [4:0]  release_pointer_q;
    logic [4:0]  release_gray_q;
    logic [4:0]  write_gray_sw;
    logic        empty;
    logic        load;
    logic        valid_q;
    logic [17:0] handle_q;

    // Core side

    tm_sync #(.WIDTH(5)) u_release_gray_sync (
        .clk     (clk),
        .rst_n   (rst_n),
        .async_in(release_gray_q),
        .sync_out(release_gray_core)
    );

    tm_sync u_read_up_sync (
        .clk     (clk),
        .rst_n   (rst_n),
        .async_in(read_up_q),
        .sync_out(read_up_core)
    );

    // Hold the drop sources while the switch side is in reset
    assign flush = ~read_up_core;
    assign full = write_gray_q == {~release_gray_core[4:3], release_gray_core[2:0]};

    // Take channel 0 first, then 1, then 2
    assign classifier_drop_ready = ~flush & ~full;
    assign enqueue_drop_ready = ~flush & ~full & ~classifier_drop_valid;
    assign pick_drop_ready = ~flush & ~full & ~classifier_drop_valid & ~enqueue_drop_valid;

    assign write = (classifier_drop_valid | enqueue_drop_valid | pick_drop_valid) & ~flush & ~full;

    always_comb begin
        if (classifier_drop_valid) begin
            write_handle = classifier_drop_handle;
        end else if (enqueue_drop_valid) begin
            write_handle = enqueue_drop_handle;
        end else begin
            write_handle = pick_drop_handle;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < DEPTH; i++) begin
                entry_q[i] <= '0;
            end
        end else if (write) begin
            entry_q[write_pointer_q[3:0]] <= write_handle;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer_q <= '0;
            write_gray_q <= '0;
        end else if (flush) begin
            write_pointer_q <= '0;
            write_gray_q <= '0;
        end else if (write) begin
            write_pointer_q <= write_pointer_q + 5'd1;
            write_gray_q <= to_gray(write_pointer_q + 5'd1);
        end
    end

    // Switch side

    // Release the core reset on sw_clk, so that a core reset clears this side at once
    tm_reset_sync u_core_reset (
        .clk       (sw_clk),
        .port_rst_n(core_port_rst_n),
        .test_mode (test_mode),
        .rst_n     (core_rst_sw_n)
    );

    assign read_rst_n = sw_rst_n & core_rst_sw_n;

    tm_sync #(.WIDTH(5)) u_write_gray_sync (
        .clk     (sw_clk),
        .rst_n   (read_rst_n),
        .async_in(write_gray_q),
        .sync_out(write_gray_sw)
    );

    assign empty = read_gray_q == write_gray_sw;

    // Load the port register when it is empty or taken
    assign load = ~empty & (~valid_q | sw_drop_ready);

    always_ff @(posedge sw_clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
            read_up_q <= 1'b0;
            read_pointer_q <= '0;
            read_gray_q <= '0;
            release_pointer_q <= '0;
            release_gray_q <= '0;
            valid_q <= 1'b0;
            handle_q <= '0;
        end else begin
            read_up_q <= 1'b1;
            if (load) begin
                read_pointer_q <= read_pointer_q + 5'd1;
                read_gray_q <= to_gray(read_pointer_q + 5'd1);
                handle_q <= entry_q[read_pointer_q[3:0]];
            end
            // Free an entry only when the switch takes it, so that the port register counts in the 16
            if (valid_q & sw_drop_ready) begin
                release_pointer_q <= release_pointer_q + 5'd1;
                release_gray_q <= to_gray(release_pointer_q + 5'd1);
            end
            valid_q <= load | (valid_q & ~sw_drop_ready);
        end
    end

    assign sw_drop_valid = valid_q;
    assign sw_drop_handle = handle_q;

endmodule
