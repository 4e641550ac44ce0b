// 25-series SPI flash model

module spi_flash_model #(
  parameter realtime T_VALID   = 8.0,     // clock low to output valid, ns
  parameter realtime T_PROGRAM = 20000.0, // page program, ns, shortened
  parameter realtime T_ERASE   = 40000.0  // sector erase, ns, shortened
) (
  input  logic sck,
  input  logic cs_n,
  input  logic mosi,
  output logic miso
);

  localparam int PAGE   = 256;
  localparam int SECTOR = 4096;

  // Content and state of every touched byte, untouched bytes are unknown
  typedef enum byte {UNKNOWN, ERASED, PROGRAMMED} cell_t;
  byte   memory [int];
  cell_t state  [int];

  int    faults = 0;
  int    programs = 0, erases = 0, reads = 0;
  string fault_text [$];
  int    lowest_change = 32'h7fffffff;

  bit    write_enable = 0, busy = 0, stuck = 0;
  int    bit_count, byte_count;
  byte   shift_in, command, out_byte;
  int    address, page_base, program_bytes;
  byte   page_data [int];
  bit    program_wrapped;
  bit    out_pending, out_unknown;
  int    out_address;
  logic  next_bit;

  initial miso = 1'b0;

  function automatic void flag(input string text);
    faults++;
    fault_text.push_back(text);
    $display("flash model: FAULT %s at %0t", text, $time);
  endfunction

  // Back door for the bench
  function automatic void preset_erase(input int sector_address);
    for (int i = 0; i < SECTOR; i++) begin
      memory[sector_address + i] = 8'hff;
      state[sector_address + i]  = ERASED;
    end
  endfunction

  function automatic void preset_byte(input int byte_address, input byte value);
    memory[byte_address] = value;
    state[byte_address]  = PROGRAMMED;
  endfunction

  function automatic byte peek(input int byte_address);
    return memory.exists(byte_address) ? memory[byte_address] : 8'hxx;
  endfunction

  // The part loads the next byte before the master clocks it, so an unknown byte is flagged
  // only once its first bit is clocked.
  function automatic byte read_byte(input int byte_address);
    out_pending = 1;
    out_address = byte_address;
    out_unknown = !state.exists(byte_address) || state[byte_address] == UNKNOWN;
    return out_unknown ? 8'h00 : memory[byte_address];
  endfunction

  function automatic byte status_byte();
    return {6'd0, write_enable, busy};
  endfunction

  // Start of a command
  always @(negedge cs_n) begin
    bit_count  = 0;
    byte_count = 0;
    command    = 8'h00;
    address    = 0;
    program_bytes = 0;
    program_wrapped = 0;
    page_data.delete();
    out_pending = 0;
  end

  // Take MOSI on the rising clock
  always @(posedge sck) begin
    if (!cs_n && out_pending) begin
      if (out_unknown) flag($sformatf("read of 0x%06x, neither erased nor programmed", out_address));
      out_pending = 0;
    end
    if (!cs_n) begin
      shift_in = {shift_in[6:0], mosi};
      bit_count++;
      if (bit_count % 8 == 0) begin
        if (byte_count == 0) begin
          command = shift_in;
          if (busy && command != 8'h05) flag($sformatf("command 0x%02x while busy", command));
        end else if (byte_count <= 3 && command inside {8'h03, 8'h02, 8'h20}) begin
          address = (address << 8) | int'(shift_in);
        end else if (command == 8'h02) begin
          if (program_bytes == 0) page_base = address & ~(PAGE - 1);
          if ((address & (PAGE - 1)) + program_bytes >= PAGE) program_wrapped = 1;
          page_data[page_base + ((address + program_bytes) & (PAGE - 1))] = shift_in;
          program_bytes++;
        end
        byte_count++;
      end
    end
  end

  // Drive MISO after the falling clock
  always @(negedge sck) begin
    if (!cs_n && bit_count % 8 == 0) begin
      if (command == 8'h05 && byte_count >= 1) begin
        out_byte = status_byte();
      end else if (command == 8'h03 && byte_count >= 4) begin
        out_byte = read_byte((address + byte_count - 4) & 24'hffffff);
        reads++;
      end else begin
        out_byte = 8'h00;
      end
    end
    if (!cs_n) begin
      next_bit = out_byte[7 - bit_count % 8];
      miso <= #(T_VALID) next_bit;
    end
  end

  // Act on the end of a command
  always @(posedge cs_n) begin
    if (bit_count % 8 != 0 && command inside {8'h06, 8'h02, 8'h20})
      flag($sformatf("command 0x%02x ended after %0d bits", command, bit_count));
    else if (command == 8'h06 && byte_count == 1 && !busy)
      write_enable = 1;
    else if (command == 8'h02 && byte_count > 4 && !busy) begin
      if (!write_enable) flag($sformatf("program of 0x%06x without write enable", address));
      else begin
        if (program_wrapped) flag($sformatf("program from 0x%06x across a page boundary", address));
        foreach (page_data[a]) begin
          if (!state.exists(a) || state[a] == UNKNOWN) memory[a] = 8'hff;
          memory[a] = memory[a] & page_data[a];
          state[a]  = PROGRAMMED;
          if (a < lowest_change) lowest_change = a;
        end
        programs++;
        start_busy(T_PROGRAM);
      end
    end else if (command == 8'h20 && byte_count == 4 && !busy) begin
      if (!write_enable) flag($sformatf("erase of 0x%06x without write enable", address));
      else begin
        for (int i = 0; i < SECTOR; i++) begin
          memory[(address & ~(SECTOR - 1)) + i] = 8'hff;
          state[(address & ~(SECTOR - 1)) + i]  = ERASED;
        end
        if ((address & ~(SECTOR - 1)) < lowest_change) lowest_change = address & ~(SECTOR - 1);
        erases++;
        start_busy(T_ERASE);
      end
    end
    miso <= #(T_VALID) 1'b0;
  end

  // Hold the busy bit past the operation's own time while the bench sets stuck
  task automatic start_busy(input realtime duration);
    busy = 1;
    fork
      begin
        #(duration);
        while (stuck) #1000;
        busy = 0;
        write_enable = 0;
      end
    join_none
  endtask

endmodule
