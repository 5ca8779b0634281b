// =============================================================================
//  agave_residual_monitor.sv    Input-referred residual power and reconvergence
// =============================================================================

module agave_residual_monitor (
    input  logic               clk,
    input  logic               reset_n,
    input  logic               clear,

    input  logic               record_valid,
    input  logic signed [15:0] record_error_i,
    input  logic signed [15:0] record_error_q,
    input  logic [3:0]         record_gain,
    input  logic               record_flagged,
    input  logic               record_change,

    output logic               request,
    output logic               request_square,
    output logic signed [16:0] operand_i,
    output logic signed [16:0] operand_q,
    output logic [3:0]         operand_gain,
    input  logic               grant,

    input  logic               scaled_valid,
    input  logic signed [16:0] scaled_i,
    input  logic signed [16:0] scaled_q,
    input  logic               power_valid,
    input  logic [31:0]        power,

    input  logic               sym_start,

    output logic [15:0]        residual,
    output logic [15:0]        reconverge_last,
    output logic [15:0]        symbol_residual,
    output logic [15:0]        symbol_count
);

    // -------------------------------------------------------------------------
    //  Record queue
    // -------------------------------------------------------------------------

    // Records wait here while the update multiplier is busy with taps. Two
    // entries cover the worst case, where every slot 16 and 17 is needed.
    typedef struct packed {
        logic signed [15:0] error_i;
        logic signed [15:0] error_q;
        logic [3:0]         gain;
        logic               flagged;
        logic               change;
    } record_t;

    record_t    queue [2];
    logic [1:0] queue_count;
    logic       queue_pop;
    record_t    incoming;

    assign incoming.error_i = record_error_i;
    assign incoming.error_q = record_error_q;
    assign incoming.gain    = record_gain;
    assign incoming.flagged = record_flagged;
    assign incoming.change  = record_change;

    always_ff @(posedge clk) begin
        if (!reset_n || clear) begin
            queue_count <= '0;
        end else begin
            queue_count <= queue_count + 2'(record_valid) - 2'(queue_pop);
        end
    end

    always_ff @(posedge clk) begin
        if (queue_pop) begin
            queue[0] <= queue[1];
        end
        if (record_valid) begin
            if (queue_count == 2'd0 || (queue_count == 2'd1 && queue_pop)) begin
                queue[0] <= incoming;
            end else begin
                queue[1] <= incoming;
            end
        end
    end

    // -------------------------------------------------------------------------
    //  Scale stage
    // -------------------------------------------------------------------------

    logic    scale_valid;
    logic    scale_issued;
    record_t scale_record;
    logic    scale_want;
    logic    scale_to_square;

    // -------------------------------------------------------------------------
    //  Square stage
    // -------------------------------------------------------------------------

    logic               square_valid;
    logic               square_issued;
    logic signed [16:0] square_i;
    logic signed [16:0] square_q;
    logic               square_flagged;
    logic               square_change;
    logic               square_want;
    logic               square_done;

    // -------------------------------------------------------------------------
    //  Commit pipeline
    // -------------------------------------------------------------------------

    logic               difference_valid;
    logic signed [33:0] difference;
    logic               difference_flagged;
    logic               difference_change;
    logic               average_valid;
    logic               compare_pending;
    logic               commit_ready;

    assign commit_ready = ~difference_valid & ~average_valid;

    // -------------------------------------------------------------------------
    //  Multiplier requests
    // -------------------------------------------------------------------------

    // The error is scaled at the middle of its LSB, as 2e + 1, and the scaled
    // value is kept in half LSBs. Dropping the half LSB before the square
    // would floor the error again wherever INV_GAIN is below 2.0.
    assign square_want     = square_valid & ~square_flagged & ~square_issued;
    assign scale_want      = scale_valid & ~scale_record.flagged & ~scale_issued & (~square_valid | square_issued);
    assign request         = square_want | scale_want;
    assign request_square  = square_want;
    assign operand_i       = square_want ? square_i : {scale_record.error_i, 1'b1};
    assign operand_q       = square_want ? square_q : {scale_record.error_q, 1'b1};
    assign operand_gain    = scale_record.gain;

    // -------------------------------------------------------------------------
    //  Stage movement
    // -------------------------------------------------------------------------

    assign scale_to_square = scale_valid & scale_record.flagged & ~square_valid;
    assign queue_pop       = (queue_count != 2'd0) & ~scale_valid;
    assign square_done     = square_valid & ((square_flagged & commit_ready) | power_valid);

    always_ff @(posedge clk) begin
        if (!reset_n || clear) begin
            scale_valid  <= 1'b0;
            scale_issued <= 1'b0;
        end else if (queue_pop) begin
            scale_valid  <= 1'b1;
            scale_issued <= 1'b0;
        end else if (scale_to_square || scaled_valid) begin
            scale_valid  <= 1'b0;
            scale_issued <= 1'b0;
        end else if (grant && !request_square) begin
            scale_issued <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (queue_pop) begin
            scale_record <= queue[0];
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n || clear) begin
            square_valid  <= 1'b0;
            square_issued <= 1'b0;
        end else if (scale_to_square || scaled_valid) begin
            square_valid  <= 1'b1;
            square_issued <= 1'b0;
        end else if (square_done) begin
            square_valid  <= 1'b0;
            square_issued <= 1'b0;
        end else if (grant && request_square) begin
            square_issued <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (scale_to_square || scaled_valid) begin
            square_i       <= scaled_i;
            square_q       <= scaled_q;
            square_flagged <= scale_record.flagged;
            square_change  <= scale_record.change;
        end
    end

    // -------------------------------------------------------------------------
    //  Exponential average and reconvergence count
    // -------------------------------------------------------------------------

    // Reconvergence is judged on the mean power of whole 64-sample blocks,
    // because the slow average alone passes on the first sample after
    // nearly any switch.
    localparam logic [6:0] BLOCK_LAST = 7'd63;

    logic [31:0] residual_power;
    logic [31:0] difference_power;
    logic [32:0] limit;
    logic        counting;
    logic [15:0] count;
    logic [37:0] block_sum;
    logic [6:0]  block_length;
    logic        block_pass;

    always_ff @(posedge clk) begin
        if (!reset_n || clear) begin
            difference_valid <= 1'b0;
        end else begin
            difference_valid <= square_done;
        end
    end

    always_ff @(posedge clk) begin
        if (square_done) begin
            difference         <= $signed({2'b00, power}) - $signed({2'b00, residual_power});
            difference_power   <= power;
            difference_flagged <= square_flagged;
            difference_change  <= square_change;
        end
    end

    assign block_pass = {1'b0, block_sum} <= {limit, 6'd0};

    always_ff @(posedge clk) begin
        if (!reset_n || clear) begin
            average_valid   <= 1'b0;
            compare_pending <= 1'b0;
            residual_power  <= '0;
            limit           <= '0;
            counting        <= 1'b0;
            count           <= '0;
            block_sum       <= '0;
            block_length    <= '0;
        end else begin
            average_valid   <= difference_valid;
            compare_pending <= 1'b0;
            if (difference_valid) begin
                if (difference_change) begin
                    limit        <= 33'(residual_power) + 33'(residual_power[31:2]);
                    counting     <= 1'b1;
                    count        <= '0;
                    block_sum    <= '0;
                    block_length <= '0;
                end else begin
                    if (!difference_flagged) begin
                        residual_power <= residual_power + 32'(difference >>> 6) + 32'(difference[5]);
                    end
                    if (counting) begin
                        if (count != 16'hFFFF) begin
                            count <= count + 16'd1;
                        end
                        if (!difference_flagged) begin
                            block_sum       <= block_sum + 38'(difference_power);
                            block_length    <= block_length + 7'd1;
                            compare_pending <= (block_length == BLOCK_LAST);
                        end
                    end
                end
            end
            if (compare_pending) begin
                if (block_pass) begin
                    counting <= 1'b0;
                end else begin
                    block_sum    <= '0;
                    block_length <= '0;
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n || clear) begin
            reconverge_last <= '0;
        end else if (compare_pending && block_pass) begin
            reconverge_last <= count;
        end
    end

    // -------------------------------------------------------------------------
    //  Symbol start
    // -------------------------------------------------------------------------

    assign residual = residual_power[31:16];

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            symbol_residual <= '0;
            symbol_count    <= '0;
        end else if (sym_start) begin
            symbol_residual <= residual;
            symbol_count    <= symbol_count + 16'd1;
        end
    end

    // -------------------------------------------------------------------------
    //  Checks
    // -------------------------------------------------------------------------

    always @(posedge clk) begin
        if (reset_n && !clear) begin
            queue_overflow: assert (!(record_valid && queue_count == 2'd2 && !queue_pop));
            square_stage_busy: assert (!(scaled_valid && square_valid && !square_done));
            commit_busy: assert (!(power_valid && !commit_ready));
        end
    end

endmodule
