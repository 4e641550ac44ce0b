// Radix-8 twiddle by constants

module fft_w8 #(
  parameter int       DELAY = 4,
  parameter bit [6:0] START = 7'd0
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

  logic [2:0] index;
  logic [1:0] exponent, late_exponent;
  logic signed [18:0] in_r, in_i, pa_re, qa_re, pa_im, qa_im;
  logic       carry_re, carry_im;
  logic signed [18:0] u_re, u_im, hold_im, operand;
  logic       odd, hold_negate, operand_negate;
  logic signed [21:0] t1;
  logic signed [24:0] t2;
  logic signed [25:0] t3, t3_delay;
  logic signed [17:0] product_re;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [19:0] sum_re, sum_im;
  logic signed [31:0] product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [17:0] pass_re, pass_im;
  logic       negate;
  logic       network_negate [1:3];
  logic signed [18:0] network_operand;
  logic [19:0] operand_line [DELAY];

  function automatic logic [1:0] exponent_at(input logic [2:0] position);
    return position[0] ? {position[1], position[2]} : 2'd0;
  endfunction

  // Find the element position from the shared phase
  assign index    = phase[2:0] + START[2:0];
  assign exponent = exponent_at(index);

  // Select the operands of u_re and u_im for W_8^e
  // e = 0: (xr, xi)  e = 1: (xr + xi, xi - xr)  e = 2: (xi, -xr)  e = 3: (xi - xr, ~(xr + xi))
  assign in_r = 19'(in_re);
  assign in_i = 19'(in_im);
  always_comb begin
    pa_re = '0; qa_re = '0; carry_re = 1'b0;
    pa_im = '0; qa_im = '0; carry_im = 1'b0;
    case (exponent)
      2'd0: begin
        pa_re = in_r;
        pa_im = in_i;
      end
      2'd1: begin
        pa_re = in_r;  qa_re = in_i;
        pa_im = in_i;  qa_im = ~in_r;  carry_im = 1'b1;
      end
      2'd2: begin
        qa_re = in_i;
        qa_im = ~in_r; carry_im = 1'b1;
      end
      default: begin
        pa_re = ~in_r; qa_re = in_i;  carry_re = 1'b1;
        pa_im = ~in_i; qa_im = ~in_r; carry_im = 1'b1;
      end
    endcase
  end

  // Add with the carry in the spare low bit
  assign sum_re = {pa_re, carry_re} + {qa_re, carry_re};
  assign sum_im = {pa_im, carry_im} + {qa_im, carry_im};

  always_ff @(posedge clk) begin
    u_re      <= sum_re[19:1];
    u_im      <= sum_im[19:1];
    odd       <= index[0];
    negate    <= (exponent == 2'd3);
  end

  // Share one multiplier: u_re of an odd element goes in first, its u_im one cycle
  // later, in the slot that the following even element leaves free
  always_ff @(posedge clk) begin
    hold_im     <= u_im;
    hold_negate <= negate;
  end
  assign operand        = odd ? u_re : hold_im;
  assign operand_negate = !odd && hold_negate;

  // Delay the operand to make up for the twiddle and output registers that the FFT leaves
  // out elsewhere. At 20 bits it is the narrowest point of the whole pipeline.
  always_ff @(posedge clk) begin
    operand_line[0] <= {operand_negate, operand};
    for (int k = 1; k < DELAY; k++) operand_line[k] <= operand_line[k-1];
  end
  assign {network_negate[1], network_operand} = operand_line[DELAY-1];

  // Multiply by 11585 = (5 * 9) * 256 + 65, half of round(32768 cos(pi/4)).
  // The rounding constant rides in the spare low bits: 8192 for a plain product, and
  // 3393 with a final +1 for the im part of W_8^3, whose operand is ~(xr + xi).
  always_ff @(posedge clk) begin
    t1 <= 22'($signed({network_operand, network_negate[1] ? 2'b01 : 2'b11}))
        + 22'(network_operand);
    t3 <= 26'($signed({network_operand, 6'b0})) + 26'(network_operand);
    network_negate[2] <= network_negate[1];
  end

  always_ff @(posedge clk) begin
    t2       <= 25'($signed({t1, network_negate[2] ? 3'b100 : 3'b101})) + 25'(t1);
    t3_delay <= t3;
    network_negate[3] <= network_negate[2];
  end

  always_ff @(posedge clk) begin
    product    <= 32'($signed({t2, network_negate[3] ? 8'd65 : 8'd0})) + 32'(t3_delay);
    product_re <= product[31:14];
  end

  // Carry the passed values along in LUT RAM
  fft_delay #(.WIDTH(36), .LENGTH(DELAY + 4)) pass (
    .clk(clk), .index(phase), .din({u_re[17:0], u_im[17:0]}), .dout({pass_re, pass_im}));

  // Pick the product or the passed value, with the flags of the element that left the
  // input register DELAY + 5 cycles back
  assign late_exponent = exponent_at(index - 3'(DELAY + 5));

  always_ff @(posedge clk) begin
    out_re <= !late_exponent[0] ? pass_re : product_re;
    out_im <= (!late_exponent[0] ? pass_im : product[31:14]) + 18'(late_exponent == 2'd3);
  end

endmodule
