// DCSC simulation model
// Covers DCSMODE POS with MODESEL low, as the HyperRAM read capture uses it: SEL0 selects CLK0
// and SEL1 selects CLK1, each input is switched in and out on its own rising edge, and the
// output stays high while neither is switched in. Any other setting stops the simulation.
`timescale 1ps / 1fs
/* verilator lint_off PROCASSINIT */

module DCSC #(
  parameter DCSMODE = "POS"
) (
  input  CLK0,
  input  CLK1,
  input  SEL0,
  input  SEL1,
  input  MODESEL,
  output DCSOUT
);

  reg enable0 = 1'b0;
  reg enable1 = 1'b0;

  initial begin
    if (DCSMODE != "POS") $fatal(1, "DCSC model: DCSMODE %s is not modelled", DCSMODE);
    #1;
    if (MODESEL !== 1'b0) $fatal(1, "DCSC model: only MODESEL low is modelled");
  end

  always @(posedge CLK0) enable0 <= SEL0 && !enable1;
  always @(posedge CLK1) enable1 <= SEL1 && !enable0;

  assign DCSOUT = (enable0 && CLK0) || (enable1 && CLK1) || (!enable0 && !enable1);

endmodule
