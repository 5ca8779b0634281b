// =============================================================================
//  agave_complex_multiplier.sv    Two-stage pipelined complex multiplier
// =============================================================================

module agave_complex_multiplier #(
    parameter int A_WIDTH     = 16,
    parameter int B_WIDTH     = 12,
    parameter int B_LOW_WIDTH = 6
) (
    input  logic                              clk,
    input  logic signed [A_WIDTH-1:0]         a_i,
    input  logic signed [A_WIDTH-1:0]         a_q,
    input  logic signed [B_WIDTH-1:0]         b_i,
    input  logic signed [B_WIDTH-1:0]         b_q,
    input  logic                              conjugate,
    output logic signed [A_WIDTH+B_WIDTH:0]   product_i,
    output logic signed [A_WIDTH+B_WIDTH:0]   product_q
);

    localparam int HIGH_WIDTH    = B_WIDTH - B_LOW_WIDTH;
    localparam int LOW_WIDTH     = A_WIDTH + B_LOW_WIDTH + 1;
    localparam int UPPER_WIDTH   = A_WIDTH + HIGH_WIDTH;
    localparam int PRODUCT_WIDTH = A_WIDTH + B_WIDTH + 1;

    // -------------------------------------------------------------------------
    //  Partial products
    // -------------------------------------------------------------------------

    // Each real product is split at B_LOW_WIDTH so that a stage holds only
    // half of the partial-product rows and its own carry-propagate add.
    logic signed [B_LOW_WIDTH:0]  b_i_low;
    logic signed [B_LOW_WIDTH:0]  b_q_low;
    logic signed [HIGH_WIDTH-1:0] b_i_high;
    logic signed [HIGH_WIDTH-1:0] b_q_high;

    assign b_i_low  = $signed({1'b0, b_i[B_LOW_WIDTH-1:0]});
    assign b_q_low  = $signed({1'b0, b_q[B_LOW_WIDTH-1:0]});
    assign b_i_high = b_i[B_WIDTH-1:B_LOW_WIDTH];
    assign b_q_high = b_q[B_WIDTH-1:B_LOW_WIDTH];

    logic signed [LOW_WIDTH-1:0]   ii_low;
    logic signed [LOW_WIDTH-1:0]   qq_low;
    logic signed [LOW_WIDTH-1:0]   iq_low;
    logic signed [LOW_WIDTH-1:0]   qi_low;
    logic signed [UPPER_WIDTH-1:0] ii_high;
    logic signed [UPPER_WIDTH-1:0] qq_high;
    logic signed [UPPER_WIDTH-1:0] iq_high;
    logic signed [UPPER_WIDTH-1:0] qi_high;
    logic                          subtract_qq;

    always_ff @(posedge clk) begin
        ii_low      <= a_i * b_i_low;
        qq_low      <= a_q * b_q_low;
        iq_low      <= a_i * b_q_low;
        qi_low      <= a_q * b_i_low;
        ii_high     <= a_i * b_i_high;
        qq_high     <= a_q * b_q_high;
        iq_high     <= a_i * b_q_high;
        qi_high     <= a_q * b_i_high;
        subtract_qq <= ~conjugate;
    end

    // -------------------------------------------------------------------------
    //  Real products and complex sums
    // -------------------------------------------------------------------------

    logic signed [PRODUCT_WIDTH-1:0] ii_full;
    logic signed [PRODUCT_WIDTH-1:0] qq_full;
    logic signed [PRODUCT_WIDTH-1:0] iq_full;
    logic signed [PRODUCT_WIDTH-1:0] qi_full;
    logic signed [PRODUCT_WIDTH-1:0] qq_term;
    logic signed [PRODUCT_WIDTH-1:0] iq_term;
    logic signed [PRODUCT_WIDTH-1:0] subtract_carry;
    logic signed [PRODUCT_WIDTH-1:0] add_carry;

    assign ii_full = (PRODUCT_WIDTH'(ii_high) <<< B_LOW_WIDTH) + PRODUCT_WIDTH'(ii_low);
    assign qq_full = (PRODUCT_WIDTH'(qq_high) <<< B_LOW_WIDTH) + PRODUCT_WIDTH'(qq_low);
    assign iq_full = (PRODUCT_WIDTH'(iq_high) <<< B_LOW_WIDTH) + PRODUCT_WIDTH'(iq_low);
    assign qi_full = (PRODUCT_WIDTH'(qi_high) <<< B_LOW_WIDTH) + PRODUCT_WIDTH'(qi_low);

    // a * b takes ii - qq and qi + iq, a * conj(b) takes ii + qq and qi - iq.
    // The sign is applied as an inversion plus carry so that each output
    // stays one multi-operand add.
    assign qq_term        = qq_full ^ {PRODUCT_WIDTH{subtract_qq}};
    assign iq_term        = iq_full ^ {PRODUCT_WIDTH{~subtract_qq}};
    assign subtract_carry = PRODUCT_WIDTH'($unsigned(subtract_qq));
    assign add_carry      = PRODUCT_WIDTH'($unsigned(~subtract_qq));

    always_ff @(posedge clk) begin
        product_i <= ii_full + qq_term + subtract_carry;
        product_q <= qi_full + iq_term + add_carry;
    end

endmodule
