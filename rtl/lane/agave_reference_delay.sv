// =============================================================================
//  agave_reference_delay.sv    Reference pairing through the delay SRAM
// =============================================================================

module agave_reference_delay (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        clear,
    input  logic        enable,
    input  logic        flush_request,
    input  logic [7:0]  delay,

    input  logic        ref_valid,
    input  logic [23:0] ref_data,
    output logic        ref_available,
    output logic        ref_pop,
    output logic        ref_flush,

    input  logic        issue,

    output logic        dly_ce,
    output logic        dly_we,
    output logic [7:0]  dly_addr,
    output logic [23:0] dly_wdata,
    input  logic [23:0] dly_rdata,

    output logic [23:0] tap_data
);

    // Cycles from a pop or flush pulse on the port until ref_valid and
    // ref_data on the port registers show the reference FIFO after it.
    localparam logic [2:0] SETTLE_CYCLES = 3'd4;

    // -------------------------------------------------------------------------
    //  Reference FIFO handshake
    // -------------------------------------------------------------------------

    logic [2:0] settle;
    logic       settled;
    logic       drain;
    logic       flush_now;

    assign settled       = (settle == 3'd0);
    assign ref_available = ref_valid & settled & enable & ~flush_request;
    assign drain         = ref_valid & settled & ~enable;
    assign flush_now     = flush_request | drain;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            ref_pop   <= 1'b0;
            ref_flush <= 1'b0;
            settle    <= '0;
        end else begin
            ref_pop   <= issue & ~flush_now;
            ref_flush <= flush_now;
            if (issue || flush_now) begin
                settle <= SETTLE_CYCLES;
            end else if (!settled) begin
                settle <= settle - 3'd1;
            end
        end
    end

    // -------------------------------------------------------------------------
    //  Write row n, then read row n - D
    // -------------------------------------------------------------------------

    logic [7:0] write_row;
    logic [8:0] written_count;
    logic [7:0] read_row;
    logic       read_next;
    logic [3:0] taken;

    always_ff @(posedge clk) begin
        if (!reset_n || clear) begin
            write_row     <= '0;
            written_count <= '0;
        end else if (issue) begin
            write_row     <= write_row + 8'd1;
            if (!written_count[8]) begin
                written_count <= written_count + 9'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            read_next <= 1'b0;
            taken     <= '0;
            read_row  <= '0;
        end else begin
            read_next <= issue;
            taken     <= {taken[2:0], issue & (written_count >= 9'(delay))};
            if (issue) begin
                read_row <= write_row - delay;
            end
        end
    end

    // -------------------------------------------------------------------------
    //  SRAM port
    // -------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            dly_ce    <= 1'b0;
            dly_we    <= 1'b0;
            dly_addr  <= '0;
            dly_wdata <= '0;
        end else if (issue) begin
            dly_ce    <= 1'b1;
            dly_we    <= 1'b1;
            dly_addr  <= write_row;
            dly_wdata <= ref_data;
        end else if (read_next) begin
            dly_ce    <= 1'b1;
            dly_we    <= 1'b0;
            dly_addr  <= read_row;
        end else begin
            dly_ce    <= 1'b0;
            dly_we    <= 1'b0;
        end
    end

    // -------------------------------------------------------------------------
    //  Paired reference for the tap line
    // -------------------------------------------------------------------------

    // The read address is on the pins two cycles after issue and its data
    // reaches the port register two cycles later.
    assign tap_data = taken[3] ? dly_rdata : 24'h000000;

endmodule
