// =============================================================================
//  agave_lane.sv    Canceller lane partition
// =============================================================================

module agave_lane #(
    parameter int TAPS = 12
) (
    input  logic        core_clk,
    input  logic        rx_clk,
    input  logic        ring_clk,

    input  logic        rx_rst_n,
    input  logic        core_reset_n,
    input  logic        ring_reset_n,
    input  logic        ring_core_reset_n,

    input  logic [15:0] rx_i,
    input  logic [15:0] rx_q,
    input  logic [3:0]  rx_gain,
    input  logic        rx_ovr,
    input  logic        rx_valid,

    input  logic [23:0] ref_data,
    input  logic        ref_valid,
    input  logic        ref_fault,
    output logic        ref_pop,
    output logic        ref_flush,

    output logic        dly_ce,
    output logic        dly_we,
    output logic [7:0]  dly_addr,
    output logic [23:0] dly_wdata,
    input  logic [23:0] dly_rdata,

    output logic        snap_ce,
    output logic        snap_we,
    output logic [7:0]  snap_addr,
    output logic [31:0] snap_wdata,
    input  logic [31:0] snap_rdata,

    input  logic        sym_start,

    output logic [31:0] out_i,
    output logic [31:0] out_q,
    output logic [3:0]  out_gain,
    output logic        out_valid,

    input  logic [7:0]  ring_in_data,
    input  logic        ring_in_valid,
    output logic [7:0]  ring_out_data,
    output logic        ring_out_valid,

    input  logic        scan_mode,
    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    // Chains are stitched into the netlist after synthesis.
    assign scan_out = 8'h00;

    // -------------------------------------------------------------------------
    //  Receive domain
    // -------------------------------------------------------------------------

    logic        rx_reset_n;
    logic        rx_sample_valid;
    logic [36:0] rx_sample;

    agave_reset_sync u_rx_reset_sync (
        .clk          (rx_clk),
        .reset_port_n (rx_rst_n),
        .scan_mode    (scan_mode),
        .reset_n      (rx_reset_n)
    );

    always_ff @(posedge rx_clk) begin
        if (!rx_reset_n) begin
            rx_sample_valid <= 1'b0;
        end else begin
            rx_sample_valid <= rx_valid;
        end
    end

    always_ff @(posedge rx_clk) begin
        rx_sample <= {rx_ovr, rx_gain, rx_q, rx_i};
    end

    // -------------------------------------------------------------------------
    //  Core-domain port registers
    // -------------------------------------------------------------------------

    // The resets arrive from the top distribution pipelines and are taken
    // into a register here like every other input, which gives them a full
    // cycle to fan out across the lane.
    logic        core_reset_q;
    logic        ring_core_reset_q;
    logic        ref_valid_q;
    logic [23:0] ref_data_q;
    logic        ref_fault_q;
    logic        sym_start_q;
    logic [23:0] dly_rdata_q;
    logic [31:0] snap_rdata_q;

    always_ff @(posedge core_clk) begin
        core_reset_q      <= core_reset_n;
        ring_core_reset_q <= ring_core_reset_n;
    end

    always_ff @(posedge core_clk) begin
        if (!core_reset_q) begin
            ref_valid_q <= 1'b0;
            ref_fault_q <= 1'b0;
            sym_start_q <= 1'b0;
        end else begin
            ref_valid_q <= ref_valid;
            ref_fault_q <= ref_fault;
            sym_start_q <= sym_start;
        end
    end

    always_ff @(posedge core_clk) begin
        ref_data_q   <= ref_data;
        dly_rdata_q  <= dly_rdata;
        snap_rdata_q <= snap_rdata;
    end

    // -------------------------------------------------------------------------
    //  Ring-domain port register
    // -------------------------------------------------------------------------

    logic ring_reset_q;

    always_ff @(posedge ring_clk) begin
        ring_reset_q <= ring_reset_n;
    end

    // -------------------------------------------------------------------------
    //  Receive FIFO
    // -------------------------------------------------------------------------

    logic        rx_empty;
    logic [36:0] rx_head;
    logic [4:0]  rx_write_count;
    logic        rx_overflow;
    logic        rx_far_reset;
    logic        rx_pop;
    logic        rx_flush;
    logic        rx_dropped;

    agave_async_fifo #(
        .WIDTH     (37),
        .ADDR_BITS (4)
    ) u_rx_fifo (
        .wr_clk         (rx_clk),
        .wr_reset_n     (rx_reset_n),
        .wr_valid       (rx_sample_valid),
        .wr_data        (rx_sample),
        .wr_dropped     (rx_dropped),
        .rd_clk         (core_clk),
        .rd_reset_n     (core_reset_q),
        .rd_flush       (rx_flush),
        .rd_pop         (rx_pop),
        .rd_empty       (rx_empty),
        .rd_data        (rx_head),
        .rd_write_count (rx_write_count),
        .rd_overflow    (rx_overflow),
        .rd_far_reset   (rx_far_reset)
    );

    // -------------------------------------------------------------------------
    //  Register ring
    // -------------------------------------------------------------------------

    logic        node_core_reset_n;
    logic        reg_write;
    logic        reg_read;
    logic [7:0]  reg_addr;
    logic [15:0] reg_wdata;
    logic [15:0] reg_rdata;

    assign node_core_reset_n = core_reset_q & ring_core_reset_q;

    agave_ring_node u_ring_node (
        .ring_clk     (ring_clk),
        .ring_reset_n (ring_reset_q),
        .in_data      (ring_in_data),
        .in_valid     (ring_in_valid),
        .out_data     (ring_out_data),
        .out_valid    (ring_out_valid),
        .core_clk     (core_clk),
        .core_reset_n (node_core_reset_n),
        .reg_write    (reg_write),
        .reg_read     (reg_read),
        .reg_addr     (reg_addr),
        .reg_wdata    (reg_wdata),
        .reg_rdata    (reg_rdata)
    );

    // -------------------------------------------------------------------------
    //  Registers
    // -------------------------------------------------------------------------

    logic         enable;
    logic         adapt_enable;
    logic         restore_enable;
    logic [7:0]   delay;
    logic [15:0]  threshold;
    logic [19:0]  shifts;
    logic [47:0]  lengths;
    logic [255:0] gain_table;
    logic [255:0] inv_gain_table;
    logic         clear;
    logic         delay_write;
    logic         pairing_fault;
    logic         flush_request;
    logic [11:0]  rx_timestamp;
    logic [11:0]  now;
    logic         restore_figure_valid;
    logic [11:0]  restore_figure;
    logic [15:0]  snapshot_valid;
    logic [15:0]  sample_count;
    logic [15:0]  residual;
    logic [15:0]  reconverge_last;
    logic [15:0]  symbol_residual;
    logic [15:0]  symbol_count;

    agave_lane_registers u_registers (
        .clk                  (core_clk),
        .reset_n              (core_reset_q),
        .scan_en              (scan_en),
        .reg_write            (reg_write),
        .reg_read             (reg_read),
        .reg_addr             (reg_addr),
        .reg_wdata            (reg_wdata),
        .reg_rdata            (reg_rdata),
        .enable               (enable),
        .adapt_enable         (adapt_enable),
        .restore_enable       (restore_enable),
        .delay                (delay),
        .threshold            (threshold),
        .shifts               (shifts),
        .lengths              (lengths),
        .gain_table           (gain_table),
        .inv_gain_table       (inv_gain_table),
        .clear                (clear),
        .delay_write          (delay_write),
        .rx_overflow          (rx_overflow),
        .ref_fault            (ref_fault_q),
        .rx_far_reset         (rx_far_reset),
        .pairing_fault        (pairing_fault),
        .flush_request        (flush_request),
        .rx_write_count       (rx_write_count),
        .rx_pop               (rx_pop),
        .rx_flush             (rx_flush),
        .rx_timestamp         (rx_timestamp),
        .now                  (now),
        .restore_figure_valid (restore_figure_valid),
        .restore_figure       (restore_figure),
        .snapshot_valid       (snapshot_valid),
        .sample_count         (sample_count),
        .residual             (residual),
        .reconverge_last      (reconverge_last),
        .symbol_residual      (symbol_residual),
        .symbol_count         (symbol_count)
    );

    // A disabled lane drains its rx FIFO by flushing it whenever it holds
    // an entry.
    assign rx_flush = flush_request | (~enable & ~rx_empty);

    // -------------------------------------------------------------------------
    //  Engine
    // -------------------------------------------------------------------------

    agave_engine #(
        .TAPS (TAPS)
    ) u_engine (
        .clk                  (core_clk),
        .reset_n              (core_reset_q),
        .scan_en              (scan_en),
        .enable               (enable),
        .adapt_enable         (adapt_enable),
        .restore_enable       (restore_enable),
        .clear                (clear),
        .pairing_fault        (pairing_fault),
        .delay_write          (delay_write),
        .flush_request        (flush_request),
        .delay                (delay),
        .threshold            (threshold),
        .shifts               (shifts),
        .lengths              (lengths),
        .gain_table           (gain_table),
        .inv_gain_table       (inv_gain_table),
        .rx_empty             (rx_empty),
        .rx_flush             (rx_flush),
        .rx_data              (rx_head),
        .rx_timestamp         (rx_timestamp),
        .rx_pop               (rx_pop),
        .ref_valid            (ref_valid_q),
        .ref_data             (ref_data_q),
        .ref_pop              (ref_pop),
        .ref_flush            (ref_flush),
        .dly_ce               (dly_ce),
        .dly_we               (dly_we),
        .dly_addr             (dly_addr),
        .dly_wdata            (dly_wdata),
        .dly_rdata            (dly_rdata_q),
        .snap_ce              (snap_ce),
        .snap_we              (snap_we),
        .snap_addr            (snap_addr),
        .snap_wdata           (snap_wdata),
        .snap_rdata           (snap_rdata_q),
        .out_valid            (out_valid),
        .out_i                (out_i),
        .out_q                (out_q),
        .out_gain             (out_gain),
        .sym_start            (sym_start_q),
        .now                  (now),
        .restore_figure_valid (restore_figure_valid),
        .restore_figure       (restore_figure),
        .snapshot_valid       (snapshot_valid),
        .sample_count         (sample_count),
        .residual             (residual),
        .reconverge_last      (reconverge_last),
        .symbol_residual      (symbol_residual),
        .symbol_count         (symbol_count)
    );

endmodule
