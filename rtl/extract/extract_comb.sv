// CIC combs of four occasions

module extract_comb (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_decimate,
  input  logic             in_even,
  input  logic [3:0][20:0] in_re,
  input  logic [3:0][20:0] in_im,
  output logic             out_valid,
  output logic             out_even,
  output logic             part_valid,
  output logic [3:0]       part_index,
  output logic [14:0]      part_value
);

  localparam int W = 21;

  // Hold the sums of a decimated sample
  logic [3:0][W-1:0] hold_im, hold_re;
  logic hold_even;

  // Clear the held sums on reset, because the flush pass writes them into the first ring
  always_ff @(posedge clk) begin
    if (rst) begin
      hold_im   <= '0;
      hold_re   <= '0;
      hold_even <= 1'b0;
    end else if (in_decimate) begin
      hold_im   <= in_im;
      hold_re   <= in_re;
      hold_even <= in_even;
    end
  end

  // Start feeding a few cycles late to keep the output timing. Decimated samples come 12 cycles
  // apart, and the multiplexer reads the last part one cycle before the next sums are loaded.
  localparam int START_DELAY = 3;

  logic [START_DELAY:1] start_pipe;

  always_ff @(posedge clk) begin
    if (rst) start_pipe <= '0;
    else     start_pipe <= START_DELAY'({start_pipe, in_decimate});
  end

  // Select the eight parts one per cycle, imaginary parts first. A reset starts one pass of
  // the cleared sums, which flushes the rings.
  // The reset loads the count one part ahead, so that the registered feed below starts the
  // flush pass in the first cycle after reset, as the feed did before it was registered.
  logic         feed_on;
  logic [2:0]   feed_part;

  always_ff @(posedge clk) begin
    if (rst) begin
      feed_on   <= 1'b1;
      feed_part <= 3'd1;
    end else if (start_pipe[START_DELAY]) begin
      feed_on   <= 1'b1;
      feed_part <= '0;
    end else if (feed_on) begin
      feed_on   <= feed_part != 3'd7;
      feed_part <= feed_part + 1'b1;
    end
  end

  // Register the selected part, because the held sums are placed far from the first ring
  logic         feed_valid, feed_even;
  logic [2:0]   feed_index;
  logic [W-1:0] feed;

  always_ff @(posedge clk) begin
    if (rst) begin
      feed_valid <= 1'b1;
      feed_index <= '0;
      feed_even  <= 1'b0;
      feed       <= '0;
    end else begin
      feed_valid <= feed_on;
      feed_index <= feed_part;
      feed_even  <= hold_even;
      feed       <= feed_part[2] ? hold_re[feed_part[1:0]] : hold_im[feed_part[1:0]];
    end
  end

  // Track the part held by each stage
  logic [4:1] stage_on;
  logic [3:0] stage_part [1:4];

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_on <= '0;
    end else begin
      stage_on <= {stage_on[3:1], feed_valid};
    end
    stage_part[1] <= {feed_even, feed_index};
    for (int k = 2; k <= 4; k++) stage_part[k] <= stage_part[k-1];
  end

  // Hold every stage at zero until the flush pass has left the last ring, so that each ring
  // is written with zeros once after a reset and the history reads as zero
  logic flush;

  always_ff @(posedge clk) begin
    if (rst)                                         flush <= 1'b1;
    else if (stage_on[4] && stage_part[4][2:0] == 3'd7) flush <= 1'b0;
  end

  // Comb each part against its value of the previous decimated sample, kept in a small RAM
  // per stage at the part index. The stage registers run freely, because a stage is only
  // read in the cycle after its valid.
  logic [W-1:0] stage [1:4];

  for (genvar k = 1; k <= 4; k++) begin : g_stage
    logic [W-1:0] ring [8];
    logic [W-1:0] source;
    logic [2:0]   index;
    logic         enable;

    if (k == 1) begin : g_feed
      assign source = feed;
      assign index  = feed_index;
      assign enable = feed_valid;
    end else begin : g_chain
      assign source = stage[k-1];
      assign index  = stage_part[k-1][2:0];
      assign enable = stage_on[k-1];
    end

    always_ff @(posedge clk) begin
      if (enable) ring[index] <= source;
    end

    always_ff @(posedge clk) begin
      if (flush) stage[k] <= '0;
      else       stage[k] <= source - ring[index];
    end
  end

  // Round half up by adding the bit below the result
  logic [14:0] rounded;

  assign rounded = stage[4][W-1:6] + 15'(stage[4][5]);

  always_ff @(posedge clk) begin
    if (stage_on[4]) out_even <= stage_part[4][3];
  end

  // Pass each part on as it leaves the last stage
  assign part_valid = stage_on[4];
  assign part_index = stage_part[4];
  assign part_value = rounded;

  // Report the last part one cycle late, which completes the output timing
  logic last_part;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_part <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      last_part <= stage_on[4] && stage_part[4][2:0] == 3'd7 && !flush;
      out_valid <= last_part;
    end
  end

endmodule
