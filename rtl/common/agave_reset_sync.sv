// =============================================================================
//  agave_reset_sync.sv    Reset synchronizer with scan bypass
// =============================================================================

module agave_reset_sync (
    input  logic clk,
    input  logic reset_port_n,
    input  logic scan_mode,
    output logic reset_n
);

    logic first_stage;
    logic second_stage;

    // Assertion and release both take two clocks, so no flop needs an
    // asynchronous reset.
    always_ff @(posedge clk) begin
        first_stage <= reset_port_n;
        second_stage <= first_stage;
    end

    assign reset_n = scan_mode ? reset_port_n : second_stage;

endmodule
