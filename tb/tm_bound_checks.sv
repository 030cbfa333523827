// Checks bound into the scheduler and the linked list

`timescale 1ns / 1ps

module tm_scheduler_checks (
    input logic        clk,
    input logic        rst_n,
    input logic        apply_round_q,
    input logic        apply_set_q,
    input logic [7:0]  apply_round_hit_q,
    input logic [1:0]  class_q [2][8],
    input logic [17:0] deficit_q [2][8]
);

    localparam int DEFICIT_LIMIT = 131071 + 16392;
    localparam int REPORT_LIMIT = 10;

    int          errors;
    int          rounds;
    logic        last_round;
    logic        last_set;
    logic [1:0]  last_class;
    logic [7:0]  last_hit;
    logic [17:0] last_deficit [8];

    function automatic logic [1:0] round_class(logic set, logic [7:0] hit);
        for (int queue = 0; queue < 8; queue++) if (hit[queue]) return class_q[set][queue];
        return 2'd0;
    endfunction

    int          reported [3];

    // Print the first failures of each kind
    function void report(int kind, string message);
        errors++;
        reported[kind]++;
        if (reported[kind] <= REPORT_LIMIT) $display("ERROR %0t ns: scheduler check: %s", $realtime, message);
    endfunction

    initial begin
        errors = 0;
        rounds = 0;
        for (int kind = 0; kind < 3; kind++) reported[kind] = 0;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_round <= 1'b0;
            last_set <= 1'b0;
            last_class <= '0;
            last_hit <= '0;
        end else begin

            // compare the round applied now with the one applied in the cycle before
            if (apply_round_q) begin
                rounds++;
                if (last_round && last_set == apply_set_q && last_class == round_class(apply_set_q, apply_round_hit_q))
                    report(0, $sformatf("DRR round of class %0d in set %0d in two cycles in a row (queues %08b, then %08b)",
                                     last_class, apply_set_q, last_hit, apply_round_hit_q));
            end

            // check that the round just applied lowered no deficit
            if (last_round)
                for (int queue = 0; queue < 8; queue++)
                    if (last_hit[queue] && deficit_q[last_set][queue] < last_deficit[queue])
                        report(1, $sformatf("round lowered the deficit of set %0d queue position %0d from %0d to %0d",
                                         last_set, queue, last_deficit[queue], deficit_q[last_set][queue]));

            // bound every deficit
            for (int set = 0; set < 2; set++)
                for (int queue = 0; queue < 8; queue++)
                    if (deficit_q[set][queue] > DEFICIT_LIMIT)
                        report(2, $sformatf("deficit of set %0d queue position %0d is %0d, above %0d", set, queue,
                                         deficit_q[set][queue], DEFICIT_LIMIT));

            last_round <= apply_round_q;
            last_set <= apply_set_q;
            last_class <= round_class(apply_set_q, apply_round_hit_q);
            last_hit <= apply_round_hit_q;
            for (int queue = 0; queue < 8; queue++) last_deficit[queue] <= deficit_q[apply_set_q][queue];
        end
    end

endmodule

module tm_linked_list_checks (
    input logic       clk,
    input logic       rst_n,
    input logic       init_done_q,
    input logic       pop_go,
    input logic [1:0] pop_bank,
    input logic       free_go,
    input logic [1:0] free_bank,
    input logic [9:0] free_entry,
    input logic       pop_done,
    input logic       pop_empty,
    input logic [9:0] pop_index,
    input logic       chase_go,
    input logic [1:0] chase_epoch,
    input logic       chase_response_valid,
    input logic [1:0] chase_response_epoch
);

    localparam int REPORT_LIMIT = 10;
    localparam int CHASE_LATENCY = 3;

    int         errors;
    int         pops;
    int         pushes;
    int         chase_reads;
    int         epoch_changes;
    bit         queued [1024];
    logic [2:0] pop_age [4];
    logic [1:0] read_epoch [CHASE_LATENCY + 1];
    logic       read_valid [CHASE_LATENCY + 1];
    logic [1:0] last_epoch;

    int         reported [7];

    // Print the first failures of each kind
    function void report(int kind, string message);
        errors++;
        reported[kind]++;
        if (reported[kind] <= REPORT_LIMIT) $display("ERROR %0t ns: linked-list check: %s", $realtime, message);
    endfunction

    initial begin
        errors = 0;
        pops = 0;
        pushes = 0;
        chase_reads = 0;
        epoch_changes = 0;
        for (int kind = 0; kind < 7; kind++) reported[kind] = 0;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int index = 0; index < 1024; index++) queued[index] = 1'b0;
            for (int bank = 0; bank < 4; bank++) pop_age[bank] <= '0;
            for (int age = 0; age <= CHASE_LATENCY; age++) begin
                read_valid[age] <= 1'b0;
                read_epoch[age] <= '0;
            end
            last_epoch <= '0;
        end else if (init_done_q) begin

            // keep each bank idle for two cycles after its pop
            for (int bank = 0; bank < 4; bank++) begin
                if (pop_age[bank] != 0) begin
                    if (pop_go && pop_bank == 2'(bank))
                        report(0, $sformatf("bank %0d popped %0d cycles after a pop", bank, pop_age[bank]));
                    if (free_go && free_bank == 2'(bank))
                        report(1, $sformatf("bank %0d pushed %0d cycles after a pop", bank, pop_age[bank]));
                end
                if (pop_go && pop_bank == 2'(bank)) pop_age[bank] <= 3'd1;
                else if (pop_age[bank] == 3'd2) pop_age[bank] <= 3'd0;
                else if (pop_age[bank] != 0) pop_age[bank] <= pop_age[bank] + 3'd1;
            end

            // follow every index from its pop to its push onto a free list
            if (pop_done && !pop_empty) begin
                pops++;
                if (queued[pop_index]) report(2, $sformatf("index %03h popped while it is queued", pop_index));
                queued[pop_index] = 1'b1;
            end
            if (free_go) begin
                pushes++;
                if (!queued[free_entry]) report(3, $sformatf("index %03h pushed while it is free", free_entry));
                queued[free_entry] = 1'b0;
            end

            // match each chase response with the read made three cycles before it
            if (chase_response_valid) begin
                if (!read_valid[CHASE_LATENCY - 1])
                    report(4, $sformatf("chase response with no read %0d cycles before", CHASE_LATENCY));
                else if (chase_response_epoch != read_epoch[CHASE_LATENCY - 1])
                    report(5, $sformatf("chase response epoch %0d, read made in epoch %0d", chase_response_epoch,
                                     read_epoch[CHASE_LATENCY - 1]));
            end
            if (chase_go) chase_reads++;
            if (chase_epoch != last_epoch) begin
                epoch_changes++;
                if (chase_epoch != 2'(last_epoch + 2'd1))
                    report(6, $sformatf("chase epoch stepped from %0d to %0d", last_epoch, chase_epoch));
            end
            read_valid[0] <= chase_go;
            read_epoch[0] <= chase_epoch;
            for (int age = 1; age <= CHASE_LATENCY; age++) begin
                read_valid[age] <= read_valid[age - 1];
                read_epoch[age] <= read_epoch[age - 1];
            end
            last_epoch <= chase_epoch;
        end
    end

endmodule
