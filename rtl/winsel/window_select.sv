// Window selection lane

module window_select
  import winsel_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic [1:0][7:0]          blank_factor,

  // Spectrum from the FFT lane
  input  logic                     sp_valid,
  input  logic                     sp_first,
  input  logic                     sp_last,
  input  logic [4:0]               sp_chan,
  input  logic [4:0]               sp_win,
  input  logic                     sp_buf,
  input  logic                     sp_lost,
  input  logic [6:0]               sp_bin,
  input  logic signed [17:0]       sp_re,
  input  logic signed [17:0]       sp_im,

  // Shared channel state
  output logic                     state_rd_req,
  output logic [4:0]               state_rd_chan,
  output logic                     state_rd_open,
  input  logic                     state_rd_grant,
  input  logic                     state_rd_fresh,
  input  logic                     state_rd_rejoin,
  input  channel_state_t           state_rd_data,
  output logic                     state_wr_req,
  output logic [4:0]               state_wr_chan,
  output logic                     state_wr_buf,
  output channel_state_t           state_wr_data,
  input  logic                     state_wr_grant,

  // Decision record
  output logic                     dec_valid,
  output logic [4:0]               dec_chan,
  output logic [4:0]               dec_win,
  output logic                     dec_buf,
  output logic [GUARD_W-1:0]       dec_guard,
  output logic [FLOOR_W-1:0]       dec_floor,
  output logic                     dec_blank,

  // Selected spectrum
  output logic                     ws_valid,
  output logic                     ws_first,
  output logic                     ws_last,
  output logic [4:0]               ws_chan,
  output logic [4:0]               ws_win,
  output logic                     ws_buf,
  output logic                     ws_lost,
  output logic [6:0]               ws_bin,
  output logic signed [17:0]       ws_re,
  output logic signed [17:0]       ws_im,
  output logic                     ws_acc_e,
  output logic                     ws_acc_l
);

  localparam int CAP_W = PRODUCT_W - 4;

  typedef struct packed {
    logic [4:0] chan;
    logic [4:0] win;
    logic       buf_index;
    logic       lost;
    logic [1:0] slot;
  } header_t;

  typedef struct packed {
    header_t    header;
    logic       acc_e;
    logic       acc_l;
  } release_t;

  // Spectrum delay store
  // Three window slots rotate, so a window is read out in natural bin order while the next two
  // are written in whatever order the FFT delivers its bins. The slot being read is never
  // written, so Yosys needs no collision logic (no_rw_check).
  logic [1:0]  write_slot;
  (* no_rw_check *) logic [35:0] delay_ram [512];
  logic [8:0]  read_address;
  logic [35:0] delay_q;
  logic [35:0] delay_q2;

  always_ff @(posedge clk) begin
    if (sp_valid)
      delay_ram[{write_slot, sp_bin}] <= {sp_re, sp_im};
    delay_q  <= delay_ram[read_address];
    delay_q2 <= delay_q;
  end

  always_ff @(posedge clk) begin
    if (rst)
      write_slot <= '0;
    else if (sp_valid && sp_last)
      write_slot <= write_slot == 2'd2 ? 2'd0 : write_slot + 2'd1;
  end

  // Capture window header
  header_t in_header;
  logic    read_pending;
  logic    read_granted;
  logic    read_return;

  always_ff @(posedge clk) begin
    if (sp_valid && sp_first) begin
      in_header.chan      <= sp_chan;
      in_header.win       <= sp_win;
      in_header.buf_index <= sp_buf;
      in_header.lost      <= sp_lost;
      in_header.slot      <= write_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      read_granted <= 1'b0;
      read_return  <= 1'b0;
    end else begin
      read_granted <= read_pending && state_rd_grant;
      read_return  <= read_granted;
      if (sp_valid && sp_first)
        read_pending <= 1'b1;
      else if (state_rd_grant)
        read_pending <= 1'b0;
    end
  end

  assign state_rd_req  = read_pending;
  assign state_rd_chan = in_header.chan;
  assign state_rd_open = in_header.win == 5'd0;

  // Open the slot state
  // A fresh channel, a rejoined antenna, a floor still waiting to be loaded or a previous slot
  // with every window blanked makes this a restart slot.
  channel_state_t in_state;
  logic           opened_slot;
  logic           opened_restart;
  channel_state_t opened_state;

  assign opened_slot    = state_rd_fresh || in_header.win == 5'd0;
  assign opened_restart = state_rd_fresh || state_rd_rejoin || state_rd_data.seed ||
                          state_rd_data.blank_count == 5'(WINDOWS);

  always_comb begin
    opened_state = state_rd_data;
    if (state_rd_fresh)
      opened_state.floor = '0;
    if (opened_slot) begin
      opened_state.restart     = opened_restart;
      opened_state.seed        = opened_restart;
      opened_state.lost_any    = 1'b0;
      opened_state.blank_count = '0;
      opened_state.accept      = '0;
    end
  end

  // Multiply floor by blanking factor
  // A shift-and-add over eight cycles is enough because a window lasts 128 cycles.
  logic [PRODUCT_W-1:0] in_product;
  logic [PRODUCT_W-1:0] multiplicand;
  logic [7:0]           multiplier;
  logic [3:0]           multiply_count;
  logic                 in_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      multiply_count <= '0;
      in_ready       <= 1'b0;
    end else if (read_return) begin
      multiply_count <= 4'd8;
      in_ready       <= 1'b0;
    end else if (multiply_count != 0) begin
      multiply_count <= multiply_count - 4'd1;
      in_ready       <= multiply_count == 4'd1;
    end else if (sp_valid && sp_first) begin
      in_ready <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_return) begin
      in_state     <= opened_state;
      multiplicand <= PRODUCT_W'(opened_state.floor);
      multiplier   <= blank_factor[in_header.buf_index];
      in_product   <= '0;
    end else begin
      if (multiplier[0])
        in_product <= in_product + multiplicand;
      multiplicand <= multiplicand << 1;
      multiplier   <= multiplier >> 1;
    end
  end

  // Hand window over to decision
  header_t              held_header;
  channel_state_t       held_state;
  logic [PRODUCT_W-1:0] held_product;
  logic                 held_busy;
  logic                 release_done;

  always_ff @(posedge clk) begin
    if (sp_valid && sp_last) begin
      held_header  <= in_header;
      held_state   <= in_state;
      held_product <= in_product;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held_busy <= 1'b0;
    end else if (sp_valid && sp_last) begin
      held_busy <= 1'b1;
`ifndef SYNTHESIS
      assert (in_ready && !held_busy)
        else $error("window_select: window ended before its state was ready");
`endif
    end else if (release_done) begin
      held_busy <= 1'b0;
    end
  end

  // Queue guard bins
  localparam int QUEUE_DEPTH = 16;

  typedef struct packed {
    logic               window_end;
    logic               guard;
    logic signed [17:0] re;
    logic signed [17:0] im;
  } guard_entry_t;

  guard_entry_t queue [QUEUE_DEPTH];
  guard_entry_t queue_head;
  logic [3:0]   queue_write;
  logic [3:0]   queue_read;
  logic [4:0]   queue_count;
  logic         guard_bin;
  logic         queue_push;
  logic         queue_pop;
  logic         square_phase;
  logic         square_guard;
  logic         square_end_pending;
  logic signed [17:0] square_im;

  assign guard_bin  = sp_bin >= 7'd57 && sp_bin <= 7'd71;
  assign queue_push = sp_valid && (guard_bin || sp_last);
  assign queue_pop  = !square_phase && queue_count != 0;
  assign queue_head = queue[queue_read];

  always_ff @(posedge clk) begin
    if (queue_push)
      queue[queue_write] <= {sp_last, guard_bin, sp_re, sp_im};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write <= '0;
      queue_read  <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push)
        queue_write <= queue_write + 4'd1;
      if (queue_pop)
        queue_read <= queue_read + 4'd1;
      queue_count <= queue_count + 5'(queue_push) - 5'(queue_pop);
`ifndef SYNTHESIS
      assert (!(queue_push && queue_count == 5'(QUEUE_DEPTH)))
        else $error("window_select: guard queue overflow");
`endif
    end
  end

  // Square real then imaginary part
  logic signed [17:0] operand;
  logic               operand_valid;
  logic               operand_end;
  logic signed [35:0] block_square;
  logic [35:0]        square;
  logic [2:0]         product_valid;
  logic [2:0]         product_end;
  logic               square_valid;
  logic               square_end;
  logic [GUARD_W-1:0] guard_sum;
  logic [GUARD_W-1:0] guard_total;
  logic [GUARD_W-1:0] guard_final;
  logic               guard_done;

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      square_guard       <= queue_head.guard;
      square_end_pending <= queue_head.window_end;
      square_im          <= queue_head.im;
    end
    operand <= queue_pop ? queue_head.re : square_im;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      square_phase  <= 1'b0;
      operand_valid <= 1'b0;
      operand_end   <= 1'b0;
    end else if (queue_pop) begin
      square_phase  <= 1'b1;
      operand_valid <= queue_head.guard;
      operand_end   <= 1'b0;
    end else if (square_phase) begin
      square_phase  <= 1'b0;
      operand_valid <= square_guard;
      operand_end   <= square_end_pending;
    end else begin
      operand_valid <= 1'b0;
      operand_end   <= 1'b0;
    end
  end

  // Form square in DSP block
  // The block holds the operand and product registers, and one more fabric register lets it
  // sit anywhere in the multiplier columns. The marks therefore take three stages.
  dsp_mult square_multiply (.clk, .a(operand), .b(operand), .p(block_square));

  always_ff @(posedge clk) begin
    square <= block_square;
    if (rst) begin
      product_valid <= '0;
      product_end   <= '0;
    end else begin
      product_valid <= {product_valid[1:0], operand_valid};
      product_end   <= {product_end[1:0], operand_end};
    end
  end

  assign square_valid = product_valid[2];
  assign square_end   = product_end[2];

  // Sum guard power
  assign guard_total = guard_sum + (square_valid ? GUARD_W'(square) : '0);

  always_ff @(posedge clk) begin
    if (square_end)
      guard_final <= guard_total;
    if (rst) begin
      guard_sum  <= '0;
      guard_done <= 1'b0;
    end else begin
      guard_done <= square_end;
      if (square_end)
        guard_sum <= '0;
      else if (square_valid)
        guard_sum <= guard_total;
    end
  end

  // Compare with floor
  logic               compare_valid;
  logic [GUARD_W-1:0] compare_guard;
  logic [GUARD_W-1:0] compare_min;
  logic               compare_blank;
  logic [CAP_W-1:0]   floor_cap;

  assign floor_cap = held_product[PRODUCT_W-1:4];

  always_ff @(posedge clk) begin
    if (rst)
      compare_valid <= 1'b0;
    else
      compare_valid <= guard_done;
    compare_guard <= guard_final;
    compare_blank <= PRODUCT_W'({guard_final, 4'b0}) > held_product;
    compare_min   <= CAP_W'(guard_final) < floor_cap ? guard_final : GUARD_W'(floor_cap);
  end

  // Step floor toward capped guard power
  logic                      step_valid;
  logic signed [FLOOR_W+1:0] step_difference;
  logic [GUARD_W-1:0]        step_guard;
  logic                      step_blank;

  always_ff @(posedge clk) begin
    if (rst)
      step_valid <= 1'b0;
    else
      step_valid <= compare_valid;
    step_difference <= $signed({2'b0, FLOOR_W'(compare_min)}) - $signed({2'b0, held_state.floor});
    step_guard      <= compare_guard;
    step_blank      <= compare_blank;
  end

  // Decide window
  logic [FLOOR_W-1:0] floor_next;
  logic               blank;
  logic               accepted;
  channel_state_t     next_state;
  logic [WINDOWS-1:0] window_bit;

  assign floor_next = held_state.floor + FLOOR_W'(step_difference >>> 3);
  assign blank      = !held_header.lost && !held_state.restart && step_blank;
  assign accepted   = !held_header.lost && !blank;
  assign window_bit = WINDOWS'(1) << held_header.win;

  always_comb begin
    next_state = held_state;
    if (!held_header.lost) begin
      next_state.floor = held_state.seed ? FLOOR_W'(step_guard) : floor_next;
      next_state.seed  = 1'b0;
    end
    next_state.lost_any                = held_state.lost_any || held_header.lost;
    next_state.blank_count             = held_state.blank_count + 5'(blank);
    next_state.accept                  = accepted ? held_state.accept | window_bit
                                                  : held_state.accept & ~window_bit;
  end

  // Write state back
  release_t release_entry;
  logic     release_push;

  always_ff @(posedge clk) begin
    if (rst) begin
      state_wr_req <= 1'b0;
      release_push <= 1'b0;
      release_done <= 1'b0;
      dec_valid    <= 1'b0;
    end else begin
      release_push <= step_valid;
      release_done <= step_valid;
      dec_valid    <= step_valid;
      if (step_valid) begin
        state_wr_req <= 1'b1;
`ifndef SYNTHESIS
        assert (!state_wr_req) else $error("window_select: state write still pending");
`endif
      end else if (state_wr_grant) begin
        state_wr_req <= 1'b0;
      end
    end
    if (step_valid) begin
      state_wr_chan <= held_header.chan;
      state_wr_buf  <= held_header.buf_index;
      state_wr_data <= next_state;
      release_entry.header <= held_header;
      release_entry.acc_e  <= accepted && held_header.win <= 5'd25;
      release_entry.acc_l  <= accepted && held_header.win >= 5'd3;
      dec_chan  <= held_header.chan;
      dec_win   <= held_header.win;
      dec_buf   <= held_header.buf_index;
      dec_guard <= step_guard;
      dec_floor <= next_state.floor;
      dec_blank <= blank;
    end
  end

  // Queue released windows
  release_t release_queue [2];
  logic     release_read;
  logic     release_write;
  logic [1:0] release_count;
  logic     out_start;

  always_ff @(posedge clk) begin
    if (release_push)
      release_queue[release_write] <= release_entry;
    if (rst) begin
      release_read  <= 1'b0;
      release_write <= 1'b0;
      release_count <= '0;
    end else begin
      if (release_push)
        release_write <= !release_write;
      if (out_start)
        release_read <= !release_read;
      release_count <= release_count + 2'(release_push) - 2'(out_start);
`ifndef SYNTHESIS
      assert (!(release_push && release_count == 2'd2))
        else $error("window_select: release queue overflow");
`endif
    end
  end

  // Read delayed window in bin order
  release_t   out_entry;
  logic       out_busy;
  logic [6:0] out_bin;

  assign out_start    = !out_busy && release_count != 0;
  assign read_address = {out_entry.header.slot, out_bin};

  always_ff @(posedge clk) begin
    if (out_start)
      out_entry <= release_queue[release_read];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_busy <= 1'b0;
      out_bin  <= '0;
    end else if (out_start) begin
      out_busy  <= 1'b1;
      out_bin   <= '0;
    end else if (out_busy) begin
      out_bin <= out_bin + 7'd1;
      if (out_bin == 7'd127)
        out_busy <= 1'b0;
    end
  end

  // Align side fields with store output
  release_t   align_entry;
  release_t   align_entry_late;
  logic [1:0] align_valid;
  logic [6:0] align_bin [2];

  always_ff @(posedge clk) begin
    if (rst)
      align_valid <= '0;
    else
      align_valid <= {align_valid[0], out_busy};
    align_entry      <= out_entry;
    align_entry_late <= align_entry;
    align_bin[0]   <= out_bin;
    align_bin[1]   <= align_bin[0];
  end

  // Rotate even windows
  logic               negate;
  logic signed [17:0] delayed_re;
  logic signed [17:0] delayed_im;

  assign negate     = !align_entry_late.header.win[0] && align_bin[1][0];
  assign delayed_re = delay_q2[35:18];
  assign delayed_im = delay_q2[17:0];

  always_ff @(posedge clk) begin
    if (rst)
      ws_valid <= 1'b0;
    else
      ws_valid <= align_valid[1];
    ws_first <= align_bin[1] == 7'd0;
    ws_last  <= align_bin[1] == 7'd127;
    ws_chan  <= align_entry_late.header.chan;
    ws_win   <= align_entry_late.header.win;
    ws_buf   <= align_entry_late.header.buf_index;
    ws_lost  <= align_entry_late.header.lost;
    ws_bin   <= align_bin[1];
    ws_re    <= negate ? -delayed_re : delayed_re;
    ws_im    <= negate ? -delayed_im : delayed_im;
    ws_acc_e <= align_entry_late.acc_e;
    ws_acc_l <= align_entry_late.acc_l;
  end

endmodule
