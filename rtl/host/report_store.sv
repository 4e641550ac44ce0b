// Report frame store

module report_store #(
  parameter int REPORT_WORDS = 16,
  parameter int FRAMES_LOG2  = 3
) (
  input  logic        clk,
  input  logic        rst,

  // Words from the crossing, flagged marks a word of a flagged report
  input  logic        in_valid,
  input  logic [33:0] in_data,
  output logic        in_ready,
  input  logic        dsp_in_reset,
  input  logic        flagged,

  // Committed frames towards the transmitter
  output logic        frame_ready,
  input  logic [$clog2(REPORT_WORDS)-1:0] read_word,
  output logic [31:0] read_data,
  input  logic        frame_done,
  input  logic        frame_left,
  output logic        sent,
  output logic        flagged_left,

  output logic        writing,
  output logic [7:0]  discarded_count,

  // Slot count and occasion of each committed report
  output logic        committed,
  output logic [31:0] committed_slot,
  output logic [1:0]  committed_occasion
);

  localparam int WORD_BITS = $clog2(REPORT_WORDS);
  localparam int FRAMES    = 1 << FRAMES_LOG2;

  // Leave out the block RAM's bypass of a same-address write
  // A word is never written at the address being read while a frame is
  // sent, because that needs all frames held and a full store takes no word.
  (* no_rw_check *) logic [31:0] memory [FRAMES * REPORT_WORDS];
  logic [FRAMES-1:0] acknowledge, flagged_frame;

  logic [FRAMES_LOG2:0]  write_frame, read_frame;
  logic [WORD_BITS-1:0]  write_word;
  logic                  dropping, first, last, accept, last_word, commit;
  logic                  expect_last;

  assign first     = in_data[33];
  assign last      = in_data[32];
  assign accept    = in_valid && in_ready;
  assign last_word = write_word == WORD_BITS'(REPORT_WORDS - 1);
  assign commit    = accept && !first && last && expect_last;

  // Register the ready from the frames held after this cycle
  // A frame freed by the transmitter is seen a cycle late, which only
  // delays the next word, and a commit that fills the store clears the
  // ready at once, so no word is ever accepted into a full store.
  logic [FRAMES_LOG2:0] held;

  assign held = write_frame - read_frame;

  always_ff @(posedge clk or posedge rst) begin
    if (rst)         in_ready <= 1'b0;
    else if (commit) in_ready <= held != (FRAMES_LOG2+1)'(FRAMES - 1);
    else             in_ready <= held != (FRAMES_LOG2+1)'(FRAMES);
  end

`ifndef SYNTHESIS
  // Check that a full store takes no word
  always @(posedge clk) begin
    if (!rst && accept && held == (FRAMES_LOG2+1)'(FRAMES))
      $error("report_store: word accepted with all %0d frames held", FRAMES);
  end

  // Check the last word mark against the word count
  always @(posedge clk) begin
    if (!rst && expect_last != (writing && last_word))
      $error("report_store: expect_last differs from the word count");
  end
`endif

  // Commit the write pointer after a whole report only
  // Words are discarded until a first word arrives, so a report cut by a
  // reset of either side never reaches the transmitter. expect_last marks
  // the last word ahead, which keeps the word compare off the commit and so
  // off the lost-slot cursor that the commit moves.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      write_frame     <= '0;
      write_word      <= '0;
      writing         <= 1'b0;
      expect_last     <= 1'b0;
      dropping        <= 1'b0;
      discarded_count <= '0;
    end else if (accept) begin
      expect_last <= 1'b0;
      if (first) begin
        writing     <= 1'b1;
        write_word  <= WORD_BITS'(1);
        expect_last <= REPORT_WORDS == 2;
      end else if (commit) begin
        writing     <= 1'b0;
        write_word  <= '0;
        write_frame <= write_frame + 1'b1;
      end else if (writing && !last && !last_word) begin
        write_word  <= write_word + 1'b1;
        expect_last <= write_word == WORD_BITS'(REPORT_WORDS - 2);
      end else begin
        writing    <= 1'b0;
        write_word <= '0;
      end

      // Count each dropped report once, the tail of a long one included
      if (first || last) dropping <= 1'b0;
      else if (writing && last_word) dropping <= 1'b1;

      if (((first && writing) || (!first && last && !commit && !dropping)
           || (!first && writing && !last && last_word))
          && discarded_count != '1) begin
        discarded_count <= discarded_count + 8'd1;
      end
    end
  end

  assign committed = commit;

  always_ff @(posedge clk) begin
    if (accept && writing && write_word == WORD_BITS'(1)) committed_slot     <= in_data[31:0];
    if (accept && writing && write_word == WORD_BITS'(2)) committed_occasion <= in_data[31:30];
  end

  always_ff @(posedge clk) begin
    if (accept && (first || writing)) begin
      memory[{write_frame[FRAMES_LOG2-1:0], first ? WORD_BITS'(0) : write_word}] <= in_data[31:0];
    end
  end

  // Acknowledge only frames of the current DSP run
  // Frames held across a DSP reset are still sent, but the sender that
  // stored them has been cleared, so no acknowledge may reach it. Flagged
  // reports were never in the sender and are not acknowledged either.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      acknowledge <= '0;
    end else if (dsp_in_reset) begin
      acknowledge <= '0;
    end else if (commit) begin
      acknowledge[write_frame[FRAMES_LOG2-1:0]] <= !flagged;
    end
  end

  // Tell lost_reports when the last byte of a flagged frame is on the pins
  // This comes before frame_done, which waits for the gap, because a host reset in the gap
  // must not make lost_reports form that report again.
  always_ff @(posedge clk or posedge rst) begin
    if (rst)         flagged_frame <= '0;
    else if (commit) flagged_frame[write_frame[FRAMES_LOG2-1:0]] <= flagged;
  end

  assign flagged_left = frame_left && frame_ready && flagged_frame[read_frame[FRAMES_LOG2-1:0]];

  // Read committed frames
  // Reads take two cycles. The second register is in the fabric and keeps
  // the slow RAM output off the transmitter's paths.
  logic [31:0] memory_data;
  logic        read_advance;

  assign read_advance = frame_done && frame_ready;

  always_ff @(posedge clk) begin
    memory_data <= memory[{read_frame[FRAMES_LOG2-1:0], read_word}];
    read_data   <= memory_data;
  end

  // Register the frame ready for the pointers after this cycle
  // It equals the pointer compare of the same cycle, but the transmitter sees
  // a register. A commit always leaves a frame held, and a frame done clears
  // the ready only when it frees the last one.
  always_ff @(posedge clk or posedge rst) begin
    if (rst)               frame_ready <= 1'b0;
    else if (commit)       frame_ready <= 1'b1;
    else if (read_advance) frame_ready <= held != (FRAMES_LOG2+1)'(1);
  end

`ifndef SYNTHESIS
  // Check the registered ready against the pointers
  always @(posedge clk) begin
    if (!rst && frame_ready != (read_frame != write_frame))
      $error("report_store: frame_ready differs from the frame pointers");
  end
`endif

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      read_frame <= '0;
      sent       <= 1'b0;
    end else begin
      sent <= 1'b0;
      if (read_advance) begin
        read_frame <= read_frame + 1'b1;
        sent       <= acknowledge[read_frame[FRAMES_LOG2-1:0]] && !dsp_in_reset;
      end
    end
  end

endmodule
