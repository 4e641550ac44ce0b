// DSP core

module dsp_core
  import occasion_table_pkg::*;
(
  input  logic                clk,
  input  logic                rst,

  // Scheduler
  input  logic                smp_stb,
  input  logic [13:0]         smp_n,
  input  logic                slot_start,
  input  logic                smp_stb_next,   // smp_stb and smp_n one cycle ahead, registered
  input  logic [13:0]         smp_n_next,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]         slot_count,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                slot_buf,
  input  active_table_t [1:0] active_table,
  output logic                release_valid,
  output logic                release_buf,

  // Antenna samples
  input  logic [7:0][11:0]    ant_re,
  input  logic [7:0][11:0]    ant_im,
  input  logic [7:0]          ant_lost,
  input  logic [7:0]          ant_joined,

  // Channel samples for the capture
  output logic                cap_valid,
  output logic [1:0]          cap_occ,
  output logic [10:0]         cap_j,
  output logic [7:0][15:0]    cap_re,
  output logic [7:0][15:0]    cap_im,

  // Reports
  output logic                rep_valid,
  output logic                rep_first,
  output logic                rep_last,
  output logic [31:0]         rep_data,
  input  logic                rep_ready,

  // Registers
  input  logic [7:0]          reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]         reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                reg_we,
  output logic [31:0]         reg_rdata,
  output logic                reg_ready
);

  // ---------------------------------------------------------------------
  // Slot bookkeeping

  // Sample the joined antennas once the link readers have updated them
  // The lost mask of the slot that just ended is stored on the slot start edge, three
  // cycles before it is used here.
  logic [2:0] start_delay;
  logic [7:0] joined_last;
  logic [7:0] rejoin;
  logic [1:0][7:0] joined_buf;
  logic [7:0] lost_slot;
  logic [1:0][7:0] lost_buf;
  logic       previous_buf;

  always_ff @(posedge clk) begin
    rejoin <= '0;
    if (rst) begin
      start_delay  <= '0;
      joined_last  <= '0;
      joined_buf   <= '0;
      lost_slot    <= '0;
      lost_buf     <= '0;
      previous_buf <= 1'b0;
    end else begin
      // Join only antennas whose previous slot had no lost sample
      start_delay <= {start_delay[1:0], slot_start};
      if (start_delay[2]) begin
        joined_buf[slot_buf] <= ant_joined & ~lost_buf[!slot_buf];
        joined_last          <= ant_joined & ~lost_buf[!slot_buf];
        rejoin               <= ant_joined & ~lost_buf[!slot_buf] & ~joined_last;
      end

      // Collect antennas with a lost sample in the slot
      if (smp_stb) begin
        if (slot_start) begin
          lost_buf[previous_buf] <= lost_slot;
          lost_slot              <= ant_lost;
          previous_buf           <= slot_buf;
        end else begin
          lost_slot <= lost_slot | ant_lost;
        end
      end
    end
  end

  // Unpack the active copies
  logic [1:0][7:0]           slot_mask;
  logic [1:0][7:0]           blank_factor;
  logic [1:0][3:0]           occ_enable;
  logic [1:0][3:0][1:0][6:0] occ_root;
  logic [1:0][31:0]          tab_slot;
  logic [1:0][15:0]          tab_generation;
  logic [1:0][8:1][15:0]     tab_threshold;
  logic [1:0][3:0][1:0]      tab_root_parity;
  logic [1:0]                tab_threshold_parity;
  logic [1:0][3:0]           tab_occ_parity;
  logic [1:0]                tab_global_parity;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      slot_mask[b]            = active_table[b].antenna_mask & joined_buf[b];
      blank_factor[b]         = active_table[b].blanking_factor;
      tab_slot[b]             = active_table[b].slot_count;
      tab_generation[b]       = active_table[b].generation;
      tab_threshold_parity[b] = |active_table[b].threshold_parity_error;
      tab_global_parity[b]    = active_table[b].global_parity_error;
      for (int n = 1; n <= 8; n++)
        tab_threshold[b][n] = active_table[b].threshold[n - 1];
      for (int o = 0; o < 4; o++) begin
        occ_enable[b][o]         = active_table[b].occasion[o].enable;
        occ_root[b][o][0]        = active_table[b].occasion[o].root0;
        occ_root[b][o][1]        = active_table[b].occasion[o].root1;
        tab_occ_parity[b][o]     = active_table[b].occasion_parity_error[o];
        tab_root_parity[b][o][0] = active_table[b].root_parity_error[o][0];
        tab_root_parity[b][o][1] = active_table[b].root_parity_error[o][1];
      end
    end
  end

  // ---------------------------------------------------------------------
  // Occasion extractors

  logic [3:0][9:0]  occ_kf;
  logic [7:0]       ch_valid, ch_slot, ch_lost;
  logic [7:0][1:0]  ch_occ;
  logic [7:0][10:0] ch_j;
  logic [7:0][15:0] ch_re, ch_im;

  always_comb
    for (int o = 0; o < 4; o++)
      occ_kf[o] = active_table[slot_buf].occasion[o].kf;

  for (genvar a = 0; a < 8; a++) begin : g_extract
    // Register the scheduler timing at each extractor
    // The scheduler sends the strobe and count a cycle ahead from its own flip-flops, so this
    // copy equals smp_stb and smp_n in every cycle. Each extractor's mixer and slot check then
    // start from flip-flops of their own; from the shared strobe, one gate decoding the
    // slot's first sample drove all eight extractors across the die. The process carries keep,
    // because Yosys otherwise merges the eight copies, which have the same inputs, into one.
    // No reset is needed, because a scheduler in reset sends its reset state.
    logic        stb_copy;
    logic [13:0] n_copy;

    (* keep *)
    always_ff @(posedge clk) begin
      stb_copy <= smp_stb_next;
      n_copy   <= smp_n_next;
    end

`ifndef SYNTHESIS
    // Check the copy against the scheduler's own timing in every cycle after reset
    logic copy_checked;

    always_ff @(posedge clk) copy_checked <= !rst;

    always @(posedge clk)
      if (copy_checked && !rst && (stb_copy != smp_stb || n_copy != smp_n))
        $error("dsp_core: extractor %0d timing copy %b/%0d differs from %b/%0d", a, stb_copy,
               n_copy, smp_stb, smp_n);
`endif

    extractor extract (
      .clk, .rst, .smp_stb(stb_copy), .smp_n(n_copy), .slot_buf, .occ_kf,
      .ant_re(ant_re[a]), .ant_im(ant_im[a]), .ant_lost(ant_lost[a]),
      .ch_valid(ch_valid[a]), .ch_occ(ch_occ[a]), .ch_j(ch_j[a]), .ch_slot(ch_slot[a]),
      .ch_re(ch_re[a]), .ch_im(ch_im[a]), .ch_lost(ch_lost[a])
    );
  end

  // Every extractor steps in time with the first
  assign cap_valid = ch_valid[0];
  assign cap_occ   = ch_occ[0];
  assign cap_j     = ch_j[0];
  assign cap_re    = ch_re;
  assign cap_im    = ch_im;

  // ---------------------------------------------------------------------
  // Window buffers and FFT lanes

  logic [2:0]       sp_valid, sp_first, sp_last, sp_buf, sp_lost;
  logic [2:0][4:0]  sp_chan, sp_win;
  logic [2:0][6:0]  sp_bin;
  logic [2:0][17:0] sp_re, sp_im;
  logic             window_overrun;

  window_engine windows (
    .clk, .rst,
    .ch_valid, .ch_occ, .ch_j, .ch_slot, .ch_re, .ch_im, .ch_lost,
    .sp_valid, .sp_first, .sp_last, .sp_chan, .sp_win, .sp_buf, .sp_lost, .sp_bin,
    .sp_re, .sp_im,
    .sched_overrun(window_overrun)
  );

  // ---------------------------------------------------------------------
  // Window selection

  logic [2:0]             ws_valid, ws_first, ws_last, ws_buf, ws_acc_e, ws_acc_l;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0]             ws_lost;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0][4:0]        ws_chan, ws_win;
  logic [2:0][6:0]        ws_bin;
  logic [2:0][17:0]       ws_re, ws_im;
  logic                   result_buf;
  logic [4:0]             result_chan;
  logic [28:0]            result_accept;
  logic                   result_lost_any;
  logic [4:0]             result_blank_count;

  window_select_bank select (
    .clk, .rst, .blank_factor, .rejoin,
    .sp_valid, .sp_first, .sp_last, .sp_chan, .sp_win, .sp_buf, .sp_lost, .sp_bin,
    .sp_re, .sp_im,
    .ws_valid, .ws_first, .ws_last, .ws_chan, .ws_win, .ws_buf, .ws_lost, .ws_bin,
    .ws_re, .ws_im, .ws_acc_e, .ws_acc_l,
    .dec_valid(), .dec_chan(), .dec_win(), .dec_buf(), .dec_guard(), .dec_floor(),
    .dec_blank(),
    .result_buf, .result_chan, .result_accept, .result_lost_any, .result_blank_count
  );

  // ---------------------------------------------------------------------
  // Spectrum accumulators

  logic [3:0]       rd_req, rd_buf, rd_set, rd_valid, rd_ded;
  // Corrected reads are counted inside the accumulators
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]       rd_sec;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0][2:0]  rd_ant;
  logic [3:0][6:0]  rd_bin;
  logic [3:0][23:0] rd_re, rd_im;
  logic             acc_done, acc_done_buf, acc_done_set;
  logic [3:0]       acc_inject;
  logic             acc_inject_double;
  logic [3:0][15:0] acc_sec_count, acc_ded_count;

  accum_bank accumulators (
    .clk, .rst,
    .ws_valid, .ws_first, .ws_last, .ws_chan, .ws_win, .ws_buf, .ws_bin, .ws_re, .ws_im,
    .ws_acc_e, .ws_acc_l,
    .rd_req, .rd_buf, .rd_set, .rd_ant, .rd_bin,
    .rd_valid, .rd_re, .rd_im, .rd_sec, .rd_ded,
    .acc_done, .acc_done_buf, .acc_done_set,
    .inj_arm(acc_inject), .inj_double(acc_inject_double),
    .sec_count(acc_sec_count), .ded_count(acc_ded_count)
  );

  // ---------------------------------------------------------------------
  // Correlation lanes

  logic [2:0]       pf_valid, pf_first, pf_last, pf_buf, pf_set, pf_root, pf_ded;
  logic [2:0][1:0]  pf_occ;
  logic [2:0][2:0]  pf_ant;
  logic [2:0][6:0]  pf_lag;
  logic [2:0][35:0] pf_pow;
  logic             prof_done, prof_buf, prof_set;
  logic             corr_overrun, corr_misalign, corr_conflict;

  corr_engine #(.RD_LAT(5)) correlation (
    .clk, .rst,
    .acc_done, .acc_done_buf, .acc_done_set,
    .act_occ_en(occ_enable), .act_root(occ_root),
    .rd_req, .rd_buf, .rd_set, .rd_ant, .rd_bin,
    .rd_valid, .rd_re, .rd_im, .rd_ded,
    .pf_valid, .pf_first, .pf_last, .pf_buf, .pf_occ, .pf_ant, .pf_set, .pf_root, .pf_lag,
    .pf_pow, .pf_ded,
    .prof_done, .prof_buf, .prof_set,
    .sched_overrun(corr_overrun), .lane_misalign(corr_misalign), .read_conflict(corr_conflict)
  );

  // ---------------------------------------------------------------------
  // Combining engines and report formatter

  logic [1:0]  profile_inject_occ;
  logic        profile_inject, profile_inject_double;
  logic [15:0] profile_sec_count, profile_ded_count;

  combine combining (
    .clk, .rst,
    .pf_valid, .pf_first, .pf_last, .pf_buf, .pf_occ, .pf_ant, .pf_set, .pf_root, .pf_lag,
    .pf_pow, .pf_ded,
    .prof_done, .prof_buf, .prof_set,
    .slot_start, .slot_buf,
    .tab_slot, .tab_generation, .tab_enable(occ_enable), .tab_root(occ_root), .tab_threshold,
    .tab_mask(slot_mask), .tab_lost(lost_buf), .tab_root_parity, .tab_threshold_parity,
    .tab_occ_parity, .tab_global_parity,
    .result_buf, .result_chan, .result_accept, .result_lost_any, .result_blank_count,
    .inject(profile_inject), .inject_occ(profile_inject_occ),
    .inject_double(profile_inject_double),
    .rep_valid, .rep_first, .rep_last, .rep_data, .rep_ready,
    .rel_valid(release_valid), .rel_buf(release_buf),
    .sec_count(profile_sec_count), .ded_count(profile_ded_count)
  );

  // ---------------------------------------------------------------------
  // Status and error injection registers

  logic [1:0] status_sticky;

  // Register the write decode, so that the bridge's address reaches the
  // injection registers beside the accumulators and the combining engines
  // from flip-flops. An injection is armed one cycle after its write.
  logic       arm_acc, arm_profile;
  logic [6:0] arm_data;

  always_ff @(posedge clk) begin
    arm_acc     <= !rst && reg_we && reg_addr == 8'h20;
    arm_profile <= !rst && reg_we && reg_addr == 8'h21;
    arm_data    <= {reg_wdata[8], reg_wdata[5:0]};
  end

  always_ff @(posedge clk) begin
    acc_inject     <= '0;
    profile_inject <= 1'b0;
    if (rst) begin
      acc_inject_double     <= 1'b0;
      profile_inject_occ    <= '0;
      profile_inject_double <= 1'b0;
      status_sticky         <= '0;
      reg_rdata             <= '0;
    end else begin
      status_sticky <= status_sticky | {corr_overrun | corr_misalign | corr_conflict,
                                        window_overrun};

      // Arm injections
      if (arm_acc) begin
        acc_inject        <= arm_data[3:0];
        acc_inject_double <= arm_data[6];
      end
      if (arm_profile) begin
        profile_inject        <= arm_data[0];
        profile_inject_occ    <= arm_data[5:4];
        profile_inject_double <= arm_data[6];
      end

      // Read back
      case (reg_addr) inside
        [8'h00:8'h03]: reg_rdata <= {16'd0, acc_sec_count[reg_addr[1:0]]};
        [8'h04:8'h07]: reg_rdata <= {16'd0, acc_ded_count[reg_addr[1:0]]};
        8'h08:         reg_rdata <= {profile_ded_count, profile_sec_count};
        8'h0a:         reg_rdata <= {30'd0, status_sticky};
        8'h21:         reg_rdata <= {23'd0, profile_inject_double, 2'd0, profile_inject_occ, 4'd0};
        default:       reg_rdata <= '0;
      endcase
    end
  end

  assign reg_ready = !rst;

endmodule
