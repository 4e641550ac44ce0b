// Link register block

module link_regs (
  input  logic             clk,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]      reg_address,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]      reg_rdata,

  input  logic [7:0]       lane_trained,
  input  logic [7:0]       lane_locked,
  input  logic [7:0][6:0]  lane_tap,
  input  logic [7:0][7:0]  lane_eye,
  input  logic [3:0]       side_attempts,
  input  logic [3:0]       ant_running,
  input  logic [3:0][8:0]  fifo_level,
  input  logic [3:0][15:0] code_count,
  input  logic [3:0][15:0] disp_count,
  input  logic [3:0][15:0] crc_count,
  input  logic [3:0][15:0] seq_count,
  input  logic [3:0][15:0] overflow_count
);

  logic [2:0]            lane, field;
  logic [1:0]            antenna;
  logic [3:0][4:0][15:0] counters;
  logic [7:0][17:0]      lane_status;
  logic [3:0][17:0]      lane_pair;
  logic [1:0][4:0][15:0] counter_pair;
  logic [1:0][9:0]       level_pair;
  logic [17:0]           lane_word;
  logic [4:0][15:0]      antenna_counters;
  logic [9:0]            antenna_level;

  // Copy the address beside the status it selects
  // The bridge gives this block four cycles, and the copy takes the first, because the bridge's
  // own address register can be placed far from the side.
  logic [7:2] address;

  always_ff @(posedge clk) address <= reg_address[7:2];

  assign lane    = address[4:2];
  assign field   = address[4:2];
  assign antenna = {~address[6], address[5]};

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      counters[a] = {overflow_count[a], seq_count[a], crc_count[a], disp_count[a], code_count[a]};
    end
    for (int l = 0; l < 8; l++) begin
      lane_status[l] = {lane_eye[l], 1'b0, lane_tap[l], lane_locked[l], lane_trained[l]};
    end
  end

  // Select by lane and by antenna in two steps
  // The status words lie across the whole side, so the first step picks one of each pair of
  // lanes or antennas next to them, and the second step picks the pair.
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) lane_pair[p] <= lane_status[{p[1:0], lane[0]}];
    for (int p = 0; p < 2; p++) begin
      counter_pair[p] <= counters[{p[0], antenna[0]}];
      level_pair[p]   <= {fifo_level[{p[0], antenna[0]}], ant_running[{p[0], antenna[0]}]};
    end
  end

  always_ff @(posedge clk) begin
    lane_word        <= lane_pair[lane[2:1]];
    antenna_counters <= counter_pair[antenna[1]];
    antenna_level    <= level_pair[antenna[1]];
  end

  // Select the word, every register is read only
  // Fields 6 and 7 are not in the map and read anything.
  always_ff @(posedge clk) begin
    if (address[7:6] == 2'd0)
      reg_rdata <= {4'd0, side_attempts, lane_word[17:2], 6'd0, lane_word[1:0]};
    else if (field[2] && field[0])
      reg_rdata <= {7'd0, antenna_level[9:1], 15'd0, antenna_level[0]};
    else
      reg_rdata <= {16'd0, antenna_counters[field]};
  end

endmodule
