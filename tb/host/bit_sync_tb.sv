// Bit synchronizer testbench

module bit_sync_tb;

  logic clk = 0, rst = 1;
  logic [2:0] d = '0, q;
  logic [4:0] wide_d = '0, wide_q;

  int passed = 0, failed = 0;
  int rise [3];
  int late = 0;
  logic [2:0] history [4];

  always #5 clk = ~clk;

  bit_sync #(.STAGES(1)) one   (.clk, .rst, .d(d[0]), .q(q[0]));
  bit_sync #(.STAGES(2)) two   (.clk, .rst, .d(d[1]), .q(q[1]));
  bit_sync #(.STAGES(3)) three (.clk, .rst, .d(d[2]), .q(q[2]));
  bit_sync #(.WIDTH(5), .STAGES(2)) wide (.clk, .rst, .d(wide_d), .q(wide_q));

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  initial begin
    $display("bit_sync_tb: start");

    // Hold the inputs high in reset
    d = '1;
    wide_d = 5'b10110;
    repeat (4) @(negedge clk);
    check(q == '0 && wide_q == '0, "outputs low in reset");

    // Count the edges that each chain takes to pass the rise
    rise = '{default: 0};
    rst = 0;
    for (int edge_count = 1; edge_count <= 6; edge_count++) begin
      @(posedge clk);
      #1;
      for (int i = 0; i < 3; i++) if (q[i] && rise[i] == 0) rise[i] = edge_count;
      if (edge_count == 2) check(wide_q == 5'b10110, "five bits pass two stages together");
    end
    check(rise[0] == 1 && rise[1] == 2 && rise[2] == 3,
          $sformatf("rise after 1, 2 and 3 edges, seen after %0d, %0d and %0d", rise[0], rise[1], rise[2]));

    // Compare random inputs with their copies one to three edges earlier
    for (int cycle = 0; cycle < 1000; cycle++) begin
      @(negedge clk);
      d = 3'($urandom);
      @(posedge clk);
      #1;
      for (int i = 3; i > 0; i--) history[i] = history[i-1];
      history[0] = d;
      if (cycle >= 3 && (q[0] != history[0][0] || q[1] != history[1][1] || q[2] != history[2][2])) late++;
    end
    check(late == 0, $sformatf("random inputs delayed by the stage count, %0d misses", late));

    // Clear every stage at once on reset
    @(negedge clk);
    d = '1;
    repeat (4) @(negedge clk);
    rst = 1;
    #1;
    check(q == '0 && wide_q == '0, "reset clears the outputs without a clock edge");

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
