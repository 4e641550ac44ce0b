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
  logic [31:0]           lane_word, status_word;
  logic [4:0][15:0]      antenna_counters;

  // Copy the address beside the status it selects
  // The bridge gives this block three cycles, and the copy takes the first, because the bridge's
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
  end

  // Select by lane and by antenna
  // The select is split over the remaining two cycles, because the status words lie across the
  // whole side.
  always_ff @(posedge clk) begin
    lane_word <= {4'd0, side_attempts, lane_eye[lane], 1'b0, lane_tap[lane],
                  6'd0, lane_locked[lane], lane_trained[lane]};
    status_word      <= {7'd0, fifo_level[antenna], 15'd0, ant_running[antenna]};
    antenna_counters <= counters[antenna];
  end

  // Select the word, every register is read only
  // Fields 6 and 7 are not in the map and read anything.
  always_ff @(posedge clk) begin
    if (address[7:6] == 2'd0)      reg_rdata <= lane_word;
    else if (field[2] && field[0]) reg_rdata <= status_word;
    else                           reg_rdata <= {16'd0, antenna_counters[field]};
  end

endmodule
