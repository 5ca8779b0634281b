// =============================================================================
//  agave_top_registers.sv    Top register file at ring hop 0
// =============================================================================

module agave_top_registers (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        reg_write,
    input  logic        reg_read,
    input  logic [7:0]  reg_addr,
    input  logic [15:0] reg_wdata,
    output logic [15:0] reg_rdata,

    output logic [15:0] symbol_length,
    output logic [15:0] symbol_length_long,
    input  logic        missing_strobe,
    input  logic        early_strobe,
    input  logic [15:0] symbol_count,
    input  logic [15:0] strobe_interval
);

    // -------------------------------------------------------------------------
    //  Map
    // -------------------------------------------------------------------------

    localparam logic [7:0]  ADDR_ID                 = 8'h00;
    localparam logic [7:0]  ADDR_SYMBOL_LENGTH      = 8'h01;
    localparam logic [7:0]  ADDR_SYMBOL_LENGTH_LONG = 8'h02;
    localparam logic [7:0]  ADDR_SYMBOL_STATUS      = 8'h03;
    localparam logic [7:0]  ADDR_SYMBOL_COUNT       = 8'h04;
    localparam logic [7:0]  ADDR_STROBE_INTERVAL    = 8'h05;

    localparam logic [15:0] ID_VALUE                = 16'hA6E5;
    localparam logic [15:0] SYMBOL_LENGTH_RESET     = 16'd2192;
    localparam logic [15:0] SYMBOL_LONG_RESET       = 16'd2224;

    logic [1:0] symbol_status;
    logic [1:0] status_clear;

    // -------------------------------------------------------------------------
    //  Writes
    // -------------------------------------------------------------------------

    assign status_clear = (reg_write & (reg_addr == ADDR_SYMBOL_STATUS)) ? reg_wdata[1:0] : 2'b00;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            symbol_length <= SYMBOL_LENGTH_RESET;
            symbol_length_long <= SYMBOL_LONG_RESET;
        end else if (reg_write) begin
            if (reg_addr == ADDR_SYMBOL_LENGTH) begin
                symbol_length <= reg_wdata;
            end
            if (reg_addr == ADDR_SYMBOL_LENGTH_LONG) begin
                symbol_length_long <= reg_wdata;
            end
        end
    end

    // A set in the cycle of a write-one-to-clear wins
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            symbol_status <= 2'b00;
        end else begin
            symbol_status <= (symbol_status & ~status_clear) | {early_strobe, missing_strobe};
        end
    end

    // -------------------------------------------------------------------------
    //  Reads
    // -------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            reg_rdata <= 16'd0;
        end else if (reg_read) begin
            case (reg_addr)
                ADDR_ID:                 reg_rdata <= ID_VALUE;
                ADDR_SYMBOL_LENGTH:      reg_rdata <= symbol_length;
                ADDR_SYMBOL_LENGTH_LONG: reg_rdata <= symbol_length_long;
                ADDR_SYMBOL_STATUS:      reg_rdata <= {14'd0, symbol_status};
                ADDR_SYMBOL_COUNT:       reg_rdata <= symbol_count;
                ADDR_STROBE_INTERVAL:    reg_rdata <= strobe_interval;
                default:                 reg_rdata <= 16'd0;
            endcase
        end
    end

endmodule
