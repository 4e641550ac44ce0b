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
    .committed, .committed_flagged, .committed_slot, .committed_occasion,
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

  // Stall the store now and then
  always @(posedge clk) stall <= $urandom_range(0, 3) == 0;
  assign out_ready = !stall && !store_reset;

  // Collect flagged reports as the store would commit them, each frame leaving at once
  typedef struct {
    logic [31:0] words [16];
  } report_t;

  report_t received [$];
  report_t building;
  int      word_index = 0;

  always @(posedge clk) begin
    committed    <= 1'b0;
    flagged_left <= committed && committed_flagged;
    if (out_valid && out_ready) begin
      if (out_data[33]) word_index = 0;
      building.words[word_index] = out_data[31:0];
      if (word_index == 1) committed_slot     <= out_data[31:0];
      if (word_index == 2) committed_occasion <= out_data[31:30];
      if (out_data[32] && word_index == 15) begin
        received.push_back(building);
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

  task automatic compare(input string name);
    bit ok = received.size() == expected_count.size();
    $display("  %s: %0d flagged reports, %0d expected", name, received.size(), expected_count.size());
    for (int i = 0; i < received.size() && i < expected_count.size(); i++) begin
      if (!is_flagged_report(received[i], expected_count[i], expected_occasion[i], expected_generation[i],
                   expected_root0[i], expected_root1[i])) begin
        ok = 0;
        $display("  report %0d: slot %0d occasion %0d generation %0d, expected %0d %0d %0d", i,
                 received[i].words[1], received[i].words[2][31:30], received[i].words[2][29:14],
                 expected_count[i], expected_occasion[i], expected_generation[i]);
      end
    end
    check(ok, name);
    received.delete();
    expected_count.delete();
    expected_occasion.delete();
    expected_generation.delete();
    expected_root0.delete();
    expected_root1.delete();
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

  initial begin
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

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
