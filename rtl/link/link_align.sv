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

  logic [12:0] window, window_q;
  logic [3:0]  comma_at, fill, fill_next, take_mask_next;
  logic [4:0]  fill_step;
  logic [1:0]  comma_pos, comma_pos_next, take_pos_next, pick, pick_next;
  logic        comma_any_next, locked_next, missed, missed_next;
  logic        take, on_boundary, misplaced, realign;
  logic        take_next, on_boundary_next, misplaced_next, realign_next;

  assign window = {window_q[8:0], in_bits};

  // Find a comma starting at bit 9 to 12 of the window
  // A character whose bit a sits at 9 to 12 is complete, and a comma
  // passes through exactly one of these positions as four bits arrive per cycle.
  always_comb begin
    for (int p = 0; p < 4; p++)
      comma_at[p] = window[p+9 -: 7] == 7'b0011111 || window[p+9 -: 7] == 7'b1100000;
  end

  // The comma patterns never overlap within four bits, so at most one bit of
  // comma_at is set and one selector serves the comma and the next character.
  assign comma_any_next = |comma_at;
  assign comma_pos_next = {comma_at[2] | comma_at[3], comma_at[1] | comma_at[3]};

  // Step the boundary state to the coming cycle
  // A single bit error can fake a comma, so one misplaced comma is only
  // reported and the lane keeps its boundary.
  assign fill_step   = 5'(fill) + 5'd4;
  assign fill_next   = realign ? {2'b00, comma_pos} : take ? 4'(fill_step - 5'd10) : fill_step[3:0];
  assign locked_next = (realign || locked) && !unlock;
  assign missed_next = (misplaced && !missed) || (missed && !realign && !on_boundary);

  // Decide the coming cycle's character start, one position of 9 to 12 each way
  // Deciding a cycle ahead leaves only the position multiplexer between the
  // registers and the decoder's block RAM. Lanes align to a comma when
  // unlocked or when two commas in a row are misplaced.
  // A take follows a cycle without take or realignment once fill reaches 2,
  // since fill never exceeds 9, and the low fill bits survive the step of 4.
  assign take_next        = !realign && !take && fill >= 4'd2;
  assign take_pos_next    = fill_next[1:0] - 2'd2;
  assign take_mask_next   = {4{take_next}} & (4'b0001 << (fill[1:0] + 2'd2));
  assign on_boundary_next = |(comma_at & take_mask_next);
  assign misplaced_next   = comma_any_next && locked_next && !on_boundary_next;
  assign realign_next     = comma_any_next && (!locked_next || (misplaced_next && missed_next));
  assign pick_next        = realign_next ? comma_pos_next : take_pos_next;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      window_q    <= '0;
      fill        <= '0;
      locked      <= 1'b0;
      missed      <= 1'b0;
      comma_err   <= 1'b0;
      comma_pos   <= '0;
      take        <= 1'b0;
      on_boundary <= 1'b0;
      misplaced   <= 1'b0;
      realign     <= 1'b0;
      pick        <= 2'd2;
    end else begin
      window_q    <= window;
      fill        <= fill_next;
      locked      <= locked_next;
      missed      <= missed_next;
      comma_err   <= (realign && locked) || (misplaced && !missed);
      comma_pos   <= comma_pos_next;
      take        <= take_next;
      on_boundary <= on_boundary_next;
      misplaced   <= misplaced_next;
      realign     <= realign_next;
      pick        <= pick_next;
    end
  end

  // Hand the character to the decoder, which registers it
  assign out_valid = realign || (take && locked);
  assign out_first = realign;

  always_comb begin
    unique case (pick)
      2'd0:    out_code = window_q[9:0];
      2'd1:    out_code = window_q[10:1];
      2'd2:    out_code = window_q[11:2];
      default: out_code = window_q[12:3];
    endcase
  end

endmodule
