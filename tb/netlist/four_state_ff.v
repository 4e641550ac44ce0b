// Flip-flop of the four-state run
// The same behaviour as TRELLIS_FF in the installed Yosys models, without their start value
// and without generate blocks, whose elaboration in Icarus grows with the square of the
// flip-flop count.

module FOUR_STATE_FF (input CLK, LSR, CE, DI, M, output reg Q);
  parameter GSR = "ENABLED";
  parameter [127:0] CEMUX = "1";
  parameter CLKMUX = "CLK";
  parameter LSRMUX = "LSR";
  parameter SRMODE = "LSR_OVER_CE";
  parameter REGSET = "RESET";
  parameter [127:0] LSRMODE = "LSR";

  wire muxce  = CEMUX == "1" ? 1'b1 : CEMUX == "0" ? 1'b0 : CEMUX == "INV" ? ~CE : CE;
  wire muxlsr = LSRMUX == "INV" ? ~LSR : LSR;
  wire muxclk = CLKMUX == "INV" ? ~CLK : CLK;
  wire srval  = LSRMODE == "PRLD" ? M : REGSET == "SET";

  // Only the asynchronous mode acts on an edge of LSR
  wire async_lsr = SRMODE == "ASYNC" ? muxlsr : 1'b0;

  always @(posedge muxclk or posedge async_lsr)
    if (muxlsr) Q <= srval;
    else if (muxce) Q <= DI;

endmodule
