// ==============================================================================
//  agave_top_tb.sv    Self-checking testbench of agave_top
// ==============================================================================

`timescale 1ns/1ps

module agave_top_tb;

  // ------------------------------------------------------------------------------
  //  Constants
  // ------------------------------------------------------------------------------

  localparam real RX_PERIOD     = 8.138;
  localparam real REF_PERIOD    = 8.138;
  localparam real RING_PERIOD   = 10.0;
  localparam real SCAN_PERIOD   = 10.0;

  // Each minimum length carries 5 ps, so four rising edges fall inside it even
  // when the assertion lands on an edge.
  localparam real CORE_RESET_MIN = 4.0 * RING_PERIOD + 0.005;
  localparam real RX_RESET_MIN   = 4.0 * RX_PERIOD + 0.005;
  localparam real REF_RESET_MIN  = 4.0 * REF_PERIOD + 0.005;
  localparam real RING_RESET_MIN = 4.0 * RING_PERIOD + 0.005;

  localparam int MAX_SAMPLES    = 8192;
  localparam int MAX_SWITCHES   = 256;

  // Reconvergence target of the requirements, judged from the cleaned
  // samples: a 64-sample block within 1 dB of the 512 samples before the
  // switch, inside 1,024 samples, and the last 512 of the state as well.
  // RECORD_LAG covers the cycles from a sample's output to its record in P.
  localparam int  RECONVERGE_TARGET = 1024;
  localparam int  RECONVERGE_BLOCK  = 64;
  localparam int  RESIDUAL_WINDOW   = 512;
  localparam real RESIDUAL_LIMIT    = 1.2589;
  localparam int  RECORD_LAG        = 4;
  localparam int MAX_SETUP      = 512;

  localparam int STREAM_IDLE    = 0;
  localparam int STREAM_RATED   = 1;
  localparam int STREAM_BURST   = 2;
  localparam int STREAM_FULL    = 3;

  localparam int CHECK_COUNT    = 0;
  localparam int CHECK_EXACT    = 1;

  // A burst pauses once this many samples are sent but not yet seen at the
  // output. Sent minus seen overstates the write-side fill by the pipeline,
  // and understates it by at most two unsynchronized pops, so 12 keeps a
  // 16-entry FIFO from overflowing.
  localparam int BURST_LIMIT    = 12;

  // An output spacing counts as backlogged when both samples of the later
  // output were captured this many core cycles before the earlier output.
  // That covers the FIFO crossing and an output latency of up to 70 cycles.
  localparam int BACKLOG_CYCLES = 80;

  localparam int RX_FIFO_DEPTH  = 16;
  localparam int SAMPLE_CYCLES  = 18;

  // The core edge history covers the longest wait of a sample in the rx
  // FIFO, 16 entries of 18 cycles, with room to spare.
  localparam int EDGE_HISTORY   = 1024;

  // Fields of timing.hex, cycles of a sample's schedule after its pop
  localparam int TIMING_OUTPUT       = 0;
  localparam int TIMING_RESTORE_DONE = 1;
  localparam int TIMING_RATIO        = 2;
  localparam int TIMING_FIRST_TAP    = 3;
  localparam int TIMING_LAST_TAP     = 4;
  localparam int TIMING_FIRST_LOAD   = 5;
  localparam int TIMING_LAST_LOAD    = 6;
  localparam int TIMING_LOAD_GAP     = 7;
  localparam int TIMING_SCALE        = 8;
  localparam int TIMING_SQUARE       = 9;
  localparam int TIMING_COMMIT       = 10;
  localparam int TIMING_READABLE     = 11;
  localparam int TIMING_SYMBOL       = 12;
  localparam int TIMING_FIELDS       = 13;

  localparam logic [3:0] OP_WRITE      = 4'h1;
  localparam logic [3:0] OP_READ       = 4'h2;
  localparam logic [3:0] OP_WRITE_RESP = 4'h9;
  localparam logic [3:0] OP_READ_RESP  = 4'hA;
  localparam logic [3:0] OP_NOT_READY  = 4'hC;

  // Latency is counted from the edge that captures the last request beat.
  // The addressed node needs at least 6 ring_clk cycles for the handshake,
  // which gives 28 here, so a faster answer left before the core access.
  localparam int RING_LATENCY_LIMIT = 30;
  localparam int RING_LATENCY_FLOOR = 28;
  localparam int RING_TIMEOUT       = 40;

  localparam logic [7:0] LANE_CTRL            = 8'h00;
  localparam logic [7:0] LANE_DELAY           = 8'h01;
  localparam logic [7:0] LANE_THRESHOLD       = 8'h02;
  localparam logic [7:0] LANE_STATUS          = 8'h03;
  localparam logic [7:0] LANE_SHIFT           = 8'h04;
  localparam logic [7:0] LANE_LENGTH          = 8'h08;
  localparam logic [7:0] LANE_RESTORE_LAST    = 8'h0B;
  localparam logic [7:0] LANE_RESTORE_MAX     = 8'h0C;
  localparam logic [7:0] LANE_RECONVERGE_LAST = 8'h0D;
  localparam logic [7:0] LANE_RESIDUAL        = 8'h0E;
  localparam logic [7:0] LANE_SNAPSHOT_VALID  = 8'h0F;
  localparam logic [7:0] LANE_SAMPLE_COUNT    = 8'h10;
  localparam logic [7:0] LANE_SYMBOL_RESIDUAL = 8'h11;
  localparam logic [7:0] LANE_SYMBOL_COUNT    = 8'h12;
  localparam logic [7:0] LANE_GAIN            = 8'h20;
  localparam logic [7:0] LANE_INV_GAIN        = 8'h30;

  localparam logic [7:0] TOP_ID                 = 8'h00;
  localparam logic [7:0] TOP_SYMBOL_LENGTH      = 8'h01;
  localparam logic [7:0] TOP_SYMBOL_LENGTH_LONG = 8'h02;
  localparam logic [7:0] TOP_SYMBOL_STATUS      = 8'h03;
  localparam logic [7:0] TOP_SYMBOL_COUNT       = 8'h04;
  localparam logic [7:0] TOP_STROBE_INTERVAL    = 8'h05;

  localparam logic [15:0] ID_VALUE        = 16'hA6E5;
  localparam logic [15:0] CTRL_DEFAULT    = 16'h0006;
  localparam logic [15:0] CTRL_ENABLE     = 16'h0001;

  localparam logic [3:0] STATUS_RX_OVERFLOW   = 4'h1;
  localparam logic [3:0] STATUS_REF_FAULT     = 4'h2;
  localparam logic [3:0] STATUS_RX_RESET      = 4'h4;
  localparam logic [3:0] STATUS_PAIRING_FAULT = 4'h8;

  // ------------------------------------------------------------------------------
  //  Ports
  // ------------------------------------------------------------------------------

  logic        core_clk      = 1'b0;
  logic        core_rst_n    = 1'b0;
  logic [7:0]  rx_clk        = '0;
  logic [7:0]  rx_rst_n      = '0;
  logic [15:0] rx_i     [8];
  logic [15:0] rx_q     [8];
  logic [3:0]  rx_gain  [8];
  logic [7:0]  rx_ovr        = '0;
  logic [7:0]  rx_valid      = '0;
  logic        ref_clk       = 1'b0;
  logic        ref_rst_n     = 1'b0;
  logic [11:0] txref_i       = '0;
  logic [11:0] txref_q       = '0;
  logic        txref_valid   = 1'b0;
  wire  [31:0] out_i    [8];
  wire  [31:0] out_q    [8];
  wire  [3:0]  out_gain [8];
  wire  [7:0]  out_valid;
  logic        ring_clk      = 1'b0;
  logic        ring_rst_n    = 1'b0;
  logic [7:0]  ring_in_data  = '0;
  logic        ring_in_valid = 1'b0;
  wire  [7:0]  ring_out_data;
  wire         ring_out_valid;
  logic        sym_strobe    = 1'b0;
  logic        scan_clk      = 1'b0;
  logic        scan_mode     = 1'b0;
  logic        scan_en       = 1'b0;
  logic [7:0]  scan_in       = '0;
  wire  [7:0]  scan_out;

  // ------------------------------------------------------------------------------
  //  Bench state
  // ------------------------------------------------------------------------------

  real    core_period   = 0.888;
  real    rx_stretch [8];
  real    rx_slow    [8];
  int     rx_slow_first [8];
  int     rx_slow_end   [8];
  real    ref_stretch   = 0.0;
  longint core_cycle    = 0;
  real    core_edge_time [EDGE_HISTORY];
  longint ring_cycle    = 0;

  int          error_count   = 0;
  int unsigned random_state  = 1;
  int          seed          = 1;
  string       test_name     = "";
  real         watchdog_time = 1.0e6;

  string       case_root     = "tests/cases";
  string       case_name     = "";
  string       case_path     = "";
  event        load_request;
  logic [7:0]  lanes_loaded  = '0;
  logic [15:0] case_counts [17];
  logic [27:0] case_setup  [MAX_SETUP];
  logic [7:0]  case_enable [1];
  logic [15:0] case_ctrl   [8];
  logic [15:0] case_status [32];
  logic [23:0] ref_vector  [MAX_SAMPLES];
  logic [7:0]  case_timing [TIMING_FIELDS];
  int          case_ref_count  = 0;
  int          case_rx_count  [8];
  int          case_out_count [8];
  int          case_setup_count = 0;

  int     rx_mode      [8];
  int     rx_limit     [8];
  int     rx_length    [8];
  int     rx_sent      [8];
  int     rx_captured  [8];
  int     ref_mode     = STREAM_IDLE;
  int     ref_limit    = 0;
  int     ref_sent     = 0;
  int     ref_captured = 0;
  logic [7:0] ref_watch = '0;

  bit     out_monitor_on = 1'b0;
  int     out_seen       [8];
  int     out_expected   [8];
  int     check_mode     [8];
  real    check_until    [8];
  int     mismatches     [8];
  longint last_out_cycle [8];
  real    last_out_time  [8];
  longint quiet_since    = 0;
  bit     measure_gaps   = 1'b0;
  longint gap_max        [8];
  real    ref_capture    [MAX_SAMPLES];
  longint port_bound     [8];

  int     restore_switches  [8];
  int     loads_held        [8];
  int     last_loads_held   [8];
  int     restore_last_low  [8];
  int     restore_last_high [8];
  int     restore_max_low   [8];
  int     restore_max_high  [8];

  logic [15:0] lane_ctrl_shadow [8];
  bit          registers_at_reset = 1'b0;

  // ------------------------------------------------------------------------------
  //  Clocks
  // ------------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.888;
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  always @(posedge core_clk) begin
    core_cycle++;
    core_edge_time[core_cycle % EDGE_HISTORY] = $realtime;
  end

  // A stretch lengthens one low phase, which moves the clock phase without a
  // short pulse. A slow lane stretches every low phase while it sends the
  // samples of its window.
  for (genvar k = 0; k < 8; k++) begin : rx_clock
    initial begin
      #(RX_PERIOD / 2.0);
      forever begin
        rx_clk[k] = 1'b1;
        #(RX_PERIOD / 2.0);
        rx_clk[k] = 1'b0;
        if (rx_sent[k] >= rx_slow_first[k] && rx_sent[k] < rx_slow_end[k]) rx_stretch[k] += rx_slow[k];
        #(RX_PERIOD / 2.0 + rx_stretch[k]);
        rx_stretch[k] = 0.0;
      end
    end
  end

  initial begin
    #(REF_PERIOD / 2.0);
    forever begin
      ref_clk = 1'b1;
      #(REF_PERIOD / 2.0);
      ref_clk = 1'b0;
      #(REF_PERIOD / 2.0 + ref_stretch);
      ref_stretch = 0.0;
    end
  end

  initial begin
    forever begin
      #(RING_PERIOD / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  always @(posedge ring_clk) ring_cycle++;

  initial begin
    forever begin
      #(SCAN_PERIOD / 2.0);
      scan_clk = ~scan_clk;
    end
  end

  // ------------------------------------------------------------------------------
  //  Design
  // ------------------------------------------------------------------------------

  agave_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .rx_clk_0       (rx_clk[0]),
    .rx_rst_n_0     (rx_rst_n[0]),
    .rx0_i          (rx_i[0]),
    .rx0_q          (rx_q[0]),
    .rx0_gain       (rx_gain[0]),
    .rx0_ovr        (rx_ovr[0]),
    .rx0_valid      (rx_valid[0]),
    .rx_clk_1       (rx_clk[1]),
    .rx_rst_n_1     (rx_rst_n[1]),
    .rx1_i          (rx_i[1]),
    .rx1_q          (rx_q[1]),
    .rx1_gain       (rx_gain[1]),
    .rx1_ovr        (rx_ovr[1]),
    .rx1_valid      (rx_valid[1]),
    .rx_clk_2       (rx_clk[2]),
    .rx_rst_n_2     (rx_rst_n[2]),
    .rx2_i          (rx_i[2]),
    .rx2_q          (rx_q[2]),
    .rx2_gain       (rx_gain[2]),
    .rx2_ovr        (rx_ovr[2]),
    .rx2_valid      (rx_valid[2]),
    .rx_clk_3       (rx_clk[3]),
    .rx_rst_n_3     (rx_rst_n[3]),
    .rx3_i          (rx_i[3]),
    .rx3_q          (rx_q[3]),
    .rx3_gain       (rx_gain[3]),
    .rx3_ovr        (rx_ovr[3]),
    .rx3_valid      (rx_valid[3]),
    .rx_clk_4       (rx_clk[4]),
    .rx_rst_n_4     (rx_rst_n[4]),
    .rx4_i          (rx_i[4]),
    .rx4_q          (rx_q[4]),
    .rx4_gain       (rx_gain[4]),
    .rx4_ovr        (rx_ovr[4]),
    .rx4_valid      (rx_valid[4]),
    .rx_clk_5       (rx_clk[5]),
    .rx_rst_n_5     (rx_rst_n[5]),
    .rx5_i          (rx_i[5]),
    .rx5_q          (rx_q[5]),
    .rx5_gain       (rx_gain[5]),
    .rx5_ovr        (rx_ovr[5]),
    .rx5_valid      (rx_valid[5]),
    .rx_clk_6       (rx_clk[6]),
    .rx_rst_n_6     (rx_rst_n[6]),
    .rx6_i          (rx_i[6]),
    .rx6_q          (rx_q[6]),
    .rx6_gain       (rx_gain[6]),
    .rx6_ovr        (rx_ovr[6]),
    .rx6_valid      (rx_valid[6]),
    .rx_clk_7       (rx_clk[7]),
    .rx_rst_n_7     (rx_rst_n[7]),
    .rx7_i          (rx_i[7]),
    .rx7_q          (rx_q[7]),
    .rx7_gain       (rx_gain[7]),
    .rx7_ovr        (rx_ovr[7]),
    .rx7_valid      (rx_valid[7]),
    .ref_clk        (ref_clk),
    .ref_rst_n      (ref_rst_n),
    .txref_i        (txref_i),
    .txref_q        (txref_q),
    .txref_valid    (txref_valid),
    .out0_i         (out_i[0]),
    .out0_q         (out_q[0]),
    .out0_gain      (out_gain[0]),
    .out0_valid     (out_valid[0]),
    .out1_i         (out_i[1]),
    .out1_q         (out_q[1]),
    .out1_gain      (out_gain[1]),
    .out1_valid     (out_valid[1]),
    .out2_i         (out_i[2]),
    .out2_q         (out_q[2]),
    .out2_gain      (out_gain[2]),
    .out2_valid     (out_valid[2]),
    .out3_i         (out_i[3]),
    .out3_q         (out_q[3]),
    .out3_gain      (out_gain[3]),
    .out3_valid     (out_valid[3]),
    .out4_i         (out_i[4]),
    .out4_q         (out_q[4]),
    .out4_gain      (out_gain[4]),
    .out4_valid     (out_valid[4]),
    .out5_i         (out_i[5]),
    .out5_q         (out_q[5]),
    .out5_gain      (out_gain[5]),
    .out5_valid     (out_valid[5]),
    .out6_i         (out_i[6]),
    .out6_q         (out_q[6]),
    .out6_gain      (out_gain[6]),
    .out6_valid     (out_valid[6]),
    .out7_i         (out_i[7]),
    .out7_q         (out_q[7]),
    .out7_gain      (out_gain[7]),
    .out7_valid     (out_valid[7]),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .sym_strobe     (sym_strobe),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ------------------------------------------------------------------------------
  //  Shared tasks and runs
  // ------------------------------------------------------------------------------

  `include "agave_tb_util.svh"
  `include "agave_tb_ring.svh"
  `include "agave_tb_stream.svh"
  `include "agave_tb_runs.svh"

  // ------------------------------------------------------------------------------
  //  Watchdog
  // ------------------------------------------------------------------------------

  initial begin
    forever begin
      #1000.0;
      if ($realtime > watchdog_time) begin
        fail($sformatf("watchdog expired in run %s", test_name));
        finish_run();
      end
    end
  end

  // ------------------------------------------------------------------------------
  //  Run selection
  // ------------------------------------------------------------------------------

  initial begin
    // Design assertions hold only once reset has acted, and a random start
    // state breaks them before that.
    $assertoff;
    for (int k = 0; k < 8; k++) begin
      rx_stretch[k]       = 0.0;
      rx_slow[k]          = 0.0;
      rx_slow_first[k]    = 0;
      rx_slow_end[k]      = 0;
      rx_i[k]             = '0;
      rx_q[k]             = '0;
      rx_gain[k]          = '0;
      rx_mode[k]          = STREAM_IDLE;
      rx_limit[k]         = 0;
      rx_length[k]        = 1;
      rx_sent[k]          = 0;
      rx_captured[k]      = 0;
      out_seen[k]         = 0;
      out_expected[k]     = 0;
      check_mode[k]       = CHECK_COUNT;
      check_until[k]      = 0.0;
      mismatches[k]       = 0;
      last_out_cycle[k]   = 0;
      last_out_time[k]    = 0.0;
      gap_max[k]          = 0;
      port_bound[k]       = 0;
      restore_switches[k] = 0;
      case_rx_count[k]    = 0;
      case_out_count[k]   = 0;
      lane_ctrl_shadow[k] = CTRL_DEFAULT;
    end

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("cases=%s", case_root)) case_root = "tests/cases";
    random_state = 32'h9E37_79B9 ^ seed;
    void'(next_random());

    case (test_name)
      "workload":    run_workload();
      "capacity":    run_capacity();
      "restore":     run_reconvergence("restore");
      "rescale":     run_reconvergence("rescale");
      "saturation":  run_saturation();
      "ring":        run_ring();
      "symbol":      run_symbol();
      "reset_alone": run_reset_alone();
      "reset_sweep": run_reset_sweep();
      "overflow":    run_overflow();
      "release":     run_release();
      "phases":      run_phases();
      "taps16":      run_taps16();
      default:       fail($sformatf("unknown run %s", test_name));
    endcase

    finish_run();
  end

endmodule
