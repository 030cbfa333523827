// Scan clock mux at a clock root

module tm_clock_test_mux (
    input  logic func_clk,
    input  logic scan_clk,
    input  logic test_mode,
    output logic clk_out
);

    logic test_mode_n;
    logic func_n;
    logic scan_n;

    // Build the mux from NAND pairs so that rise and fall delays cancel and the duty cycle is kept
    sg13g2_inv_1 u_select_inv (
        .A(test_mode),
        .Y(test_mode_n)
    );

    sg13g2_nand2_2 u_func_gate (
        .A(func_clk),
        .B(test_mode_n),
        .Y(func_n)
    );

    sg13g2_nand2_2 u_scan_gate (
        .A(scan_clk),
        .B(test_mode),
        .Y(scan_n)
    );

    sg13g2_nand2_2 u_out (
        .A(func_n),
        .B(scan_n),
        .Y(clk_out)
    );

endmodule
