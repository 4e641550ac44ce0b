// Decoder table check

module tb_link_decode;

  logic       clk = 1'b0;
  logic       rst = 1'b1;
  logic       in_valid = 1'b0;
  logic [9:0] in_code = '0;
  logic       in_first = 1'b0;
  logic [3:0]      out_valid, out_k, out_code_err, out_disp_err;
  logic [3:0][7:0] out_byte;

  logic [23:0] vectors [2048];
  string       path;
  int          passed = 0;
  int          failed = 0;
  int          flip;

  // Decode every character on both lanes of the logic and block RAM decoders
  link_decode #(.BLOCK_RAM(1'b0)) logic_dut (
    .clk(clk), .rst(rst), .in_valid({2{in_valid}}), .in_code({2{in_code}}),
    .in_first({2{in_first}}), .out_valid(out_valid[1:0]), .out_k(out_k[1:0]),
    .out_byte(out_byte[1:0]), .out_comma(), .out_fill(), .out_code_err(out_code_err[1:0]),
    .out_disp_err(out_disp_err[1:0])
  );

  link_decode #(.BLOCK_RAM(1'b1)) table_dut (
    .clk(clk), .rst(rst), .in_valid({2{in_valid}}), .in_code({2{in_code}}),
    .in_first({2{in_first}}), .out_valid(out_valid[3:2]), .out_k(out_k[3:2]),
    .out_byte(out_byte[3:2]), .out_comma(), .out_fill(), .out_code_err(out_code_err[3:2]),
    .out_disp_err(out_disp_err[3:2])
  );

  always #5 clk = ~clk;

  // Send one character and take its decoded form three cycles after the edge that takes it
  task automatic send(input logic [9:0] code, input logic first);
    in_valid = 1'b1;
    in_code  = code;
    in_first = first;
    @(posedge clk);
    #1;
    in_valid = 1'b0;
    in_first = 1'b0;
    // Change the code once it is taken, so a stage that reads the input a cycle early or late
    // decodes the wrong character
    in_code  = ~code;
    // The decoder registers the code, the looked-up sub-blocks and the character
    repeat (2) @(posedge clk);
    #1;
    if (out_valid != 4'hF) $fatal(1, "no decoded character from lanes %b", ~out_valid);
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", path)) $fatal(1, "no +vectors=<file>");
    $readmemh(path, vectors);
    if ($value$plusargs("flip_vector=%d", flip)) begin
      vectors[flip] ^= 24'h4;
      $display("mutation: expected byte of vector %0d flipped", flip);
    end
    repeat (3) @(posedge clk);
    #1 rst = 1'b0;

    for (int i = 0; i < 2048; i++) begin
      logic        rd_bit, exp_code, exp_disp, exp_k, exp_rd;
      logic [9:0]  code;
      logic [7:0]  exp_byte;
      logic [3:0]  ok;
      {rd_bit, code, exp_code, exp_disp, exp_k, exp_byte, exp_rd} = vectors[i][23:1];

      // Set the disparity with a K28.5, then decode the code
      send(rd_bit ? 10'b001111_1010 : 10'b110000_0101, 1'b1);
      send(code, 1'b0);
      for (int lane = 0; lane < 4; lane++)
        ok[lane] = out_code_err[lane] == exp_code && out_disp_err[lane] == exp_disp &&
                   (exp_code || exp_disp || (out_k[lane] == exp_k && out_byte[lane] == exp_byte));
      if (!exp_code && !exp_disp) begin
        // Read the disparity back through a K28.5 sent in its other form
        send(exp_rd ? 10'b110000_0101 : 10'b001111_1010, 1'b0);
        ok &= ~out_disp_err;
      end
      if (ok == 4'hF) passed++;
      else begin
        failed++;
        for (int lane = 0; lane < 4; lane++)
          if (!ok[lane] && failed <= 20)
            $display("mismatch rd=%0d code=%b: code_err %0d/%0d disp_err %0d/%0d k %0d/%0d byte %02x/%02x on lane %0d",
                     rd_bit, code, out_code_err[lane], exp_code, out_disp_err[lane], exp_disp,
                     out_k[lane], exp_k, out_byte[lane], exp_byte, lane);
      end
      if (i % 512 == 511) $display("checked %0d of 2048 codes", i + 1);
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
