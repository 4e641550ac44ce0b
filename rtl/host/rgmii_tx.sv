// RGMII transmitter

module rgmii_tx (
  input  logic       clk,
  input  logic       clk_shifted,
  input  logic       rst,

  input  logic       tx_en,
  input  logic [7:0] txd,

  output logic       rgmii_txc,
  output logic       rgmii_tx_ctl,
  output logic [3:0] rgmii_txd
);

  // Low nibble and TX_EN leave on the rising edge, high nibble and
  // TX_EN XOR TX_ER on the falling edge.
  for (genvar i = 0; i < 4; i++) begin : data
    ODDRX1F output_register (
      .SCLK(clk), .RST(rst), .D0(txd[i]), .D1(txd[i+4]), .Q(rgmii_txd[i])
    );
  end

  ODDRX1F control_register (
    .SCLK(clk), .RST(rst), .D0(tx_en), .D1(tx_en), .Q(rgmii_tx_ctl)
  );

  // Release the clock register on its own clock
  logic rst_shifted;

  reset_sync shifted_reset (.clk(clk_shifted), .rst_in(rst), .rst_out(rst_shifted));

  // Forward the clock from the 90 degree copy
  // The PHY then samples 2 ns after each data edge without an internal
  // delay of its own. Both outputs use the same register type, so their
  // skew is set by the PLL phase, not by routing.
  ODDRX1F clock_register (
    .SCLK(clk_shifted), .RST(rst_shifted), .D0(1'b1), .D1(1'b0), .Q(rgmii_txc)
  );

endmodule
