// MULT18X18D simulation model
// Covers the modes that the receiver uses: one 18 x 18 product, each of the input, pipeline
// and output registers either absent ("NONE") or clocked by CLK0 with CE0 and a synchronous
// RST0, both operands from the A and B inputs (SOURCEB_MODE at its default B_SHIFT, SOURCEA
// and SOURCEB low), and SIGNEDA and SIGNEDB selecting signed operands. Any other setting
// stops the simulation, so that a mode the model does not cover is never simulated silently.
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */

module MULT18X18D #(
  parameter REG_INPUTA_CLK   = "NONE",
  parameter REG_INPUTA_CE    = "CE0",
  parameter REG_INPUTA_RST   = "RST0",
  parameter REG_INPUTB_CLK   = "NONE",
  parameter REG_INPUTB_CE    = "CE0",
  parameter REG_INPUTB_RST   = "RST0",
  parameter REG_INPUTC_CLK   = "NONE",
  parameter REG_INPUTC_CE    = "CE0",
  parameter REG_INPUTC_RST   = "RST0",
  parameter REG_PIPELINE_CLK = "NONE",
  parameter REG_PIPELINE_CE  = "CE0",
  parameter REG_PIPELINE_RST = "RST0",
  parameter REG_OUTPUT_CLK   = "NONE",
  parameter REG_OUTPUT_CE    = "CE0",
  parameter REG_OUTPUT_RST   = "RST0",
  parameter CLK0_DIV         = "ENABLED",
  parameter CLK1_DIV         = "ENABLED",
  parameter CLK2_DIV         = "ENABLED",
  parameter CLK3_DIV         = "ENABLED",
  parameter HIGHSPEED_CLK    = "NONE",
  parameter GSR              = "ENABLED",
  parameter CAS_MATCH_REG    = "FALSE",
  parameter SOURCEB_MODE     = "B_SHIFT",
  parameter MULT_BYPASS      = "DISABLED",
  parameter RESETMODE        = "SYNC"
) (
  input  A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0,
  input  B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0,
`ifdef NETLIST_CELLS
  // Synthesis connects the C inputs of the multipliers that it infers
  input  C17, C16, C15, C14, C13, C12, C11, C10, C9, C8, C7, C6, C5, C4, C3, C2, C1, C0,
`endif
  input  SIGNEDA, SIGNEDB, SOURCEA, SOURCEB,
  input  CLK0, CE0, RST0,
  output P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18, P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0,
  output SIGNEDP
);

  wire [17:0] a_in = {A17, A16, A15, A14, A13, A12, A11, A10, A9, A8, A7, A6, A5, A4, A3, A2, A1, A0};
  wire [17:0] b_in = {B17, B16, B15, B14, B13, B12, B11, B10, B9, B8, B7, B6, B5, B4, B3, B2, B1, B0};

  function automatic [35:0] product(input [17:0] x, input [17:0] y, input sx, input sy);
    reg signed [36:0] xs, ys;
    begin
      xs = sx ? {{19{x[17]}}, x} : {19'd0, x};
      ys = sy ? {{19{y[17]}}, y} : {19'd0, y};
      product = 36'(xs * ys);
    end
  endfunction

  initial begin
    if ((REG_INPUTA_CLK != "NONE" && REG_INPUTA_CLK != "CLK0") ||
        (REG_INPUTB_CLK != "NONE" && REG_INPUTB_CLK != "CLK0") ||
        (REG_PIPELINE_CLK != "NONE" && REG_PIPELINE_CLK != "CLK0") ||
        (REG_OUTPUT_CLK != "NONE" && REG_OUTPUT_CLK != "CLK0") ||
        REG_INPUTA_CE != "CE0" || REG_INPUTB_CE != "CE0" || REG_PIPELINE_CE != "CE0" ||
        REG_OUTPUT_CE != "CE0" || REG_INPUTA_RST != "RST0" || REG_INPUTB_RST != "RST0" ||
        REG_PIPELINE_RST != "RST0" || REG_OUTPUT_RST != "RST0" || RESETMODE != "SYNC" ||
        MULT_BYPASS != "DISABLED" || SOURCEB_MODE != "B_SHIFT") begin
      $display("MULT18X18D model: a setting outside the modelled modes");
      $stop;
    end
  end

  always @(*) begin
    if (SOURCEA !== 1'b0 || SOURCEB !== 1'b0) begin
      $display("MULT18X18D model: shift inputs are not modelled");
      $stop;
    end
  end

  // The sign selects travel with the operand registers
  reg [17:0] a_q, b_q;
  reg        sa_q, sb_q;
  reg [35:0] pipe_q, out_q;

  always @(posedge CLK0) begin
    if (RST0) begin
      a_q <= 18'd0; sa_q <= 1'b0;
      b_q <= 18'd0; sb_q <= 1'b0;
    end else if (CE0) begin
      a_q <= a_in; sa_q <= SIGNEDA;
      b_q <= b_in; sb_q <= SIGNEDB;
    end
  end

  wire [17:0] a_op  = REG_INPUTA_CLK == "NONE" ? a_in : a_q;
  wire [17:0] b_op  = REG_INPUTB_CLK == "NONE" ? b_in : b_q;
  wire        sa_op = REG_INPUTA_CLK == "NONE" ? SIGNEDA : sa_q;
  wire        sb_op = REG_INPUTB_CLK == "NONE" ? SIGNEDB : sb_q;
  wire [35:0] mult  = product(a_op, b_op, sa_op, sb_op);

  always @(posedge CLK0) begin
    if (RST0)     pipe_q <= 36'd0;
    else if (CE0) pipe_q <= mult;
  end

  wire [35:0] piped = REG_PIPELINE_CLK == "NONE" ? mult : pipe_q;

  always @(posedge CLK0) begin
    if (RST0)     out_q <= 36'd0;
    else if (CE0) out_q <= piped;
  end

  wire [35:0] p_out = REG_OUTPUT_CLK == "NONE" ? piped : out_q;

  assign {P35, P34, P33, P32, P31, P30, P29, P28, P27, P26, P25, P24, P23, P22, P21, P20, P19, P18, P17, P16, P15, P14, P13, P12, P11, P10, P9, P8, P7, P6, P5, P4, P3, P2, P1, P0} = p_out;
  assign SIGNEDP = sa_op | sb_op;

endmodule
