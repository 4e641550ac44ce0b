// Window rings and FFT lanes

module window_engine (
  input  logic             clk,
  input  logic             rst,

  // Channel samples, one port per antenna
  input  logic [7:0]       ch_valid,
  input  logic [7:0][1:0]  ch_occ,
  input  logic [7:0][10:0] ch_j,
  input  logic [7:0]       ch_slot,
  input  logic [7:0][15:0] ch_re,
  input  logic [7:0][15:0] ch_im,
  input  logic [7:0]       ch_lost,

  // Spectra, one port per lane
  output logic [2:0]       sp_valid,
  output logic [2:0]       sp_first,
  output logic [2:0]       sp_last,
  output logic [2:0][4:0]  sp_chan,
  output logic [2:0][4:0]  sp_win,
  output logic [2:0]       sp_buf,
  output logic [2:0]       sp_lost,
  output logic [2:0][6:0]  sp_bin,
  output logic [2:0][17:0] sp_re,
  output logic [2:0][17:0] sp_im,

  output logic             sched_overrun
);

  localparam int LANES = 3;
  localparam int ROUNDS = 11;
  // Cycles from a read address to the FFT input register
  localparam int READ_LAT = 4;

  // Register the channel samples
  logic [7:0]       wr_valid;
  logic [7:0][1:0]  wr_occ;
  logic [7:0][10:0] wr_j;
  logic [7:0]       wr_slot;
  logic [7:0]       wr_lost;

  always_ff @(posedge clk) begin
    if (rst) wr_valid <= '0;
    else     wr_valid <= ch_valid;
    wr_occ  <= ch_occ;
    wr_j    <= ch_j;
    wr_slot <= ch_slot;
    wr_lost <= ch_lost;
  end

  // Ring address of a channel sample, continuous across slots because a slot is 1920 samples
  function automatic logic [7:0] ring_address(input logic [7:0] j, input logic slot);
    return {j[7] ^ slot, j[6:0]};
  endfunction

  // Track lost samples per half window. The flags are written as set and clear terms,
  // so that they share the reset instead of taking an enable per channel.
  logic [31:0] lost_prev, lost_cur, win_lost;
  logic [31:0] hit, half_end, sample_lost;

  always_comb begin
    for (int c = 0; c < 32; c++) begin
      hit[c]         = wr_valid[c % 8] && wr_occ[c % 8] == 2'(c / 8);
      half_end[c]    = hit[c] && wr_j[c % 8][5:0] == 6'd63;
      sample_lost[c] = hit[c] && wr_lost[c % 8];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lost_prev <= '0;
      lost_cur  <= '0;
      win_lost  <= '0;
    end else begin
      lost_cur  <= (lost_cur | sample_lost) & ~half_end;
      lost_prev <= (lost_prev & ~half_end) | (half_end & (lost_cur | sample_lost));
      win_lost  <= (win_lost & ~half_end) | (half_end & (lost_prev | lost_cur | sample_lost));
    end
  end

  // Find the antennas that wrote the last sample of a window
  logic [3:0] events;
  logic [4:0] event_win;
  logic       event_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      events     <= '0;
      event_win  <= '0;
      event_slot <= 1'b0;
    end else begin
      logic [3:0] found;
      found = '0;
      for (int a = 7; a >= 0; a--) begin
        logic [10:0] j;
        j = wr_j[a];
        if (wr_valid[a] && j[5:0] == 6'd63 && j[10:6] != 5'd0) begin
          found = found + 1'b1;
          event_win  <= j[10:6] - 1'b1;
          event_slot <= wr_slot[a];
        end
      end
      events <= found;
    end
  end

  // Count the channels of the window
  logic [5:0] ready_count;
  logic [4:0] count_win;
  logic       count_slot;
  logic       ready_pulse;
  logic [4:0] ready_win;
  logic       ready_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_count <= '0;
      count_win   <= '0;
      count_slot  <= 1'b0;
      ready_pulse <= 1'b0;
      ready_win   <= '0;
      ready_slot  <= 1'b0;
    end else begin
      logic [5:0] total;
      ready_pulse <= 1'b0;
      if (events != 0) begin
        // Restart the count when a new window shows up, so a reset in mid-window heals
        if (event_win != count_win || event_slot != count_slot) total = 6'(events);
        else                                                    total = ready_count + 6'(events);
        count_win  <= event_win;
        count_slot <= event_slot;
        if (total >= 6'd32) begin
          ready_count <= '0;
          ready_pulse <= 1'b1;
          ready_win   <= event_win;
          ready_slot  <= event_slot;
        end else begin
          ready_count <= total;
        end
      end
    end
  end

  // Run the read phase READ_LAT cycles ahead of the FFT phase
  logic [6:0] read_phase;

  always_ff @(posedge clk) begin
    if (rst) read_phase <= 7'(READ_LAT);
    else     read_phase <= read_phase + 1'b1;
  end

  // Hold one ready window until its burst starts
  logic       pend_valid;
  logic [4:0] pend_win;
  logic       pend_slot;
  logic       burst_active;
  logic [3:0] round;
  logic [4:0] burst_win;
  logic       burst_slot;
  logic [LANES-1:0]      lane_on;
  logic [LANES-1:0][2:0] lane_ant;
  logic [LANES-1:0][1:0] lane_occ;

  always_ff @(posedge clk) begin
    if (rst) begin
      pend_valid    <= 1'b0;
      pend_win      <= '0;
      pend_slot     <= 1'b0;
      burst_active  <= 1'b0;
      round         <= '0;
      burst_win     <= '0;
      burst_slot    <= 1'b0;
      lane_on       <= '0;
      lane_ant      <= '0;
      lane_occ      <= '0;
      sched_overrun <= 1'b0;
    end else begin
      logic       next;
      logic [3:0] next_round;
      if (ready_pulse) begin
        if (pend_valid) sched_overrun <= 1'b1;
        pend_valid <= 1'b1;
        pend_win   <= ready_win;
        pend_slot  <= ready_slot;
      end

      // Step the burst at the end of each round
      if (read_phase == 7'd127) begin
        next = 1'b0;
        next_round = '0;
        if (burst_active && round != 4'(ROUNDS - 1)) begin
          next = 1'b1;
          next_round = round + 1'b1;
        end else if (pend_valid) begin
          next = 1'b1;
          pend_valid <= ready_pulse;
          burst_win  <= pend_win;
          burst_slot <= pend_slot;
        end
        burst_active <= next;
        round <= next_round;

        // Place window k = 3 round + lane on occasion k mod 4 and antenna k / 4 + 2 (k mod 4),
        // so no two lanes share an occasion or an antenna ring
        for (int l = 0; l < LANES; l++) begin
          logic [5:0] k;
          k = {1'b0, next_round, 1'b0} + {2'b0, next_round} + 6'(l);
          lane_on[l]  <= next && (k < 6'd32);
          lane_occ[l] <= k[1:0];
          lane_ant[l] <= k[4:2] + {k[1:0], 1'b0};
        end
      end
    end
  end

  // Read the rings, one port per antenna
  logic [7:0][9:0]  bank_addr;
  logic [7:0][31:0] bank_data;
  logic [LANES-1:0][2:0] lane_ant_d1, lane_ant_d2, lane_ant_d3;
  logic [LANES-1:0]      lane_on_d1, lane_on_d2, lane_on_d3;
  logic [LANES-1:0][31:0] lane_data;
  logic [LANES-1:0][11:0] lane_tag_d1, lane_tag_d2, lane_tag_d3;

  always_ff @(posedge clk) begin
    logic [7:0] offset;
    offset = {burst_win[1:0], 6'd0} + {burst_slot, 7'd0} + {1'b0, read_phase};
    for (int a = 0; a < 8; a++) bank_addr[a] <= '0;
    for (int l = 0; l < LANES; l++) begin
      if (lane_on[l]) bank_addr[lane_ant[l]] <= {lane_occ[l], offset};
    end
    lane_ant_d1 <= lane_ant;
    lane_ant_d2 <= lane_ant_d1;
    lane_ant_d3 <= lane_ant_d2;
    for (int l = 0; l < LANES; l++) begin
      lane_tag_d1[l] <= {win_lost[{lane_occ[l], lane_ant[l]}], burst_slot, burst_win,
                         lane_occ[l], lane_ant[l]};
    end
    lane_tag_d2 <= lane_tag_d1;
    lane_tag_d3 <= lane_tag_d2;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_on_d1 <= '0;
      lane_on_d2 <= '0;
      lane_on_d3 <= '0;
    end else begin
      lane_on_d1 <= lane_on;
      lane_on_d2 <= lane_on_d1;
      lane_on_d3 <= lane_on_d2;
    end
  end

  // Each antenna ring keeps 256 samples of its four channels. A window waits at most 1419
  // cycles (60 channel samples) for its first FFT input, so 188 samples would be enough.
  // The rings are written straight from the ports, a cycle ahead of the window logic,
  // to save a register on the samples. Nothing reads a sample that close to its write.
  for (genvar a = 0; a < 8; a++) begin : g_ring
    logic [31:0] ring [1024];

    always_ff @(posedge clk) begin
      if (ch_valid[a] && !rst)
        ring[{ch_occ[a], ring_address(ch_j[a][7:0], ch_slot[a])}] <= {ch_re[a], ch_im[a]};
      bank_data[a] <= ring[bank_addr[a]];
    end
  end

  // Register the ring outputs once in the fabric, because a block RAM output is slow
  logic [7:0][31:0] bank_hold;

  always_ff @(posedge clk) begin
    bank_hold <= bank_data;
    for (int l = 0; l < LANES; l++) lane_data[l] <= bank_hold[lane_ant_d3[l]];
  end

  // Transform on three lanes
  logic [LANES-1:0] lane_valid;
  logic [LANES-1:0][11:0] lane_tag;

  always_ff @(posedge clk) begin
    if (rst) lane_valid <= '0;
    else     lane_valid <= lane_on_d3;
    lane_tag <= lane_tag_d3;
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [11:0] out_tag;
    /* verilator lint_off UNUSEDSIGNAL */
    logic        blk_tick;
    /* verilator lint_on UNUSEDSIGNAL */

    fft128_sdf #(.TAG_W(12)) fft (
      .clk(clk), .rst(rst), .blk_tick(blk_tick),
      .in_valid(lane_valid[l]),
      .in_re($signed(lane_data[l][31:16])), .in_im($signed(lane_data[l][15:0])),
      .in_tag(lane_tag[l]),
      .out_valid(sp_valid[l]), .out_first(sp_first[l]), .out_last(sp_last[l]),
      .out_bin(sp_bin[l]), .out_re(sp_re[l]), .out_im(sp_im[l]), .out_tag(out_tag));

    assign sp_lost[l] = out_tag[11];
    assign sp_buf[l]  = out_tag[10];
    assign sp_win[l]  = out_tag[9:5];
    assign sp_chan[l] = out_tag[4:0];
  end

endmodule
