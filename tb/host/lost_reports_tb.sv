// Lost slot report testbench

module lost_reports_tb;

  localparam int SLOT = 400;

  logic        clk = 0, rst = 1;
  logic        dsp_in_reset = 0, slot_started = 0;
  logic        table_write = 0;
  logic [3:0]  table_word = '0;
  logic [31:0] table_data = '0;
  logic        committed = 0, committed_flagged = 0;
  logic [31:0] committed_slot = '0;
  logic [1:0]  committed_occasion = '0;
  logic        store_reset = 0, flagged_left = 0, active, out_valid, out_ready;
  logic [33:0] out_data;
  logic        stall = 0;
  bit          mutate;

  lost_reports #(.SLOT_CYCLES(SLOT)) dut (
    .clk, .rst, .dsp_in_reset, .slot_started,
    .table_write, .table_word, .table_data,
    .committed(committed && !store_reset), .committed_flagged, .committed_slot, .committed_occasion,
    .store_reset, .flagged_left, .active, .out_valid, .out_data, .out_ready
  );

  always #4 clk = ~clk;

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

  // Frame store and transmitter of the host reset groups
  // While holding is set, committed flagged frames wait in the store and
  // leave one at a time, so a host reset can find frames that have left,
  // one on the pins, some held and one in the slice.
  localparam int FRAME_CYCLES = 30;
  localparam int LEFT_CYCLE   = 24;
  localparam int STORE_FRAMES = 8;
  localparam int NO_LIMIT     = 1 << 30;

  bit holding = 0, sending = 0;
  int send_limit = NO_LIMIT;
  int frames_held = 0, tx_cycle = 0, left_count = 0, flagged_commits = 0;
  bit left_with_reset = 0, left_before_reset = 0;

  // Stall the store now and then
  always @(posedge clk) stall <= $urandom_range(0, 3) == 0;
  assign out_ready = !stall && !store_reset && frames_held < STORE_FRAMES;

  // Collect flagged reports as the store would commit them
  typedef struct {
    logic [31:0] words [16];
  } report_t;

  report_t received [$];
  report_t building;
  int      word_index = 0;
  bit      store_reset_seen = 0, flagged_left_seen = 0;
  report_t stored [$], delivered [$];
  report_t slice_frame;

  always @(posedge clk) begin
    committed    <= 1'b0;
    flagged_left <= !holding && committed && committed_flagged;

    // Note a host reset seen with or just after a flagged frame's last byte
    if (store_reset && flagged_left) left_with_reset = 1;
    if (store_reset && !store_reset_seen && flagged_left_seen) left_before_reset = 1;
    store_reset_seen  = store_reset;
    flagged_left_seen = flagged_left;

    // Clear the slice, the store and the frame on the pins in a host reset
    if (store_reset) begin
      word_index = 0;
      stored.delete();
      tx_cycle = 0;
    end else if (holding) begin
      if (committed && committed_flagged) begin
        stored.push_back(slice_frame);
        flagged_commits++;
      end

      // Send the oldest frame, its last byte on the pins at LEFT_CYCLE
      if (tx_cycle == 0 && sending && left_count < send_limit && stored.size() > 0) tx_cycle = 1;
      else if (tx_cycle > 0) tx_cycle++;
      if (tx_cycle == LEFT_CYCLE) begin
        flagged_left <= 1'b1;
        delivered.push_back(stored[0]);
        left_count++;
      end
      if (tx_cycle == FRAME_CYCLES) begin
        void'(stored.pop_front());
        tx_cycle = 0;
      end
    end
    frames_held <= holding ? stored.size() : 0;

    if (out_valid && out_ready) begin
      if (out_data[33]) word_index = 0;
      building.words[word_index] = out_data[31:0];
      if (word_index == 1) committed_slot     <= out_data[31:0];
      if (word_index == 2) committed_occasion <= out_data[31:30];
      if (out_data[32] && word_index == 15) begin
        received.push_back(building);
        slice_frame = building;
        committed          <= 1'b1;
        committed_flagged  <= 1'b1;
      end
      word_index++;
    end
  end

  // Drive the slot grid of the DSP, one start every SLOT cycles while it runs
  int  cycle = 0;
  bit  dsp_running = 0;
  int  grid_offset = 0;

  always @(posedge clk) begin
    cycle++;
    slot_started <= dsp_running && ((cycle - grid_offset) % SLOT == 0);
  end

  task automatic write_table(input int word, input logic [31:0] data);
    @(posedge clk);
    table_write <= 1'b1;
    table_word  <= 4'(word);
    table_data  <= data;
    @(posedge clk);
    table_write <= 1'b0;
  endtask

  // The store sets the slot count and occasion well ahead of the commit
  task automatic real_report(input int slot, input int occasion);
    @(posedge clk);
    committed_slot     <= slot;
    committed_occasion <= 2'(occasion);
    repeat (2) @(posedge clk);
    committed          <= 1'b1;
    committed_flagged  <= 1'b0;
    @(posedge clk);
  endtask

  task automatic wait_slot_phase(input int phase);
    while ((cycle - grid_offset) % SLOT != phase) @(posedge clk);
  endtask

  // Expected flagged report
  function automatic bit is_flagged_report(report_t r, int count, int occasion, int generation,
                                 int root0, int root1);
    bit ok = 1;
    ok &= r.words[0] == 32'h02010010;
    ok &= r.words[1] == count;
    ok &= r.words[2] == {2'(occasion), 16'(generation), 14'h0004};
    ok &= r.words[3] == 32'h00ff0000;
    ok &= r.words[6] == {5'd0, 2'(occasion), 1'b0, 1'b0, 7'(root0), 16'd0};
    ok &= r.words[11] == {5'd0, 2'(occasion), 1'b1, 1'b0, 7'(root1), 16'd0};
    for (int w = 4; w < 16; w++) if (w != 6 && w != 11) ok &= r.words[w] == 0;
    return ok;
  endfunction

  int expected_count [$];
  int expected_occasion [$];
  int expected_generation [$];
  int expected_root0 [$];
  int expected_root1 [$];

  task automatic expect_slot(input int count, input bit [3:0] enable, input int generation,
                             input int roots0 [4], input int roots1 [4]);
    for (int o = 0; o < 4; o++) begin
      if (!enable[o]) continue;
      expected_count.push_back(count);
      expected_occasion.push_back(o);
      expected_generation.push_back(generation);
      expected_root0.push_back(roots0[o]);
      expected_root1.push_back(roots1[o]);
    end
  endtask

  task automatic match_reports(ref report_t reports [$], input string name, output bit ok);
    ok = reports.size() == expected_count.size();
    $display("  %s: %0d flagged reports, %0d expected", name, reports.size(), expected_count.size());
    for (int i = 0; i < reports.size() && i < expected_count.size(); i++) begin
      if (!is_flagged_report(reports[i], expected_count[i], expected_occasion[i], expected_generation[i],
                   expected_root0[i], expected_root1[i])) begin
        ok = 0;
        $display("  report %0d: slot %0d occasion %0d generation %0d, expected %0d %0d %0d", i,
                 reports[i].words[1], reports[i].words[2][31:30], reports[i].words[2][29:14],
                 expected_count[i], expected_occasion[i], expected_generation[i]);
      end
    end
    received.delete();
    delivered.delete();
    expected_count.delete();
    expected_occasion.delete();
    expected_generation.delete();
    expected_root0.delete();
    expected_root1.delete();
  endtask

  task automatic compare(input string name);
    bit ok;
    match_reports(received, name, ok);
    check(ok, name);
  endtask

  // Compare the flagged frames whose last byte reached the pins
  task automatic compare_left(input string name, input bit scenario);
    bit ok;
    match_reports(delivered, name, ok);
    check(ok && scenario, name);
  endtask

  int reset_roots0 [4] = '{1, 30, 59, 88};
  int zero_roots [4] = '{0, 0, 0, 0};
  int case_roots0 [4] = '{5, 30, 59, 88};
  int case_roots1 [4] = '{7, 0, 0, 0};
  int new_roots0 [4] = '{1, 33, 59, 88};

  // Wait until the flagged reports have been formed
  task automatic wait_sent();
    repeat (4) @(posedge clk);
    while (active) @(posedge clk);
    repeat (4) @(posedge clk);
  endtask

  task automatic dsp_reset(input int cycles);
    @(posedge clk);
    dsp_in_reset <= 1'b1;
    dsp_running  <= 0;
    repeat (cycles) @(posedge clk);
    dsp_in_reset <= 1'b0;
  endtask

  // Restart the DSP at a slot boundary of the old grid, a few cycles late
  task automatic restart(input int slots_later, input int late);
    int target;
    target = ((cycle - grid_offset) / SLOT + slots_later) * SLOT + grid_offset + late;
    while (cycle < target - 1) @(posedge clk);
    grid_offset = target % SLOT;
    dsp_running = 1;
  endtask

  int table_b_roots0 [4] = '{5, 33, 59, 88};
  int table_c_roots0 [4] = '{1, 30, 61, 90};
  int table_c_roots1 [4] = '{0, 0, 11, 0};
  int origin = 0;

  // Power up the unit, with the host and DSP domains in reset
  task automatic power_up();
    @(posedge clk);
    rst          <= 1'b1;
    store_reset  <= 1'b1;
    dsp_in_reset <= 1'b1;
    dsp_running  = 0;
    repeat (10) @(posedge clk);
    rst         <= 1'b0;
    store_reset <= 1'b0;
    repeat (10) @(posedge clk);
    dsp_in_reset <= 1'b0;
    repeat (10) @(posedge clk);
    left_count      = 0;
    flagged_commits = 0;
  endtask

  // Report slot 0 with table A, then lose slot 1 (table A) and slot 2 (table B)
  task automatic lose_two_slots(input bit send);
    power_up();
    holding = 1;
    sending = send;
    write_table(0, {1'b1, 5'd0, 10'h340, 1'b0, 7'd7, 1'b0, 7'd5});
    write_table(1, {1'b0, 5'd0, 10'h3c0, 1'b0, 7'd0, 1'b0, 7'd30});
    write_table(13, 32'd1);
    origin      = cycle + 10;
    grid_offset = origin % SLOT;
    dsp_running = 1;

    wait_slot_phase(SLOT / 2);
    wait_slot_phase(SLOT / 4);
    real_report(0, 0);
    repeat (5) @(posedge clk);
    real_report(0, 2);
    repeat (5) @(posedge clk);
    real_report(0, 3);
    write_table(1, {1'b1, 5'd0, 10'h3c0, 1'b0, 7'd0, 1'b0, 7'd33});
    write_table(3, {1'b0, 5'd0, 10'h0c0, 1'b0, 7'd0, 1'b0, 7'd88});
    write_table(13, 32'd1);

    wait_slot_phase(SLOT / 8);
    dsp_reset(40);
    expect_slot(1, 4'b1101, 1, case_roots0, case_roots1);
    expect_slot(2, 4'b0111, 2, table_b_roots0, case_roots1);
  endtask

  // Change the host reset at falling edges
  // Set from this process at a rising edge, Verilator can hand it to the store
  // model at that same edge, a cycle early, which moves the frames' departures.
  task automatic host_reset(input int cycles);
    @(negedge clk);
    store_reset = 1'b1;
    repeat (cycles) @(negedge clk);
    store_reset = 1'b0;
  endtask

  // Wait at falling edges for a number of frames left and the transmitter at a given cycle
  task automatic wait_frame(input int left, input int at_cycle, output bit found);
    found = 0;
    for (int i = 0; i < 4 * SLOT && !found; i++) begin
      @(negedge clk);
      found = left_count == left && tx_cycle == at_cycle;
    end
  endtask

  task automatic wait_drained();
    int quiet = 0;
    for (int i = 0; i < 8 * SLOT && quiet < 8; i++) begin
      @(posedge clk);
      quiet = (active || out_valid || frames_held != 0 || tx_cycle != 0) ? 0 : quiet + 1;
    end
  endtask

  // Let every flagged report leave, then restart on the next boundary of the old grid
  // A slot whose half-way point is still ahead is flagged first, so the run
  // never starts while flagged reports are held.
  task automatic drain_and_restart(output int first_run_slot);
    wait_drained();
    if ((cycle - grid_offset) % SLOT < SLOT / 2 + 20) begin
      wait_slot_phase(SLOT / 2 + 20);
      wait_drained();
    end
    first_run_slot = (cycle - origin) / SLOT + 1;
    restart(1, 3);
    repeat (SLOT / 2 + 10) @(posedge clk);
  endtask

  task automatic expect_outage(input int first, input int last, input int generation,
                               input int roots0 [4], input int roots1 [4]);
    for (int slot = first; slot <= last; slot++) expect_slot(slot, 4'b1111, generation, roots0, roots1);
  endtask

  // Reset the host domain from offset cycles after the cycle of a flagged frame's last byte
  // The reset lasts three cycles, the shortest that the host reset synchronizer gives.
  task automatic reset_near_left(input int frames_left, input int offset, output bit found);
    left_with_reset   = 0;
    left_before_reset = 0;
    wait_frame(frames_left, LEFT_CYCLE - 2, found);
    repeat (offset + 1) @(negedge clk);
    host_reset(3);
    $display("  host reset %0d cycles from the last byte, seen with it %0d, after it %0d, %0d frames left",
             offset, left_with_reset, left_before_reset, left_count);
  endtask

  initial begin
    #2ms;
    failed++;
    $display("FAIL time limit");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    int held, left, formed, first_run_slot;
    bit found, partial, on_pins, ok, all_ok;

    mutate = $test$plusargs("mutate");
    repeat (5) @(posedge clk);
    rst <= 0;
    repeat (20) @(posedge clk);

    // Reset before the first slot start loses nothing
    $display("--- DSP reset before any slot");
    dsp_reset(30);
    repeat (3 * SLOT) @(posedge clk);
    compare("no flagged report before the first slot");

    // Commit a table with occasion 1 disabled and two roots in occasion 0
    $display("--- first run");
    write_table(0, {1'b1, 5'd0, 10'h340, 1'b0, 7'd7, 1'b0, 7'd5});
    write_table(1, {1'b0, 5'd0, 10'h3c0, 1'b0, 7'd0, 1'b0, 7'd30});
    write_table(13, 32'd1);
    grid_offset = (cycle + 10) % SLOT;
    dsp_running = 1;

    // Report slots 0 to 2 in the next slot, occasions 0, 2 and 3
    wait_slot_phase(SLOT / 2);
    for (int s = 0; s < 3; s++) begin
      wait_slot_phase(SLOT / 4);
      real_report(s, 0);
      repeat (5) @(posedge clk);
      real_report(s, 2);
      repeat (5) @(posedge clk);
      real_report(s, 3);
    end

    // Reset in slot 4 after the reports of slot 2 and before those of slot 3
    wait_slot_phase(SLOT / 8);
    dsp_reset(40);
    expect_slot(mutate ? 4 : 3, 4'b1101, 1, case_roots0, case_roots1);
    expect_slot(4, 4'b1101, 1, case_roots0, case_roots1);
    wait_sent();
    compare("slots 3 and 4 flagged with their own table");

    // Wait out three more slots, then start again a few cycles late
    expect_slot(5, 4'b1111, 0, reset_roots0, zero_roots);
    expect_slot(6, 4'b1111, 0, reset_roots0, zero_roots);
    restart(3, 3);
    repeat (SLOT / 2 + 10) @(posedge clk);
    compare("slots of the outage flagged with the reset table");

    // A reset in the first slot of a run continues the count of the flagged reports
    $display("--- second run, reset before its first report");
    wait_slot_phase(SLOT - 20);
    write_table(1, {1'b1, 5'd0, 10'h3c0, 1'b0, 7'd0, 1'b0, 7'd33});
    write_table(13, 32'd1);
    wait_slot_phase(SLOT / 2);
    dsp_reset(40);
    expect_slot(7, 4'b1111, 0, reset_roots0, zero_roots);
    expect_slot(8, 4'b1111, 1, new_roots0, zero_roots);
    wait_sent();
    compare("second run's slots 0 and 1 flagged after the earlier count");

    // A commit written during the outage reaches the next outage slot
    write_table(1, {1'b1, 5'd0, 10'h3c0, 1'b0, 7'd0, 1'b0, 7'd33});
    write_table(13, 32'd1);
    expect_slot(9, 4'b1111, 1, new_roots0, zero_roots);
    restart(2, -2);
    repeat (SLOT / 2 + 10) @(posedge clk);
    compare("commit during the outage used for its slots");

    // Real counts again, then a reset between two reports of one slot
    $display("--- third run, reset between two reports");
    wait_slot_phase(SLOT / 4);
    real_report(0, 0);
    real_report(0, 1);
    repeat (3) @(posedge clk);
    dsp_reset(40);
    expect_slot(0, 4'b1100, 1, new_roots0, zero_roots);
    expect_slot(1, 4'b1111, 1, new_roots0, zero_roots);
    wait_sent();
    compare("remaining occasions of slot 0 and slot 1 flagged");

    // Restart on the next boundary, so no slot of the outage is lost
    restart(1, 0);
    repeat (2 * SLOT) @(posedge clk);
    compare("no outage slot when the run restarts at the next boundary");

    // Two host resets before any flagged frame has left
    $display("--- host resets while flagged reports wait in the store");
    lose_two_slots(0);
    for (int i = 0; i < 2 * SLOT && flagged_commits < 4; i++) @(posedge clk);
    repeat (6) @(posedge clk);
    held    = frames_held;
    left    = left_count;
    formed  = received.size();
    partial = word_index > 0;
    $display("  host reset with %0d frames held, %0d left, %0d words of the next formed", held, left, word_index);
    host_reset(20);
    for (int i = 0; i < 2 * SLOT && received.size() == formed; i++) @(posedge clk);
    check(held == 4 && left == 0 && partial && received.size() > formed &&
          is_flagged_report(received[formed], 1, 0, 1, 5, 7),
          "first report after the host reset formed again from the oldest position");

    // Reset again with the store full of frames of the lost slots and outage slot 3
    wait_slot_phase(0);
    wait_slot_phase(SLOT / 2 + 100);
    held = frames_held;
    left = left_count;
    $display("  host reset with %0d frames held, %0d left", held, left);
    host_reset(20);
    sending = 1;
    drain_and_restart(first_run_slot);
    expect_outage(3, first_run_slot - 1, 0, reset_roots0, zero_roots);
    compare_left("lost and outage slots each sent once after two host resets", held == 8 && left == 0);

    // Host reset with three flagged frames left, one on the pins and more held
    $display("--- host reset after some flagged reports have left");
    lose_two_slots(1);
    wait_frame(3, 10, found);
    @(posedge clk);
    held = frames_held;
    $display("  host reset with %0d frames held, %0d left", held, left_count);
    host_reset(20);
    wait_slot_phase(0);
    wait_slot_phase(SLOT / 4);
    compare_left("frames that left not repeated, the others formed again", found && held >= 2);

    // Let two frames of outage slot 3 leave and commit table C once all four are formed
    send_limit = left_count + 2;
    formed     = flagged_commits;
    found      = 0;
    for (int i = 0; i < 2 * SLOT && !found; i++) begin
      @(posedge clk);
      found = flagged_commits == formed + 4 && left_count == send_limit && tx_cycle == 0;
    end
    write_table(2, {1'b1, 5'd0, 10'h040, 1'b0, 7'd11, 1'b0, 7'd61});
    write_table(3, {1'b1, 5'd0, 10'h0c0, 1'b0, 7'd0, 1'b0, 7'd90});
    write_table(13, 32'd1);

    // Reset with the third frame on the pins and the fourth held
    send_limit++;
    wait_frame(send_limit - 1, 10, on_pins);
    found &= on_pins;
    held = frames_held;
    $display("  host reset with %0d frames held, table committed after the first forming", held);
    host_reset(20);
    send_limit = NO_LIMIT;
    drain_and_restart(first_run_slot);
    expect_slot(3, 4'b0011, 0, reset_roots0, zero_roots);
    expect_slot(3, 4'b1100, 1, table_c_roots0, table_c_roots1);
    expect_outage(4, first_run_slot - 1, 1, table_c_roots0, table_c_roots1);
    compare_left("outage slot formed again with the table committed after its first forming",
                 found && held == 2);

    // Host resets around the last byte of the second flagged frame
    $display("--- host reset in the cycle a flagged frame's last byte leaves");
    lose_two_slots(1);
    reset_near_left(1, 0, found);
    left = left_count;
    drain_and_restart(first_run_slot);
    expect_outage(3, first_run_slot - 1, 0, reset_roots0, zero_roots);
    compare_left("frame left in the cycle of the host reset not repeated",
                 found && left_with_reset && left == 2);

    $display("--- host reset in the cycle after a flagged frame's last byte leaves");
    lose_two_slots(1);
    reset_near_left(1, 1, found);
    left = left_count;
    drain_and_restart(first_run_slot);
    expect_outage(3, first_run_slot - 1, 0, reset_roots0, zero_roots);
    compare_left("frame left in the cycle before the host reset not repeated",
                 found && left_before_reset && !left_with_reset && left == 2);

    $display("--- host reset in the cycle before a flagged frame's last byte leaves");
    lose_two_slots(1);
    reset_near_left(1, -1, found);
    left = left_count;
    drain_and_restart(first_run_slot);
    expect_outage(3, first_run_slot - 1, 0, reset_roots0, zero_roots);
    compare_left("frame cut one cycle before its last byte sent again whole",
                 found && !left_with_reset && !left_before_reset && left == 1);

    // Host reset in the cycle of a commit, so the third flagged report is cut in the slice
    $display("--- host reset with a flagged report in the slice");
    lose_two_slots(0);
    found = 0;
    for (int i = 0; i < 2 * SLOT && !found; i++) begin
      @(negedge clk);
      found = committed && committed_flagged && flagged_commits == 2;
    end
    store_reset = 1'b1;
    repeat (3) @(negedge clk);
    store_reset = 1'b0;
    formed = flagged_commits;
    $display("  host reset with %0d frames committed, %0d left", formed, left_count);
    sending = 1;
    drain_and_restart(first_run_slot);
    expect_outage(3, first_run_slot - 1, 0, reset_roots0, zero_roots);
    compare_left("report cut in the slice formed again", found && formed == 2);

    // Release a host reset on each cycle around the half-way point of outage slot 3
    // The reset lasts 60 cycles and finds three frames left and three held.
    $display("--- host reset released around the half-way point of an outage slot");
    all_ok = 1;
    for (int release_phase = SLOT / 2 - 6; release_phase <= SLOT / 2 + 6; release_phase++) begin
      lose_two_slots(1);
      send_limit = 3;
      wait_slot_phase(0);
      wait_slot_phase(release_phase - 61);
      held = frames_held;
      left = left_count;
      host_reset(60);
      send_limit = NO_LIMIT;
      drain_and_restart(first_run_slot);
      expect_outage(3, first_run_slot - 1, 0, reset_roots0, zero_roots);
      match_reports(delivered, $sformatf("released at phase %0d, %0d frames held, %0d left",
                                         release_phase, held, left), ok);
      all_ok &= ok && held == 3 && left == 3;
    end
    check(all_ok, "outage slot due near a host reset release sent once");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
