// Link receiver of one side

module link_side #(
  parameter int CHECK_CHARS = 128,
  parameter int CRC_LIMIT   = 2,
  parameter int RELEASE     = 92,
  parameter int MARKER_LAG  = 6,
  parameter int WINDOW      = 31,
  parameter int SILENT      = 128,
  parameter int STABLE      = 2048
) (
  // Pads after the LVDS input buffers, lanes 2a and 2a + 1 of antenna a
  input  logic             fwd_clk,
  input  logic [7:0]       lane_pad,

  // Free-running host clock
  input  logic             clk_host,
  input  logic             rst_free,
  input  logic             retrain,
  output logic             clock_ok,
  output logic [15:0]      drop_count,

  // DSP domain
  input  logic             clk_dsp,
  /* verilator lint_off SYNCASYNCNET */
  input  logic             rst_dsp,
  /* verilator lint_on SYNCASYNCNET */
  input  logic             smp_stb_next,
  input  logic [13:0]      smp_n_next,
  input  logic             slot_start_next,
  input  logic             marker_wait_next,
  input  logic             marker_in_next,
  output logic [3:0][11:0] ant_re,
  output logic [3:0][11:0] ant_im,
  output logic [3:0]       ant_lost,
  output logic [3:0]       ant_joined,
  output logic [3:0][15:0] underflow_count,
  output logic [3:0][15:0] window_count,

  // Link domain
  output logic             clk_link,
  output logic             rst_link,
  output logic [7:0]       lane_trained,
  output logic [7:0]       lane_locked,
  output logic [7:0][6:0]  lane_tap,
  output logic [7:0][7:0]  lane_eye,
  output logic [3:0]       side_attempts,
  output logic [3:0]       ant_running,
  output logic [3:0][8:0]  fifo_level,
  output logic [3:0][15:0] code_count,
  output logic [3:0][15:0] disp_count,
  output logic [3:0][15:0] crc_count,
  output logic [3:0][15:0] seq_count,
  output logic [3:0][15:0] overflow_count
);

  logic             eclk, sclk;
  logic             eclk_stop, div_rst, side_rst, rst_count, dsp_down;
  logic [7:0]       lane_delayed;
  logic [7:0][3:0]  lane_bits;
  logic [7:0]       delay_loadn, delay_move, delay_dir;
  logic [3:0]       wr_valid, wr_ready, marker, ant_ready;
  logic [3:0][25:0] wr_data;
  logic [3:0]       rd_valid, rd_ready, marker_seen, link_ready;
  logic [3:0][25:0] rd_data;
  logic [3:0]       ready_level;
  logic [3:0][8:0]  level;

  logic [2:0]       activity;
  logic             smp_stb, slot_start, marker_wait, marker_in;
  logic [13:0]      smp_n;

  // Edge clock and divided system clock
  ECLKSYNCB eclk_sync (.ECLKI(fwd_clk), .STOP(eclk_stop), .ECLKO(eclk));

  CLKDIVF #(.DIV("2.0")) divider (.CLKI(eclk), .RST(div_rst), .ALIGNWD(1'b0), .CDIVX(sclk));

  assign clk_link = sclk;

  // Delay and gear each lane
  for (genvar l = 0; l < 8; l++) begin : g_lane
    /* verilator lint_off PINCONNECTEMPTY */
    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) delay (
      .A(lane_pad[l]), .LOADN(delay_loadn[l]), .MOVE(delay_move[l]),
      .DIRECTION(delay_dir[l]), .Z(lane_delayed[l]), .CFLAG()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    IDDRX2F gearing (
      .D(lane_delayed[l]), .SCLK(sclk), .ECLK(eclk), .RST(div_rst), .ALIGNWD(1'b0),
      .Q0(lane_bits[l][3]), .Q1(lane_bits[l][2]), .Q2(lane_bits[l][1]), .Q3(lane_bits[l][0])
    );
  end

  // Watch the divided clock from the host clock
  // The toggle is cleared by the power-on reset alone, so the watch still sees
  // the clock while the side is held in reset. Its release needs no
  // synchronizer because only the toggling is observed.
  always_ff @(posedge sclk or posedge rst_free) begin
    if (rst_free) activity <= '0;
    else          activity <= activity + 3'd1;
  end

  link_watch #(.SILENT(SILENT), .STABLE(STABLE)) watch (
    .clk(clk_host), .rst(rst_free), .activity(activity[2]), .retrain(retrain),
    .eclk_stop(eclk_stop), .div_rst(div_rst), .side_rst(side_rst), .clock_ok(clock_ok),
    .drop_count(drop_count)
  );

  // Reset the link domain
  reset_sync link_reset (.clk(sclk), .rst_in(side_rst), .rst_out(rst_link));
  reset_sync count_reset (.clk(sclk), .rst_in(rst_free), .rst_out(rst_count));
  reset_sync dsp_reset (.clk(sclk), .rst_in(rst_dsp), .rst_out(dsp_down));

  link_core #(.CHECK_CHARS(CHECK_CHARS), .CRC_LIMIT(CRC_LIMIT)) core (
    .clk(sclk), .rst(rst_link), .rst_count(rst_count), .far_down(dsp_down),
    .lane_bits(lane_bits),
    .delay_loadn(delay_loadn), .delay_move(delay_move), .delay_dir(delay_dir),
    .wr_valid(wr_valid), .wr_data(wr_data), .wr_ready(wr_ready), .marker(marker),
    .ant_ready(ant_ready), .ant_running(ant_running), .lane_locked(lane_locked),
    .lane_trained(lane_trained), .lane_tap(lane_tap), .lane_eye(lane_eye),
    .side_attempts(side_attempts), .code_count(code_count), .disp_count(disp_count),
    .crc_count(crc_count), .seq_count(seq_count), .overflow_count(overflow_count)
  );

  // Register the scheduler timing at the side
  // The scheduler sends the timing a cycle ahead, so this copy equals its own in every cycle
  // and the readers start from a local flip-flop. No reset is needed, because a scheduler in
  // reset sends its reset state. The process carries keep, because Yosys otherwise merges
  // both sides' copies and the scheduler's own registers, which have the same inputs, into one
  // set that drives all eight readers across the die.
  (* keep *)
  always_ff @(posedge clk_dsp) begin
    smp_stb     <= smp_stb_next;
    slot_start  <= slot_start_next;
    marker_wait <= marker_wait_next;
    marker_in   <= marker_in_next;
  end

  // The count itself serves only the readers' check of the marker flags in simulation, and
  // synthesis removes it
  always_ff @(posedge clk_dsp) smp_n <= smp_n_next;

  // Register the FIFO levels for the register block
  // A level is a Gray decode and a subtraction, too much to pass through the status select.
  always_ff @(posedge sclk) fifo_level <= level;

  // Register the ready levels ahead of their synchronizers
  // The link reset clears them at once, so a held reset drops a level even
  // while the clock is stopped.
  always_ff @(posedge sclk or posedge rst_link) begin
    if (rst_link) ready_level <= '0;
    else          ready_level <= ant_ready;
  end

  // Cross each antenna into the DSP domain
  for (genvar a = 0; a < 4; a++) begin : g_antenna
    /* verilator lint_off PINCONNECTEMPTY */
    async_fifo #(.WIDTH(26), .DEPTH_LOG2(8)) elastic (
      .wr_clk(sclk), .wr_rst(rst_link), .wr_valid(wr_valid[a]), .wr_data(wr_data[a]),
      .wr_ready(wr_ready[a]), .wr_error(), .wr_level(level[a]),
      .rd_clk(clk_dsp), .rd_rst(rst_dsp), .rd_valid(rd_valid[a]), .rd_data(rd_data[a]),
      .rd_ready(rd_ready[a])
    );
    /* verilator lint_on PINCONNECTEMPTY */

    pulse_sync marker_sync (
      .src_clk(sclk), .src_rst(rst_link), .src_pulse(marker[a]),
      .dst_clk(clk_dsp), .dst_rst(rst_dsp), .dst_pulse(marker_seen[a])
    );

    bit_sync ready_sync (.clk(clk_dsp), .rst(rst_dsp), .d(ready_level[a]), .q(link_ready[a]));

    link_reader #(.RELEASE(RELEASE), .MARKER_LAG(MARKER_LAG), .WINDOW(WINDOW)) reader (
      .clk(clk_dsp), .rst(rst_dsp), .smp_stb(smp_stb), .smp_n(smp_n), .slot_start(slot_start),
      .marker_wait(marker_wait), .marker_in(marker_in),
      .rd_valid(rd_valid[a]), .rd_data(rd_data[a]), .rd_ready(rd_ready[a]),
      .marker_seen(marker_seen[a]), .link_ready(link_ready[a]),
      .ant_re(ant_re[a]), .ant_im(ant_im[a]), .ant_lost(ant_lost[a]), .joined(ant_joined[a]),
      .underflow_count(underflow_count[a]), .window_count(window_count[a])
    );
  end

endmodule
