// Asynchronous FIFO

module async_fifo #(
  parameter int WIDTH      = 32,
  parameter int DEPTH_LOG2 = 4
) (
  input  logic             wr_clk,
  input  logic             wr_rst,
  input  logic             wr_valid,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_ready,
  output logic             wr_error,
  output logic [DEPTH_LOG2:0] wr_level,

  input  logic             rd_clk,
  input  logic             rd_rst,
  output logic             rd_valid,
  output logic [WIDTH-1:0] rd_data,
  input  logic             rd_ready
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  logic [WIDTH-1:0] memory [DEPTH];

  logic wr_clear;
  logic rd_clear;
  logic wr_far_reset;

  logic [DEPTH_LOG2:0] wr_bin, wr_gray, wr_gray_next, wr_bin_next;
  logic [DEPTH_LOG2:0] rd_bin, rd_gray, rd_gray_next, rd_bin_next;
  logic [DEPTH_LOG2:0] rd_gray_at_wr, wr_gray_at_rd;
  logic [DEPTH_LOG2:0] rd_gray_flagged, wr_gray_flagged;
  logic [DEPTH_LOG2:0] rd_bin_at_wr;
  logic [DEPTH_LOG2:0] wr_bin_inc, wr_gray_inc, rd_bin_inc, rd_gray_inc;

  logic write, fetch, empty, full;
  logic full_next, empty_next;

  function automatic logic [DEPTH_LOG2:0] to_gray(input logic [DEPTH_LOG2:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [DEPTH_LOG2:0] from_gray(input logic [DEPTH_LOG2:0] value);
    logic [DEPTH_LOG2:0] result;
    result[DEPTH_LOG2] = value[DEPTH_LOG2];
    for (int i = DEPTH_LOG2 - 1; i >= 0; i--) result[i] = result[i+1] ^ value[i];
    return result;
  endfunction

  // Clear both sides together
  // A reset of either side empties the FIFO on both sides at once, and each
  // side stays cleared until its own copy of the other reset is released.
  reset_sync wr_reset (.clk(wr_clk), .rst_in(wr_rst | rd_rst), .rst_out(wr_clear));
  reset_sync rd_reset (.clk(rd_clk), .rst_in(wr_rst | rd_rst), .rst_out(rd_clear));
  reset_sync wr_sees_rd (.clk(wr_clk), .rst_in(rd_rst), .rst_out(wr_far_reset));

  function automatic logic [DEPTH_LOG2:0] wrapped(input logic [DEPTH_LOG2:0] gray);
    return {~gray[DEPTH_LOG2:DEPTH_LOG2-1], gray[DEPTH_LOG2-2:0]};
  endfunction

  // Advance the write pointer
  // The full flag is a register. Both of its next values, for a held and for an
  // advanced pointer, compare registers only (the pointer, the pointer plus one
  // and the second synchronizer stage of the read pointer), and the write
  // decision selects between them. It equals the compare of the pointer with
  // the read pointer a cycle after the second stage (assertion below).
  assign full_next    = write ? (wr_gray_inc == wrapped(rd_gray_at_wr))
                              : (wr_gray     == wrapped(rd_gray_at_wr));
  assign wr_ready     = !full && !wr_clear;
  assign write        = wr_valid && wr_ready;
  // The pointer plus one and its Gray code are held in registers, so that the
  // write decision only selects between two registered values.
  assign wr_bin_next  = write ? wr_bin_inc  : wr_bin;
  assign wr_gray_next = write ? wr_gray_inc : wr_gray;

  always_ff @(posedge wr_clk or posedge wr_clear) begin
    if (wr_clear) begin
      full        <= 1'b0;
      wr_bin      <= '0;
      wr_gray     <= '0;
      wr_bin_inc  <= (DEPTH_LOG2+1)'(1);
      wr_gray_inc <= to_gray((DEPTH_LOG2+1)'(1));
    end else begin
      full    <= full_next;
      wr_bin  <= wr_bin_next;
      wr_gray <= wr_gray_next;
      if (write) begin
        wr_bin_inc  <= wr_bin_inc + 1'b1;
        wr_gray_inc <= to_gray(wr_bin_inc + 1'b1);
      end
    end
  end

  always_ff @(posedge wr_clk) begin
    if (write) memory[wr_bin[DEPTH_LOG2-1:0]] <= wr_data;
  end

  // Flag writes refused by a reset
  always_ff @(posedge wr_clk or posedge wr_rst) begin
    if (wr_rst) wr_error <= 1'b0;
    else        wr_error <= wr_valid && wr_far_reset;
  end

  // Synchronize the read pointer
  bit_sync #(.WIDTH(DEPTH_LOG2+1), .STAGES(2)) rd_to_wr (
    .clk(wr_clk), .rst(wr_clear), .d(rd_gray), .q(rd_gray_at_wr)
  );

  assign rd_bin_at_wr = from_gray(rd_gray_at_wr);
  assign wr_level     = wr_bin - rd_bin_at_wr;

  // Fetch the next word into the output register
  // The empty flag is a register, made like the full flag.
  assign empty_next   = fetch ? (rd_gray_inc == wr_gray_at_rd)
                              : (rd_gray     == wr_gray_at_rd);
  // The read-side clear holds the empty flag set, so the flag alone keeps
  // fetch low while the clear lasts and in the first cycle after it; the clear
  // itself does not enter fetch, which drives every read-side clock enable.
  assign fetch        = !empty && (!rd_valid || rd_ready);
  assign rd_bin_next  = fetch ? rd_bin_inc  : rd_bin;
  assign rd_gray_next = fetch ? rd_gray_inc : rd_gray;

  always_ff @(posedge rd_clk or posedge rd_clear) begin
    if (rd_clear) begin
      empty       <= 1'b1;
      rd_bin      <= '0;
      rd_gray     <= '0;
      rd_bin_inc  <= (DEPTH_LOG2+1)'(1);
      rd_gray_inc <= to_gray((DEPTH_LOG2+1)'(1));
      rd_valid    <= 1'b0;
    end else begin
      empty   <= empty_next;
      rd_bin  <= rd_bin_next;
      rd_gray <= rd_gray_next;
      if (fetch) begin
        rd_bin_inc  <= rd_bin_inc + 1'b1;
        rd_gray_inc <= to_gray(rd_bin_inc + 1'b1);
      end
      if (fetch)         rd_valid <= 1'b1;
      else if (rd_ready) rd_valid <= 1'b0;
    end
  end

  always_ff @(posedge rd_clk) begin
    if (fetch) rd_data <= memory[rd_bin[DEPTH_LOG2-1:0]];
  end

  // Synchronize the write pointer
  bit_sync #(.WIDTH(DEPTH_LOG2+1), .STAGES(2)) wr_to_rd (
    .clk(rd_clk), .rst(rd_clear), .d(wr_gray), .q(wr_gray_at_rd)
  );

`ifndef SYNTHESIS
  // The registered flags equal the compares that they replace
  always_ff @(posedge wr_clk or posedge wr_clear) begin
    if (wr_clear) rd_gray_flagged <= '0;
    else          rd_gray_flagged <= rd_gray_at_wr;
  end
  always_ff @(posedge rd_clk or posedge rd_clear) begin
    if (rd_clear) wr_gray_flagged <= '0;
    else          wr_gray_flagged <= wr_gray_at_rd;
  end
  always_ff @(posedge wr_clk) begin
    if (!wr_clear && full != (wr_gray == wrapped(rd_gray_flagged)))
      $error("async_fifo: full flag %0b differs from the pointer compare", full);
  end
  always_ff @(posedge rd_clk) begin
    if (!rd_clear && empty != (rd_gray == wr_gray_flagged))
      $error("async_fifo: empty flag %0b differs from the pointer compare", empty);
  end
  // No word is fetched while the read side is cleared
  always_ff @(posedge rd_clk) begin
    if (rd_clear && fetch)
      $error("async_fifo: fetch while the read side is cleared");
  end
`endif

endmodule
