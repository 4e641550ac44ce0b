// SDF twiddle multiplier

module fft_twiddle #(
  parameter int       SIZE  = 128,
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

  import prach_tables_pkg::*;

  localparam int BITS = $clog2(SIZE);

  logic signed [17:0] w_re, w_im;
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

  // Fill the coefficient table in phase order, read ahead by the cycles that the coefficient
  // spends in its own registers before it meets the data in the multiplier input registers.
  localparam int AHEAD = (SIZE >= 128) ? 2 : 1;

  logic [33:0] table_rom [SIZE];
  initial begin
    for (int p = 0; p < SIZE; p++) table_rom[p] = twiddle((p + int'(START) + AHEAD) % SIZE);
  end

  if (SIZE >= 128) begin : g_block
    logic [33:0] w_rom;

    // Register the block RAM output once more, because its clock-to-out is slow
    always_ff @(posedge clk) begin
      w_rom <= table_rom[phase[BITS-1:0]];
      w_re  <= 18'($signed(w_rom[33:17]));
      w_im  <= 18'($signed(w_rom[16:0]));
    end
  end else begin : g_lut
    logic [33:0] w_rom;

    // Read the small table from LUTs
    assign w_rom = table_rom[phase[BITS-1:0]];

    always_ff @(posedge clk) begin
      w_re <= 18'($signed(w_rom[33:17]));
      w_im <= 18'($signed(w_rom[16:0]));
    end
  end

  // Multiply in the DSP blocks, two cycles after the data
  // The data goes straight into the block's input register, which takes the place of a fabric
  // register and so keeps the long route from the butterfly inside one whole cycle.
  dsp_mult multiply_rr (.clk, .a(in_re), .b(w_re), .p(prod_rr));
  dsp_mult multiply_ii (.clk, .a(in_im), .b(w_im), .p(prod_ii));
  dsp_mult multiply_ri (.clk, .a(in_re), .b(w_im), .p(prod_ri));
  dsp_mult multiply_ir (.clk, .a(in_im), .b(w_re), .p(prod_ir));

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
