// CIC integrators of four occasions

module extract_integrator (
  input  logic             clk,
  input  logic             rst,
  input  logic             in_valid,
  input  logic [3:0][13:0] in_sum,
  output logic             out_ready,
  output logic [3:0][20:0] out_re,
  output logic [3:0][20:0] out_im
);

  // The channel sum stays below 2^20 for a 12-bit input, and wrapping arithmetic keeps
  // the result exact
  localparam int W = 21;

  // Delay the strobe
  logic [6:1] sample_step;

  always_ff @(posedge clk) begin
    if (rst) sample_step <= '0;
    else     sample_step <= {sample_step[5:1], in_valid};
  end

  // Twelve cycles on, both sums of all four occasions are held together for one cycle
  assign out_ready = sample_step[6];

  // Integrate the eight parts on three adders per stage. The mixer sends the real parts of
  // occasions 0 and 1 in the strobe cycle, their imaginary parts and the real parts of 2 and
  // 3 in the next, and the imaginary parts of 2 and 3 in the third. Lane 0 takes re0, im0 and
  // im3, lane 1 re1, im1 and re3 one cycle late, and lane 2 re2 and im2. Each lane keeps its
  // parts in a ring that turns once per part, and every stage runs one cycle behind the one
  // before it, so it adds the part that stage has just finished.
  logic [6:0] active;
  logic [13:0] late;
  logic [2:0][13:0] feed;

  assign active = {sample_step, in_valid};

  always_ff @(posedge clk) late <= in_sum[3];

  assign feed[0] = sample_step[2] ? in_sum[3] : in_sum[0];
  assign feed[1] = sample_step[2] ? late : in_sum[1];
  assign feed[2] = in_sum[2];

  logic [W-1:0] ring [3][1:4][3];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int l = 0; l < 3; l++) begin
        for (int k = 1; k <= 4; k++) begin
          for (int i = 0; i <= ((l < 2) ? 2 : 1); i++) ring[l][k][i] <= '0;
        end
      end
    end else begin
      for (int l = 0; l < 3; l++) begin
        for (int k = 1; k <= 4; k++) begin
          logic [W-1:0] addend;
          logic         carry;
          int           last;
          last   = (l < 2) ? 2 : 1;
          addend = (k == 1) ? W'($signed(feed[l][13:1])) : ring[l][k-1][0];
          carry  = (k == 1) ? feed[l][0] : 1'b0;
          if ((l < 2 && (active[k-1] || active[k] || active[k+1])) ||
              (l == 2 && (active[k] || active[k+1]))) begin
            ring[l][k][0] <= ring[l][k][last] + addend + W'(carry);
            for (int i = 1; i <= last; i++) ring[l][k][i] <= ring[l][k][i-1];
          end
        end
      end
    end
  end

  // Pick the parts of one sample out of the rings of the last stage
  assign out_re[0] = ring[0][4][2];
  assign out_im[0] = ring[0][4][1];
  assign out_re[1] = ring[1][4][2];
  assign out_im[1] = ring[1][4][1];
  assign out_re[2] = ring[2][4][1];
  assign out_im[2] = ring[2][4][0];
  assign out_re[3] = ring[1][4][0];
  assign out_im[3] = ring[0][4][0];

endmodule
