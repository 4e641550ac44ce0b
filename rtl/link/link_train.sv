// Lane delay training

module link_train #(
  parameter int LANES       = 8,
  parameter int CHECK_CHARS = 128,
  parameter int LOCK_CYCLES = 1024,
  parameter int SETTLE      = 16,
  parameter int MIN_EYE     = 16
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic [LANES-1:0]      locked,
  input  logic [LANES-1:0]      char_err,
  output logic [LANES-1:0]      delay_loadn,
  output logic [LANES-1:0]      delay_move,
  output logic [LANES-1:0]      delay_dir,
  output logic [LANES-1:0]      unlock,
  output logic [LANES-1:0]      trained,
  output logic [LANES-1:0][6:0] tap,
  output logic [LANES-1:0][7:0] eye,
  output logic [3:0]            attempts
);

  localparam int TAPS         = 128;
  localparam int CHECK_CYCLES = CHECK_CHARS * 5 / 2;
  localparam int TIMER_W      = $clog2(CHECK_CYCLES + LOCK_CYCLES + SETTLE + 8) + 1;

  typedef enum logic [3:0] {
    LOAD, SETTLE_WAIT, LOCK_WAIT, CHECK, RESULT, MOVE_HIGH, MOVE_LOW, DECIDE,
    CENTRE_LOAD, CENTRE_HIGH, CENTRE_LOW, FINISH, DONE
  } state_t;

  localparam int LANE_W = $clog2(LANES);

  state_t                  state;
  logic [TIMER_W-1:0]      timer;
  logic [6:0]              position;
  logic                    loading, moving, centring;
  logic [LANES-1:0]        sweeping, good, bad, stepping, reached;
  logic [LANES-1:0][6:0]   target;
  logic [LANES-1:0][7:0]   best_length;

  // Run tracking shared by the lanes
  logic                    fetching, walking, walk_first, walk_best, storing, eye_load;
  logic [LANE_W-1:0]       fetch_lane, walk_lane, store_lane;
  logic [6:0]              judged, walk_start, run_start, store_start, store_target;
  logic [7:0]              run_length, run_best, walk_length, store_length, eye_data;
  logic [22:0]             runs [LANES];
  logic [22:0]             entry;

  // Register the lane states beside the sequencer
  // The eight aligners lie along the side's pins, far from the sequencer. A lane state seen a
  // cycle late moves the lock wait and the check window by one cycle, which the settle time
  // before each lock wait covers.
  logic [LANES-1:0]        lane_locked, lane_error;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      lane_locked <= '0;
      lane_error  <= '0;
    end else begin
      lane_locked <= locked;
      lane_error  <= char_err;
    end
  end

  // Drive the delay lines of the lanes being swept or centred
  assign sweeping    = ~trained;
  assign centring    = state == CENTRE_LOAD || state == CENTRE_HIGH || state == CENTRE_LOW;
  assign delay_dir   = '0;
  assign delay_loadn = ~({LANES{loading}} & sweeping & (centring ? good : '1));
  assign delay_move  = {LANES{moving}} & sweeping & (centring ? good & stepping : '1);

  for (genvar l = 0; l < LANES; l++) begin : g_tap
    assign stepping[l] = !reached[l] && position != target[l];
    assign tap[l]      = trained[l] ? target[l] : position;
    assign eye[l]      = best_length[l];
  end

  // Sequence the sweep shared by all lanes
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state    <= LOAD;
      timer    <= '0;
      position <= '0;
      loading  <= 1'b0;
      moving   <= 1'b0;
      attempts <= '0;
    end else begin
      unique case (state)
        LOAD, CENTRE_LOAD: begin
          loading  <= 1'b1;
          position <= '0;
          timer    <= timer + 1'b1;
          if (timer == TIMER_W'(3)) begin
            loading <= 1'b0;
            timer   <= '0;
            if (state == LOAD) state <= SETTLE_WAIT;
            else               state <= CENTRE_HIGH;
          end
        end

        // Let the new delay flush through the gearbox
        SETTLE_WAIT: begin
          timer <= timer + 1'b1;
          if (timer == TIMER_W'(SETTLE - 1)) begin
            timer <= '0;
            state <= LOCK_WAIT;
          end
        end

        // Wait for a comma on every lane, or give up on the missing ones
        LOCK_WAIT: begin
          timer <= timer + 1'b1;
          if ((lane_locked & sweeping) == sweeping || timer == TIMER_W'(LOCK_CYCLES - 1)) begin
            timer <= '0;
            state <= CHECK;
          end
        end

        CHECK: begin
          timer <= timer + 1'b1;
          if (timer == TIMER_W'(CHECK_CYCLES - 1)) begin
            timer <= '0;
            state <= RESULT;
          end
        end

        RESULT: begin
          if (position == 7'(TAPS - 1)) state <= DECIDE;
          else                          state <= MOVE_HIGH;
        end

        // Step one tap up, which takes effect on the falling edge of MOVE
        MOVE_HIGH: begin
          moving <= 1'b1;
          timer  <= timer + 1'b1;
          if (timer == TIMER_W'(1)) begin
            timer <= '0;
            state <= MOVE_LOW;
          end
        end

        MOVE_LOW: begin
          moving   <= 1'b0;
          position <= position + 7'd1;
          state    <= SETTLE_WAIT;
        end

        // Centre the lanes with an eye, the others are swept again after FINISH
        DECIDE: if (!fetching && !walking && !storing) state <= CENTRE_LOAD;

        // Step every centred lane up to its own target
        CENTRE_HIGH: begin
          moving <= 1'b1;
          timer  <= timer + 1'b1;
          if (timer == TIMER_W'(1)) begin
            timer <= '0;
            state <= CENTRE_LOW;
          end
        end

        CENTRE_LOW: begin
          moving   <= 1'b0;
          position <= position + 7'd1;
          if (position == 7'(TAPS - 2)) state <= FINISH;
          else                          state <= CENTRE_HIGH;
        end

        // Report once no character from before the realignment is in flight
        FINISH: begin
          timer <= timer + 1'b1;
          if (timer == TIMER_W'(SETTLE + 4)) begin
            timer <= '0;
            if ((trained | good) == '1) state <= DONE;
            else begin
              if (attempts != '1) attempts <= attempts + 4'd1;
              state <= LOAD;
            end
          end
        end

        DONE: ;

        default: state <= LOAD;
      endcase
    end
  end

  // Walk the lanes after each tap, one lane per cycle
  // The run table sits in LUT RAM and is never reset. Its entries are read as
  // empty at tap 0, which every sweep starts from.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      fetching   <= 1'b0;
      fetch_lane <= '0;
      walk_first <= 1'b0;
      judged     <= '0;
    end else if (state == RESULT) begin
      fetching   <= 1'b1;
      fetch_lane <= '0;
      walk_first <= position == '0;
      judged     <= position;
    end else if (fetching) begin
      fetch_lane <= fetch_lane + 1'b1;
      if (fetch_lane == LANE_W'(LANES - 1)) fetching <= 1'b0;
    end
  end

  // Read each entry a cycle ahead of its update, off the path through the table
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      walking   <= 1'b0;
      walk_lane <= '0;
      entry     <= '0;
    end else begin
      walking   <= fetching;
      walk_lane <= fetch_lane;
      entry     <= runs[fetch_lane];
    end
  end

  assign run_start  = entry[22:16];
  assign run_length = walk_first ? '0 : entry[15:8];
  assign run_best   = walk_first ? '0 : entry[7:0];

  // Extend the run on a passing tap and keep it when it is the widest
  assign walk_length = run_length + 8'd1;
  assign walk_start  = run_length == '0 ? judged : run_start;
  assign walk_best   = walking && sweeping[walk_lane] && !bad[walk_lane] && run_length >= run_best;

  always_ff @(posedge clk) begin
    if (walking && sweeping[walk_lane]) begin
      if (bad[walk_lane])  runs[walk_lane] <= {run_start, 8'd0, run_best};
      else if (walk_best)  runs[walk_lane] <= {walk_start, walk_length, walk_length};
      else                 runs[walk_lane] <= {walk_start, walk_length, run_best};
    end
  end

  // Store a new widest run one cycle later
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      storing      <= 1'b0;
      store_lane   <= '0;
      store_start  <= '0;
      store_length <= '0;
    end else begin
      storing      <= walk_best;
      store_lane   <= walk_lane;
      store_start  <= walk_start;
      store_length <= walk_length;
    end
  end

  assign store_target = 7'(store_start + 7'(store_length >> 1));

  // Clear the eye at the start of a sweep, or load it from the walk
  assign eye_load = state == LOAD;
  assign eye_data = eye_load ? '0 : store_length;

  // Judge each lane
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        bad[l]         <= 1'b0;
        good[l]        <= 1'b0;
        trained[l]     <= 1'b0;
        unlock[l]      <= 1'b0;
        reached[l]     <= 1'b0;
        best_length[l] <= '0;
        target[l]      <= '0;
      end else begin
        unlock[l] <= 1'b0;

        if ((eye_load && sweeping[l]) || (storing && store_lane == LANE_W'(l)))
          best_length[l] <= eye_data;
        if (storing && store_lane == LANE_W'(l)) target[l] <= store_target;

        // Stop stepping at the target, since the centring steps pass every tap from 0
        if (state == CENTRE_LOAD)      reached[l] <= 1'b0;
        else if (position == target[l]) reached[l] <= 1'b1;

        unique case (state)
          LOAD: if (sweeping[l]) good[l] <= 1'b0;

          LOCK_WAIT: bad[l] <= 1'b0;

          // Fail the tap on any error, and realign before the next one
          CHECK: if (sweeping[l] && !bad[l] && (lane_error[l] || !lane_locked[l])) begin
            bad[l]    <= 1'b1;
            unlock[l] <= 1'b1;
          end

          DECIDE: if (sweeping[l] && !fetching && !walking && !storing)
            good[l] <= best_length[l] >= 8'(MIN_EYE);

          FINISH: begin
            if (good[l] && !trained[l] && timer == TIMER_W'(SETTLE - 1)) unlock[l] <= 1'b1;
            if (good[l] && timer == TIMER_W'(SETTLE + 4)) trained[l] <= 1'b1;
          end

          default: ;
        endcase
      end
    end
  end

endmodule
