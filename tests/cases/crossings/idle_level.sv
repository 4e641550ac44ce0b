// Idle level into a second clock

module idle_level #(
  parameter bit REGISTERED = 1'b1
) (
  input  logic       dsp_clk,
  input  logic       dsp_rst,
  input  logic       count_up,
  input  logic       count_down,
  input  logic       busy,
  input  logic       host_clk,
  input  logic       host_rst,
  output logic       idle_host
);

  logic [3:0] held;
  logic       busy_reg, idle_now, idle_reg, idle_level;
  logic [1:0] chain;

  always_ff @(posedge dsp_clk or posedge dsp_rst) begin
    if (dsp_rst) begin
      held     <= '0;
      busy_reg <= 1'b0;
      idle_reg <= 1'b1;
    end else begin
      held     <= held + count_up - count_down;
      busy_reg <= busy;
      idle_reg <= idle_now;
    end
  end

  assign idle_now   = held == '0 && !busy_reg;
  assign idle_level = REGISTERED ? idle_reg : idle_now;

  // Synchronize the level in two stages
  always_ff @(posedge host_clk or posedge host_rst) begin
    if (host_rst) chain <= '0;
    else          chain <= {chain[0], idle_level};
  end

  assign idle_host = chain[1];

endmodule
