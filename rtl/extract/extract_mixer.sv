// Occasion mixer

module extract_mixer (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    smp_stb,
  input  logic [13:0]             smp_n,
  input  logic signed [11:0]      ant_re,
  input  logic signed [11:0]      ant_im,
  input  logic [3:0][9:0]         occ_kf,
  output logic                    mix_valid,
  output logic [3:0][13:0]        mix_sum
);

  import prach_tables_pkg::*;

  // Strobe history, bit k set in the k-th cycle after the strobe
  logic [8:1] step;

  always_ff @(posedge clk) begin
    if (rst) step <= '0;
    else     step <= {step[7:1], smp_stb};
  end

  assign mix_valid = step[8];

  // Advance the phase of each occasion. The slot's first sample has phase zero whatever kf
  // is, because the active copy of a new slot is loaded only on the edge of that first
  // strobe.
  logic [3:0][9:0] phase;
  logic signed [11:0] x_re, x_im;

  always_ff @(posedge clk) begin
    if (rst || (smp_stb && smp_n == 14'd0)) phase <= '0;
    else if (smp_stb) begin
      for (int o = 0; o < 4; o++) phase[o] <= phase[o] + occ_kf[o];
    end
  end

  always_ff @(posedge clk) begin
    if (smp_stb) begin
      x_re <= ant_re;
      x_im <= ant_im;
    end
  end

  // Look up cos and sin, occasions 0 and 1 first, then 2 and 3
  logic signed [13:0] cos_rom [1024];
  logic signed [13:0] sin_rom [1024];
  logic [9:0] addr_a, addr_b;
  logic signed [13:0] cos_read_a, cos_read_b, sin_read_a, sin_read_b;
  logic signed [13:0] cos_a, cos_b, sin_a, sin_b;

  initial begin
    for (int p = 0; p < 1024; p++) begin
      cos_rom[p] = nco_cos(p);
      sin_rom[p] = nco_sin(p);
    end
  end

  assign addr_a = step[1] ? phase[0] : phase[2];
  assign addr_b = step[1] ? phase[1] : phase[3];

  always_ff @(posedge clk) begin
    cos_read_a <= cos_rom[addr_a];
    cos_read_b <= cos_rom[addr_b];
    sin_read_a <= sin_rom[addr_a];
    sin_read_b <= sin_rom[addr_b];
  end

  // Register the table outputs, because the block RAM clock-to-out leaves too little of the
  // cycle for the coefficient subtractor behind it
  always_ff @(posedge clk) begin
    cos_a <= cos_read_a;
    cos_b <= cos_read_b;
    sin_a <= sin_read_a;
    sin_b <= sin_read_b;
  end

  // Queue the coefficients c - s, s and c of each occasion for its multiplier. With
  // k1 = x_re (c - s), k2 = s (x_re + x_im) and k3 = c (x_im - x_re), the real part is k1 + k2
  // and the imaginary part k1 + k3, so one coefficient adder and one output adder are enough.
  logic signed [14:0] coef [4][3];

  always_ff @(posedge clk) begin
    for (int o = 0; o < 4; o++) begin
      logic signed [13:0] c, s;
      c = o[0] ? cos_b : cos_a;
      s = o[0] ? sin_b : sin_a;
      if ((o < 2 && step[3]) || (o >= 2 && step[4])) begin
        coef[o][0] <= 15'(c) - 15'(s);
        coef[o][1] <= 15'(s);
        coef[o][2] <= 15'(c);
      end else begin
        coef[o][0] <= coef[o][1];
        coef[o][1] <= coef[o][2];
      end
    end
  end

  // Queue the operands x_re, x_re + x_im and x_im - x_re behind an empty head. Occasions 2
  // and 3 take the head one cycle later.
  logic signed [12:0] data [4];
  logic signed [12:0] data_late;

  always_ff @(posedge clk) begin
    data[0] <= data[1];
    if (step[2]) begin
      data[1] <= 13'(x_re);
      data[2] <= 13'(x_re) + 13'(x_im);
      data[3] <= 13'(x_im) - 13'(x_re);
    end else begin
      data[1] <= data[2];
      data[2] <= data[3];
    end
    data_late <= data[0];
  end

  // Multiply in the DSP blocks, one product per cycle per occasion, two cycles after the
  // operands. The mixed sums stay below 2^25, so every product and sum is kept modulo 2^26.
  logic [25:0] product [4];

  for (genvar o = 0; o < 4; o++) begin : g_multiply
    logic signed [12:0] operand;

    assign operand = (o < 2) ? data[0] : data_late;

    dsp_mult #(.P_WIDTH(26)) multiply (
      .clk, .a(18'(coef[o][0])), .b(18'(operand)), .p(product[o]));
  end

  // Combine k1 + k2, then k1 + k3
  logic [25:0] first [4];
  logic [25:0] sum [4];

  always_ff @(posedge clk) begin
    for (int o = 0; o < 4; o++) begin
      if ((o < 2 && step[6]) || (o >= 2 && step[7])) first[o] <= product[o];
      sum[o] <= first[o] + product[o];
    end
  end

  // Pass the sum from bit 12 up. Bits 25:13 plus bit 12 give the product rounded by 2^13,
  // and the integrator adds bit 12 as its carry in.
  for (genvar o = 0; o < 4; o++) begin : g_out
    assign mix_sum[o] = sum[o][25:12];
  end

endmodule
