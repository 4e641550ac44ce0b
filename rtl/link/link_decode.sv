// 8b/10b decoder for two lanes

module link_decode #(
  parameter bit BLOCK_RAM = 1'b0
) (
  input  logic            clk,
  input  logic            rst,
  input  logic [1:0]      in_valid,   // character taken at this edge
  input  logic [1:0][9:0] in_code,
  input  logic [1:0]      in_first,
  output logic [1:0]      out_valid,
  output logic [1:0]      out_k,
  output logic [1:0][7:0] out_byte,
  output logic [1:0]      out_comma,
  output logic [1:0]      out_fill,
  output logic [1:0]      out_code_err,
  output logic [1:0]      out_disp_err
);

  // Classes of the 6b sub-block as {plus_wrong, minus_wrong, class_odd}
  // plus_wrong and minus_wrong mark the forms that are wrong after RD+ and
  // RD-, and class_odd sets apart the D.7 forms and the invalid codes.
  localparam logic [2:0] BAL6 = 3'b000, POS6 = 3'b100, NEG6 = 3'b010;
  localparam logic [2:0] MINUS6 = 3'b101, PLUS6 = 3'b011, BAD6 = 3'b001;

  // Roots whose 4b sub-block is restricted, as {group_a, group_b, group_7}
  // Group a holds D.17, D.18, D.20 and group b D.11, D.13, D.14, whose x.7
  // takes the alternate form, and group 7 the roots of K23.7 to K30.7. K28
  // sits in all three.
  localparam logic [2:0] ROOT_PLAIN = 3'b000, ROOT_K28 = 3'b111, ROOT_K7 = 3'b001;
  localparam logic [2:0] ROOT_PAIR_A = 3'b100, ROOT_PAIR_B = 3'b010;

  // Fields of a decoded character
  localparam int K_BIT = 8, COMMA_BIT = 9, FILL_BIT = 10, CODE_BIT = 11;
  localparam int DISP_BIT = 12, FIRST_DISP_BIT = 13, RD_BIT = 14;

  // Look up the 6b sub-block: {value, disparity class, root group}
  function automatic logic [10:0] lookup6(input logic [5:0] six);
    logic [10:0] entry6;

    unique case (six)
      6'b100111: entry6 = {5'd0, POS6, ROOT_PLAIN};
      6'b011000: entry6 = {5'd0, NEG6, ROOT_PLAIN};
      6'b011101: entry6 = {5'd1, POS6, ROOT_PLAIN};
      6'b100010: entry6 = {5'd1, NEG6, ROOT_PLAIN};
      6'b101101: entry6 = {5'd2, POS6, ROOT_PLAIN};
      6'b010010: entry6 = {5'd2, NEG6, ROOT_PLAIN};
      6'b110001: entry6 = {5'd3, BAL6, ROOT_PLAIN};
      6'b110101: entry6 = {5'd4, POS6, ROOT_PLAIN};
      6'b001010: entry6 = {5'd4, NEG6, ROOT_PLAIN};
      6'b101001: entry6 = {5'd5, BAL6, ROOT_PLAIN};
      6'b011001: entry6 = {5'd6, BAL6, ROOT_PLAIN};
      6'b111000: entry6 = {5'd7, MINUS6, ROOT_PLAIN};
      6'b000111: entry6 = {5'd7, PLUS6, ROOT_PLAIN};
      6'b111001: entry6 = {5'd8, POS6, ROOT_PLAIN};
      6'b000110: entry6 = {5'd8, NEG6, ROOT_PLAIN};
      6'b100101: entry6 = {5'd9, BAL6, ROOT_PLAIN};
      6'b010101: entry6 = {5'd10, BAL6, ROOT_PLAIN};
      6'b110100: entry6 = {5'd11, BAL6, ROOT_PAIR_B};
      6'b001101: entry6 = {5'd12, BAL6, ROOT_PLAIN};
      6'b101100: entry6 = {5'd13, BAL6, ROOT_PAIR_B};
      6'b011100: entry6 = {5'd14, BAL6, ROOT_PAIR_B};
      6'b010111: entry6 = {5'd15, POS6, ROOT_PLAIN};
      6'b101000: entry6 = {5'd15, NEG6, ROOT_PLAIN};
      6'b011011: entry6 = {5'd16, POS6, ROOT_PLAIN};
      6'b100100: entry6 = {5'd16, NEG6, ROOT_PLAIN};
      6'b100011: entry6 = {5'd17, BAL6, ROOT_PAIR_A};
      6'b010011: entry6 = {5'd18, BAL6, ROOT_PAIR_A};
      6'b110010: entry6 = {5'd19, BAL6, ROOT_PLAIN};
      6'b001011: entry6 = {5'd20, BAL6, ROOT_PAIR_A};
      6'b101010: entry6 = {5'd21, BAL6, ROOT_PLAIN};
      6'b011010: entry6 = {5'd22, BAL6, ROOT_PLAIN};
      6'b111010: entry6 = {5'd23, POS6, ROOT_K7};
      6'b000101: entry6 = {5'd23, NEG6, ROOT_K7};
      6'b110011: entry6 = {5'd24, POS6, ROOT_PLAIN};
      6'b001100: entry6 = {5'd24, NEG6, ROOT_PLAIN};
      6'b100110: entry6 = {5'd25, BAL6, ROOT_PLAIN};
      6'b010110: entry6 = {5'd26, BAL6, ROOT_PLAIN};
      6'b110110: entry6 = {5'd27, POS6, ROOT_K7};
      6'b001001: entry6 = {5'd27, NEG6, ROOT_K7};
      6'b001110: entry6 = {5'd28, BAL6, ROOT_PLAIN};
      6'b101110: entry6 = {5'd29, POS6, ROOT_K7};
      6'b010001: entry6 = {5'd29, NEG6, ROOT_K7};
      6'b011110: entry6 = {5'd30, POS6, ROOT_K7};
      6'b100001: entry6 = {5'd30, NEG6, ROOT_K7};
      6'b101011: entry6 = {5'd31, POS6, ROOT_PLAIN};
      6'b010100: entry6 = {5'd31, NEG6, ROOT_PLAIN};
      6'b001111: entry6 = {5'd28, POS6, ROOT_K28};
      6'b110000: entry6 = {5'd28, NEG6, ROOT_K28};
      default:   entry6 = {5'd0, BAD6, ROOT_PLAIN};
    endcase

    return entry6;
  endfunction

  // Join the 6b entry, the top bit of the 6b code and the 4b code into a decoded character
  function automatic logic [14:0] join_blocks(input logic six_top, input logic [10:0] entry6,
                                              input logic [3:0] four, input logic rd);
    logic [4:0]  value5;
    logic [2:0]  value3;
    logic        plus_wrong, minus_wrong, class_odd, group_a, group_b, group_7;
    logic        pos6, neg6, bad6, k28, k28n;
    logic        pos4, neg4, minus4, plus4, bad4, alt7, pri7, k7;
    logic        code_err, rd6, disp_err6, disp_err4;
    logic [14:0] word;

    value5      = entry6[10:6];
    plus_wrong  = entry6[5];
    minus_wrong = entry6[4];
    class_odd   = entry6[3];
    group_a     = entry6[2];
    group_b     = entry6[1];
    group_7     = entry6[0];
    pos6 = plus_wrong && !class_odd;
    neg6 = minus_wrong && !class_odd;
    bad6 = !plus_wrong && !minus_wrong && class_odd;
    k28  = group_a && group_b;
    k28n = k28 && six_top;

    // Classify the 4b sub-block
    pos4   = four == 4'b1011 || four == 4'b1101 || four == 4'b1110 || four == 4'b0111;
    neg4   = four == 4'b0100 || four == 4'b0010 || four == 4'b0001 || four == 4'b1000;
    minus4 = four == 4'b1100;
    plus4  = four == 4'b0011;
    bad4   = four == 4'b0000 || four == 4'b1111;
    alt7   = four == 4'b0111 || four == 4'b1000;
    pri7   = four == 4'b1110 || four == 4'b0001;
    k7     = alt7 && group_7 && !k28;

    // Decode the 4b value
    // After the RD+ form of K28 the balanced 4b codes other than x.3 are sent
    // complemented, which swaps the values 1 and 6, and 2 and 5.
    unique case (four)
      4'b1011, 4'b0100: value3 = 3'd0;
      4'b1001:          value3 = k28n ? 3'd6 : 3'd1;
      4'b0101:          value3 = k28n ? 3'd5 : 3'd2;
      4'b1100, 4'b0011: value3 = 3'd3;
      4'b1101, 4'b0010: value3 = 3'd4;
      4'b1010:          value3 = k28n ? 3'd2 : 3'd5;
      4'b0110:          value3 = k28n ? 3'd1 : 3'd6;
      4'b0000, 4'b1111: value3 = 3'd0;
      default:          value3 = 3'd7;
    endcase

    // Sub-blocks that no running disparity allows together are code errors
    code_err = bad6 || bad4 ||
               ((class_odd ? minus_wrong : plus_wrong) && (pos4 || minus4)) ||
               ((class_odd ? plus_wrong : minus_wrong) && (neg4 || plus4)) ||
               (alt7 && !(group_7 || (pos4 ? group_a : group_b))) ||
               (pri7 && (pos4 ? group_a : group_b));

    word[7:0]       = {value3, value5};
    word[K_BIT]     = (k28 || k7) && !code_err;
    word[COMMA_BIT] = k28 && !code_err && (value3 == 3'd1 || value3 == 3'd5);
    word[FILL_BIT]  = k28 && !code_err && value3 == 3'd0;
    word[CODE_BIT]  = code_err;

    // Check disparity per sub-block
    // The disparity after each sub-block follows the received code, so one bad
    // character is flagged once instead of every character after it. The first
    // character after alignment is a comma whose 6b sub-block sets the disparity.
    disp_err6 = rd ? plus_wrong : minus_wrong;
    rd6       = pos6 || (rd && !neg6);
    disp_err4 = rd6 ? pos4 || minus4 : neg4 || plus4;
    word[DISP_BIT]       = !code_err && (disp_err6 || disp_err4);
    word[FIRST_DISP_BIT] = !code_err && disp_err4;
    word[RD_BIT]         = pos4 || (rd6 && !neg4);
    return word;
  endfunction

  // Decode a whole character in one step, as the table and the check of the logic stages do
  function automatic logic [14:0] decode(input logic [9:0] code, input logic rd);
    return join_blocks(code[9], lookup6(code[9:4]), code[3:0], rd);
  endfunction

  // Keep both running disparities in the table, so a word is {RD after RD+,
  // RD after RD-, disparity error after RD+ and after RD-, the other fields}.
  typedef logic [15:0] table_t [1024];

  function automatic table_t build_table();
    table_t      entries;
    logic [14:0] minus, plus;
    for (int code = 0; code < 1024; code++) begin
      minus = decode(10'(code), 1'b0);
      plus  = decode(10'(code), 1'b1);
      entries[code] = {plus[RD_BIT], minus[RD_BIT], plus[DISP_BIT], minus[DISP_BIT],
                       minus[CODE_BIT:0]};
    end
    return entries;
  endfunction

  // Each lane takes three registers: the code (or the RAM read), the looked-up word or the two
  // sub-blocks' classes, and the decoded character.
  logic [1:0]       valid_q, first_q, valid_q2, first_q2, rd;
  logic [1:0]       disp_err, rd_next;
  logic [1:0][11:0] fields;

  if (BLOCK_RAM) begin : g_table
    // Look both lanes up in one block RAM, one port each
    // The RAM registers the code in place of the aligner, and its word is registered again
    // before the disparity pick, so the lanes keep the latency of the decoder in logic and the
    // RAM's clock-to-out ends in a flip-flop.
    localparam table_t TABLE = build_table();

    logic [15:0]      table_data [1024];
    logic [1:0][15:0] word, word_q;
    logic [1:0]       sign_q, sign_q2;

    // Copy the table from a constant
    // Synthesis evaluates the case statements of decode() wrongly when it is
    // called from an initial block, and a constant read twice becomes two RAMs.
    initial for (int code = 0; code < 1024; code++) table_data[code] = TABLE[code];

    always_ff @(posedge clk) begin
      word[0] <= table_data[in_code[0]];
      word[1] <= table_data[in_code[1]];
      sign_q  <= {in_code[1][9], in_code[0][9]};
      word_q  <= word;
      sign_q2 <= sign_q;
    end

    // Check the first character against the disparity its 6b sub-block implies
    // The first character is always a comma, whose 6b sub-block leaves the same
    // disparity whatever came before, and selecting the column from registers
    // leaves one LUT after the word register.
    for (genvar l = 0; l < 2; l++) begin : g_pick
      assign fields[l]   = word_q[l][CODE_BIT:0];
      assign disp_err[l] = (first_q2[l] ? sign_q2[l] : rd[l]) ? word_q[l][13] : word_q[l][12];
      assign rd_next[l]  = rd[l] ? word_q[l][15] : word_q[l][14];
    end
  end else begin : g_logic
    // Register the codes, then each sub-block's class, and decode the pair in logic
    // The reset keeps synthesis from merging the code register into the address of the ROM that
    // it makes of the decode: a merged read port is mapped with its register after the table,
    // which puts the whole decode behind the aligner's position multiplexer in one cycle.
    // The second register holds what the 6b sub-block gives on its own (value, disparity class,
    // root group, top bit) beside the 4b code. The third stage then only joins the two and
    // follows the running disparity, a few LUTs deep instead of the whole table's depth.
    logic [1:0][9:0]  code_q;
    logic [1:0]       six_top_q;
    logic [1:0][10:0] entry6_q;
    logic [1:0][3:0]  four_q;

    always_ff @(posedge clk or posedge rst) begin
      if (rst) code_q <= '0;
      else     code_q <= in_code;
    end

    always_ff @(posedge clk) begin
      for (int l = 0; l < 2; l++) begin
        six_top_q[l] <= code_q[l][9];
        entry6_q[l]  <= lookup6(code_q[l][9:4]);
        four_q[l]    <= code_q[l][3:0];
      end
    end

    for (genvar l = 0; l < 2; l++) begin : g_pick
      logic [14:0] result;

      assign result      = join_blocks(six_top_q[l], entry6_q[l], four_q[l], rd[l]);
      assign fields[l]   = result[CODE_BIT:0];
      assign disp_err[l] = result[first_q2[l] ? FIRST_DISP_BIT : DISP_BIT];
      assign rd_next[l]  = result[RD_BIT];
    end

  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      valid_q  <= '0;
      first_q  <= '0;
      valid_q2 <= '0;
      first_q2 <= '0;
    end else begin
      valid_q  <= in_valid;
      first_q  <= in_first;
      valid_q2 <= valid_q;
      first_q2 <= first_q;
    end
  end

  // Register each lane's character and follow its running disparity
  for (genvar l = 0; l < 2; l++) begin : g_lane
    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        rd[l]           <= 1'b0;
        out_valid[l]    <= 1'b0;
        out_k[l]        <= 1'b0;
        out_byte[l]     <= '0;
        out_comma[l]    <= 1'b0;
        out_fill[l]     <= 1'b0;
        out_code_err[l] <= 1'b0;
        out_disp_err[l] <= 1'b0;
      end else begin
        out_valid[l]    <= valid_q2[l];
        out_code_err[l] <= valid_q2[l] && fields[l][CODE_BIT];
        out_disp_err[l] <= valid_q2[l] && disp_err[l];
        if (valid_q2[l]) begin
          rd[l]        <= rd_next[l];
          out_k[l]     <= fields[l][K_BIT];
          out_byte[l]  <= fields[l][7:0];
          out_comma[l] <= fields[l][COMMA_BIT];
          out_fill[l]  <= fields[l][FILL_BIT];
        end
      end
    end
  end

endmodule
