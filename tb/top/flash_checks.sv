// Flash probes of the top-level bench

module flash_probe (
  input logic clk,
  input logic rst_power,
  input logic pull
);

  // Watch from the first power-on reset on
  // Before it, the host flops hold the simulator's zero and not their reset values, and the
  // flop behind prog_n then reads as a pull until the reset sets it at the first host edge.
  logic powered = 1'b0, pull_seen = 1'b0;

  always @(posedge rst_power) powered = 1'b1;

  // Show the pull of PROGRAMN to the flash model, prog_n itself reads as a plain output
  logic pulled /* verilator public_flat_rd */;

  assign pulled = powered && pull;

  // Report every pull and check that it is never released again
  always @(posedge clk) begin
    if (powered) begin
      if (pull && !pull_seen) $display("flash probe: prog_n pulled at %0t", $time);
      if (pull_seen && !pull) $error("prog_n released after a pull");
      pull_seen = pull;
    end
  end

endmodule

bind prach_top flash_probe flash_probe (
  .clk(clk_host),
  .rst_power,
  .pull(FALLBACK ? boot_start : !prog_release)
);
