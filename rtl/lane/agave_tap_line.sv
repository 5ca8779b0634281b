// =============================================================================
//  agave_tap_line.sv    Rotating reference tap line
// =============================================================================

module agave_tap_line #(
    parameter int TAPS = 16
) (
    input  logic               clk,
    input  logic               scan_en,
    input  logic               clear,
    input  logic               rotate,
    input  logic               load,
    input  logic [23:0]        load_data,
    output logic signed [11:0] filter_i,
    output logic signed [11:0] filter_q,
    output logic signed [11:0] update_i,
    output logic signed [11:0] update_q
);

    // The line rotates one place per slot, so entry 0 holds x_k and entry 2
    // holds x_k+2 in slot k. After LENGTH - 1 rotations entry 0 holds the
    // oldest sample and every other entry sits one place further on, so
    // loading the new sample into entry 0 completes the shift.
    localparam int LENGTH = TAPS + 2;

    logic [23:0] entry [LENGTH];

    // -------------------------------------------------------------------------
    //  Head entry
    // -------------------------------------------------------------------------

    logic head_enable;
    logic head_clk;

    assign head_enable = clear | rotate | load;

    agave_clock_gate u_head_gate (
        .clk       (clk),
        .enable    (head_enable),
        .scan_en   (scan_en),
        .gated_clk (head_clk)
    );

    logic [23:0] head;

    always_ff @(posedge head_clk) begin
        if (clear) begin
            head <= '0;
        end else if (load) begin
            head <= load_data;
        end else begin
            head <= entry[1];
        end
    end

    assign entry[0] = head;

    // -------------------------------------------------------------------------
    //  Body entries
    // -------------------------------------------------------------------------

    logic body_enable;
    logic body_clk;

    assign body_enable = clear | rotate;

    agave_clock_gate u_body_gate (
        .clk       (clk),
        .enable    (body_enable),
        .scan_en   (scan_en),
        .gated_clk (body_clk)
    );

    for (genvar k = 1; k < LENGTH; k++) begin : g_body
        logic [23:0] next_entry;
        logic [23:0] value;

        if (k == LENGTH - 1) begin : g_last
            assign next_entry = entry[0];
        end else begin : g_inner
            assign next_entry = entry[k+1];
        end

        always_ff @(posedge body_clk) begin
            if (clear) begin
                value <= '0;
            end else begin
                value <= next_entry;
            end
        end

        assign entry[k] = value;
    end

    // -------------------------------------------------------------------------
    //  Taps
    // -------------------------------------------------------------------------

    assign filter_i = entry[0][11:0];
    assign filter_q = entry[0][23:12];
    assign update_i = entry[2][11:0];
    assign update_q = entry[2][23:12];

endmodule
