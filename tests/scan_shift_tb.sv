// Scan shift through every chain

`timescale 1ns / 10ps

module scan_shift_tb;

  localparam int Chains = 16;
  localparam int Margin = 64;
  localparam real HalfPeriod = 20.0;

  logic         scan_clk = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  chapala_tm dut (
    .clk_xgs(1'b0), .clk_gpon(1'b0), .sw_clk(1'b0), .reg_clk(1'b0),
    .core_rst_n(1'b1), .sw_rst_n(1'b1), .reg_rst_n(1'b1), .pon_mode_xgs(1'b1),
    .sw_desc_valid(1'b0), .sw_desc_ready(), .sw_desc_data(64'd0),
    .sw_drop_valid(), .sw_drop_ready(1'b0), .sw_drop_handle(),
    .alloc_valid(1'b0), .alloc_ready(), .alloc_data(24'd0), .alloc_start(1'b0),
    .cmd_valid(), .cmd_ready(1'b0), .cmd_data(),
    .dbru_valid(), .dbru_data(),
    .reg_req(1'b0), .reg_we(1'b0), .reg_addr(16'd0), .reg_wdata(32'd0), .reg_ack(), .reg_rdata(),
    .scan_clk(scan_clk), .test_mode(1'b1), .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out)
  );

  int length [Chains];
  int longest;
  int shifts;
  bit sent [Chains][$];
  logic seen [Chains][$];

  // Pseudo-random bits, a different sequence for each chain
  function automatic bit [15:0] lfsr_step(bit [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  // Shifts after which chain's output matches everything sent, or -1
  function automatic int seen_length(int chain);
    for (int delay = 1; delay <= shifts - Margin / 2; delay++) begin
      bit match;
      match = 1'b1;
      for (int shift = delay; shift <= shifts && match; shift++) begin
        if (seen[chain][shift - 1] !== logic'(sent[chain][shift - delay])) match = 1'b0;
      end
      if (match) return delay;
    end
    return -1;
  endfunction

  initial begin
    bit [15:0] state [Chains];
    int failures;

    // Read the chain lengths
    failures = 0;
    longest = 0;
    for (int chain = 0; chain < Chains; chain++) begin
      string name;
      name = $sformatf("chain_length_%0d=%%d", chain);
      if (!$value$plusargs(name, length[chain]) || length[chain] < 1) begin
        $display("SCAN CHECK FAIL: no length for chain %0d", chain);
        $error("missing chain length");
        $finish;
      end
      if (length[chain] > longest) longest = length[chain];
      state[chain] = 16'hACE1 ^ (16'(chain) * 16'h1F35);
    end
    shifts = longest + Margin;
    $display("scan: %0d chains, longest %0d, shifting %0d bits at %0.1f ns", Chains, longest, shifts, 2 * HalfPeriod);

    // Settle in test mode before the first edge
    #(4 * HalfPeriod);

    // Shift, driving at the falling edge and sampling just before it
    for (int shift = 0; shift < shifts; shift++) begin
      for (int chain = 0; chain < Chains; chain++) begin
        state[chain] = lfsr_step(state[chain]);
        scan_in[chain] = state[chain][0];
        sent[chain].push_back(state[chain][0]);
      end
      #(HalfPeriod) scan_clk = 1'b1;
      #(HalfPeriod - 1.0);
      for (int chain = 0; chain < Chains; chain++) seen[chain].push_back(scan_out[chain]);
      #(1.0) scan_clk = 1'b0;
      if ((shift + 1) % 250 == 0) $display("scan: %0d of %0d shifts", shift + 1, shifts);
    end

    // Compare each output with its input, delayed by the chain length
    for (int chain = 0; chain < Chains; chain++) begin
      int errors;
      int found;
      errors = 0;
      for (int shift = length[chain]; shift <= shifts; shift++) begin
        if (seen[chain][shift - 1] !== logic'(sent[chain][shift - length[chain]])) errors++;
      end
      found = seen_length(chain);
      $display("scan: chain %0d length %0d, seen %s, %0d of %0d bits wrong", chain, length[chain],
               found < 0 ? "no match" : $sformatf("%0d", found), errors, shifts - length[chain] + 1);
      if (errors != 0 || found != length[chain]) failures++;
    end

    if (failures == 0) begin
      $display("SCAN CHECK PASS: %0d chains", Chains);
    end else begin
      $display("SCAN CHECK FAIL: %0d of %0d chains", failures, Chains);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
