// =============================================================================
//  agave_reference_channel.sv    Reference FIFO and port registers for one lane
// =============================================================================

module agave_reference_channel (
    input  logic        ref_clk,
    input  logic        ref_reset_n,
    input  logic        ref_valid_in,
    input  logic [23:0] ref_data_in,

    input  logic        core_clk,
    input  logic        core_reset_n,
    input  logic        ref_pop,
    input  logic        ref_flush,
    output logic        ref_valid,
    output logic [23:0] ref_data,
    output logic        ref_fault
);

    logic        pop;
    logic        flush;
    logic        empty;
    logic [23:0] head;
    logic        overflow;
    logic        far_reset;
    logic        far_reset_seen;

    // The write-side drop pulse and the write count are not used here.
    // Overflow reaches the lane as ref_fault through the read side.
    agave_async_fifo #(
        .WIDTH     (24),
        .ADDR_BITS (4)
    ) u_fifo (
        .wr_clk         (ref_clk),
        .wr_reset_n     (ref_reset_n),
        .wr_valid       (ref_valid_in),
        .wr_data        (ref_data_in),
        .wr_dropped     (),
        .rd_clk         (core_clk),
        .rd_reset_n     (core_reset_n),
        .rd_flush       (flush),
        .rd_pop         (pop),
        .rd_empty       (empty),
        .rd_data        (head),
        .rd_write_count (),
        .rd_overflow    (overflow),
        .rd_far_reset   (far_reset)
    );

    // Lane requests
    always_ff @(posedge core_clk) begin
        if (!core_reset_n) begin
            pop <= 1'b0;
            flush <= 1'b0;
        end else begin
            pop <= ref_pop;
            flush <= ref_flush;
        end
    end

    // Head and fault to the lane
    // far_reset_seen resets high, so a reference reset that overlaps a core
    // reset gives no fault pulse after the core reset ends.
    always_ff @(posedge core_clk) begin
        if (!core_reset_n) begin
            ref_valid <= 1'b0;
            ref_fault <= 1'b0;
            far_reset_seen <= 1'b1;
        end else begin
            ref_valid <= ~empty;
            ref_fault <= overflow | (far_reset & ~far_reset_seen);
            far_reset_seen <= far_reset;
        end
    end

    always_ff @(posedge core_clk) begin
        ref_data <= head;
    end

endmodule
