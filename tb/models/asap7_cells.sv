// Kit cells of the RTL for Verilator runs

// Flops change with nonblocking assignments, so that a flop on the same
// edge, kit cell or RTL, still takes the old value in Verilator.

module DFFHQNx1_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic CLK
);
  logic state;

  always @(posedge CLK)
    state <= D;

  assign QN = ~state;
endmodule

module DFFASRHQNx1_ASAP7_75t_R (
  output logic QN,
  input  logic D,
  input  logic RESETN,
  input  logic SETN,
  input  logic CLK
);
  logic state;

  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!RESETN)
      state <= 1'b0;
    else if (!SETN)
      state <= 1'b1;
    else
      state <= D;

  assign QN = ~state;
endmodule

module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);
  logic enabled;

  // open while the clock is low
  always_latch
    if (!CLK)
      enabled = ENA | SE;

  assign GCLK = CLK & enabled;
endmodule

module AO22x2_ASAP7_75t_R (
  output logic Y,
  input  logic A1,
  input  logic A2,
  input  logic B1,
  input  logic B2
);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule

module OR2x2_ASAP7_75t_R (
  output logic Y,
  input  logic A,
  input  logic B
);
  assign Y = A | B;
endmodule

module BUFx2_ASAP7_75t_R (
  output logic Y,
  input  logic A
);
  assign Y = A;
endmodule

module INVx1_ASAP7_75t_R (
  output logic Y,
  input  logic A
);
  assign Y = ~A;
endmodule

module INVx2_ASAP7_75t_R (
  output logic Y,
  input  logic A
);
  assign Y = ~A;
endmodule
