// HyperRAM capture

module hram_capture #(
  parameter int BURST_WORDS = hram_pkg::MAX_WORDS
) (
  // DSP domain
  input  logic             clk_dsp,
  input  logic             rst_dsp,
  input  logic             slot_start,
  input  logic [31:0]      slot_count,
  input  logic             ch_valid,
  input  logic [1:0]       ch_occ,
  input  logic [10:0]      ch_j,
  input  logic [7:0][15:0] ch_re,
  input  logic [7:0][15:0] ch_im,
  input  logic [1:0]       reg_addr,
  input  logic [31:0]      reg_wdata,
  input  logic             reg_we,
  output logic [31:0]      reg_rdata,
  output logic             reg_ready,

  // HyperRAM domain
  input  logic             clk_hram,
  input  logic             rst_hram,
  input  logic             initialized,
  output logic             cmd_valid,
  input  logic             cmd_ready,
  output logic             cmd_write,
  output logic [21:0]      cmd_address,
  output logic [8:0]       cmd_words,
  output logic [15:0]      wr_data,
  input  logic             wr_taken,
  input  logic             rd_valid,
  input  logic [15:0]      rd_data,
  input  logic             burst_done,

  // Host domain
  input  logic             clk_host,
  input  logic             rst_host,
  input  logic             read_request,
  input  logic [22:0]      read_address,
  input  logic [10:0]      read_bytes,
  output logic             read_acknowledge,
  output logic             out_valid,
  output logic [15:0]      out_data,
  input  logic             out_ready,
  output logic             capture_busy,
  output logic             hram_ready
);

  // Writer in the DSP domain
  logic        fifo_in_valid, fifo_in_ready;
  logic [15:0] fifo_in_data;
  logic        open, hram_busy, hram_busy_at_dsp, hram_down_at_dsp, busy_at_dsp;

  reset_sync hram_reset_at_dsp (.clk(clk_dsp), .rst_in(rst_hram), .rst_out(hram_down_at_dsp));

  bit_sync busy_to_dsp (.clk(clk_dsp), .rst(rst_dsp), .d(hram_busy), .q(hram_busy_at_dsp));

  capture_writer writer (
    .clk(clk_dsp), .rst(rst_dsp), .slot_start, .slot_count,
    .ch_valid, .ch_occ, .ch_j, .ch_re, .ch_im,
    .reg_addr, .reg_wdata, .reg_we, .reg_rdata, .reg_ready,
    .fifo_valid(fifo_in_valid), .fifo_data(fifo_in_data), .fifo_ready(fifo_in_ready),
    .capture_open(open), .hram_busy(hram_busy_at_dsp), .hram_down(hram_down_at_dsp),
    .capture_busy(busy_at_dsp)
  );

  // Mark every whole burst a cycle after its last word
  // The mark then crosses after the write pointer that covers the burst.
  localparam int COUNT_BITS = $clog2(BURST_WORDS);

  logic [COUNT_BITS-1:0] burst_count;
  logic                  burst_full, burst_mark, burst_ready;

  always_ff @(posedge clk_dsp) begin
    if (rst_dsp || !open) begin
      burst_count <= '0;
      burst_full  <= 1'b0;
      burst_mark  <= 1'b0;
    end else begin
      burst_full <= 1'b0;
      burst_mark <= burst_full;
      if (fifo_in_valid && fifo_in_ready) begin
        burst_count <= burst_count + 1'b1;
        burst_full  <= burst_count == '1;
      end
    end
  end

  pulse_sync burst_to_hram (
    .src_clk(clk_dsp), .src_rst(rst_dsp), .src_pulse(burst_mark),
    .dst_clk(clk_hram), .dst_rst(rst_hram), .dst_pulse(burst_ready)
  );

  // Capture FIFO, 1,024 words (22 us of samples)
  logic        fifo_out_valid, fifo_out_ready;
  logic [15:0] fifo_out_data;

  async_fifo #(.WIDTH(16), .DEPTH_LOG2(10)) capture_fifo (
    .wr_clk(clk_dsp), .wr_rst(rst_dsp),
    .wr_valid(fifo_in_valid), .wr_data(fifo_in_data), .wr_ready(fifo_in_ready),
    .wr_error(), .wr_level(),
    .rd_clk(clk_hram), .rd_rst(rst_hram),
    .rd_valid(fifo_out_valid), .rd_data(fifo_out_data), .rd_ready(fifo_out_ready)
  );

  // Sequencer in the HyperRAM domain
  logic open_at_hram, request_at_hram;
  logic seq_out_valid;
  logic [15:0] seq_out_data;

  bit_sync open_to_hram    (.clk(clk_hram), .rst(rst_hram), .d(open),         .q(open_at_hram));
  bit_sync request_to_hram (.clk(clk_hram), .rst(rst_hram), .d(read_request), .q(request_at_hram));

  logic acknowledge;

  capture_sequencer #(.BURST_WORDS(BURST_WORDS)) sequencer (
    .clk(clk_hram), .rst(rst_hram),
    .open(open_at_hram), .burst_ready,
    .fifo_valid(fifo_out_valid), .fifo_data(fifo_out_data), .fifo_ready(fifo_out_ready),
    .read_request(request_at_hram), .read_address, .read_bytes,
    .read_acknowledge(acknowledge),
    .out_valid(seq_out_valid), .out_data(seq_out_data),
    .busy(hram_busy),
    .cmd_valid, .cmd_ready, .cmd_write, .cmd_address, .cmd_words,
    .wr_data, .wr_taken, .rd_valid, .rd_data, .burst_done
  );

  // Read-out FIFO, 1,024 words, which hold the largest read-out whole
  async_fifo #(.WIDTH(16), .DEPTH_LOG2(10)) readout_fifo (
    .wr_clk(clk_hram), .wr_rst(rst_hram),
    .wr_valid(seq_out_valid), .wr_data(seq_out_data), .wr_ready(),
    .wr_error(), .wr_level(),
    .rd_clk(clk_host), .rd_rst(rst_host),
    .rd_valid(out_valid), .rd_data(out_data), .rd_ready(out_ready)
  );

  // Status levels into the host domain
  logic ready_at_hram;

  always_ff @(posedge clk_hram or posedge rst_hram) begin
    if (rst_hram) ready_at_hram <= 1'b0;
    else          ready_at_hram <= initialized;
  end

  // The busy and ready levels take a third stage, which may sit beside the read-out engine: the
  // synchronizer lies near the capture, and its output reached the engine's request decision
  // across the die (0dcfa6dbb58d27e5 seed 3, 5.77 ns of routing on the host clock). Both are
  // levels that the engine samples before a read-out, so the cycle more changes no decision.
  bit_sync acknowledge_to_host (.clk(clk_host), .rst(rst_host), .d(acknowledge),   .q(read_acknowledge));
  bit_sync #(.STAGES(3)) busy_to_host  (.clk(clk_host), .rst(rst_host), .d(busy_at_dsp),   .q(capture_busy));
  bit_sync #(.STAGES(3)) ready_to_host (.clk(clk_host), .rst(rst_host), .d(ready_at_hram), .q(hram_ready));

endmodule
