// =============================================================================
//  agave_coefficient_bank.sv    Clock-gated LMS coefficient registers
// =============================================================================

module agave_coefficient_bank #(
    parameter int TAPS = 16
) (
    input  logic               clk,
    input  logic               scan_en,
    input  logic               clear,

    input  logic [3:0]         filter_tap,
    output logic signed [17:0] filter_i,
    output logic signed [17:0] filter_q,

    input  logic [3:0]         update_tap,
    output logic signed [23:0] update_i,
    output logic signed [23:0] update_q,

    input  logic               write_valid,
    input  logic [3:0]         write_tap,
    input  logic signed [23:0] old_i,
    input  logic signed [23:0] old_q,
    input  logic signed [24:0] delta_i,
    input  logic signed [24:0] delta_q,
    input  logic               round_i,
    input  logic               round_q
);

    localparam logic signed [25:0] MAXIMUM = 26'sd8388607;
    localparam logic signed [25:0] MINIMUM = -26'sd8388608;

    logic signed [23:0] coefficient_i [TAPS];
    logic signed [23:0] coefficient_q [TAPS];

    // -------------------------------------------------------------------------
    //  Add and saturate
    // -------------------------------------------------------------------------

    logic signed [25:0] sum_i;
    logic signed [25:0] sum_q;
    logic signed [23:0] next_i;
    logic signed [23:0] next_q;

    // The rounding bit of the step enters as the adder's carry, so rounding
    // adds no stage to the one-cycle add and saturate.
    assign sum_i = 26'(old_i) + 26'(delta_i) + 26'(round_i);
    assign sum_q = 26'(old_q) + 26'(delta_q) + 26'(round_q);

    always_comb begin
        if (clear) begin
            next_i = '0;
        end else if (sum_i > MAXIMUM) begin
            next_i = MAXIMUM[23:0];
        end else if (sum_i < MINIMUM) begin
            next_i = MINIMUM[23:0];
        end else begin
            next_i = sum_i[23:0];
        end
    end

    always_comb begin
        if (clear) begin
            next_q = '0;
        end else if (sum_q > MAXIMUM) begin
            next_q = MAXIMUM[23:0];
        end else if (sum_q < MINIMUM) begin
            next_q = MINIMUM[23:0];
        end else begin
            next_q = sum_q[23:0];
        end
    end

    // -------------------------------------------------------------------------
    //  Registers, one clock gate per tap
    // -------------------------------------------------------------------------

    for (genvar k = 0; k < TAPS; k++) begin : g_tap
        logic write_enable;
        logic gated_clk;

        assign write_enable = clear | (write_valid & (write_tap == 4'(k)));

        agave_clock_gate u_clock_gate (
            .clk       (clk),
            .enable    (write_enable),
            .scan_en   (scan_en),
            .gated_clk (gated_clk)
        );

        logic signed [23:0] value_i;
        logic signed [23:0] value_q;

        always_ff @(posedge gated_clk) begin
            value_i <= next_i;
            value_q <= next_q;
        end

        assign coefficient_i[k] = value_i;
        assign coefficient_q[k] = value_q;
    end

    // -------------------------------------------------------------------------
    //  Read ports
    // -------------------------------------------------------------------------

    assign filter_i = coefficient_i[filter_tap][23:6];
    assign filter_q = coefficient_q[filter_tap][23:6];
    assign update_i = coefficient_i[update_tap];
    assign update_q = coefficient_q[update_tap];

endmodule
