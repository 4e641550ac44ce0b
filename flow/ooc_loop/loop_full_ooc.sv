// Combining loop with combining engines for out-of-context timing

module loop_full_ooc
  import winsel_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic [1:0][7:0]           blank_factor,
  input  logic [7:0]                rejoin,

  input  logic [2:0]                sp_valid,
  input  logic [2:0]                sp_first,
  input  logic [2:0]                sp_last,
  input  logic [2:0][4:0]           sp_chan,
  input  logic [2:0][4:0]           sp_win,
  input  logic [2:0]                sp_buf,
  input  logic [2:0]                sp_lost,
  input  logic [2:0][6:0]           sp_bin,
  input  logic [2:0][17:0]          sp_re,
  input  logic [2:0][17:0]          sp_im,

  input  logic [3:0]                rd_req,
  input  logic [3:0]                rd_buf,
  input  logic [3:0]                rd_set,
  input  logic [3:0][2:0]           rd_ant,
  input  logic [3:0][6:0]           rd_bin,
  output logic [3:0]                rd_valid,
  output logic [3:0][23:0]          rd_re,
  output logic [3:0][23:0]          rd_im,
  output logic [3:0]                rd_sec,
  output logic [3:0]                rd_ded,
  output logic                      acc_done,
  output logic                      acc_done_buf,
  output logic                      acc_done_set,
  input  logic [3:0]                inj_arm,
  input  logic                      inj_double,
  output logic [3:0][15:0]          sec_count,
  output logic [3:0][15:0]          ded_count,

  input  logic [2:0]                pf_valid,
  input  logic [2:0]                pf_first,
  input  logic [2:0]                pf_last,
  input  logic [2:0]                pf_buf,
  input  logic [2:0][1:0]           pf_occ,
  input  logic [2:0][2:0]           pf_ant,
  input  logic [2:0]                pf_set,
  input  logic [2:0]                pf_root,
  input  logic [2:0][6:0]           pf_lag,
  input  logic [2:0][35:0]          pf_pow,
  input  logic [2:0]                pf_ded,
  input  logic                      prof_done,
  input  logic                      prof_buf,
  input  logic                      prof_set,
  input  logic                      slot_start,
  input  logic                      slot_buf,
  input  logic [1:0][31:0]          tab_slot,
  input  logic [1:0][15:0]          tab_generation,
  input  logic [1:0][3:0]           tab_enable,
  input  logic [1:0][3:0][1:0][6:0] tab_root,
  input  logic [1:0][8:1][15:0]     tab_threshold,
  input  logic [1:0][7:0]           tab_mask,
  input  logic [1:0][7:0]           tab_lost,
  input  logic [1:0][3:0][1:0]      tab_root_parity,
  input  logic [1:0]                tab_threshold_parity,
  input  logic [1:0][3:0]           tab_occ_parity,
  input  logic [1:0]                tab_global_parity,
  input  logic                      inject,
  input  logic [1:0]                inject_occ,
  input  logic                      inject_double,
  output logic                      rep_valid,
  output logic                      rep_first,
  output logic                      rep_last,
  output logic [31:0]               rep_data,
  input  logic                      rep_ready,
  output logic                      rel_valid,
  output logic                      rel_buf,
  output logic [15:0]               profile_sec_count,
  output logic [15:0]               profile_ded_count
);

  logic                          result_buf;
  logic [4:0]                    result_chan;
  logic [WINDOWS-1:0]            result_accept;
  logic                          result_lost_any;
  logic [4:0]                    result_blank_count;

  loop_ooc loop (
    .clk, .rst, .blank_factor, .rejoin,
    .sp_valid, .sp_first, .sp_last, .sp_chan, .sp_win, .sp_buf, .sp_lost, .sp_bin, .sp_re, .sp_im,
    .rd_req, .rd_buf, .rd_set, .rd_ant, .rd_bin, .rd_valid, .rd_re, .rd_im, .rd_sec, .rd_ded,
    .acc_done, .acc_done_buf, .acc_done_set, .inj_arm, .inj_double, .sec_count, .ded_count,
    .result_buf, .result_chan, .result_accept, .result_lost_any, .result_blank_count);

  combine engines (
    .clk, .rst,
    .pf_valid, .pf_first, .pf_last, .pf_buf, .pf_occ, .pf_ant, .pf_set, .pf_root, .pf_lag,
    .pf_pow, .pf_ded, .prof_done, .prof_buf, .prof_set, .slot_start, .slot_buf,
    .tab_slot, .tab_generation, .tab_enable, .tab_root, .tab_threshold, .tab_mask, .tab_lost,
    .tab_root_parity, .tab_threshold_parity, .tab_occ_parity, .tab_global_parity,
    .result_buf, .result_chan, .result_accept, .result_lost_any, .result_blank_count,
    .inject, .inject_occ, .inject_double,
    .rep_valid, .rep_first, .rep_last, .rep_data, .rep_ready, .rel_valid, .rel_buf,
    .sec_count(profile_sec_count), .ded_count(profile_ded_count));

endmodule
