// Glitch-free PON clock mux

module tm_clock_mux (
    input  logic clk_xgs,
    input  logic clk_gpon,
    input  logic port_rst_n,
    input  logic test_mode,
    input  logic select_xgs,
    output logic core_clk,
    output logic xgs_active,
    output logic gpon_active
);

    logic xgs_rst_n;
    logic gpon_rst_n;
    logic xgs_request;
    logic gpon_request;
    logic xgs_request_sync;
    logic gpon_request_sync;
    logic xgs_clk_n;
    logic gpon_clk_n;
    logic xgs_enable;
    logic gpon_enable;
    logic xgs_enable_n;
    logic gpon_enable_n;
    logic xgs_gated_n;
    logic gpon_gated_n;

    // Release the reset on each PON clock
    tm_reset_sync u_xgs_reset (
        .clk       (clk_xgs),
        .port_rst_n(port_rst_n),
        .test_mode (test_mode),
        .rst_n     (xgs_rst_n)
    );

    tm_reset_sync u_gpon_reset (
        .clk       (clk_gpon),
        .port_rst_n(port_rst_n),
        .test_mode (test_mode),
        .rst_n     (gpon_rst_n)
    );

    // Request a side only once the other side has stopped
    assign xgs_request = select_xgs & gpon_enable_n;
    assign gpon_request = ~select_xgs & xgs_enable_n;

    tm_sync u_xgs_sync (
        .clk     (clk_xgs),
        .rst_n   (xgs_rst_n),
        .async_in(xgs_request),
        .sync_out(xgs_request_sync)
    );

    tm_sync u_gpon_sync (
        .clk     (clk_gpon),
        .rst_n   (gpon_rst_n),
        .async_in(gpon_request),
        .sync_out(gpon_request_sync)
    );

    // Change each enable on its falling edge, while its clock is low
    sg13g2_inv_1 u_xgs_clk_inv (
        .A(clk_xgs),
        .Y(xgs_clk_n)
    );

    sg13g2_inv_1 u_gpon_clk_inv (
        .A(clk_gpon),
        .Y(gpon_clk_n)
    );

    sg13g2_dfrbp_1 u_xgs_enable (
        .CLK    (xgs_clk_n),
        .D      (xgs_request_sync),
        .RESET_B(xgs_rst_n),
        .Q      (xgs_enable),
        .Q_N    (xgs_enable_n)
    );

    sg13g2_dfrbp_1 u_gpon_enable (
        .CLK    (gpon_clk_n),
        .D      (gpon_request_sync),
        .RESET_B(gpon_rst_n),
        .Q      (gpon_enable),
        .Q_N    (gpon_enable_n)
    );

    // Gate and merge with NAND pairs so that rise and fall delays cancel
    sg13g2_nand2_2 u_xgs_gate (
        .A(clk_xgs),
        .B(xgs_enable),
        .Y(xgs_gated_n)
    );

    sg13g2_nand2_2 u_gpon_gate (
        .A(clk_gpon),
        .B(gpon_enable),
        .Y(gpon_gated_n)
    );

    sg13g2_nand2_2 u_out (
        .A(xgs_gated_n),
        .B(gpon_gated_n),
        .Y(core_clk)
    );

    assign xgs_active = xgs_enable;
    assign gpon_active = gpon_enable;

endmodule
