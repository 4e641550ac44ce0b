// DCCA simulation model
`timescale 1ps / 1fs

module DCCA (
  input  CLKI,
  input  CE,
  output CLKO
);

  assign CLKO = CLKI & CE;

endmodule
