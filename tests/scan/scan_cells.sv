// Kit cells that the Liberty import leaves out, and the delay cell that the stagger needs

`timescale 1ps/1ps

// Integrated clock gate: the enable latch is open while CLK is low.
`define SCAN_CLOCK_GATE(name) \
module name (output GCLK, input CLK, input ENA, input SE); \
  reg enable; \
  always @(CLK or ENA or SE) if (!CLK) enable <= ENA | SE; \
  assign GCLK = CLK & enable; \
endmodule

// Stagger delay line cell. The default is its FF delay (about 684 ps for a step of 16 cells), where
// the group edges are closest.
`ifndef SCAN_DELAY_CELL_PS
`define SCAN_DELAY_CELL_PS 43
`endif

module HB4xp67_ASAP7_75t_R (output Y, input A);
  assign #(`SCAN_DELAY_CELL_PS) Y = A;
endmodule
