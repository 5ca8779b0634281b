// =============================================================================
//  agave_reset_distribution.sv    Shared reset synchronizers and lane pipelines
// =============================================================================

module agave_reset_distribution #(
    parameter int LANES = 8
) (
    input  logic             core_clk,
    input  logic             ring_clk,
    input  logic             ref_clk,
    input  logic             scan_mode,
    input  logic             core_rst_n,
    input  logic             ring_rst_n,
    input  logic             ref_rst_n,

    output logic [LANES-1:0] lane_core_reset_n,
    output logic [LANES-1:0] lane_ring_reset_n,
    output logic [LANES-1:0] lane_ring_core_reset_n,

    output logic             top_core_reset_n,
    output logic             top_ring_core_reset_n,
    output logic             top_ring_reset_n,
    output logic             ref_reset_n
);

    // Pipeline depths, counted after the synchronizer. Every lane takes its
    // reset inputs into one more register at its port, so the top's own
    // core logic uses four stages to leave reset in the same cycle as the
    // lanes. The top ring node takes five, one cycle after the lane nodes,
    // so no lane is still in reset when a packet enters at the port.
    localparam int LANE_STAGES      = 3;
    localparam int TOP_CORE_STAGES  = 4;
    localparam int TOP_RING_STAGES  = 5;

    logic core_reset_sync_n;
    logic ring_reset_sync_n;
    logic ring_core_reset_sync_n;

    // -------------------------------------------------------------------------
    //  Synchronizers
    // -------------------------------------------------------------------------

    agave_reset_sync u_core_reset_sync (
        .clk          (core_clk),
        .reset_port_n (core_rst_n),
        .scan_mode    (scan_mode),
        .reset_n      (core_reset_sync_n)
    );

    agave_reset_sync u_ring_reset_sync (
        .clk          (ring_clk),
        .reset_port_n (ring_rst_n),
        .scan_mode    (scan_mode),
        .reset_n      (ring_reset_sync_n)
    );

    agave_reset_sync u_ring_core_reset_sync (
        .clk          (core_clk),
        .reset_port_n (ring_rst_n),
        .scan_mode    (scan_mode),
        .reset_n      (ring_core_reset_sync_n)
    );

    agave_reset_sync u_ref_reset_sync (
        .clk          (ref_clk),
        .reset_port_n (ref_rst_n),
        .scan_mode    (scan_mode),
        .reset_n      (ref_reset_n)
    );

    // -------------------------------------------------------------------------
    //  Lane pipelines
    // -------------------------------------------------------------------------

    // One pipeline per lane, placed toward its lane. The keep attribute stops
    // synthesis from merging the copies, which have equal inputs.
    for (genvar lane = 0; lane < LANES; lane++) begin : lane_pipeline
        logic [LANE_STAGES-1:0] core_stage;
        logic [LANE_STAGES-1:0] ring_stage;
        logic [LANE_STAGES-1:0] ring_core_stage;

        (* keep *)
        always_ff @(posedge core_clk) begin
            core_stage <= {core_stage[LANE_STAGES-2:0], core_reset_sync_n};
            ring_core_stage <= {ring_core_stage[LANE_STAGES-2:0], ring_core_reset_sync_n};
        end

        (* keep *)
        always_ff @(posedge ring_clk) begin
            ring_stage <= {ring_stage[LANE_STAGES-2:0], ring_reset_sync_n};
        end

        assign lane_core_reset_n[lane] = core_stage[LANE_STAGES-1];
        assign lane_ring_core_reset_n[lane] = ring_core_stage[LANE_STAGES-1];
        assign lane_ring_reset_n[lane] = ring_stage[LANE_STAGES-1];
    end

    // -------------------------------------------------------------------------
    //  Top pipelines
    // -------------------------------------------------------------------------

    logic [TOP_CORE_STAGES-1:0] top_core_stage;
    logic [TOP_CORE_STAGES-1:0] top_ring_core_stage;
    logic [TOP_RING_STAGES-1:0] top_ring_stage;

    (* keep *)
    always_ff @(posedge core_clk) begin
        top_core_stage <= {top_core_stage[TOP_CORE_STAGES-2:0], core_reset_sync_n};
        top_ring_core_stage <= {top_ring_core_stage[TOP_CORE_STAGES-2:0], ring_core_reset_sync_n};
    end

    (* keep *)
    always_ff @(posedge ring_clk) begin
        top_ring_stage <= {top_ring_stage[TOP_RING_STAGES-2:0], ring_reset_sync_n};
    end

    assign top_core_reset_n = top_core_stage[TOP_CORE_STAGES-1];
    assign top_ring_core_reset_n = top_ring_core_stage[TOP_CORE_STAGES-1];
    assign top_ring_reset_n = top_ring_stage[TOP_RING_STAGES-1];

endmodule
