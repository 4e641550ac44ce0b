// HyperRAM controller on bare pins, for the C++ device model

`timescale 1ps / 1fs

module hram_pins_tb (
  output logic       hram_ck,
  output logic       hram_ck_n,
  output logic       hram_cs_n,
  output logic       hram_rst_n,
  inout  wire        hram_rwds,
  inout  wire  [7:0] hram_dq,
  output int         mismatches,
  output logic       done
);

  import hram_pkg::*;

  logic clk = 1'b0, clk_shifted = 1'b0, rst = 1'b1;
  logic        cmd_valid = 1'b0, cmd_ready, cmd_write = 1'b0;
  logic [21:0] cmd_address = '0;
  logic [8:0]  cmd_words = '0;
  logic [15:0] wr_data, rd_data, identification;
  logic        wr_taken, rd_valid, burst_done, initialized, read_fault, calibration_fault;
  logic [7:0]  calibration;

  hram_controller controller (.*);

  always #5000 clk = ~clk;
  always @(clk) clk_shifted <= #2500 clk;

  function automatic logic [15:0] pattern(input int address);
    return 16'((address * 16'h6F1D) ^ (address >> 5) ^ 16'hA5C3);
  endfunction

  // Write data follows the word counter of the burst
  int write_address = 0, read_address = 0;

  assign wr_data = pattern(write_address);

  always @(posedge clk) begin
    if (wr_taken) write_address <= write_address + 1;
    if (rd_valid) begin
      if (rd_data !== pattern(read_address)) mismatches <= mismatches + 1;
      read_address <= read_address + 1;
    end
  end

  task automatic burst(input bit write, input int address, input int words);
    @(negedge clk);
    if (write) write_address = address;
    else read_address = address;
    cmd_valid   = 1'b1;
    cmd_write   = write;
    cmd_address = 22'(address);
    cmd_words   = 9'(words - 1);
    #1000;
    while (!cmd_ready) begin
      @(negedge clk);
      #1000;
    end
    @(negedge clk);
    cmd_valid = 1'b0;
    @(posedge burst_done);
  endtask

  initial begin
    mismatches = 0;
    done = 1'b0;
    repeat (4) @(posedge clk);
    rst = 1'b0;
    wait (initialized || calibration_fault);
    if (!initialized) begin
      $display("calibration failed");
      $finish;
    end
    $display("controller initialized, identification %04h", identification);
    if (identification != 16'h0C81) mismatches = mismatches + 1;

    burst(1'b1, 22'h000100, 1);
    burst(1'b1, 22'h000101, 37);
    burst(1'b1, 22'h3FFF00, MAX_WORDS);
    for (int a = 22'h000100; a < 22'h000100 + 38; a += 19) burst(1'b0, a, 19);
    burst(1'b0, 22'h3FFF00, MAX_WORDS);
    $display("bursts done, %0d read words differ", mismatches);
    done = 1'b1;
    #100000;
    $finish;
  end

  // Stop a run that hangs, so that the harness reports it
  initial begin
    #20_000_000_000;
    $display("time-out");
    $finish;
  end

endmodule
