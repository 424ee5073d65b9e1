// behavioural models of the kit cells that the rtl instantiates, from their liberty functions

module INVx1_ASAP7_75t_R (input A, output Y);
  assign Y = ~A;
endmodule

module NOR2x1_ASAP7_75t_R (input A, input B, output Y);
  assign Y = ~(A | B);
endmodule

module NOR3x1_ASAP7_75t_R (input A, input B, input C, output Y);
  assign Y = ~(A | B | C);
endmodule

module AO22x1_ASAP7_75t_R (input A1, input A2, input B1, input B2, output Y);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule

module AO222x2_ASAP7_75t_R (input A1, input A2, input B1, input B2, input C1, input C2, output Y);
  assign Y = (A1 & A2) | (B1 & B2) | (C1 & C2);
endmodule

module DFFHQNx1_ASAP7_75t_R (input CLK, input D, output reg QN);
  always @(posedge CLK)
    QN <= ~D;
endmodule

// RESETN low sets QN, SETN low clears it, and SETN wins when both are low
module DFFASRHQNx1_ASAP7_75t_R (input CLK, input D, input RESETN, input SETN, output reg QN);
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!SETN)
      QN <= 1'b0;
    else if (!RESETN)
      QN <= 1'b1;
    else
      QN <= ~D;
endmodule

module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  reg open;
  always_latch
    if (!CLK)
      open = ENA | SE;
  assign GCLK = CLK & open;
endmodule

module TIEHIx1_ASAP7_75t_R (output H);
  assign H = 1'b1;
endmodule

module TIELOx1_ASAP7_75t_R (output L);
  assign L = 1'b0;
endmodule
