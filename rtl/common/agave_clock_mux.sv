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
    // AO22 needs no glitch protection. The select gate drives the root
    // buffer of a die-wide tree, so it is the x2 LVT cell: the x1 RVT cell
    // took 187 ps at SS there.
    INVx1_ASAP7_75t_R u_select_inverter (
        .Y (functional_select),
        .A (scan_mode)
    );

    AO22x2_ASAP7_75t_L u_select (
        .Y  (clk),
        .A1 (functional_clk),
        .A2 (functional_select),
        .B1 (scan_clk),
        .B2 (scan_mode)
    );

endmodule
