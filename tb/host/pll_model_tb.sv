// PLL model testbench

module pll_model_tb;

  logic ref_clk = 0, clk25 = 0;
  logic clk_dsp, dsp_lock;
  logic clk_host, clk_host_shifted, clk_hram, clk_hram_shifted, host_lock;
  bit   ref_running = 1;

  int passed = 0, failed = 0;

  always #(1000.0 / 30.72 / 2) if (ref_running) ref_clk = ~ref_clk;
  always #20.0 clk25 = ~clk25;

  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(3), .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(6), .CLKOP_CPHASE(2)
  ) dsp_pll (
    .CLKI(ref_clk), .CLKFB(clk_dsp), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(clk_dsp), .CLKOS(), .CLKOS2(), .CLKOS3(), .LOCK(dsp_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(5),
    .CLKOP_ENABLE("ENABLED"),  .CLKOP_DIV(4),  .CLKOP_CPHASE(1),  .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"),  .CLKOS_DIV(4),  .CLKOS_CPHASE(2),  .CLKOS_FPHASE(0),
    .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(5), .CLKOS2_CPHASE(1), .CLKOS2_FPHASE(0),
    .CLKOS3_ENABLE("ENABLED"), .CLKOS3_DIV(5), .CLKOS3_CPHASE(2), .CLKOS3_FPHASE(2)
  ) host_pll (
    .CLKI(clk25), .CLKFB(clk_host), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(clk_host), .CLKOS(clk_host_shifted), .CLKOS2(clk_hram), .CLKOS3(clk_hram_shifted),
    .LOCK(host_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  // Measure the period of a clock over 100 cycles
  task automatic period_of(ref logic clock, output realtime period);
    realtime start;
    @(posedge clock);
    start = $realtime;
    repeat (100) @(posedge clock);
    period = ($realtime - start) / 100.0;
  endtask

  int dsp_edges = 0;
  bit counting = 0;

  // Count output edges while LOCK is low
  // Eight reference periods of outputs come before LOCK. An edge in the time step of LOCK may
  // fall on either side of it, so one edge more is accepted.
  int dsp_unlocked = 0, host_unlocked = 0, hram_unlocked = 0;

  always @(posedge clk_dsp)  if (!dsp_lock)  dsp_unlocked++;
  always @(posedge clk_host) if (!host_lock) host_unlocked++;
  always @(posedge clk_hram) if (!host_lock) hram_unlocked++;

  always @(posedge clk_dsp) if (counting) dsp_edges++;

  realtime period, rise_host, rise_shifted, rise_hram, rise_hram_shifted;

  initial begin
    $display("pll_model_tb: start");
    check(!dsp_lock && !host_lock, "no lock before the reference runs");
    wait (dsp_lock && host_lock);
    check(1, $sformatf("both lock, at %0t", $realtime));
    check(dsp_unlocked inside {[24:25]}, $sformatf("%0d DSP clock edges before lock, 24 expected", dsp_unlocked));
    check(host_unlocked inside {[40:41]}, $sformatf("%0d host clock edges before lock, 40 expected", host_unlocked));
    check(hram_unlocked inside {[32:33]}, $sformatf("%0d HyperRAM clock edges before lock, 32 expected", hram_unlocked));

    period_of(clk_dsp, period);
    check(period > 10.850 && period < 10.852, $sformatf("DSP clock period %.4f ns (92.16 MHz)", period));
    period_of(clk_host, period);
    check(period > 7.999 && period < 8.001, $sformatf("host clock period %.4f ns", period));
    period_of(clk_hram, period);
    check(period > 9.999 && period < 10.001, $sformatf("HyperRAM clock period %.4f ns", period));

    @(posedge clk_host) rise_host = $realtime;
    @(posedge clk_host_shifted) rise_shifted = $realtime;
    check(rise_shifted - rise_host > 1.99 && rise_shifted - rise_host < 2.01,
          $sformatf("shifted host clock lags by %.3f ns (90 degrees)", rise_shifted - rise_host));
    @(posedge clk_hram) rise_hram = $realtime;
    @(posedge clk_hram_shifted) rise_hram_shifted = $realtime;
    check(rise_hram_shifted - rise_hram > 2.49 && rise_hram_shifted - rise_hram < 2.51,
          $sformatf("shifted HyperRAM clock lags by %.3f ns (90 degrees)", rise_hram_shifted - rise_hram));

    // Count DSP edges over 1 ms of reference
    @(negedge ref_clk);
    dsp_edges = 0;
    counting = 1;
    repeat (30720) @(negedge ref_clk);
    counting = 0;
    check(dsp_edges == 92160, $sformatf("%0d DSP edges in 30720 reference periods, 92160 expected", dsp_edges));

    ref_running = 0;
    #1000;
    check(!dsp_lock && host_lock, "DSP lock falls when the reference stops");
    dsp_unlocked = 0;
    ref_running = 1;
    #3000;
    check(dsp_lock, "DSP lock returns with the reference");
    check(dsp_unlocked inside {[24:25]}, $sformatf("%0d DSP clock edges before lock returns, 24 expected", dsp_unlocked));

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
