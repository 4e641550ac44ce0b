// Ethernet transmitter for frames of any length

module frame_tx #(
  parameter int          READ_LATENCY = 2,
  parameter logic [15:0] ETHER_TYPE   = 16'h88b5
) (
  input  logic        clk,
  input  logic        rst,

  input  logic [47:0] dest_mac,
  input  logic [47:0] source_mac,

  // Frame source, payload read READ_LATENCY cycles after the word address
  input  logic        frame_ready,
  input  logic [8:0]  frame_words,
  output logic        start,
  output logic [8:0]  read_word,
  input  logic [31:0] read_data,
  output logic        frame_done,
  output logic        frame_left,

  // Byte stream at 125 MHz
  output logic        tx_en,
  output logic [7:0]  txd
);

  typedef enum logic [2:0] {IDLE, PREAMBLE, HEADER, DATA, PAD, FCS, GAP} region_t;

  localparam int HEADER_END  = 22;
  localparam int MIN_PAYLOAD = 46;
  localparam int FIRST_FETCH = HEADER_END - READ_LATENCY;

  region_t      region;
  logic [10:0]  remaining;
  logic [1:0]   phase;
  logic [8:0]   words;
  logic [5:0]   pad_bytes;
  logic [10:0]  data_reload, pad_reload;
  logic         words_zero, pad_zero;
  logic [95:0]  addresses;
  logic [7:0]   byte_select;

  logic         byte_valid, byte_in_crc, byte_is_fcs;
  logic [7:0]   byte_data;
  logic [1:0]   fcs_byte;
  logic [31:0]  crc, fcs;

  function automatic logic [31:0] crc32_byte(input logic [31:0] state, input logic [7:0] data);
    logic [31:0] result;
    result = state;
    for (int i = 0; i < 8; i++) begin
      result = (result[0] ^ data[i]) ? (result >> 1) ^ 32'hedb88320 : result >> 1;
    end
    return result;
  endfunction

  // Start a frame a cycle after its source is seen ready
  // The start is a register because it enables the word count, address and
  // word address registers across the transmitter. Every source holds its
  // ready until its frame is done, so it is still ready at the start. The
  // cycle after a frame is left out, until its source has moved on.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) start <= 1'b0;
    else     start <= region == IDLE && !start && !frame_done && frame_ready;
  end

`ifndef SYNTHESIS
  // Check that a source is still ready at the start
  always @(posedge clk) begin
    if (!rst && start && !frame_ready)
      $error("frame_tx: frame started with no source ready");
  end
`endif

  // Pick the byte of this position, the FCS follows in the next stage
  always_comb begin
    unique case (region)
      PREAMBLE: byte_select = remaining == '0 ? 8'hd5 : 8'h55;
      HEADER: begin
        if (remaining[3:1] == '0) byte_select = remaining[0] ? ETHER_TYPE[15:8] : ETHER_TYPE[7:0];
        else                      byte_select = addresses[95:88];
      end
      DATA: begin
        unique case (phase)
          2'd0:    byte_select = read_data[31:24];
          2'd1:    byte_select = read_data[23:16];
          2'd2:    byte_select = read_data[15:8];
          default: byte_select = read_data[7:0];
        endcase
      end
      default:  byte_select = 8'h00;
    endcase
  end

  // Step through the regions of the frame, then the gap
  // Each region counts its own bytes down, which keeps wide comparisons off
  // the byte path. The addresses are taken at the start, so a frame on the
  // pins keeps them. The frame is reported done after its gap, when its last
  // byte has left the pins, because a host reset or reconfiguration may
  // follow at once.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      region      <= IDLE;
      remaining   <= '0;
      phase       <= '0;
      words       <= '0;
      byte_valid  <= 1'b0;
      byte_in_crc <= 1'b0;
      byte_is_fcs <= 1'b0;
      byte_data   <= '0;
      fcs_byte    <= '0;
      frame_done  <= 1'b0;
      frame_left  <= 1'b0;
    end else begin
      frame_done  <= 1'b0;
      frame_left  <= tx_en && !byte_valid;
      byte_valid  <= region != IDLE && region != GAP;
      byte_in_crc <= region == HEADER || region == DATA || region == PAD;
      byte_is_fcs <= region == FCS;
      byte_data   <= byte_select;
      fcs_byte    <= ~remaining[1:0];
      remaining   <= remaining - 1'b1;
      if (region == DATA) phase <= phase + 1'b1;

      unique case (region)
        IDLE: begin
          remaining <= '0;
          if (start) begin
            region    <= PREAMBLE;
            remaining <= 11'd7;
            phase     <= '0;
            words     <= frame_words;
          end
        end

        PREAMBLE: if (remaining == '0) begin
          region    <= HEADER;
          remaining <= 11'd13;
        end

        HEADER: if (remaining == '0) begin
          region    <= words_zero ? PAD : DATA;
          remaining <= words_zero ? pad_reload : data_reload;
        end

        DATA: if (remaining == '0) begin
          region    <= pad_zero ? FCS : PAD;
          remaining <= pad_zero ? 11'd3 : pad_reload;
        end

        PAD: if (remaining == '0) begin
          region    <= FCS;
          remaining <= 11'd3;
        end

        FCS: if (remaining == '0) begin
          region    <= GAP;
          remaining <= 11'd11;
        end

        GAP: if (remaining == '0) begin
          region     <= IDLE;
          frame_done <= 1'b1;
        end

        default: region <= IDLE;
      endcase
    end
  end

  // Form the region lengths during the preamble
  // The word count is taken at the start, eight cycles before the header needs these, so the
  // subtractions stay off the region step and off the sources' own count logic.
  always_ff @(posedge clk) begin
    pad_bytes   <= words < 9'd12 ? 6'(MIN_PAYLOAD) - {words[3:0], 2'b00} : '0;
    data_reload <= {words, 2'b00} - 1'b1;
    pad_reload  <= 11'(pad_bytes) - 1'b1;
    words_zero  <= words == '0;
    pad_zero    <= pad_bytes == '0;
  end

  // Take the addresses at the start of each frame, then shift them out
  // The shift replaces a select by the byte count, which ran from the region counter through a
  // 12-way multiplexer into the byte register.
  always_ff @(posedge clk) begin
    if (start)                 addresses <= {dest_mac, source_mac};
    else if (region == HEADER) addresses <= {addresses[87:0], 8'h00};
  end

  // Step the word address READ_LATENCY cycles ahead of its bytes
  // Word w is needed from header end + 4w on, so its address changes
  // READ_LATENCY bytes earlier.
  logic [10:0] position;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      position  <= '0;
      read_word <= '0;
    end else if (start) begin
      position  <= '0;
      read_word <= '0;
    end else begin
      position <= position + 1'b1;
      if (position >= 11'(FIRST_FETCH + 3) && position[1:0] == 2'(FIRST_FETCH + 3)) begin
        read_word <= read_word + 1'b1;
      end
    end
  end

  // Update the CRC and drive the stream
  assign fcs = ~crc;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      crc   <= '1;
      tx_en <= 1'b0;
      txd   <= '0;
    end else begin
      tx_en <= byte_valid;
      if (byte_in_crc) crc <= crc32_byte(crc, byte_data);
      if (!byte_valid) begin
        txd <= '0;
        crc <= '1;
      end else if (byte_is_fcs) begin
        unique case (fcs_byte)
          2'd0:    txd <= fcs[7:0];
          2'd1:    txd <= fcs[15:8];
          2'd2:    txd <= fcs[23:16];
          default: txd <= fcs[31:24];
        endcase
      end else begin
        txd <= byte_data;
      end
    end
  end

endmodule
