module SDFHx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output QN;
  input D, SE, SI, CLK;
endmodule

module DFFHQNx1_ASAP7_75t_R (QN, D, CLK);
  output QN;
  input D, CLK;
endmodule

module BUFx2_ASAP7_75t_R (Y, A);
  output Y;
  input A;
endmodule

module HB1xp67_ASAP7_75t_R (Y, A);
  output Y;
  input A;
endmodule

module INVx1_ASAP7_75t_R (Y, A);
  output Y;
  input A;
endmodule

module NAND2xp5_ASAP7_75t_R (Y, A, B);
  output Y;
  input A, B;
endmodule

module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
endmodule
