// Combining loop for out-of-context timing

module loop_ooc
  import winsel_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic [1:0][7:0]               blank_factor,
  input  logic [7:0]                    rejoin,

  input  logic [2:0]                    sp_valid,
  input  logic [2:0]                    sp_first,
  input  logic [2:0]                    sp_last,
  input  logic [2:0][4:0]               sp_chan,
  input  logic [2:0][4:0]               sp_win,
  input  logic [2:0]                    sp_buf,
  input  logic [2:0]                    sp_lost,
  input  logic [2:0][6:0]               sp_bin,
  input  logic [2:0][17:0]              sp_re,
  input  logic [2:0][17:0]              sp_im,

  input  logic [3:0]                    rd_req,
  input  logic [3:0]                    rd_buf,
  input  logic [3:0]                    rd_set,
  input  logic [3:0][2:0]               rd_ant,
  input  logic [3:0][6:0]               rd_bin,
  output logic [3:0]                    rd_valid,
  output logic [3:0][23:0]              rd_re,
  output logic [3:0][23:0]              rd_im,
  output logic [3:0]                    rd_sec,
  output logic [3:0]                    rd_ded,
  output logic                          acc_done,
  output logic                          acc_done_buf,
  output logic                          acc_done_set,

  input  logic [3:0]                    inj_arm,
  input  logic                          inj_double,
  output logic [3:0][15:0]              sec_count,
  output logic [3:0][15:0]              ded_count,

  input  logic                          result_buf,
  input  logic [4:0]                    result_chan,
  output logic [WINDOWS-1:0]            result_accept,
  output logic                          result_lost_any,
  output logic [4:0]                    result_blank_count
);

  logic [2:0]       ws_valid;
  logic [2:0]       ws_first;
  logic [2:0]       ws_last;
  logic [2:0][4:0]  ws_chan;
  logic [2:0][4:0]  ws_win;
  logic [2:0]       ws_buf;
  logic [2:0]       ws_lost;
  logic [2:0][6:0]  ws_bin;
  logic [2:0][17:0] ws_re;
  logic [2:0][17:0] ws_im;
  logic [2:0]       ws_acc_e;
  logic [2:0]       ws_acc_l;

  window_select_bank select (
    .clk, .rst, .blank_factor, .rejoin,
    .sp_valid, .sp_first, .sp_last, .sp_chan, .sp_win, .sp_buf, .sp_lost, .sp_bin, .sp_re, .sp_im,
    .ws_valid, .ws_first, .ws_last, .ws_chan, .ws_win, .ws_buf, .ws_lost, .ws_bin, .ws_re, .ws_im,
    .ws_acc_e, .ws_acc_l,
    .dec_valid(), .dec_chan(), .dec_win(), .dec_buf(), .dec_guard(), .dec_floor(), .dec_blank(),
    .result_buf, .result_chan, .result_accept, .result_lost_any, .result_blank_count);

  accum_bank accumulate (
    .clk, .rst,
    .ws_valid, .ws_first, .ws_last, .ws_chan, .ws_win, .ws_buf, .ws_bin, .ws_re, .ws_im,
    .ws_acc_e, .ws_acc_l,
    .rd_req, .rd_buf, .rd_set, .rd_ant, .rd_bin, .rd_valid, .rd_re, .rd_im, .rd_sec, .rd_ded,
    .acc_done, .acc_done_buf, .acc_done_set,
    .inj_arm, .inj_double, .sec_count, .ded_count);

endmodule
