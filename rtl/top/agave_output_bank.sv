// =============================================================================
//  agave_output_bank.sv    Cleaned-sample port registers of every lane
// =============================================================================

module agave_output_bank #(
    parameter int LANES = 8
) (
    input  logic                   clk,
    input  logic                   reset_n,
    input  logic [LANES-1:0][31:0] lane_i,
    input  logic [LANES-1:0][31:0] lane_q,
    input  logic [LANES-1:0][3:0]  lane_gain,
    input  logic [LANES-1:0]       lane_valid,
    output logic [LANES-1:0][31:0] out_i,
    output logic [LANES-1:0][31:0] out_q,
    output logic [LANES-1:0][3:0]  out_gain,
    output logic [LANES-1:0]       out_valid
);

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            out_valid <= '0;
        end else begin
            out_valid <= lane_valid;
        end
    end

    always_ff @(posedge clk) begin
        out_i <= lane_i;
        out_q <= lane_q;
        out_gain <= lane_gain;
    end

endmodule
