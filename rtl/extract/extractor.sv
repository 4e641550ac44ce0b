// Occasion extractor

module extractor (
  input  logic               clk,
  input  logic               rst,

  // Sample timing and table
  input  logic               smp_stb,
  input  logic [13:0]        smp_n,
  input  logic               slot_buf,
  input  logic [3:0][9:0]    occ_kf,

  // Antenna samples
  input  logic signed [11:0] ant_re,
  input  logic signed [11:0] ant_im,
  input  logic               ant_lost,

  // Channel samples
  output logic               ch_valid,
  output logic [1:0]         ch_occ,
  output logic [10:0]        ch_j,
  output logic               ch_slot,
  output logic signed [15:0] ch_re,
  output logic signed [15:0] ch_im,
  output logic               ch_lost
);

  // Mix every occasion
  logic             mix_valid;
  logic [3:0][13:0] mix_sum;

  extract_mixer mixer (
    .clk(clk), .rst(rst), .smp_stb(smp_stb), .smp_n(smp_n),
    .ant_re(ant_re), .ant_im(ant_im), .occ_kf(occ_kf),
    .mix_valid(mix_valid), .mix_sum(mix_sum));

  // Integrate every occasion
  logic             sums_ready;
  logic [3:0][20:0] sums_re, sums_im;

  extract_integrator integrator (
    .clk(clk), .rst(rst), .in_valid(mix_valid), .in_sum(mix_sum),
    .out_ready(sums_ready), .out_re(sums_re), .out_im(sums_im));

  // Comb all four occasions on one set of subtractors. The sums of input n are ready two
  // cycles after the strobe of input n + 4, fourteen cycles on, so that strobe's own index,
  // held for two cycles, gives the decimation phase. This holds because the strobe comes
  // exactly every third cycle.
  logic             strobe_phase, strobe_even, decimate_phase, decimate_even;
  logic             cic_valid, cic_even, cic_part_valid;
  logic [3:0]       cic_part_index;
  logic [14:0]      cic_part_value;

  always_ff @(posedge clk) begin
    strobe_phase   <= smp_stb && smp_n[1:0] == 2'd2;
    strobe_even    <= smp_n[2];
    decimate_phase <= strobe_phase;
    decimate_even  <= strobe_even;
  end

  extract_comb comb (
    .clk(clk), .rst(rst),
    .in_decimate(sums_ready && decimate_phase), .in_even(decimate_even),
    .in_re(sums_re), .in_im(sums_im),
    .out_valid(cic_valid), .out_even(cic_even),
    .part_valid(cic_part_valid), .part_index(cic_part_index), .part_value(cic_part_value));

  // Decimate each occasion by two more
  logic             hb_valid;
  logic [3:0][15:0] hb_re, hb_im;

  extract_halfband halfband (
    .clk(clk), .rst(rst), .in_valid(cic_valid), .in_even(cic_even),
    .in_part_valid(cic_part_valid),
    .in_part_index(cic_part_index), .in_part_value(cic_part_value),
    .out_valid(hb_valid), .out_re(hb_re), .out_im(hb_im));

  // Label each output when its newest input arrives. The phase is right from the first slot
  // start after a reset, so outputs that reach back before it are marked lost, unless the
  // reset ended at a slot start and the history is the zero of the model.
  logic seen_strobe, slot_ok, prev_slot_ok, clean_start;
  logic [12:0] tag_queue [4];
  logic [1:0]  tag_read, tag_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      seen_strobe  <= 1'b0;
      slot_ok      <= 1'b0;
      prev_slot_ok <= 1'b0;
      clean_start  <= 1'b0;
    end else if (smp_stb) begin
      seen_strobe <= 1'b1;
      if (smp_n == 14'd0) begin
        slot_ok      <= 1'b1;
        prev_slot_ok <= slot_ok;
        clean_start  <= slot_ok || !seen_strobe;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_read  <= '0;
      tag_write <= '0;
    end else begin
      // Derive j = (n - 98) / 8 from n / 8 with bit tests for the constant compares. Inputs
      // 0 to 97 of a slot complete samples 1908 to 1919 of the previous slot, which differ
      // from n / 8 - 12 only in bits 10:7. From j = 13 on, whose newest input is 202, no
      // sample needs history from before the slot start.
      if (smp_stb && smp_n[2:0] == 3'd2) begin
        logic [10:0] group, j;
        logic        late, clean, ok;
        group = smp_n[13:3];
        late  = group[10:4] == '0 && !(group[3] && group[2]);
        clean = group[10:5] != '0 || (group[4] && group[3] && group[2:0] != '0);
        j = {9'(group[10:2] - 9'd3), group[1:0]};
        if (late) j[10:7] = 4'b1110;
        ok = late ? prev_slot_ok : slot_ok && (clean_start || clean);
        tag_queue[tag_write] <= {j, slot_buf ^ late, ant_lost || !ok};
        tag_write <= tag_write + 1'b1;
      end
      if (hb_valid) tag_read <= tag_read + 1'b1;
    end
  end

  // Send the four occasions one per cycle, straight from the filter outputs, which hold for
  // twelve cycles at least
  logic [2:0]  send_count;
  logic [12:0] send_tag;

  always_ff @(posedge clk) begin
    if (rst) send_count <= '0;
    else if (hb_valid) send_count <= 3'd4;
    else if (send_count != 3'd0) send_count <= send_count - 1'b1;
  end

  always_ff @(posedge clk) begin
    if (hb_valid) send_tag <= tag_queue[tag_read];
  end

  always_ff @(posedge clk) begin
    logic [1:0] occ;
    occ = 2'(3'd4 - send_count);
    if (rst) begin
      ch_valid <= 1'b0;
      ch_occ   <= '0;
    end else begin
      ch_valid <= send_count != 3'd0;
      ch_occ   <= occ;
    end
    ch_j    <= send_tag[12:2];
    ch_slot <= send_tag[1];
    ch_lost <= send_tag[0];
    ch_re   <= $signed(hb_re[occ]);
    ch_im   <= $signed(hb_im[occ]);
  end

endmodule
