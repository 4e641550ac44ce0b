// SDF twiddle multiplier

module fft_twiddle #(
  parameter int       SIZE   = 128,
  parameter bit [6:0] START  = 7'd0,
  parameter bit       IN_REG = 1'b0   // one more register in front of the multipliers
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

  import prach_tables_pkg::*;

  localparam int BITS = $clog2(SIZE);

  logic signed [17:0] x_re, x_im, w_re, w_im;
  logic signed [35:0] prod_rr, prod_ii, prod_ri, prod_ir;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [36:0] acc_re, acc_im;
  /* verilator lint_on UNUSEDSIGNAL */

  // Look up W_N^(n3 (h + 2g)) for one position of the sub-transform
  function automatic logic [33:0] twiddle(input int pos);
    int quarter, exponent;
    logic signed [16:0] wr, wi;
    quarter  = pos >> (BITS - 2);
    exponent = (pos & ((SIZE / 4) - 1)) * (((quarter & 1) << 1) | (quarter >> 1));
    if (SIZE == 128) begin
      wr = tw128_re(exponent);
      wi = tw128_im(exponent);
    end else begin
      wr = tw32_re(exponent);
      wi = tw32_im(exponent);
    end
    return {wr, wi};
  endfunction

  // Fill the coefficient table in phase order, read ahead by the cycles that the table
  // takes to reach the multipliers, less the data's own input register where there is one.
  localparam int AHEAD = ((SIZE >= 128) ? 2 : 1) - (IN_REG ? 1 : 0);

  logic [33:0] table_rom [SIZE];
  initial begin
    for (int p = 0; p < SIZE; p++) table_rom[p] = twiddle((p + int'(START) + AHEAD) % SIZE);
  end

  // Take the data from the butterfly before, or from a register of its own
  // The register splits the route from the butterfly to the multipliers, which the crowded
  // image spreads across several tiles. It adds one cycle to this unit's latency.
  if (IN_REG) begin : g_in_reg
    always_ff @(posedge clk) begin
      x_re <= in_re;
      x_im <= in_im;
    end
  end else begin : g_in_wire
    assign x_re = in_re;
    assign x_im = in_im;
  end

  if (SIZE >= 128) begin : g_block
    logic [33:0] w_rom;

    // Register the coefficient twice, because a block RAM output is slow to reach a
    // multiplier
    always_ff @(posedge clk) begin
      w_rom <= table_rom[phase[BITS-1:0]];
      w_re  <= 18'($signed(w_rom[33:17]));
      w_im  <= 18'($signed(w_rom[16:0]));
    end
  end else begin : g_lut
    logic [33:0] w_rom;

    // Read the small table from LUTs straight into the multiplier register
    assign w_rom = table_rom[phase[BITS-1:0]];

    always_ff @(posedge clk) begin
      w_re <= 18'($signed(w_rom[33:17]));
      w_im <= 18'($signed(w_rom[16:0]));
    end
  end

  // Multiply
  always_ff @(posedge clk) begin
    prod_rr <= x_re * w_re;
    prod_ii <= x_im * w_im;
    prod_ri <= x_re * w_im;
    prod_ir <= x_im * w_re;
  end

  // Add the products
  always_ff @(posedge clk) begin
    acc_re <= 37'(prod_rr) - 37'(prod_ii);
    acc_im <= 37'(prod_ri) + 37'(prod_ir);
  end

  // Round half up by adding the bit below the result
  always_ff @(posedge clk) begin
    out_re <= acc_re[32:15] + 18'(acc_re[14]);
    out_im <= acc_im[32:15] + 18'(acc_im[14]);
  end

endmodule
