// Host requests and register bus

module host_bus
  import register_map_pkg::*;
#(
  parameter bit FALLBACK     = 1'b0,
  parameter int TIMEOUT      = 1024,
  parameter int RESET_CYCLES = 256,
  parameter int RX_SILENT    = 128,
  parameter int RX_STABLE    = 256
) (
  // Host domain
  input  logic             clk_host,
  input  logic             rst_power,
  input  logic             rst_host,

  // RGMII receive domain, bytes from rgmii_rx
  input  logic             clk_rx,
  output logic             rst_rx,
  input  logic             rx_dv,
  input  logic             rx_er,
  input  logic [7:0]       rx_data,

  // Report frame store and the transmit byte stream
  input  logic             report_ready,
  output logic [3:0]       report_word,
  input  logic [31:0]      report_data,
  output logic             report_done,
  output logic             report_left,
  input  logic [7:0]       report_discarded,
  input  logic [7:0]       report_flagged,
  input  logic             report_idle,
  output logic             table_write,
  output logic [3:0]       table_word,
  output logic [31:0]      table_data,
  output logic             tx_en,
  output logic [7:0]       txd,

  // Resets and reconfiguration
  output logic             dsp_reset_request,
  output logic             left_reset_request,
  output logic             right_reset_request,
  output logic             hram_reset_request,
  output logic             host_reset_request,
  output logic             prog_n,

  // PHY management
  output logic             mdc,
  output logic             mdio_out,
  output logic             mdio_enable,
  input  logic             mdio_in,
  output logic             phy_reset_hold,
  input  logic             phy_reset_n,

  // Clock status in the host domain
  input  logic             dsp_locked,
  input  logic             left_clock_ok,
  input  logic             right_clock_ok,
  input  logic [15:0]      left_drops,
  input  logic [15:0]      right_drops,

  // Flash controller port in the host domain
  output logic [6:0]       flash_addr,
  output logic [31:0]      flash_wdata,
  output logic             flash_we,
  output logic             flash_re,
  input  logic [31:0]      flash_rdata,
  input  logic             flash_ready,

  // Capture read-out in the host domain
  output logic             read_request,
  output logic [22:0]      read_address,
  output logic [10:0]      read_bytes,
  input  logic             read_acknowledge,
  input  logic             readout_valid,
  input  logic [15:0]      readout_data,
  output logic             readout_ready,
  input  logic             capture_busy,
  input  logic             hram_usable,

  // DSP domain
  input  logic             clk_dsp,
  input  logic             rst_dsp,
  output logic [3:0]       sched_addr,
  output logic [31:0]      sched_wdata,
  output logic             sched_we,
  input  logic [31:0]      sched_rdata,
  input  logic             sched_ready,
  output logic [7:0]       core_addr,
  output logic [31:0]      core_wdata,
  output logic             core_we,
  input  logic [31:0]      core_rdata,
  input  logic             core_ready,
  output logic [1:0]       capture_addr,
  output logic [31:0]      capture_wdata,
  output logic             capture_we,
  input  logic [31:0]      capture_rdata,
  input  logic             capture_ready,
  input  logic [31:0]      slot_count,
  input  logic [15:0]      generation_buffer0,
  input  logic [15:0]      generation_buffer1,
  input  logic [7:0]       joined,
  input  logic [21:0]      field_errors,
  input  logic [7:0]       report_malformed,
  input  logic [7:0]       report_refused,
  input  logic [3:0]       reports_held,
  input  logic [7:0][15:0] link_underflow,
  input  logic [7:0][15:0] link_marker,

  // Link left domain
  input  logic             clk_left,
  input  logic             rst_left,
  input  logic [7:0]       left_lane_trained,
  input  logic [7:0]       left_lane_locked,
  input  logic [7:0][6:0]  left_lane_tap,
  input  logic [7:0][7:0]  left_lane_eye,
  input  logic [3:0]       left_side_attempts,
  input  logic [3:0]       left_ant_running,
  input  logic [3:0][8:0]  left_fifo_level,
  input  logic [3:0][15:0] left_code_count,
  input  logic [3:0][15:0] left_disp_count,
  input  logic [3:0][15:0] left_crc_count,
  input  logic [3:0][15:0] left_seq_count,
  input  logic [3:0][15:0] left_overflow_count,

  // Link right domain
  input  logic             clk_right,
  input  logic             rst_right,
  input  logic [7:0]       right_lane_trained,
  input  logic [7:0]       right_lane_locked,
  input  logic [7:0][6:0]  right_lane_tap,
  input  logic [7:0][7:0]  right_lane_eye,
  input  logic [3:0]       right_side_attempts,
  input  logic [3:0]       right_ant_running,
  input  logic [3:0][8:0]  right_fifo_level,
  input  logic [3:0][15:0] right_code_count,
  input  logic [3:0][15:0] right_disp_count,
  input  logic [3:0][15:0] right_crc_count,
  input  logic [3:0][15:0] right_seq_count,
  input  logic [3:0][15:0] right_overflow_count,

  // HyperRAM domain
  input  logic             clk_hram,
  input  logic             rst_hram,
  output logic             hram_addr,
  output logic [31:0]      hram_wdata,
  output logic             hram_we,
  input  logic [31:0]      hram_rdata,
  input  logic             hram_ready
);

  localparam int FIFO_DEPTH_LOG2 = 9;
  localparam int MAX_WORDS       = 130;

  // Receive clock watch and reset
  logic rx_running, rx_reset_request, rx_in_reset;

  clock_watch #(.SILENT(RX_SILENT), .STABLE(RX_STABLE)) rx_watch (
    .clk(clk_host), .rst(rst_power), .watched_clk(clk_rx), .running(rx_running)
  );

  reset_sync rx_reset (
    .clk(clk_rx), .rst_in(rst_power | rx_reset_request | !rx_running), .rst_out(rst_rx)
  );

  reset_sync rx_reset_seen (.clk(clk_host), .rst_in(rst_rx), .rst_out(rx_in_reset));

  // Receive path
  logic [47:0] dest_mac, source_mac, own_mac;
  logic        rx_fifo_valid, rx_fifo_ready, full_drop, full_drop_host;
  logic [33:0] rx_fifo_data;
  logic [FIFO_DEPTH_LOG2:0] rx_fifo_level;
  logic        frame_valid, frame_ready;
  logic [33:0] frame_data;
  logic [7:0]  full_count;

  value_sync #(.WIDTH(48), .RESET_VALUE(48'h02_00_00_00_00_02)) own_address (
    .src_clk(clk_host), .src_rst(rst_host), .src_value(source_mac),
    .dst_clk(clk_rx), .dst_rst(rst_rx), .dst_value(own_mac)
  );

  mac_rx #(
    .MAX_WORDS(MAX_WORDS), .LEVEL_BITS(FIFO_DEPTH_LOG2 + 1), .DEPTH(1 << FIFO_DEPTH_LOG2)
  ) receiver (
    .clk(clk_rx), .rst(rst_rx),
    .rx_dv, .rx_er, .rx_data, .own_mac,
    .fifo_valid(rx_fifo_valid), .fifo_data(rx_fifo_data), .fifo_ready(rx_fifo_ready),
    .fifo_level(rx_fifo_level), .full_drop
  );

  async_fifo #(.WIDTH(34), .DEPTH_LOG2(FIFO_DEPTH_LOG2)) frame_fifo (
    .wr_clk(clk_rx), .wr_rst(rst_rx),
    .wr_valid(rx_fifo_valid), .wr_data(rx_fifo_data), .wr_ready(rx_fifo_ready),
    .wr_error(), .wr_level(rx_fifo_level),
    .rd_clk(clk_host), .rd_rst(rst_host),
    .rd_valid(frame_valid), .rd_data(frame_data), .rd_ready(frame_ready)
  );

  pulse_sync full_drop_sync (
    .src_clk(clk_rx), .src_rst(rst_rx), .src_pulse(full_drop),
    .dst_clk(clk_host), .dst_rst(rst_host), .dst_pulse(full_drop_host)
  );

  always_ff @(posedge clk_host or posedge rst_host) begin
    if (rst_host)                                full_count <= '0;
    else if (full_drop_host && full_count != '1) full_count <= full_count + 1'b1;
  end

  // Request engine and bus master
  logic        cmd_valid, cmd_write, cmd_done, stop_request;
  logic [15:0] cmd_address;
  logic [31:0] cmd_wdata, cmd_rdata;
  logic [1:0]  cmd_resp;
  logic        response_ready, response_done, response_sent;
  logic [7:0]  response_words, response_word;
  logic [31:0] response_data;
  logic [15:0] request_count;
  logic [7:0]  bad_fcs_count, malformed_count;

  logic        readout_start, readout_drop, readout_finished;
  logic [31:0] readout_sequence, readout_address, readout_bytes;
  logic        readout_frame_ready, readout_done;
  logic [8:0]  readout_words, readout_word;
  logic [31:0] readout_frame_data;

  request_engine #(.MAX_WORDS(MAX_WORDS)) engine (
    .clk(clk_host), .rst(rst_host),
    .fifo_valid(frame_valid), .fifo_data(frame_data), .fifo_ready(frame_ready),
    .cmd_valid, .cmd_write, .cmd_address, .cmd_wdata, .cmd_done, .cmd_resp, .cmd_rdata,
    .stop_request,
    .response_ready, .response_words, .response_word, .response_data, .response_done,
    .response_sent,
    .readout_start, .readout_sequence, .readout_address, .readout_bytes,
    .readout_drop, .readout_finished,
    .request_count, .bad_fcs_count, .malformed_count
  );

  // Show occasion table writes that took effect to the flagged reports
  assign table_write = cmd_done && cmd_write && cmd_resp == RESP_OKAY
                       && cmd_address[15:8] == 8'h10 && cmd_address[7:6] == 2'd0;
  assign table_word  = cmd_address[5:2];
  assign table_data  = cmd_wdata;

  logic        awvalid, awready, wvalid, wready, bvalid, bready;
  logic        arvalid, arready, rvalid, rready;
  logic [15:0] awaddr, araddr;
  logic [31:0] wdata, rdata;
  logic [3:0]  wstrb;
  logic [1:0]  bresp, rresp;

  axil_master master (
    .clk(clk_host), .rst(rst_host),
    .cmd_valid, .cmd_write, .cmd_address, .cmd_wdata, .cmd_done, .cmd_resp, .cmd_rdata,
    .awvalid, .awready, .awaddr, .wvalid, .wready, .wdata, .wstrb,
    .bvalid, .bready, .bresp, .arvalid, .arready, .araddr,
    .rvalid, .rready, .rdata, .rresp
  );

  logic [SLAVES-1:0]       s_awvalid, s_awready, s_wvalid, s_wready, s_bvalid, s_bready;
  logic [SLAVES-1:0]       s_arvalid, s_arready, s_rvalid, s_rready;
  logic [15:0]             s_awaddr, s_araddr;
  logic [31:0]             s_wdata;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0]              s_wstrb;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [SLAVES-1:0][1:0]  s_bresp, s_rresp;
  logic [SLAVES-1:0][31:0] s_rdata;

  axil_interconnect decoder (
    .clk(clk_host), .rst(rst_host),
    .awvalid, .awready, .awaddr, .wvalid, .wready, .wdata, .wstrb,
    .bvalid, .bready, .bresp, .arvalid, .arready, .araddr,
    .rvalid, .rready, .rdata, .rresp,
    .s_awvalid, .s_awready, .s_awaddr, .s_wvalid, .s_wready, .s_wdata, .s_wstrb,
    .s_bvalid, .s_bready, .s_bresp, .s_arvalid, .s_arready, .s_araddr,
    .s_rvalid, .s_rready, .s_rdata, .s_rresp
  );

  // Host block
  logic [4:0]  reset_start, in_reset;
  logic        host_reset_start, reconfigure_start;
  logic [15:0] report_frames, bridge_errors;
  logic        dsp_down, left_down, right_down, hram_down;

  logic        mdio_start, mdio_busy;
  logic [26:0] mdio_command;
  logic [15:0] mdio_read_data;

  assign in_reset = {rx_in_reset, hram_down, right_down, left_down, dsp_down};

  host_regs #(.FALLBACK(FALLBACK)) host_block (
    .clk(clk_host), .rst(rst_host),
    .awvalid(s_awvalid[SLAVE_HOST]), .awready(s_awready[SLAVE_HOST]), .awaddr(s_awaddr),
    .wvalid(s_wvalid[SLAVE_HOST]), .wready(s_wready[SLAVE_HOST]), .wdata(s_wdata),
    .bvalid(s_bvalid[SLAVE_HOST]), .bready(s_bready[SLAVE_HOST]), .bresp(s_bresp[SLAVE_HOST]),
    .arvalid(s_arvalid[SLAVE_HOST]), .arready(s_arready[SLAVE_HOST]), .araddr(s_araddr),
    .rvalid(s_rvalid[SLAVE_HOST]), .rready(s_rready[SLAVE_HOST]),
    .rdata(s_rdata[SLAVE_HOST]), .rresp(s_rresp[SLAVE_HOST]),
    .reset_start, .host_reset_start, .reconfigure_start, .stop_request, .response_sent,
    .in_reset,
    .dsp_locked, .left_running(left_clock_ok), .right_running(right_clock_ok), .rx_running,
    .left_drops, .right_drops,
    .report_frames, .report_discarded, .report_flagged,
    .request_count, .bad_fcs_count, .malformed_count, .full_count, .bridge_errors,
    .dest_mac, .source_mac,
    .mdio_start, .mdio_command, .mdio_busy, .mdio_read_data, .phy_reset_hold, .phy_reset_n,
    .flash_addr, .flash_wdata, .flash_we, .flash_re, .flash_rdata, .flash_ready
  );

  mdio_master management (
    .clk(clk_host), .rst(rst_host),
    .start(mdio_start), .write(mdio_command[26]), .phy_address(mdio_command[25:21]),
    .register_address(mdio_command[20:16]), .write_data(mdio_command[15:0]),
    .busy(mdio_busy), .read_data(mdio_read_data),
    .mdc, .mdio_out, .mdio_enable, .mdio_in
  );

  reset_control #(.RESET_CYCLES(RESET_CYCLES)) resets (
    .clk(clk_host), .rst(rst_power),
    .start(reset_start), .host_start(host_reset_start), .reconfigure_start, .report_idle,
    .reset_request({rx_reset_request, hram_reset_request, right_reset_request,
                    left_reset_request, dsp_reset_request}),
    .host_reset_request, .prog_n
  );

  // Bridges
  logic [SLAVES-1:0] bridge_error, bridge_busy;

  assign bridge_error[SLAVE_HOST] = 1'b0;
  assign bridge_busy[SLAVE_HOST]  = 1'b0;

  // Time every bridge access with one counter
  // One access is on the bus at a time, so the bridges share the timer.
  localparam int TIMER_BITS = $clog2(TIMEOUT);

  logic [TIMER_BITS-1:0] bridge_timer;
  logic                  bridge_expired;

  always_ff @(posedge clk_host or posedge rst_host) begin
    if (rst_host) begin
      bridge_timer   <= '0;
      bridge_expired <= 1'b0;
    end else begin
      bridge_timer   <= |bridge_busy ? bridge_timer + 1'b1 : '0;
      bridge_expired <= bridge_timer == TIMER_BITS'(TIMEOUT - 2);
    end
  end

  always_ff @(posedge clk_host or posedge rst_host) begin
    if (rst_host)                                  bridge_errors <= '0;
    else if (|bridge_error && bridge_errors != '1) bridge_errors <= bridge_errors + 1'b1;
  end

  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] dsp_address, left_address, right_address, hram_address;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] dsp_wdata, dsp_rdata, left_rdata, right_rdata;
  logic        dsp_we, dsp_ready;

  reg_bridge #(.READ_CYCLES(3), .ADDRESS_CYCLES(1)) dsp_bridge (
    .clk(clk_host), .rst(rst_host),
    .awvalid(s_awvalid[SLAVE_DSP]), .awready(s_awready[SLAVE_DSP]), .awaddr(s_awaddr),
    .wvalid(s_wvalid[SLAVE_DSP]), .wready(s_wready[SLAVE_DSP]), .wdata(s_wdata),
    .bvalid(s_bvalid[SLAVE_DSP]), .bready(s_bready[SLAVE_DSP]), .bresp(s_bresp[SLAVE_DSP]),
    .arvalid(s_arvalid[SLAVE_DSP]), .arready(s_arready[SLAVE_DSP]), .araddr(s_araddr),
    .rvalid(s_rvalid[SLAVE_DSP]), .rready(s_rready[SLAVE_DSP]),
    .rdata(s_rdata[SLAVE_DSP]), .rresp(s_rresp[SLAVE_DSP]),
    .error(bridge_error[SLAVE_DSP]), .target_down(dsp_down),
    .busy(bridge_busy[SLAVE_DSP]), .expired(bridge_expired),
    .target_clk(clk_dsp), .target_rst(rst_dsp),
    .reg_address(dsp_address), .reg_wdata(dsp_wdata), .reg_we(dsp_we),
    .reg_rdata(dsp_rdata), .reg_ready(dsp_ready)
  );

  reg_bridge #(.READ_CYCLES(4)) left_bridge (
    .clk(clk_host), .rst(rst_host),
    .awvalid(s_awvalid[SLAVE_LEFT]), .awready(s_awready[SLAVE_LEFT]), .awaddr(s_awaddr),
    .wvalid(s_wvalid[SLAVE_LEFT]), .wready(s_wready[SLAVE_LEFT]), .wdata(s_wdata),
    .bvalid(s_bvalid[SLAVE_LEFT]), .bready(s_bready[SLAVE_LEFT]), .bresp(s_bresp[SLAVE_LEFT]),
    .arvalid(s_arvalid[SLAVE_LEFT]), .arready(s_arready[SLAVE_LEFT]), .araddr(s_araddr),
    .rvalid(s_rvalid[SLAVE_LEFT]), .rready(s_rready[SLAVE_LEFT]),
    .rdata(s_rdata[SLAVE_LEFT]), .rresp(s_rresp[SLAVE_LEFT]),
    .error(bridge_error[SLAVE_LEFT]), .target_down(left_down),
    .busy(bridge_busy[SLAVE_LEFT]), .expired(bridge_expired),
    .target_clk(clk_left), .target_rst(rst_left),
    .reg_address(left_address), .reg_wdata(), .reg_we(),
    .reg_rdata(left_rdata), .reg_ready(!rst_left)
  );

  reg_bridge #(.READ_CYCLES(4)) right_bridge (
    .clk(clk_host), .rst(rst_host),
    .awvalid(s_awvalid[SLAVE_RIGHT]), .awready(s_awready[SLAVE_RIGHT]), .awaddr(s_awaddr),
    .wvalid(s_wvalid[SLAVE_RIGHT]), .wready(s_wready[SLAVE_RIGHT]), .wdata(s_wdata),
    .bvalid(s_bvalid[SLAVE_RIGHT]), .bready(s_bready[SLAVE_RIGHT]), .bresp(s_bresp[SLAVE_RIGHT]),
    .arvalid(s_arvalid[SLAVE_RIGHT]), .arready(s_arready[SLAVE_RIGHT]), .araddr(s_araddr),
    .rvalid(s_rvalid[SLAVE_RIGHT]), .rready(s_rready[SLAVE_RIGHT]),
    .rdata(s_rdata[SLAVE_RIGHT]), .rresp(s_rresp[SLAVE_RIGHT]),
    .error(bridge_error[SLAVE_RIGHT]), .target_down(right_down),
    .busy(bridge_busy[SLAVE_RIGHT]), .expired(bridge_expired),
    .target_clk(clk_right), .target_rst(rst_right),
    .reg_address(right_address), .reg_wdata(), .reg_we(),
    .reg_rdata(right_rdata), .reg_ready(!rst_right)
  );

  reg_bridge hram_bridge (
    .clk(clk_host), .rst(rst_host),
    .awvalid(s_awvalid[SLAVE_HRAM]), .awready(s_awready[SLAVE_HRAM]), .awaddr(s_awaddr),
    .wvalid(s_wvalid[SLAVE_HRAM]), .wready(s_wready[SLAVE_HRAM]), .wdata(s_wdata),
    .bvalid(s_bvalid[SLAVE_HRAM]), .bready(s_bready[SLAVE_HRAM]), .bresp(s_bresp[SLAVE_HRAM]),
    .arvalid(s_arvalid[SLAVE_HRAM]), .arready(s_arready[SLAVE_HRAM]), .araddr(s_araddr),
    .rvalid(s_rvalid[SLAVE_HRAM]), .rready(s_rready[SLAVE_HRAM]),
    .rdata(s_rdata[SLAVE_HRAM]), .rresp(s_rresp[SLAVE_HRAM]),
    .error(bridge_error[SLAVE_HRAM]), .target_down(hram_down),
    .busy(bridge_busy[SLAVE_HRAM]), .expired(bridge_expired),
    .target_clk(clk_hram), .target_rst(rst_hram),
    .reg_address(hram_address), .reg_wdata(hram_wdata), .reg_we(hram_we),
    .reg_rdata(hram_rdata), .reg_ready(hram_ready)
  );

  assign hram_addr = hram_address[2];

  // Register blocks in their own domains
  dsp_regs dsp_block (
    .clk(clk_dsp), .rst(rst_dsp),
    .reg_address(dsp_address), .reg_wdata(dsp_wdata), .reg_we(dsp_we),
    .reg_rdata(dsp_rdata), .reg_ready(dsp_ready),
    .sched_addr, .sched_wdata, .sched_we, .sched_rdata, .sched_ready,
    .core_addr, .core_wdata, .core_we, .core_rdata, .core_ready,
    .capture_addr, .capture_wdata, .capture_we, .capture_rdata, .capture_ready,
    .slot_count, .generation_buffer0, .generation_buffer1, .joined, .field_errors,
    .report_malformed, .report_refused, .reports_held, .link_underflow, .link_marker
  );

  link_regs left_block (
    .clk(clk_left), .reg_address(left_address), .reg_rdata(left_rdata),
    .lane_trained(left_lane_trained), .lane_locked(left_lane_locked),
    .lane_tap(left_lane_tap), .lane_eye(left_lane_eye), .side_attempts(left_side_attempts),
    .ant_running(left_ant_running), .fifo_level(left_fifo_level),
    .code_count(left_code_count), .disp_count(left_disp_count), .crc_count(left_crc_count),
    .seq_count(left_seq_count), .overflow_count(left_overflow_count)
  );

  link_regs right_block (
    .clk(clk_right), .reg_address(right_address), .reg_rdata(right_rdata),
    .lane_trained(right_lane_trained), .lane_locked(right_lane_locked),
    .lane_tap(right_lane_tap), .lane_eye(right_lane_eye), .side_attempts(right_side_attempts),
    .ant_running(right_ant_running), .fifo_level(right_fifo_level),
    .code_count(right_code_count), .disp_count(right_disp_count), .crc_count(right_crc_count),
    .seq_count(right_seq_count), .overflow_count(right_overflow_count)
  );

  // Capture read-out
  readout_engine readout (
    .clk(clk_host), .rst(rst_host),
    .start(readout_start), .request_sequence(readout_sequence), .address(readout_address),
    .bytes(readout_bytes), .drop(readout_drop), .finished(readout_finished),
    .read_request, .read_address, .read_bytes, .read_acknowledge,
    .in_valid(readout_valid), .in_data(readout_data), .in_ready(readout_ready),
    .capture_busy, .hram_ready(hram_usable && !hram_down),
    .frame_ready(readout_frame_ready), .frame_words(readout_words), .read_word(readout_word),
    .read_data(readout_frame_data), .frame_done(readout_done)
  );

  // Transmit side
  logic        frame_start, frame_done, frame_left, tx_ready;
  logic [8:0]  frame_words, read_word;
  logic [31:0] read_data;

  tx_arbiter arbiter (
    .clk(clk_host), .rst(rst_host),
    .report_ready, .report_word, .report_data, .report_done,
    .response_ready, .response_words, .response_word, .response_data, .response_done,
    .readout_ready(readout_frame_ready), .readout_words, .readout_word,
    .readout_data(readout_frame_data), .readout_done,
    .frame_ready(tx_ready), .frame_words, .start(frame_start), .read_word, .read_data,
    .frame_done, .frame_left, .report_left, .report_frames
  );

  frame_tx #(.READ_LATENCY(3)) transmitter (
    .clk(clk_host), .rst(rst_host),
    .dest_mac, .source_mac,
    .frame_ready(tx_ready), .frame_words, .start(frame_start), .read_word, .read_data,
    .frame_done, .frame_left, .tx_en, .txd
  );

endmodule
