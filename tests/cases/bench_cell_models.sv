// Functional models of the two kit cells that the RTL instantiates, for the
// bench builds of scripts/irq_mutants.py. Written from the cells'
// functions in the sky130_fd_sc_hd library: a 2-to-1 multiplexer, and an
// integrated clock gate whose latch is open while CLK is low and enables on
// GATE or SCE.
`timescale 1ns/1ps
module sky130_fd_sc_hd__mux2_2 (input wire A0, input wire A1, input wire S, output wire X);
  assign X = S ? A1 : A0;
endmodule

module sky130_fd_sc_hd__sdlclkp_1 (input wire CLK, input wire GATE, input wire SCE, output wire GCLK);
  logic enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
