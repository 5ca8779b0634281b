// =============================================================================
//  fakeram7_256x32.v    Simulation model of the 256x32 SRAM macro
// =============================================================================

// The PDK model ORs a write into the stored word and drives X on rd_out while
// disabled. This model stores the written word, returns it on the write
// cycle and holds rd_out while ce_in is low.

module fakeram7_256x32 (
    rd_out,
    addr_in,
    we_in,
    wd_in,
    clk,
    ce_in
);

    parameter BITS       = 32;
    parameter WORD_DEPTH = 256;
    parameter ADDR_WIDTH = 8;

    output reg [BITS-1:0]       rd_out;
    input      [ADDR_WIDTH-1:0] addr_in;
    input                       we_in;
    input      [BITS-1:0]       wd_in;
    input                       clk;
    input                       ce_in;

    reg [BITS-1:0] mem [0:WORD_DEPTH-1];

    integer row;

    always @(posedge clk) begin
        if (^ce_in === 1'bx) begin
            rd_out <= {BITS{1'bx}};
        end else if (ce_in) begin
            // Unknown control corrupts the array
            if ((^we_in === 1'bx) || (^addr_in === 1'bx)) begin
                for (row = 0; row < WORD_DEPTH; row = row + 1) begin
                    mem[row] <= {BITS{1'bx}};
                end
                rd_out <= {BITS{1'bx}};
            end else if (we_in) begin
                mem[addr_in] <= wd_in;
                rd_out <= wd_in;
            end else begin
                rd_out <= mem[addr_in];
            end
        end
    end

endmodule
