// behavioural models of the kit cells that the rtl instantiates, for the verilator build of the
// credit probe; the kit's own models use primitives that verilator does not read

module DFFASRHQNx1_ASAP7_75t_R (output reg QN, input D, input RESETN, input SETN, input CLK);
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!RESETN)
      QN <= 1'b1;
    else if (!SETN)
      QN <= 1'b0;
    else
      QN <= ~D;
endmodule

module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg enable_latched;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule

module AO22x2_ASAP7_75t_R (output Y, input A1, input A2, input B1, input B2);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule

module INVx1_ASAP7_75t_R (output Y, input A);
  assign Y = ~A;
endmodule

module TIEHIx1_ASAP7_75t_R (output H);
  assign H = 1'b1;
endmodule

module TIELOx1_ASAP7_75t_R (output L);
  assign L = 1'b0;
endmodule

module DFFHQNx1_ASAP7_75t_R (output reg QN, input D, input CLK);
  always @(posedge CLK)
    QN <= ~D;
endmodule

module NAND2x1_ASAP7_75t_R (output Y, input A, input B);
  assign Y = ~(A & B);
endmodule

module NOR2x1_ASAP7_75t_R (output Y, input A, input B);
  assign Y = ~(A | B);
endmodule

module BUFx2_ASAP7_75t_R (output Y, input A);
  assign Y = A;
endmodule

module AOI21x1_ASAP7_75t_R (output Y, input A1, input A2, input B);
  assign Y = ~((A1 & A2) | B);
endmodule

module OAI21x1_ASAP7_75t_R (output Y, input A1, input A2, input B);
  assign Y = ~((A1 | A2) & B);
endmodule

module AOI22x1_ASAP7_75t_R (output Y, input A1, input A2, input B1, input B2);
  assign Y = ~((A1 & A2) | (B1 & B2));
endmodule

module OAI22x1_ASAP7_75t_R (output Y, input A1, input A2, input B1, input B2);
  assign Y = ~((A1 | A2) & (B1 | B2));
endmodule

module XOR2x1_ASAP7_75t_R (output Y, input A, input B);
  assign Y = A ^ B;
endmodule
