// Occasion scheduler testbench

module occasion_sched_tb;

  import occasion_table_pkg::*;

  localparam int SLOT_CYCLES  = 3 * 15360;
  localparam int FRAME_CYCLES = 20 * SLOT_CYCLES;

  logic clk = 0, rst = 1, frame_sync = 0;
  logic smp_stb, slot_start, slot_buf, locked, reg_ready;
  logic [13:0] smp_n;
  logic smp_stb_next, slot_start_next, marker_wait_next, marker_in_next;
  logic wait_copy, in_copy;
  logic [13:0] smp_n_next;
  logic [31:0] slot_count;
  logic [4:0]  frame_slot;
  logic [3:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0, reg_rdata;
  logic        reg_we = 0;
  logic        release_valid = 0, release_buf = 0;
  active_table_t [1:0] active_table;
  logic [21:0] field_errors;

  localparam logic [127:0] THRESHOLDS_RESET = {16'd800, 16'd700, 16'd600, 16'd500,
                                               16'd400, 16'd300, 16'd200, 16'd100};

  occasion_sched #(.THRESHOLD_RESET(THRESHOLDS_RESET)) dut (.*);

  always #5.425 clk = ~clk;

  int passed = 0, failed = 0;
  longint cycle = 0;
  longint last_strobe = -1, last_start = -1, first_start = -1;
  int strobe_errors = 0, count_errors = 0, grid_errors = 0, starts = 0;
  logic [13:0] expected_n = 0;
  logic [31:0] expected_count = 0;

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  // Monitor strobes and slot counting
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (smp_stb) begin
      if (last_strobe >= 0 && cycle - last_strobe != 3 && !slot_start) strobe_errors++;
      if (smp_n != expected_n) strobe_errors++;
      expected_n <= (smp_n == 15359) ? 0 : smp_n + 1;
      last_strobe <= cycle;
    end
    if (slot_start) begin
      starts++;
      if (first_start < 0) first_start <= cycle;
      else if ((cycle - first_start) % SLOT_CYCLES != 0) grid_errors++;
      if (last_start >= 0 && slot_count != expected_count) count_errors++;
      expected_count <= slot_count + 1;
      last_start <= cycle;
    end
  end

  // Register the timing sent ahead, as a link side does, and compare it
  logic        stb_copy = 0, start_copy = 0;
  logic [13:0] n_copy = 0;
  int          ahead_errors = 0;

  always @(posedge clk) begin
    if (!rst && (stb_copy != smp_stb || n_copy != smp_n || start_copy != slot_start ||
                 wait_copy != (smp_n >= 14'd15243) ||
                 in_copy != (smp_n >= 14'd15243 && smp_n <= 14'd15305))) begin
      if (ahead_errors < 3)
        $display("cycle %0d: copy %b %0d %b, scheduler %b %0d %b", cycle, stb_copy, n_copy,
                 start_copy, smp_stb, smp_n, slot_start);
      ahead_errors++;
    end
    stb_copy   <= smp_stb_next;
    n_copy     <= smp_n_next;
    start_copy <= slot_start_next;
    wait_copy  <= marker_wait_next;
    in_copy    <= marker_in_next;
  end

  task automatic pulse_at(input longint at_cycle);
    while (cycle < at_cycle) @(posedge clk);
    @(negedge clk) frame_sync = 1;
    repeat (3) @(negedge clk);
    frame_sync = 0;
  endtask

  task automatic write(input int address, input logic [31:0] data);
    @(negedge clk);
    reg_addr = 4'(address);
    reg_wdata = data;
    reg_we = 1;
    @(negedge clk);
    reg_we = 0;
  endtask

  task automatic read(input int address, output logic [31:0] data);
    @(negedge clk);
    reg_addr = 4'(address);
    @(negedge clk);
    data = reg_rdata;
  endtask

  task automatic wait_slot_start();
    @(posedge clk);
    while (!slot_start) @(posedge clk);
  endtask

  // Flip bit 0 of one field in the active copy, as an upset would
  task automatic upset(input int buffer, input int field);
    int o;
    o = field / 3;
    if (field < 12) begin
      case (field % 3)
        0: dut.active_data[buffer].occasion[o].kf[0]    = ~dut.active_data[buffer].occasion[o].kf[0];
        1: dut.active_data[buffer].occasion[o].root0[0] = ~dut.active_data[buffer].occasion[o].root0[0];
        default: dut.active_data[buffer].occasion[o].root1[0] = ~dut.active_data[buffer].occasion[o].root1[0];
      endcase
    end else if (field == 12) begin
      dut.active_data[buffer].global_entry.antenna_mask[0] = ~dut.active_data[buffer].global_entry.antenna_mask[0];
    end else if (field == 13) begin
      dut.active_data[buffer].global_entry.blanking_factor[0] = ~dut.active_data[buffer].global_entry.blanking_factor[0];
    end else begin
      dut.active_data[buffer].threshold[field - 14][0] = ~dut.active_data[buffer].threshold[field - 14][0];
    end
  endtask

  logic [31:0] value;
  int mapped;
  longint pulse_cycle, lock_latency, slot_before;
  int starts_before;

  initial begin
    $display("occasion_sched_tb: start");
    repeat (10) @(negedge clk);
    rst = 0;

    // Idle until the first pulse
    repeat (1000) @(posedge clk);
    check(starts == 0 && !locked, "no strobe before the first frame sync");

    // Lock on the first pulse
    pulse_cycle = cycle + 10;
    pulse_at(pulse_cycle);
    wait_slot_start();
    lock_latency = cycle - pulse_cycle;
    @(negedge clk);
    check(locked && slot_count == 0 && slot_buf == 0, "first slot after lock is slot 0");
    $display("lock latency %0d cycles", lock_latency);
    check(lock_latency >= 3 * 92 + 2 && lock_latency <= 3 * 92 + 4,
          "first slot starts 92 samples after the frame-sync boundary");

    // Frames with on-time pulses, one cycle early and one late
    pulse_at(first_start - lock_latency + FRAME_CYCLES);
    pulse_at(first_start - lock_latency + 2 * FRAME_CYCLES - 1);
    pulse_at(first_start - lock_latency + 3 * FRAME_CYCLES + 1);
    while (cycle < first_start + 3 * FRAME_CYCLES + 100) @(posedge clk);
    read(15, value);
    check(value[31:16] == 0, $sformatf("jitter of one cycle is accepted, status %08x", value));
    check(strobe_errors == 0 && grid_errors == 0 && count_errors == 0 && starts == 61,
          $sformatf("strobes every 3 cycles, %0d slot starts on the grid", starts));
    check(frame_slot == 0 && slot_count == 60, "frame slot and slot count after three frames");

    // Missing pulse keeps the timing
    while (cycle < first_start + 5 * FRAME_CYCLES + 100) @(posedge clk);
    read(15, value);
    check(value[23:16] == 2 && locked && grid_errors == 0, "missing pulses are counted, timing holds");

    // Single misplaced pulse is counted and ignored
    pulse_at(first_start + 5 * FRAME_CYCLES + 5000);
    while (cycle < first_start + 6 * FRAME_CYCLES + 100) @(posedge clk);
    read(15, value);
    check(value[31:24] == 1 && locked && grid_errors == 0, "single misplaced pulse is ignored");

    // Two agreeing misplaced pulses stop after the slot, then relock
    pulse_at(first_start + 6 * FRAME_CYCLES + 7000);
    pulse_at(first_start + 7 * FRAME_CYCLES + 7000);
    check(!locked, "relock pending after two agreeing pulses");
    starts_before = starts;
    slot_before = slot_count;
    while (cycle < first_start + 8 * FRAME_CYCLES - 10) @(posedge clk);
    check(starts == starts_before && last_strobe < first_start + 7 * FRAME_CYCLES + SLOT_CYCLES,
          "current slot finishes, then the strobes stop");
    pulse_cycle = first_start + 8 * FRAME_CYCLES + 7000;
    pulse_at(pulse_cycle);
    wait_slot_start();
    check(cycle - pulse_cycle == lock_latency && slot_count == slot_before + 1,
          "relock on the next pulse continues the slot count");
    first_start = cycle;
    grid_errors = 0;

    // Table reset values
    check(active_table[0].occasion[1].root0 == 30 && active_table[1].occasion[3].kf == 192
          && active_table[0].threshold[7] == 800 && active_table[0].antenna_mask == 8'hff
          && active_table[0].blanking_factor == 64 && active_table[0].occasion[0].enable,
          "reset defaults in the active copies");
    read(2, value);
    check(value == {1'b1, 5'd0, 10'sd64, 1'b0, 7'd0, 1'b0, 7'd59}, $sformatf("shadow read back %08x", value));

    // Commit in each of three consecutive slots
    for (int k = 0; k < 3; k++) begin
      write(0, {1'b1, 5'd0, 10'(-100 - k), 1'b0, 7'(10 + k), 1'b0, 7'(20 + k)});
      write(13, 1);
      @(negedge clk);
      while (!slot_start) @(negedge clk);
      check(active_table[slot_buf].generation == 16'(k + 1)
            && active_table[slot_buf].occasion[0].kf == 10'(-100 - k),
            "active copy is valid at the slot start strobe");
      wait_slot_start();
      @(negedge clk);
      check(active_table[slot_buf].generation == 16'(k + 1)
            && active_table[slot_buf].occasion[0].root0 == 7'(20 + k)
            && active_table[slot_buf].occasion[0].root1 == 7'(10 + k)
            && active_table[slot_buf].slot_count == slot_count,
            $sformatf("slot %0d uses generation %0d", slot_count, k + 1));
    end
    wait_slot_start();
    @(negedge clk);
    check(active_table[0].generation == 3 && active_table[1].generation == 3,
          "both buffers use the newest generation after a commit");

    // Commit in the load cycle and in the slot start cycle
    while (!(dut.phase == 2 && smp_n == 15359)) @(negedge clk);
    reg_addr = 13;
    reg_wdata = 1;
    reg_we = 1;
    @(negedge clk);
    check(slot_start && active_table[slot_buf].generation == 3, "commit in the load cycle is not yet used");
    @(negedge clk);
    reg_we = 0;
    wait_slot_start();
    wait_slot_start();
    @(negedge clk);
    check(active_table[slot_buf].generation == 5, "both commits are used from the next slot");

    // Parity injection, one field for one slot
    write(14, 9'h100 | 11);
    read(14, value);
    check(value[8:0] == 9'h10b, "injection into field 11 is armed");
    wait_slot_start();
    @(negedge clk);
    check(active_table[slot_buf].root_parity_error == 8'b1000_0000 && active_table[slot_buf].root_parity_error[3][1]
          && active_table[slot_buf].occasion_parity_error == 0 && active_table[slot_buf].threshold_parity_error == 0
          && !active_table[slot_buf].global_parity_error && field_errors == 22'(1 << 11),
          "field 11 (root 1 of occasion 3) loads with its parity inverted");
    read(15, value);
    check(value[15:8] == 1, "parity error is counted");
    read(14, value);
    check(value[8] == 0, "armed bit clears after the load");
    wait_slot_start();
    @(negedge clk);
    check(field_errors == 0 && active_table[slot_buf].root_parity_error == 0, "only that slot sees the error");

    write(14, 9'h100 | 5);
    write(14, 9'h100 | 18);
    wait_slot_start();
    @(negedge clk);
    check(field_errors == 22'(1 << 18) && active_table[slot_buf].threshold_parity_error == 8'b0001_0000,
          "a second write replaces the armed field, Th[5] is field 18");
    write(14, 9'h100 | 6);
    wait_slot_start();
    @(negedge clk);
    check(active_table[slot_buf].occasion_parity_error == 4'b0100 && field_errors == 22'(1 << 6),
          "field 6 is enable and kf of occasion 2");
    write(14, 9'h100 | 13);
    wait_slot_start();
    @(negedge clk);
    check(active_table[slot_buf].global_parity_error && field_errors == 22'(1 << 13), "field 13 is Bq");
    write(14, 9'h100 | 22);
    read(14, value);
    check(value[8] == 0, "field 22 arms nothing");
    wait_slot_start();
    @(negedge clk);
    check(field_errors == 0, "no error after the unarmed write");

    // Upset each field of the active copy in turn
    mapped = 0;
    for (int field = 0; field < 22; field++) begin
      @(negedge clk);
      upset(slot_buf, field);
      #1;
      if (field_errors == 22'(1 << field)) mapped++;
      else $display("field %0d upset shows errors %06x", field, field_errors);
      upset(slot_buf, field);
    end
    #1;
    check(mapped == 22 && field_errors == 0, $sformatf("each upset field raises its own flag, %0d of 22", mapped));

    // Reload before release is counted
    read(15, value);
    check(value[7:1] > 0, $sformatf("reloads without release are counted, %0d", value[7:1]));
    for (int k = 0; k < 2; k++) begin
      @(negedge clk);
      release_buf = 0;
      release_valid = 1;
      @(negedge clk);
      release_buf = 1;
      @(negedge clk);
      release_valid = 0;
      wait_slot_start();
    end
    read(15, value);
    slot_before = value[7:1];
    @(negedge clk);
    release_buf = !slot_buf;
    release_valid = 1;
    @(negedge clk);
    release_valid = 0;
    wait_slot_start();
    read(15, value);
    check(value[7:1] == slot_before, "released buffer reloads without an overrun");

    // Reset in mid-slot, then a write in the first cycle after it ends
    repeat (20000) @(negedge clk);
    rst = 1;
    repeat (3) @(negedge clk);
    check(!smp_stb && !reg_ready, "reset stops the strobes and refuses register writes");
    reg_addr = 4;
    reg_wdata = 32'h0000_4055;
    reg_we = 1;
    @(negedge clk);
    rst = 0;
    #1;
    check(reg_ready, "register port ready in the first cycle after reset");
    @(negedge clk);
    reg_we = 0;
    read(4, value);
    check(value[15:0] == 16'h4055, "write in the first cycle after reset is taken");
    read(13, value);
    check(value[15:0] == 0 && !locked, "reset clears the generation and the lock");

    check(ahead_errors == 0, "registered copy of the timing sent ahead equals the timing");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
