// Lane gearbox and comma alignment

module link_align (
  input  logic       clk,
  input  logic       rst,
  input  logic [3:0] in_bits,     // oldest bit in [3]
  input  logic       unlock,
  output logic       out_valid,   // character taken at this edge
  output logic [9:0] out_code,    // bit a in [9]
  output logic       out_first,
  output logic       locked,
  output logic       comma_err
);

  logic [8:0]  history;
  logic [12:0] window, window_q;
  logic [3:0]  comma_at, comma_q;
  logic [3:0]  fill;
  logic [4:0]  fill_new;
  logic        take, comma_any, on_boundary, misplaced, realign, missed;
  logic [1:0]  comma_pos, take_pos, pick;

  assign window = {history, in_bits};

  // Find a comma starting at bit 9 to 12 of the window
  // A character whose bit a sits at 9 to 12 is complete, and a comma
  // passes through exactly one of these positions as four bits arrive per cycle.
  always_comb begin
    for (int p = 0; p < 4; p++)
      comma_at[p] = window[p+9 -: 7] == 7'b0011111 || window[p+9 -: 7] == 7'b1100000;
  end

  // Register the window and its commas ahead of the boundary decision
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      history  <= '0;
      window_q <= '0;
      comma_q  <= '0;
    end else begin
      history  <= window[8:0];
      window_q <= window;
      comma_q  <= comma_at;
    end
  end

  // Choose the character start, one position of 9 to 12 each way
  // The comma patterns never overlap within four bits, so at most one bit of
  // comma_q is set and one selector serves the comma and the next character.
  assign fill_new  = 5'(fill) + 5'd4;
  assign take      = fill_new >= 5'd10;
  assign take_pos  = fill[1:0] - 2'd2;
  assign comma_pos = {comma_q[2] | comma_q[3], comma_q[1] | comma_q[3]};
  assign pick      = realign ? comma_pos : take_pos;

  always_comb begin
    unique case (pick)
      2'd0:    out_code = window_q[9:0];
      2'd1:    out_code = window_q[10:1];
      2'd2:    out_code = window_q[11:2];
      default: out_code = window_q[12:3];
    endcase
  end

  assign comma_any   = |comma_q;
  assign on_boundary = comma_any && take && comma_pos == take_pos;
  assign misplaced   = comma_any && locked && !on_boundary;

  // Align to a comma when unlocked or when two commas in a row are misplaced
  // A single bit error can fake a comma, so one misplaced comma is only
  // reported and the lane keeps its boundary.
  assign realign = comma_any && (!locked || (misplaced && missed));

  // Hand the character to the decoder, which registers it
  assign out_valid = realign || (take && locked);
  assign out_first = realign;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      fill      <= '0;
      locked    <= 1'b0;
      missed    <= 1'b0;
      comma_err <= 1'b0;
    end else begin
      comma_err <= 1'b0;

      if (realign) begin
        fill      <= {2'b00, comma_pos};
        locked    <= 1'b1;
        missed    <= 1'b0;
        comma_err <= locked;
      end else if (take) begin
        fill <= 4'(fill_new - 5'd10);
      end else begin
        fill <= fill_new[3:0];
      end

      if (misplaced && !missed) begin
        comma_err <= 1'b1;
        missed    <= 1'b1;
      end else if (on_boundary) begin
        missed <= 1'b0;
      end

      if (unlock) locked <= 1'b0;
    end
  end

endmodule
