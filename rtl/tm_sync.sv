// Two-stage synchronizer

module tm_sync #(
    parameter int WIDTH = 1
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic [WIDTH-1:0] async_in,
    output logic [WIDTH-1:0] sync_out
);

    logic [WIDTH-1:0] sync_first;
    logic [WIDTH-1:0] sync_last;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sync_first <= '0;
            sync_last <= '0;
        end else begin
            sync_first <= async_in;
            sync_last <= sync_first;
        end
    end

    assign sync_out = sync_last;

endmodule
