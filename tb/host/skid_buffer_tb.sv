// Register slice testbench

module skid_buffer_tb;

  logic        clk = 0, rst = 1;
  logic        in_valid = 0, in_ready, out_valid, out_ready = 0;
  logic [15:0] in_data = '0, out_data;

  skid_buffer #(.WIDTH(16)) dut (.*);

  always #4.0 clk = ~clk;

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

  // Score every word taken from the output
  int accepted = 0, taken = 0, wrong = 0, spare_cycles = 0;
  logic [15:0] expected = '0;

  always @(posedge clk) begin
    if (!rst && in_valid && in_ready) accepted++;
    if (!rst && out_valid && out_ready) begin
      if (out_data != expected) wrong++;
      expected <= expected + 16'd1;
      taken++;
    end
    if (!rst && dut.spare_valid) spare_cycles++;
  end

  // Offer counting words, each held until it is taken
  task automatic traffic(input int cycles, input int offer_percent, input int ready_percent);
    for (int c = 0; c < cycles; c++) begin
      @(negedge clk);
      if (in_valid && in_ready_seen) in_data = in_data + 16'd1;
      if (!in_valid || in_ready_seen) in_valid = $urandom_range(99) < offer_percent;
      out_ready = $urandom_range(99) < ready_percent;
    end
  endtask

  logic in_ready_seen = 0;
  always @(posedge clk) in_ready_seen <= in_ready;

  int sent_before;

  initial begin
    $display("skid_buffer_tb: start");
    repeat (3) @(negedge clk);
    check(!in_ready && !out_valid, "no ready and no word in reset");
    rst = 0;
    #0.1;
    check(!in_ready, "no ready in the first cycle after reset");

    $display("--- random offers and stalls");
    traffic(4000, 70, 60);
    @(negedge clk);
    in_valid = 0;
    out_ready = 1;
    repeat (4) @(negedge clk);
    check(wrong == 0 && taken == accepted && taken > 1000,
          $sformatf("every word once and in order, %0d taken", taken));
    check(spare_cycles > 100, $sformatf("spare entry used in %0d cycles", spare_cycles));

    $display("--- full rate");
    sent_before = taken;
    in_data = 16'(accepted);
    out_ready = 1;
    in_valid = 1;
    for (int c = 0; c < 100; c++) begin
      @(posedge clk);
      #0.1;
      if (!in_ready) break;
      @(negedge clk);
      in_data = in_data + 16'd1;
    end
    in_valid = 0;
    repeat (3) @(negedge clk);
    check(taken - sent_before == 100 && taken == accepted && wrong == 0,
          $sformatf("one word per cycle, %0d taken", taken - sent_before));

    $display("--- reset with both entries full");
    in_data = 16'(accepted);
    out_ready = 0;
    in_valid = 1;
    repeat (3) @(negedge clk);
    check(out_valid && dut.spare_valid && !in_ready, "both entries full, ready low");
    rst = 1;
    in_valid = 0;
    @(negedge clk);
    check(!out_valid && !dut.spare_valid && !in_ready, "reset clears both entries");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
