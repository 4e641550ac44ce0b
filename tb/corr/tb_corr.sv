// Correlation engine testbench

module tb_corr;

  localparam int RD_LAT = 4;
  localparam int ACC_WORDS = 4 * 2 * 2 * 8 * 128;
  localparam int PROFILE_WORDS = 2 * 2 * 4 * 8 * 2 * 128;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = ~clk;

  // Engine
  logic acc_done = 1'b0, acc_done_buf = 1'b0, acc_done_set = 1'b0;
  logic [1:0][3:0] act_occ_en;
  logic [1:0][3:0][1:0][6:0] act_root;
  logic [3:0] rd_req, rd_buf, rd_set, rd_valid, rd_ded;
  logic [3:0][2:0] rd_ant;
  logic [3:0][6:0] rd_bin;
  logic [3:0][23:0] rd_re, rd_im;
  logic [2:0] pf_valid, pf_first, pf_last, pf_buf, pf_set, pf_root, pf_ded;
  logic [2:0][1:0] pf_occ;
  logic [2:0][2:0] pf_ant;
  logic [2:0][6:0] pf_lag;
  logic [2:0][35:0] pf_pow;
  logic prof_done, prof_buf, prof_set;
  logic sched_overrun, lane_misalign, read_conflict;

  corr_engine #(.RD_LAT(RD_LAT)) dut (.*);

  // Stimulus files
  logic [48:0] acc_mem [ACC_WORDS];
  logic [37:0] expect_mem [PROFILE_WORDS];
  logic [63:0] table_mem [2];
  bit          seen [PROFILE_WORDS];
  string       case_dir;

  int passed = 0;
  int failed = 0;

  function automatic int acc_index(int occ, int buffer, int set, int ant, int bin);
    return (((occ * 2 + buffer) * 2 + set) * 8 + ant) * 128 + bin;
  endfunction

  function automatic int profile_index(int buffer, int set, int occ, int ant, int root, int lag);
    return ((((buffer * 2 + set) * 4 + occ) * 8 + ant) * 2 + root) * 128 + lag;
  endfunction

  // Accumulator read ports
  logic [RD_LAT-1:0][3:0]  pipe_valid;
  logic [RD_LAT-1:0][3:0][48:0] pipe_word;
  bit   set_ready [2][2];
  int   set_events [2][2];

  always_ff @(posedge clk) begin
    for (int o = 0; o < 4; o++) begin
      pipe_valid[0][o] <= rd_req[o];
      pipe_word[0][o]  <= rd_req[o] ? acc_mem[acc_index(o, rd_buf[o], rd_set[o], rd_ant[o],
                                                         rd_bin[o])] : 'x;
      if (!rst && rd_req[o] && !set_ready[rd_buf[o]][rd_set[o]]) begin
        $display("FAIL read of unit %0d buffer %0d set %0d before it is complete",
                 o, rd_buf[o], rd_set[o]);
        failed++;
      end
    end
    for (int s = 1; s < RD_LAT; s++) begin
      pipe_valid[s] <= pipe_valid[s-1];
      pipe_word[s]  <= pipe_word[s-1];
    end
  end

  always_comb begin
    for (int o = 0; o < 4; o++) begin
      rd_valid[o] = pipe_valid[RD_LAT-1][o];
      rd_ded[o]   = pipe_valid[RD_LAT-1][o] && pipe_word[RD_LAT-1][o][48];
      rd_re[o]    = pipe_word[RD_LAT-1][o][47:24];
      rd_im[o]    = pipe_word[RD_LAT-1][o][23:0];
    end
  end

  // Check lanes never share a unit
  int conflicts = 0;

  always_ff @(posedge clk) begin
    for (int l = 0; l < 3; l++)
      for (int k = l + 1; k < 3; k++)
        if (!rst && dut.lane_req[l] && dut.lane_req[k] && dut.lane_occ[l] == dut.lane_occ[k])
          conflicts++;
  end

  // Check every profile
  int lag_errors = 0;
  int blocks_seen = 0;

  always_ff @(posedge clk) begin
    for (int l = 0; l < 3; l++) begin
      if (!rst && pf_valid[l]) begin
        int index;
        index = profile_index(pf_buf[l], pf_set[l], pf_occ[l], pf_ant[l], pf_root[l], pf_lag[l]);
        if (!expect_mem[index][37]) begin
          if (lag_errors < 10)
            $display("FAIL unexpected profile buf %0d set %0d occ %0d ant %0d root %0d lag %0d",
                     pf_buf[l], pf_set[l], pf_occ[l], pf_ant[l], pf_root[l], pf_lag[l]);
          lag_errors++;
        end else if (seen[index]) begin
          if (lag_errors < 10)
            $display("FAIL repeated profile buf %0d set %0d occ %0d ant %0d root %0d lag %0d",
                     pf_buf[l], pf_set[l], pf_occ[l], pf_ant[l], pf_root[l], pf_lag[l]);
          lag_errors++;
        end else if (pf_pow[l] != expect_mem[index][35:0] || pf_ded[l] != expect_mem[index][36]) begin
          if (lag_errors < 10)
            $display("FAIL buf %0d set %0d occ %0d ant %0d root %0d lag %0d: power %h ded %0d, expected %h ded %0d",
                     pf_buf[l], pf_set[l], pf_occ[l], pf_ant[l], pf_root[l], pf_lag[l],
                     pf_pow[l], pf_ded[l], expect_mem[index][35:0], expect_mem[index][36]);
          lag_errors++;
        end
        seen[index] = 1'b1;
        if (pf_last[l]) blocks_seen++;
      end
    end
  end

  // Measure transform latency
  longint cycle = 0;
  longint fft_in_cycle = -1;
  longint fft_latency = -1;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst && dut.lane[0].unit.fft_valid && dut.lane[0].unit.fft_count == 0 && fft_in_cycle < 0)
      fft_in_cycle <= cycle;
    if (!rst && dut.lane[0].unit.out_valid && dut.lane[0].unit.out_first && fft_in_cycle >= 0
        && fft_latency < 0)
      fft_latency <= cycle - fft_in_cycle;
  end

  // Record finished sets
  longint done_cycle [2][2];
  int     done_count [2][2];

  int     buffer_done_count [2];

  always_ff @(posedge clk) begin
    if (!rst && dut.set_done) begin
      done_cycle[dut.set_done_buf][dut.set_done_set] <= cycle;
      done_count[dut.set_done_buf][dut.set_done_set] <= done_count[dut.set_done_buf][dut.set_done_set] + 1;
    end
    if (!rst && prof_done && prof_set) buffer_done_count[prof_buf] <= buffer_done_count[prof_buf] + 1;
  end

  // Count expected profiles of one set
  function automatic int expected_blocks(int buffer, int set);
    int count;
    count = 0;
    for (int o = 0; o < 4; o++)
      for (int a = 0; a < 8; a++)
        for (int r = 0; r < 2; r++)
          if (expect_mem[profile_index(buffer, set, o, a, r, 0)][37]) count++;
    return count;
  endfunction

  // Clear the seen flags of one set, so that it can be correlated again
  function automatic void forget_set(int buffer, int set);
    for (int o = 0; o < 4; o++)
      for (int a = 0; a < 8; a++)
        for (int r = 0; r < 2; r++)
          for (int t = 0; t < 128; t++)
            seen[profile_index(buffer, set, o, a, r, t)] = 1'b0;
  endfunction

  function automatic int missing_lags(int buffer, int set);
    int count;
    count = 0;
    for (int o = 0; o < 4; o++)
      for (int a = 0; a < 8; a++)
        for (int r = 0; r < 2; r++)
          for (int t = 0; t < 128; t++)
            if (expect_mem[profile_index(buffer, set, o, a, r, t)][37]
                && !seen[profile_index(buffer, set, o, a, r, t)]) count++;
    return count;
  endfunction

  // Count block periods of the shortest schedule
  function automatic int periods(int buffer, int set);
    int per_occ [4];
    int total, most;
    total = 0;
    most = 0;
    for (int o = 0; o < 4; o++) begin
      per_occ[o] = 0;
      for (int a = 0; a < 8; a++)
        for (int r = 0; r < 2; r++)
          if (expect_mem[profile_index(buffer, set, o, a, r, 0)][37]) per_occ[o]++;
      total += per_occ[o];
      if (per_occ[o] > most) most = per_occ[o];
    end
    return (most > (total + 2) / 3) ? most : (total + 2) / 3;
  endfunction

  task automatic check(input bit condition, input string text);
    if (condition) begin
      passed++;
      $display("PASS %s", text);
    end else begin
      failed++;
      $display("FAIL %s", text);
    end
  endtask

  // Run the case
  initial begin
    int file, gap, buffer, set, timed, code, missing, expected, bound;
    longint start;

    if (!$value$plusargs("case=%s", case_dir)) begin
      $display("FAIL no +case= given");
      $display("0 passed, 1 failed");
      $finish;
    end
    $display("case %s", case_dir);
    $readmemh({case_dir, "/acc.mem"}, acc_mem);
    $readmemh({case_dir, "/expect.mem"}, expect_mem);
    $readmemh({case_dir, "/table.mem"}, table_mem);
    for (int b = 0; b < 2; b++) begin
      act_occ_en[b] = table_mem[b][59:56];
      act_root[b]   = table_mem[b][55:0];
    end

    repeat (10) @(posedge clk);
    rst = 1'b0;
    repeat (300) @(posedge clk);

    file = $fopen({case_dir, "/events.txt"}, "r");
    if (file == 0) begin
      $display("FAIL cannot open events.txt");
      failed++;
    end
    while (file != 0 && !$feof(file)) begin
      code = $fscanf(file, "%d %d %d %d\n", gap, buffer, set, timed);
      if (code != 4) begin
        if (code > 0) begin
          $display("FAIL unparsed line in events.txt");
          failed++;
        end
        break;
      end
      repeat (gap) @(posedge clk);
      // Accept a repeated set only after the earlier one is done
      if (done_count[buffer][set] == set_events[buffer][set]) forget_set(buffer, set);
      set_ready[buffer][set] = 1'b1;
      set_events[buffer][set]++;
      acc_done     = 1'b1;
      acc_done_buf = 1'(buffer);
      acc_done_set = 1'(set);
      start = cycle;
      expected = expected_blocks(buffer, set);
      $display("set buffer %0d %s: %0d blocks, %0d periods", buffer, set ? "L" : "E",
               expected, periods(buffer, set));
      @(posedge clk);
      acc_done = 1'b0;
      if (timed) begin
        int done_before;
        done_before = done_count[buffer][set];
        while (done_count[buffer][set] == done_before && cycle - start < 20000) @(posedge clk);
        // Allow 128 cycles to the load phase, 4 to the first issue, one period per block
        // after the first, the lead, the transform latency, 127 more outputs, three power
        // stages and the done register.
        bound = periods(buffer, set) * 128 + dut.LEAD + int'(fft_latency) + 135;
        check(done_count[buffer][set] == done_before + 1,
              $sformatf("profiles done for buffer %0d set %0d", buffer, set));
        check(done_cycle[buffer][set] - start <= bound,
              $sformatf("set to done %0d cycles, bound %0d", done_cycle[buffer][set] - start, bound));
        missing = missing_lags(buffer, set);
        check(missing == 0, $sformatf("all profiles before done (%0d lags missing)", missing));
      end
    end
    if (file != 0) $fclose(file);

    // Wait for queued sets to drain
    start = cycle;
    while (cycle - start < 30000) begin
      bit pending;
      pending = 1'b0;
      for (int b = 0; b < 2; b++)
        for (int s = 0; s < 2; s++)
          if (done_count[b][s] < set_events[b][s]) pending = 1'b1;
      if (!pending) break;
      @(posedge clk);
    end
    repeat (500) @(posedge clk);
    for (int b = 0; b < 2; b++)
      for (int s = 0; s < 2; s++)
        if (set_ready[b][s]) begin
          missing = missing_lags(b, s);
          check(missing == 0 && done_count[b][s] == set_events[b][s],
                $sformatf("buffer %0d set %0d complete: %0d lags missing, %0d done strobes",
                          b, s, missing, done_count[b][s]));
    for (int b = 0; b < 2; b++)
      check(buffer_done_count[b] == set_events[b][1],
            $sformatf("buffer %0d: %0d profiles-done strobes for %0d L sets",
                      b, buffer_done_count[b], set_events[b][1]));
        end
    check(lag_errors == 0, $sformatf("profile values (%0d blocks, %0d mismatches)",
                                     blocks_seen, lag_errors));
    check(conflicts == 0 && !read_conflict, $sformatf("one lane per unit (%0d conflicts)", conflicts));
    check(!lane_misalign, "blocks start on the FFT tick");
    check(!sched_overrun, "no scheduler overrun");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #20000000;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
