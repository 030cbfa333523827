// Control outputs after reset in four states

`timescale 1ns / 1ps

module control_x_tb;

  logic         clk_xgs = 1'b0;
  logic         clk_gpon = 1'b0;
  logic         sw_clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         core_rst_n;
  logic         sw_rst_n;
  logic         reg_rst_n;
  logic         pon_mode_xgs;
  logic         sw_desc_valid;
  logic         sw_desc_ready;
  logic [63:0]  sw_desc_data;
  logic         sw_drop_valid;
  logic         sw_drop_ready;
  logic [17:0]  sw_drop_handle;
  logic         alloc_valid;
  logic         alloc_ready;
  logic [23:0]  alloc_data;
  logic         alloc_start;
  logic         cmd_valid;
  logic         cmd_ready;
  logic [127:0] cmd_data;
  logic         dbru_valid;
  logic [28:0]  dbru_data;
  logic         reg_req;
  logic         reg_we;
  logic [15:0]  reg_addr;
  logic [31:0]  reg_wdata;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [15:0]  scan_out;

  chapala_tm dut (
    .clk_xgs(clk_xgs), .clk_gpon(clk_gpon), .core_rst_n(core_rst_n), .pon_mode_xgs(pon_mode_xgs),
    .sw_clk(sw_clk), .sw_rst_n(sw_rst_n), .sw_desc_valid(sw_desc_valid), .sw_desc_ready(sw_desc_ready),
    .sw_desc_data(sw_desc_data), .sw_drop_valid(sw_drop_valid), .sw_drop_ready(sw_drop_ready),
    .sw_drop_handle(sw_drop_handle), .alloc_valid(alloc_valid), .alloc_ready(alloc_ready),
    .alloc_data(alloc_data), .alloc_start(alloc_start), .cmd_valid(cmd_valid), .cmd_ready(cmd_ready),
    .cmd_data(cmd_data), .dbru_valid(dbru_valid), .dbru_data(dbru_data), .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n), .reg_req(reg_req), .reg_we(reg_we), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_ack(reg_ack), .reg_rdata(reg_rdata), .scan_clk(1'b0), .test_mode(1'b0), .scan_en(1'b0),
    .scan_in(16'h0), .scan_out(scan_out)
  );

  always #3.215 clk_xgs = ~clk_xgs;
  always #6.43 clk_gpon = ~clk_gpon;
  always #4.0 sw_clk = ~sw_clk;
  always #10.0 reg_clk = ~reg_clk;

  bit checking = 1'b0;
  int unknowns = 0;
  int samples = 0;

  function void check(string name, logic value);
    samples++;
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= 10) $display("X CHECK FAIL: %s is %b at %0.1f ns", name, value, $realtime);
    end
  endfunction

  // Sample each control output on its own clock once the resets are applied
  always @(posedge clk_xgs) if (checking) begin
    check("alloc_ready", alloc_ready);
    check("cmd_valid", cmd_valid);
    check("dbru_valid", dbru_valid);
  end
  always @(posedge sw_clk) if (checking) begin
    check("sw_desc_ready", sw_desc_ready);
    check("sw_drop_valid", sw_drop_valid);
  end
  always @(posedge reg_clk) if (checking) check("reg_ack", reg_ack);

  initial begin
    bit skip_reset;
    skip_reset = $test$plusargs("skip_core_reset");
    pon_mode_xgs = 1'b1;
    sw_desc_valid = 1'b0;
    sw_desc_data = '0;
    sw_drop_ready = 1'b1;
    alloc_valid = 1'b0;
    alloc_data = '0;
    alloc_start = 1'b0;
    cmd_ready = 1'b1;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    core_rst_n = skip_reset;
    sw_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(100.0);
    checking = 1'b1;
    #(300.0);
    core_rst_n = 1'b1;
    sw_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    $display("%0.1f ns: resets released, checking control outputs", $realtime);

    // one descriptor, one register read and one allocation
    #(3000.0);
    @(posedge sw_clk);
    #0.5;
    sw_desc_valid = 1'b1;
    sw_desc_data = {16'h0, 16'd77, 14'd64, 18'd5};
    @(posedge sw_clk);
    while (sw_desc_ready !== 1'b1) @(posedge sw_clk);
    #0.5;
    sw_desc_valid = 1'b0;
    @(posedge reg_clk);
    #0.5;
    reg_req = 1'b1;
    reg_addr = 16'h0004;
    @(posedge reg_clk);
    #0.5;
    reg_req = 1'b0;
    @(posedge clk_xgs);
    #0.5;
    alloc_valid = 1'b1;
    alloc_data = {1'b1, 18'd1000, 5'd0};
    @(posedge clk_xgs);
    while (alloc_ready !== 1'b1) @(posedge clk_xgs);
    #0.5;
    alloc_valid = 1'b0;
    repeat (70) @(posedge clk_xgs);
    #0.5;
    alloc_start = 1'b1;
    @(posedge clk_xgs);
    #0.5;
    alloc_start = 1'b0;
    #(2000.0);
    if (unknowns == 0 && samples > 0) $display("X CHECK PASS: %0d samples of six control outputs", samples);
    else begin
      $display("X CHECK FAIL: %0d unknown samples of %0d", unknowns, samples);
      $error("control outputs unknown after reset");
    end
    $finish;
  end

endmodule
