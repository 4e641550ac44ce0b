// Asynchronous FIFO testbench

module async_fifo_tb;

  localparam int WIDTH = 24;

  logic wr_clk = 0, rd_clk = 0;
  logic wr_rst = 1, rd_rst = 1;
  logic wr_valid = 0, wr_ready, wr_error;
  logic [WIDTH-1:0] wr_data;
  logic [4:0] wr_level;
  logic rd_valid, rd_ready = 0;
  logic [WIDTH-1:0] rd_data;

  int passed = 0, failed = 0;
  int bad_data = 0, bad_accept = 0, received = 0, refused_writes = 0, error_flags = 0;

  // Words carry an epoch in the top byte and a count below it
  logic [7:0]  epoch = 0;
  logic [15:0] sent = 0;
  logic [7:0]  rd_epoch = 0;
  logic [15:0] expected = 0;
  bit          reader_stopped = 0;
  int          release_edges;

  always #4.0  wr_clk = ~wr_clk;
  always #5.43 rd_clk = ~rd_clk;

  async_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(4)) dut (.*);

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  // Writer with random gaps
  always @(posedge wr_clk) begin
    if (wr_valid && wr_ready) sent <= sent + 1;
    if (wr_rst) begin
      wr_valid <= 0;
    end else if (!wr_valid || wr_ready) begin
      wr_valid <= ($urandom_range(0, 3) != 0);
    end
    if (wr_valid && !wr_ready && dut.wr_clear) refused_writes++;
    if (wr_error) error_flags++;
  end

  always_comb wr_data = {epoch, sent};

  // Reader checks order within an epoch
  always @(posedge rd_clk) begin
    rd_ready <= !reader_stopped && ($urandom_range(0, 2) != 0);
    if (rd_valid && rd_ready) begin
      received++;
      if (rd_data[23:16] != rd_epoch) begin
        if (rd_data[23:16] == epoch && rd_data[15:0] == 0) begin
          rd_epoch = rd_data[23:16];
          expected = 1;
        end else begin
          bad_data++;
        end
      end else if (rd_data[15:0] != expected) begin
        bad_data++;
      end else begin
        expected = expected + 1;
      end
    end
  end

  task automatic start_epoch();
    epoch = epoch + 1;
    sent = 0;
  endtask

  initial begin
    $display("async_fifo_tb: start");
    repeat (5) @(posedge rd_clk);
    wr_rst = 0;
    rd_rst = 0;

    // Stream with random stalls
    repeat (4000) @(posedge wr_clk);
    check(received > 1000 && bad_data == 0, $sformatf("ordered stream, %0d words", received));

    // Reset the read side mid-traffic
    rd_rst = 1;
    @(posedge wr_clk);
    start_epoch();
    repeat (20) @(posedge wr_clk);
    check(error_flags > 0, "write during read-side reset is flagged");
    check(!wr_ready, "no write accepted during read-side reset");
    rd_rst = 0;
    repeat (2000) @(posedge wr_clk);
    check(bad_data == 0 && rd_epoch == epoch, "stream resumes after read-side reset");

    // Reset the write side mid-traffic
    @(posedge wr_clk);
    wr_rst = 1;
    start_epoch();
    repeat (10) @(posedge wr_clk);
    wr_rst = 0;
    @(posedge wr_clk);
    #0.1;
    check(!wr_ready, "first cycle after write-side reset accepts nothing");
    repeat (2000) @(posedge wr_clk);
    check(bad_data == 0 && rd_epoch == epoch, "stream resumes after write-side reset");

    // Count the edges from a write-side reset release to ready
    // The release falls between edges, so that no edge races it.
    @(negedge wr_clk);
    wr_rst = 1;
    start_epoch();
    repeat (4) @(negedge wr_clk);
    wr_rst = 0;
    release_edges = 0;
    do begin
      @(posedge wr_clk);
      #0.1;
      release_edges++;
    end while (!wr_ready && release_edges < 10);
    check(release_edges == 3, $sformatf("write side ready on the third edge after its reset, edge %0d",
                                        release_edges));
    repeat (2000) @(posedge wr_clk);
    check(bad_data == 0 && rd_epoch == epoch, "stream resumes after the counted reset");

    // Fill with the reader stopped
    reader_stopped = 1;
    repeat (100) @(posedge wr_clk);
    check(wr_level == 16 && !wr_ready, $sformatf("full at 16 words, level %0d", wr_level));
    reader_stopped = 0;
    repeat (500) @(posedge wr_clk);
    check(bad_data == 0, "no word lost or repeated after full");

    check(refused_writes > 0, "writes were refused while clearing");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
