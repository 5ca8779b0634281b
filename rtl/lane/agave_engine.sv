// =============================================================================
//  agave_engine.sv    Time-multiplexed LMS canceller engine
// =============================================================================

module agave_engine #(
    parameter int TAPS = 16
) (
    input  logic         clk,
    input  logic         reset_n,
    input  logic         scan_en,

    input  logic         enable,
    input  logic         adapt_enable,
    input  logic         restore_enable,
    input  logic         clear,
    input  logic         pairing_fault,
    input  logic         delay_write,
    input  logic         flush_request,
    input  logic [7:0]   delay,
    input  logic [15:0]  threshold,
    input  logic [19:0]  shifts,
    input  logic [47:0]  lengths,
    input  logic [255:0] gain_table,
    input  logic [255:0] inv_gain_table,

    input  logic         rx_empty,
    input  logic         rx_flush,
    input  logic [36:0]  rx_data,
    input  logic [11:0]  rx_timestamp,
    output logic         rx_pop,

    input  logic         ref_valid,
    input  logic [23:0]  ref_data,
    output logic         ref_pop,
    output logic         ref_flush,

    output logic         dly_ce,
    output logic         dly_we,
    output logic [7:0]   dly_addr,
    output logic [23:0]  dly_wdata,
    input  logic [23:0]  dly_rdata,

    output logic         snap_ce,
    output logic         snap_we,
    output logic [7:0]   snap_addr,
    output logic [31:0]  snap_wdata,
    input  logic [31:0]  snap_rdata,

    output logic         out_valid,
    output logic [31:0]  out_i,
    output logic [31:0]  out_q,
    output logic [3:0]   out_gain,

    input  logic         sym_start,

    input  logic [11:0]  now,
    output logic         restore_figure_valid,
    output logic [11:0]  restore_figure,
    output logic [15:0]  snapshot_valid,
    output logic [15:0]  sample_count,
    output logic [15:0]  residual,
    output logic [15:0]  reconverge_last,
    output logic [15:0]  symbol_residual,
    output logic [15:0]  symbol_count
);

    // A sample is popped in cycle I and its slot 0 is cycle I + 5:
    //   I      pop rx and reference, write delay row n
    //   I + 1  detector, read delay row n - D
    //   I + 2  step schedule, restore or rescale choice
    //   I + 3  gain ratio on the update multiplier when the gain switched
    //   I + 4  latch the sample, load the tap line
    // Slot k reads coefficient k and both multipliers take their operands.
    // Products arrive three cycles later, and an update writes its
    // coefficient four cycles after its operands.
    localparam logic [4:0] LAST_SLOT      = 5'd17;
    localparam logic [4:0] IDLE_SLOT      = 5'd31;
    localparam logic [4:0] ISSUE_INTERVAL = 5'd17;

    typedef enum logic [2:0] {
        OP_NONE    = 3'd0,
        OP_TAP     = 3'd1,
        OP_RATIO   = 3'd2,
        OP_RESCALE = 3'd3,
        OP_RESTORE = 3'd4,
        OP_SCALE   = 3'd5,
        OP_SQUARE  = 3'd6
    } operation_t;

    // -------------------------------------------------------------------------
    //  Issue
    // -------------------------------------------------------------------------

    logic       issue;
    logic       ref_available;
    logic [4:0] issue_wait;

    assign issue  = enable & ~clear & ~rx_empty & ~rx_flush & ref_available & (issue_wait == 5'd0);
    assign rx_pop = issue;

    always_ff @(posedge clk) begin
        if (!reset_n || clear) begin
            issue_wait <= '0;
        end else if (issue) begin
            issue_wait <= ISSUE_INTERVAL;
        end else if (issue_wait != 5'd0) begin
            issue_wait <= issue_wait - 5'd1;
        end
    end

    logic               stage_detect;
    logic               stage_classify;
    logic               stage_ratio;
    logic               stage_latch;
    logic signed [15:0] sample_i;
    logic signed [15:0] sample_q;
    logic [3:0]         sample_gain;
    logic               sample_overrange;
    logic [11:0]        sample_timestamp;

    always_ff @(posedge clk) begin
        if (!reset_n || clear) begin
            stage_detect   <= 1'b0;
            stage_classify <= 1'b0;
            stage_ratio    <= 1'b0;
            stage_latch    <= 1'b0;
        end else begin
            stage_detect   <= issue;
            stage_classify <= stage_detect;
            stage_ratio    <= stage_classify;
            stage_latch    <= stage_ratio;
        end
    end

    always_ff @(posedge clk) begin
        if (issue) begin
            sample_i         <= rx_data[15:0];
            sample_q         <= rx_data[31:16];
            sample_gain      <= rx_data[35:32];
            sample_overrange <= rx_data[36];
            sample_timestamp <= rx_timestamp;
        end
    end

    // -------------------------------------------------------------------------
    //  Reference pairing
    // -------------------------------------------------------------------------

    logic [23:0] paired_reference;

    agave_reference_delay u_reference_delay (
        .clk           (clk),
        .reset_n       (reset_n),
        .clear         (clear),
        .enable        (enable),
        .flush_request (flush_request),
        .delay         (delay),
        .ref_valid     (ref_valid),
        .ref_data      (ref_data),
        .ref_available (ref_available),
        .ref_pop       (ref_pop),
        .ref_flush     (ref_flush),
        .issue         (issue),
        .dly_ce        (dly_ce),
        .dly_we        (dly_we),
        .dly_addr      (dly_addr),
        .dly_wdata     (dly_wdata),
        .dly_rdata     (dly_rdata),
        .tap_data      (paired_reference)
    );

    // -------------------------------------------------------------------------
    //  Detector and step schedule
    // -------------------------------------------------------------------------

    logic       detect_change;
    logic       detect_over;
    logic [3:0] detect_gain;
    logic [3:0] detect_previous_gain;
    logic [4:0] sample_shift;
    logic       sample_last_stage;

    agave_detector u_detector (
        .clk              (clk),
        .reset_n          (reset_n),
        .clear            (clear),
        .sample_valid     (stage_detect),
        .sample_i         (sample_i),
        .sample_q         (sample_q),
        .sample_gain      (sample_gain),
        .sample_overrange (sample_overrange),
        .threshold        (threshold),
        .change           (detect_change),
        .over             (detect_over),
        .gain             (detect_gain),
        .previous_gain    (detect_previous_gain)
    );

    agave_step_schedule u_step_schedule (
        .clk        (clk),
        .reset_n    (reset_n),
        .clear      (clear),
        .advance    (stage_classify),
        .event_seen (detect_change | detect_over),
        .shifts     (shifts),
        .lengths    (lengths),
        .shift      (sample_shift),
        .last_stage (sample_last_stage)
    );

    // -------------------------------------------------------------------------
    //  Adaptation history
    // -------------------------------------------------------------------------

    // Errors are written four cycles after the last product of their sample,
    // so when a sample is latched the error of its predecessor may still be
    // outstanding. The error two samples back is then the newer entry.
    logic               error_valid;
    logic signed [15:0] error_i;
    logic signed [15:0] error_q;
    logic [3:0]         error_gain;
    logic               error_flagged;
    logic               error_change;

    logic signed [15:0] history_i [2];
    logic signed [15:0] history_q [2];
    logic [3:0]         history_gain [2];
    logic               history_flagged [2];
    logic [1:0]         outstanding;
    logic [1:0]         samples_seen;

    always_ff @(posedge clk) begin
        if (!reset_n || clear) begin
            outstanding <= '0;
        end else if (stage_latch && !error_valid) begin
            outstanding <= outstanding + 2'd1;
        end else if (error_valid && !stage_latch && outstanding != 2'd0) begin
            outstanding <= outstanding - 2'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n || clear) begin
            history_flagged[0] <= 1'b1;
            history_flagged[1] <= 1'b1;
        end else if (error_valid) begin
            history_flagged[0] <= error_flagged;
            history_flagged[1] <= history_flagged[0];
        end
    end

    always_ff @(posedge clk) begin
        if (error_valid) begin
            history_i[0]    <= error_i;
            history_q[0]    <= error_q;
            history_gain[0] <= error_gain;
            history_i[1]    <= history_i[0];
            history_q[1]    <= history_q[0];
            history_gain[1] <= history_gain[0];
        end
    end

    logic               older_index;
    logic signed [15:0] lagged_i;
    logic signed [15:0] lagged_q;
    logic [3:0]         lagged_gain;
    logic               lagged_flagged;

    assign older_index    = (outstanding == 2'd0);
    assign lagged_i       = history_i[older_index];
    assign lagged_q       = history_q[older_index];
    assign lagged_gain    = history_gain[older_index];
    assign lagged_flagged = history_flagged[older_index];

    // -------------------------------------------------------------------------
    //  Sample latch
    // -------------------------------------------------------------------------

    logic               apply;
    logic signed [15:0] record_i;
    logic signed [15:0] record_q;
    logic [3:0]         record_gain;
    logic               record_flagged;
    logic               record_change;
    logic               record_apply;
    logic [4:0]         record_shift;
    logic signed [15:0] update_error_i;
    logic signed [15:0] update_error_q;

    assign apply = adapt_enable & ~pairing_fault & (samples_seen == 2'd2) & ~lagged_flagged
                 & (lagged_gain == detect_gain) & ~detect_change & ~detect_over;

    always_ff @(posedge clk) begin
        if (!reset_n || clear) begin
            samples_seen <= '0;
            sample_count <= '0;
            record_apply <= 1'b0;
        end else if (stage_latch) begin
            if (samples_seen != 2'd2) begin
                samples_seen <= samples_seen + 2'd1;
            end
            sample_count <= sample_count + 16'd1;
            record_apply <= apply;
        end
    end

    always_ff @(posedge clk) begin
        if (stage_latch) begin
            record_i       <= sample_i;
            record_q       <= sample_q;
            record_gain    <= detect_gain;
            record_flagged <= detect_change | detect_over;
            record_change  <= detect_change;
            record_shift   <= sample_shift;
            update_error_i <= lagged_i;
            update_error_q <= lagged_q;
        end
    end

    // -------------------------------------------------------------------------
    //  Slot counter
    // -------------------------------------------------------------------------

    logic       slot_active;
    logic [4:0] slot_count;
    logic [4:0] slot;
    logic       tap_slot;

    always_ff @(posedge clk) begin
        if (!reset_n || clear) begin
            slot_active <= 1'b0;
            slot_count  <= '0;
        end else if (stage_latch) begin
            slot_active <= 1'b1;
            slot_count  <= '0;
        end else if (slot_active) begin
            if (slot_count == LAST_SLOT) begin
                slot_active <= 1'b0;
            end else begin
                slot_count <= slot_count + 5'd1;
            end
        end
    end

    assign slot     = slot_active ? slot_count : IDLE_SLOT;
    assign tap_slot = slot_active & (slot_count < 5'(TAPS));

    // -------------------------------------------------------------------------
    //  Tap line and coefficient bank
    // -------------------------------------------------------------------------

    logic signed [11:0] filter_x_i;
    logic signed [11:0] filter_x_q;
    logic signed [11:0] update_x_i;
    logic signed [11:0] update_x_q;

    agave_tap_line #(
        .TAPS (TAPS)
    ) u_tap_line (
        .clk       (clk),
        .scan_en   (scan_en),
        .clear     (clear),
        .rotate    (slot_active & (slot_count <= 5'(TAPS))),
        .load      (stage_latch),
        .load_data (paired_reference),
        .filter_i  (filter_x_i),
        .filter_q  (filter_x_q),
        .update_i  (update_x_i),
        .update_q  (update_x_q)
    );

    logic signed [17:0] coefficient_i;
    logic signed [17:0] coefficient_q;
    logic [3:0]         update_read_tap;
    logic signed [23:0] update_read_i;
    logic signed [23:0] update_read_q;
    logic               write_valid;
    logic [3:0]         write_tap;
    logic signed [23:0] write_old_i;
    logic signed [23:0] write_old_q;
    logic signed [24:0] write_delta_i;
    logic signed [24:0] write_delta_q;
    logic               write_round_i;
    logic               write_round_q;

    agave_coefficient_bank #(
        .TAPS (TAPS)
    ) u_coefficient_bank (
        .clk         (clk),
        .scan_en     (scan_en),
        .clear       (clear),
        .filter_tap  (slot_count[3:0]),
        .filter_i    (coefficient_i),
        .filter_q    (coefficient_q),
        .update_tap  (update_read_tap),
        .update_i    (update_read_i),
        .update_q    (update_read_q),
        .write_valid (write_valid),
        .write_tap   (write_tap),
        .old_i       (write_old_i),
        .old_q       (write_old_q),
        .delta_i     (write_delta_i),
        .delta_q     (write_delta_q),
        .round_i     (write_round_i),
        .round_q     (write_round_q)
    );

    // -------------------------------------------------------------------------
    //  Filter multiplier and accumulator
    // -------------------------------------------------------------------------

    logic signed [17:0] filter_a_i;
    logic signed [17:0] filter_a_q;
    logic signed [11:0] filter_b_i;
    logic signed [11:0] filter_b_q;
    logic [2:0]         filter_valid;
    logic [2:0]         filter_first;
    logic [2:0]         filter_last;

    always_ff @(posedge clk) begin
        filter_a_i <= coefficient_i;
        filter_a_q <= coefficient_q;
        filter_b_i <= filter_x_i;
        filter_b_q <= filter_x_q;
    end

    always_ff @(posedge clk) begin
        if (!reset_n || clear) begin
            filter_valid <= '0;
            filter_first <= '0;
            filter_last  <= '0;
        end else begin
            filter_valid <= {filter_valid[1:0], tap_slot};
            filter_first <= {filter_first[1:0], tap_slot & (slot_count == 5'd0)};
            filter_last  <= {filter_last[1:0], tap_slot & (slot_count == 5'(TAPS - 1))};
        end
    end

    logic signed [30:0] filter_product_i;
    logic signed [30:0] filter_product_q;

    agave_complex_multiplier #(
        .A_WIDTH     (18),
        .B_WIDTH     (12),
        .B_LOW_WIDTH (6)
    ) u_filter_multiplier (
        .clk       (clk),
        .a_i       (filter_a_i),
        .a_q       (filter_a_q),
        .b_i       (filter_b_i),
        .b_q       (filter_b_q),
        .conjugate (1'b0),
        .product_i (filter_product_i),
        .product_q (filter_product_q)
    );

    logic signed [34:0] estimate_i;
    logic signed [34:0] estimate_q;
    logic               estimate_valid;
    logic signed [34:0] accumulate_base_i;
    logic signed [34:0] accumulate_base_q;

    assign accumulate_base_i = filter_first[2] ? 35'sd0 : estimate_i;
    assign accumulate_base_q = filter_first[2] ? 35'sd0 : estimate_q;

    always_ff @(posedge clk) begin
        if (filter_valid[2]) begin
            estimate_i <= accumulate_base_i + 35'(filter_product_i);
            estimate_q <= accumulate_base_q + 35'(filter_product_q);
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n || clear) begin
            estimate_valid <= 1'b0;
        end else begin
            estimate_valid <= filter_valid[2] & filter_last[2];
        end
    end

    // -------------------------------------------------------------------------
    //  Output stage
    // -------------------------------------------------------------------------

    logic signed [15:0] result_i;
    logic signed [15:0] result_q;
    logic [3:0]         result_gain;
    logic               result_flagged;
    logic               result_change;

    always_ff @(posedge clk) begin
        if (slot_active && slot_count == 5'(TAPS - 1)) begin
            result_i       <= record_i;
            result_q       <= record_q;
            result_gain    <= record_gain;
            result_flagged <= record_flagged;
            result_change  <= record_change;
        end
    end

    agave_output_stage u_output_stage (
        .clk            (clk),
        .reset_n        (reset_n),
        .clear          (clear),
        .enable         (enable),
        .estimate_valid (estimate_valid),
        .estimate_i     (estimate_i),
        .estimate_q     (estimate_q),
        .sample_i       (result_i),
        .sample_q       (result_q),
        .sample_gain    (result_gain),
        .sample_flagged (result_flagged),
        .sample_change  (result_change),
        .out_valid      (out_valid),
        .out_i          (out_i),
        .out_q          (out_q),
        .out_gain       (out_gain),
        .error_valid    (error_valid),
        .error_i        (error_i),
        .error_q        (error_q),
        .error_gain     (error_gain),
        .error_flagged  (error_flagged),
        .error_change   (error_change)
    );

    // -------------------------------------------------------------------------
    //  Reconvergence
    // -------------------------------------------------------------------------

    logic       load_valid;
    logic       load_restore;
    logic [3:0] load_tap;
    logic       ratio_op;

    agave_reconvergence #(
        .TAPS (TAPS)
    ) u_reconvergence (
        .clk             (clk),
        .reset_n         (reset_n),
        .clear           (clear),
        .fault           (pairing_fault),
        .delay_write     (delay_write),
        .restore_enable  (restore_enable),
        .classify_valid  (stage_classify),
        .classify_gain   (detect_gain),
        .latch           (stage_latch),
        .latch_event     (detect_change | detect_over),
        .latch_change    (detect_change),
        .latch_refresh   (apply & sample_last_stage),
        .latch_gain      (detect_gain),
        .latch_timestamp (sample_timestamp),
        .slot            (slot),
        .ratio_busy      (ratio_op),
        .filter_i        (coefficient_i[17:2]),
        .filter_q        (coefficient_q[17:2]),
        .op_valid        (load_valid),
        .op_restore      (load_restore),
        .op_tap          (load_tap),
        .snap_ce         (snap_ce),
        .snap_we         (snap_we),
        .snap_addr       (snap_addr),
        .snap_wdata      (snap_wdata),
        .now             (now),
        .figure_valid    (restore_figure_valid),
        .figure          (restore_figure),
        .valid_bits      (snapshot_valid)
    );

    // -------------------------------------------------------------------------
    //  Residual monitor
    // -------------------------------------------------------------------------

    logic               monitor_request;
    logic               monitor_square;
    logic signed [16:0] monitor_operand_i;
    logic signed [16:0] monitor_operand_q;
    logic [3:0]         monitor_gain;
    logic               monitor_grant;
    logic               scaled_valid;
    logic signed [16:0] scaled_i;
    logic signed [16:0] scaled_q;
    logic               power_valid;
    logic [31:0]        power;

    agave_residual_monitor u_residual_monitor (
        .clk             (clk),
        .reset_n         (reset_n),
        .clear           (clear),
        .record_valid    (error_valid),
        .record_error_i  (error_i),
        .record_error_q  (error_q),
        .record_gain     (error_gain),
        .record_flagged  (error_flagged),
        .record_change   (error_change),
        .request         (monitor_request),
        .request_square  (monitor_square),
        .operand_i       (monitor_operand_i),
        .operand_q       (monitor_operand_q),
        .operand_gain    (monitor_gain),
        .grant           (monitor_grant),
        .scaled_valid    (scaled_valid),
        .scaled_i        (scaled_i),
        .scaled_q        (scaled_q),
        .power_valid     (power_valid),
        .power           (power),
        .sym_start       (sym_start),
        .residual        (residual),
        .reconverge_last (reconverge_last),
        .symbol_residual (symbol_residual),
        .symbol_count    (symbol_count)
    );

    // -------------------------------------------------------------------------
    //  Update multiplier operations
    // -------------------------------------------------------------------------

    // Taps, the gain ratio and coefficient loads never meet, because a load
    // that falls on the ratio of the next switch waits a cycle. The residual
    // monitor takes whatever cycles they leave.
    logic        tap_op;
    logic        fixed_op;
    operation_t  issue_kind;
    logic [3:0]  issue_tap;
    logic [3:0]  inverse_index;
    logic [15:0] inverse_gain;
    logic [15:0] ratio;

    assign tap_op        = tap_slot & record_apply;
    assign ratio_op      = stage_ratio & detect_change;
    assign fixed_op      = tap_op | ratio_op | load_valid;
    assign monitor_grant = monitor_request & ~fixed_op;
    assign inverse_index = ratio_op ? detect_previous_gain : monitor_gain;
    assign inverse_gain  = inv_gain_table[16*inverse_index +: 16];

    always_comb begin
        issue_tap = '0;
        if (tap_op) begin
            issue_kind = OP_TAP;
            issue_tap  = slot_count[3:0];
        end else if (ratio_op) begin
            issue_kind = OP_RATIO;
        end else if (load_valid && load_restore) begin
            issue_kind = OP_RESTORE;
            issue_tap  = load_tap;
        end else if (load_valid) begin
            issue_kind = OP_RESCALE;
            issue_tap  = load_tap;
        end else if (monitor_grant && monitor_square) begin
            issue_kind = OP_SQUARE;
        end else if (monitor_grant) begin
            issue_kind = OP_SCALE;
        end else begin
            issue_kind = OP_NONE;
        end
    end

    logic signed [16:0] operand_a_i;
    logic signed [16:0] operand_a_q;
    logic signed [16:0] operand_b_i;
    logic signed [16:0] operand_b_q;

    always_comb begin
        case (issue_kind)
            OP_TAP: begin
                operand_a_i = 17'(update_error_i);
                operand_a_q = 17'(update_error_q);
                operand_b_i = 17'(update_x_i);
                operand_b_q = 17'(update_x_q);
            end
            OP_RATIO: begin
                operand_a_i = $signed({1'b0, gain_table[16*detect_gain +: 16]});
                operand_a_q = '0;
                operand_b_i = $signed({1'b0, inverse_gain});
                operand_b_q = '0;
            end
            OP_RESCALE: begin
                operand_a_i = 17'($signed(update_read_i[23:8]));
                operand_a_q = 17'($signed(update_read_q[23:8]));
                operand_b_i = $signed({1'b0, ratio});
                operand_b_q = '0;
            end
            OP_SCALE: begin
                operand_a_i = 17'(monitor_operand_i);
                operand_a_q = 17'(monitor_operand_q);
                operand_b_i = $signed({1'b0, inverse_gain});
                operand_b_q = '0;
            end
            OP_SQUARE: begin
                operand_a_i = 17'(monitor_operand_i);
                operand_a_q = 17'(monitor_operand_q);
                operand_b_i = 17'(monitor_operand_i);
                operand_b_q = 17'(monitor_operand_q);
            end
            default: begin
                operand_a_i = '0;
                operand_a_q = '0;
                operand_b_i = '0;
                operand_b_q = '0;
            end
        endcase
    end

    // The update read port serves a rescale, which reads its coefficient as
    // an operand, and a tap update, which reads the value it adds to three
    // cycles later. The two never fall in the same cycle.
    operation_t token_kind [3];
    logic [3:0] token_tap [3];
    logic [4:0] token_shift [3];

    assign update_read_tap = (load_valid & ~load_restore) ? load_tap : token_tap[2];

    logic signed [16:0] update_a_i;
    logic signed [16:0] update_a_q;
    logic signed [16:0] update_b_i;
    logic signed [16:0] update_b_q;
    logic               update_conjugate;

    always_ff @(posedge clk) begin
        update_a_i       <= operand_a_i;
        update_a_q       <= operand_a_q;
        update_b_i       <= operand_b_i;
        update_b_q       <= operand_b_q;
        update_conjugate <= (issue_kind == OP_TAP) | (issue_kind == OP_SQUARE);
    end

    always_ff @(posedge clk) begin
        if (!reset_n || clear) begin
            token_kind[0] <= OP_NONE;
            token_kind[1] <= OP_NONE;
            token_kind[2] <= OP_NONE;
        end else begin
            token_kind[0] <= issue_kind;
            token_kind[1] <= token_kind[0];
            token_kind[2] <= token_kind[1];
        end
    end

    always_ff @(posedge clk) begin
        token_tap[0]   <= issue_tap;
        token_shift[0] <= record_shift;
        token_tap[1]   <= token_tap[0];
        token_shift[1] <= token_shift[0];
        token_tap[2]   <= token_tap[1];
        token_shift[2] <= token_shift[1];
    end

    logic signed [34:0] update_product_i;
    logic signed [34:0] update_product_q;

    agave_complex_multiplier #(
        .A_WIDTH     (17),
        .B_WIDTH     (17),
        .B_LOW_WIDTH (9)
    ) u_update_multiplier (
        .clk       (clk),
        .a_i       (update_a_i),
        .a_q       (update_a_q),
        .b_i       (update_b_i),
        .b_q       (update_b_q),
        .conjugate (update_conjugate),
        .product_i (update_product_i),
        .product_q (update_product_q)
    );

    // -------------------------------------------------------------------------
    //  Product stage
    // -------------------------------------------------------------------------

    logic signed [35:0] step_wide_i;
    logic signed [35:0] step_wide_q;
    logic signed [34:0] step_i;
    logic signed [34:0] step_q;
    logic signed [24:0] step_limited_i;
    logic signed [24:0] step_limited_q;
    logic signed [34:0] rescaled_i;
    logic signed [34:0] rescaled_q;
    logic signed [23:0] rescaled_limited_i;
    logic signed [23:0] rescaled_limited_q;
    logic signed [34:0] scaled_full_i;
    logic signed [34:0] scaled_full_q;
    logic signed [16:0] scaled_limited_i;
    logic signed [16:0] scaled_limited_q;
    logic signed [23:0] restored_i;
    logic signed [23:0] restored_q;

    assign step_wide_i   = $signed({update_product_i, 1'b0}) >>> token_shift[2];
    assign step_wide_q   = $signed({update_product_q, 1'b0}) >>> token_shift[2];
    assign step_i        = step_wide_i[35:1];
    assign step_q        = step_wide_q[35:1];
    assign rescaled_i    = update_product_i >>> 4;
    assign rescaled_q    = update_product_q >>> 4;
    assign scaled_full_i = update_product_i >>> 12;
    assign scaled_full_q = update_product_q >>> 12;
    assign restored_i    = {snap_rdata[15:0], 8'h00};
    assign restored_q    = {snap_rdata[31:16], 8'h00};

    // Limiting the step to 25 bits before the add leaves sat24(c + step)
    // unchanged, rounding bit included, since c lies within 24 bits.
    always_comb begin
        if (step_i > 35'sd16777215) begin
            step_limited_i = 25'sd16777215;
        end else if (step_i < -35'sd16777216) begin
            step_limited_i = -25'sd16777216;
        end else begin
            step_limited_i = step_i[24:0];
        end
    end

    always_comb begin
        if (step_q > 35'sd16777215) begin
            step_limited_q = 25'sd16777215;
        end else if (step_q < -35'sd16777216) begin
            step_limited_q = -25'sd16777216;
        end else begin
            step_limited_q = step_q[24:0];
        end
    end

    always_comb begin
        if (rescaled_i > 35'sd8388607) begin
            rescaled_limited_i = 24'sd8388607;
        end else if (rescaled_i < -35'sd8388608) begin
            rescaled_limited_i = -24'sd8388608;
        end else begin
            rescaled_limited_i = rescaled_i[23:0];
        end
    end

    always_comb begin
        if (rescaled_q > 35'sd8388607) begin
            rescaled_limited_q = 24'sd8388607;
        end else if (rescaled_q < -35'sd8388608) begin
            rescaled_limited_q = -24'sd8388608;
        end else begin
            rescaled_limited_q = rescaled_q[23:0];
        end
    end

    always_comb begin
        if (scaled_full_i > 35'sd65535) begin
            scaled_limited_i = 17'sd65535;
        end else if (scaled_full_i < -35'sd65536) begin
            scaled_limited_i = -17'sd65536;
        end else begin
            scaled_limited_i = scaled_full_i[16:0];
        end
    end

    always_comb begin
        if (scaled_full_q > 35'sd65535) begin
            scaled_limited_q = 17'sd65535;
        end else if (scaled_full_q < -35'sd65536) begin
            scaled_limited_q = -17'sd65536;
        end else begin
            scaled_limited_q = scaled_full_q[16:0];
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n || clear) begin
            write_valid  <= 1'b0;
            scaled_valid <= 1'b0;
            power_valid  <= 1'b0;
        end else begin
            write_valid  <= (token_kind[2] == OP_TAP) | (token_kind[2] == OP_RESCALE) | (token_kind[2] == OP_RESTORE);
            scaled_valid <= (token_kind[2] == OP_SCALE);
            power_valid  <= (token_kind[2] == OP_SQUARE);
        end
    end

    always_ff @(posedge clk) begin
        write_tap <= token_tap[2];
        case (token_kind[2])
            OP_TAP: begin
                write_old_i   <= update_read_i;
                write_old_q   <= update_read_q;
                write_delta_i <= step_limited_i;
                write_delta_q <= step_limited_q;
                write_round_i <= step_wide_i[0];
                write_round_q <= step_wide_q[0];
            end
            OP_RESCALE: begin
                write_old_i   <= '0;
                write_old_q   <= '0;
                write_delta_i <= 25'(rescaled_limited_i);
                write_delta_q <= 25'(rescaled_limited_q);
                write_round_i <= 1'b0;
                write_round_q <= 1'b0;
            end
            default: begin
                write_old_i   <= '0;
                write_old_q   <= '0;
                write_delta_i <= 25'(restored_i);
                write_delta_q <= 25'(restored_q);
                write_round_i <= 1'b0;
                write_round_q <= 1'b0;
            end
        endcase
    end

    always_ff @(posedge clk) begin
        if (token_kind[2] == OP_SCALE) begin
            scaled_i <= scaled_limited_i;
            scaled_q <= scaled_limited_q;
        end
        // The scaled error is in half LSBs, so the sum of squares is shifted
        // down by two to give LSB^2.
        if (token_kind[2] == OP_SQUARE) begin
            power <= update_product_i[33:2];
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            ratio <= '0;
        end else if (token_kind[2] == OP_RATIO) begin
            if (update_product_i[34:28] != 7'd0) begin
                ratio <= 16'hFFFF;
            end else begin
                ratio <= update_product_i[27:12];
            end
        end
    end

    // -------------------------------------------------------------------------
    //  Checks
    // -------------------------------------------------------------------------

    always @(posedge clk) begin
        if (reset_n && !clear) begin
            fixed_operation_conflict: assert (!(tap_op && (ratio_op || load_valid)) && !(ratio_op && load_valid));
            read_port_conflict: assert (!(load_valid && !load_restore && token_kind[2] == OP_TAP));
        end
    end

endmodule
