// Report store testbench

module report_store_tb;

  logic        clk = 0, rst = 1;
  logic        in_valid = 0, in_ready, dsp_in_reset = 0, flagged = 0;
  logic [33:0] in_data = '0;
  logic        frame_ready, frame_done = 0, frame_left = 0, sent, flagged_left;
  logic [3:0]  read_word = '0;
  logic [31:0] read_data;
  logic [7:0]  discarded_count;
  logic        writing, committed;
  logic [31:0] committed_slot;
  logic [1:0]  committed_occasion;

  report_store dut (.*);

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

  // Offer a run of words, the first flagged if asked, the last always
  task automatic offer(input int words, input bit with_first, input logic [15:0] tag);
    for (int w = 0; w < words; w++) begin
      @(negedge clk);
      in_valid = 1;
      in_data = {with_first && w == 0, w == words - 1, tag, 16'(w)};
      @(posedge clk);
      while (!in_ready) @(posedge clk);
      #0.1;
      in_valid = 0;
    end
  endtask

  task automatic read_frame(output logic [15:0] tag, output bit whole);
    logic [31:0] word;
    whole = 1;
    for (int w = 0; w < 16; w++) begin
      @(negedge clk);
      read_word = 4'(w);
      repeat (2) @(negedge clk);
      word = read_data;
      if (w == 0) tag = word[31:16];
      whole = whole && word == {tag, 16'(w)};
    end
    @(negedge clk);
    frame_done = 1;
    @(negedge clk);
    frame_done = 0;
    repeat (2) @(negedge clk);
  endtask

  logic [15:0] tag;
  bit whole;
  int acknowledged = 0;

  always @(posedge clk) if (sent) acknowledged++;

  initial begin
    $display("report_store_tb: start");
    repeat (3) @(negedge clk);
    rst = 0;

    offer(16, 0, 16'h0a0a);
    repeat (4) @(negedge clk);
    check(!frame_ready && discarded_count == 1, "headless report is not committed");

    offer(9, 1, 16'h0b0b);
    repeat (4) @(negedge clk);
    check(!frame_ready && discarded_count == 2, "short report is not committed");

    offer(20, 1, 16'h0c0c);
    repeat (4) @(negedge clk);
    check(!frame_ready && discarded_count == 3, "long report is not committed");

    offer(7, 1, 16'h0d0d);
    offer(16, 1, 16'h0e0e);
    repeat (4) @(negedge clk);
    check(frame_ready && discarded_count == 4, "first word restarts a partial report");
    read_frame(tag, whole);
    check(tag == 16'h0e0e && whole && !frame_ready, "whole report is read back");
    check(acknowledged == 1, "sent frame is acknowledged");

    offer(16, 1, 16'h0f0f);
    dsp_in_reset = 1;
    repeat (2) @(negedge clk);
    dsp_in_reset = 0;
    read_frame(tag, whole);
    check(tag == 16'h0f0f && whole && acknowledged == 1, "frame held across a DSP reset is sent without acknowledge");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
