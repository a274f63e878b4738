// Behavioural models of the kit cells that the RTL instantiates, for local simulation only

module ICGx2_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch <= ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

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

module AND2x2_ASAP7_75t_R (
  output logic Y,
  input  logic A,
  input  logic B
);

  assign Y = A & B;

endmodule

module INVx1_ASAP7_75t_R (
  output logic Y,
  input  logic A
);

  assign Y = ~A;

endmodule

module HB4xp67_ASAP7_75t_R (
  output logic Y,
  input  logic A
);

  assign Y = A;

endmodule

module DLLx1_ASAP7_75t_R (
  output logic Q,
  input  logic D,
  input  logic CLK
);

  always_latch begin
    if (!CLK) begin
      Q <= D;
    end
  end

endmodule
