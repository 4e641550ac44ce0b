// Capture read-out engine

module readout_engine #(
  parameter int MAX_BYTES = 1440,
  parameter int PART_BYTES = 1 << 23
) (
  input  logic        clk,
  input  logic        rst,

  // Request from the request engine
  input  logic        start,
  input  logic [31:0] request_sequence,
  input  logic [31:0] address,
  input  logic [31:0] bytes,
  output logic        drop,
  output logic        finished,

  // Read command into the HyperRAM domain, held while the request is high
  output logic        read_request,
  output logic [22:0] read_address,
  output logic [10:0] read_bytes,
  input  logic        read_acknowledge,
  input  logic        in_valid,
  input  logic [15:0] in_data,
  output logic        in_ready,
  input  logic        capture_busy,
  input  logic        hram_ready,

  // Data frame, read two cycles after the word address
  output logic        frame_ready,
  output logic [8:0]  frame_words,
  input  logic [8:0]  read_word,
  output logic [31:0] read_data,
  input  logic        frame_done
);

  typedef enum logic [2:0] {IDLE, CHECK, REQUEST, COLLECT, HEADER, FRAME} state_t;

  localparam logic [7:0] DONE = 8'd0, BUSY = 8'd1, RANGE = 8'd2, NOT_READY = 8'd3;

  state_t      state;
  logic [31:0] frame_sequence, frame_address;
  logic [10:0] asked;
  logic [7:0]  status;
  logic [10:0] carried, bytes_left;
  logic [15:0] word;
  logic        have_word, low_byte, first_word;
  logic [7:0]  next_byte;
  logic [31:0] pack, packed_word;
  logic [1:0]  lane;
  logic [8:0]  write_index;
  logic        more_bytes, last_byte;
  logic        size_bad, high_address;
  logic [23:0] end_byte;
  logic        accept;

  // Words of the frame, header first
  // Collection and sending never overlap, so the block RAM needs no collision logic. The
  // header is stored with the data, so the block RAM output reaches read_data through a
  // register alone.
  logic [1:0]  header_word;
  (* no_rw_check *) logic [31:0] buffer [512];
  logic        write_enable;
  logic [8:0]  write_address;
  logic [31:0] write_data;

  assign accept      = state == IDLE || state == REQUEST || (state == COLLECT && !have_word);
  assign frame_ready = state == FRAME;

  // Register the read-out FIFO's words
  // The FIFO's block RAM drives its output without a register, and the RAM can sit far from this
  // engine, so every word passes one register that the placer can put beside the RAM.
  logic        stage_valid;
  logic [15:0] stage_data;

  assign in_ready = !stage_valid || accept;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)           stage_valid <= 1'b0;
    else if (in_ready) stage_valid <= in_valid;
  end

  always_ff @(posedge clk) begin
    if (in_ready && in_valid) stage_data <= in_data;
  end

  assign next_byte   = low_byte ? word[7:0] : word[15:8];
  assign packed_word = pack | (32'(next_byte) << {2'd3 - lane, 3'd0});

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state          <= IDLE;
      frame_sequence <= '0;
      frame_address  <= '0;
      asked          <= '0;
      size_bad       <= 1'b0;
      high_address   <= 1'b0;
      end_byte       <= '0;
      status         <= '0;
      carried        <= '0;
      frame_words    <= 9'd4;
      bytes_left     <= '0;
      more_bytes     <= 1'b0;
      last_byte      <= 1'b0;
      word           <= '0;
      have_word      <= 1'b0;
      low_byte       <= 1'b0;
      first_word     <= 1'b0;
      pack           <= '0;
      lane           <= '0;
      write_index    <= '0;
      header_word    <= '0;
      write_enable   <= 1'b0;
      write_address  <= '0;
      write_data     <= '0;
      read_request   <= 1'b0;
      read_address   <= '0;
      read_bytes     <= '0;
      drop           <= 1'b0;
      finished       <= 1'b0;
    end else begin
      drop         <= 1'b0;
      finished     <= 1'b0;
      write_enable <= 1'b0;

      unique case (state)
        // Drop words left from a read cut short by a host reset
        IDLE: begin
          if (start) begin
            frame_sequence <= request_sequence;
            frame_address  <= address;
            asked          <= bytes[10:0];
            size_bad       <= bytes == '0 || bytes > 32'(MAX_BYTES);
            high_address   <= address >= 32'(PART_BYTES);
            end_byte       <= {1'b0, address[22:0]} + 24'(bytes[10:0]);
            state          <= CHECK;
          end
        end

        // Answer at once when the read cannot run
        CHECK: begin
          carried     <= '0;
          frame_words <= 9'd4;
          if (size_bad) begin
            drop  <= 1'b1;
            state <= IDLE;
          end else if (!hram_ready) begin
            status <= NOT_READY;
            state  <= HEADER;
          end else if (capture_busy) begin
            status <= BUSY;
            state  <= HEADER;
          end else if (high_address || (end_byte[23] && end_byte[22:0] != '0)) begin
            status <= RANGE;
            state  <= HEADER;
          end else begin
            status <= DONE;
            state  <= REQUEST;
          end
        end

        REQUEST: begin
          bytes_left  <= asked;
          more_bytes  <= 1'b1;
          last_byte   <= asked == 11'd1;
          have_word   <= 1'b0;
          first_word  <= 1'b1;
          pack        <= '0;
          lane        <= '0;
          write_index <= 9'd4;
          if (!read_acknowledge && !in_valid && !stage_valid) begin
            read_request <= 1'b1;
            read_address <= frame_address[22:0];
            read_bytes   <= asked;
            state        <= COLLECT;
          end
        end

        // Take the bytes one at a time and pack them into words
        COLLECT: begin
          if (read_acknowledge) read_request <= 1'b0;
          if (!have_word) begin
            if (stage_valid) begin
              word       <= stage_data;
              have_word  <= 1'b1;
              low_byte   <= first_word && frame_address[0];
              first_word <= 1'b0;
            end
          end else if (more_bytes) begin
            low_byte   <= 1'b1;
            if (low_byte) have_word <= 1'b0;
            bytes_left <= bytes_left - 1'b1;
            more_bytes <= !last_byte;
            last_byte  <= bytes_left == 11'd2;
            lane       <= lane + 1'b1;
            pack     <= lane == 2'd3 || last_byte ? '0 : packed_word;
            if (lane == 2'd3 || last_byte) begin
              write_enable  <= 1'b1;
              write_address <= write_index;
              write_data    <= packed_word;
              write_index   <= write_index + 1'b1;
            end
          end
          if (!more_bytes && !read_request && !read_acknowledge) begin
            carried     <= asked;
            frame_words <= 9'd4 + 9'((asked + 11'd3) >> 2);
            state       <= HEADER;
          end
          if (!hram_ready) begin
            read_request <= 1'b0;
            carried      <= '0;
            frame_words  <= 9'd4;
            status       <= NOT_READY;
            state        <= HEADER;
          end
        end

        // Store the header in front of the data
        HEADER: begin
          header_word   <= header_word + 1'b1;
          write_enable  <= 1'b1;
          write_address <= 9'(header_word);
          unique case (header_word)
            2'd0:    write_data <= {16'h0501, 7'd0, frame_words};
            2'd1:    write_data <= frame_sequence;
            2'd2:    write_data <= frame_address;
            default: write_data <= {status, 13'd0, carried};
          endcase
          if (header_word == 2'd3) state <= FRAME;
        end

        FRAME: begin
          if (frame_done) begin
            finished <= 1'b1;
            state    <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (write_enable) buffer[write_address] <= write_data;
  end

`ifndef SYNTHESIS
  // Check the registered word count against the bytes carried
  always @(posedge clk) begin
    if (!rst && (state == HEADER || state == FRAME) && frame_words != 9'd4 + 9'((carried + 11'd3) >> 2))
      $error("readout_engine: frame word count %0d for %0d bytes", frame_words, carried);
  end
`endif

  // Read a word of the frame
  logic [31:0] buffer_data;

  always_ff @(posedge clk) begin
    buffer_data <= buffer[read_word];
    read_data   <= buffer_data;
  end

endmodule
