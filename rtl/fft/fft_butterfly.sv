// SDF butterfly stage

module fft_butterfly #(
  parameter int       LENGTH = 64,
  parameter bit       ROTATE_NEXT = 1'b0,
  parameter bit [6:0] START  = 7'd0
) (
  input  logic               clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [6:0]         phase,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic signed [17:0] in_re,
  input  logic signed [17:0] in_im,
  output logic signed [17:0] out_re,
  output logic signed [17:0] out_im
);

  localparam int SEL = $clog2(LENGTH);

  logic       second, turn;
  logic signed [17:0] a_re, a_im, diff_re, diff_im, x_re, x_im, y_re, y_im;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [19:0] total_re, total_im;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [35:0] line_in, line_out;

  // Tabulate the half and the rotation per phase, one cycle ahead
  function automatic logic [2*LENGTH-1:0] flag_table(input bit rotation);
    logic [2*LENGTH-1:0] flags;
    for (int p = 0; p < 2 * LENGTH; p++) begin
      int position;
      position = (p + 1 + int'(START)) % (2 * LENGTH);
      if (rotation) flags[p] = ROTATE_NEXT && position >= LENGTH / 2 && position < LENGTH;
      else          flags[p] = position >= LENGTH;
    end
    return flags;
  endfunction

  localparam logic [2*LENGTH-1:0] SECOND_NEXT = flag_table(1'b0);
  localparam logic [2*LENGTH-1:0] TURN_NEXT   = flag_table(1'b1);

  // Decode the position from the shared phase. The next stage's -j is applied to the last
  // quarter of this stage's output, because a -j inside the next stage would need a second
  // carry for its rounded sum. The flags take no reset, because in the first cycle after a
  // reset every stage still holds data from before it.
  always_ff @(posedge clk) begin
    second <= SECOND_NEXT[phase[SEL:0]];
    turn   <= TURN_NEXT[phase[SEL:0]];
  end

  // Keep the raw difference in the line, so its rounding shares the output adder. It fits
  // 18 bits because the complex magnitude stays below 2^16 through every stage.
  assign a_re    = $signed(line_out[35:18]);
  assign a_im    = $signed(line_out[17:0]);
  assign diff_re = a_re - in_re;
  assign diff_im = a_im - in_im;
  assign line_in = second ? {diff_re, diff_im} : {in_re, in_im};

  fft_delay #(.WIDTH(36), .LENGTH(LENGTH)) line (
    .clk(clk), .index(phase), .din(line_in), .dout(line_out));

  // Pick the sum or the held difference, rotated by -j where due
  assign x_re = turn ? a_im : a_re;
  assign x_im = turn ? ~a_re : a_im;
  assign y_re = second ? in_re : '0;
  assign y_im = second ? in_im : '0;

  // Round half up through the spare low bit, as (x + y + 1) >> 1
  assign total_re = {x_re[17], x_re, 1'b1} + {y_re[17], y_re, 1'b1};
  assign total_im = {x_im[17], x_im, 1'b1} + {y_im[17], y_im, 1'b1};

  always_ff @(posedge clk) begin
    out_re <= total_re[19:2];
    out_im <= total_im[19:2];
  end

endmodule
