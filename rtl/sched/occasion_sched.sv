// Occasion scheduler and tables

module occasion_sched
  import occasion_table_pkg::*;
#(
  // Th[n] in bits 16n-16 to 16n-1
  parameter logic [16*THRESHOLDS-1:0] THRESHOLD_RESET = prach_tables_pkg::THRESHOLD_DEFAULT_FLAT,
  // Input samples from the frame-sync boundary to the first slot start
  parameter int RELEASE_SAMPLES = 92,
  // Link marker window: the marker of a slot reaches the readers MARKER_LAG samples after the
  // release point, and is admitted within MARKER_WINDOW samples either side
  parameter int MARKER_LAG      = 6,
  parameter int MARKER_WINDOW   = 31
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                frame_sync,

  // Sample and slot timing
  output logic                smp_stb,
  output logic [13:0]         smp_n,
  output logic                slot_start,

  // The same timing a cycle ahead, from flip-flops, for a register stage at each link side
  output logic                smp_stb_next,
  output logic [13:0]         smp_n_next,
  output logic                slot_start_next,
  output logic                marker_wait_next,
  output logic                marker_in_next,
  output logic [31:0]         slot_count,
  output logic                slot_buf,
  output logic [4:0]          frame_slot,
  output logic                locked,

  // Table registers
  input  logic [3:0]          reg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]         reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                reg_we,
  output logic [31:0]         reg_rdata,
  output logic                reg_ready,

  // Last report of a buffer has left
  input  logic                release_valid,
  input  logic                release_buf,

  // Active copies, one per accumulator buffer
  output active_table_t [1:0] active_table,
  output logic [21:0]         field_errors
);

  localparam int SLOT_SAMPLES   = 15360;
  localparam int SLOT_CYCLES    = 3 * SLOT_SAMPLES;
  localparam int FRAME_SLOTS    = 20;
  localparam int FRAME_CYCLES   = SLOT_CYCLES * FRAME_SLOTS;
  localparam int SYNC_TOLERANCE = 2;
  localparam int RELEASE_CYCLES = 3 * RELEASE_SAMPLES;
  localparam int MARKER_LO      = SLOT_SAMPLES - RELEASE_SAMPLES + MARKER_LAG - MARKER_WINDOW;
  localparam int MARKER_HI      = SLOT_SAMPLES - RELEASE_SAMPLES + MARKER_LAG + MARKER_WINDOW;

  if (MARKER_LO < 1 || MARKER_HI >= SLOT_SAMPLES - 1) begin : g_marker_check
    $error("the marker window must lie inside the slot, away from its first and last sample");
  end

  // Fields as numbered in the register map: 3o enable and kf, 3o + 1 and
  // 3o + 2 the roots, 12 mask, 13 Bq, 13 + n Th[n]
  localparam int FIELDS      = 22;
  localparam int MASK_FIELD  = 3 * OCCASIONS;
  localparam int BQ_FIELD    = MASK_FIELD + 1;
  localparam int TH_FIELD    = BQ_FIELD + 1;

  localparam int REG_GLOBAL    = 4;
  localparam int REG_THRESHOLD = 5;
  localparam int REG_COMMIT    = 13;
  localparam int REG_INJECT    = 14;
  localparam int REG_STATUS    = 15;

  // Frame sync

  logic        sync_level, sync_last, sync_pulse;
  logic        running, sampling, relock_pending, seen_this_frame;
  logic [1:0]  phase;
  logic        smp_n_zero, smp_n_last, release_cycle;
  logic        marker_wait, marker_in;
  logic [19:0] frame_cycle;
  logic [19:0] candidate;
  logic        candidate_valid;
  logic        on_time, near_candidate, slot_last_cycle, first_slot, load;
  logic        relock_done;
  logic        running_next, relock_pending_next, release_cycle_next;
  logic [7:0]  missing_count, misplaced_count;

  bit_sync #(.STAGES(2)) frame_sync_in (.clk, .rst, .d(frame_sync), .q(sync_level));

  always_ff @(posedge clk or posedge rst) begin
    if (rst) sync_last <= 1'b1;
    else     sync_last <= sync_level;
  end

  assign sync_pulse = sync_level && !sync_last;

  // A pulse is on time when the boundary it marks is within the tolerance
  // of the running frame boundary, which follows the detecting cycle.
  function automatic logic on_time_at(input logic [19:0] cycle);
    return cycle >= 20'(FRAME_CYCLES - 1 - SYNC_TOLERANCE) || cycle < 20'(SYNC_TOLERANCE);
  endfunction

  function automatic logic near_at(input logic [19:0] cycle, input logic [19:0] mark);
    return (cycle >= mark ? cycle - mark : mark - cycle) <= 20'(SYNC_TOLERANCE);
  endfunction

  // The release flag's compare, applied to the frame cycle a cycle before the release flag
  function automatic logic release_at(input logic [19:0] cycle);
    return RELEASE_CYCLES == 1 ? cycle == 20'(FRAME_CYCLES - 1) : cycle == 20'(RELEASE_CYCLES - 2);
  endfunction

  // Form the frame-cycle compares a cycle ahead
  // The compares of the frame cycle with the tolerance window, the candidate and the release
  // cycle are taken from the next values of the frame cycle and the candidate, so each register
  // equals its compare of the current values. Their carry chains then end at flip-flops instead
  // of running into the next-state logic and on to the timing sent to the link sides.
  logic [19:0] frame_cycle_next, candidate_next;
  logic        release_soon;

  always_comb begin
    frame_cycle_next = frame_cycle;
    candidate_next   = candidate;
    if (!running) begin
      if (sync_pulse) frame_cycle_next = '0;
    end else begin
      frame_cycle_next = frame_cycle == 20'(FRAME_CYCLES - 1) ? '0 : frame_cycle + 20'd1;
      if (sync_pulse && !on_time) candidate_next = frame_cycle;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      on_time        <= on_time_at('0);
      near_candidate <= near_at('0, '0);
      release_soon   <= release_at('0);
    end else begin
      on_time        <= on_time_at(frame_cycle_next);
      near_candidate <= near_at(frame_cycle_next, candidate_next);
      release_soon   <= release_at(frame_cycle_next);
    end
  end

  // Mark the cycle before each slot start, where the active copy is loaded
  assign slot_last_cycle = sampling && phase == 2'd2 && smp_n_last;
  assign first_slot      = running && !sampling && !relock_pending && release_cycle;
  assign load            = first_slot || (slot_last_cycle && !relock_pending);

  // Step the sample timing
  // The step is a function, because the timing sent to the link sides is formed a second cycle
  // ahead with the same step applied to the next state.
  typedef struct packed {
    logic        sampling;
    logic [1:0]  phase;
    logic [13:0] smp_n;
    logic        smp_n_zero;
    logic        smp_n_last;
    logic        marker_wait;
    logic        marker_in;
  } timing_t;

  localparam timing_t TIMING_START = '{sampling: 1'b1, phase: 2'd0, smp_n: 14'd0, smp_n_zero: 1'b1,
                                       smp_n_last: 1'b0, marker_wait: 1'b0, marker_in: 1'b0};
  localparam timing_t TIMING_IDLE  = '{sampling: 1'b0, phase: 2'd0, smp_n: 14'd0, smp_n_zero: 1'b1,
                                       smp_n_last: 1'b0, marker_wait: 1'b0, marker_in: 1'b0};

  function automatic timing_t timing_step(input timing_t now, input logic run, input logic first,
                                          input logic done);
    timing_t result;
    result = now;
    if (run) begin
      if (first) begin
        result = TIMING_START;
      end else if (now.sampling) begin
        result.phase = now.phase == 2'd2 ? 2'd0 : now.phase + 2'd1;
        if (now.phase == 2'd2) begin
          result.smp_n       = now.smp_n_last ? '0 : now.smp_n + 14'd1;
          result.smp_n_zero  = now.smp_n_last;
          result.smp_n_last  = !now.smp_n_last && now.smp_n == 14'(SLOT_SAMPLES - 2);
          result.marker_wait = !now.smp_n_last &&
                               (now.marker_wait || now.smp_n == 14'(MARKER_LO - 1));
          result.marker_in   = !now.smp_n_last && (now.smp_n == 14'(MARKER_LO - 1) ||
                                                   (now.marker_in && now.smp_n != 14'(MARKER_HI)));
        end
      end
      if (done) result = TIMING_IDLE;
    end
    return result;
  endfunction

  timing_t timing_now, timing_next;
  // The last-sample flag of the state two cycles ahead decides nothing here
  /* verilator lint_off UNUSEDSIGNAL */
  timing_t timing_ahead;
  /* verilator lint_on UNUSEDSIGNAL */
  logic    first_slot_next, slot_last_next, relock_done_next;

  assign relock_done = relock_pending && (slot_last_cycle || !sampling);

  assign timing_now = '{sampling: sampling, phase: phase, smp_n: smp_n, smp_n_zero: smp_n_zero,
                        smp_n_last: smp_n_last, marker_wait: marker_wait, marker_in: marker_in};
  assign timing_next = timing_step(timing_now, running, first_slot, relock_done);

  // Next values of the frame state, which the register below takes
  always_comb begin
    running_next        = running;
    relock_pending_next = relock_pending;
    release_cycle_next  = release_cycle;
    if (!running) begin
      if (sync_pulse) begin
        running_next       = 1'b1;
        release_cycle_next = RELEASE_CYCLES == 1;
      end
    end else begin
      release_cycle_next = release_soon;
      // Finish the current slot, then wait for the next pulse
      if (sync_pulse && !on_time && candidate_valid && near_candidate) relock_pending_next = 1'b1;
      if (relock_done) begin
        running_next        = 1'b0;
        relock_pending_next = 1'b0;
      end
    end
  end

  // Form the timing a second cycle ahead
  // The decisions of the next cycle are taken from the next state exactly as they are taken from
  // the state itself, so the registered result equals timing_next one cycle later. The link
  // sides register it again and start from flip-flops, with only a route between the two.
  assign first_slot_next  = running_next && !timing_next.sampling && !relock_pending_next &&
                            release_cycle_next;
  assign slot_last_next   = timing_next.sampling && timing_next.phase == 2'd2 &&
                            timing_next.smp_n_last;
  assign relock_done_next = relock_pending_next && (slot_last_next || !timing_next.sampling);
  assign timing_ahead     = timing_step(timing_next, running_next, first_slot_next,
                                        relock_done_next);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      smp_stb_next     <= 1'b0;
      slot_start_next  <= 1'b0;
      marker_wait_next <= 1'b0;
      marker_in_next   <= 1'b0;
      smp_n_next       <= '0;
    end else begin
      smp_stb_next     <= timing_ahead.sampling && timing_ahead.phase == 2'd0;
      slot_start_next  <= timing_ahead.sampling && timing_ahead.phase == 2'd0 &&
                          timing_ahead.smp_n_zero;
      marker_wait_next <= timing_ahead.marker_wait;
      marker_in_next   <= timing_ahead.marker_in;
      smp_n_next       <= timing_ahead.smp_n;
    end
  end

  // Count frame cycles from the boundary, samples from the release
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      running        <= 1'b0;
      sampling       <= 1'b0;
      relock_pending <= 1'b0;
      phase          <= '0;
      smp_n          <= '0;
      smp_n_zero     <= 1'b1;
      smp_n_last     <= 1'b0;
      marker_wait    <= 1'b0;
      marker_in      <= 1'b0;
      release_cycle  <= RELEASE_CYCLES == 1;
      frame_slot     <= '0;
      frame_cycle    <= '0;
      slot_count     <= '0;
    end else begin
      sampling       <= timing_next.sampling;
      phase          <= timing_next.phase;
      smp_n          <= timing_next.smp_n;
      smp_n_zero     <= timing_next.smp_n_zero;
      smp_n_last     <= timing_next.smp_n_last;
      marker_wait    <= timing_next.marker_wait;
      marker_in      <= timing_next.marker_in;
      running        <= running_next;
      relock_pending <= relock_pending_next;
      release_cycle  <= release_cycle_next;

      frame_cycle    <= frame_cycle_next;

      if (running) begin
        if (first_slot) frame_slot <= '0;

        if (slot_last_cycle) begin
          slot_count <= slot_count + 32'd1;
          frame_slot <= frame_slot == 5'(FRAME_SLOTS - 1) ? '0 : frame_slot + 5'd1;
        end
      end
    end
  end

  // Decode the slot start from a flag kept beside the sample count
  // slot_start reaches every link reader and extractor across the die, so it must not wait for
  // a 14-bit compare in the same cycle. The zero and last flags follow every write of the count,
  // and the release flag is set a cycle ahead of the frame cycle it marks. The marker flags, from
  // the start of the marker window on and inside it, follow the count in the same way, so that
  // the link readers decide on their elastic FIFOs without comparing the count.

  assign smp_stb    = sampling && phase == 2'd0;
  assign slot_start = smp_stb && smp_n_zero;


`ifndef SYNTHESIS
  logic        reset_seen;
  logic        smp_stb_ahead, slot_start_ahead, marker_wait_ahead, marker_in_ahead;
  logic [13:0] smp_n_ahead;

  initial reset_seen = 1'b0;

  always_ff @(posedge clk or posedge rst)
    if (rst) reset_seen <= 1'b1;

  always_ff @(posedge clk) begin
    smp_stb_ahead    <= smp_stb_next;
    smp_n_ahead      <= smp_n_next;
    slot_start_ahead <= slot_start_next;
    marker_wait_ahead <= marker_wait_next;
    marker_in_ahead   <= marker_in_next;
  end

  // Check the count flags and the timing sent ahead
  always_ff @(posedge clk)
    if (reset_seen && !rst) begin
      assert (smp_n_zero == (smp_n == '0))
        else $error("occasion_sched: sample count zero flag %b with count %0d", smp_n_zero, smp_n);
      assert (smp_n_last == (smp_n == 14'(SLOT_SAMPLES - 1)))
        else $error("occasion_sched: sample count last flag %b with count %0d", smp_n_last, smp_n);
      assert (marker_wait == (smp_n >= 14'(MARKER_LO)) &&
              marker_in == (smp_n >= 14'(MARKER_LO) && smp_n <= 14'(MARKER_HI)))
        else $error("occasion_sched: marker flags %b %b with count %0d", marker_wait, marker_in,
                    smp_n);
      assert (release_cycle == (frame_cycle == 20'(RELEASE_CYCLES - 1)))
        else $error("occasion_sched: release flag %b with frame cycle %0d", release_cycle,
                    frame_cycle);
      assert (on_time == on_time_at(frame_cycle) && near_candidate == near_at(frame_cycle, candidate)
              && release_soon == release_at(frame_cycle))
        else $error("occasion_sched: frame-cycle compares %b %b %b formed ahead differ at frame cycle %0d",
                    on_time, near_candidate, release_soon, frame_cycle);
      assert (smp_stb_ahead == smp_stb && smp_n_ahead == smp_n && slot_start_ahead == slot_start)
        else $error("occasion_sched: timing sent ahead %b %0d %b, now %b %0d %b", smp_stb_ahead,
                    smp_n_ahead, slot_start_ahead, smp_stb, smp_n, slot_start);
      assert (marker_wait_ahead == marker_wait && marker_in_ahead == marker_in)
        else $error("occasion_sched: marker flags sent ahead %b %b, now %b %b", marker_wait_ahead,
                    marker_in_ahead, marker_wait, marker_in);
    end
`endif
  assign slot_buf   = slot_count[0];
  assign locked     = running && !relock_pending;

  // Watch pulse placement
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      candidate       <= '0;
      candidate_valid <= 1'b0;
      seen_this_frame <= 1'b0;
      missing_count   <= '0;
      misplaced_count <= '0;
    end else if (!running) begin
      candidate_valid <= 1'b0;
      seen_this_frame <= sync_pulse;
    end else begin
      if (sync_pulse && on_time) begin
        seen_this_frame <= 1'b1;
        candidate_valid <= 1'b0;
      end else if (sync_pulse) begin
        candidate       <= frame_cycle;
        candidate_valid <= !(candidate_valid && near_candidate);
        if (misplaced_count != '1) misplaced_count <= misplaced_count + 8'd1;
      end

      if (frame_cycle == 20'(SYNC_TOLERANCE)) begin
        if (!seen_this_frame && missing_count != '1) missing_count <= missing_count + 8'd1;
        seen_this_frame <= 1'b0;
      end
    end
  end

  // Table

  typedef struct packed {
    logic [7:0] antenna_mask;
    logic [7:0] blanking_factor;
  } global_entry_t;

  typedef struct packed {
    occasion_entry_t [OCCASIONS-1:0]  occasion;
    global_entry_t                    global_entry;
    logic [THRESHOLDS-1:0][15:0]      threshold;
  } table_data_t;

  function automatic table_data_t reset_table();
    table_data_t result;
    for (int o = 0; o < OCCASIONS; o++) begin
      result.occasion[o].enable = 1'b1;
      result.occasion[o].kf     = 10'(-192 + 128 * o);
      result.occasion[o].root0  = 7'(1 + 29 * o);
      result.occasion[o].root1  = '0;
    end
    result.global_entry.antenna_mask    = 8'hff;
    result.global_entry.blanking_factor = 8'd64;
    for (int n = 0; n < THRESHOLDS; n++) result.threshold[n] = THRESHOLD_RESET[16*n +: 16];
    return result;
  endfunction

  // Compute even parity per field
  function automatic logic [FIELDS-1:0] parity_of(input table_data_t data);
    logic [FIELDS-1:0] result;
    for (int o = 0; o < OCCASIONS; o++) begin
      result[3*o]     = ^{data.occasion[o].enable, data.occasion[o].kf};
      result[3*o + 1] = ^data.occasion[o].root0;
      result[3*o + 2] = ^data.occasion[o].root1;
    end
    result[MASK_FIELD] = ^data.global_entry.antenna_mask;
    result[BQ_FIELD]   = ^data.global_entry.blanking_factor;
    for (int n = 0; n < THRESHOLDS; n++) result[TH_FIELD + n] = ^data.threshold[n];
    return result;
  endfunction

  table_data_t       shadow, committed;
  logic [FIELDS-1:0] committed_parity;
  logic [15:0]       committed_generation;
  logic [4:0]        inject_field;
  logic              inject_armed;
  logic [FIELDS-1:0] inject_mask;

  table_data_t       active_data       [2];
  logic [FIELDS-1:0] active_parity     [2];
  logic [15:0]       active_generation [2];
  logic [31:0]       active_slot       [2];
  logic [FIELDS-1:0] active_errors     [2];
  logic [1:0]        released;
  logic [7:0]        parity_error_count;
  logic [6:0]        overrun_count;
  logic              commit, load_buf;
  logic [31:0]       load_slot;

  assign reg_ready = !rst;
  assign commit    = reg_we && reg_addr == 4'(REG_COMMIT) && reg_wdata[0];

  // Load the slot that starts next, which is slot_count itself only for
  // the first slot after a lock
  assign load_buf  = first_slot ? slot_count[0] : !slot_count[0];
  assign load_slot = first_slot ? slot_count : slot_count + 32'd1;

  // Write the shadow
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      shadow <= reset_table();
    end else if (reg_we) begin
      case (reg_addr)
        4'd0, 4'd1, 4'd2, 4'd3: begin
          shadow.occasion[reg_addr[1:0]].root0  <= reg_wdata[6:0];
          shadow.occasion[reg_addr[1:0]].root1  <= reg_wdata[14:8];
          shadow.occasion[reg_addr[1:0]].kf     <= reg_wdata[25:16];
          shadow.occasion[reg_addr[1:0]].enable <= reg_wdata[31];
        end
        4'(REG_GLOBAL): begin
          shadow.global_entry.antenna_mask    <= reg_wdata[7:0];
          shadow.global_entry.blanking_factor <= reg_wdata[15:8];
        end
        4'd5, 4'd6, 4'd7, 4'd8, 4'd9, 4'd10, 4'd11, 4'd12:
          shadow.threshold[reg_addr - 4'(REG_THRESHOLD)] <= reg_wdata[15:0];
        default: ;
      endcase
    end
  end

  // Arm one field for the next load
  // A write while armed replaces the field, a field above 21 arms nothing,
  // and an injection armed in the load cycle waits for the next load.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      inject_field <= '0;
      inject_armed <= 1'b0;
    end else if (reg_we && reg_addr == 4'(REG_INJECT)) begin
      inject_field <= reg_wdata[4:0];
      inject_armed <= reg_wdata[8] && reg_wdata[4:0] < 5'(FIELDS);
    end else if (load) begin
      inject_armed <= 1'b0;
    end
  end

  assign inject_mask = inject_armed ? FIELDS'(1) << inject_field : '0;

  // Commit the shadow with its parity
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      committed            <= reset_table();
      committed_parity     <= parity_of(reset_table());
      committed_generation <= '0;
    end else if (commit) begin
      committed            <= shadow;
      committed_parity     <= parity_of(shadow);
      committed_generation <= committed_generation + 16'd1;
    end
  end

  // Load the active copy of the next slot
  // The load takes place in the cycle before slot_start, so the copy is
  // valid with the first strobe of its slot. A commit in that cycle or in
  // the slot_start cycle takes effect from the slot after.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      for (int b = 0; b < 2; b++) begin
        active_data[b]       <= reset_table();
        active_parity[b]     <= parity_of(reset_table());
        active_generation[b] <= '0;
        active_slot[b]       <= '0;
      end
    end else if (load) begin
      active_data[load_buf]       <= committed;
      active_parity[load_buf]     <= committed_parity ^ inject_mask;
      active_generation[load_buf] <= committed_generation;
      active_slot[load_buf]       <= load_slot;
    end
  end

  // Count loads of a buffer whose reports have not all left
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      released      <= 2'b11;
      overrun_count <= '0;
    end else begin
      if (release_valid) released[release_buf] <= 1'b1;
      if (load) begin
        released[load_buf] <= 1'b0;
        if (!released[load_buf] && overrun_count != '1) overrun_count <= overrun_count + 7'd1;
      end
    end
  end

  // Check parity of both copies
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      active_errors[b] = parity_of(active_data[b]) ^ active_parity[b];
      active_table[b].slot_count          = active_slot[b];
      active_table[b].generation          = active_generation[b];
      active_table[b].global_parity_error = active_errors[b][MASK_FIELD] || active_errors[b][BQ_FIELD];
      for (int o = 0; o < OCCASIONS; o++) begin
        active_table[b].occasion_parity_error[o] = active_errors[b][3*o];
        active_table[b].root_parity_error[o][0]  = active_errors[b][3*o + 1];
        active_table[b].root_parity_error[o][1]  = active_errors[b][3*o + 2];
      end
      active_table[b].threshold_parity_error = active_errors[b][FIELDS-1:TH_FIELD];
      active_table[b].occasion               = active_data[b].occasion;
      active_table[b].antenna_mask           = active_data[b].global_entry.antenna_mask;
      active_table[b].blanking_factor        = active_data[b].global_entry.blanking_factor;
      active_table[b].threshold              = active_data[b].threshold;
    end
  end

  assign field_errors = active_errors[slot_buf];

  // Count loads that carry a parity error
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      parity_error_count <= '0;
    end else if (load && (parity_of(committed) ^ committed_parity ^ inject_mask) != '0
                 && parity_error_count != '1) begin
      parity_error_count <= parity_error_count + 8'd1;
    end
  end

  // Read back
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= '0;
      case (reg_addr)
        4'd0, 4'd1, 4'd2, 4'd3: begin
          reg_rdata[6:0]   <= shadow.occasion[reg_addr[1:0]].root0;
          reg_rdata[14:8]  <= shadow.occasion[reg_addr[1:0]].root1;
          reg_rdata[25:16] <= shadow.occasion[reg_addr[1:0]].kf;
          reg_rdata[31]    <= shadow.occasion[reg_addr[1:0]].enable;
        end
        4'(REG_GLOBAL): begin
          reg_rdata[7:0]  <= shadow.global_entry.antenna_mask;
          reg_rdata[15:8] <= shadow.global_entry.blanking_factor;
        end
        4'd5, 4'd6, 4'd7, 4'd8, 4'd9, 4'd10, 4'd11, 4'd12:
          reg_rdata[15:0] <= shadow.threshold[reg_addr - 4'(REG_THRESHOLD)];
        4'(REG_COMMIT): reg_rdata[15:0] <= committed_generation;
        4'(REG_INJECT): reg_rdata[8:0] <= {inject_armed, 3'd0, inject_field};
        4'(REG_STATUS): reg_rdata <= {misplaced_count, missing_count, parity_error_count, overrun_count, locked};
        default: ;
      endcase
    end
  end

endmodule
