// Four-state check of the combining loop

module loop_xcheck_tb;

  localparam int LANES = 3;
  localparam int BINS  = 128;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = !clk;

  // Window selection
  logic [1:0][7:0]        blank_factor;
  logic [7:0]             rejoin;
  logic [LANES-1:0]       sp_valid;
  logic [LANES-1:0]       sp_first;
  logic [LANES-1:0]       sp_last;
  logic [LANES-1:0][4:0]  sp_chan;
  logic [LANES-1:0][4:0]  sp_win;
  logic [LANES-1:0]       sp_buf;
  logic [LANES-1:0]       sp_lost;
  logic [LANES-1:0][6:0]  sp_bin;
  logic [LANES-1:0][17:0] sp_re;
  logic [LANES-1:0][17:0] sp_im;
  logic [LANES-1:0]       ws_valid;
  logic [LANES-1:0]       ws_first;
  logic [LANES-1:0]       ws_last;
  logic [LANES-1:0][4:0]  ws_chan;
  logic [LANES-1:0][4:0]  ws_win;
  logic [LANES-1:0]       ws_buf;
  logic [LANES-1:0]       ws_lost;
  logic [LANES-1:0][6:0]  ws_bin;
  logic [LANES-1:0][17:0] ws_re;
  logic [LANES-1:0][17:0] ws_im;
  logic [LANES-1:0]       ws_acc_e;
  logic [LANES-1:0]       ws_acc_l;
  logic                   result_buf = 1'b0;
  logic [4:0]             result_chan = '0;
  logic [28:0]            result_accept;
  logic                   result_lost_any;
  logic [4:0]             result_blank_count;

  window_select_bank #(.LANES(LANES)) select (
    .clk, .rst, .blank_factor, .rejoin,
    .sp_valid, .sp_first, .sp_last, .sp_chan, .sp_win, .sp_buf, .sp_lost, .sp_bin, .sp_re, .sp_im,
    .ws_valid, .ws_first, .ws_last, .ws_chan, .ws_win, .ws_buf, .ws_lost, .ws_bin, .ws_re, .ws_im,
    .ws_acc_e, .ws_acc_l,
    .dec_valid(), .dec_chan(), .dec_win(), .dec_buf(), .dec_guard(), .dec_floor(), .dec_blank(),
    .result_buf, .result_chan, .result_accept, .result_lost_any, .result_blank_count);

  // Sweep the result read port over every channel and buffer
  always @(negedge clk)
    {result_buf, result_chan} <= {result_buf, result_chan} + 6'd1;

  // Accumulators
  logic [3:0]       rd_req;
  logic [3:0]       rd_buf;
  logic [3:0]       rd_set;
  logic [3:0][2:0]  rd_ant;
  logic [3:0][6:0]  rd_bin;
  logic [3:0]       rd_valid;
  logic [3:0][23:0] rd_re;
  logic [3:0][23:0] rd_im;
  logic [3:0]       rd_sec;
  logic [3:0]       rd_ded;
  logic             acc_done;
  logic             acc_done_buf;
  logic             acc_done_set;
  logic [3:0]       inj_arm;
  logic             inj_double;
  logic [3:0][15:0] sec_count;
  logic [3:0][15:0] ded_count;

  accum_bank #(.LANES(LANES)) accumulate (
    .clk, .rst,
    .ws_valid, .ws_first, .ws_last, .ws_chan, .ws_win, .ws_buf, .ws_bin, .ws_re, .ws_im,
    .ws_acc_e, .ws_acc_l,
    .rd_req, .rd_buf, .rd_set, .rd_ant, .rd_bin, .rd_valid, .rd_re, .rd_im, .rd_sec, .rd_ded,
    .acc_done, .acc_done_buf, .acc_done_set,
    .inj_arm, .inj_double, .sec_count, .ded_count);

  // Watch every control output after reset
  int passed = 0;
  int failed = 0;
  int unknown_cycles = 0;
  int done_strobes = 0;

  always @(negedge clk) begin
    if (!rst) begin
      if ($isunknown(ws_valid) || $isunknown(rd_valid) || $isunknown(acc_done) ||
          $isunknown(sec_count) || $isunknown(ded_count) ||
          (acc_done && $isunknown({acc_done_buf, acc_done_set})) ||
          ((ws_valid != '0) && $isunknown({ws_first, ws_last, ws_chan, ws_win, ws_buf,
                                           ws_acc_e, ws_acc_l})) ||
          ((rd_valid != '0) && ($isunknown(rd_re) || $isunknown(rd_im) || $isunknown(rd_sec) ||
                                $isunknown(rd_ded))) ||
          $isunknown(result_accept) || $isunknown(result_lost_any) ||
          $isunknown(result_blank_count)) begin
        unknown_cycles++;
        if (unknown_cycles <= 5)
          $display("FAIL unknown control output at %0t", $time);
      end
      if (acc_done)
        done_strobes++;
    end
  end

  // Lane schedule
  // In each 128-cycle step the three lanes take three different occasions.
  int schedule [11][LANES];

  task automatic build_schedule();
    int used [4];
    for (int occasion = 0; occasion < 4; occasion++)
      used[occasion] = 0;
    for (int step = 0; step < 11; step++)
      for (int lane = 0; lane < LANES; lane++) begin
        int occasion;
        occasion = (step + lane) % 4;
        if (used[occasion] < 8) begin
          schedule[step][lane] = 8 * occasion + used[occasion];
          used[occasion]++;
        end else begin
          schedule[step][lane] = -1;
        end
      end
  endtask

  // Drive one slot of random windows
  task automatic drive_slot(input int slot);
    for (int win = 0; win < 29; win++) begin
      for (int step = 0; step < 11; step++) begin
        for (int index = 0; index < BINS; index++) begin
          for (int lane = 0; lane < LANES; lane++) begin
            sp_valid[lane] = schedule[step][lane] >= 0;
            sp_first[lane] = index == 0;
            sp_last[lane]  = index == BINS - 1;
            sp_chan[lane]  = 5'(schedule[step][lane]);
            sp_win[lane]   = 5'(win);
            sp_buf[lane]   = 1'(slot);
            sp_lost[lane]  = 1'b0;
            sp_bin[lane]   = 7'(index);
            sp_re[lane]    = 18'($urandom_range(0, 4095)) - 18'd2048;
            sp_im[lane]    = 18'($urandom_range(0, 4095)) - 18'd2048;
          end
          @(negedge clk);
        end
      end
      sp_valid = '0;
      repeat (128) @(negedge clk);
    end
  endtask

  initial begin
    blank_factor = {8'd64, 8'd64};
    rejoin       = '0;
    sp_valid     = '0;
    rd_req       = '0;
    rd_buf       = '0;
    rd_set       = '0;
    rd_ant       = '0;
    rd_bin       = '0;
    inj_arm      = '0;
    inj_double   = 1'b0;
    build_schedule();
    repeat (10) @(negedge clk);
    rst = 1'b0;

    for (int slot = 0; slot < 1; slot++) begin
      $display("slot %0d: driving windows, watching for unknown outputs", slot);
      drive_slot(slot);
      repeat (300) @(negedge clk);
      $display("slot %0d: reading set E of every unit", slot);
      for (int index = 0; index < 8 * BINS; index++) begin
        rd_req = '1;
        rd_buf = {4{1'(slot)}};
        rd_set = '0;
        for (int unit = 0; unit < 4; unit++) begin
          rd_ant[unit] = 3'(index / BINS);
          rd_bin[unit] = 7'(index % BINS);
        end
        @(negedge clk);
      end
      rd_req = '0;
      repeat (20) @(negedge clk);
    end

    if (unknown_cycles == 0) passed++; else failed++;
    if (done_strobes == 2) passed++;
    else begin
      failed++;
      $display("FAIL %0d set-complete strobes", done_strobes);
    end
    $display("%0d cycles with unknown outputs, %0d set-complete strobes", unknown_cycles,
             done_strobes);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
