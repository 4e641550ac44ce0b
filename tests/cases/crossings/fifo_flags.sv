// FIFO flags across two clocks

module fifo_flags #(
  parameter int FLAG_STAGE = 2
) (
  input  logic       wr_clk,
  input  logic       wr_rst,
  input  logic       wr_valid,
  input  logic [7:0] wr_data,
  output logic       wr_ready,
  input  logic       rd_clk,
  input  logic       rd_rst,
  output logic       rd_valid,
  output logic [7:0] rd_data,
  input  logic       rd_ready
);

  logic [7:0] memory [16];
  logic [4:0] wr_bin, wr_gray, rd_bin, rd_gray;
  logic [4:0] rd_gray_first, rd_gray_second, wr_gray_first, wr_gray_second;
  logic [4:0] rd_gray_at_wr, wr_gray_at_rd;
  logic       wr_clear, rd_clear, full, empty, write, fetch;
  logic [2:0] wr_chain, rd_chain;

  // Clear both sides together
  logic either_rst;

  assign either_rst = wr_rst | rd_rst;

  always_ff @(posedge wr_clk or posedge either_rst) begin
    if (either_rst) wr_chain <= '1;
    else            wr_chain <= {wr_chain[1:0], 1'b0};
  end

  always_ff @(posedge rd_clk or posedge either_rst) begin
    if (either_rst) rd_chain <= '1;
    else            rd_chain <= {rd_chain[1:0], 1'b0};
  end

  assign wr_clear = wr_chain[2];
  assign rd_clear = rd_chain[2];

  // Take the far pointer from the stage under test
  assign rd_gray_at_wr = FLAG_STAGE == 1 ? rd_gray_first : rd_gray_second;
  assign wr_gray_at_rd = FLAG_STAGE == 1 ? wr_gray_first : wr_gray_second;

  // Write side
  assign wr_ready = !full;
  assign write    = wr_valid && !full;

  always_ff @(posedge wr_clk or posedge wr_clear) begin
    if (wr_clear) begin
      wr_bin         <= '0;
      wr_gray        <= '0;
      full           <= 1'b0;
      rd_gray_first  <= '0;
      rd_gray_second <= '0;
    end else begin
      rd_gray_first  <= rd_gray;
      rd_gray_second <= rd_gray_first;
      if (write) begin
        wr_bin  <= wr_bin + 1'b1;
        wr_gray <= (wr_bin + 1'b1) ^ ((wr_bin + 1'b1) >> 1);
      end
      full <= (write ? ((wr_bin + 1'b1) ^ ((wr_bin + 1'b1) >> 1)) : wr_gray)
              == {~rd_gray_at_wr[4:3], rd_gray_at_wr[2:0]};
    end
  end

  always_ff @(posedge wr_clk) begin
    if (write) memory[wr_bin[3:0]] <= wr_data;
  end

  // Read side
  assign fetch = !empty && (!rd_valid || rd_ready);

  always_ff @(posedge rd_clk or posedge rd_clear) begin
    if (rd_clear) begin
      rd_bin         <= '0;
      rd_gray        <= '0;
      empty          <= 1'b1;
      rd_valid       <= 1'b0;
      wr_gray_first  <= '0;
      wr_gray_second <= '0;
    end else begin
      wr_gray_first  <= wr_gray;
      wr_gray_second <= wr_gray_first;
      if (fetch) begin
        rd_bin  <= rd_bin + 1'b1;
        rd_gray <= (rd_bin + 1'b1) ^ ((rd_bin + 1'b1) >> 1);
      end
      empty <= (fetch ? ((rd_bin + 1'b1) ^ ((rd_bin + 1'b1) >> 1)) : rd_gray) == wr_gray_at_rd;
      if (fetch)         rd_valid <= 1'b1;
      else if (rd_ready) rd_valid <= 1'b0;
    end
  end

  always_ff @(posedge rd_clk) begin
    if (fetch) rd_data <= memory[rd_bin[3:0]];
  end

endmodule
