// Reports of slots lost to a DSP reset

module lost_reports #(
  parameter int REPORT_WORDS = 16,
  parameter int SLOT_CYCLES  = 62500
) (
  input  logic        clk,
  input  logic        rst,

  // DSP domain as seen from the host
  input  logic        dsp_in_reset,
  input  logic        slot_started,

  // Accesses to the occasion table block answered OKAY
  input  logic        table_write,
  input  logic [3:0]  table_word,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] table_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // Reports committed by the frame store
  input  logic        committed,
  input  logic        committed_flagged,
  input  logic [31:0] committed_slot,
  input  logic [1:0]  committed_occasion,

  // Flagged report words towards the frame store
  input  logic        store_reset,
  input  logic        flagged_left,
  output logic        active,
  output logic        out_valid,
  output logic [33:0] out_data,
  input  logic        out_ready
);

  localparam int WORD_BITS  = $clog2(REPORT_WORDS);
  localparam int PHASE_BITS = $clog2(SLOT_CYCLES);
  localparam int COMMIT_WORD = 13;

  typedef struct packed {
    logic [3:0]      enable;
    logic [3:0][6:0] root0;
    logic [3:0][6:0] root1;
    logic [15:0]     generation;
  } slot_table_t;

  function automatic slot_table_t reset_table();
    slot_table_t t;
    t.enable     = 4'hf;
    t.root0      = {7'd88, 7'd59, 7'd30, 7'd1};
    t.root1      = '0;
    t.generation = '0;
    return t;
  endfunction

  // Register the DSP reset and its start
  // The copy of the DSP reset comes from a synchronizer, so one more stage only adds a cycle to
  // its latency, and the unit sees it uniformly through dsp_reset. The start of a reset is a
  // register of its own, so the slot-start take and the cursor logic that it blocks start from
  // flip-flops placed beside them. An occasion table write answered OKAY needs the DSP register
  // bridge out of its clear and a request and an answer across the two clocks after the DSP
  // reset ends, which takes longer than the five host cycles that dsp_reset trails the DSP
  // reset's release, so no such write meets the mirror while dsp_reset is still high.
  logic dsp_reset, reset_begins;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      dsp_reset    <= 1'b0;
      reset_begins <= 1'b0;
    end else begin
      dsp_reset    <= dsp_in_reset;
      reset_begins <= dsp_in_reset && !dsp_reset;
    end
  end

  // Mirror the shadow and committed table
  // Only the fields that a flagged report carries are kept. The DSP reset
  // returns both copies to their reset values, as it does in the scheduler.
  slot_table_t shadow, committed_table;
  slot_table_t [1:0] slot_table;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      shadow          <= reset_table();
      committed_table <= reset_table();
    end else if (dsp_reset) begin
      shadow          <= reset_table();
      committed_table <= reset_table();
    end else if (table_write) begin
      if (table_word < 4'd4) begin
        shadow.enable[table_word[1:0]] <= table_data[31];
        shadow.root0[table_word[1:0]]  <= table_data[6:0];
        shadow.root1[table_word[1:0]]  <= table_data[14:8];
      end
      if (table_word == 4'(COMMIT_WORD) && table_data[0]) begin
        committed_table            <= shadow;
        committed_table.generation <= committed_table.generation + 16'd1;
      end
    end
  end

  // Follow the slots of the running DSP
  // run_slot counts the slots of the current DSP run as the scheduler does,
  // and offset maps them onto the counts that flagged reports carry. The
  // first real report of a run sets offset to zero.
  typedef enum logic [2:0] {RUN, SEND_LOST, OUTAGE, SEND_OUTAGE} state_t;

  state_t                state;
  logic                  run_started, timing_known, restart_pending, due;
  logic [31:0]           run_slot, offset, cursor_slot;
  logic [2:0]            cursor_occasion;
  logic [PHASE_BITS-1:0] phase;
  logic [WORD_BITS-1:0]  word;
  logic                  last_word, slot_done, take_start;
  logic                  cursor_behind, cursor_ahead, cursor_at_run;
  logic [31:0]           flag_count;
  logic                  redoing, cursor_before_redo, outage_slot_due;
  logic [31:0]           redo_last;

  // Compare and add the 32-bit counts a cycle ahead
  // The results are used at a slot start, at the start of a DSP reset, at the end of a flagged
  // slot and from the second word of a flagged report on. Reports commit about 100 us after a
  // slot start, and a flagged slot ends only in a settled cycle, so the cursor does not move in
  // the cycle before a use, and the host clock reaches 192 MHz alone.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      cursor_behind <= 1'b0;
      cursor_ahead  <= 1'b0;
      cursor_at_run <= 1'b0;
      flag_count    <= '0;
      cursor_before_redo <= 1'b0;
    end else begin
      cursor_behind <= cursor_slot < run_slot;
      cursor_ahead  <= cursor_slot > run_slot;
      cursor_at_run <= cursor_slot == run_slot;
      flag_count    <= cursor_slot + offset;
      cursor_before_redo <= cursor_slot < redo_last;
    end
  end

  // Form the cursor after each real report a cycle ahead
  // The store takes the slot count and occasion from the second and third words of a report and
  // commits at the sixteenth, so both hold for many cycles before every commit, and the commit
  // itself only selects these registers.
  logic [31:0] next_slot;
  logic [2:0]  next_occasion;

  always_ff @(posedge clk) begin
    next_slot     <= committed_slot + {31'd0, committed_occasion == 2'd3};
    next_occasion <= committed_occasion == 2'd3 ? 3'd0 : {1'b0, committed_occasion + 2'd1};
  end

`ifndef SYNTHESIS
  // Check that the slot count and occasion held before each commit
  logic [31:0] last_slot;
  logic [1:0]  last_occasion;

  always @(posedge clk) begin
    last_slot     <= committed_slot;
    last_occasion <= committed_occasion;
    if (!rst && committed && (committed_slot != last_slot || committed_occasion != last_occasion))
      $error("lost_reports: slot count or occasion changed in the cycle before a commit");
  end
`endif

  // Keep the position of every flagged report until its frame has left
  // A host reset clears the store and the register slice, so the flagged reports held there
  // are formed again from the oldest position kept. Up to nine can be held, eight frames in
  // the store and one in the slice, so sixteen entries never fill.
  localparam int HELD_LOG2 = 4;

  typedef struct packed {
    logic        lost;
    logic [31:0] slot;
    logic [1:0]  occasion;
  } position_t;

  position_t          held_position [1 << HELD_LOG2];
  position_t          held_head;
  logic [HELD_LOG2:0] held_first, held_next;
  logic               held_any, frame_left, store_released, store_was_reset, formed;

  assign formed         = out_valid && out_ready && last_word;
  assign store_released = store_was_reset && !store_reset;

  always_ff @(posedge clk) begin
    if (formed)
      held_position[held_next[HELD_LOG2-1:0]] <= {state == SEND_LOST, cursor_slot, cursor_occasion[1:0]};
  end

  // Read the oldest position a cycle ahead
  // A host reset lasts at least the three cycles of its synchronizer, and only its first cycle
  // can still see a frame leave, so the head and held_any have settled at its release.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      held_first      <= '0;
      held_next       <= '0;
      held_any        <= 1'b0;
      held_head       <= '0;
      frame_left      <= 1'b0;
      store_was_reset <= 1'b0;
    end else begin
      frame_left      <= flagged_left;
      store_was_reset <= store_reset;
      held_any        <= held_first != held_next;
      held_head       <= held_position[held_first[HELD_LOG2-1:0]];
      if (frame_left) held_first <= held_first + 1'b1;
      if (store_released) held_next <= held_first;
      else if (formed)    held_next <= held_next + 1'b1;
    end
  end

`ifndef SYNTHESIS
  // Check the held positions against the frames
  always @(posedge clk) begin
    if (!rst && formed && held_next - held_first == (HELD_LOG2+1)'(1 << HELD_LOG2))
      $error("lost_reports: more than %0d flagged reports held", 1 << HELD_LOG2);
    if (!rst && frame_left && held_first == held_next)
      $error("lost_reports: a flagged frame left that was not held");
    if (!rst && held_any && state == RUN)
      $error("lost_reports: flagged reports held while a run reports");
  end
`endif

  // Register the slot start
  // The pulse comes from a synchronizer, so one more cycle only adds to its
  // latency, and take_start and the selects that it drives then start from
  // registers.
  logic slot_seen;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) slot_seen <= 1'b0;
    else     slot_seen <= slot_started;
  end

  assign take_start   = (slot_seen || restart_pending)
                        && (state == RUN || state == OUTAGE) && !reset_begins && !held_any;

  // Keep the half-way point of a due outage slot
  // After a host reset the held reports are formed again, and that can run across the half-way
  // point, so the slot is flagged as soon as the unit is back in OUTAGE.
  logic half_way, half_passed;

  assign half_way        = due && phase == PHASE_BITS'(SLOT_CYCLES / 2) && !slot_seen;
  assign outage_slot_due = (half_way || (due && half_passed)) && !slot_seen;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)                                          half_passed <= 1'b0;
    else if (take_start || (state == OUTAGE && outage_slot_due)) half_passed <= 1'b0;
    else if (half_way && state != OUTAGE)             half_passed <= 1'b1;
  end

  assign last_word     = word == WORD_BITS'(REPORT_WORDS - 1);
  assign slot_done     = cursor_occasion[2];

  assign active = state == SEND_LOST || state == SEND_OUTAGE;

  // Select the table entry at the cursor a cycle ahead
  // The selection follows the cursor one cycle late, and a report uses it only while settled is
  // high. Every cursor move, entry to a sending state, table commit and start of a DSP reset
  // clears settled for one cycle, and the slot copies are reloaded only outside the sending
  // states. A settled cycle therefore sees the inputs of the cycle before, so the registers equal
  // the same-cycle select.
  slot_table_t cursor_table;
  logic        settled, selected_enabled, table_changes;
  logic [15:0] selected_generation;
  logic [6:0]  selected_root0, selected_root1;

  assign cursor_table  = state == SEND_LOST ? slot_table[cursor_slot[0]] : committed_table;
  assign table_changes = reset_begins || (table_write && table_word == 4'(COMMIT_WORD));

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      selected_enabled    <= 1'b0;
      selected_generation <= '0;
      selected_root0      <= '0;
      selected_root1      <= '0;
    end else begin
      selected_enabled    <= !cursor_occasion[2] && cursor_table.enable[cursor_occasion[1:0]];
      selected_generation <= cursor_table.generation;
      selected_root0      <= cursor_table.root0[cursor_occasion[1:0]];
      selected_root1      <= cursor_table.root1[cursor_occasion[1:0]];
    end
  end

`ifndef SYNTHESIS
  // Check the selection against the same-cycle select
  always @(posedge clk) begin
    if (!rst && active && settled
        && (selected_enabled != (!cursor_occasion[2] && cursor_table.enable[cursor_occasion[1:0]])
            || selected_generation != cursor_table.generation
            || selected_root0 != cursor_table.root0[cursor_occasion[1:0]]
            || selected_root1 != cursor_table.root1[cursor_occasion[1:0]]))
      $error("lost_reports: selection differs from the table entry at the cursor");
  end
`endif

  // Form the words of a flagged report
  always_comb begin
    logic [1:0] o;
    o = cursor_occasion[1:0];
    out_data = '0;
    out_data[33] = word == '0;
    out_data[32] = last_word;
    unique case (word)
      WORD_BITS'(0):  out_data[31:0] = 32'h02010010;
      WORD_BITS'(1):  out_data[31:0] = flag_count;
      WORD_BITS'(2):  out_data[31:0] = {o, selected_generation, 14'h0004};
      WORD_BITS'(3):  out_data[31:0] = 32'h00ff0000;
      WORD_BITS'(6):  out_data[31:0] = {5'd0, o, 1'b0, 1'b0, selected_root0, 16'd0};
      WORD_BITS'(11): out_data[31:0] = {5'd0, o, 1'b1, 1'b0, selected_root1, 16'd0};
      default: ;
    endcase
  end

  assign out_valid = active && settled && selected_enabled;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state           <= RUN;
      run_started     <= 1'b0;
      timing_known    <= 1'b0;
      restart_pending <= 1'b0;
      due             <= 1'b0;
      run_slot        <= '0;
      offset          <= '0;
      cursor_slot     <= '0;
      cursor_occasion <= '0;
      phase           <= '0;
      settled         <= 1'b0;
      word            <= '0;
      slot_table      <= {reset_table(), reset_table()};
      redoing         <= 1'b0;
      redo_last       <= '0;
    end else begin
      settled       <= !table_changes;

      // Time slot periods from the last slot start, also through an outage
      if (slot_seen) begin
        phase <= '0;
      end else if (timing_known) begin
        phase <= phase == PHASE_BITS'(SLOT_CYCLES - 1) ? '0 : phase + 1'b1;
        if (state != RUN && phase == PHASE_BITS'(SLOT_CYCLES - 1)) due <= 1'b1;
      end

      if (slot_seen && !take_start) restart_pending <= 1'b1;

      // Load each slot's copy at its start
      if (take_start) begin
        restart_pending <= 1'b0;
        timing_known    <= 1'b1;
        due             <= 1'b0;
        run_started     <= 1'b1;
        state           <= RUN;
        if (!run_started) begin
          run_slot        <= '0;
          offset          <= cursor_slot + offset;
          cursor_slot     <= '0;
          cursor_occasion <= '0;
          slot_table[0]   <= committed_table;
        end else begin
          run_slot                   <= run_slot + 1'b1;
          slot_table[~run_slot[0]]   <= committed_table;

          // Never keep the cursor on a slot whose copy is reloaded
          if (cursor_behind) begin
            cursor_slot     <= run_slot;
            cursor_occasion <= '0;
          end
        end
      end

      // Report the slots that the reset takes, then each slot of the outage
      unique case (state)
        RUN: begin
          if (reset_begins) begin
            state       <= run_started && !cursor_ahead ? SEND_LOST
                         : (timing_known ? OUTAGE : RUN);
            if (run_started && cursor_ahead) begin
              cursor_slot     <= run_slot + 1'b1;
              cursor_occasion <= '0;
            end
            run_started <= 1'b0;
            settled     <= 1'b0;
            word        <= '0;
          end
        end
        OUTAGE: begin
          if (outage_slot_due) begin
            state   <= SEND_OUTAGE;
            due     <= 1'b0;
            settled <= 1'b0;
            word    <= '0;
          end
        end
        default: begin
          if (store_reset) begin
            word <= '0;
          end else if (settled) begin
            if (slot_done) begin
              settled         <= 1'b0;
              cursor_occasion <= '0;
              cursor_slot     <= cursor_slot + 1'b1;
              if (state != SEND_LOST || cursor_at_run) begin
                state   <= redoing && cursor_before_redo ? SEND_OUTAGE : OUTAGE;
                redoing <= redoing && cursor_before_redo;
              end
            end else if (!selected_enabled) begin
              settled         <= 1'b0;
              cursor_occasion <= cursor_occasion + 1'b1;
            end else if (out_ready) begin
              word <= word + 1'b1;
              if (last_word) begin
                settled         <= 1'b0;
                word            <= '0;
                cursor_occasion <= cursor_occasion + 1'b1;
              end
            end
          end
        end
      endcase

      // Form the flagged reports that a host reset cleared again
      // Lost slots come from their own copies, outage slots up to redo_last from the committed
      // copy as it stands now. SEND_LOST itself runs on to the slot in progress. A cursor in
      // OUTAGE with reports held has flagged at least one slot, so it is never zero here.
      if (store_released && held_any) begin
        state           <= held_head.lost ? SEND_LOST : SEND_OUTAGE;
        cursor_slot     <= held_head.slot;
        cursor_occasion <= {1'b0, held_head.occasion};
        redoing         <= state != SEND_LOST;
        redo_last       <= state == SEND_OUTAGE || outage_slot_due ? cursor_slot : cursor_slot - 1'b1;
        settled         <= 1'b0;
        word            <= '0;
      end

      // Move the cursor past each real report
      // The move comes last, so that the commit only drives the final select. No case above
      // assigns the cursor in RUN without the start of a DSP reset.
      if (committed && !committed_flagged && state == RUN && !reset_begins) begin
        offset          <= '0;
        cursor_slot     <= next_slot;
        cursor_occasion <= next_occasion;
      end
    end
  end

endmodule
