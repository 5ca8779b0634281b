// =============================================================================
//  agave_detector.sv    Gain-switch and overrange transient detector
// =============================================================================

module agave_detector (
    input  logic               clk,
    input  logic               reset_n,
    input  logic               clear,

    input  logic               sample_valid,
    input  logic signed [15:0] sample_i,
    input  logic signed [15:0] sample_q,
    input  logic [3:0]         sample_gain,
    input  logic               sample_overrange,
    input  logic [15:0]        threshold,

    output logic               change,
    output logic               over,
    output logic [3:0]         gain,
    output logic [3:0]         previous_gain
);

    // -------------------------------------------------------------------------
    //  Magnitude at or over threshold
    // -------------------------------------------------------------------------

    // |d| >= T is tested as d >= T or d + T <= 0, which avoids forming |d|
    // and keeps each test to one carry chain.
    logic signed [17:0] threshold_signed;
    logic               above_i;
    logic               above_q;
    logic               below_i;
    logic               below_q;

    assign threshold_signed = $signed({2'b00, threshold});
    assign above_i          = 18'(sample_i) >= threshold_signed;
    assign above_q          = 18'(sample_q) >= threshold_signed;
    assign below_i          = (18'(sample_i) + threshold_signed) <= 18'sd0;
    assign below_q          = (18'(sample_q) + threshold_signed) <= 18'sd0;

    // -------------------------------------------------------------------------
    //  Gain state
    // -------------------------------------------------------------------------

    logic       started;
    logic [3:0] current_gain;

    always_ff @(posedge clk) begin
        if (!reset_n || clear) begin
            started      <= 1'b0;
            current_gain <= '0;
        end else if (sample_valid) begin
            started      <= 1'b1;
            current_gain <= sample_gain;
        end
    end

    // -------------------------------------------------------------------------
    //  Flags
    // -------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            change        <= 1'b0;
            over          <= 1'b0;
            gain          <= '0;
            previous_gain <= '0;
        end else if (sample_valid) begin
            change        <= started & (sample_gain != current_gain);
            over          <= sample_overrange | above_i | above_q | below_i | below_q;
            gain          <= sample_gain;
            previous_gain <= current_gain;
        end
    end

endmodule
