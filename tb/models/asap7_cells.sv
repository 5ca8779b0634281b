// ==============================================================================
//  asap7_cells.sv    Behavioural models of the kit cells in the RTL
// ==============================================================================

`timescale 1ns/1ps

module INVx1_ASAP7_75t_R (
  output wire Y,
  input  wire A
);
  assign Y = ~A;
endmodule

module AO22x2_ASAP7_75t_L (
  output wire Y,
  input  wire A1,
  input  wire A2,
  input  wire B1,
  input  wire B2
);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule

// The enable latch is open while CLK is low, as in the cell.
module ICGx1_ASAP7_75t_R (
  output wire GCLK,
  input  wire CLK,
  input  wire ENA,
  input  wire SE
);
  logic enabled;

  always_latch if (!CLK) enabled = ENA | SE;

  assign GCLK = CLK & enabled;
endmodule
