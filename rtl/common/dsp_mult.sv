// Signed 18 x 18 multiplier with its operand and product registers in the DSP block

module dsp_mult #(
  parameter int P_WIDTH = 36
) (
  input  logic                       clk,
  input  logic signed [17:0]         a,
  input  logic signed [17:0]         b,
  output logic signed [P_WIDTH-1:0]  p
);

  // One MULT18X18D with its input registers (A and B) and its output register, both on CLK0,
  // and no pipeline register: the product appears two cycles after the operands, as from two
  // flip-flop stages around the multiplier. Because the registers sit inside the block, the
  // operands and the product each have a whole cycle to reach or leave the block wherever the
  // placer puts it, and the product itself is timed inside the block. CE0 is held high and
  // RST0 low, like the fabric registers that the block replaces, which have no reset.
  // SOURCEB_MODE keeps its default, B_SHIFT, under which SOURCEB low selects the B input;
  // the bitstream database knows no other setting for these blocks.
  logic [17:0] a_in, b_in;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0] p_out;
  /* verilator lint_on UNUSEDSIGNAL */

  assign a_in = a;
  assign b_in = b;
  assign p    = p_out[P_WIDTH-1:0];

  /* verilator lint_off PINCONNECTEMPTY */
  MULT18X18D #(
    .REG_INPUTA_CLK("CLK0"), .REG_INPUTB_CLK("CLK0"),
    .REG_PIPELINE_CLK("NONE"), .REG_OUTPUT_CLK("CLK0"),
    .RESETMODE("SYNC")
  ) multiplier (
    .A0(a_in[0]), .A1(a_in[1]), .A2(a_in[2]), .A3(a_in[3]), .A4(a_in[4]), .A5(a_in[5]),
    .A6(a_in[6]), .A7(a_in[7]), .A8(a_in[8]), .A9(a_in[9]), .A10(a_in[10]), .A11(a_in[11]),
    .A12(a_in[12]), .A13(a_in[13]), .A14(a_in[14]), .A15(a_in[15]), .A16(a_in[16]),
    .A17(a_in[17]),
    .B0(b_in[0]), .B1(b_in[1]), .B2(b_in[2]), .B3(b_in[3]), .B4(b_in[4]), .B5(b_in[5]),
    .B6(b_in[6]), .B7(b_in[7]), .B8(b_in[8]), .B9(b_in[9]), .B10(b_in[10]), .B11(b_in[11]),
    .B12(b_in[12]), .B13(b_in[13]), .B14(b_in[14]), .B15(b_in[15]), .B16(b_in[16]),
    .B17(b_in[17]),
    .SIGNEDA(1'b1), .SIGNEDB(1'b1), .SOURCEA(1'b0), .SOURCEB(1'b0),
    .CLK0(clk), .CE0(1'b1), .RST0(1'b0),
    .P0(p_out[0]), .P1(p_out[1]), .P2(p_out[2]), .P3(p_out[3]), .P4(p_out[4]),
    .P5(p_out[5]), .P6(p_out[6]), .P7(p_out[7]), .P8(p_out[8]), .P9(p_out[9]),
    .P10(p_out[10]), .P11(p_out[11]), .P12(p_out[12]), .P13(p_out[13]), .P14(p_out[14]),
    .P15(p_out[15]), .P16(p_out[16]), .P17(p_out[17]), .P18(p_out[18]), .P19(p_out[19]),
    .P20(p_out[20]), .P21(p_out[21]), .P22(p_out[22]), .P23(p_out[23]), .P24(p_out[24]),
    .P25(p_out[25]), .P26(p_out[26]), .P27(p_out[27]), .P28(p_out[28]), .P29(p_out[29]),
    .P30(p_out[30]), .P31(p_out[31]), .P32(p_out[32]), .P33(p_out[33]), .P34(p_out[34]),
    .P35(p_out[35]),
    .SIGNEDP()
  );
  /* verilator lint_on PINCONNECTEMPTY */

endmodule
