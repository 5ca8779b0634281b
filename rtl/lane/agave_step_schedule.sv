// =============================================================================
//  agave_step_schedule.sv    Power-of-two step size schedule
// =============================================================================

module agave_step_schedule (
    input  logic        clk,
    input  logic        reset_n,
    input  logic        clear,

    input  logic        advance,
    input  logic        event_seen,
    input  logic [19:0] shifts,
    input  logic [47:0] lengths,

    output logic [4:0]  shift,
    output logic        last_stage
);

    logic [1:0]  stage;
    logic [15:0] count;

    // -------------------------------------------------------------------------
    //  Stage length
    // -------------------------------------------------------------------------

    logic [15:0] length;
    logic [16:0] count_next;
    logic        stage_done;

    always_comb begin
        case (stage)
            2'd0:    length = lengths[15:0];
            2'd1:    length = lengths[31:16];
            default: length = lengths[47:32];
        endcase
    end

    assign count_next = 17'(count) + 17'd1;
    assign stage_done = (count_next >= 17'(length)) || (length == 16'd0);

    // -------------------------------------------------------------------------
    //  Schedule state
    // -------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!reset_n || clear) begin
            stage <= 2'd0;
            count <= '0;
        end else if (advance) begin
            if (event_seen) begin
                stage <= 2'd0;
                count <= '0;
            end else if (stage != 2'd3) begin
                if (stage_done) begin
                    stage <= stage + 2'd1;
                    count <= '0;
                end else begin
                    count <= count_next[15:0];
                end
            end
        end
    end

    // -------------------------------------------------------------------------
    //  Values for the sample in progress
    // -------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            shift      <= '0;
            last_stage <= 1'b0;
        end else if (advance) begin
            shift      <= shifts[5*stage +: 5];
            last_stage <= (stage == 2'd3);
        end
    end

endmodule
