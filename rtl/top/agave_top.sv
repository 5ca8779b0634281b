// =============================================================================
//  agave_top.sv    Eight-lane canceller top level
// =============================================================================

module agave_top (
    input  logic        core_clk,
    input  logic        core_rst_n,

    input  logic        rx_clk_0,
    input  logic        rx_rst_n_0,
    input  logic [15:0] rx0_i,
    input  logic [15:0] rx0_q,
    input  logic [3:0]  rx0_gain,
    input  logic        rx0_ovr,
    input  logic        rx0_valid,

    input  logic        rx_clk_1,
    input  logic        rx_rst_n_1,
    input  logic [15:0] rx1_i,
    input  logic [15:0] rx1_q,
    input  logic [3:0]  rx1_gain,
    input  logic        rx1_ovr,
    input  logic        rx1_valid,

    input  logic        rx_clk_2,
    input  logic        rx_rst_n_2,
    input  logic [15:0] rx2_i,
    input  logic [15:0] rx2_q,
    input  logic [3:0]  rx2_gain,
    input  logic        rx2_ovr,
    input  logic        rx2_valid,

    input  logic        rx_clk_3,
    input  logic        rx_rst_n_3,
    input  logic [15:0] rx3_i,
    input  logic [15:0] rx3_q,
    input  logic [3:0]  rx3_gain,
    input  logic        rx3_ovr,
    input  logic        rx3_valid,

    input  logic        rx_clk_4,
    input  logic        rx_rst_n_4,
    input  logic [15:0] rx4_i,
    input  logic [15:0] rx4_q,
    input  logic [3:0]  rx4_gain,
    input  logic        rx4_ovr,
    input  logic        rx4_valid,

    input  logic        rx_clk_5,
    input  logic        rx_rst_n_5,
    input  logic [15:0] rx5_i,
    input  logic [15:0] rx5_q,
    input  logic [3:0]  rx5_gain,
    input  logic        rx5_ovr,
    input  logic        rx5_valid,

    input  logic        rx_clk_6,
    input  logic        rx_rst_n_6,
    input  logic [15:0] rx6_i,
    input  logic [15:0] rx6_q,
    input  logic [3:0]  rx6_gain,
    input  logic        rx6_ovr,
    input  logic        rx6_valid,

    input  logic        rx_clk_7,
    input  logic        rx_rst_n_7,
    input  logic [15:0] rx7_i,
    input  logic [15:0] rx7_q,
    input  logic [3:0]  rx7_gain,
    input  logic        rx7_ovr,
    input  logic        rx7_valid,

    input  logic        ref_clk,
    input  logic        ref_rst_n,
    input  logic [11:0] txref_i,
    input  logic [11:0] txref_q,
    input  logic        txref_valid,

    output logic [31:0] out0_i,
    output logic [31:0] out0_q,
    output logic [3:0]  out0_gain,
    output logic        out0_valid,

    output logic [31:0] out1_i,
    output logic [31:0] out1_q,
    output logic [3:0]  out1_gain,
    output logic        out1_valid,

    output logic [31:0] out2_i,
    output logic [31:0] out2_q,
    output logic [3:0]  out2_gain,
    output logic        out2_valid,

    output logic [31:0] out3_i,
    output logic [31:0] out3_q,
    output logic [3:0]  out3_gain,
    output logic        out3_valid,

    output logic [31:0] out4_i,
    output logic [31:0] out4_q,
    output logic [3:0]  out4_gain,
    output logic        out4_valid,

    output logic [31:0] out5_i,
    output logic [31:0] out5_q,
    output logic [3:0]  out5_gain,
    output logic        out5_valid,

    output logic [31:0] out6_i,
    output logic [31:0] out6_q,
    output logic [3:0]  out6_gain,
    output logic        out6_valid,

    output logic [31:0] out7_i,
    output logic [31:0] out7_q,
    output logic [3:0]  out7_gain,
    output logic        out7_valid,

    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic [7:0]  ring_in_data,
    input  logic        ring_in_valid,
    output logic [7:0]  ring_out_data,
    output logic        ring_out_valid,

    input  logic        sym_strobe,

    input  logic        scan_clk,
    input  logic        scan_mode,
    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    localparam int LANES = 8;

    logic                   core_clock_root;
    logic [LANES-1:0]       rx_clock_root;
    logic                   ref_clock_root;
    logic                   ring_clock_root;

    logic [LANES-1:0]       lane_core_reset_n;
    logic [LANES-1:0]       lane_ring_reset_n;
    logic [LANES-1:0]       lane_ring_core_reset_n;
    logic                   top_core_reset_n;
    logic                   top_ring_core_reset_n;
    logic                   top_ring_reset_n;
    logic                   ref_reset_n;

    logic                   txref_valid_port;
    logic [23:0]            txref_data_port;

    logic [LANES-1:0]       lane_ref_valid;
    logic [LANES-1:0][23:0] lane_ref_data;
    logic [LANES-1:0]       lane_ref_fault;
    logic [LANES-1:0]       lane_ref_pop;
    logic [LANES-1:0]       lane_ref_flush;

    logic [LANES-1:0]       lane_dly_ce;
    logic [LANES-1:0]       lane_dly_we;
    logic [LANES-1:0][7:0]  lane_dly_addr;
    logic [LANES-1:0][23:0] lane_dly_wdata;
    logic [LANES-1:0][23:0] lane_dly_rdata;
    logic [LANES-1:0][31:0] delay_read;

    // Delay words hold 24 reference bits, so the top byte is written as zero
    // and its read data is left unused.
    for (genvar lane = 0; lane < LANES; lane++) begin : g_delay_read
        assign lane_dly_rdata[lane] = delay_read[lane][23:0];
    end
    logic [LANES-1:0]       lane_snap_ce;
    logic [LANES-1:0]       lane_snap_we;
    logic [LANES-1:0][7:0]  lane_snap_addr;
    logic [LANES-1:0][31:0] lane_snap_wdata;
    logic [LANES-1:0][31:0] lane_snap_rdata;

    logic [LANES-1:0]       lane_sym_start;
    logic [LANES-1:0][31:0] lane_out_i;
    logic [LANES-1:0][31:0] lane_out_q;
    logic [LANES-1:0][3:0]  lane_out_gain;
    logic [LANES-1:0]       lane_out_valid;
    logic [LANES-1:0][7:0]  lane_ring_data;
    logic [LANES-1:0]       lane_ring_valid;
    logic [LANES-1:0][7:0]  lane_scan_out;

    logic [LANES-1:0][31:0] bank_i;
    logic [LANES-1:0][31:0] bank_q;
    logic [LANES-1:0][3:0]  bank_gain;
    logic [LANES-1:0]       bank_valid;

    logic [7:0]             ring_in_data_port;
    logic                   ring_in_valid_port;
    logic [7:0]             top_ring_data;
    logic                   top_ring_valid;
    logic                   top_node_core_reset_n;
    logic                   top_reg_write;
    logic                   top_reg_read;
    logic [7:0]             top_reg_addr;
    logic [15:0]            top_reg_wdata;
    logic [15:0]            top_reg_rdata;

    logic [15:0]            symbol_length;
    logic [15:0]            symbol_length_long;
    logic                   missing_strobe;
    logic                   early_strobe;
    logic [15:0]            symbol_count;
    logic [15:0]            strobe_interval;

    // -------------------------------------------------------------------------
    //  Clock roots
    // -------------------------------------------------------------------------

    // Each functional root takes scan_clk in scan mode and is placed beside
    // its port.
    agave_clock_mux u_core_clock_mux (
        .functional_clk (core_clk),
        .scan_clk       (scan_clk),
        .scan_mode      (scan_mode),
        .clk            (core_clock_root)
    );

    agave_clock_mux u_rx_clock_mux_0 (
        .functional_clk (rx_clk_0),
        .scan_clk       (scan_clk),
        .scan_mode      (scan_mode),
        .clk            (rx_clock_root[0])
    );

    agave_clock_mux u_rx_clock_mux_1 (
        .functional_clk (rx_clk_1),
        .scan_clk       (scan_clk),
        .scan_mode      (scan_mode),
        .clk            (rx_clock_root[1])
    );

    agave_clock_mux u_rx_clock_mux_2 (
        .functional_clk (rx_clk_2),
        .scan_clk       (scan_clk),
        .scan_mode      (scan_mode),
        .clk            (rx_clock_root[2])
    );

    agave_clock_mux u_rx_clock_mux_3 (
        .functional_clk (rx_clk_3),
        .scan_clk       (scan_clk),
        .scan_mode      (scan_mode),
        .clk            (rx_clock_root[3])
    );

    agave_clock_mux u_rx_clock_mux_4 (
        .functional_clk (rx_clk_4),
        .scan_clk       (scan_clk),
        .scan_mode      (scan_mode),
        .clk            (rx_clock_root[4])
    );

    agave_clock_mux u_rx_clock_mux_5 (
        .functional_clk (rx_clk_5),
        .scan_clk       (scan_clk),
        .scan_mode      (scan_mode),
        .clk            (rx_clock_root[5])
    );

    agave_clock_mux u_rx_clock_mux_6 (
        .functional_clk (rx_clk_6),
        .scan_clk       (scan_clk),
        .scan_mode      (scan_mode),
        .clk            (rx_clock_root[6])
    );

    agave_clock_mux u_rx_clock_mux_7 (
        .functional_clk (rx_clk_7),
        .scan_clk       (scan_clk),
        .scan_mode      (scan_mode),
        .clk            (rx_clock_root[7])
    );

    agave_clock_mux u_ref_clock_mux (
        .functional_clk (ref_clk),
        .scan_clk       (scan_clk),
        .scan_mode      (scan_mode),
        .clk            (ref_clock_root)
    );

    agave_clock_mux u_ring_clock_mux (
        .functional_clk (ring_clk),
        .scan_clk       (scan_clk),
        .scan_mode      (scan_mode),
        .clk            (ring_clock_root)
    );

    // -------------------------------------------------------------------------
    //  Resets
    // -------------------------------------------------------------------------

    agave_reset_distribution #(
        .LANES (LANES)
    ) u_reset_distribution (
        .core_clk               (core_clock_root),
        .ring_clk               (ring_clock_root),
        .ref_clk                (ref_clock_root),
        .scan_mode              (scan_mode),
        .core_rst_n             (core_rst_n),
        .ring_rst_n             (ring_rst_n),
        .ref_rst_n              (ref_rst_n),
        .lane_core_reset_n      (lane_core_reset_n),
        .lane_ring_reset_n      (lane_ring_reset_n),
        .lane_ring_core_reset_n (lane_ring_core_reset_n),
        .top_core_reset_n       (top_core_reset_n),
        .top_ring_core_reset_n  (top_ring_core_reset_n),
        .top_ring_reset_n       (top_ring_reset_n),
        .ref_reset_n            (ref_reset_n)
    );

    // -------------------------------------------------------------------------
    //  Reference input
    // -------------------------------------------------------------------------

    always_ff @(posedge ref_clock_root) begin
        if (!ref_reset_n) begin
            txref_valid_port <= 1'b0;
        end else begin
            txref_valid_port <= txref_valid;
        end
    end

    always_ff @(posedge ref_clock_root) begin
        txref_data_port <= {txref_q, txref_i};
    end

    agave_reference_channel u_reference_channel_0 (
        .ref_clk      (ref_clock_root),
        .ref_reset_n  (ref_reset_n),
        .ref_valid_in (txref_valid_port),
        .ref_data_in  (txref_data_port),
        .core_clk     (core_clock_root),
        .core_reset_n (top_core_reset_n),
        .ref_pop      (lane_ref_pop[0]),
        .ref_flush    (lane_ref_flush[0]),
        .ref_valid    (lane_ref_valid[0]),
        .ref_data     (lane_ref_data[0]),
        .ref_fault    (lane_ref_fault[0])
    );

    agave_reference_channel u_reference_channel_1 (
        .ref_clk      (ref_clock_root),
        .ref_reset_n  (ref_reset_n),
        .ref_valid_in (txref_valid_port),
        .ref_data_in  (txref_data_port),
        .core_clk     (core_clock_root),
        .core_reset_n (top_core_reset_n),
        .ref_pop      (lane_ref_pop[1]),
        .ref_flush    (lane_ref_flush[1]),
        .ref_valid    (lane_ref_valid[1]),
        .ref_data     (lane_ref_data[1]),
        .ref_fault    (lane_ref_fault[1])
    );

    agave_reference_channel u_reference_channel_2 (
        .ref_clk      (ref_clock_root),
        .ref_reset_n  (ref_reset_n),
        .ref_valid_in (txref_valid_port),
        .ref_data_in  (txref_data_port),
        .core_clk     (core_clock_root),
        .core_reset_n (top_core_reset_n),
        .ref_pop      (lane_ref_pop[2]),
        .ref_flush    (lane_ref_flush[2]),
        .ref_valid    (lane_ref_valid[2]),
        .ref_data     (lane_ref_data[2]),
        .ref_fault    (lane_ref_fault[2])
    );

    agave_reference_channel u_reference_channel_3 (
        .ref_clk      (ref_clock_root),
        .ref_reset_n  (ref_reset_n),
        .ref_valid_in (txref_valid_port),
        .ref_data_in  (txref_data_port),
        .core_clk     (core_clock_root),
        .core_reset_n (top_core_reset_n),
        .ref_pop      (lane_ref_pop[3]),
        .ref_flush    (lane_ref_flush[3]),
        .ref_valid    (lane_ref_valid[3]),
        .ref_data     (lane_ref_data[3]),
        .ref_fault    (lane_ref_fault[3])
    );

    agave_reference_channel u_reference_channel_4 (
        .ref_clk      (ref_clock_root),
        .ref_reset_n  (ref_reset_n),
        .ref_valid_in (txref_valid_port),
        .ref_data_in  (txref_data_port),
        .core_clk     (core_clock_root),
        .core_reset_n (top_core_reset_n),
        .ref_pop      (lane_ref_pop[4]),
        .ref_flush    (lane_ref_flush[4]),
        .ref_valid    (lane_ref_valid[4]),
        .ref_data     (lane_ref_data[4]),
        .ref_fault    (lane_ref_fault[4])
    );

    agave_reference_channel u_reference_channel_5 (
        .ref_clk      (ref_clock_root),
        .ref_reset_n  (ref_reset_n),
        .ref_valid_in (txref_valid_port),
        .ref_data_in  (txref_data_port),
        .core_clk     (core_clock_root),
        .core_reset_n (top_core_reset_n),
        .ref_pop      (lane_ref_pop[5]),
        .ref_flush    (lane_ref_flush[5]),
        .ref_valid    (lane_ref_valid[5]),
        .ref_data     (lane_ref_data[5]),
        .ref_fault    (lane_ref_fault[5])
    );

    agave_reference_channel u_reference_channel_6 (
        .ref_clk      (ref_clock_root),
        .ref_reset_n  (ref_reset_n),
        .ref_valid_in (txref_valid_port),
        .ref_data_in  (txref_data_port),
        .core_clk     (core_clock_root),
        .core_reset_n (top_core_reset_n),
        .ref_pop      (lane_ref_pop[6]),
        .ref_flush    (lane_ref_flush[6]),
        .ref_valid    (lane_ref_valid[6]),
        .ref_data     (lane_ref_data[6]),
        .ref_fault    (lane_ref_fault[6])
    );

    agave_reference_channel u_reference_channel_7 (
        .ref_clk      (ref_clock_root),
        .ref_reset_n  (ref_reset_n),
        .ref_valid_in (txref_valid_port),
        .ref_data_in  (txref_data_port),
        .core_clk     (core_clock_root),
        .core_reset_n (top_core_reset_n),
        .ref_pop      (lane_ref_pop[7]),
        .ref_flush    (lane_ref_flush[7]),
        .ref_valid    (lane_ref_valid[7]),
        .ref_data     (lane_ref_data[7]),
        .ref_fault    (lane_ref_fault[7])
    );

    // -------------------------------------------------------------------------
    //  Symbol timing
    // -------------------------------------------------------------------------

    agave_symbol_timer #(
        .LANES (LANES)
    ) u_symbol_timer (
        .ref_clk            (ref_clock_root),
        .ref_reset_n        (ref_reset_n),
        .ref_sample         (txref_valid_port),
        .core_clk           (core_clock_root),
        .core_reset_n       (top_core_reset_n),
        .sym_strobe         (sym_strobe),
        .symbol_length      (symbol_length),
        .symbol_length_long (symbol_length_long),
        .sym_start          (lane_sym_start),
        .missing_strobe     (missing_strobe),
        .early_strobe       (early_strobe),
        .symbol_count       (symbol_count),
        .strobe_interval    (strobe_interval)
    );

    // -------------------------------------------------------------------------
    //  Register ring
    // -------------------------------------------------------------------------

    // Port registers
    // The input register has no reset, so the top node sees whether a packet
    // is under way in the last cycle of its reset.
    always_ff @(posedge ring_clock_root) begin
        ring_in_valid_port <= ring_in_valid;
        ring_in_data_port <= ring_in_data;
    end

    always_ff @(posedge ring_clock_root) begin
        if (!top_ring_reset_n) begin
            ring_out_valid <= 1'b0;
            ring_out_data <= 8'd0;
        end else begin
            ring_out_valid <= lane_ring_valid[LANES-1];
            ring_out_data <= lane_ring_data[LANES-1];
        end
    end

    assign top_node_core_reset_n = top_core_reset_n & top_ring_core_reset_n;

    agave_ring_node u_ring_node (
        .ring_clk     (ring_clock_root),
        .ring_reset_n (top_ring_reset_n),
        .in_data      (ring_in_data_port),
        .in_valid     (ring_in_valid_port),
        .out_data     (top_ring_data),
        .out_valid    (top_ring_valid),
        .core_clk     (core_clock_root),
        .core_reset_n (top_node_core_reset_n),
        .reg_write    (top_reg_write),
        .reg_read     (top_reg_read),
        .reg_addr     (top_reg_addr),
        .reg_wdata    (top_reg_wdata),
        .reg_rdata    (top_reg_rdata)
    );

    agave_top_registers u_top_registers (
        .clk                (core_clock_root),
        .reset_n            (top_core_reset_n),
        .reg_write          (top_reg_write),
        .reg_read           (top_reg_read),
        .reg_addr           (top_reg_addr),
        .reg_wdata          (top_reg_wdata),
        .reg_rdata          (top_reg_rdata),
        .symbol_length      (symbol_length),
        .symbol_length_long (symbol_length_long),
        .missing_strobe     (missing_strobe),
        .early_strobe       (early_strobe),
        .symbol_count       (symbol_count),
        .strobe_interval    (strobe_interval)
    );

    // -------------------------------------------------------------------------
    //  Lanes
    // -------------------------------------------------------------------------

    // Ring and scan chains run through the lanes in index order. Lane scan
    // outputs are tied low in RTL and the chains are stitched after synthesis.

    agave_lane u_lane_0 (
        .core_clk          (core_clock_root),
        .rx_clk            (rx_clock_root[0]),
        .ring_clk          (ring_clock_root),
        .rx_rst_n          (rx_rst_n_0),
        .core_reset_n      (lane_core_reset_n[0]),
        .ring_reset_n      (lane_ring_reset_n[0]),
        .ring_core_reset_n (lane_ring_core_reset_n[0]),
        .rx_i              (rx0_i),
        .rx_q              (rx0_q),
        .rx_gain           (rx0_gain),
        .rx_ovr            (rx0_ovr),
        .rx_valid          (rx0_valid),
        .ref_data          (lane_ref_data[0]),
        .ref_valid         (lane_ref_valid[0]),
        .ref_fault         (lane_ref_fault[0]),
        .ref_pop           (lane_ref_pop[0]),
        .ref_flush         (lane_ref_flush[0]),
        .dly_ce            (lane_dly_ce[0]),
        .dly_we            (lane_dly_we[0]),
        .dly_addr          (lane_dly_addr[0]),
        .dly_wdata         (lane_dly_wdata[0]),
        .dly_rdata         (lane_dly_rdata[0]),
        .snap_ce           (lane_snap_ce[0]),
        .snap_we           (lane_snap_we[0]),
        .snap_addr         (lane_snap_addr[0]),
        .snap_wdata        (lane_snap_wdata[0]),
        .snap_rdata        (lane_snap_rdata[0]),
        .sym_start         (lane_sym_start[0]),
        .out_i             (lane_out_i[0]),
        .out_q             (lane_out_q[0]),
        .out_gain          (lane_out_gain[0]),
        .out_valid         (lane_out_valid[0]),
        .ring_in_data      (top_ring_data),
        .ring_in_valid     (top_ring_valid),
        .ring_out_data     (lane_ring_data[0]),
        .ring_out_valid    (lane_ring_valid[0]),
        .scan_mode         (scan_mode),
        .scan_en           (scan_en),
        .scan_in           (scan_in),
        .scan_out          (lane_scan_out[0])
    );

    agave_lane u_lane_1 (
        .core_clk          (core_clock_root),
        .rx_clk            (rx_clock_root[1]),
        .ring_clk          (ring_clock_root),
        .rx_rst_n          (rx_rst_n_1),
        .core_reset_n      (lane_core_reset_n[1]),
        .ring_reset_n      (lane_ring_reset_n[1]),
        .ring_core_reset_n (lane_ring_core_reset_n[1]),
        .rx_i              (rx1_i),
        .rx_q              (rx1_q),
        .rx_gain           (rx1_gain),
        .rx_ovr            (rx1_ovr),
        .rx_valid          (rx1_valid),
        .ref_data          (lane_ref_data[1]),
        .ref_valid         (lane_ref_valid[1]),
        .ref_fault         (lane_ref_fault[1]),
        .ref_pop           (lane_ref_pop[1]),
        .ref_flush         (lane_ref_flush[1]),
        .dly_ce            (lane_dly_ce[1]),
        .dly_we            (lane_dly_we[1]),
        .dly_addr          (lane_dly_addr[1]),
        .dly_wdata         (lane_dly_wdata[1]),
        .dly_rdata         (lane_dly_rdata[1]),
        .snap_ce           (lane_snap_ce[1]),
        .snap_we           (lane_snap_we[1]),
        .snap_addr         (lane_snap_addr[1]),
        .snap_wdata        (lane_snap_wdata[1]),
        .snap_rdata        (lane_snap_rdata[1]),
        .sym_start         (lane_sym_start[1]),
        .out_i             (lane_out_i[1]),
        .out_q             (lane_out_q[1]),
        .out_gain          (lane_out_gain[1]),
        .out_valid         (lane_out_valid[1]),
        .ring_in_data      (lane_ring_data[0]),
        .ring_in_valid     (lane_ring_valid[0]),
        .ring_out_data     (lane_ring_data[1]),
        .ring_out_valid    (lane_ring_valid[1]),
        .scan_mode         (scan_mode),
        .scan_en           (scan_en),
        .scan_in           (lane_scan_out[0]),
        .scan_out          (lane_scan_out[1])
    );

    agave_lane u_lane_2 (
        .core_clk          (core_clock_root),
        .rx_clk            (rx_clock_root[2]),
        .ring_clk          (ring_clock_root),
        .rx_rst_n          (rx_rst_n_2),
        .core_reset_n      (lane_core_reset_n[2]),
        .ring_reset_n      (lane_ring_reset_n[2]),
        .ring_core_reset_n (lane_ring_core_reset_n[2]),
        .rx_i              (rx2_i),
        .rx_q              (rx2_q),
        .rx_gain           (rx2_gain),
        .rx_ovr            (rx2_ovr),
        .rx_valid          (rx2_valid),
        .ref_data          (lane_ref_data[2]),
        .ref_valid         (lane_ref_valid[2]),
        .ref_fault         (lane_ref_fault[2]),
        .ref_pop           (lane_ref_pop[2]),
        .ref_flush         (lane_ref_flush[2]),
        .dly_ce            (lane_dly_ce[2]),
        .dly_we            (lane_dly_we[2]),
        .dly_addr          (lane_dly_addr[2]),
        .dly_wdata         (lane_dly_wdata[2]),
        .dly_rdata         (lane_dly_rdata[2]),
        .snap_ce           (lane_snap_ce[2]),
        .snap_we           (lane_snap_we[2]),
        .snap_addr         (lane_snap_addr[2]),
        .snap_wdata        (lane_snap_wdata[2]),
        .snap_rdata        (lane_snap_rdata[2]),
        .sym_start         (lane_sym_start[2]),
        .out_i             (lane_out_i[2]),
        .out_q             (lane_out_q[2]),
        .out_gain          (lane_out_gain[2]),
        .out_valid         (lane_out_valid[2]),
        .ring_in_data      (lane_ring_data[1]),
        .ring_in_valid     (lane_ring_valid[1]),
        .ring_out_data     (lane_ring_data[2]),
        .ring_out_valid    (lane_ring_valid[2]),
        .scan_mode         (scan_mode),
        .scan_en           (scan_en),
        .scan_in           (lane_scan_out[1]),
        .scan_out          (lane_scan_out[2])
    );

    agave_lane u_lane_3 (
        .core_clk          (core_clock_root),
        .rx_clk            (rx_clock_root[3]),
        .ring_clk          (ring_clock_root),
        .rx_rst_n          (rx_rst_n_3),
        .core_reset_n      (lane_core_reset_n[3]),
        .ring_reset_n      (lane_ring_reset_n[3]),
        .ring_core_reset_n (lane_ring_core_reset_n[3]),
        .rx_i              (rx3_i),
        .rx_q              (rx3_q),
        .rx_gain           (rx3_gain),
        .rx_ovr            (rx3_ovr),
        .rx_valid          (rx3_valid),
        .ref_data          (lane_ref_data[3]),
        .ref_valid         (lane_ref_valid[3]),
        .ref_fault         (lane_ref_fault[3]),
        .ref_pop           (lane_ref_pop[3]),
        .ref_flush         (lane_ref_flush[3]),
        .dly_ce            (lane_dly_ce[3]),
        .dly_we            (lane_dly_we[3]),
        .dly_addr          (lane_dly_addr[3]),
        .dly_wdata         (lane_dly_wdata[3]),
        .dly_rdata         (lane_dly_rdata[3]),
        .snap_ce           (lane_snap_ce[3]),
        .snap_we           (lane_snap_we[3]),
        .snap_addr         (lane_snap_addr[3]),
        .snap_wdata        (lane_snap_wdata[3]),
        .snap_rdata        (lane_snap_rdata[3]),
        .sym_start         (lane_sym_start[3]),
        .out_i             (lane_out_i[3]),
        .out_q             (lane_out_q[3]),
        .out_gain          (lane_out_gain[3]),
        .out_valid         (lane_out_valid[3]),
        .ring_in_data      (lane_ring_data[2]),
        .ring_in_valid     (lane_ring_valid[2]),
        .ring_out_data     (lane_ring_data[3]),
        .ring_out_valid    (lane_ring_valid[3]),
        .scan_mode         (scan_mode),
        .scan_en           (scan_en),
        .scan_in           (lane_scan_out[2]),
        .scan_out          (lane_scan_out[3])
    );

    agave_lane u_lane_4 (
        .core_clk          (core_clock_root),
        .rx_clk            (rx_clock_root[4]),
        .ring_clk          (ring_clock_root),
        .rx_rst_n          (rx_rst_n_4),
        .core_reset_n      (lane_core_reset_n[4]),
        .ring_reset_n      (lane_ring_reset_n[4]),
        .ring_core_reset_n (lane_ring_core_reset_n[4]),
        .rx_i              (rx4_i),
        .rx_q              (rx4_q),
        .rx_gain           (rx4_gain),
        .rx_ovr            (rx4_ovr),
        .rx_valid          (rx4_valid),
        .ref_data          (lane_ref_data[4]),
        .ref_valid         (lane_ref_valid[4]),
        .ref_fault         (lane_ref_fault[4]),
        .ref_pop           (lane_ref_pop[4]),
        .ref_flush         (lane_ref_flush[4]),
        .dly_ce            (lane_dly_ce[4]),
        .dly_we            (lane_dly_we[4]),
        .dly_addr          (lane_dly_addr[4]),
        .dly_wdata         (lane_dly_wdata[4]),
        .dly_rdata         (lane_dly_rdata[4]),
        .snap_ce           (lane_snap_ce[4]),
        .snap_we           (lane_snap_we[4]),
        .snap_addr         (lane_snap_addr[4]),
        .snap_wdata        (lane_snap_wdata[4]),
        .snap_rdata        (lane_snap_rdata[4]),
        .sym_start         (lane_sym_start[4]),
        .out_i             (lane_out_i[4]),
        .out_q             (lane_out_q[4]),
        .out_gain          (lane_out_gain[4]),
        .out_valid         (lane_out_valid[4]),
        .ring_in_data      (lane_ring_data[3]),
        .ring_in_valid     (lane_ring_valid[3]),
        .ring_out_data     (lane_ring_data[4]),
        .ring_out_valid    (lane_ring_valid[4]),
        .scan_mode         (scan_mode),
        .scan_en           (scan_en),
        .scan_in           (lane_scan_out[3]),
        .scan_out          (lane_scan_out[4])
    );

    agave_lane u_lane_5 (
        .core_clk          (core_clock_root),
        .rx_clk            (rx_clock_root[5]),
        .ring_clk          (ring_clock_root),
        .rx_rst_n          (rx_rst_n_5),
        .core_reset_n      (lane_core_reset_n[5]),
        .ring_reset_n      (lane_ring_reset_n[5]),
        .ring_core_reset_n (lane_ring_core_reset_n[5]),
        .rx_i              (rx5_i),
        .rx_q              (rx5_q),
        .rx_gain           (rx5_gain),
        .rx_ovr            (rx5_ovr),
        .rx_valid          (rx5_valid),
        .ref_data          (lane_ref_data[5]),
        .ref_valid         (lane_ref_valid[5]),
        .ref_fault         (lane_ref_fault[5]),
        .ref_pop           (lane_ref_pop[5]),
        .ref_flush         (lane_ref_flush[5]),
        .dly_ce            (lane_dly_ce[5]),
        .dly_we            (lane_dly_we[5]),
        .dly_addr          (lane_dly_addr[5]),
        .dly_wdata         (lane_dly_wdata[5]),
        .dly_rdata         (lane_dly_rdata[5]),
        .snap_ce           (lane_snap_ce[5]),
        .snap_we           (lane_snap_we[5]),
        .snap_addr         (lane_snap_addr[5]),
        .snap_wdata        (lane_snap_wdata[5]),
        .snap_rdata        (lane_snap_rdata[5]),
        .sym_start         (lane_sym_start[5]),
        .out_i             (lane_out_i[5]),
        .out_q             (lane_out_q[5]),
        .out_gain          (lane_out_gain[5]),
        .out_valid         (lane_out_valid[5]),
        .ring_in_data      (lane_ring_data[4]),
        .ring_in_valid     (lane_ring_valid[4]),
        .ring_out_data     (lane_ring_data[5]),
        .ring_out_valid    (lane_ring_valid[5]),
        .scan_mode         (scan_mode),
        .scan_en           (scan_en),
        .scan_in           (lane_scan_out[4]),
        .scan_out          (lane_scan_out[5])
    );

    agave_lane u_lane_6 (
        .core_clk          (core_clock_root),
        .rx_clk            (rx_clock_root[6]),
        .ring_clk          (ring_clock_root),
        .rx_rst_n          (rx_rst_n_6),
        .core_reset_n      (lane_core_reset_n[6]),
        .ring_reset_n      (lane_ring_reset_n[6]),
        .ring_core_reset_n (lane_ring_core_reset_n[6]),
        .rx_i              (rx6_i),
        .rx_q              (rx6_q),
        .rx_gain           (rx6_gain),
        .rx_ovr            (rx6_ovr),
        .rx_valid          (rx6_valid),
        .ref_data          (lane_ref_data[6]),
        .ref_valid         (lane_ref_valid[6]),
        .ref_fault         (lane_ref_fault[6]),
        .ref_pop           (lane_ref_pop[6]),
        .ref_flush         (lane_ref_flush[6]),
        .dly_ce            (lane_dly_ce[6]),
        .dly_we            (lane_dly_we[6]),
        .dly_addr          (lane_dly_addr[6]),
        .dly_wdata         (lane_dly_wdata[6]),
        .dly_rdata         (lane_dly_rdata[6]),
        .snap_ce           (lane_snap_ce[6]),
        .snap_we           (lane_snap_we[6]),
        .snap_addr         (lane_snap_addr[6]),
        .snap_wdata        (lane_snap_wdata[6]),
        .snap_rdata        (lane_snap_rdata[6]),
        .sym_start         (lane_sym_start[6]),
        .out_i             (lane_out_i[6]),
        .out_q             (lane_out_q[6]),
        .out_gain          (lane_out_gain[6]),
        .out_valid         (lane_out_valid[6]),
        .ring_in_data      (lane_ring_data[5]),
        .ring_in_valid     (lane_ring_valid[5]),
        .ring_out_data     (lane_ring_data[6]),
        .ring_out_valid    (lane_ring_valid[6]),
        .scan_mode         (scan_mode),
        .scan_en           (scan_en),
        .scan_in           (lane_scan_out[5]),
        .scan_out          (lane_scan_out[6])
    );

    agave_lane u_lane_7 (
        .core_clk          (core_clock_root),
        .rx_clk            (rx_clock_root[7]),
        .ring_clk          (ring_clock_root),
        .rx_rst_n          (rx_rst_n_7),
        .core_reset_n      (lane_core_reset_n[7]),
        .ring_reset_n      (lane_ring_reset_n[7]),
        .ring_core_reset_n (lane_ring_core_reset_n[7]),
        .rx_i              (rx7_i),
        .rx_q              (rx7_q),
        .rx_gain           (rx7_gain),
        .rx_ovr            (rx7_ovr),
        .rx_valid          (rx7_valid),
        .ref_data          (lane_ref_data[7]),
        .ref_valid         (lane_ref_valid[7]),
        .ref_fault         (lane_ref_fault[7]),
        .ref_pop           (lane_ref_pop[7]),
        .ref_flush         (lane_ref_flush[7]),
        .dly_ce            (lane_dly_ce[7]),
        .dly_we            (lane_dly_we[7]),
        .dly_addr          (lane_dly_addr[7]),
        .dly_wdata         (lane_dly_wdata[7]),
        .dly_rdata         (lane_dly_rdata[7]),
        .snap_ce           (lane_snap_ce[7]),
        .snap_we           (lane_snap_we[7]),
        .snap_addr         (lane_snap_addr[7]),
        .snap_wdata        (lane_snap_wdata[7]),
        .snap_rdata        (lane_snap_rdata[7]),
        .sym_start         (lane_sym_start[7]),
        .out_i             (lane_out_i[7]),
        .out_q             (lane_out_q[7]),
        .out_gain          (lane_out_gain[7]),
        .out_valid         (lane_out_valid[7]),
        .ring_in_data      (lane_ring_data[6]),
        .ring_in_valid     (lane_ring_valid[6]),
        .ring_out_data     (lane_ring_data[7]),
        .ring_out_valid    (lane_ring_valid[7]),
        .scan_mode         (scan_mode),
        .scan_en           (scan_en),
        .scan_in           (lane_scan_out[6]),
        .scan_out          (lane_scan_out[7])
    );

    assign scan_out = lane_scan_out[LANES-1];

    // -------------------------------------------------------------------------
    //  Memories
    // -------------------------------------------------------------------------

    agave_sram_256x32 u_sram_delay_0 (
        .clk       (core_clock_root),
        .test_mode (scan_mode),
        .ce        (lane_dly_ce[0]),
        .we        (lane_dly_we[0]),
        .addr      (lane_dly_addr[0]),
        .wdata     ({8'h00, lane_dly_wdata[0]}),
        .rdata     (delay_read[0])
    );

    agave_sram_256x32 u_sram_snapshot_0 (
        .clk       (core_clock_root),
        .test_mode (scan_mode),
        .ce        (lane_snap_ce[0]),
        .we        (lane_snap_we[0]),
        .addr      (lane_snap_addr[0]),
        .wdata     (lane_snap_wdata[0]),
        .rdata     (lane_snap_rdata[0])
    );

    agave_sram_256x32 u_sram_delay_1 (
        .clk       (core_clock_root),
        .test_mode (scan_mode),
        .ce        (lane_dly_ce[1]),
        .we        (lane_dly_we[1]),
        .addr      (lane_dly_addr[1]),
        .wdata     ({8'h00, lane_dly_wdata[1]}),
        .rdata     (delay_read[1])
    );

    agave_sram_256x32 u_sram_snapshot_1 (
        .clk       (core_clock_root),
        .test_mode (scan_mode),
        .ce        (lane_snap_ce[1]),
        .we        (lane_snap_we[1]),
        .addr      (lane_snap_addr[1]),
        .wdata     (lane_snap_wdata[1]),
        .rdata     (lane_snap_rdata[1])
    );

    agave_sram_256x32 u_sram_delay_2 (
        .clk       (core_clock_root),
        .test_mode (scan_mode),
        .ce        (lane_dly_ce[2]),
        .we        (lane_dly_we[2]),
        .addr      (lane_dly_addr[2]),
        .wdata     ({8'h00, lane_dly_wdata[2]}),
        .rdata     (delay_read[2])
    );

    agave_sram_256x32 u_sram_snapshot_2 (
        .clk       (core_clock_root),
        .test_mode (scan_mode),
        .ce        (lane_snap_ce[2]),
        .we        (lane_snap_we[2]),
        .addr      (lane_snap_addr[2]),
        .wdata     (lane_snap_wdata[2]),
        .rdata     (lane_snap_rdata[2])
    );

    agave_sram_256x32 u_sram_delay_3 (
        .clk       (core_clock_root),
        .test_mode (scan_mode),
        .ce        (lane_dly_ce[3]),
        .we        (lane_dly_we[3]),
        .addr      (lane_dly_addr[3]),
        .wdata     ({8'h00, lane_dly_wdata[3]}),
        .rdata     (delay_read[3])
    );

    agave_sram_256x32 u_sram_snapshot_3 (
        .clk       (core_clock_root),
        .test_mode (scan_mode),
        .ce        (lane_snap_ce[3]),
        .we        (lane_snap_we[3]),
        .addr      (lane_snap_addr[3]),
        .wdata     (lane_snap_wdata[3]),
        .rdata     (lane_snap_rdata[3])
    );

    agave_sram_256x32 u_sram_delay_4 (
        .clk       (core_clock_root),
        .test_mode (scan_mode),
        .ce        (lane_dly_ce[4]),
        .we        (lane_dly_we[4]),
        .addr      (lane_dly_addr[4]),
        .wdata     ({8'h00, lane_dly_wdata[4]}),
        .rdata     (delay_read[4])
    );

    agave_sram_256x32 u_sram_snapshot_4 (
        .clk       (core_clock_root),
        .test_mode (scan_mode),
        .ce        (lane_snap_ce[4]),
        .we        (lane_snap_we[4]),
        .addr      (lane_snap_addr[4]),
        .wdata     (lane_snap_wdata[4]),
        .rdata     (lane_snap_rdata[4])
    );

    agave_sram_256x32 u_sram_delay_5 (
        .clk       (core_clock_root),
        .test_mode (scan_mode),
        .ce        (lane_dly_ce[5]),
        .we        (lane_dly_we[5]),
        .addr      (lane_dly_addr[5]),
        .wdata     ({8'h00, lane_dly_wdata[5]}),
        .rdata     (delay_read[5])
    );

    agave_sram_256x32 u_sram_snapshot_5 (
        .clk       (core_clock_root),
        .test_mode (scan_mode),
        .ce        (lane_snap_ce[5]),
        .we        (lane_snap_we[5]),
        .addr      (lane_snap_addr[5]),
        .wdata     (lane_snap_wdata[5]),
        .rdata     (lane_snap_rdata[5])
    );

    agave_sram_256x32 u_sram_delay_6 (
        .clk       (core_clock_root),
        .test_mode (scan_mode),
        .ce        (lane_dly_ce[6]),
        .we        (lane_dly_we[6]),
        .addr      (lane_dly_addr[6]),
        .wdata     ({8'h00, lane_dly_wdata[6]}),
        .rdata     (delay_read[6])
    );

    agave_sram_256x32 u_sram_snapshot_6 (
        .clk       (core_clock_root),
        .test_mode (scan_mode),
        .ce        (lane_snap_ce[6]),
        .we        (lane_snap_we[6]),
        .addr      (lane_snap_addr[6]),
        .wdata     (lane_snap_wdata[6]),
        .rdata     (lane_snap_rdata[6])
    );

    agave_sram_256x32 u_sram_delay_7 (
        .clk       (core_clock_root),
        .test_mode (scan_mode),
        .ce        (lane_dly_ce[7]),
        .we        (lane_dly_we[7]),
        .addr      (lane_dly_addr[7]),
        .wdata     ({8'h00, lane_dly_wdata[7]}),
        .rdata     (delay_read[7])
    );

    agave_sram_256x32 u_sram_snapshot_7 (
        .clk       (core_clock_root),
        .test_mode (scan_mode),
        .ce        (lane_snap_ce[7]),
        .we        (lane_snap_we[7]),
        .addr      (lane_snap_addr[7]),
        .wdata     (lane_snap_wdata[7]),
        .rdata     (lane_snap_rdata[7])
    );

    // -------------------------------------------------------------------------
    //  Cleaned-sample outputs
    // -------------------------------------------------------------------------

    agave_output_bank #(
        .LANES (LANES)
    ) u_output_bank (
        .clk        (core_clock_root),
        .reset_n    (top_core_reset_n),
        .lane_i     (lane_out_i),
        .lane_q     (lane_out_q),
        .lane_gain  (lane_out_gain),
        .lane_valid (lane_out_valid),
        .out_i      (bank_i),
        .out_q      (bank_q),
        .out_gain   (bank_gain),
        .out_valid  (bank_valid)
    );

    assign out0_i = bank_i[0];
    assign out0_q = bank_q[0];
    assign out0_gain = bank_gain[0];
    assign out0_valid = bank_valid[0];

    assign out1_i = bank_i[1];
    assign out1_q = bank_q[1];
    assign out1_gain = bank_gain[1];
    assign out1_valid = bank_valid[1];

    assign out2_i = bank_i[2];
    assign out2_q = bank_q[2];
    assign out2_gain = bank_gain[2];
    assign out2_valid = bank_valid[2];

    assign out3_i = bank_i[3];
    assign out3_q = bank_q[3];
    assign out3_gain = bank_gain[3];
    assign out3_valid = bank_valid[3];

    assign out4_i = bank_i[4];
    assign out4_q = bank_q[4];
    assign out4_gain = bank_gain[4];
    assign out4_valid = bank_valid[4];

    assign out5_i = bank_i[5];
    assign out5_q = bank_q[5];
    assign out5_gain = bank_gain[5];
    assign out5_valid = bank_valid[5];

    assign out6_i = bank_i[6];
    assign out6_q = bank_q[6];
    assign out6_gain = bank_gain[6];
    assign out6_valid = bank_valid[6];

    assign out7_i = bank_i[7];
    assign out7_q = bank_q[7];
    assign out7_gain = bank_gain[7];
    assign out7_valid = bank_valid[7];

endmodule
