// Window selection for three FFT lanes

module window_select_bank
  import winsel_pkg::*;
#(
  parameter int LANES = 3
) (
  input  logic                               clk,
  input  logic                               rst,
  input  logic [1:0][7:0]                    blank_factor,
  input  logic [7:0]                         rejoin,

  // Spectra from the FFT lanes
  input  logic [LANES-1:0]                   sp_valid,
  input  logic [LANES-1:0]                   sp_first,
  input  logic [LANES-1:0]                   sp_last,
  input  logic [LANES-1:0][4:0]              sp_chan,
  input  logic [LANES-1:0][4:0]              sp_win,
  input  logic [LANES-1:0]                   sp_buf,
  input  logic [LANES-1:0]                   sp_lost,
  input  logic [LANES-1:0][6:0]              sp_bin,
  input  logic [LANES-1:0][17:0]             sp_re,
  input  logic [LANES-1:0][17:0]             sp_im,

  // Selected spectra to the accumulators
  output logic [LANES-1:0]                   ws_valid,
  output logic [LANES-1:0]                   ws_first,
  output logic [LANES-1:0]                   ws_last,
  output logic [LANES-1:0][4:0]              ws_chan,
  output logic [LANES-1:0][4:0]              ws_win,
  output logic [LANES-1:0]                   ws_buf,
  output logic [LANES-1:0]                   ws_lost,
  output logic [LANES-1:0][6:0]              ws_bin,
  output logic [LANES-1:0][17:0]             ws_re,
  output logic [LANES-1:0][17:0]             ws_im,
  output logic [LANES-1:0]                   ws_acc_e,
  output logic [LANES-1:0]                   ws_acc_l,

  // Decision records
  output logic [LANES-1:0]                   dec_valid,
  output logic [LANES-1:0][4:0]              dec_chan,
  output logic [LANES-1:0][4:0]              dec_win,
  output logic [LANES-1:0]                   dec_buf,
  output logic [LANES-1:0][GUARD_W-1:0]      dec_guard,
  output logic [LANES-1:0][FLOOR_W-1:0]      dec_floor,
  output logic [LANES-1:0]                   dec_blank,

  // Per channel and buffer, complete after window 28, two cycles from address to data
  input  logic                               result_buf,
  input  logic [4:0]                         result_chan,
  output logic [WINDOWS-1:0]                 result_accept,
  output logic                               result_lost_any,
  output logic [4:0]                         result_blank_count
);

  // Lane request signals
  logic [LANES-1:0]                 rd_req;
  logic [LANES-1:0][4:0]            rd_chan;
  logic [LANES-1:0]                 rd_open;
  logic [LANES-1:0]                 rd_grant;
  logic [LANES-1:0]                 wr_req;
  logic [LANES-1:0][4:0]            wr_chan;
  logic [LANES-1:0]                 wr_buf;
  channel_state_t [LANES-1:0]       wr_data;
  logic [LANES-1:0]                 wr_grant;
  logic                             rd_fresh;
  logic                             rd_rejoin;
  channel_state_t                   rd_data;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    window_select select (
      .clk, .rst, .blank_factor,
      .sp_valid(sp_valid[lane]), .sp_first(sp_first[lane]), .sp_last(sp_last[lane]),
      .sp_chan(sp_chan[lane]), .sp_win(sp_win[lane]), .sp_buf(sp_buf[lane]),
      .sp_lost(sp_lost[lane]), .sp_bin(sp_bin[lane]),
      .sp_re(sp_re[lane]), .sp_im(sp_im[lane]),
      .state_rd_req(rd_req[lane]), .state_rd_chan(rd_chan[lane]), .state_rd_open(rd_open[lane]),
      .state_rd_grant(rd_grant[lane]), .state_rd_fresh(rd_fresh), .state_rd_rejoin(rd_rejoin),
      .state_rd_data(rd_data),
      .state_wr_req(wr_req[lane]), .state_wr_chan(wr_chan[lane]), .state_wr_buf(wr_buf[lane]),
      .state_wr_data(wr_data[lane]), .state_wr_grant(wr_grant[lane]),
      .dec_valid(dec_valid[lane]), .dec_chan(dec_chan[lane]), .dec_win(dec_win[lane]),
      .dec_buf(dec_buf[lane]), .dec_guard(dec_guard[lane]), .dec_floor(dec_floor[lane]),
      .dec_blank(dec_blank[lane]),
      .ws_valid(ws_valid[lane]), .ws_first(ws_first[lane]), .ws_last(ws_last[lane]),
      .ws_chan(ws_chan[lane]), .ws_win(ws_win[lane]), .ws_buf(ws_buf[lane]),
      .ws_lost(ws_lost[lane]), .ws_bin(ws_bin[lane]),
      .ws_re(ws_re[lane]), .ws_im(ws_im[lane]),
      .ws_acc_e(ws_acc_e[lane]), .ws_acc_l(ws_acc_l[lane]));
  end

  // Rotate port ownership
  // Each lane owns the state port one cycle in LANES, so a request waits at most LANES - 1
  // cycles and no arbitration logic sits on the path.
  logic [LANES-1:0] owner;

  always_ff @(posedge clk) begin
    if (rst)
      owner <= LANES'(1);
    else
      owner <= {owner[LANES-2:0], owner[LANES-1]};
  end

  assign rd_grant = rd_req & owner;
  assign wr_grant = wr_req & owner;

  // Select owner request
  // Both requests are registered here, so the lane multiplexer never shares a cycle with the
  // state store or the result registers.
  logic           rd_enable;
  logic [4:0]     rd_address;
  logic           rd_opening;
  logic           wr_enable;
  logic [4:0]     wr_address;
  logic           wr_buffer;
  channel_state_t wr_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_enable <= 1'b0;
      wr_enable <= 1'b0;
    end else begin
      rd_enable <= |rd_grant;
      wr_enable <= |wr_grant;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (owner[lane]) begin
        rd_address <= rd_chan[lane];
        rd_opening <= rd_open[lane];
        wr_address <= wr_chan[lane];
        wr_buffer  <= wr_buf[lane];
        wr_word    <= wr_data[lane];
      end
    end
  end

  // Channel state store
  // Lanes see the data two cycles after their grant. A channel is never read and written in
  // one cycle, so Yosys needs no collision logic (no_rw_check).
  (* no_rw_check *) channel_state_t state_ram [32];
  logic [31:0]    written;
  logic [31:0]    rejoined;

  always_ff @(posedge clk) begin
    if (wr_enable)
      state_ram[wr_address] <= wr_word;
    rd_data <= state_ram[rd_address];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      written   <= '0;
      rejoined  <= '0;
      rd_fresh  <= 1'b1;
      rd_rejoin <= 1'b0;
    end else begin
      if (wr_enable)
        written[wr_address] <= 1'b1;
      rd_fresh  <= !written[rd_address];
      rd_rejoin <= rejoined[rd_address];

      // Hold a rejoin until the channel opens its next slot
      if (rd_enable && rd_opening)
        rejoined[rd_address] <= 1'b0;
      for (int channel = 0; channel < 32; channel++)
        if (rejoin[channel % 8])
          rejoined[channel] <= 1'b1;
`ifndef SYNTHESIS
      assert (!(rd_enable && wr_enable && rd_address == wr_address))
        else $error("window_select_bank: channel %0d read and written together", rd_address);
`endif
    end
  end

  // Publish per-buffer results
  // One block RAM holds every channel and buffer. An entry not yet published since reset
  // reads as zero, as the registers that the RAM replaces did. Combining reads a buffer only
  // after its late set is complete, never while it is written (no_rw_check).
  (* ram_style = "block", no_rw_check *) logic [WINDOWS+5:0] result_ram [64];
  logic [63:0]        published;
  logic [WINDOWS+5:0] result_word;
  logic               result_known;

  always_ff @(posedge clk) begin
    if (wr_enable)
      result_ram[{wr_buffer, wr_address}] <= {wr_word.lost_any, wr_word.blank_count,
                                              wr_word.accept};
    result_word <= result_ram[{result_buf, result_chan}];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      published    <= '0;
      result_known <= 1'b0;
      {result_lost_any, result_blank_count, result_accept} <= '0;
    end else begin
      if (wr_enable)
        published[{wr_buffer, wr_address}] <= 1'b1;
      result_known <= published[{result_buf, result_chan}];
      {result_lost_any, result_blank_count, result_accept} <= result_known ? result_word : '0;
    end
  end

endmodule
