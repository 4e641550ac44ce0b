// HyperRAM burst sequencer

module capture_sequencer #(
  parameter int BURST_WORDS = hram_pkg::MAX_WORDS
) (
  input  logic        clk,
  input  logic        rst,

  // Capture FIFO read side
  input  logic        open,
  input  logic        burst_ready,
  input  logic        fifo_valid,
  input  logic [15:0] fifo_data,
  output logic        fifo_ready,

  // Read command from the host side, address and count held while the request is high
  input  logic        read_request,
  input  logic [22:0] read_address,
  input  logic [10:0] read_bytes,
  output logic        read_acknowledge,

  // Read-out FIFO write side
  output logic        out_valid,
  output logic [15:0] out_data,

  output logic        busy,

  // HyperRAM controller
  output logic        cmd_valid,
  input  logic        cmd_ready,
  output logic        cmd_write,
  output logic [21:0] cmd_address,
  output logic [8:0]  cmd_words,
  output logic [15:0] wr_data,
  input  logic        wr_taken,
  input  logic        rd_valid,
  input  logic [15:0] rd_data,
  input  logic        burst_done
);

  typedef enum logic [2:0] {IDLE, PREPARE, READ, READ_WAIT, WRITE, WRITE_WAIT, SETTLE} state_t;

  state_t      state;
  logic [21:0] write_address, read_word;
  logic [9:0]  read_remaining;
  logic [7:0]  pending;
  logic [2:0]  settle;
  logic        issued;
  // Bit 0 of the last byte selects no word
  /* verilator lint_off UNUSEDSIGNAL */
  logic [22:0] last_byte;
  /* verilator lint_on UNUSEDSIGNAL */

  // Take the held command into registers first, so the crossing paths end at flip-flops
  logic [22:0] first_byte;
  logic [10:0] byte_count;

  assign last_byte = first_byte + 23'(byte_count) - 1'b1;

  assign out_valid  = rd_valid && (state == READ || state == READ_WAIT);
  assign out_data   = rd_data;

  // Hold the next write word in a register ahead of the controller
  // The FIFO's block RAM output would otherwise run through the controller's DQ multiplexer in
  // the same cycle. The register is refilled in the cycle of each take, so the next word is
  // still present one cycle later, and it is emptied with the FIFO when the capture is closed.
  logic        word_valid;
  logic        drop, take;

  assign drop       = state == IDLE && !open;
  assign take       = state == WRITE_WAIT && wr_taken;
  assign fifo_ready = drop || !word_valid || take;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      word_valid <= 1'b0;
      wr_data    <= '0;
    end else if (drop) begin
      word_valid <= 1'b0;
    end else if (!word_valid || take) begin
      word_valid <= fifo_valid;
      wr_data    <= fifo_data;
    end
  end

  // Register the busy level, it crosses into the DSP domain
  always_ff @(posedge clk or posedge rst) begin
    if (rst) busy <= 1'b0;
    else     busy <= state != IDLE || pending != '0 || fifo_valid || word_valid || read_request;
  end

  // Count whole bursts waiting in the FIFO
  always_ff @(posedge clk or posedge rst) begin
    if (rst)                               pending <= '0;
    else if (!open)                        pending <= '0;
    else if (burst_ready && !issued)       pending <= pending + 1'b1;
    else if (!burst_ready && issued)       pending <= pending - 1'b1;
  end

  assign issued = state == WRITE && cmd_ready;

  // Serve a read command ahead of the writes, so a read-out sees the old data
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state            <= IDLE;
      write_address    <= '0;
      read_word        <= '0;
      read_remaining   <= '0;
      first_byte       <= '0;
      byte_count       <= '0;
      settle           <= '0;
      read_acknowledge <= 1'b0;
      cmd_valid        <= 1'b0;
      cmd_write        <= 1'b0;
      cmd_address      <= '0;
      cmd_words        <= '0;
    end else begin
      if (!open && state == IDLE) write_address <= '0;

      unique case (state)
        IDLE: begin
          if (!read_request) read_acknowledge <= 1'b0;
          if (read_request && !read_acknowledge) begin
            first_byte <= read_address;
            byte_count <= read_bytes;
            state      <= PREPARE;
          end else if (open && pending != '0) begin
            cmd_valid   <= 1'b1;
            cmd_write   <= 1'b1;
            cmd_address <= write_address;
            cmd_words   <= 9'(BURST_WORDS - 1);
            state       <= WRITE;
          end
        end

        PREPARE: begin
          read_word      <= first_byte[22:1];
          read_remaining <= 10'(last_byte[22:1] - first_byte[22:1]) + 1'b1;
          state          <= READ;
        end

        // Read in bursts of up to BURST_WORDS words
        READ: begin
          if (!cmd_valid) begin
            cmd_valid   <= 1'b1;
            cmd_write   <= 1'b0;
            cmd_address <= read_word;
            cmd_words   <= read_remaining > 10'(BURST_WORDS) ? 9'(BURST_WORDS - 1)
                                                             : 9'(read_remaining - 1'b1);
          end else if (cmd_ready) begin
            cmd_valid <= 1'b0;
            state     <= READ_WAIT;
          end
        end

        READ_WAIT: begin
          if (burst_done) begin
            read_word      <= read_word + 22'(cmd_words) + 1'b1;
            read_remaining <= read_remaining - 10'(cmd_words) - 1'b1;
            state          <= read_remaining == 10'(cmd_words) + 1'b1 ? SETTLE : READ;
            settle         <= '0;
          end
        end

        // Acknowledge once the last word is ahead in the read-out FIFO
        SETTLE: begin
          settle <= settle + 1'b1;
          if (settle == 3'd3) begin
            read_acknowledge <= 1'b1;
            state            <= IDLE;
          end
        end

        WRITE: begin
          if (cmd_ready) begin
            cmd_valid <= 1'b0;
            state     <= WRITE_WAIT;
          end
        end

        WRITE_WAIT: begin
          if (burst_done) begin
            write_address <= write_address + 22'(BURST_WORDS);
            state         <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
