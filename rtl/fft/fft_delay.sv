// FFT delay line

module fft_delay #(
  parameter int WIDTH  = 36,
  parameter int LENGTH = 4
) (
  input  logic             clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [6:0]       index,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [WIDTH-1:0] din,
  output logic [WIDTH-1:0] dout
);

  if (LENGTH >= 32) begin : g_block
    localparam int AW = $clog2(LENGTH);

    // Keep 32 entries in block RAM as well, where LUT RAM would take 18 cells. The read
    // runs two entries ahead of the write, so the ports never collide.
    (* ram_style = "block", no_rw_check *) logic [WIDTH-1:0] mem [LENGTH];
    logic [AW-1:0]    write_addr, late_addr;
    logic [WIDTH-1:0] rd_data, rd_hold;

    // Read two ahead and register once more, so the slow block RAM output never feeds
    // the butterfly adders directly. The write address trails the index by two cycles.
    always_ff @(posedge clk) begin
      late_addr  <= index[AW-1:0];
      write_addr <= late_addr;
      mem[write_addr] <= din;
      rd_data <= mem[index[AW-1:0]];
      rd_hold <= rd_data;
    end

    assign dout = rd_hold;
  end else if (LENGTH >= 4) begin : g_lutram
    localparam int AW = $clog2(LENGTH);

    logic [WIDTH-1:0] ring [LENGTH];

    // Read the LUT RAM asynchronously at its write address. Short lines go there too,
    // because a shift register costs a flip-flop per bit and stage.
    always_ff @(posedge clk) ring[index[AW-1:0]] <= din;
    assign dout = ring[index[AW-1:0]];
  end else begin : g_shift
    logic [WIDTH-1:0] chain [LENGTH];

    always_ff @(posedge clk) begin
      chain[0] <= din;
      for (int k = 1; k < LENGTH; k++) chain[k] <= chain[k-1];
    end

    assign dout = chain[LENGTH-1];
  end

endmodule
