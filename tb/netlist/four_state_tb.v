// Four-state bench of the synthesized netlist
`timescale 1ps / 1fs

module four_state_tb;

  // Times in ps, the end also from +stop_us
  parameter real CHECK_FROM = 40.0e6;
  real           stop_at    = 50.0e6;
  real           stop_us;
  initial if ($value$plusargs("stop_us=%f", stop_us)) stop_at = stop_us * 1.0e6;

  reg       ref_clk = 1'b0, clk25 = 1'b0, frame_sync = 1'b0;
  reg       left_clk = 1'b0, right_clk = 1'b0, rgmii_rxc = 1'b0;
  reg [7:0] left_lane = 8'd0, right_lane = 8'd0;

  wire       rgmii_txc, rgmii_tx_ctl, mdc, phy_rst_n, prog_n;
  wire [3:0] rgmii_txd;
  wire       hram_ck, hram_ck_n, hram_cs_n, hram_rst_n, hram_rwds;
  wire [7:0] hram_dq;
  wire       flash_cs_n, flash_mosi, flash_wp_n, flash_hold_n;
  wire       mdio;

  // Hold the shared and open-drain pins at the levels of the board
  pullup (mdio);
  pullup (prog_n);
  pulldown (hram_rwds);
  pulldown hram_dq_pull [7:0] (hram_dq);

  prach_top dut (
    .ref_clk(ref_clk), .frame_sync(frame_sync), .left_clk(left_clk), .left_lane(left_lane),
    .right_clk(right_clk), .right_lane(right_lane), .clk25(clk25),
    .rgmii_txc(rgmii_txc), .rgmii_tx_ctl(rgmii_tx_ctl), .rgmii_txd(rgmii_txd),
    .rgmii_rxc(rgmii_rxc), .rgmii_rx_ctl(1'b0), .rgmii_rxd(4'd0), .flash_miso(1'b0),
    .mdc(mdc), .mdio(mdio), .phy_rst_n(phy_rst_n), .prog_n(prog_n),
    .hram_ck(hram_ck), .hram_ck_n(hram_ck_n), .hram_cs_n(hram_cs_n), .hram_rst_n(hram_rst_n),
    .hram_rwds(hram_rwds), .hram_dq(hram_dq),
    .flash_cs_n(flash_cs_n), .flash_mosi(flash_mosi), .flash_wp_n(flash_wp_n), .flash_hold_n(flash_hold_n));

  `include "four_state.vh"

  // Run the clocks of the board, the links idle at 0
  always #16276.041667 ref_clk = ~ref_clk;
  always #20000.0 clk25 = ~clk25;
  always #2083.333333 left_clk = ~left_clk;
  always #2083.333333 right_clk = ~right_clk;
  always #4000.0 rgmii_rxc = ~rgmii_rxc;

  integer failures = 0;
  integer passed = 0;
  integer unknown, held, known;
  integer index;
  reg     checking = 1'b0;
  reg [CONTROLS-1:0] reported = {CONTROLS{1'b0}};

  // Report each control output once when it is unknown
  task check_controls;
    begin
      for (index = 0; index < CONTROLS; index = index + 1)
        if (control[index] !== 1'b0 && control[index] !== 1'b1 && !reported[index]) begin
          $display("FAIL %0s is %b at %0.3f us", control_name(index), control[index], $realtime / 1.0e6);
          reported[index] = 1'b1;
          failures = failures + 1;
          $fflush;
        end
    end
  endtask

  always @(control) if (checking) check_controls;

  initial begin
    #1;
    unknown_start;
    #1;
    count_unknown(unknown, held, known);
    $display("start: %0d of %0d flip-flops unknown, %0d held by their asynchronous reset, %0d known otherwise",
             unknown, FLOPS, held, known);
    $fflush;
    if (known == 0 && unknown + held == FLOPS) passed = passed + 1;
    else begin
      $display("FAIL %0d flip-flops start known without an asynchronous reset", known);
      failures = failures + 1;
    end

    // One frame-sync pulse as in the top-level bench
    #(2458 * 16276.041667 - 2);
    frame_sync = 1'b1;
    #(2 * 16276.041667);
    frame_sync = 1'b0;
  end

  // Report progress
  initial begin : progress
    real at;
    for (at = 5.0e6; at < stop_at; at = at + 5.0e6) begin
      #(at - $realtime);
      count_unknown(unknown, held, known);
      $display("t = %5.1f us, %0d flip-flops unknown", $realtime / 1.0e6, unknown);
      $fflush;
    end
  end

  initial begin
    #(CHECK_FROM);
    $display("checking %0d control outputs from %0.1f us", CONTROLS, CHECK_FROM / 1.0e6);
    checking = 1'b1;
    check_controls;
    #(stop_at - CHECK_FROM);
    for (index = 0; index < CONTROLS; index = index + 1)
      if (!reported[index]) begin
        $display("control %0s known from %0.1f to %0.1f us", control_name(index), CHECK_FROM / 1.0e6, stop_at / 1.0e6);
        passed = passed + 1;
      end
    count_unknown(unknown, held, known);
    $display("end: %0d of %0d flip-flops still unknown at %0.1f us", unknown, FLOPS, $realtime / 1.0e6);
    $display("%0d passed, %0d failed", passed, failures);
    $finish;
  end

endmodule
