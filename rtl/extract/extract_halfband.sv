// Half-band decimators by two

module extract_halfband (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  input  logic             in_even,
  input  logic             in_part_valid,
  input  logic [3:0]       in_part_index,
  input  logic [14:0]      in_part_value,
  output logic             out_valid,
  output logic [3:0][15:0] out_re,
  output logic [3:0][15:0] out_im
);

  import prach_tables_pkg::*;

  // Count stored inputs so that history from before a reset reads as zero. The newest twelve
  // even inputs are counted apart from the twelve before them.
  logic [4:0] even_next;
  logic [3:0] odd_next, odd_count;
  logic [3:0] front_count, back_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      even_next   <= '0;
      front_count <= '0;
      back_count  <= '0;
      odd_next    <= '0;
      odd_count   <= '0;
    end else if (in_valid) begin
      if (in_even) begin
        even_next <= even_next + 1'b1;
        if (front_count != 4'd12)     front_count <= front_count + 1'b1;
        else if (back_count != 4'd12) back_count <= back_count + 1'b1;
      end else begin
        odd_next <= odd_next + 1'b1;
        if (odd_count != 4'd12) odd_count <= odd_count + 1'b1;
      end
    end
  end

  // Compare in plain logic, because a carry chain this short costs more
  function automatic logic less(input logic [3:0] a, input logic [3:0] b);
    logic result;
    result = 1'b0;
    for (int i = 0; i < 4; i++) result = (~a[i] & b[i]) | (~(a[i] ^ b[i]) & result);
    return result;
  endfunction

  // Step through 12 symmetric pairs for the real parts, then 12 for the imaginary parts
  logic       busy, step_im;
  logic [3:0] step_pair;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy      <= 1'b0;
      step_im   <= 1'b0;
      step_pair <= '0;
    end else if (in_valid && in_even) begin
      busy      <= 1'b1;
      step_im   <= 1'b0;
      step_pair <= '0;
    end else if (busy) begin
      if (step_pair == 4'd11) begin
        busy      <= !step_im;
        step_im   <= !step_im;
        step_pair <= '0;
      end else begin
        step_pair <= step_pair + 1'b1;
      end
    end
  end

  // Address the pair e[j+1+k], e[j-k] around the newest input e[j+12]
  logic [4:0] newest, addr_front, addr_back;
  logic       part_im;
  logic       pair_on, pair_first, pair_last;
  logic [3:0] pair;

  assign newest     = even_next - 1'b1;
  assign addr_front = newest - 5'(11 - step_pair);
  assign addr_back  = newest - 5'(12 + step_pair);

  always_ff @(posedge clk) begin
    part_im     <= step_im;
    pair        <= step_pair;
    pair_first  <= busy && (step_pair == 4'd0);
    pair_last   <= busy && (step_pair == 4'd11);
    pair_on     <= busy;
  end

  // Keep the outer taps hb[22 - 2k] of the twelve pairs
  logic signed [17:0] taps [12];
  logic signed [17:0] tap;
  logic [3:0]         tap_pair;

  initial begin
    for (int k = 0; k < 12; k++) taps[k] = hb_taps(22 - 2 * k);
  end

  always_ff @(posedge clk) begin
    tap_pair <= pair;
    tap      <= taps[tap_pair];
  end

  // Time the multiply, accumulate and output steps
  logic [4:0] on_pipe, last_pipe, im_pipe;
  logic [3:0] first_pipe;

  always_ff @(posedge clk) begin
    if (rst) begin
      on_pipe    <= '0;
      first_pipe <= '0;
      last_pipe  <= '0;
      im_pipe    <= '0;
    end else begin
      on_pipe    <= {on_pipe[3:0], pair_on};
      first_pipe <= {first_pipe[2:0], pair_first};
      last_pipe  <= {last_pipe[3:0], pair_last};
      im_pipe    <= {im_pipe[3:0], part_im};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) out_valid <= 1'b0;
    else     out_valid <= on_pipe[4] && last_pipe[4] && im_pipe[4];
  end

  // Keep the even inputs of the four occasions in block RAM, occasions 0 and 1 in one word and
  // 2 and 3 in another, one word per slot and part. The parts are written one by one as the
  // comb sends them, to the slot after the newest, and a ring of 32 slots keeps that slot
  // clear of the 24 being read. Every input is written twice, so that the front e[j+1+k] and
  // the back e[j-k] of a pair each have their own read port.
  logic [1:0][35:0] front_word, back_word;

  for (genvar r = 0; r < 2; r++) begin : g_even
    (* ram_style = "block" *) logic [1:0][17:0] front_store [64];
    (* ram_style = "block" *) logic [1:0][17:0] back_store [64];

    always_ff @(posedge clk) begin
      if (in_part_valid && in_part_index[3] && in_part_index[1] == 1'(r)) begin
        front_store[{even_next, in_part_index[2]}][in_part_index[0]] <= 18'($signed(in_part_value));
        back_store[{even_next, in_part_index[2]}][in_part_index[0]]  <= 18'($signed(in_part_value));
      end
    end

    // Read zero from a slot that has held no input since the reset. The clear maps to the
    // block RAM's output reset, so it takes no logic cells.
    always_ff @(posedge clk) begin
      if (!less(4'(11 - step_pair), front_count)) front_word[r] <= '0;
      else                                        front_word[r] <= front_store[{addr_front, !step_im}];
      if (!less(step_pair, back_count)) back_word[r] <= '0;
      else                              back_word[r] <= back_store[{addr_back, !step_im}];
    end
  end

  // Store the odd inputs in block RAM, one part per word in the order the comb sends them
  (* ram_style = "block" *) logic [14:0] odd_store [128];
  logic [14:0] odd_read;

  always_ff @(posedge clk) begin
    if (in_part_valid && !in_part_index[3]) odd_store[{odd_next, in_part_index[2:0]}] <= in_part_value;
  end

  // Fetch the centre tap input vs[2j+3] of the next output, the real parts at steps 16 to 19
  // after the current output has read its imaginary centre, and the imaginary parts at steps
  // 4 to 7 of the next output after it has read its real centre. This holds only because the
  // odd input comes exactly twelve cycles after the even one, so the odd count stays the same
  // between the two fetches. The first accumulation step of each part reads its centre at the
  // edge that loads the other part's centre of occasion 0, so a cycle added between the pair
  // steps and the accumulation must move the fetch with it.
  logic       fetch_on, fetch_keep, load_on;
  logic [1:0] load_occ;

  assign fetch_on   = busy && step_pair[3:2] == 2'b01;
  assign fetch_keep = odd_count[3] && odd_count[2];

  // Read zero until the history is complete. The read data are used only after a fetch, so
  // the clear need not wait for one and maps to the output reset.
  always_ff @(posedge clk) begin
    if (!fetch_keep)   odd_read <= '0;
    else if (fetch_on) odd_read <= odd_store[{4'(odd_next - 4'd12), step_im, step_pair[1:0]}];
  end

  always_ff @(posedge clk) begin
    if (rst) load_on <= 1'b0;
    else     load_on <= fetch_on;
    load_occ  <= step_pair[1:0];
  end

  // Filter each occasion with its own multiplier
  for (genvar o = 0; o < 4; o++) begin : g_occ
    // Load the centre tap input
    logic signed [14:0] centre;

    always_ff @(posedge clk) begin
      if (rst) centre <= '0;
      else if (load_on && load_occ == 2'(o)) centre <= $signed(odd_read);
    end

    // Register the block RAM outputs. The stores are placed apart from the adder, and the
    // block RAM clock-to-out leaves too little of the cycle for routing and the pair sum.
    logic signed [14:0] front_part, back_part;

    always_ff @(posedge clk) begin
      front_part <= $signed(front_word[o / 2][18 * (o % 2) +: 15]);
      back_part  <= $signed(back_word[o / 2][18 * (o % 2) +: 15]);
    end

    // Add each pair
    logic signed [15:0] pair_sum;

    always_ff @(posedge clk) pair_sum <= 16'(front_part) + 16'(back_part);

    // Multiply in a DSP block, whose input registers take the pair sum and the tap. The
    // filter sum stays below 2^32 in magnitude, so products and sums are kept modulo 2^33.
    logic [32:0] product;

    dsp_mult #(.P_WIDTH(33)) multiply (.clk, .a(18'(pair_sum)), .b(tap), .p(product));

    // Accumulate from the centre tap. The low half starts all ones and the first step carries
    // in one, which adds the 2^16 of rounding half up, so the result is bits 32:17 as they
    // stand. The largest result is below 2^15, so nothing saturates. The low half is never
    // read out, so it is set to all ones by the last step instead of through a multiplexer.
    logic [32:16] acc_high;
    logic [15:0]  acc_low;

    always_ff @(posedge clk) begin
      logic [32:0] sum;
      logic [32:16] base_high;
      base_high = first_pipe[3] ? 17'(centre) : acc_high;
      sum = {base_high, acc_low} + product + 33'(first_pipe[3]);
      if (on_pipe[3]) acc_high <= sum[32:16];
      if (rst || (on_pipe[3] && last_pipe[3])) acc_low <= '1;
      else if (on_pipe[3])                     acc_low <= sum[15:0];
    end

    always_ff @(posedge clk) begin
      if (on_pipe[4] && last_pipe[4] && !im_pipe[4]) out_re[o] <= acc_high[32:17];
      if (on_pipe[4] && last_pipe[4] && im_pipe[4])  out_im[o] <= acc_high[32:17];
    end
  end

endmodule
