// Extractor testbench

module extractor_tb;

  localparam int SLOT_INPUT = 15360;
  localparam int MAX_SLOTS = 6;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic smp_stb = 1'b0;
  logic [13:0] smp_n = '0;
  logic slot_buf = 1'b0;
  logic [3:0][9:0] occ_kf;
  logic signed [11:0] ant_re [8];
  logic signed [11:0] ant_im [8];
  logic [7:0] ant_lost;
  logic [7:0] ch_valid, ch_slot, ch_lost;
  logic [1:0] ch_occ [8];
  logic [10:0] ch_j [8];
  logic signed [15:0] ch_re [8];
  logic signed [15:0] ch_im [8];

  for (genvar a = 0; a < 8; a++) begin : g_ant
    extractor dut (
      .clk(clk), .rst(rst), .smp_stb(smp_stb), .smp_n(smp_n), .slot_buf(slot_buf),
      .occ_kf(occ_kf), .ant_re(ant_re[a]), .ant_im(ant_im[a]), .ant_lost(ant_lost[a]),
      .ch_valid(ch_valid[a]), .ch_occ(ch_occ[a]), .ch_j(ch_j[a]), .ch_slot(ch_slot[a]),
      .ch_re(ch_re[a]), .ch_im(ch_im[a]), .ch_lost(ch_lost[a]));
  end

  always #5 clk = ~clk;

  // Count cycles and note the cycle of each input strobe. Occasion o of output j must leave
  // 65 + o cycles after the strobe of input 8j + 98, the figure of the latency derivation.
  int latency_expected = 65;
  int unsigned cycle = 0;
  int unsigned strobe_cycle [SLOT_INPUT];

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (smp_stb) strobe_cycle[smp_n] <= cycle;
  end

  int unsigned passed = 0, failed = 0;
  string vectors, line, header;
  int corrupt = 0;
  int stale_start = 0;
  logic [9:0] kf_table [MAX_SLOTS + 1][4];

  // Read the kf of every input slot
  task automatic load_kf();
    int fd, slot, occ;
    logic [9:0] kf;
    fd = $fopen({vectors, "/extractor_kf.hex"}, "r");
    if (fd == 0) $fatal(1, "cannot open %s/extractor_kf.hex", vectors);
    if ($fgets(header, fd) == 0) $fatal(1, "extractor_kf.hex is empty");
    if (header != "# fields: slot:8 occ:2 kf:10\n")
      $fatal(1, "unexpected header in extractor_kf.hex: %s", header);
    while ($fgets(line, fd) > 0) begin
      if ($sscanf(line, "%h %h %h", slot, occ, kf) != 3)
        $fatal(1, "unparsed line in extractor_kf.hex: %s", line);
      kf_table[slot][occ] = kf;
    end
    $fclose(fd);
  endtask

  // Expected outputs, indexed by slot, antenna, occasion and j
  logic [32:0] expected [MAX_SLOTS][8][4][1920];
  bit          present [MAX_SLOTS][8][4][1920];
  bit          matched [MAX_SLOTS][8][4][1920];
  int          slots_expected = 0;
  int          input_slot = 0;
  int          compared = 0, skipped = 0, lost_after_reset = 0;
  int          reset_at = -1, reset_slot = -1;
  bit          reset_done = 0;

  // Outputs that reach back before a reset in mid-traffic must come out lost
  function automatic bit after_reset(input int slot, input int j);
    return reset_done && (slot == reset_slot || (slot == reset_slot + 1 && j < 13));
  endfunction

  task automatic check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      if (failed <= 20) $display("FAIL %s", what);
    end
  endtask

  // Read the model outputs, ordered by slot and j
  task automatic load_expected();
    int fd, antenna, occ, j, lost, slot, last_j;
    logic [15:0] re, im;
    fd = $fopen({vectors, "/extractor_out.hex"}, "r");
    if (fd == 0) $fatal(1, "cannot open %s/extractor_out.hex", vectors);
    if ($fgets(header, fd) == 0) $fatal(1, "extractor_out.hex is empty");
    if (header != "# fields: antenna:3 occ:2 j:11 re:16 im:16 lost:1\n")
      $fatal(1, "unexpected header in extractor_out.hex: %s", header);
    slot = 0;
    last_j = 0;
    while ($fgets(line, fd) > 0) begin
      if ($sscanf(line, "%h %h %h %h %h %h", antenna, occ, j, re, im, lost) != 6)
        $fatal(1, "unparsed line in extractor_out.hex: %s", line);
      if (j < last_j) slot++;
      last_j = j;
      if (slot >= MAX_SLOTS) $fatal(1, "more than %0d slots", MAX_SLOTS);
      expected[slot][antenna][occ][j] = {lost[0], re, im};
      present[slot][antenna][occ][j] = 1'b1;
    end
    slots_expected = slot + 1;
    $fclose(fd);
  endtask

  // Compare every output with the model
  always @(negedge clk) begin
    for (int a = 0; a < 8; a++) begin
      if (!rst && ch_valid[a]) begin
        int slot;
        slot = (ch_slot[a] == input_slot[0]) ? input_slot : input_slot - 1;
        if (slot < 0 || slot >= slots_expected || !present[slot][a][ch_occ[a]][ch_j[a]]) begin
          // Outputs of the slot before the stream are lost, those after it are not in the model
          check((slot < 0 && ch_lost[a]) || slot >= slots_expected, $sformatf("unexpected output a%0d o%0d j%0d slot %0d",
                                                  a, ch_occ[a], ch_j[a], slot));
          skipped++;
        end else if (after_reset(slot, ch_j[a])) begin
          check(ch_lost[a], $sformatf("slot %0d a%0d o%0d j%0d after the reset is not lost",
                                      slot, a, ch_occ[a], ch_j[a]));
          lost_after_reset++;
        end else begin
          logic [32:0] want;
          int source, latency;
          source = (8 * ch_j[a] + 98) % SLOT_INPUT;
          latency = cycle - strobe_cycle[source] - ch_occ[a];
          check(latency == latency_expected, $sformatf("slot %0d a%0d o%0d j%0d: latency %0d",
                                              slot, a, ch_occ[a], ch_j[a], latency));
          want = expected[slot][a][ch_occ[a]][ch_j[a]];
          check({ch_lost[a], ch_re[a], ch_im[a]} == want,
                $sformatf("slot %0d a%0d o%0d j%0d: got %0d %0d lost %0d, model %0d %0d lost %0d",
                          slot, a, ch_occ[a], ch_j[a], ch_re[a], ch_im[a], ch_lost[a],
                          $signed(want[31:16]), $signed(want[15:0]), want[32]));
          check(!matched[slot][a][ch_occ[a]][ch_j[a]], "output repeated");
          matched[slot][a][ch_occ[a]][ch_j[a]] = 1'b1;
          compared++;
        end
      end
    end
  end

  initial begin
    int fd, n, antenna, lost, count, last_n;
    logic [11:0] re, im;
    if (!$value$plusargs("vectors=%s", vectors)) $fatal(1, "missing +vectors=DIR");
    void'($value$plusargs("corrupt=%d", corrupt));
    void'($value$plusargs("reset_at=%d", reset_at));
    void'($value$plusargs("stale_start=%d", stale_start));
    void'($value$plusargs("latency=%d", latency_expected));
    load_kf();
    occ_kf[0] = -10'sd192;
    occ_kf[1] = -10'sd64;
    occ_kf[2] = 10'sd64;
    occ_kf[3] = 10'sd192;
    ant_lost = '0;
    for (int a = 0; a < 8; a++) begin
      ant_re[a] = '0;
      ant_im[a] = '0;
    end

    // Load the model outputs
    load_expected();
    $display("expecting %0d slots from %s", slots_expected, vectors);
    if (corrupt != 0) begin
      expected[1][3][2][777][20] ^= 1'b1;
      $display("corrupted one expected value");
    end

    // Leave reset
    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);

    // Drive the input samples, one strobe every third cycle
    fd = $fopen({vectors, "/extractor_in.hex"}, "r");
    if (fd == 0) $fatal(1, "cannot open %s/extractor_in.hex", vectors);
    if ($fgets(header, fd) == 0) $fatal(1, "extractor_in.hex is empty");
    if (header != "# fields: n:14 antenna:3 re:12 im:12 lost:1\n")
      $fatal(1, "unexpected header in extractor_in.hex: %s", header);
    count = 0;
    last_n = -1;
    while ($fgets(line, fd) > 0) begin
      if ($sscanf(line, "%h %h %h %h %h", n, antenna, re, im, lost) != 5)
        $fatal(1, "unparsed line in extractor_in.hex: %s", line);
      ant_re[antenna] = re;
      ant_im[antenna] = im;
      ant_lost[antenna] = lost[0];
      count++;
      if (antenna == 7) begin
        if (n == 0 && last_n > 0) begin
          input_slot++;
          $display("input slot %0d", input_slot);
        end
        last_n = n;

        // Reset in mid-traffic, with the next strobe in the first cycle after it
        if (count / 8 == reset_at) begin
          rst = 1'b1;
          repeat (4) @(negedge clk);
          reset_slot = input_slot;
          reset_done = 1'b1;
          $display("reset before input %0d of slot %0d", n, input_slot);
        end
        rst = 1'b0;

        // Present the slot's kf, or at sample 0 the copy loaded two slots before
        for (int o = 0; o < 4; o++) begin
          if (stale_start != 0 && n == 0)
            occ_kf[o] = input_slot >= 2 ? kf_table[input_slot - 2][o] : kf_table[0][o];
          else
            occ_kf[o] = kf_table[input_slot][o];
        end
        smp_n = 14'(n);
        slot_buf = input_slot[0];
        smp_stb = 1'b1;
        @(negedge clk);
        smp_stb = 1'b0;
        repeat (2) @(negedge clk);
      end
    end
    $fclose(fd);
    repeat (200) @(negedge clk);

    // Every model output must have been compared
    for (int s = 0; s < slots_expected; s++)
      for (int a = 0; a < 8; a++)
        for (int o = 0; o < 4; o++)
          for (int j = 0; j < 1920; j++)
            if (present[s][a][o][j] && !matched[s][a][o][j] && !(reset_at >= 0 && after_reset(s, j))) begin
              check(1'b0, $sformatf("no output for slot %0d a%0d o%0d j%0d", s, a, o, j));
            end
    $display("%0d outputs compared, %0d outputs outside the model's slots skipped", compared, skipped);
    if (reset_at >= 0) $display("%0d outputs lost after the reset", lost_after_reset);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
