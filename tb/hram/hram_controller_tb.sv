// HyperRAM controller testbench

`timescale 1ns / 1ps

module hram_controller_tb;

  import hram_pkg::*;

  logic clk = 1'b0, clk_shifted = 1'b0, rst = 1'b1;

  logic        cmd_valid = 1'b0, cmd_ready, cmd_write = 1'b0;
  logic [21:0] cmd_address = '0;
  logic [8:0]  cmd_words = '0;
  logic [15:0] wr_data;
  logic        wr_taken, rd_valid, burst_done, initialized, read_fault, calibration_fault;
  logic [7:0]  calibration;
  logic [15:0] rd_data, identification;
  logic        hram_ck, hram_ck_n, hram_cs_n, hram_rst_n;
  wire         hram_rwds;
  wire  [7:0]  hram_dq;

  // Keep the bus at the board's pull-downs when nobody drives it
  pulldown (hram_rwds);
  for (genvar i = 0; i < 8; i++) begin : g_pull
    pulldown (hram_dq[i]);
  end

  hram_controller #(.AGE_BITS(16)) dut (.*);

  hram_model device (
    .ck(hram_ck), .ck_n(hram_ck_n), .cs_n(hram_cs_n), .rst_n(hram_rst_n),
    .rwds(hram_rwds), .dq(hram_dq),
    .host_dq_oe(dut.dq_oe_2), .host_rwds_oe(dut.rwds_oe_2)
  );

  logic        reg_address = 1'b0, reg_ready;
  logic [31:0] reg_rdata;

  hram_regs registers (
    .clk, .rst, .reg_address, .reg_wdata(32'hFFFF_FFFF), .reg_we(1'b0), .reg_rdata, .reg_ready,
    .initialized, .read_fault, .calibration_fault, .calibration, .identification
  );

  // Read one register word, data a cycle after the address
  task automatic read_register(input bit word, output logic [31:0] value);
    @(negedge clk);
    reg_address = word;
    @(negedge clk);
    value = reg_rdata;
  endtask

  always #5 clk = ~clk;
  always @(clk) clk_shifted <= #2.5 clk;

  int passed = 0, failed = 0;

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  // ---------------------------------------------------------------------
  // Write data source and read data sink

  logic [15:0] write_words [$];
  logic [15:0] read_words [$];
  int          taken = 0, bursts_done = 0;

  assign wr_data = write_words.size() > 0 ? write_words[0] : 16'hDEAD;

  always @(posedge clk) begin
    if (wr_taken) begin
      if (write_words.size() == 0) $display("write data taken beyond the burst");
      else void'(write_words.pop_front());
      taken++;
    end
    if (rd_valid) read_words.push_back(rd_data);
    if (burst_done) bursts_done++;
  end

  function automatic logic [15:0] pattern(input int address, input int seed);
    return 16'((address * 16'h9E37) ^ (seed * 16'h1F3D) ^ (address >> 7));
  endfunction

  // Offer one command and hold it until it is taken
  task automatic issue(input bit write, input int address, input int words);
    @(negedge clk);
    cmd_valid   = 1'b1;
    cmd_write   = write;
    cmd_address = 22'(address);
    cmd_words   = 9'(words - 1);
    #1;
    while (!cmd_ready) begin
      @(negedge clk);
      #1;
    end
    @(negedge clk);
    cmd_valid = 1'b0;
  endtask

  // Issue one burst and wait for its end
  task automatic burst(input bit write, input int address, input int words, input int seed);
    int done_before = bursts_done;
    if (write) for (int i = 0; i < words; i++) write_words.push_back(pattern(address + i, seed));
    issue(write, address, words);
    while (bursts_done == done_before) @(negedge clk);
  endtask

  // Read back a range in bursts of the given length and compare
  task automatic read_back(input int address, input int words, input int chunk, input int seed,
                           input string name);
    int errors = 0;
    read_words.delete();
    for (int offset = 0; offset < words; offset += chunk)
      burst(1'b0, address + offset, (words - offset < chunk) ? words - offset : chunk, seed);
    if (read_words.size() != words) errors++;
    for (int i = 0; i < read_words.size() && i < words; i++)
      if (read_words[i] !== pattern(address + i, seed)) begin
        if (errors < 4) $display("  word %0d: read %04h, wrote %04h", address + i, read_words[i],
                                 pattern(address + i, seed));
        errors++;
      end
    check(errors == 0, $sformatf("%s: %0d words read back in bursts of %0d", name, words, chunk));
  endtask

  // ---------------------------------------------------------------------
  // Read capture placement

  // Tap of the delay line model and the RWDS edge, set per run
  int tap_ps = 25, strobe_edge_ps = -1, dq_lag_ps = 0, rwds_late_ps = 0;

  // Put the RWDS rising edge at the given point after a rising clk edge
  // The edge leaves the device (tCKDI + tCKD) / 2 after the CK edge that the 90 degree copy
  // launches. DQ changes within 0.8 ns of RWDS on either side, the tDSS and tDSH of the budget.
  task automatic place_strobe();
    int launch_ps = (strobe_edge_ps - 2500 - rwds_late_ps) % 5000;
    if (launch_ps < 0) launch_ps += 5000;
    if (launch_ps < 1300) launch_ps += 5000;
    device.tckdi = (launch_ps - 800) / 1000.0;
    device.tckd  = (launch_ps + 800) / 1000.0;
    $display("RWDS edge %0d ps after clk at the pin: tCKDI %.2f ns, tCKD %.2f ns, DQ %0d ps late, RWDS rise %0d ps late",
             strobe_edge_ps, device.tckdi, device.tckd, dq_lag_ps, rwds_late_ps);
  endtask

  // Sampling instant after the RWDS rising edge that the calibration chose, in ps
  function automatic int sample_offset_ps();
    int edge_ps = 2500 + int'(1000.0 * (device.tckdi + device.tckd) / 2.0) + rwds_late_ps +
                  int'(dut.tap) * tap_ps;
    int offset  = ((dut.capture_shifted ? 2500 : 0) - edge_ps) % 5000;
    return offset < 0 ? offset + 5000 : offset;
  endfunction

  // The chosen instant lies half a beat after the RWDS edge, within half a sweep step
  task automatic check_placement();
    int offset = sample_offset_ps();
    $display("calibrated to %s, tap %0d of %0d ps: sampling %0d ps after the RWDS edge",
             dut.capture_shifted ? "the 90 degree copy" : "the HyperRAM clock", dut.tap, tap_ps, offset);
    check(dut.tap == dut.final_tap && dut.capture_shifted == dut.final_shifted,
          "delay and phase left at the calibration result");
    check(offset >= 2500 - 2 * tap_ps && offset <= 2500 + 2 * tap_ps,
          $sformatf("sampling instant %0d ps from the RWDS edge, %0d to %0d ps allowed", offset,
                    2500 - 2 * tap_ps, 2500 + 2 * tap_ps));
  endtask

  // ---------------------------------------------------------------------
  // Sequence

  initial begin : run
    automatic int lengths [5] = '{1, 2, 7, 64, MAX_WORDS};
    automatic int address;
    automatic int doubled_before;
    automatic longint start_time, stop_time;
    automatic int write_cycles;
    logic [31:0] register_value;

    void'($value$plusargs("delay_tap_ps=%d", tap_ps));
    void'($value$plusargs("strobe_edge_ps=%d", strobe_edge_ps));
    void'($value$plusargs("dq_lag_ps=%d", dq_lag_ps));
    void'($value$plusargs("rwds_late_ps=%d", rwds_late_ps));
    device.dq_lag    = dq_lag_ps / 1000.0;
    device.rwds_late = rwds_late_ps / 1000.0;
    if (strobe_edge_ps >= 0) place_strobe();
    $display("delay line tap %0d ps", tap_ps);

    repeat (5) @(posedge clk);
    rst = 1'b0;

    // A calibration beyond the budget must fail and be reported
    if ($test$plusargs("expect_fault")) begin
      $display("waiting for the calibration to fail");
      while (!calibration_fault && !initialized) @(posedge clk);
      repeat (20) @(posedge clk);
      check(calibration_fault, "calibration fault reported");
      check(!initialized, "HyperRAM left uninitialized");
      read_register(1'b0, register_value);
      check(register_value[2:0] == 3'b100, $sformatf("HRAM_STATUS reads %08h, fault bit alone", register_value));
      cmd_valid = 1'b1;
      cmd_write = 1'b1;
      repeat (2000) begin
        @(posedge clk);
        if (cmd_ready) break;
      end
      check(!cmd_ready, "no command taken after the failed calibration");
      cmd_valid = 1'b0;
      $display("%0d passed, %0d failed", passed, failed);
      $finish;
      disable run;
    end

    // Initialization
    check(reg_rdata == 32'h0, "HRAM_STATUS reads 0 before initialization");
    $display("waiting for initialization");
    wait (initialized || calibration_fault);
    if (!initialized) begin
      check(1'b0, $sformatf("calibration failed, HRAM_STATUS %08h", {16'd0, calibration, 5'd0,
                                                                     calibration_fault, read_fault, initialized}));
      $display("%0d passed, %0d failed", passed, failed);
      $finish;
      disable run;
    end
    $display("initialized at %.1f us", $realtime / 1000.0);
    check_placement();
    check(!calibration_fault, "no calibration fault");
    check($realtime > 150_000.0, "first access after tVCS");
    check(identification == 16'h0C81, $sformatf("identification register 0 read as %04h", identification));
    check(device.cr0 == CR0_VALUE, $sformatf("CR0 written as %04h", device.cr0));
    check(device.register_writes == 1, "one register write at start-up");
    read_register(1'b0, register_value);
    check(register_value == {16'd0, calibration, 8'h01} && reg_ready,
          $sformatf("HRAM_STATUS reads %08h", register_value));
    read_register(1'b1, register_value);
    check(register_value == 32'h0C81, $sformatf("HRAM_ID reads %08h", register_value));

    // Write bursts of several lengths, then read them back
    address = 22'h001000;
    foreach (lengths[i]) begin
      burst(1'b1, address, lengths[i], i);
      address += lengths[i] + 3;
    end
    check(taken == 1 + 2 + 7 + 64 + MAX_WORDS, $sformatf("%0d write words taken", taken));
    address = 22'h001000;
    foreach (lengths[i]) begin
      read_back(address, lengths[i], lengths[i], i, $sformatf("burst of %0d", lengths[i]));
      address += lengths[i] + 3;
    end
    read_back(22'h001013, 64, 5, 3, "unaligned bursts across a written range");

    // A placement case ends with the read-back at its own setting
    if (strobe_edge_ps >= 0) begin
      check(!read_fault, "no read word missing");
      check(device.errors == 0, $sformatf("device model found %0d protocol errors", device.errors));
      $display("%0d passed, %0d failed", passed, failed);
      $finish;
      disable run;
    end

    // Back-to-back bursts with refresh collisions among them
    $display("back-to-back bursts");
    doubled_before = device.doubled;
    write_words.delete();
    for (int i = 0; i < 8 * MAX_WORDS; i++) write_words.push_back(pattern(22'h200000 + i, 9));
    start_time = $time;
    for (int b = 0; b < 8; b++) issue(1'b1, 22'h200000 + b * MAX_WORDS, MAX_WORDS);
    while (!cmd_ready) @(negedge clk);
    stop_time = $time;
    write_cycles = int'((stop_time - start_time) / 10);
    $display("8 bursts of %0d words in %0d clocks, %.1f MB/s", MAX_WORDS, write_cycles,
             8.0 * 2 * MAX_WORDS / (write_cycles * 10.0) * 1000.0);
    check(device.doubled - doubled_before >= 2, "refresh collisions doubled the latency");
    check(device.doubled_writes > 0 && device.doubled_reads > 0,
          "doubled latency seen on writes and on reads");
    read_back(22'h200000, 8 * MAX_WORDS, MAX_WORDS, 9, "back-to-back bursts");

    // Recalibration before a read once the last one has aged
    $display("waiting for the calibration to age");
    while (!dut.stale) @(posedge clk);
    read_back(22'h001009, 7, 7, 2, "read after recalibration");
    check(!dut.stale, "calibration renewed by the read");
    check_placement();

    // HyperRAM reset in the middle of a write burst
    $display("reset in the middle of a write burst");
    for (int i = 0; i < MAX_WORDS; i++) write_words.push_back(pattern(22'h300000 + i, 11));
    issue(1'b1, 22'h300000, MAX_WORDS);
    repeat (100) @(negedge clk);
    rst = 1'b1;
    #1;
    check(hram_cs_n && !hram_rst_n && !cmd_ready, "reset raises CS#, lowers RESET# and drops cmd_ready at once");
    repeat (3) @(negedge clk);
    rst = 1'b0;
    write_words.delete();
    check(!initialized && reg_rdata == 32'h0, "reset clears initialized and HRAM_STATUS");

    // Offer a read in the first cycle after the reset, taken once initialized again
    begin
      automatic int done_before = bursts_done;
      automatic longint released = $time;
      read_words.delete();
      cmd_valid   = 1'b1;
      cmd_write   = 1'b0;
      cmd_address = 22'h001013;
      cmd_words   = 9'd63;
      @(posedge clk);
      #1;
      check(!cmd_ready, "no command taken in the first cycle after the reset");
      while (!(cmd_ready && cmd_valid)) @(negedge clk);
      check(initialized, "command taken only after initialization");
      $display("initialized again %.1f us after the reset", ($time - released) / 1000.0);
      check(($time - released) / 1000.0 < 172.0, "initialized within 172 us of the reset");
      @(negedge clk);
      cmd_valid = 1'b0;
      while (bursts_done == done_before) @(negedge clk);
      begin
        automatic int errors = read_words.size() == 64 ? 0 : 1;
        foreach (read_words[i]) if (read_words[i] !== pattern(22'h001013 + i, 3)) errors++;
        if (errors) $display("  %0d words, first %04h, %0d differ, delay tap %0d, phase %0d",
                             read_words.size(), read_words[0], errors, dut.tap, dut.capture_shifted);
        check(errors == 0, "data written before the reset read back");
      end
    end
    check(device.register_writes == 2 && device.resets == 1, "CR0 written again after the reset");
    check_placement();

    check(!read_fault, "no read word missing");
    check(device.errors == 0, $sformatf("device model found %0d protocol errors", device.errors));
    $display("%0d bursts, %0d doubled, %0d words written, %0d words read", device.transactions,
             device.doubled, device.words_written, device.words_read);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
