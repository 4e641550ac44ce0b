// PLL lock in a register read

module lock_read #(
  parameter bit SYNCED = 1'b1
) (
  input  logic        ref_clk,
  input  logic        host_clk,
  input  logic        host_rst,
  input  logic [1:0]  address,
  input  logic [7:0]  scratch,
  output logic [7:0]  read_data
);

  logic dsp_clk, dsp_lock, lock_seen, lock_bit;
  logic [1:0] chain;

  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(3), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(6), .CLKOP_CPHASE(2), .CLKOP_FPHASE(0)
  ) pll (
    .CLKI(ref_clk), .CLKFB(dsp_clk), .RST(1'b0), .STDBY(1'b0),
    .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0),
    .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(dsp_clk), .CLKOS(), .CLKOS2(), .CLKOS3(),
    .LOCK(dsp_lock), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  always_ff @(posedge host_clk or posedge host_rst) begin
    if (host_rst) chain <= '0;
    else          chain <= {chain[0], dsp_lock};
  end

  assign lock_seen = chain[1];
  assign lock_bit  = SYNCED ? lock_seen : dsp_lock;

  // Register the selected word
  always_ff @(posedge host_clk) begin
    unique case (address)
      2'd0:    read_data <= scratch;
      2'd1:    read_data <= {7'd0, lock_bit};
      default: read_data <= 8'hA5;
    endcase
  end

endmodule
