// Kit cells that the spine RTL instantiates, for benches that do not model them otherwise.
module BUFx2_ASAP7_75t_L (output Y, input A);
  assign Y = A;
endmodule

module AO22x1_ASAP7_75t_L (output Y, input A1, input A2, input B1, input B2);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule

module OR2x2_ASAP7_75t_L (output Y, input A, input B);
  assign Y = A | B;
endmodule
