// =============================================================================
//  agave_sync.sv    Two-flop synchronizer with synchronous reset
// =============================================================================

module agave_sync #(
    parameter int               WIDTH       = 1,
    parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
    input  logic             clk,
    input  logic             reset_n,
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q
);

    logic [WIDTH-1:0] first_stage;
    logic [WIDTH-1:0] second_stage;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            first_stage <= RESET_VALUE;
            second_stage <= RESET_VALUE;
        end else begin
            first_stage <= d;
            second_stage <= first_stage;
        end
    end

    assign q = second_stage;

endmodule
