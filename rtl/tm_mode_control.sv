// Rate mode change and core ready

module tm_mode_control #(
    parameter int INIT_UNITS = 1
) (
    input  logic                  clk,
    input  logic                  rst_n,
    input  logic                  pon_mode_xgs,
    input  logic                  xgs_active,
    input  logic                  gpon_active,
    input  logic                  allocation_idle,
    input  logic [INIT_UNITS-1:0] init_done,
    output logic                  clock_select_xgs,
    output logic                  core_mode_xgs,
    output logic                  ports_open,
    output logic                  recompute,
    output logic                  core_ready,
    output logic                  mode_change_busy
);

    // The alloc_ready register adds one cycle and the active flags take two, so alloc_ready rises on the 32nd new edge
    localparam int SETTLE_CYCLES = 28;

    typedef enum logic [1:0] {
        STATE_OPEN,
        STATE_CLOSING,
        STATE_SWITCHING,
        STATE_SETTLING
    } state_t;

    state_t     state_q;
    logic       mode_gpon_sync;
    logic [1:0] active_sync;
    logic       clock_select_gpon_q;
    logic       core_mode_gpon_q;
    logic       closed_q;
    logic       differs;
    logic       new_side_running;
    logic [4:0] settle_count_q;

    // Keep the mode, the clock select and the core mode as GPON flags, so that every register resets to 0
    tm_sync u_mode_sync (
        .clk     (clk),
        .rst_n   (rst_n),
        .async_in(!pon_mode_xgs),
        .sync_out(mode_gpon_sync)
    );

    tm_sync #(.WIDTH(2)) u_active_sync (
        .clk     (clk),
        .rst_n   (rst_n),
        .async_in({xgs_active, gpon_active}),
        .sync_out(active_sync)
    );

    // Close the notch ports as soon as the synchronized mode differs
    assign differs = mode_gpon_sync != clock_select_gpon_q;
    assign ports_open = ~closed_q & ~differs;
    assign mode_change_busy = (state_q != STATE_OPEN) | differs;
    assign new_side_running = active_sync == {~clock_select_gpon_q, clock_select_gpon_q};
    assign clock_select_xgs = ~clock_select_gpon_q;
    assign core_mode_xgs = ~core_mode_gpon_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state_q <= STATE_OPEN;
            closed_q <= 1'b0;
            clock_select_gpon_q <= 1'b0;
            core_mode_gpon_q <= 1'b0;
            recompute <= 1'b0;
            settle_count_q <= '0;
        end else begin
            recompute <= 1'b0;
            case (state_q)
                STATE_OPEN: begin
                    if (differs) begin
                        state_q <= STATE_CLOSING;
                        closed_q <= 1'b1;
                    end
                end
                // Switch only with no allocation active
                STATE_CLOSING: begin
                    if (!differs) begin
                        state_q <= STATE_OPEN;
                        closed_q <= 1'b0;
                    end else if (allocation_idle) begin
                        state_q <= STATE_SWITCHING;
                        clock_select_gpon_q <= mode_gpon_sync;
                    end
                end
                // The core clock stops here and runs again from the new side
                STATE_SWITCHING: begin
                    if (new_side_running) begin
                        state_q <= STATE_SETTLING;
                        core_mode_gpon_q <= clock_select_gpon_q;
                        recompute <= 1'b1;
                        settle_count_q <= 5'(SETTLE_CYCLES - 1);
                    end
                end
                default: begin
                    if (settle_count_q == 5'd0) begin
                        state_q <= STATE_OPEN;
                        closed_q <= 1'b0;
                    end else begin
                        settle_count_q <= settle_count_q - 5'd1;
                    end
                end
            endcase
        end
    end

    // Combine the memory initializations
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_ready <= 1'b0;
        end else begin
            core_ready <= &init_done;
        end
    end

endmodule
