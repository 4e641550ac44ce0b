// Occasion report formatter

module report_formatter (
  input  logic                 clk,
  input  logic                 rst,

  // Report buffer
  input  logic                 start,
  input  logic                 final_seen,
  input  logic [3:0]           ready,
  output logic                 release_buf,

  // Table of the report buffer
  input  logic [31:0]          slot,
  input  logic [15:0]          generation,
  input  logic [3:0]           enable,
  input  logic [3:0][1:0][6:0] root,
  input  logic [7:0]           ant_mask,
  input  logic [7:0]           lost_mask,
  input  logic [3:0][1:0]      root_parity,
  input  logic                 threshold_parity,
  input  logic [3:0]           occ_parity,
  input  logic                 global_parity,

  // Occasion status
  input  logic [3:0][3:0]      used,
  input  logic [3:0]           occ_lost,
  input  logic [3:0]           occ_ded,

  // Engine words
  output logic [5:0]           read_address,
  input  logic [31:0]          read_data,

  // Report bus
  output logic                 rep_valid,
  output logic                 rep_first,
  output logic                 rep_last,
  output logic [31:0]          rep_data,
  input  logic                 rep_ready
);

  localparam logic [31:0] HEADER = 32'h0201_0010;

  logic       active;
  logic       finished;
  logic [1:0] occ;
  logic [3:0] word;
  logic       load;

  assign read_address = {occ, word};
  assign load = active && !finished && enable[occ] && ready[occ] && (!rep_valid || rep_ready);

  // Form the word
  logic [13:0]      flags;
  logic             entry_root;
  logic [31:0]      disabled_word;
  logic [31:0]      next_word;

  always_comb begin
    flags    = '0;
    flags[0] = occ_ded[occ];
    flags[1] = |root_parity[occ] || threshold_parity || occ_parity[occ] || global_parity;
    flags[3] = |(lost_mask & ant_mask);
    flags[4] = occ_lost[occ];

    entry_root    = word >= 4'd11;
    disabled_word = {2'b00, root_parity[occ][entry_root] || threshold_parity, 2'b00, occ,
                     entry_root, 24'd0};

    case (word)
      4'd0:    next_word = HEADER;
      4'd1:    next_word = slot;
      4'd2:    next_word = {occ, generation, flags};
      4'd3:    next_word = {ant_mask, lost_mask, used[occ], 12'd0};
      4'd4:    next_word = read_data;
      4'd5:    next_word = read_data;
      default: begin
        if (root[occ][entry_root] != '0)
          next_word = read_data;
        else if (word == 4'd6 || word == 4'd11)
          next_word = disabled_word;
        else
          next_word = '0;
      end
    endcase
  end

  // Send enabled occasions in order
  always_ff @(posedge clk) begin
    release_buf <= 1'b0;
    if (rst) begin
      active    <= 1'b0;
      rep_valid <= 1'b0;
    end else begin
      if (rep_valid && rep_ready)
        rep_valid <= 1'b0;

      if (start) begin
        active   <= 1'b1;
        finished <= 1'b0;
        occ      <= '0;
        word     <= '0;
      end else if (active && !finished && !enable[occ]) begin
        occ <= occ + 1'b1;
        if (occ == 2'd3)
          finished <= 1'b1;
      end else if (load) begin
        rep_valid <= 1'b1;
        rep_first <= word == 4'd0;
        rep_last  <= word == 4'd15;
        rep_data  <= next_word;
        word      <= word + 1'b1;
        if (word == 4'd15) begin
          occ <= occ + 1'b1;
          if (occ == 2'd3)
            finished <= 1'b1;
        end
      end

      // Release the buffer once its last word has left
      if (active && finished && final_seen && (!rep_valid || rep_ready)) begin
        active      <= 1'b0;
        release_buf <= 1'b1;
      end
    end
  end

endmodule
