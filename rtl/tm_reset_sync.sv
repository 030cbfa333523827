// Reset synchronizer with test bypass

module tm_reset_sync (
    input  logic clk,
    input  logic port_rst_n,
    input  logic test_mode,
    output logic rst_n
);

    logic sync_first;
    logic sync_last;

    // Assert at once, release after two edges
    always_ff @(posedge clk or negedge port_rst_n) begin
        if (!port_rst_n) begin
            sync_first <= 1'b0;
            sync_last <= 1'b0;
        end else begin
            sync_first <= 1'b1;
            sync_last <= sync_first;
        end
    end

    // Take the port reset directly in test mode, so that scan shift can never reset the chains
    sg13g2_mux2_1 u_bypass (
        .A0(sync_last),
        .A1(port_rst_n),
        .S (test_mode),
        .X (rst_n)
    );

endmodule
