// Forwarded clock watch

module link_watch #(
  parameter int SILENT = 128,
  parameter int STABLE = 2048,
  parameter int STEP   = 16
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        activity,
  input  logic        retrain,
  output logic        eclk_stop,
  output logic        div_rst,
  output logic        side_rst,
  output logic        clock_ok,
  output logic [15:0] drop_count
);

  typedef enum logic [2:0] {DOWN, STOP, DIV_RESET, DIV_RELEASE, START, UP} state_t;

  localparam int QUIET_W  = $clog2(SILENT + 1);
  localparam int STABLE_W = $clog2(STABLE + 1);
  localparam int STEP_W   = $clog2(STEP + 1);

  state_t              state;
  logic                activity_sync, activity_last, edge_seen;
  logic [QUIET_W-1:0]  quiet;
  logic [STABLE_W-1:0] stable;
  logic [STEP_W-1:0]   timer;
  logic                silent;

  bit_sync #(.STAGES(3)) activity_meta (
    .clk(clk), .rst(rst), .d(activity), .q(activity_sync)
  );

  // Measure the time since the last edge of the divided clock's toggle
  // Keep silent as a register of quiet == SILENT, set from the count's next
  // value, because the compare used to feed the state counters' enables
  // across the die.
  logic quiet_clear;

  assign edge_seen   = activity_sync != activity_last;
  assign quiet_clear = edge_seen || state != UP && state != DOWN;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      activity_last <= 1'b0;
      quiet         <= '0;
      silent        <= 1'b0;
    end else begin
      activity_last <= activity_sync;
      if (quiet_clear)  quiet <= '0;
      else if (!silent) quiet <= quiet + 1'b1;
      silent <= !quiet_clear && (silent || quiet == QUIET_W'(SILENT - 1));
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst)
      assert (silent == (quiet == QUIET_W'(SILENT)))
        else $error("link_watch: silent flag %b with quiet count %0d", silent, quiet);
`endif

  // Run the bring-up order: stop the edge clock, reset the divider, restart
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state      <= DOWN;
      stable     <= '0;
      timer      <= '0;
      eclk_stop  <= 1'b0;
      div_rst    <= 1'b0;
      side_rst   <= 1'b1;
    end else begin
      unique case (state)
        DOWN: begin
          side_rst  <= 1'b1;
          eclk_stop <= 1'b0;
          div_rst   <= 1'b0;
          timer     <= '0;
          if (silent || retrain)                   stable <= '0;
          else if (stable != STABLE_W'(STABLE))    stable <= stable + 1'b1;
          else                                     state  <= STOP;
        end

        STOP: begin
          eclk_stop <= 1'b1;
          timer     <= timer + 1'b1;
          if (timer == STEP_W'(STEP)) begin
            timer <= '0;
            state <= DIV_RESET;
          end
        end

        DIV_RESET: begin
          div_rst <= 1'b1;
          timer   <= timer + 1'b1;
          if (timer == STEP_W'(STEP)) begin
            timer <= '0;
            state <= DIV_RELEASE;
          end
        end

        DIV_RELEASE: begin
          div_rst <= 1'b0;
          timer   <= timer + 1'b1;
          if (timer == STEP_W'(STEP)) begin
            timer <= '0;
            state <= START;
          end
        end

        START: begin
          eclk_stop <= 1'b0;
          timer     <= timer + 1'b1;
          if (timer == STEP_W'(STEP)) begin
            timer <= '0;
            state <= UP;
          end
        end

        // Hold the side in reset again when the clock falls silent
        UP: begin
          side_rst <= 1'b0;
          if (silent || retrain) begin
            side_rst <= 1'b1;
            stable   <= '0;
            state    <= DOWN;
          end
        end

        default: state <= DOWN;
      endcase
    end
  end

  // Follow the clock itself
  // A register reset runs the same bring-up with the clock still running, so
  // neither the running flag nor the drop count looks at the state. The flag
  // holds while the bring-up stops the edge clock, when no edge can be seen.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      clock_ok   <= 1'b0;
      drop_count <= '0;
    end else begin
      if (silent)         clock_ok <= 1'b0;
      else if (edge_seen) clock_ok <= 1'b1;

      if (silent && clock_ok && drop_count != '1) drop_count <= drop_count + 16'd1;
    end
  end

endmodule
