// Behavioural stand-ins for the few kit cells that the RTL wrappers instantiate.
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg latch_q;
  always_latch if (!CLK) latch_q = ENA | SE;
  assign GCLK = CLK & latch_q;
endmodule
module AO22x2_ASAP7_75t_R (output Y, input A1, input A2, input B1, input B2);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule
module INVx1_ASAP7_75t_R (output Y, input A);
  assign Y = ~A;
endmodule
module OR2x2_ASAP7_75t_R (output Y, input A, input B);
  assign Y = A | B;
endmodule
module BUFx4_ASAP7_75t_R (output Y, input A);
  assign Y = A;
endmodule
