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

  // Keep the front entry in the RAM beside the DEPTH entries behind it
  // The front is read from its own address instead of a register, so the RAM
  // gets one more address bit, which a 16-word LUT RAM has anyway.
  logic [WIDTH-1:0]      memory [2*DEPTH];
  logic [DEPTH_LOG2:0]   head, tail, front_at, write_at;
  logic [DEPTH_LOG2:0]   used;
  logic                  empty, load, write;

  // Track the fill level behind the front rather than compare the pointers
  assign empty = used == '0;
  assign full  = used[DEPTH_LOG2];
  assign load  = !empty && (!front_valid || pop);

  // Write without looking at full, which only an overflow fault can reach
  // A write into a full buffer lands on the next entry to load, or is lost
  // when that entry loads in the same cycle.
  assign write_at = full ? tail : head;
  assign write    = push && !(full && load);

  always_ff @(posedge clk) begin
    if (write) memory[write_at] <= push_data;
  end

  assign front = memory[front_at];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      head        <= '0;
      tail        <= '0;
      front_at    <= '0;
      used        <= '0;
      front_valid <= 1'b0;
    end else begin
      if (push && !full) head <= head + 1'b1;
      if (load) begin
        front_at <= tail;
        tail     <= tail + 1'b1;
      end
      used <= used + (DEPTH_LOG2+1)'(push && !full) - (DEPTH_LOG2+1)'(load);
      if (load)          front_valid <= 1'b1;
      else if (pop)      front_valid <= 1'b0;
    end
  end

endmodule
