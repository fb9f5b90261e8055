// Zero-delay models of the kit cells that the RTL instantiates, for make eco-bench-locked.
`timescale 1ns/1ps

module AO22x1_ASAP7_75t_R (output wire Y, input wire A1, input wire A2, input wire B1, input wire B2);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule

module AO22x2_ASAP7_75t_R (output wire Y, input wire A1, input wire A2, input wire B1, input wire B2);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule

module DFFHQNx1_ASAP7_75t_R (output wire QN, input wire CLK, input wire D);
  logic state;
  always @(posedge CLK) state <= D;
  assign QN = ~state;
endmodule

module DFFLQNx1_ASAP7_75t_R (output wire QN, input wire CLK, input wire D);
  logic state;
  always @(negedge CLK) state <= D;
  assign QN = ~state;
endmodule

// The enable latch is open while CLK is low
module ICGx1_ASAP7_75t_R (output wire GCLK, input wire CLK, input wire ENA, input wire SE);
  logic enable;
  always_latch if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule

module INVx1_ASAP7_75t_R (output wire Y, input wire A);
  assign Y = ~A;
endmodule

module INVx2_ASAP7_75t_R (output wire Y, input wire A);
  assign Y = ~A;
endmodule

module OR2x2_ASAP7_75t_R (output wire Y, input wire A, input wire B);
  assign Y = A | B;
endmodule

module OR3x1_ASAP7_75t_R (output wire Y, input wire A, input wire B, input wire C);
  assign Y = A | B | C;
endmodule
