// T-CONT occupancy and DBRu report

module tm_occupancy (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        ports_open,
    input  logic        occupancy_add_valid,
    input  logic [4:0]  occupancy_add_tcont,
    input  logic [13:0] occupancy_add_bytes,
    input  logic        occupancy_sub_valid,
    input  logic [4:0]  occupancy_sub_tcont,
    input  logic [13:0] occupancy_sub_bytes,
    input  logic        dbru_request_valid,
    input  logic [4:0]  dbru_request_tcont,
    output logic        dbru_valid,
    output logic [28:0] dbru_data,
    input  logic        reg_bus_request,
    input  logic        reg_bus_write,
    input  logic [15:2] reg_bus_address,
    output logic        occupancy_reg_done,
    output logic [31:0] occupancy_reg_read_data
);

    localparam int TCONTS = 32;

    logic [23:0] count_q [TCONTS];

    logic        add_valid_q;
    logic [4:0]  add_tcont_q;
    logic [14:0] add_delta_q;
    logic        sub_valid_q;
    logic [4:0]  sub_tcont_q;
    logic [13:0] sub_bytes_q;
    logic        same_tcont;
    logic [23:0] add_result;
    logic [23:0] sub_result;
    logic        request_q;
    logic [4:0]  request_tcont_q;
    logic        range_access;

    // Stage 1: merge an add and a subtract on one T-CONT into one signed change
    assign same_tcont = occupancy_add_valid & occupancy_sub_valid & (occupancy_add_tcont == occupancy_sub_tcont);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            add_valid_q <= 1'b0;
            add_tcont_q <= '0;
            add_delta_q <= '0;
            sub_valid_q <= 1'b0;
            sub_tcont_q <= '0;
            sub_bytes_q <= '0;
        end else begin
            add_valid_q <= occupancy_add_valid;
            add_tcont_q <= occupancy_add_tcont;
            add_delta_q <= {1'b0, occupancy_add_bytes} - (same_tcont ? {1'b0, occupancy_sub_bytes} : 15'd0);
            sub_valid_q <= occupancy_sub_valid & ~same_tcont;
            sub_tcont_q <= occupancy_sub_tcont;
            sub_bytes_q <= occupancy_sub_bytes;
        end
    end

    // Stage 2: update the counters
    assign add_result = count_q[add_tcont_q] + {{9{add_delta_q[14]}}, add_delta_q};
    assign sub_result = count_q[sub_tcont_q] - {10'd0, sub_bytes_q};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < TCONTS; i++) begin
                count_q[i] <= '0;
            end
        end else begin
            for (int i = 0; i < TCONTS; i++) begin
                if (add_valid_q & (add_tcont_q == 5'(i))) begin
                    count_q[i] <= add_result;
                end else if (sub_valid_q & (sub_tcont_q == 5'(i))) begin
                    count_q[i] <= sub_result;
                end
            end
        end
    end

    // DBRu report, registered at the port
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_q <= 1'b0;
            request_tcont_q <= '0;
            dbru_valid <= 1'b0;
            dbru_data <= '0;
        end else begin
            request_q <= dbru_request_valid;
            request_tcont_q <= dbru_request_tcont;
            dbru_valid <= request_q & ports_open;
            if (request_q) begin
                dbru_data <= {request_tcont_q, count_q[request_tcont_q]};
            end
        end
    end

    // OCCUPANCY[t] at 0x5000 + 4t
    assign range_access = reg_bus_request & (reg_bus_address[15:12] == 4'h5);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            occupancy_reg_done <= 1'b0;
            occupancy_reg_read_data <= '0;
        end else begin
            occupancy_reg_done <= range_access;
            if (range_access & ~reg_bus_write & (reg_bus_address[11:7] == 5'd0)) begin
                occupancy_reg_read_data <= {8'd0, count_q[reg_bus_address[6:2]]};
            end else begin
                occupancy_reg_read_data <= '0;
            end
        end
    end

endmodule
