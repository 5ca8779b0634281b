// =============================================================================
//  agave_symbol_timer.sv    Symbol strobe check against counted reference samples
// =============================================================================

module agave_symbol_timer #(
    parameter int LANES = 8
) (
    input  logic             ref_clk,
    input  logic             ref_reset_n,
    input  logic             ref_sample,

    input  logic             core_clk,
    input  logic             core_reset_n,
    input  logic             sym_strobe,
    input  logic [15:0]      symbol_length,
    input  logic [15:0]      symbol_length_long,
    output logic [LANES-1:0] sym_start,
    output logic             missing_strobe,
    output logic             early_strobe,
    output logic [15:0]      symbol_count,
    output logic [15:0]      strobe_interval
);

    logic        ref_reset_flag;
    logic [3:0]  sample_binary;
    logic [3:0]  sample_binary_next;
    logic [3:0]  sample_gray;

    logic        ref_reset_at_core;
    logic [3:0]  gray_at_core;
    logic [3:0]  gray_seen;
    logic [3:0]  gray_previous;
    logic [2:0]  settle;
    logic        sample_event;

    logic        strobe_port;
    logic        strobe_previous;
    logic        strobe_event;
    logic        armed;
    logic [15:0] count;
    logic [15:0] count_next;
    logic [15:0] normal_low;
    logic [16:0] normal_high;
    logic [15:0] long_low;
    logic [16:0] long_high;
    logic [16:0] missing_limit;
    logic        in_normal_window;
    logic        in_long_window;
    logic        early;
    logic        missing;
    logic        start;

    // -------------------------------------------------------------------------
    //  Reference sample counter
    // -------------------------------------------------------------------------

    // The counter clears one ref_clk after the reset flag rises, and its view
    // takes one stage more than the flag view, so the core side never counts
    // the jump to zero as samples.
    always_ff @(posedge ref_clk) begin
        ref_reset_flag <= ~ref_reset_n;
    end

    assign sample_binary_next = sample_binary + 4'd1;

    always_ff @(posedge ref_clk) begin
        if (ref_reset_flag) begin
            sample_binary <= 4'd0;
            sample_gray <= 4'd0;
        end else if (ref_reset_n & ref_sample) begin
            sample_binary <= sample_binary_next;
            sample_gray <= sample_binary_next ^ (sample_binary_next >> 1);
        end
    end

    // -------------------------------------------------------------------------
    //  Sample events in core_clk
    // -------------------------------------------------------------------------

    agave_sync #(
        .RESET_VALUE (1'b1)
    ) u_ref_reset_sync (
        .clk     (core_clk),
        .reset_n (core_reset_n),
        .d       (ref_reset_flag),
        .q       (ref_reset_at_core)
    );

    agave_sync #(
        .WIDTH (4)
    ) u_gray_sync (
        .clk     (core_clk),
        .reset_n (core_reset_n),
        .d       (sample_gray),
        .q       (gray_at_core)
    );

    // settle masks the first cycles after a core reset, while the views move
    // from their reset value to the running count.
    always_ff @(posedge core_clk) begin
        if (!core_reset_n) begin
            gray_seen <= 4'd0;
            gray_previous <= 4'd0;
            settle <= 3'd0;
        end else begin
            gray_seen <= gray_at_core;
            gray_previous <= gray_seen;
            settle <= {settle[1:0], 1'b1};
        end
    end

    assign sample_event = settle[2] & ~ref_reset_at_core & (gray_seen != gray_previous);

    // -------------------------------------------------------------------------
    //  Strobe check
    // -------------------------------------------------------------------------

    always_ff @(posedge core_clk) begin
        if (!core_reset_n) begin
            strobe_port <= 1'b0;
            strobe_previous <= 1'b0;
        end else begin
            strobe_port <= sym_strobe;
            strobe_previous <= strobe_port;
        end
    end

    assign strobe_event = strobe_port & ~strobe_previous;

    // Window bounds
    // The lengths are quasi-static, so the bounds are registered off the
    // count path.
    always_ff @(posedge core_clk) begin
        normal_low <= (symbol_length == 16'd0) ? 16'd0 : symbol_length - 16'd1;
        normal_high <= {1'b0, symbol_length} + 17'd1;
        long_low <= (symbol_length_long == 16'd0) ? 16'd0 : symbol_length_long - 16'd1;
        long_high <= {1'b0, symbol_length_long} + 17'd1;
        missing_limit <= {1'b0, symbol_length_long} + 17'd2;
    end

    assign in_normal_window = (count >= normal_low) & ({1'b0, count} <= normal_high);
    assign in_long_window = (count >= long_low) & ({1'b0, count} <= long_high);
    assign early = count < normal_low;
    assign missing = armed & ~strobe_event & ({1'b0, count} >= missing_limit);
    assign start = strobe_event | missing;

    assign count_next = (count == 16'hFFFF) ? count : count + 16'd1;

    always_ff @(posedge core_clk) begin
        if (!core_reset_n) begin
            armed <= 1'b0;
            count <= 16'd0;
            symbol_count <= 16'd0;
            strobe_interval <= 16'd0;
            missing_strobe <= 1'b0;
            early_strobe <= 1'b0;
        end else begin
            missing_strobe <= missing;
            early_strobe <= strobe_event & armed & early;
            // A sample in the cycle of a strobe is the first of the new interval
            if (start) begin
                armed <= 1'b1;
                count <= {15'd0, sample_event};
            end else if (sample_event) begin
                count <= count_next;
            end
            if (strobe_event & armed) begin
                strobe_interval <= count;
                if (in_normal_window | in_long_window) begin
                    symbol_count <= symbol_count + 16'd1;
                end
            end
        end
    end

    // Start pulses, one register per lane
    (* keep *)
    always_ff @(posedge core_clk) begin
        if (!core_reset_n) begin
            sym_start <= '0;
        end else begin
            sym_start <= {LANES{start}};
        end
    end

endmodule
