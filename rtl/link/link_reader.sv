// Elastic FIFO reader

module link_reader #(
  parameter int SLOT_SAMPLES = 15360,
  parameter int RELEASE      = 92,
  parameter int MARKER_LAG   = 6,
  parameter int WINDOW       = 31
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        smp_stb,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [13:0] smp_n,         // for the check of the marker flags in simulation
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        slot_start,
  input  logic        marker_wait,   // smp_n at or past the start of the marker window
  input  logic        marker_in,     // smp_n inside the marker window

  // Elastic FIFO read side
  input  logic        rd_valid,
  input  logic [25:0] rd_data,
  output logic        rd_ready,

  input  logic        marker_seen,
  input  logic        link_ready,

  output logic [11:0] ant_re,
  output logic [11:0] ant_im,
  output logic        ant_lost,
  output logic        joined,
  output logic [15:0] underflow_count,
  output logic [15:0] window_count
);

  localparam int WINDOW_LO = SLOT_SAMPLES - RELEASE + MARKER_LAG - WINDOW;
  localparam int WINDOW_HI = SLOT_SAMPLES - RELEASE + MARKER_LAG + WINDOW;

  typedef enum logic [1:0] {NONE, INSIDE, OUTSIDE} window_t;

  window_t     window;
  logic        head_valid;
  logic [25:0] head;
  logic        head_marker, head_lost, head_sample;
  logic        in_window, waiting;
  logic        join_ok, take, drop, consume;

  assign head_marker = head_valid && head[24];
  assign head_lost   = head_valid && head[25];
  assign head_sample = head_valid && !head[24] && !head[25];
  // Take the window from the scheduler's flags rather than comparing the count here
  // The flags come from registers beside the count, so the FIFO's fetch decision below waits
  // for no 14-bit compare.
  assign in_window   = marker_in;
  assign waiting     = marker_wait;

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst) assert (marker_wait == (smp_n >= 14'(WINDOW_LO)) &&
                      marker_in == (smp_n >= 14'(WINDOW_LO) && smp_n <= 14'(WINDOW_HI)))
      else $error("link_reader: marker flags %b %b with count %0d", marker_wait, marker_in, smp_n);
`endif

  // Join at a slot start on a marker that came inside the window
  assign join_ok = head_marker && !head_lost && window == INSIDE && link_ready;
  assign take    = smp_stb && (slot_start ? join_ok : joined && head_sample);

  // Drain while out, but hold a marker that can still start the next slot
  assign drop    = !joined && head_valid && !(head_marker && !head_lost && waiting && window != OUTSIDE);
  assign consume = take || drop;

  assign ant_re   = take ? head[23:12] : '0;
  assign ant_im   = take ? head[11:0]  : '0;
  assign ant_lost = !take;

  // Keep one word ahead of the FIFO
  assign rd_ready = !head_valid || consume;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      head_valid <= 1'b0;
      head       <= '0;
    end else if (rd_ready) begin
      head_valid <= rd_valid;
      head       <= rd_data;
    end
  end

  // Check where the marker arrived
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      window       <= NONE;
      window_count <= '0;
    end else begin
      if (smp_stb && slot_start) window <= NONE;
      if (marker_seen) begin
        if (in_window) window <= INSIDE;
        else           window <= OUTSIDE;
        if (!in_window && window_count != '1) window_count <= window_count + 16'd1;
      end
    end
  end

  // Follow the join state
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      joined          <= 1'b0;
      underflow_count <= '0;
    end else begin
      if (smp_stb) begin
        if (slot_start) joined <= join_ok;
        else if (joined && !head_sample) begin
          joined <= 1'b0;
          if (!head_valid && link_ready && underflow_count != '1)
            underflow_count <= underflow_count + 16'd1;
        end
      end
      if (!link_ready) joined <= 1'b0;
    end
  end

endmodule
