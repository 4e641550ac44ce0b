// Window coverage per antenna

module coverage_sum (
  input  logic        clk,
  input  logic        rst,

  // Coverage of one peak
  input  logic        start,
  input  logic [6:0]  peak_lag,
  output logic        busy,
  output logic        covered_valid,
  output logic [1:0]  covered_combo,
  output logic [11:0] covered,

  // Accepted windows of the antenna, two cycles after its selection
  input  logic [7:0]  ant_mask,
  output logic [2:0]  antenna,
  input  logic [28:0] windows
);

  localparam logic [28:0] EARLY_WINDOWS = 29'h03ff_ffff;
  localparam logic [28:0] LATE_WINDOWS  = 29'h1fff_fff8;

  // Step through antenna and hypothesis
  // Term k covers antenna k[4:2], set k[1] (early, late) and delay k[0] (peak, peak + 128).
  logic [5:0] term;
  logic       running;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      term    <= '0;
    end else if (start) begin
      running <= 1'b1;
      term    <= '0;
    end else if (running) begin
      term <= term + 1'b1;
      if (term == 6'd31)
        running <= 1'b0;
    end
  end

  assign antenna = term[4:2];

  // Wait two cycles for the windows of the antenna
  logic [1:0]      fetch_valid;
  logic [1:0][4:0] fetch_term;

  always_ff @(posedge clk) begin
    fetch_valid <= {fetch_valid[0], running && !rst};
    fetch_term  <= {fetch_term[0], term[4:0]};
  end

  // Align windows to the delay
  // Bit k of the shifted map is window q - 1 + k for a delay of 64 q + r.
  logic        stage_valid;
  logic [1:0]  stage_combo;
  logic [29:0] stage_shifted;
  logic [5:0]  stage_remainder;

  always_ff @(posedge clk) begin
    logic [28:0] set_windows;
    logic [1:0]  quotient;
    set_windows = windows & (fetch_term[1][1] ? LATE_WINDOWS : EARLY_WINDOWS);
    quotient    = {fetch_term[1][0], peak_lag[6]};
    stage_valid     <= fetch_valid[1] && !rst;
    stage_combo     <= fetch_term[1][1:0];
    stage_shifted   <= ant_mask[fetch_term[1][4:2]] ? {set_windows, 1'b0} >> quotient : '0;
    stage_remainder <= peak_lag[5:0];
  end

  // Count covered samples
  // The four edge windows add 64 or 128 samples each, less or more the remainder r, so their
  // sum is a base of 0 to 256 plus r times -2 to 2. The full windows are counted beside it.
  logic              count_valid;
  logic [1:0]        count_combo;
  logic [4:0]        count_full;
  logic [8:0]        count_base;
  logic signed [7:0] count_edge;

  always_ff @(posedge clk) begin
    logic [4:0]        full;
    logic signed [2:0] factor;
    full = '0;
    for (int index = 2; index <= 26; index++)
      full = full + 5'(stage_shifted[index]);
    factor = 3'(stage_shifted[27]) + 3'(stage_shifted[28]) - 3'(stage_shifted[0]) -
             3'(stage_shifted[1]);
    count_valid <= stage_valid && !rst;
    count_combo <= stage_combo;
    count_full  <= full;
    count_base  <= {1'b0, stage_shifted[1], 7'd0} + {2'b0, stage_shifted[0], 6'd0} +
                   {2'b0, stage_shifted[27], 6'd0};
    case (factor)
      3'sd2:   count_edge <= $signed({1'b0, stage_remainder, 1'b0});
      3'sd1:   count_edge <= $signed({2'b0, stage_remainder});
      -3'sd1:  count_edge <= -$signed({2'b0, stage_remainder});
      -3'sd2:  count_edge <= -$signed({1'b0, stage_remainder, 1'b0});
      default: count_edge <= '0;
    endcase
  end

  // Add the counts on the way into the multiplier register
  // The sum is left unregistered to make up for the cycle of the result read port.
  assign covered_valid = count_valid;
  assign covered_combo = count_combo;
  assign covered       = {count_full, 7'd0} + 12'(count_base) + 12'(count_edge);

  // Register busy from the next state of every stage
  always_ff @(posedge clk)
    busy <= !rst && (start || running || |fetch_valid || stage_valid);

endmodule
