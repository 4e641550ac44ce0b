// Lane frame parser

module link_frame (
  input  logic        clk,
  input  logic        rst,
  input  logic        locked,
  input  logic        in_valid,
  input  logic        in_k,
  input  logic [7:0]  in_byte,
  input  logic        in_comma,
  input  logic        in_fill,
  output logic        smp_valid,
  output logic [23:0] smp_data,
  output logic [6:0]  smp_seq,
  output logic [6:0]  smp_index,
  output logic        smp_slot,
  output logic        frame_ok,
  output logic        frame_err,
  output logic        seq_err,
  output logic        crc_err
);

  localparam int         FRAMES = 96;
  localparam int         SAMPLES = 80;
  localparam int         FILL_MAX = 9;

  typedef enum logic [2:0] {HUNT, SEQ, DATA, CRC_HI, CRC_LO, FILL} state_t;

  state_t      state;
  logic        slot;
  logic [6:0]  seq;
  logic        have_last;
  logic [6:0]  index;
  logic [1:0]  phase;
  logic [15:0] held;
  logic [7:0]  last_byte;
  logic [15:0] crc, crc_next;
  logic [3:0]  fill_count;

  function automatic logic [15:0] crc_step(input logic [15:0] value, input logic [7:0] data);
    logic [15:0] result;
    result = value ^ {data, 8'h00};
    for (int i = 0; i < 8; i++)
      result = result[15] ? {result[14:0], 1'b0} ^ 16'h1021 : {result[14:0], 1'b0};
    return result;
  endfunction

  // Run the CRC over its own two characters, which leaves zero on a good frame
  assign crc_next = crc_step(crc, in_byte);

  // Present the sample from the parser's own registers
  // A sample is taken in the cycle after smp_valid rises, and the next
  // character comes two cycles or more after the last one, so none of these
  // registers has changed by then.
  assign smp_data  = {held, last_byte};
  assign smp_seq   = seq;
  assign smp_index = index;
  assign smp_slot  = slot;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state      <= HUNT;
      slot       <= 1'b0;
      seq        <= '0;
      have_last  <= 1'b0;
      index      <= '0;
      phase      <= '0;
      held       <= '0;
      last_byte  <= '0;
      crc        <= '1;
      fill_count <= '0;
      smp_valid  <= 1'b0;
      frame_ok   <= 1'b0;
      frame_err  <= 1'b0;
      seq_err    <= 1'b0;
      crc_err    <= 1'b0;
    end else begin
      smp_valid <= 1'b0;
      frame_ok  <= 1'b0;
      frame_err <= 1'b0;
      seq_err   <= 1'b0;
      crc_err   <= 1'b0;

      if (!locked) begin
        state     <= HUNT;
        have_last <= 1'b0;
      end else if (in_valid) begin
        if (in_comma) begin
          // Start a frame on every comma, K28.1 differs from K28.5 in bit 7
          frame_err <= state != HUNT && state != FILL;
          state     <= SEQ;
          slot      <= !in_byte[7];
          crc       <= '1;
        end else begin
          unique case (state)
            HUNT: ;

            SEQ: begin
              if (in_k || in_byte >= 8'(FRAMES)) begin
                frame_err <= 1'b1;
                have_last <= 1'b0;
                state     <= HUNT;
              end else begin
                // Check the sequence against the slot marker and the last frame
                seq_err   <= (slot != (in_byte == 8'd0)) ||
                             (have_last && in_byte[6:0] != (seq == 7'(FRAMES - 1) ? 7'd0 : seq + 7'd1));
                seq       <= in_byte[6:0];
                have_last <= 1'b1;
                crc       <= crc_next;
                index     <= '1;
                phase     <= '0;
                state     <= DATA;
              end
            end

            DATA: begin
              if (in_k) begin
                frame_err <= 1'b1;
                state     <= HUNT;
              end else begin
                crc <= crc_next;
                // Count the sample on its first character, from all ones
                unique case (phase)
                  2'd0: begin held[15:8] <= in_byte; phase <= 2'd1; index <= index + 7'd1; end
                  2'd1: begin held[7:0]  <= in_byte; phase <= 2'd2; end
                  default: begin
                    // Emit one sample per three characters
                    smp_valid <= 1'b1;
                    last_byte <= in_byte;
                    phase     <= 2'd0;
                    if (index == 7'(SAMPLES - 1)) state <= CRC_HI;
                  end
                endcase
              end
            end

            CRC_HI: begin
              crc <= crc_next;
              if (in_k) state <= HUNT;
              else      state <= CRC_LO;
              frame_err <= in_k;
            end

            CRC_LO: begin
              if (in_k) begin
                frame_err <= 1'b1;
                state     <= HUNT;
              end else begin
                frame_ok   <= crc_next == '0;
                crc_err    <= crc_next != '0;
                fill_count <= '0;
                state      <= FILL;
              end
            end

            FILL: begin
              // Expect fill until the next comma
              if (!in_fill || fill_count == 4'(FILL_MAX)) begin
                frame_err <= 1'b1;
                state     <= HUNT;
              end else begin
                fill_count <= fill_count + 4'd1;
              end
            end

            default: state <= HUNT;
          endcase
        end
      end
    end
  end

endmodule
