// FFT core testbench

module fft128_sdf_tb;

  import prach_tables_pkg::*;

  localparam int MAX_WINDOWS = 512;
  localparam int LATENCY = 153;

  logic clk = 1'b0;
  logic rst = 1'b1;
  logic blk_tick, in_valid, out_valid, out_first, out_last;
  logic signed [15:0] in_re, in_im;
  logic signed [17:0] out_re, out_im;
  logic [15:0] in_tag, out_tag;
  logic [6:0] out_bin;

  int unsigned passed = 0, failed = 0;
  int windows = 0;
  logic signed [15:0] x_re [MAX_WINDOWS][128];
  logic signed [15:0] x_im [MAX_WINDOWS][128];
  logic signed [17:0] y_re [MAX_WINDOWS][128];
  logic signed [17:0] y_im [MAX_WINDOWS][128];
  int window_id [MAX_WINDOWS];
  bit window_seen [MAX_WINDOWS];
  int start_cycle [MAX_WINDOWS];
  int cycle = 0;
  string vectors, line, header;
  int corrupt = 0;

  fft128_sdf #(.TAG_W(16)) dut (.*);

  always #5 clk = ~clk;
  always @(posedge clk) cycle <= cycle + 1;

  task automatic check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      if (failed <= 20) $display("FAIL %s", what);
    end
  endtask

  // Read one vector file into the window arrays
  task automatic load(input string name, input bit is_input);
    int fd, window, index, last_window;
    logic [17:0] re, im;
    fd = $fopen({vectors, "/", name}, "r");
    if (fd == 0) $fatal(1, "cannot open %s/%s", vectors, name);
    if ($fgets(header, fd) == 0) $fatal(1, "%s is empty", name);
    if (is_input && header != "# fields: window:16 index:7 re:16 im:16\n")
      $fatal(1, "unexpected header in %s: %s", name, header);
    if (!is_input && header != "# fields: window:16 bin:7 re:18 im:18\n")
      $fatal(1, "unexpected header in %s: %s", name, header);
    last_window = -1;
    if (is_input) windows = 0;
    while ($fgets(line, fd) > 0) begin
      int slot;
      if ($sscanf(line, "%h %h %h %h", window, index, re, im) != 4)
        $fatal(1, "unparsed line in %s: %s", name, line);
      if (is_input) begin
        if (window != last_window) begin
          if (windows == MAX_WINDOWS) $fatal(1, "too many windows");
          window_id[windows] = window;
          windows++;
          last_window = window;
        end
        x_re[windows-1][index] = re[15:0];
        x_im[windows-1][index] = im[15:0];
      end else begin
        slot = -1;
        for (int k = 0; k < windows; k++) if (window_id[k] == window) slot = k;
        if (slot < 0) $fatal(1, "output window %0d has no input", window);
        y_re[slot][index] = re;
        y_im[slot][index] = im;
      end
    end
    $fclose(fd);
  endtask

  // Compare every output with the model
  int out_count = 0;
  int expect_index = 0;
  int current = -1;
  always @(negedge clk) begin
    if (out_valid) begin
      if (out_first) begin
        current = -1;
        for (int k = 0; k < windows; k++) if (window_id[k] == int'(out_tag)) current = k;
        check(current >= 0, $sformatf("unknown tag %0d", out_tag));
        if (current >= 0) begin
          check(!window_seen[current], $sformatf("window %0d twice", out_tag));
          window_seen[current] = 1'b1;
          check(cycle - start_cycle[current] == LATENCY,
                $sformatf("window %0d latency %0d", out_tag, cycle - start_cycle[current]));
        end
        expect_index = 0;
      end
      check(out_bin == {<<{7'(expect_index)}}, $sformatf("bin order at %0d", expect_index));
      check(out_last == (expect_index == 127), "last flag");
      if (current >= 0) begin
        check(out_re == y_re[current][out_bin] && out_im == y_im[current][out_bin],
              $sformatf("window %0d bin %0d: got %0d %0d, model %0d %0d", out_tag, out_bin,
                        out_re, out_im, y_re[current][out_bin], y_im[current][out_bin]));
      end
      expect_index++;
      out_count++;
    end
  end

  initial begin
    int gap;
    if (!$value$plusargs("vectors=%s", vectors)) $fatal(1, "missing +vectors=DIR");
    void'($value$plusargs("corrupt=%d", corrupt));

    // Check the W_8 constants that the core builds in
    check(tw8_re(1) == 23170 && tw8_im(1) == -23170, "W_8^1");
    check(tw8_re(2) == 0 && tw8_im(2) == -32768, "W_8^2");
    check(tw8_re(3) == -23170 && tw8_im(3) == -23170, "W_8^3");

    // Load the vectors
    load("fft_in.hex", 1'b1);
    load("fft_out.hex", 1'b0);
    $display("loaded %0d windows from %s", windows, vectors);
    if (corrupt != 0) begin
      y_re[windows / 2][37] = y_re[windows / 2][37] + 18'sd1;
      $display("corrupted one expected value");
    end

    // Leave reset
    in_valid = 1'b0;
    in_re = '0;
    in_im = '0;
    in_tag = '0;
    repeat (4) @(negedge clk);
    rst = 1'b0;

    // Feed the windows, skipping some blocks
    gap = 0;
    for (int w = 0; w < windows; w++) begin
      @(negedge clk);
      while (!blk_tick) begin
        in_valid = 1'b0;
        @(negedge clk);
      end
      if (w % 7 == 3 && gap == 0) begin
        in_valid = 1'b0;
        gap = 1;
        w--;
        continue;
      end
      gap = 0;
      start_cycle[w] = cycle;
      if (w % 50 == 0) $display("window %0d of %0d", w, windows);
      for (int n = 0; n < 128; n++) begin
        if (n > 0) @(negedge clk);
        in_valid = 1'b1;
        in_re = x_re[w][n];
        in_im = x_im[w][n];
        in_tag = 16'(window_id[w]);
      end
    end
    @(negedge clk);
    in_valid = 1'b0;
    repeat (LATENCY + 300) @(negedge clk);

    // Every window must have come out
    for (int w = 0; w < windows; w++) check(window_seen[w], $sformatf("window %0d missing", window_id[w]));
    $display("%0d outputs compared", out_count);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
