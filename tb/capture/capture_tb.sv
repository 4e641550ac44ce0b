// Capture unit bench

module capture_tb;

  localparam int SLOT_CYCLES = 46080;
  localparam int LEAD        = 300;
  localparam int SLOT_WORDS  = 23040;

  logic clk_dsp = 0, clk_hram = 0, clk_host = 0;
  logic rst_dsp = 1, rst_hram = 1, rst_host = 1;

  always #5.425 clk_dsp  = !clk_dsp;
  always #5.0   clk_hram = !clk_hram;
  always #4.0   clk_host = !clk_host;

  int passed = 0, failed = 0;
  bit mutate;

  task automatic check(input bit ok, input string text);
    if (ok) passed++;
    else begin
      failed++;
      $display("FAIL %s", text);
    end
  endtask

  // Channel sample stream
  // Output k carries occasion k mod 4 and sample k / 4 of the stream, every sixth cycle, and
  // slot n starts LEAD cycles before its sample 0 leaves, so the last samples of a slot
  // still arrive after the next slot start, as in the extractors.
  logic             slot_start = 0;
  logic [31:0]      slot_count = 0;
  logic             ch_valid = 0;
  logic [1:0]       ch_occ;
  logic [10:0]      ch_j;
  logic [7:0][15:0] ch_re, ch_im;
  longint           cycle = 0;

  function automatic logic [15:0] component(input longint sample, input int a, input int o, input bit q);
    longint mixed;
    if (sample % 53 == 7) return q ? 16'h8000 : 16'h7fff;
    if (sample % 59 == 3) return q ? 16'h7ffd : 16'h8001;
    if (sample % 61 == 5) return 16'h1ffe;
    mixed = (sample * 7919 + a * 31337 + o * 977 + (q ? 4099 : 0)) * 2654435761;
    return 16'(mixed >> 13);
  endfunction

  always @(posedge clk_dsp) begin
    longint k;
    if (rst_dsp) begin
      cycle      <= 0;
      slot_count <= 0;
      slot_start <= 0;
      ch_valid   <= 0;
    end else begin
      cycle      <= cycle + 1;
      slot_start <= (cycle % SLOT_CYCLES) == 0;
      if (cycle % SLOT_CYCLES == 0 && cycle != 0) slot_count <= slot_count + 1;
      ch_valid <= 0;
      if (cycle >= LEAD && (cycle - LEAD) % 6 == 0) begin
        k = (cycle - LEAD) / 6;
        ch_valid <= 1;
        ch_occ   <= 2'(k % 4);
        ch_j     <= 11'((k / 4) % 1920);
        for (int a = 0; a < 8; a++) begin
          ch_re[a] <= component(k / 4, a, int'(k % 4), 0);
          ch_im[a] <= component(k / 4, a, int'(k % 4), 1);
        end
      end
    end
  end

  function automatic int narrow(input logic [15:0] value);
    int v;
    v = (int'($signed(value)) + 2) >>> 2;
    if (v > 2047) v = 2047;
    if (v < -2048) v = -2048;
    return v & 12'hfff;
  endfunction

  // Expected byte of the capture that began with stream sample first_sample
  function automatic logic [7:0] expected_byte(input longint first_sample, input int o, input longint address);
    longint sample;
    int a, b, i, q;
    sample = first_sample + address / 24;
    a = int'((address % 24) / 3);
    b = int'(address % 3);
    i = narrow(component(sample, a, o, 0));
    q = narrow(component(sample, a, o, 1));
    case (b)
      0:       return 8'(i >> 4);
      1:       return 8'(((i & 15) << 4) | (q >> 8));
      default: return 8'(q);
    endcase
  endfunction

  // Registers
  logic [1:0]  reg_addr = 0;
  logic [31:0] reg_wdata = 0, reg_rdata;
  logic        reg_we = 0, reg_ready;

  task automatic write_register(input logic [1:0] address, input logic [31:0] data);
    @(posedge clk_dsp);
    reg_addr  <= address;
    reg_wdata <= data;
    reg_we    <= 1;
    @(posedge clk_dsp);
    reg_we <= 0;
  endtask

  task automatic read_register(input logic [1:0] address, output logic [31:0] data);
    @(posedge clk_dsp);
    reg_addr <= address;
    @(posedge clk_dsp);
    @(posedge clk_dsp);
    data = reg_rdata;
  endtask

  // Design
  logic        cmd_valid, cmd_ready, cmd_write, wr_taken, rd_valid, burst_done, initialized;
  logic [21:0] cmd_address;
  logic [8:0]  cmd_words;
  logic [15:0] wr_data, rd_data;
  logic        read_request, read_acknowledge, out_valid, out_ready, capture_busy, hram_ready;
  logic [22:0] read_address;
  logic [10:0] read_bytes;
  logic [15:0] out_data;

  hram_capture dut (
    .clk_dsp, .rst_dsp, .slot_start, .slot_count, .ch_valid, .ch_occ, .ch_j, .ch_re, .ch_im,
    .reg_addr, .reg_wdata, .reg_we, .reg_rdata, .reg_ready,
    .clk_hram, .rst_hram, .initialized,
    .cmd_valid, .cmd_ready, .cmd_write, .cmd_address, .cmd_words, .wr_data, .wr_taken,
    .rd_valid, .rd_data, .burst_done,
    .clk_host, .rst_host, .read_request, .read_address, .read_bytes, .read_acknowledge,
    .out_valid, .out_data, .out_ready, .capture_busy, .hram_ready
  );

  wire       rwds;
  wire [7:0] dq;

`ifdef DEVICE
  // The project's controller with the device model on its pins
  logic clk_hram_shifted = 0;
  logic ck, ck_n, cs_n, reset_n;

  always @(clk_hram) clk_hram_shifted <= #2.5 clk_hram;

  pulldown (rwds);
  for (genvar i = 0; i < 8; i++) begin : g_pull
    pulldown (dq[i]);
  end

  hram_controller memory (
    .clk(clk_hram), .clk_shifted(clk_hram_shifted), .rst(rst_hram),
    .cmd_valid, .cmd_ready(controller_ready), .cmd_write, .cmd_address, .cmd_words, .wr_data, .wr_taken,
    .rd_valid, .rd_data, .burst_done, .initialized, .identification(), .read_fault(),
    .calibration_fault(), .calibration(),
    .hram_ck(ck), .hram_ck_n(ck_n), .hram_cs_n(cs_n), .hram_rst_n(reset_n), .hram_rwds(rwds), .hram_dq(dq)
  );

  hram_model device (
    .ck, .ck_n, .cs_n, .rst_n(reset_n), .rwds, .dq,
    .host_dq_oe(memory.dq_oe_2), .host_rwds_oe(memory.rwds_oe_2)
  );

  // Hold commands back, as the stand-in does
  logic   controller_ready;
  longint hold_until = 0, hram_cycles = 0;

  always @(posedge clk_hram) hram_cycles <= hram_cycles + 1;
  assign cmd_ready = controller_ready && hram_cycles >= hold_until;

  task automatic hold(input int length);
    hold_until = hram_cycles + length;
  endtask

  function automatic logic [15:0] stored_word(input longint w);
    logic [15:0] value;
    value[15:8] = device.memory.exists(int'(2 * w))     ? device.memory[int'(2 * w)]     : 8'hee;
    value[7:0]  = device.memory.exists(int'(2 * w + 1)) ? device.memory[int'(2 * w + 1)] : 8'hee;
    return value;
  endfunction
`else
  hram_controller memory (
    .clk(clk_hram), .clk_shifted(clk_hram), .rst(rst_hram),
    .cmd_valid, .cmd_ready, .cmd_write, .cmd_address, .cmd_words, .wr_data, .wr_taken,
    .rd_valid, .rd_data, .burst_done, .initialized, .identification(),
    .hram_ck(), .hram_ck_n(), .hram_cs_n(), .hram_rst_n(), .hram_rwds(rwds), .hram_dq(dq)
  );

  task automatic hold(input int length);
    memory.hold(length);
  endtask

  function automatic logic [15:0] stored_word(input longint w);
    return memory.cells[w];
  endfunction
`endif

  // Bursts never exceed 128 words and every write lies inside the capture
  always @(posedge clk_hram) begin
    if (cmd_valid && cmd_ready && int'(cmd_words) >= hram_pkg::MAX_WORDS) check(0, "burst within MAX_WORDS");
  end

  // Read-out engine and a transmitter that reads its frame
  logic        start = 0, drop, finished, frame_ready, frame_done = 0;
  logic [31:0] sequence_number = 0, first_address = 0, byte_count = 0, read_data;
  logic [8:0]  frame_words, read_word = 0;

  readout_engine readout (
    .clk(clk_host), .rst(rst_host),
    .start, .request_sequence(sequence_number), .address(first_address), .bytes(byte_count),
    .drop, .finished,
    .read_request, .read_address, .read_bytes, .read_acknowledge,
    .in_valid(out_valid), .in_data(out_data), .in_ready(out_ready),
    .capture_busy, .hram_ready,
    .frame_ready, .frame_words, .read_word, .read_data, .frame_done
  );

  logic [31:0] frame [$];
  bit          dropped, finish_seen;

  always @(posedge clk_host) if (finished) finish_seen = 1;

  task automatic read_out(input logic [31:0] address, input logic [31:0] count);
    int words;
    frame = {};
    dropped = 0;
    @(posedge clk_host);
    sequence_number <= sequence_number + 1;
    first_address   <= address;
    byte_count      <= count;
    start           <= 1;
    @(posedge clk_host);
    start <= 0;
    forever begin
      @(posedge clk_host);
      if (drop) begin
        dropped = 1;
        return;
      end
      if (frame_ready) break;
    end
    words = int'(frame_words);
    for (int w = 0; w < words; w++) begin
      read_word <= 9'(w);
      repeat (3) @(posedge clk_host);
      frame.push_back(read_data);
    end
    finish_seen = 0;
    frame_done <= 1;
    @(posedge clk_host);
    frame_done <= 0;
    repeat (3) @(posedge clk_host);
    check(finish_seen, "read-out finished after its frame");
  endtask

  // Check a read-out frame against the capture
  task automatic check_readout(input logic [31:0] address, input logic [31:0] count,
                               input longint first_sample, input int o, input string label);
    int errors = 0;
    read_out(address, count);
    check(!dropped && frame.size() == 4 + (count + 3) / 4, {label, ": frame length"});
    if (frame.size() < 4) return;
    check(frame[0] == {16'h0501, 16'(4 + (count + 3) / 4)} && frame[1] == sequence_number
          && frame[2] == address && frame[3] == {8'd0, 8'd0, 16'(count)}, {label, ": header"});
    for (int n = 0; n < (count + 3) / 4 * 4; n++) begin
      logic [7:0] got, want;
      if (4 + n / 4 >= frame.size()) break;
      got  = frame[4 + n / 4][31 - 8 * (n % 4) -: 8];
      want = n < count ? expected_byte(first_sample, o, longint'(address) + n) : 8'd0;
      if (mutate && n == 5) want = ~want;
      if (got != want) begin
        if (errors < 4) $display("  byte %0d at 0x%06x: got %02x, want %02x", n, address + n, got, want);
        errors++;
      end
    end
    check(errors == 0, $sformatf("%s: %0d bytes from 0x%06x equal", label, count, address));
  endtask

  task automatic expect_status(input logic [31:0] address, input logic [31:0] count,
                               input int status, input string label);
    read_out(address, count);
    check(!dropped && frame.size() == 4 && frame[3] == {8'(status), 24'd0}, label);
  endtask

  task automatic wait_slots(input int slots);
    repeat (slots) @(posedge slot_start);
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    do begin
      repeat (200) @(posedge clk_dsp);
      read_register(2'd1, status);
    end while (status[1:0] != 0);
  endtask

  // Capture memory check, straight from the stand-in's array
  task automatic check_memory(input longint first_sample, input int o, input int slots, input string label);
    int errors = 0;
    for (longint w = 0; w < longint'(slots) * SLOT_WORDS; w++) begin
      logic [15:0] want;
      want = {expected_byte(first_sample, o, 2 * w), expected_byte(first_sample, o, 2 * w + 1)};
      if (stored_word(w) != want) begin
        if (errors < 4) $display("  word %0d: got %04x, want %04x", w, stored_word(w), want);
        errors++;
      end
    end
    check(errors == 0, $sformatf("%s: %0d words in the HyperRAM equal", label, slots * SLOT_WORDS));
  endtask

  logic [31:0] status, first_slot, read_slot;
  bit          busy_at_start;

  always @(posedge clk_dsp) if (slot_start && dut.hram_busy_at_dsp) busy_at_start = 1;
  longint      first_sample;

  initial begin
    mutate = $test$plusargs("mutate");
    $display("capture_tb: start");
    repeat (5) @(posedge clk_host);
    rst_dsp = 0;
    rst_hram = 0;
    rst_host = 0;
    wait (initialized);
    repeat (20) @(posedge clk_host);

    $display("--- read-out before any capture");
    read_out(0, 16);
    check(frame.size() == 8 && frame[3] == 32'd16, "a read of the empty part answers done");
    read_out(0, 0);
    check(dropped, "a byte count of 0 is dropped");
    read_out(0, 1441);
    check(dropped, "a byte count of 1,441 is dropped");
    expect_status(32'h7f_fff0, 17, 2, "a range past the part answers 2");
    expect_status(32'h80_0000, 1, 2, "an address past the part answers 2");

    $display("--- capture of two slots, occasion 2");
    write_register(2'd0, 32'h8002_0002);
    read_register(2'd1, status);
    check(status[0] && !status[5], "the start arms the capture");
    write_register(2'd0, 32'h8001_0003);
    read_register(2'd1, status);
    check(status[0] && status[5], "a start while armed is refused");
    expect_status(0, 16, 1, "a read-out while armed answers 1");
    wait (dut.writer.state == 3'd3);
    expect_status(0, 16, 1, "a read-out while running answers 1");
    wait_idle();
    read_register(2'd1, status);
    read_register(2'd2, first_slot);
    check(status[2] && !status[3] && !status[4] && status[15:8] == 8'd2,
          $sformatf("the capture is done with 2 slots (status 0x%08x)", status));
    first_sample = longint'(first_slot) * 1920;
    check_memory(first_sample, 2, 2, "two slots");
    check_readout(0, 1440, first_sample, 2, "first frame");
    check_readout(1, 1, first_sample, 2, "one odd byte");
    check_readout(46077, 7, first_sample, 2, "across the slot boundary");
    check_readout(2 * 46080 - 1440, 1440, first_sample, 2, "last frame, even address");
    check_readout(12345, 1439, first_sample, 2, "odd address and odd count");

    $display("--- capture start during a read-out across a slot start");
    wait (cycle % SLOT_CYCLES == SLOT_CYCLES - 500);
    read_slot = slot_count;
    busy_at_start = 0;
    fork
      check_readout(2 * 46080 - 1440, 1440, first_sample, 2, "read-out beside a start");
      begin
        repeat (100) @(posedge clk_dsp);
        write_register(2'd0, 32'h8001_0001);
      end
    join
    check(busy_at_start, "a slot start falls inside the read");
    wait_idle();
    read_register(2'd2, first_slot);
    check(first_slot == read_slot + 2, $sformatf("the capture begins at slot %0d, after the read (slot %0d)",
                                                  first_slot, read_slot + 2));

    $display("--- start limits");
    write_register(2'd0, 32'h8000_0000);
    read_register(2'd1, status);
    check(status[5] && !status[0], "a start of 0 slots is refused");
    write_register(2'd0, 32'h8000_00af);
    read_register(2'd1, status);
    check(status[5] && !status[0], "a start of 175 slots is refused");
    write_register(2'd0, 32'h8000_00ae);
    read_register(2'd1, status);
    check(!status[5] && status[0], "a start of 174 slots is accepted");
    rst_dsp = 1;
    repeat (4) @(posedge clk_dsp);
    rst_dsp = 0;
    read_register(2'd1, status);
    check(status == 0, "a DSP reset ends the armed capture and clears the status");

    $display("--- FIFO overflow while the controller stalls");
    write_register(2'd0, 32'h8001_0002);
    wait (dut.writer.state == 3'd3);
    repeat (2000) @(posedge clk_dsp);
    hold(3000);
    wait_idle();
    read_register(2'd1, status);
    check(status[3] && !status[2] && !status[4], $sformatf("an overflow ends the capture (status 0x%08x)", status));
    write_register(2'd0, 32'h8000_0001);
    wait_idle();
    read_register(2'd1, status);
    read_register(2'd2, first_slot);
    check(status[2] && status[15:8] == 8'd1, "the next capture after an overflow is done");
    first_sample = longint'(first_slot) * 1920;
    check_memory(first_sample, 0, 1, "capture after the overflow");

    $display("--- HyperRAM reset during a capture");
    write_register(2'd0, 32'h8003_0002);
    wait (dut.writer.state == 3'd3);
    repeat (5000) @(posedge clk_dsp);
    rst_hram = 1;
    repeat (4) @(posedge clk_host);
    expect_status(0, 4, 3, "a read-out during a HyperRAM reset answers 3");
    rst_hram = 0;
    repeat (10) @(posedge clk_host);
    expect_status(0, 4, 3, "a read-out before initialization answers 3");
    wait_idle();
    read_register(2'd1, status);
    check(status[4] && !status[2] && !status[3], $sformatf("a HyperRAM reset ends the capture (status 0x%08x)", status));
    wait (initialized);
    repeat (10) @(posedge clk_host);
    write_register(2'd0, 32'h8003_0001);
    wait_idle();
    read_register(2'd1, status);
    read_register(2'd2, first_slot);
    check(status[2] && !status[4], "a capture after the reset is done");
    first_sample = longint'(first_slot) * 1920;
    check_readout(24 * 1917, 24 * 3, first_sample, 3, "end of the capture after the reset");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #200ms;
    $display("FAIL time-out");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
