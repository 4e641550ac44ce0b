// Lane deskew buffer

module link_skew #(
  parameter int WIDTH      = 39,
  parameter int DEPTH_LOG2 = 3
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             front_valid,
  output logic [WIDTH-1:0] front,
  output logic             full
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  logic [WIDTH-1:0]      memory [DEPTH];
  logic [DEPTH_LOG2-1:0] head, tail;
  logic [DEPTH_LOG2:0]   used;
  logic                  empty, load;

  // Track the fill level rather than compare the pointers, which maps to fewer LUTs
  assign empty = used == '0;
  assign full  = used[DEPTH_LOG2];
  assign load  = !empty && (!front_valid || pop);

  // Write without looking at full, which only an overflow fault can reach
  always_ff @(posedge clk) begin
    if (push) memory[head] <= push_data;
  end

  always_ff @(posedge clk) begin
    if (load) front <= memory[tail];
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      head        <= '0;
      tail        <= '0;
      used        <= '0;
      front_valid <= 1'b0;
    end else begin
      if (push && !full) head <= head + 1'b1;
      if (load)          tail <= tail + 1'b1;
      used <= used + (DEPTH_LOG2+1)'(push && !full) - (DEPTH_LOG2+1)'(load);
      if (load)          front_valid <= 1'b1;
      else if (pop)      front_valid <= 1'b0;
    end
  end

endmodule
