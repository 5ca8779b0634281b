// =============================================================================
//  agave_output_stage.sv    Cleaned sample, port registers and error
// =============================================================================

module agave_output_stage (
    input  logic               clk,
    input  logic               reset_n,
    input  logic               clear,
    input  logic               enable,

    input  logic               estimate_valid,
    input  logic signed [34:0] estimate_i,
    input  logic signed [34:0] estimate_q,
    input  logic signed [15:0] sample_i,
    input  logic signed [15:0] sample_q,
    input  logic [3:0]         sample_gain,
    input  logic               sample_flagged,
    input  logic               sample_change,

    output logic               out_valid,
    output logic [31:0]        out_i,
    output logic [31:0]        out_q,
    output logic [3:0]         out_gain,

    output logic               error_valid,
    output logic signed [15:0] error_i,
    output logic signed [15:0] error_q,
    output logic [3:0]         error_gain,
    output logic               error_flagged,
    output logic               error_change
);

    localparam logic signed [38:0] MAXIMUM = 39'sd2147483647;
    localparam logic signed [38:0] MINIMUM = -39'sd2147483648;

    // -------------------------------------------------------------------------
    //  Received minus estimate
    // -------------------------------------------------------------------------

    logic signed [38:0] difference_i;
    logic signed [38:0] difference_q;
    logic signed [31:0] cleaned_i;
    logic signed [31:0] cleaned_q;

    assign difference_i = (39'(sample_i) <<< 16) - (39'(estimate_i) <<< 3);
    assign difference_q = (39'(sample_q) <<< 16) - (39'(estimate_q) <<< 3);

    always_comb begin
        if (difference_i > MAXIMUM) begin
            cleaned_i = MAXIMUM[31:0];
        end else if (difference_i < MINIMUM) begin
            cleaned_i = MINIMUM[31:0];
        end else begin
            cleaned_i = difference_i[31:0];
        end
    end

    always_comb begin
        if (difference_q > MAXIMUM) begin
            cleaned_q = MAXIMUM[31:0];
        end else if (difference_q < MINIMUM) begin
            cleaned_q = MINIMUM[31:0];
        end else begin
            cleaned_q = difference_q[31:0];
        end
    end

    // -------------------------------------------------------------------------
    //  Port registers
    // -------------------------------------------------------------------------

    logic       result_valid;
    logic       result_flagged;
    logic       result_change;

    always_ff @(posedge clk) begin
        if (!reset_n || clear) begin
            out_valid    <= 1'b0;
            result_valid <= 1'b0;
        end else begin
            out_valid    <= estimate_valid & enable;
            result_valid <= estimate_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (estimate_valid) begin
            out_i          <= cleaned_i;
            out_q          <= cleaned_q;
            out_gain       <= sample_gain;
            result_flagged <= sample_flagged;
            result_change  <= sample_change;
        end
    end

    // -------------------------------------------------------------------------
    //  Error
    // -------------------------------------------------------------------------

    // The cleaned sample is already limited to 32 bits, so its upper half is
    // the floored and saturated 16-bit error.
    always_ff @(posedge clk) begin
        if (!reset_n || clear) begin
            error_valid <= 1'b0;
        end else begin
            error_valid <= result_valid;
        end
    end

    always_ff @(posedge clk) begin
        if (result_valid) begin
            error_i       <= out_i[31:16];
            error_q       <= out_q[31:16];
            error_gain    <= out_gain;
            error_flagged <= result_flagged;
            error_change  <= result_change;
        end
    end

endmodule
