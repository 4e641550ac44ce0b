// Link side receive core

module link_core #(
  parameter int CHECK_CHARS = 128,
  parameter int CRC_LIMIT   = 2
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             rst_count,
  input  logic             far_down,

  // Lanes 2a and 2a + 1 belong to antenna a
  input  logic [7:0][3:0]  lane_bits,
  output logic [7:0]       delay_loadn,
  output logic [7:0]       delay_move,
  output logic [7:0]       delay_dir,

  // Elastic FIFO write sides
  output logic [3:0]       wr_valid,
  output logic [3:0][25:0] wr_data,
  input  logic [3:0]       wr_ready,
  output logic [3:0]       marker,

  output logic [3:0]       ant_ready,
  output logic [3:0]       ant_running,
  output logic [7:0]       lane_locked,
  output logic [7:0]       lane_trained,
  output logic [7:0][6:0]  lane_tap,
  output logic [7:0][7:0]  lane_eye,
  output logic [3:0]       side_attempts,
  output logic [3:0][15:0] code_count,
  output logic [3:0][15:0] disp_count,
  output logic [3:0][15:0] crc_count,
  output logic [3:0][15:0] seq_count,
  output logic [3:0][15:0] overflow_count
);

  logic [7:0]        char_valid, char_first;
  logic [7:0][9:0]   char_code;
  logic [7:0]        dec_valid, dec_k, dec_comma, dec_fill;
  logic [7:0][7:0]   dec_byte;
  logic [7:0]        smp_valid, smp_slot;
  logic [7:0][23:0]  smp_data;
  logic [7:0][6:0]   smp_seq, smp_index;
  logic [7:0]        code_err, disp_err, comma_err, frame_err, seq_err, crc_err, frame_ok;
  logic [7:0]        unlock;

  link_train #(.LANES(8), .CHECK_CHARS(CHECK_CHARS)) train (
    .clk(clk), .rst(rst), .locked(lane_locked), .char_err(code_err | disp_err | comma_err),
    .delay_loadn(delay_loadn), .delay_move(delay_move), .delay_dir(delay_dir), .unlock(unlock),
    .trained(lane_trained), .tap(lane_tap), .eye(lane_eye), .attempts(side_attempts)
  );

  // Carry each lane's bits from its gearing cell to the aligner through two registers
  // The first fabric register after an IDDRX2F is placed by the pin. When that register fed the
  // aligner's window and comma search, the search started with a route across the die. The first
  // register here stays by the pin and feeds only the second, which the placer is free to put
  // beside the search. Every lane takes the same two cycles.
  logic [7:0][3:0] lane_bits_pin, lane_bits_q;

  always_ff @(posedge clk) begin
    lane_bits_pin <= lane_bits;
    lane_bits_q   <= lane_bits_pin;
  end

  // Align the characters of each lane
  for (genvar l = 0; l < 8; l++) begin : g_align
    link_align align (
      .clk(clk), .rst(rst), .in_bits(lane_bits_q[l]), .unlock(unlock[l]),
      .out_valid(char_valid[l]), .out_code(char_code[l]), .out_first(char_first[l]),
      .locked(lane_locked[l]), .comma_err(comma_err[l])
    );
  end

  // Decode lanes 0 to 3 from block RAM and the others in logic
  // Each RAM port serves one lane, and two RAMs are all the side may add.
  for (genvar p = 0; p < 4; p++) begin : g_decode
    link_decode #(.BLOCK_RAM(p < 2)) decode (
      .clk(clk), .rst(rst), .in_valid(char_valid[2*p +: 2]), .in_code(char_code[2*p +: 2]),
      .in_first(char_first[2*p +: 2]), .out_valid(dec_valid[2*p +: 2]),
      .out_k(dec_k[2*p +: 2]), .out_byte(dec_byte[2*p +: 2]), .out_comma(dec_comma[2*p +: 2]),
      .out_fill(dec_fill[2*p +: 2]), .out_code_err(code_err[2*p +: 2]),
      .out_disp_err(disp_err[2*p +: 2])
    );
  end

  // Check the frames of each lane
  for (genvar l = 0; l < 8; l++) begin : g_frame
    link_frame frame (
      .clk(clk), .rst(rst), .locked(lane_locked[l] && lane_trained[l]),
      .in_valid(dec_valid[l]), .in_k(dec_k[l]), .in_byte(dec_byte[l]),
      .in_comma(dec_comma[l]), .in_fill(dec_fill[l]), .smp_valid(smp_valid[l]),
      .smp_data(smp_data[l]), .smp_seq(smp_seq[l]), .smp_index(smp_index[l]),
      .smp_slot(smp_slot[l]), .frame_ok(frame_ok[l]), .frame_err(frame_err[l]),
      .seq_err(seq_err[l]), .crc_err(crc_err[l])
    );
  end

  for (genvar a = 0; a < 4; a++) begin : g_antenna
    link_antenna #(.CRC_LIMIT(CRC_LIMIT)) antenna (
      .clk(clk), .rst(rst), .rst_count(rst_count), .far_down(far_down),
      .smp_valid(smp_valid[2*a +: 2]), .smp_data(smp_data[2*a +: 2]),
      .smp_seq(smp_seq[2*a +: 2]), .smp_index(smp_index[2*a +: 2]),
      .smp_slot(smp_slot[2*a +: 2]), .locked(lane_locked[2*a +: 2]),
      .trained(lane_trained[2*a +: 2]), .code_err(code_err[2*a +: 2]),
      .disp_err(disp_err[2*a +: 2]), .comma_err(comma_err[2*a +: 2]),
      .frame_err(frame_err[2*a +: 2]), .seq_err(seq_err[2*a +: 2]),
      .crc_err(crc_err[2*a +: 2]), .frame_ok(frame_ok[2*a +: 2]),
      .wr_valid(wr_valid[a]), .wr_data(wr_data[a]), .wr_ready(wr_ready[a]),
      .marker(marker[a]), .ready(ant_ready[a]), .running(ant_running[a]),
      .code_count(code_count[a]), .disp_count(disp_count[a]), .crc_count(crc_count[a]),
      .seq_count(seq_count[a]), .overflow_count(overflow_count[a])
    );
  end

endmodule
