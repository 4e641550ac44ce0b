// HyperRAM register block

module hram_regs (
  input  logic        clk,
  input  logic        rst,

  // Bridge port, word 0 or 1 of the block
  input  logic        reg_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] reg_wdata,
  input  logic        reg_we,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] reg_rdata,
  output logic        reg_ready,

  input  logic        initialized,
  input  logic        read_fault,
  input  logic        calibration_fault,
  input  logic [7:0]  calibration,
  input  logic [15:0] identification
);

  // Both registers are read only, so writes are answered and ignored
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      reg_rdata <= '0;
      reg_ready <= 1'b0;
    end else begin
      reg_ready <= 1'b1;
      reg_rdata <= reg_address ? {16'd0, identification}
                               : {16'd0, calibration, 5'd0, calibration_fault, read_fault, initialized};
    end
  end

endmodule
