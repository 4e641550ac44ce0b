// Correlation lane

module corr_lane (
  input  logic clk,
  input  logic rst,

  output logic blk_tick,

  input  logic job_start,
  input  logic job_buf,
  input  logic job_set,
  input  logic job_root,
  input  logic job_final,
  input  logic [1:0] job_occ,
  input  logic [2:0] job_ant,
  input  logic [6:0] job_u,

  output logic rd_req,
  output logic rd_buf,
  output logic rd_set,
  output logic [1:0] rd_occ,
  output logic [2:0] rd_ant,
  output logic [6:0] rd_bin,

  input  logic rd_valid,
  input  logic signed [23:0] rd_re,
  input  logic signed [23:0] rd_im,
  input  logic rd_ded,

  output logic pf_valid,
  output logic pf_first,
  output logic pf_last,
  output logic pf_buf,
  output logic [1:0] pf_occ,
  output logic [2:0] pf_ant,
  output logic pf_set,
  output logic pf_root,
  output logic [6:0] pf_lag,
  output logic [35:0] pf_pow,
  output logic pf_ded,
  output logic pf_final,

  output logic align_error
);

  import prach_tables_pkg::zc_cos;
  import prach_tables_pkg::zc_sin;

  localparam int TAG_W = 11;

  // Build root phase tables
  // Tables are flat vectors because Icarus takes no packed array parameters.
  function automatic logic [895:0] mod_table(input int factor);
    logic [895:0] table_bits;
    for (int u = 0; u < 128; u++) table_bits[u*7 +: 7] = 7'((u * factor) % 113);
    return table_bits;
  endfunction

  localparam logic [895:0] START_PHASE = mod_table(14);
  localparam logic [895:0] START_STEP  = mod_table(57);
  localparam logic [895:0] ROOT_MOD    = mod_table(1);

  function automatic logic [6:0] add_mod(input logic [6:0] a, input logic [6:0] b);
    logic [7:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return (sum >= 8'd113) ? 7'(sum - 8'd113) : sum[6:0];
  endfunction

  // Hold the job
  logic       job_buf_q, job_set_q, job_root_q, job_final_q;
  logic [1:0] job_occ_q;
  logic [2:0] job_ant_q;
  logic [6:0] job_u_q;
  logic [1:0] issue_seq;

  always_ff @(posedge clk) begin
    if (rst) begin
      job_buf_q   <= 1'b0;
      job_set_q   <= 1'b0;
      job_root_q  <= 1'b0;
      job_final_q <= 1'b0;
      job_occ_q   <= '0;
      job_ant_q   <= '0;
      job_u_q     <= '0;
      issue_seq   <= '0;
    end else if (job_start) begin
      job_buf_q   <= job_buf;
      job_set_q   <= job_set;
      job_root_q  <= job_root;
      job_final_q <= job_final;
      job_occ_q   <= job_occ;
      job_ant_q   <= job_ant;
      job_u_q     <= job_u;
      issue_seq   <= issue_seq + 2'd1;
    end
  end

  // Issue 128 reads
  always_ff @(posedge clk) begin
    if (rst) begin
      rd_req <= 1'b0;
      rd_bin <= '0;
    end else if (job_start) begin
      rd_req <= 1'b1;
      rd_bin <= '0;
    end else if (rd_req) begin
      rd_req <= (rd_bin != 7'd127);
      rd_bin <= rd_bin + 7'd1;
    end
  end

  assign rd_buf = job_buf_q;
  assign rd_set = job_set_q;
  assign rd_occ = job_occ_q;
  assign rd_ant = job_ant_q;

  // Count returned bins
  logic [6:0] ret_bin;
  logic [1:0] ret_seq;

  always_ff @(posedge clk) begin
    if (rst) begin
      ret_bin <= '0;
      ret_seq <= '0;
    end else if (rd_valid) begin
      ret_bin <= ret_bin + 7'd1;
      if (ret_bin == 7'd127) ret_seq <= ret_seq + 2'd1;
    end
  end

  // Step root phase per returned bin
  // Bins 0 to 56 hold elements 56 to 112 and bins 72 to 127 hold elements 0 to 55, so the
  // recursion restarts at bin 72. The root is taken from the job registers only between
  // blocks, because the next job is issued before the current block has fully returned.
  logic [6:0] phase, step, root_mod;
  logic       guard;

  assign guard = (ret_bin >= 7'd57) && (ret_bin <= 7'd71);

  always_ff @(posedge clk) begin
    if ((!rd_valid && ret_bin == 7'd0) || (rd_valid && ret_bin == 7'd127)) begin
      phase    <= START_PHASE[job_u_q*7 +: 7];
      step     <= START_STEP[job_u_q*7 +: 7];
      root_mod <= ROOT_MOD[job_u_q*7 +: 7];
    end else if (rd_valid && ret_bin == 7'd71) begin
      phase <= 7'd0;
      step  <= root_mod;
    end else if (rd_valid) begin
      phase <= add_mod(phase, step);
      step  <= add_mod(step, root_mod);
    end
  end

  // Look up root spectrum
  // The table read lands in block RAM, so its output is registered once more before the
  // multipliers, and the accumulator path gets the same extra stage.
  logic signed [16:0] table_re, table_im, root_re, root_im;
  logic               guard_1;

  always_ff @(posedge clk) begin
    table_re <= zc_cos(int'(phase));
    table_im <= zc_sin(int'(phase));
    guard_1  <= guard;
    root_re  <= guard_1 ? 17'sd0 : table_re;
    root_im  <= guard_1 ? 17'sd0 : table_im;
  end

  // Saturate accumulator to 18 bits
  function automatic logic signed [17:0] sat18(input logic signed [23:0] x);
    if (x > 24'sd131071) return 18'sd131071;
    if (x < -24'sd131072) return -18'sd131072;
    return 18'(x);
  endfunction

  logic signed [17:0] sat_re, sat_im, acc_re, acc_im;

  always_ff @(posedge clk) begin
    sat_re <= sat18(rd_re);
    sat_im <= sat18(rd_im);
    acc_re <= sat_re;
    acc_im <= sat_im;
  end

  // Multiply by conjugate root
  // The multipliers take whatever sites are left in the columns, often far from the root
  // generator and the adders. Each product is formed in a block of its own with its operand and
  // product registers inside the block (dsp_mult), so that the operands and the product each
  // have a whole cycle to cross the die, and each product gets one more register in the fabric.
  // The operands pass the block's input registers and the product its output register, the two
  // register stages that fabric copies beside the multiplier gave before, so LEAD in
  // corr_engine is unchanged.
  logic signed [34:0] mult_rr, mult_ii, mult_ir, mult_ri;
  logic signed [34:0] prod_rr, prod_ii, prod_ir, prod_ri;

  dsp_mult #(.P_WIDTH(35)) multiply_rr (.clk, .a(acc_re), .b(18'(root_re)), .p(mult_rr));
  dsp_mult #(.P_WIDTH(35)) multiply_ii (.clk, .a(acc_im), .b(18'(root_im)), .p(mult_ii));
  dsp_mult #(.P_WIDTH(35)) multiply_ir (.clk, .a(acc_im), .b(18'(root_re)), .p(mult_ir));
  dsp_mult #(.P_WIDTH(35)) multiply_ri (.clk, .a(acc_re), .b(18'(root_im)), .p(mult_ri));

  always_ff @(posedge clk) begin
    prod_rr <= mult_rr;
    prod_ii <= mult_ii;
    prod_ir <= mult_ir;
    prod_ri <= mult_ri;
  end

  // Sum cross products
  logic signed [35:0] sum_re, sum_im;

  always_ff @(posedge clk) begin
    sum_re <= 36'(prod_rr) + 36'(prod_ii);
    sum_im <= 36'(prod_ir) - 36'(prod_ri);
  end

  // Round by 14 bits
  logic signed [21:0] round_re, round_im;

  always_ff @(posedge clk) begin
    round_re <= 22'((sum_re + 36'sd8192) >>> 14);
    round_im <= 22'((sum_im + 36'sd8192) >>> 14);
  end

  // Saturate and conjugate
  // The imaginary part is negated and clamped to +-32767, because -(-32768) does not fit the
  // FFT input.
  logic signed [15:0] fft_re, fft_im;

  always_ff @(posedge clk) begin
    if (round_re > 22'sd32767) fft_re <= 16'sd32767;
    else if (round_re < -22'sd32768) fft_re <= -16'sd32768;
    else fft_re <= 16'(round_re);

    if (round_im >= 22'sd32767) fft_im <= -16'sd32767;
    else if (round_im <= -22'sd32767) fft_im <= 16'sd32767;
    else fft_im <= 16'(-round_im);
  end

  // Delay valid through the eight stages
  logic [7:0] valid_line;
  logic       fft_valid;

  always_ff @(posedge clk) begin
    if (rst) valid_line <= '0;
    else     valid_line <= {valid_line[6:0], rd_valid};
  end

  assign fft_valid = valid_line[7];

  // Collect double errors per block
  logic       ded_block;
  logic [3:0] ded_ring;

  always_ff @(posedge clk) begin
    if (rst) begin
      ded_block <= 1'b0;
      ded_ring  <= '0;
    end else if (rd_valid) begin
      if (ret_bin == 7'd127) begin
        ded_ring[ret_seq] <= ded_block | rd_ded;
        ded_block <= 1'b0;
      end else begin
        ded_block <= ded_block | rd_ded;
      end
    end
  end

  // Run inverse transform
  logic [6:0]         fft_count;
  logic [TAG_W-1:0]   in_tag, out_tag;
  logic               out_valid, out_first, out_last;
  logic [6:0]         out_bin;
  logic signed [17:0] out_re, out_im;

  always_ff @(posedge clk) begin
    if (rst) fft_count <= '0;
    else if (fft_valid) fft_count <= fft_count + 7'd1;
  end

  assign in_tag = {job_final_q, job_buf_q, job_set_q, job_root_q, job_occ_q, job_ant_q,
                   issue_seq - 2'd1};

  fft128_sdf #(.TAG_W(TAG_W)) ifft (
    .clk       (clk),
    .rst       (rst),
    .blk_tick  (blk_tick),
    .in_valid  (fft_valid),
    .in_re     (fft_re),
    .in_im     (fft_im),
    .in_tag    (in_tag),
    .out_valid (out_valid),
    .out_first (out_first),
    .out_last  (out_last),
    .out_bin   (out_bin),
    .out_re    (out_re),
    .out_im    (out_im),
    .out_tag   (out_tag)
  );

  // Flag misaligned block start
  always_ff @(posedge clk) begin
    if (rst) align_error <= 1'b0;
    else if (fft_valid && fft_count == 7'd0 && !blk_tick) align_error <= 1'b1;
  end

  // Square output
  logic signed [17:0] sq_re_in, sq_im_in;
  logic signed [35:0] sq_re, sq_im;
  logic [TAG_W-1:0]   tag_1, tag_2;
  logic [6:0]         lag_1, lag_2;
  logic               out_valid_1, out_valid_2, first_1, first_2, last_1, last_2;

  always_ff @(posedge clk) begin
    sq_re_in <= out_re;
    sq_im_in <= out_im;
    tag_1    <= out_tag;
    lag_1    <= out_bin;
    sq_re    <= sq_re_in * sq_re_in;
    sq_im    <= sq_im_in * sq_im_in;
    tag_2    <= tag_1;
    lag_2    <= lag_1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_1 <= 1'b0;
      out_valid_2 <= 1'b0;
      first_1     <= 1'b0;
      first_2     <= 1'b0;
      last_1      <= 1'b0;
      last_2      <= 1'b0;
    end else begin
      out_valid_1 <= out_valid;
      out_valid_2 <= out_valid_1;
      first_1     <= out_valid && out_first;
      first_2     <= first_1;
      last_1      <= out_valid && out_last;
      last_2      <= last_1;
    end
  end

  // Add power and emit profile
  always_ff @(posedge clk) begin
    if (rst) begin
      pf_valid <= 1'b0;
      pf_first <= 1'b0;
      pf_last  <= 1'b0;
      pf_lag   <= '0;
      pf_ded   <= 1'b0;
      {pf_final, pf_buf, pf_set, pf_root, pf_occ, pf_ant} <= '0;
    end else begin
      pf_valid <= out_valid_2;
      pf_first <= first_2;
      pf_last  <= last_2;
      pf_lag   <= lag_2;
      pf_ded   <= ded_ring[tag_2[1:0]];
      {pf_final, pf_buf, pf_set, pf_root, pf_occ, pf_ant} <= tag_2[TAG_W-1:2];
    end
  end

  always_ff @(posedge clk) begin
    pf_pow <= 36'(sq_re) + 36'(sq_im);
  end

endmodule
