// Ethernet receiver

module mac_rx #(
  parameter int          MAX_WORDS  = 130,
  parameter int          LEVEL_BITS = 10,
  parameter int          DEPTH      = 512,
  parameter logic [15:0] ETHER_TYPE = 16'h88b5
) (
  input  logic                  clk,
  input  logic                  rst,

  input  logic                  rx_dv,
  input  logic                  rx_er,
  input  logic [7:0]            rx_data,
  input  logic [47:0]           own_mac,

  // Receive frame FIFO: first and last marks, then the word
  output logic                  fifo_valid,
  output logic [33:0]           fifo_data,
  input  logic                  fifo_ready,
  input  logic [LEVEL_BITS-1:0] fifo_level,

  output logic                  full_drop
);

  typedef enum logic [2:0] {WAIT_IDLE, IDLE, PREAMBLE, RECEIVE, FLUSH, STATUS, SKIP} state_t;

  localparam logic [31:0] CRC_RESIDUE = 32'hdebb20e3;
  localparam int          ROOM        = DEPTH - MAX_WORDS - 1;

  // Header bytes that must match, the source address is not checked
  localparam logic [13:0] CHECKED_BYTES = 14'b11_1111_0000_0011;

  state_t      state;
  logic [10:0] frame_bytes;
  logic [10:0] payload_bytes;
  logic [31:0] crc;
  logic [31:0] tail;
  logic [2:0]  tail_bytes;
  logic [23:0] word;
  logic [1:0]  word_bytes;
  logic [7:0]  word_count;
  logic        match, writing, dropping, too_long, error_seen;
  logic [63:0] expected;
  logic [13:0] checked_bytes;
  logic        fcs_ok, room;

  function automatic logic [31:0] crc32_byte(input logic [31:0] state_in, input logic [7:0] data);
    logic [31:0] result;
    result = state_in;
    for (int i = 0; i < 8; i++) begin
      result = (result[0] ^ data[i]) ? (result >> 1) ^ 32'hedb88320 : result >> 1;
    end
    return result;
  endfunction

  // Compare the byte position without carry chains, they sit on the enables
  logic in_payload;

  assign in_payload = frame_bytes[10:4] != '0 || frame_bytes[3:1] == 3'b111;

  assign fcs_ok = crc == CRC_RESIDUE && frame_bytes >= 11'd18;

  // Check the room two cycles behind the level, which only falls meanwhile
  // because this frame has not written yet. Take the FIFO's ready at the
  // decision itself, so that a frame whose first payload byte arrives just
  // after a clear of the FIFO is kept.
  logic [LEVEL_BITS-1:0] level;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      level <= '0;
      room  <= 1'b0;
    end else begin
      level <= fifo_level;
      room  <= level <= LEVEL_BITS'(ROOM);
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state         <= WAIT_IDLE;
      frame_bytes   <= '0;
      payload_bytes <= '0;
      crc           <= '1;
      tail          <= '0;
      tail_bytes    <= '0;
      word          <= '0;
      word_bytes    <= '0;
      word_count    <= '0;
      match         <= 1'b0;
      expected      <= '0;
      checked_bytes <= '0;
      writing       <= 1'b0;
      dropping      <= 1'b0;
      too_long      <= 1'b0;
      error_seen    <= 1'b0;
      fifo_valid    <= 1'b0;
      full_drop     <= 1'b0;
    end else begin
      fifo_valid <= 1'b0;
      full_drop  <= 1'b0;

      unique case (state)
        WAIT_IDLE: if (!rx_dv) state <= IDLE;

        // Find the start of frame delimiter
        IDLE, PREAMBLE: begin
          frame_bytes   <= '0;
          payload_bytes <= '0;
          crc           <= '1;
          tail_bytes    <= '0;
          word_bytes    <= '0;
          word_count    <= '0;
          match         <= 1'b1;
          expected      <= {own_mac, ETHER_TYPE};
          checked_bytes <= CHECKED_BYTES;
          writing       <= 1'b0;
          dropping      <= 1'b0;
          too_long      <= 1'b0;
          error_seen    <= 1'b0;
          if (!rx_dv)                  state <= IDLE;
          else if (rx_er)              state <= SKIP;
          else if (rx_data == 8'hd5)   state <= RECEIVE;
          else if (rx_data == 8'h55)   state <= PREAMBLE;
          else                         state <= SKIP;
        end

        RECEIVE: begin
          if (rx_dv) begin
            crc <= crc32_byte(crc, rx_data);
            if (rx_er) error_seen <= 1'b1;
            if (frame_bytes != '1) frame_bytes <= frame_bytes + 1'b1;

            // Check the destination and type
            // The expected bytes leave a shift register loaded before the SFD,
            // so that the compare into the enable of match starts at flip-flops
            // and no byte select by position sits in front of it.
            if (checked_bytes[13]) begin
              if (rx_data != expected[63:56]) match <= 1'b0;
              expected <= expected << 8;
            end
            checked_bytes <= checked_bytes << 1;

            // Decide at the first payload byte whether the frame fits
            if (frame_bytes == 11'd14) begin
              writing  <= match && room && fifo_ready;
              dropping <= match && !(room && fifo_ready);
            end

            // Keep the last four bytes back, they are the FCS at the end
            if (in_payload) begin
              tail <= {tail[23:0], rx_data};
              if (tail_bytes != 3'd4) tail_bytes <= tail_bytes + 1'b1;
            end

            // Pack the bytes that leave the tail into words
            if (tail_bytes == 3'd4) begin
              if (payload_bytes != '1) payload_bytes <= payload_bytes + 1'b1;
              word       <= {word[15:0], tail[31:24]};
              word_bytes <= word_bytes + 1'b1;
              if (word_bytes == 2'd3) begin
                if (word_count == 8'(MAX_WORDS)) begin
                  too_long <= 1'b1;
                end else begin
                  word_count <= word_count + 1'b1;
                  fifo_valid <= writing;
                end
              end
            end
          end else begin
            state <= FLUSH;
          end
        end

        // Write a last partial word padded with zero bytes
        FLUSH: begin
          if (word_bytes != '0) begin
            if (word_count == 8'(MAX_WORDS)) begin
              too_long <= 1'b1;
            end else begin
              word_count <= word_count + 1'b1;
              fifo_valid <= writing;
            end
          end
          state <= STATUS;
        end

        // Close the frame with its status word
        STATUS: begin
          fifo_valid <= writing;
          full_drop  <= dropping;
          state      <= IDLE;
        end

        SKIP: if (!rx_dv) state <= IDLE;

        default: state <= WAIT_IDLE;
      endcase
    end
  end

  // Form the FIFO word in every cycle
  // The word is read only with fifo_valid, so it needs no enable. An enable would be the decode
  // of the state, the byte counts and the word limit, with all 34 flip-flops behind it. In the
  // cycles that write, the state selects the same word that the state machine would store.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      fifo_data <= '0;
    end else if (state == STATUS) begin
      fifo_data <= {word_count == '0, 1'b1, fcs_ok, error_seen, too_long, 18'd0, payload_bytes};
    end else if (state == FLUSH) begin
      unique case (word_bytes)
        2'd1:    fifo_data <= {word_count == '0, 1'b0, word[7:0], 24'd0};
        2'd2:    fifo_data <= {word_count == '0, 1'b0, word[15:0], 16'd0};
        default: fifo_data <= {word_count == '0, 1'b0, word, 8'd0};
      endcase
    end else begin
      fifo_data <= {word_count == '0, 1'b0, word, tail[31:24]};
    end
  end

endmodule
