// Random state after time 0

`timescale 1ns / 1ps

module random_start_tb;

  chapala_tm_tb bench ();

`ifdef SIM_REDRAW_STATE

  // Draw the start state again 1 ps in. The state drawn before time 0 is cleared when the bench's
  // first assignments reach the ports, even with no reset pulse, so only a later draw can stay unreset.
  initial begin
    #0.001;
    `SIM_REDRAW_STATE;
    $display("random start: state drawn again at 0.001 ns, resets at the ports %b%b%b", bench.dut.core_rst_n,
             bench.dut.sw_rst_n, bench.dut.reg_rst_n);
  end

`else

  initial begin
    $display("BENCH FAIL: the simulator set-up gives no way to draw a start state");
    $error("no random start");
    $finish;
  end

`endif

endmodule
