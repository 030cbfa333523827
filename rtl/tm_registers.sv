// Register port and register bus

module tm_registers (
    input  logic        reg_clk,
    input  logic        reg_rst_n,
    input  logic        core_port_rst_n,
    input  logic        test_mode,
    input  logic        reg_req,
    input  logic        reg_we,
    input  logic [15:0] reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,
    input  logic        clk,
    input  logic        rst_n,
    input  logic        core_ready,
    output logic        reg_bus_request,
    output logic        reg_bus_write,
    output logic [15:2] reg_bus_address,
    output logic [31:0] reg_bus_write_data,
    input  logic        classifier_reg_done,
    input  logic [31:0] classifier_reg_read_data,
    input  logic        queue_table_reg_done,
    input  logic [31:0] queue_table_reg_read_data,
    input  logic        slot_array_reg_done,
    input  logic [31:0] slot_array_reg_read_data,
    input  logic        statistics_reg_done,
    input  logic [31:0] statistics_reg_read_data,
    input  logic        occupancy_reg_done,
    input  logic [31:0] occupancy_reg_read_data,
    input  logic        count_drop_miss,
    input  logic        count_drop_length,
    input  logic        count_drop_port,
    input  logic        count_alloc_error,
    input  logic        core_mode_xgs,
    input  logic        mode_change_busy,
    input  logic [10:0] free_descriptors
);

    localparam logic [31:0] BLOCK_ID = 32'h43544D01;

    typedef enum logic [2:0] {
        TARGET_OWN,
        TARGET_CLASSIFIER,
        TARGET_QUEUE_TABLE,
        TARGET_SLOT_ARRAY,
        TARGET_STATISTICS,
        TARGET_OCCUPANCY
    } target_t;

    // Register clock side

    logic        core_rst_reg_n;
    logic        port_rst_n;
    logic        request_q;
    logic        write_q;
    logic [15:2] address_q;
    logic [24:0] write_data_q;
    logic        pending_q;
    logic        port_up_q;
    logic        expecting_q;
    logic        idle;
    logic        launch;
    logic        complete;
    logic        request_toggle_q;
    logic        hold_write_q;
    logic [15:2] hold_address_q;
    logic [24:0] hold_write_data_q;
    logic        acknowledge_sync;
    logic        acknowledge_toggle_q;
    logic [31:0] read_data_hold_q;

    // Release the core reset on reg_clk, so that a core reset also clears the crossing
    tm_reset_sync u_core_reset (
        .clk       (reg_clk),
        .port_rst_n(core_port_rst_n),
        .test_mode (test_mode),
        .rst_n     (core_rst_reg_n)
    );

    assign port_rst_n = reg_rst_n & core_rst_reg_n;

    // Mark the register side up, as data, so that its reset only stops new requests
    always_ff @(posedge reg_clk or negedge port_rst_n) begin
        if (!port_rst_n) begin
            port_up_q <= 1'b0;
        end else begin
            port_up_q <= 1'b1;
        end
    end

    tm_sync u_acknowledge_sync (
        .clk     (reg_clk),
        .rst_n   (core_rst_reg_n),
        .async_in(acknowledge_toggle_q),
        .sync_out(acknowledge_sync)
    );

    // A request after a register reset waits for one still in the core
    assign idle = request_toggle_q == acknowledge_sync;
    assign launch = (request_q | pending_q) & idle;
    assign complete = expecting_q & idle;

    // Register the port and launch requests. A register reset must not clear these flip-flops directly,
    // because an asynchronous clear in the cycle of a launch could hand the core a torn request.
    always_ff @(posedge reg_clk or negedge core_rst_reg_n) begin
        if (!core_rst_reg_n) begin
            request_q <= 1'b0;
            write_q <= 1'b0;
            address_q <= '0;
            write_data_q <= '0;
            pending_q <= 1'b0;
            request_toggle_q <= 1'b0;
            hold_write_q <= 1'b0;
            hold_address_q <= '0;
            hold_write_data_q <= '0;
        end else begin
            request_q <= reg_req & port_up_q;
            if (!(request_q | pending_q)) begin
                write_q <= reg_we;
                address_q <= reg_addr[15:2];
                write_data_q <= {reg_wdata[31], reg_wdata[23:0]};
            end
            pending_q <= (request_q | pending_q) & ~launch & port_up_q;
            if (launch) begin
                request_toggle_q <= ~request_toggle_q;
                hold_write_q <= write_q;
                hold_address_q <= address_q;
                hold_write_data_q <= write_data_q;
            end
        end
    end

    // Acknowledge only requests launched since the last register reset
    always_ff @(posedge reg_clk or negedge port_rst_n) begin
        if (!port_rst_n) begin
            expecting_q <= 1'b0;
            reg_ack <= 1'b0;
            reg_rdata <= '0;
        end else begin
            expecting_q <= launch | (expecting_q & ~complete);
            reg_ack <= complete;
            if (complete) begin
                reg_rdata <= read_data_hold_q;
            end
        end
    end

    // Core side

    logic        request_sync;
    logic        busy_q;
    logic        start;
    target_t     target_q;
    target_t     target_next;
    logic        own_done_q;
    logic [31:0] own_read_data_q;
    logic [31:0] own_read_data;
    logic        done;
    logic [31:0] done_data;
    logic [31:0] drop_miss_q;
    logic [31:0] drop_length_q;
    logic [31:0] drop_port_q;
    logic [31:0] alloc_errors_q;
    logic [24:0] bus_write_data_q;

    tm_sync u_request_sync (
        .clk     (clk),
        .rst_n   (rst_n),
        .async_in(request_toggle_q),
        .sync_out(request_sync)
    );

    // Hold requests until the memories are initialized
    assign start = (request_sync != acknowledge_toggle_q) & ~busy_q & core_ready;

    always_comb begin
        case (hold_address_q[15:12])
            4'h1: target_next = TARGET_CLASSIFIER;
            4'h2: target_next = TARGET_QUEUE_TABLE;
            4'h3: target_next = TARGET_SLOT_ARRAY;
            4'h4: target_next = TARGET_STATISTICS;
            4'h5: target_next = TARGET_OCCUPANCY;
            default: target_next = TARGET_OWN;
        endcase
    end

    always_comb begin
        case (target_q)
            TARGET_CLASSIFIER: begin
                done = classifier_reg_done;
                done_data = classifier_reg_read_data;
            end
            TARGET_QUEUE_TABLE: begin
                done = queue_table_reg_done;
                done_data = queue_table_reg_read_data;
            end
            TARGET_SLOT_ARRAY: begin
                done = slot_array_reg_done;
                done_data = slot_array_reg_read_data;
            end
            TARGET_STATISTICS: begin
                done = statistics_reg_done;
                done_data = statistics_reg_read_data;
            end
            TARGET_OCCUPANCY: begin
                done = occupancy_reg_done;
                done_data = occupancy_reg_read_data;
            end
            default: begin
                done = own_done_q;
                done_data = own_read_data_q;
            end
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy_q <= 1'b0;
            target_q <= TARGET_OWN;
            reg_bus_request <= 1'b0;
            reg_bus_write <= 1'b0;
            reg_bus_address <= '0;
            bus_write_data_q <= '0;
            acknowledge_toggle_q <= 1'b0;
            read_data_hold_q <= '0;
        end else begin
            reg_bus_request <= start;
            if (start) begin
                busy_q <= 1'b1;
                target_q <= target_next;
                reg_bus_write <= hold_write_q;
                reg_bus_address <= hold_address_q;
                bus_write_data_q <= hold_write_data_q;
            end else if (busy_q & done) begin
                busy_q <= 1'b0;
                acknowledge_toggle_q <= request_sync;
                read_data_hold_q <= reg_bus_write ? 32'd0 : done_data;
            end
        end
    end

    // No register takes bits 30:24 of a write, so the request carries only bit 31 and bits 23:0.
    assign reg_bus_write_data = {bus_write_data_q[24], 7'd0, bus_write_data_q[23:0]};

    // Own registers, answered one cycle after the request
    always_comb begin
        own_read_data = '0;
        if (reg_bus_address[15:12] == 4'h0) begin
            case (reg_bus_address[11:2])
                10'h000: own_read_data = BLOCK_ID;
                10'h001: own_read_data = {5'd0, free_descriptors, 14'd0, mode_change_busy, core_mode_xgs};
                10'h004: own_read_data = drop_miss_q;
                10'h005: own_read_data = drop_length_q;
                10'h006: own_read_data = drop_port_q;
                10'h007: own_read_data = alloc_errors_q;
                default: own_read_data = '0;
            endcase
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            own_done_q <= 1'b0;
            own_read_data_q <= '0;
        end else begin
            own_done_q <= reg_bus_request & (target_q == TARGET_OWN);
            own_read_data_q <= own_read_data;
        end
    end

    // Drop and allocation error counters
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drop_miss_q <= '0;
            drop_length_q <= '0;
            drop_port_q <= '0;
            alloc_errors_q <= '0;
        end else begin
            drop_miss_q <= drop_miss_q + {31'd0, count_drop_miss};
            drop_length_q <= drop_length_q + {31'd0, count_drop_length};
            drop_port_q <= drop_port_q + {31'd0, count_drop_port};
            alloc_errors_q <= alloc_errors_q + {31'd0, count_alloc_error};
        end
    end

endmodule
