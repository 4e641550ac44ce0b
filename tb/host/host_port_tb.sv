// Host port testbench

module host_port_tb;

  localparam logic [47:0] DEST   = 48'h02_00_00_00_00_01;
  localparam logic [47:0] SOURCE = 48'h02_00_00_00_00_02;

  logic clk_dsp = 0, clk_host = 0, clk_host_shifted = 0;
  logic rst_dsp = 1, rst_host = 1, rst_power = 1;
  logic rep_valid = 0, rep_first = 0, rep_last = 0, rep_ready;
  logic [31:0] rep_data = '0;
  logic [3:0]  reports_held;
  logic [7:0]  malformed_count, refused_count, discarded_count;
  logic        report_idle;
  logic        rgmii_txc, rgmii_tx_ctl;
  logic [3:0]  rgmii_txd;
  logic [47:0] dest_mac = DEST, source_mac = SOURCE;

  logic        tx_en;
  logic [7:0]  txd;
  logic        frame_ready, frame_done, frame_left, frame_start;
  logic [8:0]  read_word;
  logic [31:0] read_data;
  int          frame_count = 0;

  host_port dut (
    .clk_dsp, .rst_dsp, .rep_valid, .rep_first, .rep_last, .rep_data, .rep_ready,
    .reports_held, .malformed_count, .refused_count, .slot_start(1'b0),
    .clk_host, .rst_host, .rst_power(rst_power), .discarded_count, .flagged_count(), .report_idle,
    .table_write(1'b0), .table_word(4'd0), .table_data(32'd0),
    .frame_ready, .read_word(read_word[3:0]), .read_data, .frame_done, .frame_left
  );

  frame_tx transmitter (
    .clk(clk_host), .rst(rst_host), .dest_mac, .source_mac,
    .frame_ready, .frame_words(9'd16), .start(frame_start), .read_word, .read_data, .frame_done,
    .frame_left, .tx_en, .txd
  );

  always @(posedge clk_host) if (frame_done) frame_count++;

  rgmii_tx rgmii (
    .clk(clk_host), .clk_shifted(clk_host_shifted), .rst(rst_host),
    .tx_en, .txd, .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd
  );

  always #5.425 clk_dsp = ~clk_dsp;
  always #4.0   clk_host = ~clk_host;
  always @(clk_host) clk_host_shifted <= #2.0 clk_host;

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

  function automatic logic [31:0] crc32(input logic [7:0] data [], input int length);
    logic [31:0] state = '1;
    for (int n = 0; n < length; n++) begin
      state ^= 32'(data[n]);
      for (int i = 0; i < 8; i++) state = state[0] ? (state >> 1) ^ 32'hedb88320 : state >> 1;
    end
    return ~state;
  endfunction

  // Reports carry an identifier in word 0 and a pattern in the others
  function automatic logic [31:0] report_word(input int id, input int word);
    return word == 0 ? 32'h0201_0010 ^ (id << 16) : {id[15:0], 8'(word), 8'(id * 7 + word)};
  endfunction

  // RGMII receiver
  logic [7:0] wire_bytes [$];
  logic [7:0] frame_bytes [];
  logic       in_frame = 0;
  logic [3:0] low_nibble;
  logic       low_enable;
  realtime    last_end = 0;
  int         good_frames = 0, bad_frames = 0, short_gaps = 0;
  int         seen [int];
  int         order [$];

  int frame_file;
  string frame_path;

  initial begin
    if (!$value$plusargs("frames=%s", frame_path)) frame_path = "host_port_frames.hex";
    frame_file = $fopen(frame_path, "w");
  end

  always @(posedge rgmii_txc) begin
    low_nibble = rgmii_txd;
    low_enable = rgmii_tx_ctl;
  end

  always @(negedge rgmii_txc) begin
    if (low_enable) begin
      if (!in_frame && last_end > 0 && $realtime - last_end < 12 * 8.0) short_gaps++;
      in_frame = 1;
      wire_bytes.push_back({rgmii_txd, low_nibble});
    end else if (in_frame) begin
      in_frame = 0;
      last_end = $realtime;
      check_frame();
    end
  end

  task automatic check_frame();
    int length = wire_bytes.size();
    bit good = length == 90;
    int id;
    if (length > 8) begin
      for (int i = 8; i < length; i++) $fwrite(frame_file, "%02x", wire_bytes[i]);
      $fwrite(frame_file, "\n");
    end
    for (int i = 0; i < 7 && good; i++) good = wire_bytes[i] == 8'h55;
    good = good && wire_bytes[7] == 8'hd5;
    if (good) begin
      frame_bytes = new[82];
      for (int i = 0; i < 82; i++) frame_bytes[i] = wire_bytes[8 + i];
      good = {frame_bytes[0], frame_bytes[1], frame_bytes[2], frame_bytes[3], frame_bytes[4], frame_bytes[5]} == DEST
          && {frame_bytes[6], frame_bytes[7], frame_bytes[8], frame_bytes[9], frame_bytes[10], frame_bytes[11]} == SOURCE
          && {frame_bytes[12], frame_bytes[13]} == 16'h88b5
          && crc32(frame_bytes, 78) == {frame_bytes[81], frame_bytes[80], frame_bytes[79], frame_bytes[78]};
      id = int'({frame_bytes[14], frame_bytes[15], frame_bytes[16], frame_bytes[17]} ^ 32'h0201_0010) >>> 16;
      for (int w = 1; w < 16 && good; w++) begin
        good = {frame_bytes[14 + 4*w], frame_bytes[15 + 4*w], frame_bytes[16 + 4*w], frame_bytes[17 + 4*w]}
               == report_word(id, w);
      end
      if (good) begin
        good_frames++;
        seen[id] = seen.exists(id) ? seen[id] + 1 : 1;
        order.push_back(id);
      end
    end
    if (!good) begin
      bad_frames++;
      $display("bad frame of %0d bytes at %0t", length, $realtime);
    end
    wire_bytes.delete();
  endtask

  // Report driver with random stalls
  task automatic send_report(input int id, input int words = 16, input bit with_first = 1);
    for (int w = 0; w < words; w++) begin
      @(negedge clk_dsp);
      while ($urandom_range(0, 3) == 0) @(negedge clk_dsp);
      rep_valid = 1;
      rep_first = with_first && w == 0;
      rep_last  = w == words - 1;
      rep_data  = report_word(id, w);
      @(posedge clk_dsp);
      while (!rep_ready) @(posedge clk_dsp);
      #0.1;
      rep_valid = 0;
    end
    rep_first = 0;
    rep_last = 0;
  endtask

  task automatic wait_idle(input int timeout_us);
    realtime limit = $realtime + timeout_us * 1000.0;
    while (($realtime < limit) && (reports_held != 0 || in_frame)) @(posedge clk_dsp);
    repeat (200) @(posedge clk_host);
  endtask

  function automatic bit all_seen(input int first, input int last);
    for (int id = first; id <= last; id++) if (!seen.exists(id)) return 0;
    return 1;
  endfunction

  function automatic bit in_order(input int first, input int last);
    int expected = first;
    foreach (order[i]) begin
      if (order[i] >= first && order[i] <= last) begin
        if (order[i] != expected) return 0;
        expected++;
      end
    end
    return expected == last + 1;
  endfunction

  // Acknowledge never overtakes the send pointer
  int early_acks = 0;
  always @(posedge clk_dsp) begin
    if (4'(dut.sender.send_slot - dut.sender.ack_slot) > 4'd8) early_acks++;
  end

  int bad_before, good_before;
  logic [7:0] check_bytes [];

  initial begin
    $display("host_port_tb: start");

    // Check the bench CRC on the standard string
    check_bytes = new[9];
    for (int i = 0; i < 9; i++) check_bytes[i] = 8'("123456789" >> (8 * (8 - i)));
    check(crc32(check_bytes, 9) == 32'hcbf43926, "bench CRC-32 of 123456789 is cbf43926");

    repeat (10) @(negedge clk_dsp);
    check(!rep_ready, "no report accepted during reset");
    rst_dsp = 0;
    rst_host = 0;
    rst_power = 0;

    // Reports in order with stalls
    for (int id = 1; id <= 6; id++) send_report(id);
    wait_idle(50);
    check(good_frames == 6 && bad_frames == 0 && all_seen(1, 6) && in_order(1, 6),
          $sformatf("six reports leave as six good frames in order (%0d good, %0d bad)", good_frames, bad_frames));
    check(short_gaps == 0, "inter-frame gap of at least 12 bytes");
    check(frame_count == 6, "six frames done");
    check(report_idle, "report path idle after the frames");

    // Burst beyond the store depth
    fork
      for (int id = 10; id < 30; id++) send_report(id);
    join
    wait_idle(100);
    check(all_seen(10, 29) && in_order(10, 29) && bad_frames == 0,
          "twenty reports in a burst leave complete and in order");

    // Malformed reports are dropped
    send_report(40, 9);
    send_report(41, 16, 0);
    send_report(42);
    wait_idle(50);
    check(!seen.exists(40) && !seen.exists(41) && seen.exists(42) && malformed_count == 2 && discarded_count == 0,
          $sformatf("short and headless reports dropped, %0d counted", malformed_count));

    // Host reset during a frame
    for (int id = 50; id < 54; id++) send_report(id);
    @(posedge in_frame);
    repeat (40) @(posedge clk_host);
    bad_before = bad_frames;
    rst_host = 1;
    repeat (5) @(posedge clk_host);
    rst_host = 0;
    wait_idle(100);
    check(all_seen(50, 53), "every report leaves complete after a host reset");
    check(bad_frames - bad_before == 1, $sformatf("only the frame on the wire is cut, %0d cut", bad_frames - bad_before));

    // Host reset while reports are still arriving
    fork
      for (int id = 60; id < 66; id++) send_report(id);
      begin
        // Hit the third report while one of its words is on offer
        for (int wait_cycles = 0; wait_cycles < 20000; wait_cycles++) begin
          @(posedge clk_dsp);
          #1;
          if (dut.link_valid && dut.link_data[31:16] == 16'(62 ^ 16'h0201) && dut.link_data[33]) break;
        end
        rst_host = 1;
        repeat (3) @(posedge clk_host);
        rst_host = 0;
      end
    join
    wait_idle(100);
    check(all_seen(60, 65), "reports sent during a host reset are resent");
    check(refused_count == 1, $sformatf("the word on offer at the host reset is refused, %0d counted", refused_count));

    // DSP reset in the middle of a report
    good_before = good_frames;
    bad_before = bad_frames;
    fork
      send_report(70);
      begin
        repeat (8) @(posedge clk_dsp);
        rst_dsp = 1;
      end
    join_any
    disable fork;
    rep_valid = 0;
    rep_first = 0;
    rep_last = 0;
    repeat (4) @(negedge clk_dsp);
    check(!rep_ready, "no report accepted during a DSP reset");
    rst_dsp = 0;
    send_report(71);
    wait_idle(50);
    check(!seen.exists(70) && seen.exists(71) && bad_frames == bad_before,
          "report cut by a DSP reset never leaves, the next one does");

    // DSP reset while a report crosses to the host
    fork
      send_report(80);
      begin
        @(posedge dut.link_valid);
        repeat (6) @(posedge clk_dsp);
        rst_dsp = 1;
        repeat (4) @(posedge clk_dsp);
        rst_dsp = 0;
      end
    join
    send_report(81);
    wait_idle(50);
    check(seen.exists(81) && bad_frames == bad_before, "DSP reset during the crossing leaves no bad frame");
    bad_before = bad_frames;
    check(discarded_count > 0, $sformatf("host discards the cut report, %0d counted", discarded_count));

    // DSP reset while the host still holds committed frames
    for (int id = 90; id < 94; id++) send_report(id);
    @(posedge in_frame);
    rst_dsp = 1;
    repeat (4) @(posedge clk_dsp);
    rst_dsp = 0;
    send_report(95);
    send_report(96);
    wait_idle(80);
    check(seen.exists(95) && seen.exists(96) && reports_held == 0 && bad_frames == bad_before,
          "committed frames still leave after a DSP reset, and no stale acknowledge frees a new report");

    // Report in the first cycle after a DSP reset
    rst_dsp = 1;
    repeat (3) @(negedge clk_dsp);
    rst_dsp = 0;
    #0.1;
    check(rep_ready, "report port ready in the first cycle after a DSP reset");
    send_report(100);
    wait_idle(50);
    check(seen.exists(100), "report sent right after a DSP reset leaves");

    check(early_acks == 0, "no acknowledge for a report that was not sent");
    $display("%0d good frames, %0d bad frames", good_frames, bad_frames);
    $fclose(frame_file);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
