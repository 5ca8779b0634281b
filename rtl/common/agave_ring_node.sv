// =============================================================================
//  agave_ring_node.sv    Register ring node with core handshake
// =============================================================================

module agave_ring_node (
    input  logic        ring_clk,
    input  logic        ring_reset_n,
    input  logic [7:0]  in_data,
    input  logic        in_valid,
    output logic [7:0]  out_data,
    output logic        out_valid,

    input  logic        core_clk,
    input  logic        core_reset_n,
    output logic        reg_write,
    output logic        reg_read,
    output logic [7:0]  reg_addr,
    output logic [15:0] reg_wdata,
    input  logic [15:0] reg_rdata
);

    localparam logic [3:0] OP_WRITE          = 4'h1;
    localparam logic [3:0] OP_READ           = 4'h2;
    localparam logic [3:0] OP_WRITE_RESPONSE = 4'h9;
    localparam logic [3:0] OP_READ_RESPONSE  = 4'hA;
    localparam logic [3:0] OP_NOT_READY      = 4'hC;

    typedef enum logic [1:0] {
        RING_IDLE,
        RING_WAIT,
        RING_RESPOND
    } ring_state_t;

    typedef enum logic [1:0] {
        CORE_IDLE,
        CORE_ACCESS,
        CORE_CAPTURE
    } core_state_t;

    // Both sides follow the crossing rules of the reset scheme: each exports
    // its reset flag and its hold flag, clears its toggle while it holds, and
    // takes part in a transfer only while neither side holds. A toggle view
    // takes one stage more than the flag views, so a toggle cleared by a reset
    // is never taken for a request or an acknowledge.

    ring_state_t ring_state;
    core_state_t core_state;

    logic        ring_reset_flag;
    logic        ring_hold;
    logic        core_reset_at_ring;
    logic        core_hold_at_ring;
    logic        ring_active;
    logic        ack_at_ring;
    logic        ack_seen;
    logic        request_toggle;
    logic        request_issued;

    logic        in_armed;
    logic        in_taken;
    logic [1:0]  in_beat;
    logic [3:0]  in_op;
    logic [3:0]  in_hop;
    logic        in_first;
    logic        in_request;
    logic        in_for_node;
    logic        consume_packet;
    logic        capture_packet;
    logic        consume_beat;
    logic        packet_complete;
    logic        ring_idle;
    logic        ring_waiting;
    logic        issue_request;
    logic        ack_arrived;
    logic [7:0]  forward_data;

    logic        request_write;
    logic [7:0]  request_addr;
    logic [15:0] request_data;
    logic [3:0]  response_op;
    logic [15:0] response_data;
    logic [1:0]  response_beat;
    logic [7:0]  response_word;

    logic        core_reset_flag;
    logic        core_hold;
    logic        ring_reset_at_core;
    logic        ring_hold_at_core;
    logic        core_active;
    logic        request_at_core;
    logic        request_seen;
    logic        ack_toggle;
    logic [15:0] read_data;

    // -------------------------------------------------------------------------
    //  Ring side
    // -------------------------------------------------------------------------

    // Core state views
    // The views reset to "in reset", so the ring side leaving its own reset
    // does not start a handshake before it has sampled the core side.
    agave_sync #(
        .WIDTH       (2),
        .RESET_VALUE (2'b11)
    ) u_core_state_sync (
        .clk     (ring_clk),
        .reset_n (ring_reset_n),
        .d       ({core_reset_flag, core_hold}),
        .q       ({core_reset_at_ring, core_hold_at_ring})
    );

    agave_sync u_ack_sync (
        .clk     (ring_clk),
        .reset_n (ring_reset_n),
        .d       (ack_toggle),
        .q       (ack_at_ring)
    );

    always_ff @(posedge ring_clk) begin
        if (!ring_reset_n) begin
            ack_seen <= 1'b0;
        end else begin
            ack_seen <= ack_at_ring;
        end
    end

    // Reset flags
    always_ff @(posedge ring_clk) begin
        ring_reset_flag <= ~ring_reset_n;
        ring_hold <= ~ring_reset_n | core_reset_at_ring;
    end

    assign ring_active = ring_reset_n & ~ring_hold & ~core_reset_at_ring & ~core_hold_at_ring;

    // Input stage
    // Beats are registered at the port before any decode, so a hop between
    // neighbouring nodes is a plain flop-to-flop path. The stage has no reset
    // because framing after a ring reset must see a packet already under way.
    logic [7:0] beat_data;
    logic       beat_valid;

    always_ff @(posedge ring_clk) begin
        beat_valid <= in_valid;
        beat_data  <= in_data;
    end

    // Packet framing
    // A packet that is already under way when the ring reset ends is ignored
    // whole instead of being framed from its middle. The node takes beats from
    // the first idle cycle on, which may be the last cycle of the reset.
    always_ff @(posedge ring_clk) begin
        if (!ring_reset_n) begin
            in_armed <= ~beat_valid;
        end else if (!beat_valid) begin
            in_armed <= 1'b1;
        end
    end

    assign in_taken = beat_valid & in_armed;

    // Beat decode
    assign in_op = beat_data[7:4];
    assign in_hop = beat_data[3:0];
    assign in_first = in_taken & (in_beat == 2'd0);
    assign in_request = (in_op == OP_WRITE) | (in_op == OP_READ);
    assign in_for_node = in_request & (in_hop == 4'd0);
    assign consume_beat = in_taken & (in_first ? in_for_node : consume_packet);
    assign ring_idle = (ring_state == RING_IDLE);
    assign packet_complete = consume_beat & (in_beat == 2'd3) & capture_packet & ring_idle;
    assign forward_data = (in_first & in_request) ? {in_op, in_hop - 4'd1} : beat_data;

    // A gap in valid restarts the beat count
    always_ff @(posedge ring_clk) begin
        if (!ring_reset_n) begin
            in_beat <= 2'd0;
            consume_packet <= 1'b0;
            capture_packet <= 1'b0;
        end else begin
            if (in_taken) begin
                in_beat <= in_beat + 2'd1;
            end else begin
                in_beat <= 2'd0;
            end
            if (in_first) begin
                consume_packet <= in_for_node;
                capture_packet <= in_for_node & ring_idle;
            end
        end
    end

    // Request capture
    // A request that arrives while another is outstanding is consumed and
    // dropped, because only one request may be on the ring at a time.
    always_ff @(posedge ring_clk) begin
        if (!ring_reset_n) begin
            request_write <= 1'b0;
            request_addr <= 8'd0;
            request_data <= 16'd0;
        end else if (consume_beat & ring_idle) begin
            case (in_beat)
                2'd0: request_write <= (in_op == OP_WRITE);
                2'd1: request_addr <= beat_data;
                2'd2: request_data[15:8] <= beat_data;
                default: request_data[7:0] <= beat_data;
            endcase
        end
    end

    // Request toggle
    assign ring_waiting = (ring_state == RING_WAIT) & ~core_reset_at_ring;
    assign issue_request = ring_waiting & ~request_issued & ring_active;
    assign ack_arrived = request_issued & ring_active & (ack_seen == request_toggle);

    always_ff @(posedge ring_clk) begin
        if (ring_hold) begin
            request_toggle <= 1'b0;
        end else if (issue_request) begin
            request_toggle <= ~request_toggle;
        end
    end

    // Ring state
    // A request waits while the handshake settles after a ring reset, but is
    // answered not-ready at once while the core side is in reset.
    always_ff @(posedge ring_clk) begin
        if (!ring_reset_n) begin
            ring_state <= RING_IDLE;
            request_issued <= 1'b0;
            response_op <= OP_NOT_READY;
            response_data <= 16'd0;
            response_beat <= 2'd0;
        end else begin
            case (ring_state)
                RING_IDLE: begin
                    response_beat <= 2'd0;
                    if (packet_complete) begin
                        if (core_reset_at_ring) begin
                            ring_state <= RING_RESPOND;
                            response_op <= OP_NOT_READY;
                            response_data <= 16'd0;
                        end else begin
                            ring_state <= RING_WAIT;
                            request_issued <= 1'b0;
                        end
                    end
                end
                RING_WAIT: begin
                    if (core_reset_at_ring) begin
                        ring_state <= RING_RESPOND;
                        request_issued <= 1'b0;
                        response_op <= OP_NOT_READY;
                        response_data <= 16'd0;
                    end else if (issue_request) begin
                        request_issued <= 1'b1;
                    end else if (ack_arrived) begin
                        ring_state <= RING_RESPOND;
                        request_issued <= 1'b0;
                        response_op <= request_write ? OP_WRITE_RESPONSE : OP_READ_RESPONSE;
                        response_data <= request_write ? request_data : read_data;
                    end
                end
                default: begin
                    response_beat <= response_beat + 2'd1;
                    if (response_beat == 2'd3) begin
                        ring_state <= RING_IDLE;
                    end
                end
            endcase
        end
    end

    // Output stage
    always_comb begin
        case (response_beat)
            2'd0: response_word = {response_op, 4'd0};
            2'd1: response_word = request_addr;
            2'd2: response_word = response_data[15:8];
            default: response_word = response_data[7:0];
        endcase
    end

    always_ff @(posedge ring_clk) begin
        if (!ring_reset_n) begin
            out_valid <= 1'b0;
            out_data <= 8'd0;
        end else if (ring_state == RING_RESPOND) begin
            out_valid <= 1'b1;
            out_data <= response_word;
        end else begin
            out_valid <= in_taken & ~consume_beat;
            out_data <= forward_data;
        end
    end

    // -------------------------------------------------------------------------
    //  Core side
    // -------------------------------------------------------------------------

    // Ring state views
    agave_sync #(
        .WIDTH       (2),
        .RESET_VALUE (2'b11)
    ) u_ring_state_sync (
        .clk     (core_clk),
        .reset_n (core_reset_n),
        .d       ({ring_reset_flag, ring_hold}),
        .q       ({ring_reset_at_core, ring_hold_at_core})
    );

    agave_sync u_request_sync (
        .clk     (core_clk),
        .reset_n (core_reset_n),
        .d       (request_toggle),
        .q       (request_at_core)
    );

    always_ff @(posedge core_clk) begin
        if (!core_reset_n) begin
            request_seen <= 1'b0;
        end else begin
            request_seen <= request_at_core;
        end
    end

    // Reset flags
    always_ff @(posedge core_clk) begin
        core_reset_flag <= ~core_reset_n;
        core_hold <= ~core_reset_n | ring_reset_at_core;
    end

    assign core_active = core_reset_n & ~core_hold & ~ring_reset_at_core & ~ring_hold_at_core;

    // Register access
    // request_write, request_addr and request_data are held by the ring side
    // from the toggle until the acknowledge, so they are taken here unsynchronized.
    // read_data is kept through a core reset, because the ring side takes it up
    // to three ring_clk edges after the acknowledge and may not yet have seen a
    // reset that started in between. The acknowledge toggle qualifies the word.
    always_ff @(posedge core_clk) begin
        if (core_hold) begin
            core_state <= CORE_IDLE;
            ack_toggle <= 1'b0;
            reg_write <= 1'b0;
            reg_read <= 1'b0;
            reg_addr <= 8'd0;
            reg_wdata <= 16'd0;
        end else begin
            case (core_state)
                CORE_IDLE: begin
                    if (core_active & (request_seen != ack_toggle)) begin
                        core_state <= CORE_ACCESS;
                        reg_write <= request_write;
                        reg_read <= ~request_write;
                        reg_addr <= request_addr;
                        reg_wdata <= request_data;
                    end
                end
                CORE_ACCESS: begin
                    core_state <= CORE_CAPTURE;
                    reg_write <= 1'b0;
                    reg_read <= 1'b0;
                end
                default: begin
                    core_state <= CORE_IDLE;
                    read_data <= reg_rdata;
                    ack_toggle <= ~ack_toggle;
                end
            endcase
        end
    end

endmodule
