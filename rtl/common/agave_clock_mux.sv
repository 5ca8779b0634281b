// =============================================================================
//  agave_clock_mux.sv    Functional or scan clock select from kit cells
// =============================================================================

module agave_clock_mux (
    input  logic functional_clk,
    input  logic scan_clk,
    input  logic scan_mode,
    output logic clk
);

    logic functional_select;

    // The kit has no MUX2 cell. scan_mode is static in both modes, so the
    // AO22 needs no glitch protection.
    INVx1_ASAP7_75t_R u_select_inverter (
        .Y (functional_select),
        .A (scan_mode)
    );

    AO22x1_ASAP7_75t_R u_select (
        .Y  (clk),
        .A1 (functional_clk),
        .A2 (functional_select),
        .B1 (scan_clk),
        .B2 (scan_mode)
    );

endmodule
