// =============================================================================
//  agave_lane_registers.sv    Lane register map, status and figures
// =============================================================================

module agave_lane_registers (
    input  logic         clk,
    input  logic         reset_n,
    input  logic         scan_en,

    input  logic         reg_write,
    input  logic         reg_read,
    input  logic [7:0]   reg_addr,
    input  logic [15:0]  reg_wdata,
    output logic [15:0]  reg_rdata,

    output logic         enable,
    output logic         adapt_enable,
    output logic         restore_enable,
    output logic [7:0]   delay,
    output logic [15:0]  threshold,
    output logic [19:0]  shifts,
    output logic [47:0]  lengths,
    output logic [255:0] gain_table,
    output logic [255:0] inv_gain_table,
    output logic         clear,
    output logic         delay_write,

    input  logic         rx_overflow,
    input  logic         ref_fault,
    input  logic         rx_far_reset,
    output logic         pairing_fault,
    output logic         flush_request,

    input  logic [4:0]   rx_write_count,
    input  logic         rx_pop,
    input  logic         rx_flush,
    output logic [11:0]  rx_timestamp,
    output logic [11:0]  now,

    input  logic         restore_figure_valid,
    input  logic [11:0]  restore_figure,
    input  logic [15:0]  snapshot_valid,
    input  logic [15:0]  sample_count,
    input  logic [15:0]  residual,
    input  logic [15:0]  reconverge_last,
    input  logic [15:0]  symbol_residual,
    input  logic [15:0]  symbol_count
);

    // -------------------------------------------------------------------------
    //  Addresses
    // -------------------------------------------------------------------------

    localparam logic [7:0] ADDR_CTRL            = 8'h00;
    localparam logic [7:0] ADDR_DELAY           = 8'h01;
    localparam logic [7:0] ADDR_THRESHOLD       = 8'h02;
    localparam logic [7:0] ADDR_STATUS          = 8'h03;
    localparam logic [7:0] ADDR_SHIFT_0         = 8'h04;
    localparam logic [7:0] ADDR_SHIFT_1         = 8'h05;
    localparam logic [7:0] ADDR_SHIFT_2         = 8'h06;
    localparam logic [7:0] ADDR_SHIFT_3         = 8'h07;
    localparam logic [7:0] ADDR_LENGTH_0        = 8'h08;
    localparam logic [7:0] ADDR_LENGTH_1        = 8'h09;
    localparam logic [7:0] ADDR_LENGTH_2        = 8'h0A;
    localparam logic [7:0] ADDR_RESTORE_LAST    = 8'h0B;
    localparam logic [7:0] ADDR_RESTORE_MAX     = 8'h0C;
    localparam logic [7:0] ADDR_RECONVERGE_LAST = 8'h0D;
    localparam logic [7:0] ADDR_RESIDUAL        = 8'h0E;
    localparam logic [7:0] ADDR_SNAPSHOT_VALID  = 8'h0F;
    localparam logic [7:0] ADDR_SAMPLE_COUNT    = 8'h10;
    localparam logic [7:0] ADDR_SYMBOL_RESIDUAL = 8'h11;
    localparam logic [7:0] ADDR_SYMBOL_COUNT    = 8'h12;
    localparam logic [3:0] PAGE_GAIN            = 4'h2;
    localparam logic [3:0] PAGE_INV_GAIN        = 4'h3;

    logic write_ctrl;
    logic write_threshold;
    logic write_status;
    logic write_restore_max;

    assign write_ctrl        = reg_write & (reg_addr == ADDR_CTRL);
    assign delay_write       = reg_write & (reg_addr == ADDR_DELAY);
    assign write_threshold   = reg_write & (reg_addr == ADDR_THRESHOLD);
    assign write_status      = reg_write & (reg_addr == ADDR_STATUS);
    assign write_restore_max = reg_write & (reg_addr == ADDR_RESTORE_MAX);

    // -------------------------------------------------------------------------
    //  Control and configuration
    // -------------------------------------------------------------------------

    logic enable_seen;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            enable         <= 1'b0;
            adapt_enable   <= 1'b1;
            restore_enable <= 1'b1;
            enable_seen    <= 1'b0;
        end else begin
            enable_seen <= enable;
            if (write_ctrl) begin
                enable         <= reg_wdata[0];
                adapt_enable   <= reg_wdata[1];
                restore_enable <= reg_wdata[2];
            end
        end
    end

    assign clear = enable & ~enable_seen;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            delay     <= 8'd0;
            threshold <= 16'h7FFF;
        end else begin
            if (delay_write) begin
                delay <= reg_wdata[7:0];
            end
            if (write_threshold) begin
                threshold <= reg_wdata;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            shifts <= {5'd12, 5'd10, 5'd9, 5'd8};
        end else begin
            for (int stage = 0; stage < 4; stage++) begin
                if (reg_write && reg_addr == ADDR_SHIFT_0 + 8'(stage)) begin
                    shifts[5*stage +: 5] <= reg_wdata[4:0];
                end
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            lengths <= {16'd512, 16'd256, 16'd128};
        end else begin
            for (int stage = 0; stage < 3; stage++) begin
                if (reg_write && reg_addr == ADDR_LENGTH_0 + 8'(stage)) begin
                    lengths[16*stage +: 16] <= reg_wdata;
                end
            end
        end
    end

    // -------------------------------------------------------------------------
    //  Gain tables
    // -------------------------------------------------------------------------

    for (genvar g = 0; g < 16; g++) begin : g_gain
        logic gain_enable;
        logic inverse_enable;
        logic gain_clk;
        logic inverse_clk;

        assign gain_enable    = ~reset_n | (reg_write & (reg_addr == {PAGE_GAIN, 4'(g)}));
        assign inverse_enable = ~reset_n | (reg_write & (reg_addr == {PAGE_INV_GAIN, 4'(g)}));

        agave_clock_gate u_gain_gate (
            .clk       (clk),
            .enable    (gain_enable),
            .scan_en   (scan_en),
            .gated_clk (gain_clk)
        );

        agave_clock_gate u_inverse_gate (
            .clk       (clk),
            .enable    (inverse_enable),
            .scan_en   (scan_en),
            .gated_clk (inverse_clk)
        );

        logic [15:0] gain_value;
        logic [15:0] inverse_value;

        always_ff @(posedge gain_clk) begin
            if (!reset_n) begin
                gain_value <= 16'd4096;
            end else begin
                gain_value <= reg_wdata;
            end
        end

        always_ff @(posedge inverse_clk) begin
            if (!reset_n) begin
                inverse_value <= 16'd4096;
            end else begin
                inverse_value <= reg_wdata;
            end
        end

        assign gain_table[16*g +: 16]     = gain_value;
        assign inv_gain_table[16*g +: 16] = inverse_value;
    end

    // -------------------------------------------------------------------------
    //  Status
    // -------------------------------------------------------------------------

    // PAIRING_FAULT ignores write-one-to-clear, because adaptation may only
    // resume after ENABLE has cleared the lane and both streams restart.
    logic rx_overflow_status;
    logic ref_fault_status;
    logic rx_reset_status;
    logic far_reset_seen;
    logic rx_reset_event;
    logic fault_event;

    // Only a rising edge of the rx side's reset counts. The FIFO's view of the
    // far side starts as in reset after a core reset, which is no rx reset.
    assign rx_reset_event = rx_far_reset & ~far_reset_seen;
    assign fault_event    = rx_overflow | ref_fault | rx_reset_event;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            rx_overflow_status <= 1'b0;
            ref_fault_status   <= 1'b0;
            rx_reset_status    <= 1'b0;
            pairing_fault      <= 1'b0;
            far_reset_seen     <= 1'b1;
            flush_request      <= 1'b0;
        end else begin
            far_reset_seen <= rx_far_reset;
            flush_request  <= fault_event | clear;
            if (rx_overflow) begin
                rx_overflow_status <= 1'b1;
            end else if (write_status && reg_wdata[0]) begin
                rx_overflow_status <= 1'b0;
            end
            if (ref_fault) begin
                ref_fault_status <= 1'b1;
            end else if (write_status && reg_wdata[1]) begin
                ref_fault_status <= 1'b0;
            end
            if (rx_reset_event) begin
                rx_reset_status <= 1'b1;
            end else if (write_status && reg_wdata[2]) begin
                rx_reset_status <= 1'b0;
            end
            if (fault_event) begin
                pairing_fault <= 1'b1;
            end else if (clear) begin
                pairing_fault <= 1'b0;
            end
        end
    end

    // -------------------------------------------------------------------------
    //  rx FIFO entry timestamps
    // -------------------------------------------------------------------------

    // The read index follows the FIFO read pointer: a pop advances it, a
    // flush moves it to the synchronized write count and a write-side reset
    // clears both. An entry is stamped in the cycle its write count shows.
    logic [11:0] stamp [16];
    logic [4:0]  read_index;
    logic [4:0]  stamped_count;
    logic        stamp_now;

    assign stamp_now = ~rx_far_reset & (stamped_count != rx_write_count);

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            now <= '0;
        end else begin
            now <= now + 12'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (!reset_n || rx_far_reset) begin
            read_index    <= '0;
            stamped_count <= rx_write_count;
        end else begin
            if (rx_flush) begin
                read_index <= rx_write_count;
            end else if (rx_pop) begin
                read_index <= read_index + 5'd1;
            end
            if (stamp_now) begin
                stamped_count <= stamped_count + 5'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (stamp_now) begin
            stamp[stamped_count[3:0]] <= now;
        end
    end

    assign rx_timestamp = (stamp_now && stamped_count[3:0] == read_index[3:0]) ? now : stamp[read_index[3:0]];

    // -------------------------------------------------------------------------
    //  Restore figures
    // -------------------------------------------------------------------------

    logic [11:0] restore_last;
    logic [11:0] restore_max;

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            restore_last <= '0;
            restore_max  <= '0;
        end else begin
            if (restore_figure_valid) begin
                restore_last <= restore_figure;
            end
            if (restore_figure_valid && (write_restore_max || restore_figure > restore_max)) begin
                restore_max <= restore_figure;
            end else if (write_restore_max) begin
                restore_max <= '0;
            end
        end
    end

    // -------------------------------------------------------------------------
    //  Read data
    // -------------------------------------------------------------------------

    logic [15:0] read_value;

    always_comb begin
        read_value = '0;
        case (reg_addr)
            ADDR_CTRL:            read_value = {13'd0, restore_enable, adapt_enable, enable};
            ADDR_DELAY:           read_value = {8'd0, delay};
            ADDR_THRESHOLD:       read_value = threshold;
            ADDR_STATUS:          read_value = {12'd0, pairing_fault, rx_reset_status, ref_fault_status, rx_overflow_status};
            ADDR_SHIFT_0:         read_value = {11'd0, shifts[4:0]};
            ADDR_SHIFT_1:         read_value = {11'd0, shifts[9:5]};
            ADDR_SHIFT_2:         read_value = {11'd0, shifts[14:10]};
            ADDR_SHIFT_3:         read_value = {11'd0, shifts[19:15]};
            ADDR_LENGTH_0:        read_value = lengths[15:0];
            ADDR_LENGTH_1:        read_value = lengths[31:16];
            ADDR_LENGTH_2:        read_value = lengths[47:32];
            ADDR_RESTORE_LAST:    read_value = {4'd0, restore_last};
            ADDR_RESTORE_MAX:     read_value = {4'd0, restore_max};
            ADDR_RECONVERGE_LAST: read_value = reconverge_last;
            ADDR_RESIDUAL:        read_value = residual;
            ADDR_SNAPSHOT_VALID:  read_value = snapshot_valid;
            ADDR_SAMPLE_COUNT:    read_value = sample_count;
            ADDR_SYMBOL_RESIDUAL: read_value = symbol_residual;
            ADDR_SYMBOL_COUNT:    read_value = symbol_count;
            default: begin
                if (reg_addr[7:4] == PAGE_GAIN) begin
                    read_value = gain_table[16*reg_addr[3:0] +: 16];
                end else if (reg_addr[7:4] == PAGE_INV_GAIN) begin
                    read_value = inv_gain_table[16*reg_addr[3:0] +: 16];
                end
            end
        endcase
    end

    always_ff @(posedge clk) begin
        if (!reset_n) begin
            reg_rdata <= '0;
        end else if (reg_read) begin
            reg_rdata <= read_value;
        end
    end

endmodule
