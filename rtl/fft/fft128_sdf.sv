// 128-point streaming FFT

module fft128_sdf #(
  parameter int TAG_W = 16
) (
  input  logic               clk,
  input  logic               rst,
  output logic               blk_tick,
  input  logic               in_valid,
  input  logic signed [15:0] in_re,
  input  logic signed [15:0] in_im,
  input  logic [TAG_W-1:0]   in_tag,
  output logic               out_valid,
  output logic               out_first,
  output logic               out_last,
  output logic [6:0]         out_bin,
  output logic signed [17:0] out_re,
  output logic signed [17:0] out_im,
  output logic [TAG_W-1:0]   out_tag
);

  // Stage latencies
  localparam int LAT_IN  = 1;
  localparam int LAT_TW1 = 4;
  localparam int LAT_TW2 = 4;
  localparam int W8_DELAY = 4;
  localparam int LAT_W8  = 6 + W8_DELAY;
  localparam int AT_S1   = LAT_IN;
  localparam int AT_S2   = AT_S1 + 65;
  localparam int AT_T1   = AT_S2 + 33;
  localparam int AT_S3   = AT_T1 + LAT_TW1;
  localparam int AT_S4   = AT_S3 + 17;
  localparam int AT_T2   = AT_S4 + 9;
  localparam int AT_S5   = AT_T2 + LAT_TW2;
  localparam int AT_S6   = AT_S5 + 5;
  localparam int AT_T3   = AT_S6 + 3;
  localparam int AT_S7   = AT_T3 + LAT_W8;
  localparam int AT_END  = AT_S7 + 1;
  localparam int BLOCKS  = (AT_END - 1) / 128 + 1;

  // Start the phase at the position of the first output, so the output position is the
  // phase itself. Each stage adds its own offset to the phase.
  localparam logic [6:0] PHASE0 = 7'((128 - (AT_END % 128)) % 128);

  function automatic logic [6:0] start_of(input int at);
    return 7'((256 - (at % 128) - int'(PHASE0)) % 128);
  endfunction

  logic [6:0] phase;
  logic       current_valid;
  logic signed [17:0] s0_re, s0_im, s1_re, s1_im, s2_re, s2_im, t1_re, t1_im;
  logic signed [17:0] s3_re, s3_im, s4_re, s4_im, t2_re, t2_im;
  logic signed [17:0] s5_re, s5_im, s6_re, s6_im, t3_re, t3_im, s7_re, s7_im;
  logic             block_valid [BLOCKS];
  logic [TAG_W-1:0] block_tag [BLOCKS];

  // Run the input phase
  always_ff @(posedge clk) begin
    if (rst) phase <= PHASE0;
    else     phase <= phase + 1'b1;
  end
  assign blk_tick = (phase == PHASE0);

  // Keep the block flags of the blocks in flight
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k < BLOCKS; k++) block_valid[k] <= 1'b0;
    end else if (blk_tick) begin
      block_valid[0] <= in_valid;
      for (int k = 1; k < BLOCKS; k++) block_valid[k] <= block_valid[k-1];
    end
  end

  always_ff @(posedge clk) begin
    if (blk_tick) begin
      block_tag[0] <= in_tag;
      for (int k = 1; k < BLOCKS; k++) block_tag[k] <= block_tag[k-1];
    end
  end

  // Register the input, zero outside a block
  always_ff @(posedge clk) begin
    if (in_valid) begin
      s0_re <= 18'(in_re);
      s0_im <= 18'(in_im);
    end else begin
      s0_re <= '0;
      s0_im <= '0;
    end
  end

  // First stage pair, N = 128
  fft_butterfly #(.LENGTH(64), .ROTATE_NEXT(1'b1), .START(start_of(AT_S1))) stage1 (
    .clk(clk), .phase(phase), .in_re(s0_re), .in_im(s0_im), .out_re(s1_re), .out_im(s1_im));
  fft_butterfly #(.LENGTH(32), .ROTATE_NEXT(1'b0), .START(start_of(AT_S2))) stage2 (
    .clk(clk), .phase(phase), .in_re(s1_re), .in_im(s1_im), .out_re(s2_re), .out_im(s2_im));
  fft_twiddle #(.SIZE(128), .START(start_of(AT_T1))) twiddle1 (
    .clk(clk), .phase(phase), .in_re(s2_re), .in_im(s2_im), .out_re(t1_re), .out_im(t1_im));

  // Second stage pair, N = 32
  fft_butterfly #(.LENGTH(16), .ROTATE_NEXT(1'b1), .START(start_of(AT_S3))) stage3 (
    .clk(clk), .phase(phase), .in_re(t1_re), .in_im(t1_im), .out_re(s3_re), .out_im(s3_im));
  fft_butterfly #(.LENGTH(8), .ROTATE_NEXT(1'b0), .START(start_of(AT_S4))) stage4 (
    .clk(clk), .phase(phase), .in_re(s3_re), .in_im(s3_im), .out_re(s4_re), .out_im(s4_im));
  fft_twiddle #(.SIZE(32), .START(start_of(AT_T2))) twiddle2 (
    .clk(clk), .phase(phase), .in_re(s4_re), .in_im(s4_im), .out_re(t2_re), .out_im(t2_im));

  // Third stage pair, N = 8
  fft_butterfly #(.LENGTH(4), .ROTATE_NEXT(1'b1), .START(start_of(AT_S5))) stage5 (
    .clk(clk), .phase(phase), .in_re(t2_re), .in_im(t2_im), .out_re(s5_re), .out_im(s5_im));
  fft_butterfly #(.LENGTH(2), .ROTATE_NEXT(1'b0), .START(start_of(AT_S6))) stage6 (
    .clk(clk), .phase(phase), .in_re(s5_re), .in_im(s5_im), .out_re(s6_re), .out_im(s6_im));
  fft_w8 #(.DELAY(W8_DELAY), .START(start_of(AT_T3))) twiddle3 (
    .clk(clk), .phase(phase), .in_re(s6_re), .in_im(s6_im), .out_re(t3_re), .out_im(t3_im));

  // Last radix-2 stage
  fft_butterfly #(.LENGTH(1), .ROTATE_NEXT(1'b0), .START(start_of(AT_S7))) stage7 (
    .clk(clk), .phase(phase), .in_re(t3_re), .in_im(t3_im), .out_re(s7_re), .out_im(s7_im));

  // Register the output in bit-reversed order, the phase being the output position
  always_ff @(posedge clk) begin
    if (rst) begin
      current_valid <= 1'b0;
      out_valid     <= 1'b0;
      out_first     <= 1'b0;
      out_last      <= 1'b0;
    end else begin
      if (phase == 7'd0) current_valid <= block_valid[BLOCKS-1];
      out_valid <= (phase == 7'd0) ? block_valid[BLOCKS-1] : current_valid;
      out_first <= (phase == 7'd0) && block_valid[BLOCKS-1];
      out_last  <= (phase == 7'd127) && current_valid;
    end
  end

  assign out_re = s7_re;
  assign out_im = s7_im;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 7; b++) out_bin[b] <= phase[6 - b];
    if (phase == 7'd0) out_tag <= block_tag[BLOCKS-1];
  end

endmodule
