// Power-up reset checks

module power_up_check #(
  parameter bit INPUT_AT_FIRST_EDGE = 1'b1
) (
  input logic clk,
  input logic rst_in,
  input logic rst,
  input logic deadline
);

  int   edges_in_reset = 0;
  logic first_edge = 1'b1, asserted = 1'b0, released = 1'b0, failed = 1'b0;

  // Follow the domain reset at its own clock edges
  // A flop behind a reset that is low at an edge before it was ever high starts from the
  // simulator's zero and not from its reset value.
  always @(posedge clk) begin
    if (first_edge && INPUT_AT_FIRST_EDGE && !rst_in && !failed) begin
      failed = 1'b1;
      $error("the clock ran only after the reset source had released");
    end
    first_edge = 1'b0;

    if (rst) begin
      asserted = 1'b1;
      edges_in_reset++;
    end else if (!rst_in && !asserted && !failed) begin
      failed = 1'b1;
      $error("the domain ran without its power-on reset");
    end else if (asserted && !released) begin
      released = 1'b1;
      $display("[%0t] power-up: %m released after %0d edges in reset", $time, edges_in_reset);
    end
  end

  // Require the release before the deadline
  always @(posedge deadline) begin
    if (!released && !failed) begin
      failed = 1'b1;
      $error("the reset had not been released by the first frame sync");
    end
  end

endmodule

bind prach_top power_up_check power_up_power (
  .clk(clk_host), .rst_in(power_reset.rst_in), .rst(rst_power), .deadline(frame_sync)
);

bind prach_top power_up_check power_up_host (
  .clk(clk_host), .rst_in(host_reset.rst_in), .rst(rst_host), .deadline(frame_sync)
);

bind prach_top power_up_check power_up_dsp (
  .clk(clk_dsp), .rst_in(dsp_reset.rst_in), .rst(rst_dsp), .deadline(frame_sync)
);

bind prach_top power_up_check power_up_hram (
  .clk(clk_hram), .rst_in(hram_reset.rst_in), .rst(rst_hram), .deadline(frame_sync)
);

bind prach_top power_up_check power_up_receive (
  .clk(rgmii_rxc), .rst_in(bus.rx_reset.rst_in), .rst(rst_rx), .deadline(frame_sync)
);

// The forwarded clocks start near the first frame sync, long after the power-on and DSP
// resets have been released, so only the side reset sees its source high at a link edge.
bind link_side power_up_check power_up_link (
  .clk(sclk), .rst_in(link_reset.rst_in), .rst(rst_link), .deadline(1'b0)
);

bind link_side power_up_check #(.INPUT_AT_FIRST_EDGE(1'b0)) power_up_count (
  .clk(sclk), .rst_in(count_reset.rst_in), .rst(rst_count), .deadline(1'b0)
);

bind link_side power_up_check #(.INPUT_AT_FIRST_EDGE(1'b0)) power_up_far (
  .clk(sclk), .rst_in(dsp_reset.rst_in), .rst(dsp_down), .deadline(1'b0)
);
