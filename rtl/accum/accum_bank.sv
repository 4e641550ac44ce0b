// Spectrum accumulators with lane crossbar

module accum_bank #(
  parameter int LANES = 3
) (
  input  logic                      clk,
  input  logic                      rst,

  // Selected spectra from window selection
  input  logic [LANES-1:0]          ws_valid,
  input  logic [LANES-1:0]          ws_first,
  input  logic [LANES-1:0]          ws_last,
  input  logic [LANES-1:0][4:0]     ws_chan,
  input  logic [LANES-1:0][4:0]     ws_win,
  input  logic [LANES-1:0]          ws_buf,
  input  logic [LANES-1:0][6:0]     ws_bin,
  input  logic [LANES-1:0][17:0]    ws_re,
  input  logic [LANES-1:0][17:0]    ws_im,
  input  logic [LANES-1:0]          ws_acc_e,
  input  logic [LANES-1:0]          ws_acc_l,

  // Read ports, one per unit
  input  logic [3:0]                rd_req,
  input  logic [3:0]                rd_buf,
  input  logic [3:0]                rd_set,
  input  logic [3:0][2:0]           rd_ant,
  input  logic [3:0][6:0]           rd_bin,
  output logic [3:0]                rd_valid,
  output logic [3:0][23:0]          rd_re,
  output logic [3:0][23:0]          rd_im,
  output logic [3:0]                rd_sec,
  output logic [3:0]                rd_ded,

  // Set complete for every channel of a buffer
  output logic                      acc_done,
  output logic                      acc_done_buf,
  output logic                      acc_done_set,

  // Error injection and counts
  input  logic [3:0]                inj_arm,
  input  logic                      inj_double,
  output logic [3:0][15:0]          sec_count,
  output logic [3:0][15:0]          ded_count
);

  // Route lanes to units
  // The window scheduler never runs two lanes on one occasion at once, so each unit takes an
  // AND-OR of the lanes addressed to it.
  typedef struct packed {
    logic        first;
    logic        last;
    logic [2:0]  ant;
    logic [4:0]  win;
    logic        buf_index;
    logic [6:0]  bin;
    logic [17:0] re;
    logic [17:0] im;
    logic        acc_e;
    logic        acc_l;
  } entry_t;

  entry_t [LANES-1:0]    lane_entry;
  entry_t [3:0]          unit_entry;
  logic [3:0]            unit_valid;
  logic [3:0][LANES-1:0] select;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [4:0] chan;
    assign chan = ws_chan[lane];
    assign lane_entry[lane] = {ws_first[lane], ws_last[lane], chan[2:0], ws_win[lane],
                               ws_buf[lane], ws_bin[lane], ws_re[lane], ws_im[lane],
                               ws_acc_e[lane], ws_acc_l[lane]};
    for (genvar unit = 0; unit < 4; unit++) begin : g_select
      assign select[unit][lane] = ws_valid[lane] && chan[4:3] == 2'(unit);
    end
  end

  for (genvar unit = 0; unit < 4; unit++) begin : g_route
    logic [LANES-1:0] hit;
    entry_t           entry;

    assign hit              = select[unit];
    assign unit_valid[unit] = hit != '0;
    assign unit_entry[unit] = entry;

    always_comb begin
      entry = '0;
      for (int lane = 0; lane < LANES; lane++)
        if (hit[lane])
          entry |= lane_entry[lane];
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst)
      for (int unit = 0; unit < 4; unit++)
        assert ((select[unit] & (select[unit] - 1'b1)) == '0)
          else $error("accum_bank: lanes %b drive unit %0d together", select[unit], unit);
  end
`endif

  // Accumulator units
  logic [3:0]      win_done;
  logic [3:0][2:0] win_done_ant;
  logic [3:0][4:0] win_done_win;
  logic [3:0]      win_done_buf;

  for (genvar unit = 0; unit < 4; unit++) begin : g_unit
    accum_unit accum (
      .clk, .rst,
      .in_valid(unit_valid[unit]), .in_first(unit_entry[unit].first),
      .in_last(unit_entry[unit].last), .in_ant(unit_entry[unit].ant),
      .in_win(unit_entry[unit].win), .in_buf(unit_entry[unit].buf_index),
      .in_bin(unit_entry[unit].bin), .in_re(unit_entry[unit].re), .in_im(unit_entry[unit].im),
      .in_acc_e(unit_entry[unit].acc_e), .in_acc_l(unit_entry[unit].acc_l),
      .rd_req(rd_req[unit]), .rd_buf(rd_buf[unit]), .rd_set(rd_set[unit]),
      .rd_ant(rd_ant[unit]), .rd_bin(rd_bin[unit]),
      .rd_valid(rd_valid[unit]), .rd_re(rd_re[unit]), .rd_im(rd_im[unit]),
      .rd_sec(rd_sec[unit]), .rd_ded(rd_ded[unit]),
      .win_done(win_done[unit]), .win_done_ant(win_done_ant[unit]),
      .win_done_win(win_done_win[unit]), .win_done_buf(win_done_buf[unit]),
      .inj_arm(inj_arm[unit]), .inj_double,
      .sec_count(sec_count[unit]), .ded_count(ded_count[unit]));
  end

  // Collect finished channels
  // Window 25 closes set E and window 28 closes set L. Window 0 of a channel clears its marks,
  // so a slot cut short by a reset cannot complete the next one early. The all-ones test, the
  // choice and the clear each get a register stage because the marks of one set sit in all
  // four units.
  logic [31:0] finished [4];
  logic [3:0]  mark_clear, mark_e, mark_l, mark_buf;
  logic [3:0][2:0] mark_ant;
  logic [3:0]  full;
  logic [3:0]  clear;
  logic [3:0]  pending;
  logic [3:0]  choice;

  assign pending = full & ~clear;

  always_comb begin
    choice = '0;
    for (int index = 3; index >= 0; index--)
      if (pending[index])
        choice = 4'b1 << index;
  end

  // Decode each unit's window end into a register beside the unit first
  // The marks of one set sit in all four units, spread over the die, so the decode does not
  // share a cycle with the long route to the marks. It delays acc_done by one cycle.
  always_ff @(posedge clk) begin
    for (int unit = 0; unit < 4; unit++) begin
      mark_clear[unit] <= !rst && win_done[unit] && win_done_win[unit] == 5'd0;
      mark_e[unit]     <= !rst && win_done[unit] && win_done_win[unit] == 5'd25;
      mark_l[unit]     <= !rst && win_done[unit] && win_done_win[unit] == 5'd28;
      mark_buf[unit]   <= win_done_buf[unit];
      mark_ant[unit]   <= win_done_ant[unit];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int index = 0; index < 4; index++)
        finished[index] <= '0;
      full         <= '0;
      clear        <= '0;
      acc_done     <= 1'b0;
      acc_done_buf <= 1'b0;
      acc_done_set <= 1'b0;
    end else begin
      for (int index = 0; index < 4; index++) begin
        full[index] <= finished[index] == '1 && !clear[index];
        if (clear[index])
          finished[index] <= '0;
      end
      clear        <= choice;
      acc_done     <= choice != '0;
      acc_done_set <= choice[3] || choice[2];
      acc_done_buf <= choice[3] || choice[1];

      for (int unit = 0; unit < 4; unit++) begin
        if (mark_clear[unit]) begin
          finished[{1'b0, mark_buf[unit]}][{2'(unit), mark_ant[unit]}] <= 1'b0;
          finished[{1'b1, mark_buf[unit]}][{2'(unit), mark_ant[unit]}] <= 1'b0;
        end
        if (mark_e[unit]) finished[{1'b0, mark_buf[unit]}][{2'(unit), mark_ant[unit]}] <= 1'b1;
        if (mark_l[unit]) finished[{1'b1, mark_buf[unit]}][{2'(unit), mark_ant[unit]}] <= 1'b1;
      end
    end
  end

endmodule
