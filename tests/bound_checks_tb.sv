// Testbench runs with checks bound into the scheduler and the linked list

`timescale 1ns / 1ps

module bound_checks_tb;

  chapala_tm_tb bench ();

  // Sum the failures of the bound checks once the run has ended
  final begin
    int failures;
    failures = bench.dut.u_scheduler.u_scheduler_checks.errors + bench.dut.u_linked_list.u_linked_list_checks.errors;
    $display("bound checks: %0d DRR rounds, %0d pops, %0d pushes, %0d chase reads, %0d epoch changes",
             bench.dut.u_scheduler.u_scheduler_checks.rounds, bench.dut.u_linked_list.u_linked_list_checks.pops,
             bench.dut.u_linked_list.u_linked_list_checks.pushes,
             bench.dut.u_linked_list.u_linked_list_checks.chase_reads,
             bench.dut.u_linked_list.u_linked_list_checks.epoch_changes);
    if (failures == 0) $display("BOUND CHECKS PASS");
    else $display("BOUND CHECKS FAIL: %0d failures", failures);
  end

endmodule

bind tm_scheduler tm_scheduler_checks u_scheduler_checks (
    .clk               (clk),
    .rst_n             (rst_n),
    .apply_round_q     (apply_round_q),
    .apply_set_q       (apply_set_q),
    .apply_round_hit_q (apply_round_hit_q),
    .class_q           (class_q),
    .deficit_q         (deficit_q)
);

bind tm_linked_list tm_linked_list_checks u_linked_list_checks (
    .clk                  (clk),
    .rst_n                (rst_n),
    .init_done_q          (init_done_q),
    .pop_go               (pop_go),
    .pop_bank             (pop_bank),
    .free_go              (free_go),
    .free_bank            (free_bank),
    .free_entry           (free_entry),
    .pop_done             (pop_done),
    .pop_empty            (pop_empty),
    .pop_index            (pop_index),
    .chase_go             (chase_go),
    .chase_epoch          (chase_epoch),
    .chase_response_valid (chase_response_valid),
    .chase_response_epoch (chase_response_epoch)
);
