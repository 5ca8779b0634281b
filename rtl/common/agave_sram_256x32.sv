// =============================================================================
//  agave_sram_256x32.sv    256x32 SRAM macro wrapper
// =============================================================================

module agave_sram_256x32 (
    input  logic        clk,
    input  logic        test_mode,
    input  logic        ce,
    input  logic        we,
    input  logic [7:0]  addr,
    input  logic [31:0] wdata,
    output logic [31:0] rdata
);

    logic macro_ce;

    // Scan shift drives the address and control registers with chain data,
    // so the macro is disabled to keep its contents.
    assign macro_ce = ce & ~test_mode;

    fakeram7_256x32 u_macro (
        .clk     (clk),
        .ce_in   (macro_ce),
        .we_in   (we),
        .addr_in (addr),
        .wd_in   (wdata),
        .rd_out  (rdata)
    );

endmodule
