// Configuration flash controller

module flash_ctrl
  import flash_layout_pkg::*;
#(
  parameter bit FALLBACK     = 1'b0,
  parameter int GAP          = 16,
  parameter int PROGRAM_LOG2 = 19,
  parameter int ERASE_LOG2   = 26
) (
  input  logic        clk,
  input  logic        rst,

  // Register port, words 0x0080 to 0x01FC of the host block
  input  logic [6:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  input  logic        reg_we,
  input  logic        reg_re,
  output logic [31:0] reg_rdata,

  // Start check of the fallback image
  input  logic        reconfigure,
  output logic        boot_start,

  // Pins
  output logic        spi_clk,
  output logic        spi_cs_n,
  output logic        spi_mosi,
  input  logic        spi_miso
);

  localparam logic [7:0] CMD_READ    = 8'h03;
  localparam logic [7:0] CMD_ENABLE  = 8'h06;
  localparam logic [7:0] CMD_PROGRAM = 8'h02;
  localparam logic [7:0] CMD_ERASE   = 8'h20;
  localparam logic [7:0] CMD_STATUS  = 8'h05;

  localparam logic [2:0] BOOT_NONE     = 3'd0;
  localparam logic [2:0] BOOT_RECORD   = 3'd1;
  localparam logic [2:0] BOOT_IMAGE    = 3'd2;
  localparam logic [2:0] BOOT_INVALID  = 3'd3;
  localparam logic [2:0] BOOT_MISMATCH = 3'd4;
  localparam logic [2:0] BOOT_STARTED  = 3'd5;

  localparam int GAP_BITS = $clog2(GAP + 1);

  typedef enum logic [2:0] {
    STEP_IDLE, STEP_ENABLE, STEP_MAIN, STEP_POLL, STEP_RECORD, STEP_IMAGE, STEP_HALT
  } step_t;

  typedef enum logic [2:0] {
    XFER_IDLE, XFER_SELECT, XFER_BYTE, XFER_WAIT, XFER_GAP
  } xfer_t;

  typedef enum logic [1:0] {
    DATA_NONE, DATA_OUT, DATA_IN
  } data_t;

  // Registers
  logic [1:0]  last_op;
  logic [23:0] address;
  logic        refused_last;
  logic [15:0] refused_count;
  logic [2:0]  boot_state;
  logic [31:0] crc;
  logic [127:0] record;

  step_t       step;
  logic [1:0]  op;
  logic        busy;
  logic        timed_out, poll_first;

  assign busy = step != STEP_IDLE;

  // Count the cycles of a status poll
  // The limits lie above the part's longest page program and sector erase. The poll ahead of
  // the write enable can meet an erase that a time-out left running, so it has the erase limit.
  logic [ERASE_LOG2:0] poll_cycles;
  logic                poll_expired;

  assign poll_expired = op == 2'd2 && !poll_first ? poll_cycles[PROGRAM_LOG2] : poll_cycles[ERASE_LOG2];

  // Page buffer, one block RAM
  // The host port reads in the cycle it asks, so the engine's fetch waits for a free cycle.
  // The collision bypass is left out to keep the block RAM output free of logic. Host writes
  // are refused while busy, so only a host read during a page read can meet an engine write,
  // and it may return either value.
  (* no_rw_check *)
  logic [31:0] buffer [64];
  logic [5:0]  buffer_raddr, buffer_waddr, fetch_word;
  logic [31:0] buffer_q, buffer_wdata;
  logic        buffer_we, fetch_pending, fetch_granted, fetch_back;

  assign fetch_granted = fetch_pending && !reg_re;
  assign buffer_raddr  = fetch_granted ? fetch_word : reg_addr[5:0];

  always_ff @(posedge clk) begin
    if (buffer_we) buffer[buffer_waddr] <= buffer_wdata;
    buffer_q <= buffer[buffer_raddr];
  end

  // Register read-back, a cycle after the address
  logic        read_buffer;
  logic [31:0] read_word;

  always_ff @(posedge clk) begin
    read_buffer <= reg_addr[6];
    unique case (reg_addr[5:0])
      6'h20:   read_word <= {30'd0, last_op};
      6'h21:   read_word <= {8'd0, address};
      6'h22:   read_word <= {refused_count, 13'd0, timed_out, refused_last, busy};
      6'h23:   read_word <= {8'd0, FLASH_WORKING};
      6'h24:   read_word <= {8'd0, FLASH_RECORD};
      6'h25:   read_word <= {29'd0, boot_state};
      6'h26:   read_word <= ~crc;
      default: read_word <= '0;
    endcase
  end

  assign reg_rdata = read_buffer ? buffer_q : read_word;

  // SPI engine
  logic       select, byte_start, byte_done;
  logic [7:0] tx_byte, rx_byte;

  flash_spi engine (
    .clk, .rst,
    .select, .start(byte_start), .tx_byte, .busy(), .done(byte_done), .rx_byte,
    .spi_clk, .spi_cs_n, .spi_mosi, .spi_miso
  );

  // Transfer state
  xfer_t                 xfer;
  data_t                 data_kind;
  logic                  xfer_go, xfer_end;
  logic [31:0]           header;
  logic [2:0]            header_left;
  logic [23:0]           data_left, data_index;
  logic [7:0]            out_index;
  logic [31:0]           tx_word;
  logic [23:0]           rx_word;
  logic                  in_data;
  logic [GAP_BITS-1:0]   gap_count;
  logic                  status_wip;

  assign xfer_end = xfer == XFER_GAP && gap_count == '0;

  // CRC-32 of the image, one bit per cycle
  logic [7:0] crc_byte;
  logic [3:0] crc_bits;

  // Take host writes through a register stage
  // The port's address and data come from the host block's registers on the far side of the
  // die. Decoded there, they ran through the refusal into the start registers in one cycle, the
  // host clock's longest path. The stage holds the word decode, so the refusal starts at
  // flip-flops by this controller. A write takes effect a cycle later than the port shows it.
  logic        write_command, write_address, write_buffer;
  logic [5:0]  write_word;
  logic [31:0] write_data;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      write_command <= 1'b0;
      write_address <= 1'b0;
      write_buffer  <= 1'b0;
    end else begin
      write_command <= reg_we && reg_addr == 7'h20;
      write_address <= reg_we && reg_addr == 7'h21;
      write_buffer  <= reg_we && reg_addr[6];
    end
  end

  always_ff @(posedge clk) begin
    write_word <= reg_addr[5:0];
    write_data <= reg_wdata;
  end

`ifndef SYNTHESIS
  // Check the spacing that the write stage and the refusal count rely on
  // A write shows in the status word and the page buffer from the third cycle after the port
  // takes it, so no read may come in the two cycles after a write. The host block answers a
  // flash word three cycles after it sends it and takes the next request after that.
  logic [1:0] write_recent;

  always @(posedge clk) begin
    if (rst) write_recent <= '0;
    else     write_recent <= {write_recent[0], reg_we};
    if (!rst && reg_re && write_recent != '0)
      $error("flash_ctrl: read of word 0x%02x within two cycles of a write", reg_addr);
  end
`endif

  // Decode host writes
  // After a time-out the record page stays closed until its sector has been erased again, so a
  // failed update can never be made valid.
  logic command_write, other_write, refuse, protected_op, record_closed, record_sector;
  logic refuse_q, command_write_q;

  logic protected_address;

  assign command_write = write_command;
  assign other_write   = write_address || write_buffer;
  assign protected_op  = (write_data[1:0] == 2'd2 || write_data[1:0] == 2'd3) && protected_address;
  assign record_closed = write_data[1:0] == 2'd2 && record_sector && timed_out;
  assign refuse        = (busy && (command_write || other_write))
                         || (!busy && command_write && (protected_op || record_closed));

`ifndef SYNTHESIS
  // Check the registered address compares
  always @(posedge clk) begin
    if (!rst && (protected_address != (address < FLASH_WORKING)
                 || record_sector != (address[23:12] == FLASH_RECORD[23:12])))
      $error("flash_ctrl: address flags %b %b differ from address 0x%06x", protected_address, record_sector, address);
  end
`endif

  // Check the record words
  logic record_valid;

  assign record_valid = record[127:96] == RECORD_MAGIC && record[31:0] == ~record[63:32]
                        && record[95:64] != '0 && record[95:64] <= {8'd0, FLASH_REGION};

  logic reconfigure_seen, recheck_pending;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      last_op          <= '0;
      address          <= '0;
      protected_address <= 1'b1;
      record_sector     <= 1'b0;
      refused_last     <= 1'b0;
      refused_count    <= '0;
      refuse_q         <= 1'b0;
      command_write_q  <= 1'b0;
      timed_out        <= 1'b0;
      poll_first       <= 1'b0;
      poll_cycles      <= '0;
      boot_state       <= FALLBACK ? BOOT_RECORD : BOOT_NONE;
      crc              <= '1;
      record           <= '0;
      step             <= FALLBACK ? STEP_RECORD : STEP_IDLE;
      op               <= '0;
      boot_start       <= 1'b0;
      reconfigure_seen <= 1'b1;
      recheck_pending  <= 1'b0;
      xfer             <= XFER_IDLE;
      xfer_go          <= FALLBACK;
      data_kind        <= DATA_NONE;
      header           <= '0;
      header_left      <= '0;
      data_left        <= '0;
      data_index       <= '0;
      out_index        <= '0;
      tx_word          <= '0;
      rx_word          <= '0;
      in_data          <= 1'b0;
      gap_count        <= '0;
      status_wip       <= 1'b0;
      select           <= 1'b0;
      byte_start       <= 1'b0;
      tx_byte          <= '0;
      fetch_pending    <= 1'b0;
      fetch_word       <= '0;
      fetch_back       <= 1'b0;
      buffer_we        <= 1'b0;
      buffer_waddr     <= '0;
      buffer_wdata     <= '0;
      crc_byte         <= '0;
      crc_bits         <= '0;
    end else begin
      byte_start <= 1'b0;
      buffer_we  <= 1'b0;
      xfer_go    <= 1'b0;

      // Count refusals a cycle after the decode
      // The count's increment behind the refusal decode made a long path of the host clock. The
      // status word takes the count one cycle later, within the spacing checked above.
      refuse_q        <= refuse;
      command_write_q <= command_write;
      if (refuse_q && refused_count != '1) refused_count <= refused_count + 1'b1;
      if (command_write_q) refused_last <= refuse_q;

      // Take host writes while idle
      // The address compares are registered with the address, so the refusal decode does not
      // carry them.
      if (!busy && write_address) begin
        address           <= write_data[23:0];
        protected_address <= write_data[23:0] < FLASH_WORKING;
        record_sector     <= write_data[23:12] == FLASH_RECORD[23:12];
      end
      if (!busy && write_buffer) begin
        buffer_we    <= 1'b1;
        buffer_waddr <= write_word;
        buffer_wdata <= write_data;
      end

      // Start an operation
      if (!busy && command_write && !refuse) begin
        last_op <= write_data[1:0];
        op      <= write_data[1:0];
        unique case (write_data[1:0])
          2'd1: begin
            step      <= STEP_MAIN;
            header    <= {CMD_READ, address[23:8], 8'h00};
            xfer_go   <= 1'b1;
          end
          2'd2, 2'd3: begin
            step       <= STEP_POLL;
            poll_first <= 1'b1;
            xfer_go    <= 1'b1;
          end
          default: ;
        endcase
      end

      // Run the check again on a reconfiguration request
      // The fallback image never pulls PROGRAMN without a valid record, so the request only
      // repeats the start-up check. The request level counts only after it has been seen low,
      // because its own block leaves the power-on reset in a different cycle.
      reconfigure_seen <= reconfigure;
      if (FALLBACK && reconfigure && !reconfigure_seen) recheck_pending <= 1'b1;
      if (FALLBACK && recheck_pending && !busy && !xfer_go) begin
        recheck_pending <= 1'b0;
        step            <= STEP_RECORD;
        boot_state      <= BOOT_RECORD;
        xfer_go         <= 1'b1;
      end

      // Set up each transfer of a step
      if (xfer_go) begin
        xfer        <= XFER_SELECT;
        select      <= 1'b1;
        in_data     <= 1'b0;
        data_index  <= '0;
        out_index   <= '0;
        header_left <= 3'd4;
        unique case (step)
          STEP_ENABLE: begin
            header      <= {CMD_ENABLE, 24'd0};
            header_left <= 3'd1;
            data_kind   <= DATA_NONE;
            data_left   <= '0;
          end
          STEP_MAIN: begin
            if (op == 2'd3) begin
              header    <= {CMD_ERASE, address[23:12], 12'h000};
              data_kind <= DATA_NONE;
              data_left <= '0;
            end else begin
              header    <= {op == 2'd2 ? CMD_PROGRAM : CMD_READ, address[23:8], 8'h00};
              data_kind <= op == 2'd2 ? DATA_OUT : DATA_IN;
              data_left <= 24'd256;
            end
            fetch_pending <= op == 2'd2;
            fetch_word    <= '0;
          end
          STEP_POLL: begin
            header      <= {CMD_STATUS, 24'd0};
            header_left <= 3'd1;
            data_kind   <= DATA_IN;
            data_left   <= 24'd1;
          end
          STEP_RECORD: begin
            header    <= {CMD_READ, FLASH_RECORD};
            data_kind <= DATA_IN;
            data_left <= 24'd16;
          end
          STEP_IMAGE: begin
            header    <= {CMD_READ, FLASH_WORKING};
            data_kind <= DATA_IN;
            data_left <= record[87:64];
            if (FALLBACK) crc <= '1;
          end
          default: ;
        endcase
      end

      // Time the status poll from its first read
      if (step != STEP_POLL)             poll_cycles <= '0;
      else if (!poll_cycles[ERASE_LOG2]) poll_cycles <= poll_cycles + 1'b1;

      // Fetch the next program word
      if (fetch_granted) fetch_pending <= 1'b0;
      fetch_back <= fetch_granted;
      if (fetch_back) tx_word <= buffer_q;

      // Shift header and data bytes
      unique case (xfer)
        XFER_IDLE: ;
        XFER_SELECT, XFER_WAIT: begin
          if (xfer == XFER_SELECT || byte_done) begin
            if (header_left != '0) begin
              tx_byte     <= header[31:24];
              header      <= {header[23:0], 8'h00};
              header_left <= header_left - 1'b1;
              byte_start  <= 1'b1;
              xfer        <= XFER_BYTE;
            end else if (data_left != '0) begin
              tx_byte    <= data_kind == DATA_OUT ? tx_word[{~out_index[1:0], 3'b000} +: 8] : 8'h00;
              data_left  <= data_left - 1'b1;
              out_index  <= out_index + 1'b1;
              in_data    <= 1'b1;
              byte_start <= 1'b1;
              xfer       <= XFER_BYTE;
              if (data_kind == DATA_OUT && out_index[1:0] == 2'd3) begin
                fetch_pending <= 1'b1;
                fetch_word    <= out_index[7:2] + 1'b1;
              end
            end else begin
              select    <= 1'b0;
              gap_count <= GAP_BITS'(GAP);
              xfer      <= XFER_GAP;
            end
          end
        end
        XFER_BYTE: xfer <= XFER_WAIT;
        XFER_GAP: begin
          if (gap_count != '0) gap_count <= gap_count - 1'b1;
          else                 xfer      <= XFER_IDLE;
        end
        default: xfer <= XFER_IDLE;
      endcase

      // Take each received data byte
      if (byte_done && in_data) begin
        data_index <= data_index + 1'b1;
        if (data_kind == DATA_IN) begin
          unique case (step)
            STEP_MAIN: begin
              rx_word <= {rx_word[15:0], rx_byte};
              if (data_index[1:0] == 2'd3) begin
                buffer_we    <= 1'b1;
                buffer_waddr <= data_index[7:2];
                buffer_wdata <= {rx_word, rx_byte};
              end
            end
            STEP_POLL:   status_wip <= rx_byte[0];
            STEP_RECORD: if (FALLBACK) record <= {record[119:0], rx_byte};
            STEP_IMAGE: begin
              if (FALLBACK) begin
                crc_byte <= rx_byte;
                crc_bits <= 4'd8;
              end
            end
            default: ;
          endcase
        end
      end

      // Fold one bit of the last byte into the CRC, least significant bit first
      if (FALLBACK && crc_bits != '0) begin
        crc      <= {1'b0, crc[31:1]} ^ ((crc[0] ^ crc_byte[0]) ? 32'hedb88320 : 32'h0);
        crc_byte <= {1'b0, crc_byte[7:1]};
        crc_bits <= crc_bits - 1'b1;
      end

      // Move on when a transfer ends
      if (xfer_end) begin
        unique case (step)
          STEP_ENABLE: begin
            step    <= STEP_MAIN;
            xfer_go <= 1'b1;
          end
          STEP_MAIN: begin
            if (op == 2'd1) begin
              step <= STEP_IDLE;
            end else begin
              step    <= STEP_POLL;
              xfer_go <= 1'b1;
            end
          end
          // Abandon the operation when the part stays busy past its limit
          STEP_POLL: begin
            if (status_wip && poll_expired) begin
              step       <= STEP_IDLE;
              timed_out  <= 1'b1;
              poll_first <= 1'b0;
            end else if (status_wip) begin
              xfer_go <= 1'b1;
            end else if (poll_first) begin
              step       <= STEP_ENABLE;
              poll_first <= 1'b0;
              xfer_go    <= 1'b1;
            end else begin
              step <= STEP_IDLE;
              if (op == 2'd3 && record_sector) timed_out <= 1'b0;
            end
          end
          STEP_RECORD: begin
            if (record_valid) begin
              step       <= STEP_IMAGE;
              boot_state <= BOOT_IMAGE;
              xfer_go    <= 1'b1;
            end else begin
              step       <= STEP_IDLE;
              boot_state <= BOOT_INVALID;
            end
          end
          STEP_IMAGE: begin
            // The last CRC bits are folded within the gap, which is longer than a byte
            if (~crc == record[63:32]) begin
              step       <= STEP_HALT;
              boot_state <= BOOT_STARTED;
              boot_start <= 1'b1;
            end else begin
              step       <= STEP_IDLE;
              boot_state <= BOOT_MISMATCH;
            end
          end
          default: ;
        endcase
      end
    end
  end

endmodule
