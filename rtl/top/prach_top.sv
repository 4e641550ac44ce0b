// PRACH receiver top level

module prach_top
  import occasion_table_pkg::*;
#(
  parameter bit FALLBACK = 1'b0
) (
  // Synthesizer
  input  logic       ref_clk,
  input  logic       frame_sync,

  // Radio head links
  input  logic       left_clk,
  input  logic [7:0] left_lane,
  input  logic       right_clk,
  input  logic [7:0] right_lane,

  // Host side
  input  logic       clk25,
  output logic       rgmii_txc,
  output logic       rgmii_tx_ctl,
  output logic [3:0] rgmii_txd,
  input  logic       rgmii_rxc,
  input  logic       rgmii_rx_ctl,
  input  logic [3:0] rgmii_rxd,
  input  logic       flash_miso,
  output logic       mdc,
  inout  wire        mdio,
  output logic       phy_rst_n,
  output wire        prog_n,

  // HyperRAM
  output logic       hram_ck,
  output logic       hram_ck_n,
  output logic       hram_cs_n,
  output logic       hram_rst_n,
  inout  wire        hram_rwds,
  inout  wire  [7:0] hram_dq,

  // Configuration flash
  output logic       flash_cs_n,
  output logic       flash_mosi,
  output logic       flash_wp_n,
  output logic       flash_hold_n
);

  // Hold the PHY in reset for 2^20 host cycles (8.4 ms) after power-up
  localparam int PHY_RESET_BITS = 20;

  logic clk_dsp, clk_host, clk_host_shifted, clk_hram, clk_hram_shifted;
  logic dsp_lock, host_lock;
  // Every reset is released on its clock edge, so units may also use it synchronously
  /* verilator lint_off SYNCASYNCNET */
  logic rst_dsp, rst_host, rst_power;
  /* verilator lint_on SYNCASYNCNET */
  logic dsp_reset_request, host_reset_request, left_reset_request, right_reset_request;
  logic hram_reset_request;

  // Clocks

  // DSP clock from the 30.72 MHz reference, VCO 552.96 MHz
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(3), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(6), .CLKOP_CPHASE(2), .CLKOP_FPHASE(0)
  ) dsp_pll (
    .CLKI(ref_clk), .CLKFB(clk_dsp), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(clk_dsp), .CLKOS(), .CLKOS2(), .CLKOS3(),
    .LOCK(dsp_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // Host clocks from the crystal, VCO 500 MHz
  // CLKOS is the 90 degree copy for the RGMII transmit clock, CLKOS2 and
  // CLKOS3 are the HyperRAM clock and its 90 degree copy for CK and the
  // second read capture phase.
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(5), .FEEDBK_PATH("CLKOP"),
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

  // Release each domain after its PLL locks
  // The register reset of the host domain must not reset the block that requested it, so
  // that block runs on the power-on reset alone.
  logic rst_dsp_local;

  reset_sync dsp_reset   (.clk(clk_dsp),  .rst_in(!dsp_lock || dsp_reset_request),   .rst_out(rst_dsp_local));
  reset_sync power_reset (.clk(clk_host), .rst_in(!host_lock),                        .rst_out(rst_power));
  reset_sync host_reset  (.clk(clk_host), .rst_in(!host_lock || host_reset_request), .rst_out(rst_host));

  // Drive the DSP reset on a global line
  // It reaches over 12,000 flip-flops, and on general routing its tree crowded the whole die.
  DCCA dsp_reset_buffer (.CLKI(rst_dsp_local), .CE(1'b1), .CLKO(rst_dsp));

  // Scheduler

  logic                smp_stb, slot_start, slot_buf;
  logic [13:0]         smp_n;
  logic                smp_stb_next, slot_start_next;
  logic [13:0]         smp_n_next;
  logic                marker_wait_next, marker_in_next;
  logic [31:0]         slot_count;
  logic                release_valid, release_buf;
  active_table_t [1:0] active_table;
  logic [21:0]         field_errors;
  logic [3:0]          sched_addr;
  logic [31:0]         sched_wdata, sched_rdata;
  logic                sched_we, sched_ready;

  occasion_sched scheduler (
    .clk(clk_dsp), .rst(rst_dsp), .frame_sync,
    .smp_stb, .smp_n, .slot_start, .smp_stb_next, .smp_n_next, .slot_start_next,
    .marker_wait_next, .marker_in_next, .slot_count, .slot_buf, .frame_slot(), .locked(),
    .reg_addr(sched_addr), .reg_wdata(sched_wdata), .reg_we(sched_we),
    .reg_rdata(sched_rdata), .reg_ready(sched_ready),
    .release_valid, .release_buf,
    .active_table, .field_errors
  );

  // ---------------------------------------------------------------------
  // Links

  logic [7:0][11:0] ant_re, ant_im;
  logic [7:0]       ant_lost, ant_joined;
  logic [7:0][15:0] link_underflow, link_marker;

  logic             clk_left, rst_left, left_clock_ok;
  logic [15:0]      left_drops;
  logic [7:0]       left_lane_trained, left_lane_locked;
  logic [7:0][6:0]  left_lane_tap;
  logic [7:0][7:0]  left_lane_eye;
  logic [3:0]       left_side_attempts, left_ant_running;
  logic [3:0][8:0]  left_fifo_level;
  logic [3:0][15:0] left_code_count, left_disp_count, left_crc_count, left_seq_count;
  logic [3:0][15:0] left_overflow_count;

  link_side left (
    .fwd_clk(left_clk), .lane_pad(left_lane),
    .clk_host, .rst_free(rst_power), .retrain(left_reset_request),
    .clock_ok(left_clock_ok), .drop_count(left_drops),
    .clk_dsp, .rst_dsp, .smp_stb_next, .smp_n_next, .slot_start_next,
    .marker_wait_next, .marker_in_next,
    .ant_re(ant_re[3:0]), .ant_im(ant_im[3:0]), .ant_lost(ant_lost[3:0]),
    .ant_joined(ant_joined[3:0]),
    .underflow_count(link_underflow[3:0]), .window_count(link_marker[3:0]),
    .clk_link(clk_left), .rst_link(rst_left),
    .lane_trained(left_lane_trained), .lane_locked(left_lane_locked),
    .lane_tap(left_lane_tap), .lane_eye(left_lane_eye), .side_attempts(left_side_attempts),
    .ant_running(left_ant_running), .fifo_level(left_fifo_level),
    .code_count(left_code_count), .disp_count(left_disp_count), .crc_count(left_crc_count),
    .seq_count(left_seq_count), .overflow_count(left_overflow_count)
  );

  logic             clk_right, rst_right, right_clock_ok;
  logic [15:0]      right_drops;
  logic [7:0]       right_lane_trained, right_lane_locked;
  logic [7:0][6:0]  right_lane_tap;
  logic [7:0][7:0]  right_lane_eye;
  logic [3:0]       right_side_attempts, right_ant_running;
  logic [3:0][8:0]  right_fifo_level;
  logic [3:0][15:0] right_code_count, right_disp_count, right_crc_count, right_seq_count;
  logic [3:0][15:0] right_overflow_count;

  link_side right (
    .fwd_clk(right_clk), .lane_pad(right_lane),
    .clk_host, .rst_free(rst_power), .retrain(right_reset_request),
    .clock_ok(right_clock_ok), .drop_count(right_drops),
    .clk_dsp, .rst_dsp, .smp_stb_next, .smp_n_next, .slot_start_next,
    .marker_wait_next, .marker_in_next,
    .ant_re(ant_re[7:4]), .ant_im(ant_im[7:4]), .ant_lost(ant_lost[7:4]),
    .ant_joined(ant_joined[7:4]),
    .underflow_count(link_underflow[7:4]), .window_count(link_marker[7:4]),
    .clk_link(clk_right), .rst_link(rst_right),
    .lane_trained(right_lane_trained), .lane_locked(right_lane_locked),
    .lane_tap(right_lane_tap), .lane_eye(right_lane_eye), .side_attempts(right_side_attempts),
    .ant_running(right_ant_running), .fifo_level(right_fifo_level),
    .code_count(right_code_count), .disp_count(right_disp_count), .crc_count(right_crc_count),
    .seq_count(right_seq_count), .overflow_count(right_overflow_count)
  );

  // ---------------------------------------------------------------------
  // DSP core

  logic        rep_valid, rep_first, rep_last, rep_ready;
  logic [31:0] rep_data;
  logic [7:0]  core_addr;
  logic [31:0] core_wdata, core_rdata;
  logic        core_we, core_ready;
  logic             cap_valid;
  logic [1:0]       cap_occ;
  logic [10:0]      cap_j;
  logic [7:0][15:0] cap_re, cap_im;

  dsp_core dsp (
    .clk(clk_dsp), .rst(rst_dsp),
    .smp_stb, .smp_n, .slot_start, .smp_stb_next, .smp_n_next, .slot_count, .slot_buf,
    .active_table, .release_valid, .release_buf,
    .ant_re, .ant_im, .ant_lost, .ant_joined,
    .cap_valid, .cap_occ, .cap_j, .cap_re, .cap_im,
    .rep_valid, .rep_first, .rep_last, .rep_data, .rep_ready,
    .reg_addr(core_addr), .reg_wdata(core_wdata), .reg_we(core_we),
    .reg_rdata(core_rdata), .reg_ready(core_ready)
  );

  // ---------------------------------------------------------------------
  // Host port

  logic        rst_hram, rst_rx;
  logic [3:0]  reports_held;
  logic [7:0]  report_malformed, report_refused, report_discarded, report_flagged;
  logic        table_write;
  logic [3:0]  table_word;
  logic [31:0] table_data;
  logic        report_ready, report_done, report_left, report_idle;
  logic [3:0]  report_word;
  logic [31:0] report_data;

  reset_sync hram_reset (.clk(clk_hram), .rst_in(!host_lock || hram_reset_request),
                         .rst_out(rst_hram));

  host_port reports (
    .clk_dsp, .rst_dsp,
    .rep_valid, .rep_first, .rep_last, .rep_data, .rep_ready,
    .reports_held, .malformed_count(report_malformed), .refused_count(report_refused),
    .slot_start,
    .clk_host, .rst_host, .rst_power,
    .discarded_count(report_discarded), .flagged_count(report_flagged), .report_idle,
    .table_write, .table_word, .table_data,
    .frame_ready(report_ready), .read_word(report_word), .read_data(report_data),
    .frame_done(report_done), .frame_left(report_left)
  );

  logic       rx_dv, rx_er;
  logic [7:0] rx_data;

  rgmii_rx receive (
    .rgmii_rxc, .rst(rst_rx), .rgmii_rx_ctl, .rgmii_rxd,
    .rx_dv, .rx_er, .rx_data
  );

  logic       tx_en;
  logic [7:0] txd;
  logic       prog_release;
  logic       mdio_out, mdio_enable, phy_reset_hold, phy_released;

  logic        capture_busy, hram_usable;
  logic        read_request, read_acknowledge, readout_valid, readout_ready;
  logic [22:0] read_address;
  logic [10:0] read_bytes;
  logic [15:0] readout_data;
  logic [1:0]  capture_addr;
  logic [31:0] capture_wdata, capture_rdata;
  logic        capture_we, capture_ready;
  logic        hram_addr, hram_we, hram_ready_reg;
  logic [31:0] hram_wdata, hram_rdata;

  logic [6:0]  flash_addr;
  logic [31:0] flash_wdata, flash_rdata;
  logic        flash_we, flash_re;

  host_bus #(.FALLBACK(FALLBACK)) bus (
    .clk_host, .rst_power, .rst_host,
    .clk_rx(rgmii_rxc), .rst_rx, .rx_dv, .rx_er, .rx_data,
    .report_ready, .report_word, .report_data, .report_done, .report_left,
    .report_discarded, .report_flagged, .report_idle,
    .table_write, .table_word, .table_data,
    .tx_en, .txd,
    .dsp_reset_request, .left_reset_request, .right_reset_request, .hram_reset_request,
    .host_reset_request, .prog_n(prog_release),
    .mdc, .mdio_out, .mdio_enable, .mdio_in(mdio), .phy_reset_hold, .phy_reset_n(phy_rst_n),
    .dsp_locked(dsp_lock), .left_clock_ok, .right_clock_ok, .left_drops, .right_drops,
    .flash_addr, .flash_wdata, .flash_we, .flash_re, .flash_rdata, .flash_ready(1'b1),
    .read_request, .read_address, .read_bytes, .read_acknowledge,
    .readout_valid, .readout_data, .readout_ready, .capture_busy, .hram_usable,
    .clk_dsp, .rst_dsp,
    .sched_addr, .sched_wdata, .sched_we, .sched_rdata, .sched_ready,
    .core_addr, .core_wdata, .core_we, .core_rdata, .core_ready,
    .capture_addr, .capture_wdata, .capture_we, .capture_rdata, .capture_ready,
    .slot_count,
    .generation_buffer0(active_table[0].generation),
    .generation_buffer1(active_table[1].generation),
    .joined(ant_joined), .field_errors,
    .report_malformed, .report_refused, .reports_held,
    .link_underflow, .link_marker,
    .clk_left, .rst_left,
    .left_lane_trained, .left_lane_locked, .left_lane_tap, .left_lane_eye,
    .left_side_attempts, .left_ant_running, .left_fifo_level,
    .left_code_count, .left_disp_count, .left_crc_count, .left_seq_count,
    .left_overflow_count,
    .clk_right, .rst_right,
    .right_lane_trained, .right_lane_locked, .right_lane_tap, .right_lane_eye,
    .right_side_attempts, .right_ant_running, .right_fifo_level,
    .right_code_count, .right_disp_count, .right_crc_count, .right_seq_count,
    .right_overflow_count,
    .clk_hram, .rst_hram,
    .hram_addr, .hram_wdata, .hram_we, .hram_rdata, .hram_ready(hram_ready_reg)
  );

  rgmii_tx transmit (
    .clk(clk_host), .clk_shifted(clk_host_shifted), .rst(rst_host),
    .tx_en, .txd,
    .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd
  );

  // Configuration flash
  logic flash_sck, boot_start;

  flash_ctrl #(.FALLBACK(FALLBACK)) flash (
    .clk(clk_host), .rst(rst_host),
    .reg_addr(flash_addr), .reg_wdata(flash_wdata), .reg_we(flash_we), .reg_re(flash_re),
    .reg_rdata(flash_rdata),
    .reconfigure(!prog_release), .boot_start,
    .spi_clk(flash_sck), .spi_cs_n(flash_cs_n), .spi_mosi(flash_mosi), .spi_miso(flash_miso)
  );

  USRMCLK flash_clock (.USRMCLKI(flash_sck), .USRMCLKTS(1'b0));

  assign flash_wp_n   = 1'b1;
  assign flash_hold_n = 1'b1;

  // Pull PROGRAMN, the pin is open drain
  // The working image pulls it on a reconfiguration request. The fallback image pulls it only
  // after the flash check, and a request there only repeats the check.
  assign prog_n = (FALLBACK ? boot_start : !prog_release) ? 1'b0 : 1'bz;

  // Release the PHY after its reset time
  // The timer runs on the power-on reset only, because a second PHY reset after a register
  // host reset would drop reports for its whole length.
  logic [PHY_RESET_BITS:0] phy_reset_timer;

  always_ff @(posedge clk_host or posedge rst_power) begin
    if (rst_power)                             phy_reset_timer <= '0;
    else if (!phy_reset_timer[PHY_RESET_BITS]) phy_reset_timer <= phy_reset_timer + 1'b1;
  end

  // Hold the PHY in reset also while PHY_CONTROL asks for it
  assign phy_released = phy_reset_timer[PHY_RESET_BITS];

  always_ff @(posedge clk_host or posedge rst_power) begin
    if (rst_power) phy_rst_n <= 1'b0;
    else           phy_rst_n <= phy_released && !phy_reset_hold;
  end

  // ---------------------------------------------------------------------
  // HyperRAM capture

  logic        hram_cmd_valid, hram_cmd_ready, hram_cmd_write;
  logic [21:0] hram_cmd_address;
  logic [8:0]  hram_cmd_words;
  logic [15:0] hram_wr_data, hram_rd_data, hram_identification;
  logic        hram_wr_taken, hram_rd_valid, hram_burst_done, hram_initialized, hram_read_fault;
  logic        hram_calibration_fault;
  logic [7:0]  hram_calibration;

  hram_capture capture (
    .clk_dsp, .rst_dsp, .slot_start, .slot_count,
    .ch_valid(cap_valid), .ch_occ(cap_occ), .ch_j(cap_j), .ch_re(cap_re), .ch_im(cap_im),
    .reg_addr(capture_addr), .reg_wdata(capture_wdata), .reg_we(capture_we),
    .reg_rdata(capture_rdata), .reg_ready(capture_ready),
    .clk_hram, .rst_hram, .initialized(hram_initialized),
    .cmd_valid(hram_cmd_valid), .cmd_ready(hram_cmd_ready), .cmd_write(hram_cmd_write),
    .cmd_address(hram_cmd_address), .cmd_words(hram_cmd_words),
    .wr_data(hram_wr_data), .wr_taken(hram_wr_taken),
    .rd_valid(hram_rd_valid), .rd_data(hram_rd_data), .burst_done(hram_burst_done),
    .clk_host, .rst_host,
    .read_request, .read_address, .read_bytes, .read_acknowledge,
    .out_valid(readout_valid), .out_data(readout_data), .out_ready(readout_ready),
    .capture_busy, .hram_ready(hram_usable)
  );

  hram_controller hram (
    .clk(clk_hram), .clk_shifted(clk_hram_shifted), .rst(rst_hram),
    .cmd_valid(hram_cmd_valid), .cmd_ready(hram_cmd_ready), .cmd_write(hram_cmd_write),
    .cmd_address(hram_cmd_address), .cmd_words(hram_cmd_words),
    .wr_data(hram_wr_data), .wr_taken(hram_wr_taken),
    .rd_valid(hram_rd_valid), .rd_data(hram_rd_data), .burst_done(hram_burst_done),
    .initialized(hram_initialized), .identification(hram_identification),
    .read_fault(hram_read_fault), .calibration_fault(hram_calibration_fault),
    .calibration(hram_calibration),
    .hram_ck, .hram_ck_n, .hram_cs_n, .hram_rst_n, .hram_rwds, .hram_dq
  );

  hram_regs hram_block (
    .clk(clk_hram), .rst(rst_hram),
    .reg_address(hram_addr), .reg_wdata(hram_wdata), .reg_we(hram_we),
    .reg_rdata(hram_rdata), .reg_ready(hram_ready_reg),
    .initialized(hram_initialized), .read_fault(hram_read_fault),
    .calibration_fault(hram_calibration_fault), .calibration(hram_calibration),
    .identification(hram_identification)
  );

  // ---------------------------------------------------------------------
  // PHY management

  // Drive MDIO only while the master sends, the pull-up holds it otherwise
  assign mdio = mdio_enable ? mdio_out : 1'bz;

endmodule
