// =============================================================================
//  agave_async_fifo.sv    Gray-pointer asynchronous FIFO with crossed resets
// =============================================================================

module agave_async_fifo #(
    parameter int WIDTH     = 24,
    parameter int ADDR_BITS = 4
) (
    input  logic                 wr_clk,
    input  logic                 wr_reset_n,
    input  logic                 wr_valid,
    input  logic [WIDTH-1:0]     wr_data,
    output logic                 wr_dropped,

    input  logic                 rd_clk,
    input  logic                 rd_reset_n,
    input  logic                 rd_flush,
    input  logic                 rd_pop,
    output logic                 rd_empty,
    output logic [WIDTH-1:0]     rd_data,
    output logic [ADDR_BITS:0]   rd_write_count,
    output logic                 rd_overflow,
    output logic                 rd_far_reset
);

    localparam int DEPTH = 1 << ADDR_BITS;

    // Each side exports two flags: its own reset, and its hold (own reset or
    // the far reset seen). A side clears its pointer while it holds, and
    // accepts traffic only when neither side holds. A pointer is cleared one
    // clock after the flags are raised and its view takes one stage more than
    // the flag views, so the far side never acts on a pointer in mid-clear.

    logic [WIDTH-1:0]     entry [DEPTH];

    logic                 wr_reset_flag;
    logic                 wr_hold;
    logic                 rd_reset_at_wr;
    logic                 rd_hold_at_wr;
    logic [ADDR_BITS:0]   rd_gray_at_wr;
    logic [ADDR_BITS:0]   rd_gray_seen;
    logic [ADDR_BITS:0]   rd_gray_wrapped;
    logic [ADDR_BITS:0]   wr_binary;
    logic [ADDR_BITS:0]   wr_binary_next;
    logic [ADDR_BITS:0]   wr_gray;
    logic                 wr_active;
    logic                 wr_full;
    logic                 wr_accept;
    logic                 wr_overflow_toggle;

    logic                 rd_reset_flag;
    logic                 rd_hold;
    logic                 wr_reset_at_rd;
    logic                 wr_hold_at_rd;
    logic [ADDR_BITS:0]   wr_gray_at_rd;
    logic [ADDR_BITS:0]   wr_gray_seen;
    logic [ADDR_BITS:0]   rd_binary;
    logic [ADDR_BITS:0]   rd_binary_next;
    logic [ADDR_BITS:0]   rd_gray;
    logic                 rd_active;
    logic                 overflow_at_rd;
    logic                 overflow_seen;

    // -------------------------------------------------------------------------
    //  Write side
    // -------------------------------------------------------------------------

    // Far state views
    // The flag views reset to "in reset" so a side leaving its own reset
    // never takes a write before it has sampled the far side.
    agave_sync #(
        .WIDTH       (2),
        .RESET_VALUE (2'b11)
    ) u_rd_state_sync (
        .clk     (wr_clk),
        .reset_n (wr_reset_n),
        .d       ({rd_reset_flag, rd_hold}),
        .q       ({rd_reset_at_wr, rd_hold_at_wr})
    );

    agave_sync #(
        .WIDTH (ADDR_BITS + 1)
    ) u_rd_pointer_sync (
        .clk     (wr_clk),
        .reset_n (wr_reset_n),
        .d       (rd_gray),
        .q       (rd_gray_at_wr)
    );

    always_ff @(posedge wr_clk) begin
        if (!wr_reset_n) begin
            rd_gray_seen <= '0;
        end else begin
            rd_gray_seen <= rd_gray_at_wr;
        end
    end

    // Reset flags
    // The keep attribute holds one set of flags per FIFO, which synthesis
    // would otherwise merge across FIFOs that share a reset.
    (* keep *)
    always_ff @(posedge wr_clk) begin
        wr_reset_flag <= ~wr_reset_n;
        wr_hold <= ~wr_reset_n | rd_reset_at_wr;
    end

    // Accept
    assign wr_active = wr_reset_n & ~wr_hold & ~rd_reset_at_wr & ~rd_hold_at_wr;
    assign rd_gray_wrapped = {~rd_gray_seen[ADDR_BITS:ADDR_BITS-1], rd_gray_seen[ADDR_BITS-2:0]};
    assign wr_full = (wr_gray == rd_gray_wrapped);
    assign wr_accept = wr_valid & wr_active & ~wr_full;
    assign wr_binary_next = wr_binary + 1'b1;

    always_ff @(posedge wr_clk) begin
        if (wr_accept) begin
            entry[wr_binary[ADDR_BITS-1:0]] <= wr_data;
        end
    end

    // Write pointer and overflow toggle
    always_ff @(posedge wr_clk) begin
        if (wr_hold) begin
            wr_binary <= '0;
            wr_gray <= '0;
            wr_overflow_toggle <= 1'b0;
        end else begin
            if (wr_accept) begin
                wr_binary <= wr_binary_next;
                wr_gray <= wr_binary_next ^ (wr_binary_next >> 1);
            end
            if (wr_valid & wr_active & wr_full) begin
                wr_overflow_toggle <= ~wr_overflow_toggle;
            end
        end
    end

    always_ff @(posedge wr_clk) begin
        wr_dropped <= wr_valid & ~wr_accept;
    end

    // -------------------------------------------------------------------------
    //  Read side
    // -------------------------------------------------------------------------

    // Far state views
    agave_sync #(
        .WIDTH       (2),
        .RESET_VALUE (2'b11)
    ) u_wr_state_sync (
        .clk     (rd_clk),
        .reset_n (rd_reset_n),
        .d       ({wr_reset_flag, wr_hold}),
        .q       ({wr_reset_at_rd, wr_hold_at_rd})
    );

    agave_sync #(
        .WIDTH (ADDR_BITS + 1)
    ) u_wr_pointer_sync (
        .clk     (rd_clk),
        .reset_n (rd_reset_n),
        .d       (wr_gray),
        .q       (wr_gray_at_rd)
    );

    agave_sync u_overflow_sync (
        .clk     (rd_clk),
        .reset_n (rd_reset_n),
        .d       (wr_overflow_toggle),
        .q       (overflow_at_rd)
    );

    always_ff @(posedge rd_clk) begin
        if (!rd_reset_n) begin
            wr_gray_seen <= '0;
            overflow_seen <= 1'b0;
        end else begin
            wr_gray_seen <= wr_gray_at_rd;
            overflow_seen <= overflow_at_rd;
        end
    end

    // Reset flags
    (* keep *)
    always_ff @(posedge rd_clk) begin
        rd_reset_flag <= ~rd_reset_n;
        rd_hold <= ~rd_reset_n | wr_reset_at_rd;
    end

    // Head and status
    assign rd_active = rd_reset_n & ~rd_hold & ~wr_reset_at_rd & ~wr_hold_at_rd;
    assign rd_empty = ~rd_active | (rd_gray == wr_gray_seen);
    assign rd_data = entry[rd_binary[ADDR_BITS-1:0]];
    assign rd_binary_next = rd_binary + 1'b1;
    assign rd_far_reset = wr_reset_at_rd;

    always_comb begin
        for (int bit_index = 0; bit_index <= ADDR_BITS; bit_index++) begin
            rd_write_count[bit_index] = ^(wr_gray_seen >> bit_index);
        end
    end

    // Read pointer
    always_ff @(posedge rd_clk) begin
        if (rd_hold) begin
            rd_binary <= '0;
            rd_gray <= '0;
        end else if (rd_active & rd_flush) begin
            rd_binary <= rd_write_count;
            rd_gray <= wr_gray_seen;
        end else if (rd_active & rd_pop & ~rd_empty) begin
            rd_binary <= rd_binary_next;
            rd_gray <= rd_binary_next ^ (rd_binary_next >> 1);
        end
    end

    // Overflow report
    always_ff @(posedge rd_clk) begin
        if (!rd_reset_n) begin
            rd_overflow <= 1'b0;
        end else begin
            rd_overflow <= rd_active & (overflow_at_rd ^ overflow_seen);
        end
    end

endmodule
