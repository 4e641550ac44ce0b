// Window selection testbench

module winsel_tb;

  import winsel_pkg::*;

  localparam int LANES    = 3;
  localparam int CHANNELS = 32;
  localparam int BINS     = 128;
  localparam int PERIOD   = 1536;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = !clk;

  // Device under test
  logic [1:0][7:0]                 blank_factor;
  logic [7:0]                      rejoin;
  logic [LANES-1:0]                sp_valid;
  logic [LANES-1:0]                sp_first;
  logic [LANES-1:0]                sp_last;
  logic [LANES-1:0][4:0]           sp_chan;
  logic [LANES-1:0][4:0]           sp_win;
  logic [LANES-1:0]                sp_buf;
  logic [LANES-1:0]                sp_lost;
  logic [LANES-1:0][6:0]           sp_bin;
  logic [LANES-1:0][17:0]          sp_re;
  logic [LANES-1:0][17:0]          sp_im;
  logic [LANES-1:0]                ws_valid;
  logic [LANES-1:0]                ws_first;
  logic [LANES-1:0]                ws_last;
  logic [LANES-1:0][4:0]           ws_chan;
  logic [LANES-1:0][4:0]           ws_win;
  logic [LANES-1:0]                ws_buf;
  logic [LANES-1:0]                ws_lost;
  logic [LANES-1:0][6:0]           ws_bin;
  logic [LANES-1:0][17:0]          ws_re;
  logic [LANES-1:0][17:0]          ws_im;
  logic [LANES-1:0]                ws_acc_e;
  logic [LANES-1:0]                ws_acc_l;
  logic [LANES-1:0]                dec_valid;
  logic [LANES-1:0][4:0]           dec_chan;
  logic [LANES-1:0][4:0]           dec_win;
  logic [LANES-1:0]                dec_buf;
  logic [LANES-1:0][GUARD_W-1:0]   dec_guard;
  logic [LANES-1:0][FLOOR_W-1:0]   dec_floor;
  logic [LANES-1:0]                dec_blank;
  logic                            result_buf = 1'b0;
  logic [4:0]                      result_chan = '0;
  logic [WINDOWS-1:0]              result_accept;
  logic                            result_lost_any;
  logic [4:0]                      result_blank_count;

  window_select_bank #(.LANES(LANES)) dut (.*);

  // Vectors
  logic [35:0] spectrum [];
  logic        window_lost [];
  logic [39:0] expect_guard [];
  logic [43:0] expect_floor [];
  logic        expect_blank [];
  logic        expect_acc_e [];
  logic        expect_acc_l [];
  logic        expect_restart [];
  logic [7:0]  expect_bq [];
  int          slots;

  int passed = 0;
  int failed = 0;

  function automatic void check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 30) $display("FAIL %s", message);
    end
  endfunction

  function automatic int window_index(input int slot, input int chan, input int win);
    return (slot * CHANNELS + chan) * WINDOWS + win;
  endfunction

  // Read one vector file
  task automatic open_vectors(input string path, output int handle);
    string header;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("FAIL cannot open %s", path);
      $display("0 passed, 1 failed");
      $finish;
    end
    void'($fgets(header, handle));
  endtask

  task automatic load(input string folder);
    int    handle;
    int    count;
    int    fields;
    string line;
    logic [63:0] value [9];

    // Spectra in
    open_vectors({folder, "/winsel_in.hex"}, handle);
    spectrum    = new [16 * CHANNELS * WINDOWS * BINS];
    window_lost = new [16 * CHANNELS * WINDOWS];
    count = 0;
    while ($fgets(line, handle) > 0) begin
      fields = $sscanf(line, "%h %h %h %h %h %h %h", value[0], value[1], value[2], value[3],
                       value[4], value[5], value[6]);
      if (fields != 7) begin
        check(0, $sformatf("unparsed line in winsel_in.hex: %s", line));
        continue;
      end
      spectrum[count] = {value[4][17:0], value[5][17:0]};
      window_lost[count / BINS] = value[6][0];
      count++;
    end
    $fclose(handle);
    slots = count / (CHANNELS * WINDOWS * BINS);
    $display("loaded %0d spectrum bins, %0d slots", count, slots);

    // Expected decisions
    open_vectors({folder, "/winsel_out.hex"}, handle);
    expect_guard = new [slots * CHANNELS * WINDOWS];
    expect_floor = new [slots * CHANNELS * WINDOWS];
    expect_blank = new [slots * CHANNELS * WINDOWS];
    expect_acc_e = new [slots * CHANNELS * WINDOWS];
    expect_acc_l = new [slots * CHANNELS * WINDOWS];
    count = 0;
    while ($fgets(line, handle) > 0) begin
      fields = $sscanf(line, "%h %h %h %h %h %h %h %h %h", value[0], value[1], value[2],
                       value[3], value[4], value[5], value[6], value[7], value[8]);
      if (fields != 9 || count >= slots * CHANNELS * WINDOWS) begin
        check(0, $sformatf("unparsed line in winsel_out.hex: %s", line));
        continue;
      end
      expect_guard[count] = value[3][39:0];
      expect_floor[count] = value[4][43:0];
      expect_blank[count] = value[5][0];
      expect_acc_e[count] = value[6][0];
      expect_acc_l[count] = value[7][0];
      count++;
    end
    $fclose(handle);
    check(count == slots * CHANNELS * WINDOWS, "winsel_out.hex record count");

    // Slot controls
    open_vectors({folder, "/winsel_ctl.hex"}, handle);
    expect_restart = new [slots * CHANNELS];
    expect_bq      = new [slots];
    count = 0;
    while ($fgets(line, handle) > 0) begin
      fields = $sscanf(line, "%h %h %h %h %h", value[0], value[1], value[2], value[3], value[4]);
      if (fields != 5 || count >= slots * CHANNELS) begin
        check(0, $sformatf("unparsed line in winsel_ctl.hex: %s", line));
        continue;
      end
      expect_restart[count]          = value[2][0];
      expect_bq[count / CHANNELS]    = value[4][7:0];
      count++;
    end
    $fclose(handle);
    check(count == slots * CHANNELS, "winsel_ctl.hex record count");
  endtask

  // Lane schedule
  // In each 128-cycle step the three lanes take three different occasions, as the window
  // scheduler does, and odd periods run the steps backwards so that a channel can be last in
  // one period and first in the next.
  int schedule [11][LANES];

  function automatic void build_schedule();
    int used [4];
    used = '{default: 0};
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
  endfunction

  function automatic logic [6:0] bit_reverse(input logic [6:0] value);
    return {<<{value}};
  endfunction

  // Drive every slot
  int corrupt_window = -1;

  task automatic drive_slot(input int slot, input int stop_window = WINDOWS);
    for (int a = 0; a < 8; a++) begin
      bit all;
      all = slot > 0;
      for (int o = 0; o < 4; o++)
        all &= expect_restart[slot * CHANNELS + 8 * o + a];
      rejoin[a] = all;
    end
    blank_factor[slot % 2] = expect_bq[slot];

    for (int win = 0; win < WINDOWS; win++) begin
      for (int position = 0; position < 11; position++) begin
        int step;
        if (win == stop_window && position == 5)
          return;
        step = win % 2 == 1 ? 10 - position : position;
        for (int index = 0; index < BINS; index++) begin
          for (int lane = 0; lane < LANES; lane++) begin
            int chan;
            int bin;
            int base;
            chan = schedule[step][lane];
            bin  = int'(bit_reverse(7'(index)));
            base = window_index(slot, chan < 0 ? 0 : chan, win);
            sp_valid[lane] = chan >= 0;
            sp_first[lane] = index == 0;
            sp_last[lane]  = index == BINS - 1;
            sp_chan[lane]  = 5'(chan);
            sp_win[lane]   = 5'(win);
            sp_buf[lane]   = 1'(slot);
            sp_lost[lane]  = window_lost[base];
            sp_bin[lane]   = 7'(bin);
            {sp_re[lane], sp_im[lane]} = spectrum[base * BINS + bin];
          end
          @(negedge clk);
          rejoin = '0;
        end
      end
      sp_valid = '0;
      repeat (PERIOD - 11 * BINS) @(negedge clk);
    end
  endtask

  // Check decisions
  int decided [CHANNELS];
  int released [CHANNELS];
  int released_bin [CHANNELS];
  int released_ok [CHANNELS];

  always @(posedge clk) begin
    if (!rst) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (dec_valid[lane]) begin
          int chan;
          int slot;
          int win;
          int index;
          logic [39:0] want_guard;
          chan  = int'(dec_chan[lane]);
          slot  = decided[chan] / WINDOWS;
          win   = decided[chan] % WINDOWS;
          index = window_index(slot, chan, win);
          want_guard = index == corrupt_window ? expect_guard[index] ^ 40'h1
                                               : expect_guard[index];
          check(dec_win[lane] == 5'(win) && dec_buf[lane] == 1'(slot) &&
                dec_guard[lane] == want_guard && dec_floor[lane] == expect_floor[index] &&
                dec_blank[lane] == expect_blank[index],
                $sformatf("decision slot %0d chan %0d win %0d: got win %0d G %h F %h blank %0d, expected G %h F %h blank %0d",
                          slot, chan, win, dec_win[lane], dec_guard[lane], dec_floor[lane],
                          dec_blank[lane], want_guard, expect_floor[index],
                          expect_blank[index]));
          decided[chan]++;
        end

        // Check delayed spectra
        if (ws_valid[lane]) begin
          int chan;
          int slot;
          int win;
          int index;
          int bin;
          logic signed [17:0] want_re;
          logic signed [17:0] want_im;
          bit good;
          chan  = int'(ws_chan[lane]);
          slot  = released[chan] / WINDOWS;
          win   = released[chan] % WINDOWS;
          index = window_index(slot, chan, win);
          bin   = released_bin[chan];
          {want_re, want_im} = spectrum[index * BINS + bin];
          if (win % 2 == 0 && bin % 2 == 1) begin
            want_re = -want_re;
            want_im = -want_im;
          end
          good = ws_win[lane] == 5'(win) && ws_buf[lane] == 1'(slot) &&
                 ws_bin[lane] == 7'(bin) && ws_first[lane] == (bin == 0) &&
                 ws_last[lane] == (bin == BINS - 1) && ws_lost[lane] == window_lost[index] &&
                 $signed(ws_re[lane]) == want_re && $signed(ws_im[lane]) == want_im &&
                 ws_acc_e[lane] == expect_acc_e[index] && ws_acc_l[lane] == expect_acc_l[index];
          if (!good && released_ok[chan] == 1)
            $display("  mismatch slot %0d chan %0d win %0d bin %0d: got bin %0d %0d %0d e%0d l%0d, expected %0d %0d e%0d l%0d",
                     slot, chan, win, bin, ws_bin[lane], $signed(ws_re[lane]),
                     $signed(ws_im[lane]), ws_acc_e[lane], ws_acc_l[lane], want_re, want_im,
                     expect_acc_e[index], expect_acc_l[index]);
          if (!good)
            released_ok[chan] = 0;
          if (bin == BINS - 1) begin
            check(released_ok[chan] == 1,
                  $sformatf("released window slot %0d chan %0d win %0d", slot, chan, win));
            released_ok[chan] = 1;
            released_bin[chan] = 0;
            released[chan]++;
          end else begin
            released_bin[chan]++;
          end
        end
      end
    end
  end

  // Check per-buffer results through the read port
  task automatic check_slot(input int slot);
    for (int chan = 0; chan < CHANNELS; chan++) begin
      logic [WINDOWS-1:0] want_accept;
      int want_blanks;
      bit want_lost;
      result_buf  = 1'(slot);
      result_chan = 5'(chan);
      repeat (2) @(negedge clk);
      want_blanks = 0;
      want_lost   = 0;
      for (int win = 0; win < WINDOWS; win++) begin
        int index;
        index = window_index(slot, chan, win);
        want_accept[win] = !window_lost[index] && !expect_blank[index];
        want_blanks += int'(expect_blank[index]);
        want_lost |= window_lost[index];
      end
      check(result_accept == want_accept && result_blank_count == 5'(want_blanks) &&
            result_lost_any == want_lost,
            $sformatf("slot %0d chan %0d results: accept %h blanks %0d lost %0d, expected %h %0d %0d",
                      slot, chan, result_accept, result_blank_count, result_lost_any,
                      want_accept, want_blanks, want_lost));
    end
  endtask

  initial begin
    string folder;
    if (!$value$plusargs("vectors=%s", folder))
      folder = "build/vectors/unit_basic";
    void'($value$plusargs("corrupt=%d", corrupt_window));
    build_schedule();
    load(folder);
    decided      = '{default: 0};
    released     = '{default: 0};
    released_bin = '{default: 0};
    released_ok  = '{default: 1};
    sp_valid     = '0;
    rejoin       = '0;
    blank_factor = '0;

    repeat (10) @(negedge clk);
    rst = 1'b0;
    repeat (5) @(negedge clk);

    for (int slot = 0; slot < slots; slot++) begin
      $display("slot %0d: driving %0d windows on %0d lanes", slot, CHANNELS * WINDOWS, LANES);
      drive_slot(slot);
      repeat (400) @(negedge clk);
      check_slot(slot);
      $display("slot %0d: %0d passed, %0d failed so far", slot, passed, failed);
    end

    for (int chan = 0; chan < CHANNELS; chan++)
      check(decided[chan] == slots * WINDOWS && released[chan] == slots * WINDOWS,
            $sformatf("chan %0d decided %0d released %0d windows", chan, decided[chan],
                      released[chan]));

    // Reset, then cut the first slot short with a second reset
    // After each reset the lanes must start from the power-up state, and a window may begin
    // in the first cycle after the reset ends.
    for (int attempt = 0; attempt < 2; attempt++) begin
      int quiet;
      rst = 1'b1;
      sp_valid = '0;
      quiet = 0;
      for (int cycle = 0; cycle < 5; cycle++) begin
        result_chan = 5'(cycle);
        @(negedge clk);
        quiet += int'(ws_valid == '0 && dec_valid == '0 && result_accept == '0 &&
                      result_blank_count == '0 && !result_lost_any);
      end
      check(quiet == 5, $sformatf("reset %0d: outputs quiet during reset", attempt));
      decided      = '{default: 0};
      released     = '{default: 0};
      released_bin = '{default: 0};
      released_ok  = '{default: 1};
      rst = 1'b0;
      if (attempt == 0) begin
        $display("reset: slot 0 again, cut short by a reset in window 12");
        drive_slot(0, 12);
      end else begin
        $display("reset: slot 0 again, its first window in the first cycle after reset");
        drive_slot(0);
        repeat (400) @(negedge clk);
        check_slot(0);
        for (int chan = 0; chan < CHANNELS; chan++)
          check(decided[chan] == WINDOWS && released[chan] == WINDOWS,
                $sformatf("after reset chan %0d decided %0d released %0d windows", chan,
                          decided[chan], released[chan]));
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
