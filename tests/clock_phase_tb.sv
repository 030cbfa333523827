// Core clock phase check of the mode-change run

`timescale 1ns / 1ps

module clock_phase_tb;

  chapala_tm_tb bench ();

  real     min_phase_ns;
  real     last_rise;
  real     last_fall;
  real     shortest_high;
  real     shortest_low;
  int      phases;
  int      violations;

  initial begin
    string text;
    min_phase_ns = 3.2;
    if ($value$plusargs("min_phase_ns=%s", text)) min_phase_ns = text.atoreal();
    last_rise = -1.0;
    last_fall = -1.0;
    shortest_high = 1.0e9;
    shortest_low = 1.0e9;
    phases = 0;
    violations = 0;
  end

  // Measure every phase once the core reset has been released
  always @(bench.dut.u_clock_mux.core_clk) begin
    if (!bench.core_rst_n || $isunknown(bench.dut.u_clock_mux.core_clk)) begin
      last_rise = -1.0;
      last_fall = -1.0;
    end else if (bench.dut.u_clock_mux.core_clk) begin
      if (last_fall >= 0.0 && last_rise >= 0.0) check_phase("low", $realtime - last_fall);
      last_rise = $realtime;
    end else begin
      if (last_rise >= 0.0 && last_fall >= 0.0) check_phase("high", $realtime - last_rise);
      last_fall = $realtime;
    end
  end

  function void check_phase(string which, real length);
    phases++;
    if (which == "high" && length < shortest_high) shortest_high = length;
    if (which == "low" && length < shortest_low) shortest_low = length;
    if (length < min_phase_ns) begin
      violations++;
      if (violations <= 10)
        $display("PHASE CHECK FAIL: %s phase of %0.3f ns at %0.3f ns, limit %0.3f ns", which, length, $realtime,
                 min_phase_ns);
    end
  endfunction

  final begin
    $display("PHASE CHECK %s: %0d phases, shortest high %0.3f ns, shortest low %0.3f ns, limit %0.3f ns",
             (violations == 0 && phases > 0) ? "PASS" : "FAIL", phases, shortest_high, shortest_low, min_phase_ns);
  end

endmodule
