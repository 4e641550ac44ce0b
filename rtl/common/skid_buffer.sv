// Two-entry register slice

module skid_buffer #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic             spare_valid, push, output_free;
  logic [WIDTH-1:0] spare_data;

  assign push        = in_valid && in_ready;
  assign output_free = !out_valid || out_ready;

  // Refill the output from the spare word first
  // in_ready is a register of its own rather than !spare_valid, so that it
  // stays low during a reset and in the first cycle after it.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
      in_ready    <= 1'b0;
    end else begin
      if (output_free) out_valid <= spare_valid || push;
      spare_valid <= !output_free && (spare_valid || push);
      in_ready    <= output_free || !(spare_valid || push);
    end
  end

  // Load the spare word whenever it is empty
  // Its enable is then a register, which keeps the late in_valid off the
  // enables of the data registers.
  always_ff @(posedge clk) begin
    if (output_free)  out_data   <= spare_valid ? spare_data : in_data;
    if (!spare_valid) spare_data <= in_data;
  end

endmodule
