// Host request path testbench
`timescale 1ns / 1ps

module hostrx_tb;

  localparam logic [47:0] OWN_MAC   = 48'h02_00_00_00_00_02;
  localparam logic [47:0] HOST_MAC  = 48'h02_00_00_00_00_01;
  localparam logic [47:0] OTHER_MAC = 48'h02_00_00_00_00_0a;
  localparam int          TIMEOUT   = 1024;

  localparam logic [1:0] OKAY = 2'd0, SLVERR = 2'd2, DECERR = 2'd3;

  // Clocks
  logic clk_host = 0, clk_host_shifted = 0, clk_dsp = 0, clk_hram = 0;
  logic left_source = 0, right_source = 0, phy_clk = 0, rgmii_rxc = 0;
  bit   left_on = 1, rx_on = 1;

  always #4.0   clk_host = ~clk_host;
  always @(clk_host) clk_host_shifted <= #2.0 clk_host;
  always #5.425 clk_dsp  = ~clk_dsp;
  always #5.0   clk_hram = ~clk_hram;
  always #4.166 right_source = ~right_source;
  always begin
    #4.1667;
    if (left_on) left_source = ~left_source;
  end

  // The PHY clock runs 125 ppm slow, and the data leave a quarter period
  // ahead of the receive clock, as from a PHY that adds the clock delay.
  always begin
    #4.0005;
    if (rx_on) phy_clk = ~phy_clk;
  end
  always @(phy_clk) rgmii_rxc <= #2.0 phy_clk;

  wire clk_left  = left_source;
  wire clk_right = right_source;

  // Resets
  logic rst_power_in = 1, dsp_hold = 1, left_hold = 1, right_hold = 1, hram_hold = 1;
  logic rst_power, rst_host, rst_dsp, rst_left, rst_right, rst_hram;
  logic dsp_request_sync, left_request_sync, right_request_sync, hram_request_sync;
  logic dsp_reset_request, left_reset_request, right_reset_request, hram_reset_request;
  logic host_reset_request, prog_n, rst_rx;

  reset_sync power_reset (.clk(clk_host), .rst_in(rst_power_in), .rst_out(rst_power));
  reset_sync host_reset  (.clk(clk_host), .rst_in(rst_power | host_reset_request), .rst_out(rst_host));
  reset_sync dsp_reset   (.clk(clk_dsp),  .rst_in(dsp_reset_request),   .rst_out(dsp_request_sync));
  reset_sync left_reset  (.clk(clk_left), .rst_in(left_reset_request),  .rst_out(left_request_sync));
  reset_sync right_reset (.clk(clk_right), .rst_in(right_reset_request), .rst_out(right_request_sync));
  reset_sync hram_reset  (.clk(clk_hram), .rst_in(hram_reset_request),  .rst_out(hram_request_sync));

  assign rst_dsp   = dsp_hold | dsp_request_sync;
  assign rst_left  = left_hold | left_request_sync;
  assign rst_right = right_hold | right_request_sync;
  assign rst_hram  = hram_hold | hram_request_sync;

  // RGMII receive pins
  logic       rgmii_rx_ctl = 0;
  logic [3:0] rgmii_rxd = '0;
  logic       rx_dv, rx_er;
  logic [7:0] rx_data;

  rgmii_rx receive_pins (
    .rgmii_rxc, .rst(rst_rx), .rgmii_rx_ctl, .rgmii_rxd, .rx_dv, .rx_er, .rx_data
  );

  // Report frame store
  logic        store_valid = 0, store_ready, report_ready, report_done, report_left, report_sent;
  logic [33:0] store_data = '0;
  logic [3:0]  report_word;
  logic [31:0] report_data;
  logic [7:0]  report_discarded;
  logic        report_idle = 1;

  report_store store (
    .clk(clk_host), .rst(rst_host),
    .in_valid(store_valid), .in_data(store_data), .in_ready(store_ready), .dsp_in_reset(1'b0),
    .flagged(1'b0),
    .frame_ready(report_ready), .read_word(report_word), .read_data(report_data),
    .frame_done(report_done), .frame_left(report_left), .sent(report_sent), .flagged_left(),
    .writing(), .discarded_count(report_discarded),
    .committed(), .committed_slot(), .committed_occasion()
  );

  // DSP domain targets
  logic [3:0]  sched_addr;
  logic [31:0] sched_wdata, sched_rdata;
  logic        sched_we, sched_ready;
  logic [7:0]  core_addr;
  logic [31:0] core_wdata, core_rdata;
  logic        core_we;
  logic [1:0]  capture_addr;
  logic [31:0] capture_wdata;
  logic        capture_we;

  /* verilator lint_off PINCONNECTEMPTY */
  occasion_sched scheduler (
    .clk(clk_dsp), .rst(rst_dsp), .frame_sync(1'b0),
    .smp_stb(), .smp_n(), .slot_start(), .smp_stb_next(), .smp_n_next(), .slot_start_next(),
    .marker_wait_next(), .marker_in_next(),
    .slot_count(), .slot_buf(), .frame_slot(), .locked(),
    .reg_addr(sched_addr), .reg_wdata(sched_wdata), .reg_we(sched_we),
    .reg_rdata(sched_rdata), .reg_ready(sched_ready),
    .release_valid(1'b0), .release_buf(1'b0), .active_table(), .field_errors()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Stand-in for the core registers, reset by the DSP reset
  logic [31:0] core_file [64];

  always_ff @(posedge clk_dsp or posedge rst_dsp) begin
    if (rst_dsp) begin
      for (int i = 0; i < 64; i++) core_file[i] <= 32'hc0de_0000 + i;
      core_rdata <= '0;
    end else begin
      if (core_we) core_file[core_addr[5:0]] <= core_wdata;
      core_rdata <= core_file[core_addr[5:0]];
    end
  end

  // HyperRAM stand-in
  logic        hram_addr, hram_we;
  logic [31:0] hram_wdata, hram_rdata;

  always_ff @(posedge clk_hram or posedge rst_hram) begin
    if (rst_hram) hram_rdata <= '0;
    else          hram_rdata <= hram_addr ? 32'h0000_8c81 : 32'h0000_0001;
  end

  // Flash controller stand-in
  logic [6:0]  flash_addr;
  logic [31:0] flash_wdata, flash_rdata;
  logic        flash_we;
  logic [31:0] flash_file [128];

  initial for (int i = 0; i < 128; i++) flash_file[i] = 32'hf1a5_0000 + i;

  always_ff @(posedge clk_host) begin
    if (flash_we) flash_file[flash_addr] <= flash_wdata;
    flash_rdata <= flash_file[flash_addr];
  end

  // Link status patterns
  function automatic logic [15:0] link_pattern(input int side, input int antenna, input int field);
    return 16'(side * 16'h1000 + antenna * 16'h100 + field * 16'h11 + 1);
  endfunction

  logic [7:0]       lane_trained = 8'hff, lane_locked = 8'h7f;
  logic [7:0][6:0]  lane_tap;
  logic [7:0][7:0]  lane_eye;
  logic [1:0][3:0][8:0]  fifo_level;
  logic [1:0][3:0][15:0] code_count, disp_count, crc_count, seq_count, overflow_count;
  logic [7:0][15:0] link_underflow, link_marker;

  initial begin
    for (int l = 0; l < 8; l++) begin
      lane_tap[l] = 7'(20 + l);
      lane_eye[l] = 8'(40 + l);
      link_underflow[l] = 16'(16'h0a00 + l);
      link_marker[l]    = 16'(16'h0b00 + l);
    end
    for (int s = 0; s < 2; s++) begin
      for (int a = 0; a < 4; a++) begin
        code_count[s][a]     = link_pattern(s, a, 0);
        disp_count[s][a]     = link_pattern(s, a, 1);
        crc_count[s][a]      = link_pattern(s, a, 2);
        seq_count[s][a]      = link_pattern(s, a, 3);
        overflow_count[s][a] = link_pattern(s, a, 4);
        fifo_level[s][a]     = 9'(85 + a + 4 * s);
      end
    end
  end

  // Device under test
  logic       tx_en;
  logic [7:0] txd;
  logic       mdc, mdio_out, mdio_enable, phy_hold;

  host_bus #(.TIMEOUT(TIMEOUT)) dut (
    .clk_host, .rst_power, .rst_host,
    .clk_rx(rgmii_rxc), .rst_rx, .rx_dv, .rx_er, .rx_data,
    .report_ready, .report_word, .report_data, .report_done, .report_left,
    .report_discarded, .report_flagged(8'd0), .report_idle,
    .table_write(), .table_word(), .table_data(),
    .tx_en, .txd,
    .dsp_reset_request, .left_reset_request, .right_reset_request, .hram_reset_request,
    .host_reset_request, .prog_n,
    .mdc, .mdio_out, .mdio_enable, .mdio_in(1'b1), .phy_reset_hold(phy_hold), .phy_reset_n(!phy_hold),
    .dsp_locked(1'b1), .left_clock_ok(1'b1), .right_clock_ok(1'b1),
    .left_drops(16'd3), .right_drops(16'd5),
    .flash_addr, .flash_wdata, .flash_we, .flash_re(), .flash_rdata, .flash_ready(1'b1),
    .read_request(), .read_address(), .read_bytes(), .read_acknowledge(1'b0),
    .readout_valid(1'b0), .readout_data(16'd0), .readout_ready(), .capture_busy(1'b0),
    .hram_usable(1'b0),
    .clk_dsp, .rst_dsp,
    .sched_addr, .sched_wdata, .sched_we, .sched_rdata, .sched_ready,
    .core_addr, .core_wdata, .core_we, .core_rdata, .core_ready(!rst_dsp),
    .capture_addr, .capture_wdata, .capture_we, .capture_rdata(32'd0), .capture_ready(1'b0),
    .slot_count(32'h0001_2345), .generation_buffer0(16'd6), .generation_buffer1(16'd7),
    .joined(8'hef), .field_errors(22'h20_0001),
    .report_malformed(8'd1), .report_refused(8'd2), .reports_held(4'd3),
    .link_underflow, .link_marker,
    .clk_left, .rst_left,
    .left_lane_trained(lane_trained), .left_lane_locked(lane_locked),
    .left_lane_tap(lane_tap), .left_lane_eye(lane_eye), .left_side_attempts(4'd1),
    .left_ant_running(4'b1011), .left_fifo_level(fifo_level[0]),
    .left_code_count(code_count[0]), .left_disp_count(disp_count[0]),
    .left_crc_count(crc_count[0]), .left_seq_count(seq_count[0]),
    .left_overflow_count(overflow_count[0]),
    .clk_right, .rst_right,
    .right_lane_trained(~lane_trained), .right_lane_locked(~lane_locked),
    .right_lane_tap(lane_tap), .right_lane_eye(lane_eye), .right_side_attempts(4'd2),
    .right_ant_running(4'b0110), .right_fifo_level(fifo_level[1]),
    .right_code_count(code_count[1]), .right_disp_count(disp_count[1]),
    .right_crc_count(crc_count[1]), .right_seq_count(seq_count[1]),
    .right_overflow_count(overflow_count[1]),
    .clk_hram, .rst_hram, .hram_addr, .hram_wdata, .hram_we, .hram_rdata,
    .hram_ready(!rst_hram)
  );

  logic       rgmii_txc, rgmii_tx_ctl;
  logic [3:0] rgmii_txd;

  rgmii_tx transmit_pins (
    .clk(clk_host), .clk_shifted(clk_host_shifted), .rst(rst_host),
    .tx_en, .txd, .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd
  );

  // Results
  int    passed = 0, failed = 0;
  bit    mutate = 0;
  string group = "power-up";

  task automatic start_group(input string name);
    group = name;
    $display("--- %s", name);
  endtask

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  function automatic logic [31:0] crc32(input logic [7:0] data [$]);
    logic [31:0] state = '1;
    foreach (data[n]) begin
      state ^= 32'(data[n]);
      for (int i = 0; i < 8; i++) state = state[0] ? (state >> 1) ^ 32'hedb88320 : state >> 1;
    end
    return ~state;
  endfunction

  // PHY side: one byte per receive clock, low nibble on the rising edge
  logic [9:0] phy_queue [$];
  logic [9:0] phy_byte = '0;

  bit stall_receive = 0;

  always @(phy_clk) begin
    if (phy_clk) begin
      phy_byte = phy_queue.size() > 0 && !stall_receive ? phy_queue.pop_front() : 10'd0;
      rgmii_rxd    <= phy_byte[3:0];
      rgmii_rx_ctl <= phy_byte[8];
    end else begin
      rgmii_rxd    <= phy_byte[7:4];
      rgmii_rx_ctl <= phy_byte[8] ^ phy_byte[9];
    end
  end

  // Build a frame around payload words and queue it with its gap
  task automatic send_words(input logic [31:0] words [$], input logic [47:0] dest = OWN_MAC,
                            input logic [15:0] ether_type = 16'h88b5, input bit bad_fcs = 0,
                            input int error_byte = -1, input int gap = 12,
                            input int flipped_byte = -1);
    logic [7:0] frame [$];
    logic [31:0] fcs;
    for (int i = 5; i >= 0; i--) frame.push_back(dest[8*i +: 8]);
    for (int i = 5; i >= 0; i--) frame.push_back(HOST_MAC[8*i +: 8]);
    frame.push_back(ether_type[15:8]);
    frame.push_back(ether_type[7:0]);
    foreach (words[w]) for (int i = 3; i >= 0; i--) frame.push_back(words[w][8*i +: 8]);
    while (frame.size() < 60) frame.push_back(8'h00);
    if (flipped_byte >= 0) frame[flipped_byte] ^= 8'h01 << (flipped_byte % 8);
    fcs = crc32(frame);
    if (bad_fcs) fcs ^= 32'h0000_0100;
    for (int i = 0; i < 4; i++) frame.push_back(fcs[8*i +: 8]);
    for (int i = 0; i < 7; i++) phy_queue.push_back({2'b01, 8'h55});
    phy_queue.push_back({2'b01, 8'hd5});
    foreach (frame[i]) phy_queue.push_back({i == error_byte, 1'b1, frame[i]});
    for (int i = 0; i < gap; i++) phy_queue.push_back(10'd0);
  endtask

  task automatic wait_sent();
    while (phy_queue.size() > 0) @(posedge phy_clk);
  endtask

  // Request builder
  logic [31:0] request [$];

  task automatic begin_request(input logic [31:0] serial);
    request = {32'h0101_0000, serial};
  endtask

  task automatic add_read(input logic [15:0] address);
    request.push_back({16'd0, address});
    request.push_back(32'd0);
  endtask

  task automatic add_write(input logic [15:0] address, input logic [31:0] data);
    request.push_back({16'h8000, address});
    request.push_back(data);
  endtask

  task automatic send_request(input int gap = 12);
    request[0][15:0] = 16'(request.size());
    send_words(request, OWN_MAC, 16'h88b5, 0, -1, gap);
  endtask

  // RGMII transmit side
  logic [47:0] expect_dest = HOST_MAC, expect_source = OWN_MAC;
  logic [7:0]  wire_bytes [$];
  logic [3:0]  low_nibble;
  logic        low_enable, in_frame = 0;
  int          bad_frames = 0, report_frames_seen = 0, response_frames_seen = 0;
  realtime     last_frame_end = 0;
  logic [31:0] responses [$][$];
  int          frame_kind [$];
  logic [31:0] report_ids [$];

  always @(posedge rgmii_txc) begin
    low_nibble = rgmii_txd;
    low_enable = rgmii_tx_ctl;
  end

  int short_gaps = 0;

  always @(negedge rgmii_txc) begin
    if (low_enable) begin
      if (!in_frame && last_frame_end > 0 && $realtime - last_frame_end < 12 * 8.0) short_gaps++;
      in_frame = 1;
      wire_bytes.push_back({rgmii_txd, low_nibble});
    end else if (in_frame) begin
      in_frame = 0;
      last_frame_end = $realtime;
      take_frame();
      wire_bytes.delete();
    end
  end

  task automatic take_frame();
    logic [7:0]  body [$];
    logic [31:0] words [$];
    logic [31:0] fcs;
    bit          good = wire_bytes.size() >= 72;
    for (int i = 0; i < 7 && good; i++) good = wire_bytes[i] == 8'h55;
    good = good && wire_bytes[7] == 8'hd5;
    if (good) begin
      for (int i = 8; i < wire_bytes.size() - 4; i++) body.push_back(wire_bytes[i]);
      fcs = {wire_bytes[$], wire_bytes[$-1], wire_bytes[$-2], wire_bytes[$-3]};
      good = crc32(body) == fcs && body.size() >= 60 && body.size() <= 1514
          && {body[0], body[1], body[2], body[3], body[4], body[5]} == expect_dest
          && {body[6], body[7], body[8], body[9], body[10], body[11]} == expect_source
          && {body[12], body[13]} == 16'h88b5;
    end
    if (good) begin
      for (int i = 14; i + 3 < body.size(); i += 4) words.push_back({body[i], body[i+1], body[i+2], body[i+3]});
      if (words[0][31:16] == 16'h0301 && int'(words[0][15:0]) <= words.size()) begin
        while (words.size() > int'(words[0][15:0])) void'(words.pop_back());
        responses.push_back(words);
        frame_kind.push_back(3);
        response_frames_seen++;
      end else if (words[0][31:16] == 16'h0501 && int'(words[0][15:0]) <= words.size()) begin
        while (words.size() > int'(words[0][15:0])) void'(words.pop_back());
        responses.push_back(words);
        frame_kind.push_back(5);
        response_frames_seen++;
      end else if (words[0] == 32'h0201_0010 && words.size() == 16) begin
        report_ids.push_back(words[1]);
        frame_kind.push_back(2);
        report_frames_seen++;
      end else begin
        good = 0;
      end
    end
    if (!good) begin
      bad_frames++;
      $display("bad frame of %0d bytes at %0t", wire_bytes.size(), $realtime);
      for (int i = 0; i < wire_bytes.size(); i++) $write("%02x%s", wire_bytes[i], i % 32 == 31 ? "\n" : "");
      $display("");
    end
  endtask

  // Wait for the next response, or fail after the given time
  logic [31:0] answer [$];

  task automatic wait_response(input logic [31:0] serial, input real timeout_us = 50.0);
    realtime limit = $realtime + timeout_us * 1000.0;
    answer = {};
    while (responses.size() == 0 && $realtime < limit) @(posedge clk_host);
    if (responses.size() == 0) begin
      check(0, $sformatf("response %0d arrives", serial));
      return;
    end
    answer = responses.pop_front();
    if (answer[1] != serial) check(0, $sformatf("response %0d has serial %0d", serial, answer[1]));
  endtask

  function automatic bit answer_is(input int index, input logic [1:0] resp, input logic [31:0] data);
    if (answer.size() < 4 + 2 * index) return 0;
    return answer[2 + 2 * index][17:16] == resp && answer[3 + 2 * index] == data
        && answer[2 + 2 * index][31] == request[2 + 2 * index][31]
        && answer[2 + 2 * index][15:0] == request[2 + 2 * index][15:0];
  endfunction

  task automatic no_response(input string name, input real wait_us = 12.0);
    realtime limit = $realtime + wait_us * 1000.0;
    while (responses.size() == 0 && $realtime < limit) @(posedge clk_host);
    check(responses.size() == 0, name);
    responses.delete();
  endtask

  // Read one register over a request of its own
  logic [31:0] sequence_number = 32'h100;
  logic [1:0]  last_resp;
  logic [31:0] last_data;

  task automatic read_register(input logic [15:0] address);
    sequence_number++;
    begin_request(sequence_number);
    add_read(address);
    send_request();
    wait_response(sequence_number);
    last_resp = answer.size() >= 4 ? answer[2][17:16] : 2'd1;
    last_data = answer.size() >= 4 ? answer[3] : 32'hdead_beef;
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    sequence_number++;
    begin_request(sequence_number);
    add_write(address, data);
    send_request();
    wait_response(sequence_number);
    last_resp = answer.size() >= 4 ? answer[2][17:16] : 2'd1;
  endtask

  // Arbitration monitor: a response never starts while a report waits
  int response_over_report = 0;

  bit start_with_report = 0;

  always @(posedge clk_host) begin
    if (start_with_report && dut.arbiter.sending_response) response_over_report++;
    start_with_report = !rst_host && dut.frame_start && report_ready;
  end

  // Push one report into the frame store, its slot count is the identifier
  task automatic push_report(input logic [31:0] id);
    for (int w = 0; w < 16; w++) begin
      @(negedge clk_host);
      store_valid = 1;
      store_data  = {w == 0, w == 15, w == 0 ? 32'h0201_0010 : (w == 1 ? id : 32'(w))};
      @(posedge clk_host);
      while (!store_ready) @(posedge clk_host);
      #0.1;
      store_valid = 0;
    end
  endtask

  // Access timing in the bridge
  realtime bridge_start, bridge_answer;

  always @(posedge clk_host) begin
    if (dut.left_bridge.access_valid) bridge_start = $realtime;
    if (dut.left_bridge.access_done)  bridge_answer = $realtime;
  end

  // Tests

  task automatic test_host_block();
    logic [31:0] expected_ident = mutate ? 32'h5052_0101 : 32'h5052_0100;
    start_group("host block");
    sequence_number++;
    begin_request(sequence_number);
    add_read(16'h0000);
    add_read(16'h0004);
    add_read(16'h0008);
    add_read(16'h000c);
    add_read(16'h0010);
    add_read(16'h0014);
    add_read(16'h0018);
    add_read(16'h001c);
    add_write(16'h0000, 32'h1234_5678);
    add_read(16'h0000);
    add_read(16'h0024);
    add_write(16'h0034, 32'h1);
    add_read(16'h0040);
    add_write(16'h0100, 32'h0bad_cafe);
    add_read(16'h0100);
    add_read(16'h0088);
    add_read(16'h0003);
    send_request();
    wait_response(sequence_number);
    check(answer.size() == 36 && answer[0] == 32'h0301_0024, "response header echoes the word count");
    check(answer_is(0, OKAY, expected_ident), "IDENT reads 0x50520100");
    check(answer_is(1, OKAY, 32'h0), "RESET reads 0 with every domain running");
    check(answer_is(2, OKAY, 32'h1d), "CLOCKS shows the DSP lock and three running clocks");
    check(answer_is(3, OKAY, 32'h0005_0003), "CLOCK_DROPS packs both sides");
    check(answer_is(4, OKAY, 32'h0000_0200) && answer_is(5, OKAY, 32'h0000_0001),
          "DEST_MAC resets to 02:00:00:00:00:01");
    check(answer_is(6, OKAY, 32'h0000_0200) && answer_is(7, OKAY, 32'h0000_0002),
          "SOURCE_MAC resets to 02:00:00:00:00:02");
    check(answer_is(8, OKAY, 32'h0) && answer_is(9, OKAY, expected_ident),
          "a write to IDENT is answered OKAY and ignored");
    check(answer_is(10, DECERR, 32'h0) && answer_is(11, DECERR, 32'h0),
          "unnamed host addresses answer DECERR");
    check(answer_is(12, OKAY, 32'h0), "RECONFIGURE reads zero");
    check(answer_is(13, OKAY, 32'h0) && answer_is(14, OKAY, 32'h0bad_cafe),
          "flash buffer word passes to the controller port");
    check(answer_is(15, OKAY, 32'hf1a5_0022), "FLASH_STATUS reads the controller port");
    check(answer_is(16, OKAY, expected_ident), "address bits 1 and 0 are ignored");
  endtask

  // The line idles high on its pull-up, so a read of an absent PHY gives 0xFFFF
  task automatic test_phy_management();
    int edges;
    start_group("PHY management");
    write_register(16'h0050, 32'h1);
    read_register(16'h0050);
    check(last_resp == OKAY && last_data == 32'h0000_0001, $sformatf("PHY_CONTROL holds the PHY in reset, %08x", last_data));
    write_register(16'h0050, 32'h0);
    read_register(16'h0050);
    check(last_resp == OKAY && last_data == 32'h0000_0100, $sformatf("PHY_CONTROL releases the PHY, %08x", last_data));
    edges = 0;
    fork
      begin
        repeat (64) @(posedge mdc) edges++;
      end
      begin
        write_register(16'h0048, {5'd0, 1'b0, 5'd1, 5'd2, 16'd0});
        write_register(16'h0048, {5'd0, 1'b1, 5'd1, 5'd0, 16'h1234});
        read_register(16'h004c);
        check(last_resp == OKAY && last_data[16] && last_data[17] && last_data[31:24] == 8'd1,
              $sformatf("a command while busy is refused and counted, status %08x", last_data));
        read_register(16'h0048);
        check(last_data == {5'd0, 1'b0, 5'd1, 5'd2, 16'd0}, $sformatf("MDIO_COMMAND keeps the read, %08x", last_data));
      end
    join
    repeat (200) @(posedge clk_host);
    read_register(16'h004c);
    check(edges == 64 && last_data[16:0] == 17'h0ffff,
          $sformatf("the read ends after 64 MDC periods with the pull-up's data, status %08x", last_data));
  endtask

  task automatic test_dsp_blocks();
    start_group("DSP blocks");
    sequence_number++;
    begin_request(sequence_number);
    add_read(16'h1000);
    add_read(16'h1004);
    add_read(16'h1008);
    add_read(16'h100c);
    add_read(16'h1010);
    add_write(16'h1004, 32'h8012_0305);
    add_read(16'h1004);
    add_write(16'h1034, 32'h1);
    add_read(16'h1034);
    add_read(16'h1040);
    add_read(16'h1044);
    add_read(16'h1048);
    add_read(16'h104c);
    add_read(16'h1050);
    add_read(16'h1100);
    add_write(16'h1180, 32'h0000_0103);
    add_read(16'h1180);
    add_read(16'h1124);
    add_read(16'h1144);
    add_read(16'h117c);
    add_read(16'h112c);
    add_read(16'h1200);
    send_request();
    wait_response(sequence_number);
    check(answer_is(0, OKAY, 32'h8340_0001) && answer_is(1, OKAY, 32'h83c0_001e)
          && answer_is(2, OKAY, 32'h8040_003b) && answer_is(3, OKAY, 32'h80c0_0058),
          "OCCASION0 to 3 read their reset values through the scheduler");
    check(answer_is(4, OKAY, 32'h0000_40ff), "GLOBAL reads 0x000040FF");
    check(answer_is(5, OKAY, 0) && answer_is(6, OKAY, 32'h8012_0305), "OCCASION1 written and read back");
    check(answer_is(7, OKAY, 0) && answer_is(8, OKAY, 32'h1), "COMMIT reads generation 1");
    check(answer_is(9, OKAY, 32'h0001_2345) && answer_is(10, OKAY, 32'h0007_0006)
          && answer_is(11, OKAY, 32'hef) && answer_is(12, OKAY, 32'h0020_0001),
          "SLOT_COUNT, ACTIVE_GENERATION, JOINED and TABLE_FIELD_ERRORS");
    check(answer_is(13, DECERR, 0), "0x1050 answers DECERR");
    check(answer_is(14, OKAY, 32'hc0de_0000), "ACC_CORRECTED0 reads the core port");
    check(answer_is(15, OKAY, 0) && answer_is(16, OKAY, 32'h0000_0103), "ACC_INJECT written through the core port");
    check(answer_is(17, OKAY, 32'h0003_0201), "REPORT_PATH packs the report counters");
    check(answer_is(18, OKAY, 32'h0000_0a01) && answer_is(19, OKAY, 32'h0000_0b07),
          "LINK_UNDERFLOW1 and LINK_MARKER7");
    check(answer_is(20, DECERR, 0), "0x112C answers DECERR");
    check(answer_is(21, SLVERR, 0), "capture block without a ready port answers SLVERR");
  endtask

  task automatic test_link_blocks();
    start_group("link and HyperRAM blocks");
    sequence_number++;
    begin_request(sequence_number);
    add_read(16'h2000);
    add_read(16'h201c);
    add_read(16'h2040);
    add_read(16'h2064);
    add_read(16'h20a8);
    add_read(16'h20b4);
    add_read(16'h2058);
    add_read(16'h2020);
    add_read(16'h3000);
    add_read(16'h30ac);
    add_write(16'h2040, 32'hffff);
    add_read(16'h2040);
    add_read(16'h4000);
    add_read(16'h4004);
    add_read(16'h4008);
    add_read(16'h8000);
    send_request();
    wait_response(sequence_number);
    check(answer_is(0, OKAY, {4'd0, 4'd1, 8'd40, 1'b0, 7'd20, 6'd0, 2'b11}), "left LANE_STATUS of lane 0");
    check(answer_is(1, OKAY, {4'd0, 4'd1, 8'd47, 1'b0, 7'd27, 6'd0, 2'b01}), "left LANE_STATUS of lane 7");
    check(answer_is(2, OKAY, {16'd0, link_pattern(0, 0, 0)}), "left CODE_ERRORS of antenna 0");
    check(answer_is(3, OKAY, {16'd0, link_pattern(0, 1, 1)}), "left DISPARITY_ERRORS of antenna 1");
    check(answer_is(4, OKAY, {16'd0, link_pattern(0, 3, 2)}), "left CRC_ERRORS of antenna 3");
    check(answer_is(5, OKAY, {7'd0, 9'd88, 15'd0, 1'b1}), "left ANTENNA_STATUS of antenna 3");
    check(answer_is(6, DECERR, 0) && answer_is(7, DECERR, 0), "unnamed link addresses answer DECERR");
    check(answer_is(8, OKAY, {4'd0, 4'd2, 8'd40, 1'b0, 7'd20, 6'd0, 2'b00}), "right LANE_STATUS of lane 0");
    check(answer_is(9, OKAY, {16'd0, link_pattern(1, 3, 3)}), "right FRAME_ERRORS of antenna 3");
    check(answer_is(10, OKAY, 0) && answer_is(11, OKAY, {16'd0, link_pattern(0, 0, 0)}),
          "a write to a link counter is ignored");
    check(answer_is(12, OKAY, 32'h1) && answer_is(13, OKAY, 32'h8c81), "HRAM_STATUS and HRAM_ID");
    check(answer_is(14, DECERR, 0) && answer_is(15, DECERR, 0), "0x4008 and 0x8000 answer DECERR");
  endtask

  task automatic test_malformed();
    logic [31:0] words [$];
    logic [31:0] errors_before;
    start_group("malformed frames");
    read_register(16'h002c);
    errors_before = last_data;

    // Bad FCS
    begin_request(32'h501);
    add_read(16'h0000);
    request[0][15:0] = 16'(request.size());
    send_words(request, OWN_MAC, 16'h88b5, 1);

    // Receive error inside the payload
    send_words(request, OWN_MAC, 16'h88b5, 0, 20);

    // Unknown type, unknown version, odd and wrong word counts
    words = request;
    words[0] = 32'h0701_0004;
    send_words(words);
    words[0] = 32'h0102_0004;
    send_words(words);
    words[0] = 32'h0101_0005;
    send_words(words);
    words = {32'h0101_0008, 32'h501, 32'h0, 32'h0, 32'h4, 32'h0, 32'h8, 32'h0, 32'hc, 32'h0, 32'h10, 32'h0, 32'h14, 32'h0};
    send_words(words);

    // Longer than 64 accesses
    words = {32'h0101_0084, 32'h501};
    for (int i = 0; i < 65; i++) begin
      words.push_back(32'h0);
      words.push_back(32'h0);
    end
    send_words(words);

    // Not for this receiver
    send_words(request, OTHER_MAC);
    send_words(request, OWN_MAC, 16'h0800);
    wait_sent();
    no_response("no malformed frame is answered");

    read_register(16'h002c);
    check(last_resp == OKAY && last_data[7:0] - errors_before[7:0] == 8'd2
          && last_data[15:8] - errors_before[15:8] == 8'd5 && last_data[23:16] == errors_before[23:16],
          "REQUEST_ERRORS counts two bad frames and five malformed requests");

    // A short request padded to the minimum, and one of 64 accesses
    begin_request(32'h502);
    add_read(16'h0028);
    send_request();
    wait_response(32'h502);
    check(answer.size() == 4 && answer_is(0, OKAY, answer[3]), "a one-access request is answered from its padded frame");
    begin_request(32'h503);
    for (int i = 0; i < 64; i++) add_read(16'h0000);
    send_request();
    wait_response(32'h503);
    check(answer.size() == 130 && answer_is(63, OKAY, 32'h5052_0100), "a request of 64 accesses is answered whole");
    begin_request(32'h504);
    send_request();
    wait_response(32'h504);
    check(answer.size() == 2 && answer[0] == 32'h0301_0002, "a request without accesses is answered");
  endtask

  // Flip one header byte at a time, each one followed by a plain request
  task automatic test_header_bytes();
    logic [31:0] flipped_serial, plain_serial;
    bit          source_byte, ignored;
    start_group("header bytes one at a time");
    for (int position = 0; position < 14; position++) begin
      source_byte    = position >= 6 && position < 12;
      flipped_serial = 32'h540 + position;
      plain_serial   = 32'h560 + position;
      begin_request(flipped_serial);
      add_read(16'h0000);
      request[0][15:0] = 16'(request.size());
      send_words(request, OWN_MAC, 16'h88b5, 0, -1, 12, position);
      begin_request(plain_serial);
      add_read(16'h0000);
      send_request();
      wait_sent();

      // Take the changed frame's response if there is one, then the plain one
      ignored = 1;
      wait_response(source_byte ? flipped_serial : plain_serial, 20.0);
      if (answer.size() >= 2 && answer[1] == flipped_serial) begin
        ignored = 0;
        wait_response(plain_serial, 20.0);
      end
      if (source_byte)
        check(!ignored && answer.size() >= 2 && answer[1] == plain_serial,
              $sformatf("header byte %0d changed, a source address byte, the request is answered", position));
      else
        check(ignored && answer.size() >= 2 && answer[1] == plain_serial,
              $sformatf("header byte %0d changed, the frame is ignored", position));
    end
  endtask

  // Read-out requests, answered status 3 because no HyperRAM is connected here
  task automatic test_readout();
    logic [31:0] words [$];
    logic [31:0] errors_before;
    start_group("capture read-out requests");
    read_register(16'h002c);
    errors_before = last_data;
    sequence_number++;
    words = {32'h0401_0004, sequence_number, 32'h0000_0101, 32'd24};
    send_words(words);
    wait_response(sequence_number);
    check(answer.size() == 4 && answer[0] == 32'h0501_0004 && answer[2] == 32'h0000_0101
          && answer[3] == 32'h0300_0000, "a read-out without the HyperRAM answers status 3");

    // Byte counts of 0 and 1,441 and a wrong word count
    words[3] = 32'd0;
    send_words(words);
    words[3] = 32'd1441;
    send_words(words);
    words[0] = 32'h0401_0006;
    words[3] = 32'd4;
    words.push_back(32'd0);
    words.push_back(32'd0);
    send_words(words);
    wait_sent();
    no_response("no malformed read-out request is answered");
    read_register(16'h002c);
    check(last_resp == OKAY && last_data[15:8] - errors_before[15:8] == 8'd3,
          "REQUEST_ERRORS counts three malformed read-out requests");
  endtask

  task automatic test_back_to_back();
    start_group("requests back to back");
    begin_request(32'h601);
    add_write(16'h0004 + 16'h000c, 32'h0000_0203);
    add_read(16'h0010);
    send_request(12);
    begin_request(32'h602);
    add_read(16'h0010);
    add_write(16'h0010, 32'h0000_0200);
    add_read(16'h0010);
    send_request(12);
    wait_response(32'h601);
    check(answer.size() == 6 && answer[5] == 32'h0000_0203, "first of two back-to-back requests");
    wait_response(32'h602);
    check(answer_is(0, OKAY, 32'h0000_0203) && answer_is(2, OKAY, 32'h0000_0200),
          "second request sees the first one's write");
  endtask

  task automatic test_mac_addresses();
    start_group("MAC addresses");

    // A new source address acts when its low word is written
    write_register(16'h0018, 32'h0000_0a0b);
    begin_request(32'h701);
    add_read(16'h0018);
    send_request();
    wait_response(32'h701);
    check(answer_is(0, OKAY, 32'h0000_0a0b), "SOURCE_MAC_HIGH reads back before the low word");
    sequence_number++;
    begin_request(sequence_number);
    add_write(16'h001c, 32'h0c0d_0e0f);
    send_request();
    expect_source = 48'h0a0b_0c0d_0e0f;
    wait_response(sequence_number);
    check(answer_is(0, OKAY, 0), "SOURCE_MAC_LOW written, the answer already leaves from the new address");
    begin_request(32'h702);
    add_read(16'h0000);
    send_request();
    no_response("a request to the old address is ignored", 6.0);
    begin_request(32'h703);
    add_write(16'h0018, 32'h0000_0200);
    add_write(16'h001c, 32'h0000_0002);
    request[0][15:0] = 16'(request.size());
    send_words(request, 48'h0a0b_0c0d_0e0f);
    wait_sent();
    repeat (20) @(posedge clk_host);
    expect_source = OWN_MAC;
    wait_response(32'h703);
    check(answer.size() == 6, "source address restored");

    // Destination address
    write_register(16'h0010, 32'h0000_1122);
    sequence_number++;
    begin_request(sequence_number);
    add_write(16'h0014, 32'h3344_5566);
    send_request();
    expect_dest = 48'h1122_3344_5566;
    wait_response(sequence_number);
    check(answer_is(0, OKAY, 0) && bad_frames == 0, "responses go to a new destination address");
    sequence_number++;
    begin_request(sequence_number);
    add_write(16'h0010, 32'h0000_0200);
    add_write(16'h0014, 32'h0000_0001);
    send_request();
    expect_dest = HOST_MAC;
    wait_response(sequence_number);
    check(answer.size() == 6 && bad_frames == 0, "destination address restored");
  endtask

  task automatic test_timeout();
    start_group("bridge into a stopped clock");
    left_on = 0;
    begin_request(32'h801);
    add_read(16'h2000);
    add_read(16'h0000);
    send_request();
    wait_response(32'h801, 30.0);
    check(answer_is(0, SLVERR, 0) && answer_is(1, OKAY, 32'h5052_0100),
          "a read of a side with a stopped clock answers SLVERR, the next access OKAY");
    check(bridge_answer - bridge_start >= TIMEOUT * 8.0 && bridge_answer - bridge_start <= (TIMEOUT + 8) * 8.0,
          $sformatf("bridge time-out after %0.0f host cycles", (bridge_answer - bridge_start) / 8.0));
    left_on = 1;
    repeat (50) @(posedge clk_host);
    read_register(16'h2000);
    check(last_resp == OKAY, "the side answers again once its clock runs");
  endtask

  task automatic test_reports_first();
    int  kinds_before;
    bit  order_good;
    start_group("reports ahead of responses");

    // Four reports follow a request, whose answer is ready while the
    // second report is on the wire
    kinds_before = frame_kind.size();
    begin_request(32'h802);
    add_read(16'h0000);
    send_request();
    repeat (40) @(posedge clk_host);
    for (int i = 1; i <= 4; i++) push_report(32'h7e00_0000 + i);
    wait_response(32'h802);
    repeat (200) @(posedge clk_host);
    order_good = frame_kind.size() == kinds_before + 5 && frame_kind[kinds_before + 4] == 3;
    for (int i = 0; i < 4 && order_good; i++) order_good = frame_kind[kinds_before + i] == 2;
    check(order_good, "four waiting reports leave ahead of the response");
    check(report_ids.size() >= 4 && report_ids[$-3] == 32'h7e00_0001 && report_ids[$] == 32'h7e00_0004,
          "reports leave in their order");
    check(response_over_report == 0, "no response started while a report waited");
  endtask

  task automatic test_fifo_full();
    logic [31:0] errors_before;
    start_group("receive frame FIFO full");
    read_register(16'h002c);
    errors_before = last_data;
    left_on = 0;

    // One slow request, then four of the largest size behind it
    begin_request(32'h901);
    for (int i = 0; i < 4; i++) add_read(16'h2000);
    send_request(12);
    for (int r = 2; r <= 5; r++) begin
      begin_request(32'h900 + r);
      for (int i = 0; i < 64; i++) add_read(16'h0000);
      send_request(12);
    end
    wait_sent();
    wait_response(32'h901, 60.0);
    check(answer.size() == 10 && answer[8] == 32'h0002_2000 && answer[9] == 0, "slow request answered");
    left_on = 1;
    for (int r = 2; r <= 4; r++) begin
      wait_response(32'h900 + r, 30.0);
      check(answer.size() == 130, $sformatf("queued request %0d of the largest size answered", r - 1));
    end
    no_response("the fourth queued request was dropped", 10.0);
    read_register(16'h002c);
    check(last_data[23:16] - errors_before[23:16] == 8'd1 && last_data[15:0] == errors_before[15:0],
          "REQUEST_ERRORS counts one request dropped for a full FIFO");
    read_register(16'h0030);
    check(last_resp == OKAY && last_data[15:0] >= 16'd5, $sformatf("BRIDGE_TIMEOUTS counted %0d", last_data[15:0]));
  endtask

  // Reset a domain while an access waits on it, releasing the reset a
  // chosen number of host cycles after the access leaves the engine
  task automatic reset_and_access(input int domain, input int lag, input logic [31:0] serial);
    logic [15:0] address;
    logic [31:0] value, reset_value;
    bit          writable;
    string       outcome;
    unique case (domain)
      0: begin address = 16'h1008; writable = 1; reset_value = 32'h8040_003b; end
      1: begin address = 16'h2000; writable = 0; reset_value = {4'd0, 4'd1, 8'd40, 1'b0, 7'd20, 6'd0, 2'b11}; end
      2: begin address = 16'h3004; writable = 0; reset_value = {4'd0, 4'd2, 8'd41, 1'b0, 7'd21, 6'd0, 2'b00}; end
      default: begin address = 16'h4004; writable = 0; reset_value = 32'h8c81; end
    endcase
    value = 32'h8000_0000 | 32'(serial[7:0]);

    // Hold the domain in reset in mid-traffic
    begin_request(serial);
    add_read(address);
    add_read(16'h0000);
    if (writable) add_write(address, value); else add_read(address);
    add_read(address);
    add_read(address);
    unique case (domain)
      0: dsp_hold = 1;
      1: left_hold = 1;
      2: right_hold = 1;
      default: hram_hold = 1;
    endcase
    send_request();

    // Release it in the chosen cycle around the access, which leaves the
    // engine about twelve host cycles after the one before it
    while (!(dut.engine.cmd_valid && dut.engine.access_index == 7'd1)) @(posedge clk_host);
    repeat (lag) @(posedge clk_host);
    unique case (domain)
      0: begin @(posedge clk_dsp); dsp_hold = 0; end
      1: begin @(posedge clk_left); left_hold = 0; end
      2: begin @(posedge clk_right); right_hold = 0; end
      default: begin @(posedge clk_hram); hram_hold = 0; end
    endcase
    wait_response(serial);
    check(answer_is(0, SLVERR, 0), $sformatf("domain %0d: access during its reset answers SLVERR", domain));
    outcome = answer.size() > 6 && answer[6][17:16] == OKAY ? "OKAY" : "SLVERR";
    if (writable) begin
      check((answer_is(2, OKAY, 0) && answer_is(3, OKAY, value) && answer_is(4, OKAY, value))
            || (answer_is(2, SLVERR, 0) && answer_is(3, OKAY, reset_value) && answer_is(4, OKAY, reset_value)),
            $sformatf("domain %0d, release %0d cycles after the access before: %s, later reads agree",
                      domain, lag, outcome));
    end else begin
      check((answer_is(2, OKAY, reset_value) || answer_is(2, SLVERR, 0))
            && answer_is(3, OKAY, reset_value) && answer_is(4, OKAY, reset_value),
            $sformatf("domain %0d, release %0d cycles after the access before: %s, later reads OKAY",
                      domain, lag, outcome));
    end
  endtask

  task automatic test_domain_resets();
    int outcomes_okay = 0, outcomes_error = 0;
    start_group("resets of the target domains");
    for (int domain = 0; domain < 4; domain++) begin
      for (int lag = 0; lag <= 30; lag += 2) begin
        reset_and_access(domain, lag, 32'hA00 + 16 * domain + lag);
        if (answer.size() > 6 && answer[6][17:16] == OKAY) outcomes_okay++; else outcomes_error++;
      end
    end
    check(outcomes_okay > 0 && outcomes_error > 0,
          $sformatf("both outcomes seen after a reset ends (%0d OKAY, %0d SLVERR)", outcomes_okay, outcomes_error));

    // RESET shows a domain held in reset
    dsp_hold = 1;
    read_register(16'h0004);
    check(last_resp == OKAY && last_data == 32'h1, "RESET bit 0 reads 1 while the DSP domain is in reset");
    dsp_hold = 0;
    repeat (10) @(posedge clk_host);
  endtask

  task automatic test_reset_register();
    realtime request_end;
    int held;
    start_group("RESET register");

    // A DSP reset waits for the report in flight
    report_idle = 0;
    write_register(16'h0004, 32'h1);
    check(last_resp == OKAY, "DSP reset write answered OKAY at once");
    repeat (300) @(posedge clk_host);
    check(!dsp_reset_request, "DSP reset waits while a report is in flight");
    report_idle = 1;
    while (!dsp_reset_request) @(posedge clk_host);
    held = 0;
    while (dsp_reset_request) begin
      @(posedge clk_host);
      held++;
    end
    check(held == 256, $sformatf("DSP reset lasts %0d host cycles", held));

    // Link and HyperRAM resets
    sequence_number++;
    begin_request(sequence_number);
    add_write(16'h0004, 32'h0000_000e);
    add_read(16'h0004);
    send_request();
    wait_response(sequence_number);
    check(answer_is(0, OKAY, 0) && answer_is(1, OKAY, 32'h0000_000e),
          "RESET shows both link sides and the HyperRAM in reset");
    check(left_reset_request && right_reset_request && hram_reset_request, "link and HyperRAM resets requested");
    repeat (300) @(posedge clk_host);
    read_register(16'h0004);
    check(last_data == 0, "RESET reads 0 once the resets end");
  endtask

  task automatic test_receive_reset();
    start_group("RGMII receive reset");

    // A frame during the receive reset is lost, one after it is answered
    sequence_number++;
    begin_request(sequence_number);
    add_write(16'h0004, 32'h10);
    send_request();
    wait_sent();
    begin_request(32'hB01);
    add_read(16'h0000);
    send_request();
    wait_response(sequence_number);
    wait_sent();
    no_response("request arriving during the receive reset is lost", 4.0);
    while (rst_rx) @(posedge clk_host);
    begin_request(32'hB02);
    add_read(16'h0000);
    send_request();
    wait_response(32'hB02);
    check(answer_is(0, OKAY, 32'h5052_0100), "request right after the receive reset is answered");

    // A stopped receive clock resets the receive domain in mid-frame
    begin_request(32'hB03);
    for (int i = 0; i < 30; i++) add_read(16'h0000);
    send_request();
    repeat (100) @(posedge phy_clk);
    rx_on = 0;
    #2000;
    check(rst_rx, "receive domain held in reset while its clock is stopped");
    phy_queue.delete();
    rx_on = 1;
    no_response("request cut by the clock stop is not answered", 6.0);
    while (rst_rx) @(posedge clk_host);
    read_register(16'h0008);
    check(last_data[4], "CLOCKS shows the receive clock running again");
  endtask

  task automatic test_host_reset();
    int answered, frames_before;
    start_group("host reset and reconfiguration");

    // Later accesses of the request are not executed
    sequence_number++;
    begin_request(sequence_number);
    add_write(16'h0010, 32'h0000_0777);
    add_write(16'h0004, 32'h100);
    add_write(16'h1000, 32'h8000_0011);
    add_read(16'h0000);
    send_request();
    wait_response(sequence_number);
    check(answer_is(0, OKAY, 0) && answer_is(1, OKAY, 0) && answer_is(2, SLVERR, 0) && answer_is(3, SLVERR, 0),
          "accesses after a host reset write are answered SLVERR");
    check(bad_frames == 0, "the response leaves whole before the host reset");
    while (!rst_host) @(posedge clk_host);
    while (rst_host) @(posedge clk_host);
    read_register(16'h1000);
    check(last_resp == OKAY && last_data == 32'h8340_0001, "the write after the host reset write had no effect");
    read_register(16'h0010);
    check(last_data == 32'h0000_0200, "host registers return to reset values");

    // Requests arriving as the host reset ends are answered whole or not at all
    answered = 0;
    frames_before = bad_frames;
    for (int lag = -40; lag <= 20; lag += 10) begin
      sequence_number++;
      begin_request(sequence_number);
      add_write(16'h0004, 32'h100);
      send_request();
      wait_response(sequence_number);
      while (!rst_host) @(posedge clk_host);
      repeat (240 + lag) @(posedge phy_clk);
      begin_request(32'hC00 + lag + 40);
      add_read(16'h0000);
      add_read(16'h0028);
      send_request();
      wait_sent();
      repeat (800) @(posedge clk_host);
      if (responses.size() > 0) begin
        wait_response(32'hC00 + lag + 40);
        check(answer_is(0, OKAY, 32'h5052_0100), $sformatf("request sent %0d byte times into a host reset of 259 cycles answered whole", 240 + lag));
        answered++;
      end else begin
        check(bad_frames == frames_before, $sformatf("request sent %0d byte times into a host reset of 259 cycles dropped whole", 240 + lag));
      end
      read_register(16'h0000);
      check(last_data == 32'h5052_0100, "next request answered");
    end
    check(answered > 0 && bad_frames == 0, $sformatf("%0d of 7 requests near the reset end answered, no bad frame", answered));

    // Reconfiguration follows the response
    sequence_number++;
    begin_request(sequence_number);
    add_write(16'h0040, 32'h0000_1234);
    add_read(16'h0040);
    send_request();
    wait_response(sequence_number);
    check(prog_n && answer_is(0, OKAY, 0), "another RECONFIGURE value leaves PROGRAMN released");
    sequence_number++;
    begin_request(sequence_number);
    add_write(16'h0040, 32'h0000_a5a5);
    add_read(16'h0000);
    send_request();
    wait_response(sequence_number);
    check(answer_is(0, OKAY, 0) && answer_is(1, SLVERR, 0) && prog_n,
          "RECONFIGURE answered, PROGRAMN still released when its last byte has left");
    repeat (20) @(posedge clk_host);
    check(!prog_n, "PROGRAMN pulled low after the response");
  endtask

  initial begin
    mutate        = $test$plusargs("mutate");
    stall_receive = $test$plusargs("stall_receive");
    $display("hostrx_tb: start%s", mutate ? " (mutated expected value)" : "");

    repeat (20) @(posedge clk_host);
    rst_power_in = 0;
    dsp_hold     = 0;
    left_hold    = 0;
    right_hold   = 0;
    hram_hold    = 0;
    while (rst_host || rst_rx) @(posedge clk_host);
    repeat (50) @(posedge clk_host);
    check(prog_n && !dsp_reset_request && !host_reset_request, "reset outputs idle after power-up");

    test_host_block();
    test_phy_management();
    test_dsp_blocks();
    test_link_blocks();
    test_malformed();
    test_header_bytes();
    test_readout();
    test_back_to_back();
    test_mac_addresses();
    test_timeout();
    test_reports_first();
    test_fifo_full();
    test_domain_resets();
    test_reset_register();
    test_receive_reset();
    test_host_reset();

    check(bad_frames == 0, $sformatf("%0d bad frames on the transmit pins", bad_frames));
    check(short_gaps == 0, $sformatf("%0d gaps shorter than 12 bytes on the transmit pins", short_gaps));
    $display("%0d report frames and %0d response frames seen in %.2f ms", report_frames_seen, response_frames_seen, $realtime / 1.0e6);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Stop a hung run
  // The ECP5 models ahead of this file on the command line set a time unit of 1 ps, so this file
  // sets its own unit. Under theirs the clocks ran a thousand times faster while this limit kept
  // its length in ms, and a hung run went on for hours. A whole run takes about 0.55 ms.
  initial begin
    #5ms;
    $display("FAIL time limit of 5 ms reached in %s", group);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
