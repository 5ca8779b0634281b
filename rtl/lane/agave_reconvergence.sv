// =============================================================================
//  agave_reconvergence.sv    Snapshot refresh, restore and rescale sequencing
// =============================================================================

module agave_reconvergence #(
    parameter int TAPS = 16
) (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        clear,
    input  logic        fault,
    input  logic        delay_write,
    input  logic        restore_enable,

    input  logic        classify_valid,
    input  logic [3:0]  classify_gain,

    input  logic        latch,
    input  logic        latch_event,
    input  logic        latch_change,
    input  logic        latch_refresh,
    input  logic [3:0]  latch_gain,
    input  logic [11:0] latch_timestamp,

    input  logic [4:0]  slot,
    input  logic        ratio_busy,
    input  logic [15:0] filter_i,
    input  logic [15:0] filter_q,

    output logic        op_valid,
    output logic        op_restore,
    output logic [3:0]  op_tap,

    output logic        snap_ce,
    output logic        snap_we,
    output logic [7:0]  snap_addr,
    output logic [31:0] snap_wdata,

    input  logic [11:0] now,
    output logic        figure_valid,
    output logic [11:0] figure,

    output logic [15:0] valid_bits
);

    localparam logic [3:0] LAST_TAP = 4'(TAPS - 1);

    // -------------------------------------------------------------------------
    //  Restore or rescale choice
    // -------------------------------------------------------------------------

    logic restore_mode;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            restore_mode <= 1'b0;
        end else if (classify_valid) begin
            restore_mode <= restore_enable & valid_bits[classify_gain];
        end
    end

    // -------------------------------------------------------------------------
    //  Background refresh
    // -------------------------------------------------------------------------

    logic        refresh_pending;
    logic [3:0]  refresh_gain;
    logic [3:0]  refresh_index;
    logic        first_pass;
    logic [31:0] refresh_data;
    logic        refresh_write;

    assign refresh_write = refresh_pending & (slot == 5'd17) & ~fault;

    always_ff @(posedge clk) begin
        if (!reset_n || clear) begin
            refresh_pending <= 1'b0;
        end else if (latch) begin
            refresh_pending <= latch_refresh;
        end else if (slot == 5'd17) begin
            refresh_pending <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (latch) begin
            refresh_gain <= latch_gain;
        end
        if (refresh_pending && slot == 5'(refresh_index)) begin
            refresh_data <= {filter_q, filter_i};
        end
    end

    // An event in the sample being latched ranks after the refresh write of
    // the sample before it, which can fall in the same cycle.
    always_ff @(posedge clk) begin
        if (!reset_n || clear) begin
            refresh_index <= '0;
            first_pass    <= 1'b1;
        end else if (latch && latch_event) begin
            refresh_index <= '0;
            first_pass    <= 1'b1;
        end else if (refresh_write) begin
            if (refresh_index == LAST_TAP) begin
                refresh_index <= '0;
                first_pass    <= 1'b0;
            end else begin
                refresh_index <= refresh_index + 4'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n || clear || fault || delay_write) begin
            valid_bits <= '0;
        end else if (refresh_write) begin
            if (refresh_index == LAST_TAP) begin
                valid_bits[refresh_gain] <= 1'b1;
            end else if (first_pass && refresh_index == 4'd0) begin
                valid_bits[refresh_gain] <= 1'b0;
            end
        end
    end

    // -------------------------------------------------------------------------
    //  Coefficient load sequence
    // -------------------------------------------------------------------------

    // The context moves to the sequencer in slot 1, because the last two
    // operations of a previous switch still run in slots 17 and 0.
    logic        pending_valid;
    logic        pending_restore;
    logic [3:0]  pending_gain;
    logic [11:0] pending_timestamp;
    logic        active;
    logic        active_restore;
    logic [3:0]  active_gain;
    logic [11:0] active_timestamp;
    logic [4:0]  step;
    logic        start;
    logic        op_last;

    assign start = pending_valid & (slot == 5'd1);

    always_ff @(posedge clk) begin
        if (!reset_n || clear) begin
            pending_valid <= 1'b0;
        end else if (latch && latch_change) begin
            pending_valid <= 1'b1;
        end else if (start) begin
            pending_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (latch && latch_change) begin
            pending_restore   <= restore_mode;
            pending_gain      <= latch_gain;
            pending_timestamp <= latch_timestamp;
        end
        if (start) begin
            active_restore   <= pending_restore;
            active_gain      <= pending_gain;
            active_timestamp <= pending_timestamp;
        end
    end

    // Operations run from slot 2 with one cycle left out at slot 16, where
    // the ratio of a following switch may be formed.
    always_comb begin
        if (step < 5'd14) begin
            op_tap = step[3:0];
        end else begin
            op_tap = 4'(step - 5'd1);
        end
    end

    // From 15 taps on, the loads after slot 16 can meet the ratio of a switch
    // popped 19 or 20 cycles after this one. The ratio keeps the multiplier
    // and the sequence waits one cycle. Below 15 taps no load comes late
    // enough, and the wait is left out of the logic.
    logic hold;

    assign hold       = (TAPS > 14) & ratio_busy & active & (step != 5'd14);
    assign op_valid   = active & (step != 5'd14) & ~hold;
    assign op_restore = active_restore;
    assign op_last    = op_valid & (op_tap == LAST_TAP);

    always_ff @(posedge clk) begin
        if (!reset_n || clear) begin
            active <= 1'b0;
            step   <= '0;
        end else if (start) begin
            active <= 1'b1;
            step   <= '0;
        end else if (op_last) begin
            active <= 1'b0;
        end else if (active && !hold) begin
            step   <= step + 5'd1;
        end
    end

    // -------------------------------------------------------------------------
    //  Snapshot SRAM port
    // -------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            snap_ce    <= 1'b0;
            snap_we    <= 1'b0;
            snap_addr  <= '0;
            snap_wdata <= '0;
        end else if (op_valid && op_restore) begin
            snap_ce    <= 1'b1;
            snap_we    <= 1'b0;
            snap_addr  <= {active_gain, op_tap};
        end else if (refresh_write) begin
            snap_ce    <= 1'b1;
            snap_we    <= 1'b1;
            snap_addr  <= {refresh_gain, refresh_index};
            snap_wdata <= refresh_data;
        end else begin
            snap_ce    <= 1'b0;
            snap_we    <= 1'b0;
        end
    end

    // -------------------------------------------------------------------------
    //  Restore figure
    // -------------------------------------------------------------------------

    // The last operation writes its coefficient four cycles after issue.
    always_ff @(posedge clk) begin
        if (!reset_n) begin
            figure_valid <= 1'b0;
            figure       <= '0;
        end else begin
            figure_valid <= op_last;
            if (op_last) begin
                figure <= now - active_timestamp + 12'd4;
            end
        end
    end

    // -------------------------------------------------------------------------
    //  Checks
    // -------------------------------------------------------------------------

    always @(posedge clk) begin
        if (reset_n && !clear) begin
            snapshot_port_conflict: assert (!(op_valid && op_restore && refresh_write));
            switch_overrun: assert (!(start && active));
        end
    end

endmodule
