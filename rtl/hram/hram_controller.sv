// HyperRAM controller

module hram_controller
  import hram_pkg::*;
#(
  parameter int AGE_BITS = 22   // recalibrate reads after 2^22 clocks (41.9 ms)
) (
  input  logic        clk,
  input  logic        clk_shifted,
  input  logic        rst,

  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic        cmd_write,
  input  logic [21:0] cmd_address,
  input  logic [8:0]  cmd_words,

  input  logic [15:0] wr_data,
  output logic        wr_taken,

  output logic        rd_valid,
  output logic [15:0] rd_data,
  output logic        burst_done,

  output logic        initialized,
  output logic [15:0] identification,
  output logic        read_fault,
  output logic        calibration_fault,
  output logic [7:0]  calibration,

  output logic        hram_ck,
  output logic        hram_ck_n,
  output logic        hram_cs_n,
  output logic        hram_rst_n,
  inout  wire         hram_rwds,
  inout  wire  [7:0]  hram_dq
);

  // Device figures in clocks of 10 ns (assumed, S27KS0641 class)
  localparam int RESET_CYCLES    = 32;      // tRP 200 ns
  localparam int POWER_CYCLES    = 15_000;  // tVCS 150 us, also covers tRPH
  localparam int RECOVERY_CYCLES = 3;       // with the end and idle clocks, CS# high for 50 ns (tRWR 40 ns)
  localparam int READ_TAIL       = 7;       // round trip through CK, tCKD, the input delay and capture

  localparam int SWEEP_STEP = 4;

  typedef enum logic [2:0] {RESET_LOW, POWER_WAIT, IDLE, BURST, RECOVER, MOVE_TAP} state_t;
  typedef enum logic [2:0] {CONFIGURE, SWEEP, SETTLE, VERIFY, IDENTIFY, SERVE, FAILED} step_t;

  state_t state;
  step_t  step;

  // ---------------------------------------------------------------------
  // Transaction

  logic        burst_read, burst_register, burst_user;
  logic [21:0] burst_address;
  logic [8:0]  burst_last_word;
  logic [47:0] command_address;
  logic [9:0]  phase, data_phase;
  logic [8:0]  words_in;
  logic        read_complete, padding;
  logic [7:0]  pending_word;
  logic        pending;
  logic        rwds_last;
  logic [10:0] arrival;
  logic [15:0] register_word;
  logic        arrival_missing;

  logic        register_write;
  logic        memory_write;
  logic [9:0]  data_end, read_limit, window_start;
  logic [9:0]  data_phase_m1, data_end_m1;
  logic        burst_ends;
  logic        write_window;

  assign register_write = burst_register && !burst_read;
  assign memory_write   = !burst_register && !burst_read;

  // Build the command-address word: read, space, linear burst, half-page, column
  assign command_address = {burst_read, burst_register, 1'b1, 10'd0, burst_address[21:3],
                            13'd0, burst_address[2:0]};

  // Decide the phase in which CS# returns high
  always_comb begin
    if (register_write)    burst_ends = phase == 10'd5;
    else if (memory_write) burst_ends = phase >= 10'd6 && phase == data_end;
    else                   burst_ends = phase >= 10'd6 &&
                                        (read_complete || phase == read_limit);
  end

  // ---------------------------------------------------------------------
  // Pin decode, two register stages ahead of the pins

  logic       cs_active, ck_run, dq_oe, rwds_oe, rwds_out;
  logic [7:0] dq_rise, dq_fall;

  always_comb begin
    cs_active = state == BURST && !burst_ends;
    ck_run    = 1'b0;
    dq_oe     = 1'b0;
    rwds_oe   = 1'b0;
    rwds_out  = 1'b0;
    dq_rise   = '0;
    dq_fall   = '0;

    if (cs_active) begin
      // Command-address in three clocks
      if (phase >= 10'd1 && phase <= 10'd3) ck_run = 1'b1;
      if (phase <= 10'd3 || !burst_read) dq_oe = 1'b1;
      unique case (phase)
        10'd1:   {dq_rise, dq_fall} = command_address[47:32];
        10'd2:   {dq_rise, dq_fall} = command_address[31:16];
        10'd3:   {dq_rise, dq_fall} = command_address[15:0];
        default: ;
      endcase

      // Register write data follows the command at once
      if (register_write && phase == 10'd4) begin
        ck_run              = 1'b1;
        {dq_rise, dq_fall}  = register_word;
      end

      // Latency and data clocks
      if (!register_write && phase >= 10'd4 && (phase <= 10'd5 || phase < data_end))
        ck_run = 1'b1;

      // Write data, with the mask held high through the latency
      // Masking the latency clocks keeps a wrong latency count from writing
      // the array, and the device has released RWDS one clock after the
      // command-address.
      if (memory_write && phase >= 10'd5) begin
        rwds_oe  = 1'b1;
        rwds_out = phase < 10'd6 || phase < data_phase;
        if (write_window) {dq_rise, dq_fall} = wr_data;
      end
    end
  end

  // Write data window from a register
  // The window opens at data_phase and closes at data_end of a memory write. It is set and
  // cleared a phase ahead, from copies of both bounds less one taken in phase 5, so that the
  // data handshake towards the capture FIFO starts at a flip-flop instead of the phase compares.
  // 3 + LATENCY is at least 7, so both bounds less one are at least 6 and the copies are
  // in place before they are compared.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      write_window <= 1'b0;
    end else if (state == BURST && memory_write && phase >= 10'd6 && phase == data_phase_m1) begin
      write_window <= 1'b1;
    end else if (state != BURST || phase == data_end_m1) begin
      write_window <= 1'b0;
    end
  end

  if (3 + LATENCY < 7) begin : g_latency_check
    $error("the write window needs 3 + LATENCY of at least 7");
  end

  // The window register is the data handshake itself, since it implies cs_active, a memory
  // write and phase 6 or later, as the assertion below shows
  assign wr_taken = write_window;

  // The registered window equals the phase compares it replaces
  always_ff @(posedge clk) begin
    if (!rst) assert (write_window == (cs_active && memory_write && phase >= 10'd6 &&
                                       phase >= data_phase))
      else $error("write window %0b at phase %0d", write_window, phase);
  end

  // Stage 1
  logic       cs_active_1, ck_run_1, dq_oe_1, rwds_oe_1, rwds_rise_1;
  logic [7:0] dq_rise_1, dq_fall_1;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      cs_active_1 <= 1'b0;
      ck_run_1    <= 1'b0;
      dq_oe_1     <= 1'b0;
      rwds_oe_1   <= 1'b0;
      rwds_rise_1 <= 1'b0;
      dq_rise_1   <= '0;
      dq_fall_1   <= '0;
    end else begin
      cs_active_1 <= cs_active;
      ck_run_1    <= ck_run;
      dq_oe_1     <= dq_oe;
      rwds_oe_1   <= rwds_oe;
      rwds_rise_1 <= rwds_out;
      dq_rise_1   <= dq_rise;
      dq_fall_1   <= dq_fall;
    end
  end

  // Stage 2, level with the ODDR outputs
  logic cs_active_2, dq_oe_2, rwds_oe_2;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      cs_active_2 <= 1'b0;
      dq_oe_2     <= 1'b0;
      rwds_oe_2   <= 1'b0;
    end else begin
      cs_active_2 <= cs_active_1;
      dq_oe_2     <= dq_oe_1;
      rwds_oe_2   <= rwds_oe_1;
    end
  end

  assign hram_cs_n = !cs_active_2;

  // Pass the clock enable on the falling edge
  // The CK registers run on the 90 degree copy, so the enable launched on
  // the falling edge of clk has 7.5 ns to reach them and arrives 2.5 ns
  // after the previous clk_shifted edge.
  logic ck_enable;

  always_ff @(negedge clk or posedge rst) begin
    if (rst) ck_enable <= 1'b0;
    else     ck_enable <= ck_run_1;
  end

  // ---------------------------------------------------------------------
  // I/O clocks

  // Clock the DQ and RWDS I/O registers from clk or from its 90 degree copy
  // Each pin's input and output registers share one clock, so the copy is switched in only
  // for the data of a read, after the command-address has left and before the first beat
  // arrives, and never for a write. The two phases lie half a beat apart, and together with
  // the delay line, which spans more than 2.5 ns, they reach every position of the RWDS edge.
  logic capture_shifted, data_shifted, data_clock, ck_clock;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) data_shifted <= 1'b0;
    else     data_shifted <= capture_shifted && state == BURST && burst_read && phase >= 10'd6;
  end

  DCSC #(.DCSMODE("POS")) data_clock_select (
    .CLK0(clk), .CLK1(clk_shifted), .SEL0(!data_shifted), .SEL1(data_shifted),
    .MODESEL(1'b0), .DCSOUT(data_clock)
  );

  // Pass the 90 degree copy for CK through the other DCSC
  // CK then sees the same insertion delay as DQ and RWDS, which keeps the write timing.
  DCSC #(.DCSMODE("POS")) ck_clock_select (
    .CLK0(clk), .CLK1(clk_shifted), .SEL0(1'b0), .SEL1(1'b1),
    .MODESEL(1'b0), .DCSOUT(ck_clock)
  );

  // Hand the output bits over on the falling edge
  // They reach the output registers half a period before the edge of data_clock, whatever
  // the insertion delay of the DCSC, and in the same cycle as from a rising-edge register.
  logic [7:0] dq_rise_2, dq_fall_2;
  logic       rwds_rise_2;

  always_ff @(negedge clk or posedge rst) begin
    if (rst) begin
      dq_rise_2   <= '0;
      dq_fall_2   <= '0;
      rwds_rise_2 <= 1'b0;
    end else begin
      dq_rise_2   <= dq_rise_1;
      dq_fall_2   <= dq_fall_1;
      rwds_rise_2 <= rwds_rise_1;
    end
  end

  // ---------------------------------------------------------------------
  // I/O registers

  // The I/O registers keep no reset, since their inputs are held low in reset and a reset
  // path would cross into the I/O clocks.
  logic [7:0] dq_out, dq_delayed, dq_sample0, dq_sample1, dq_q0, dq_q1;
  logic       rwds_pin_out, rwds_delayed, rwds_sample0, rwds_sample1, rwds_q0, rwds_q1;
  logic       delay_loadn, delay_move;

  ODDRX1F clock_true (
    .SCLK(ck_clock), .RST(1'b0), .D0(ck_enable), .D1(1'b0), .Q(hram_ck)
  );
  ODDRX1F clock_complement (
    .SCLK(ck_clock), .RST(1'b0), .D0(!ck_enable), .D1(1'b1), .Q(hram_ck_n)
  );

  for (genvar i = 0; i < 8; i++) begin : g_dq
    ODDRX1F output_register (
      .SCLK(data_clock), .RST(1'b0), .D0(dq_rise_2[i]), .D1(dq_fall_2[i]), .Q(dq_out[i])
    );

    assign hram_dq[i] = dq_oe_2 ? dq_out[i] : 1'bz;

    /* verilator lint_off PINCONNECTEMPTY */
    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) input_delay (
      .A(hram_dq[i]), .LOADN(delay_loadn), .MOVE(delay_move), .DIRECTION(1'b0),
      .Z(dq_delayed[i]), .CFLAG()
    );
    /* verilator lint_on PINCONNECTEMPTY */

    IDDRX1F input_register (
      .D(dq_delayed[i]), .SCLK(data_clock), .RST(1'b0), .Q0(dq_sample0[i]), .Q1(dq_sample1[i])
    );
  end

  ODDRX1F strobe_output (
    .SCLK(data_clock), .RST(1'b0), .D0(rwds_rise_2), .D1(rwds_rise_2), .Q(rwds_pin_out)
  );

  assign hram_rwds = rwds_oe_2 ? rwds_pin_out : 1'bz;

  /* verilator lint_off PINCONNECTEMPTY */
  DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) strobe_delay (
    .A(hram_rwds), .LOADN(delay_loadn), .MOVE(delay_move), .DIRECTION(1'b0),
    .Z(rwds_delayed), .CFLAG()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  IDDRX1F strobe_input (
    .D(rwds_delayed), .SCLK(data_clock), .RST(1'b0), .Q0(rwds_sample0), .Q1(rwds_sample1)
  );

  // Take the samples into the HyperRAM clock domain
  // Launched on either phase, they have at least 7.5 ns less the DCSC delay to get here.
  always_ff @(posedge clk) begin
    dq_q0   <= dq_sample0;
    dq_q1   <= dq_sample1;
    rwds_q0 <= rwds_sample0;
    rwds_q1 <= rwds_sample1;
  end

  // ---------------------------------------------------------------------
  // Read capture
  // Q1 holds the falling-edge sample taken before the rising-edge sample in
  // Q0. A byte sampled with RWDS high after a low sample opens a word, and
  // the next sample closes it, so the word boundaries follow the device's
  // strobe whatever the round trip.
  logic        window_open;
  logic        word_from_q1, word_from_pending, word_ready;
  logic [15:0] word_value;

  assign window_open = state == BURST && burst_read && phase >= 10'd6 &&
                       phase >= window_start && !read_complete;

  always_comb begin
    word_from_pending = window_open && pending;
    word_from_q1      = window_open && !pending && rwds_q1 && !rwds_last;
    word_ready        = word_from_pending || word_from_q1;
    word_value        = word_from_pending ? {pending_word, dq_q1} : {dq_q1, dq_q0};
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      rwds_last    <= 1'b0;
      pending      <= 1'b0;
      pending_word <= '0;
    end else begin
      rwds_last <= rwds_q0;
      if (!window_open) begin
        pending <= 1'b0;
      end else begin
        pending      <= rwds_q0 && !rwds_q1;
        pending_word <= dq_q0;
      end
    end
  end

  // ---------------------------------------------------------------------
  // Sequencer

  logic [13:0] wait_count;
  logic [6:0]  tap, final_tap, steps_left;
  logic        final_shifted;
  logic        reference_taken, reference_first, zero_first, zero_missing;
  logic [10:0] zero_arrival;
  logic [AGE_BITS-1:0] age;
  logic        stale;
  logic        fault_seen;
  logic        take_command;
  logic [1:0]  done_delay;
  logic        words_missing;
  logic        sweep_end;
  logic        verify_failed;

  assign cmd_ready         = state == IDLE && step == SERVE && !(stale && cmd_valid && !cmd_write);
  assign take_command      = cmd_valid && cmd_ready;
  assign read_fault        = fault_seen;
  assign calibration       = {final_shifted, final_tap};

  // Refuse in simulation a burst longer than tCSM allows
  always_ff @(posedge clk) begin
    if (take_command) assert (cmd_words < 9'(MAX_WORDS)) else $error("burst of %0d words", cmd_words + 1);
  end

  logic [9:0] first_data;

  assign first_data    = rwds_q0 ? 10'(3 + 2 * LATENCY) : 10'(3 + LATENCY);
  assign sweep_end     = tap > 7'(127 - SWEEP_STEP);
  assign words_missing = burst_read && !read_complete &&
                         !(word_ready && words_in == burst_last_word);
  assign verify_failed = arrival_missing || register_word != CR0_VALUE;

  // Order the two reads of one tap by arrival
  // Samples of the 90 degree copy lie a quarter clock after those of the HyperRAM clock in the
  // same register, so the HyperRAM clock saw the word first when its arrival is not later.
  assign zero_first = zero_arrival <= arrival;

  // Hold LOADN low in reset, so that the delays restart from tap 0 with the tap count
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state             <= RESET_LOW;
      step              <= CONFIGURE;
      hram_rst_n        <= 1'b0;
      wait_count        <= '0;
      phase             <= '0;
      data_phase        <= 10'd7;
      data_end          <= 10'd8;
      data_phase_m1     <= 10'd6;
      data_end_m1       <= 10'd7;
      read_limit        <= 10'd8;
      window_start      <= 10'd9;
      burst_read        <= 1'b0;
      burst_register    <= 1'b0;
      burst_user        <= 1'b0;
      burst_address     <= '0;
      burst_last_word   <= '0;
      register_word     <= '0;
      words_in          <= '0;
      read_complete     <= 1'b0;
      padding           <= 1'b0;
      arrival           <= '0;
      arrival_missing   <= 1'b0;
      rd_valid          <= 1'b0;
      rd_data           <= '0;
      done_delay        <= '0;
      initialized       <= 1'b0;
      identification    <= '0;
      tap               <= '0;
      final_tap         <= '0;
      final_shifted     <= 1'b0;
      capture_shifted   <= 1'b0;
      reference_taken   <= 1'b0;
      reference_first   <= 1'b0;
      zero_arrival      <= '0;
      zero_missing      <= 1'b0;
      steps_left        <= '0;
      delay_loadn       <= 1'b0;
      delay_move        <= 1'b0;
      age               <= '0;
      stale             <= 1'b0;
      fault_seen        <= 1'b0;
      calibration_fault <= 1'b0;
    end else begin
      rd_valid    <= 1'b0;
      done_delay  <= {done_delay[0], 1'b0};
      delay_loadn <= 1'b1;
      delay_move  <= 1'b0;

      if (!stale) {stale, age} <= {1'b0, age} + 1'b1;

      unique case (state)
        // Power-up and reset wait
        RESET_LOW: begin
          wait_count <= wait_count + 1'b1;
          if (wait_count == 14'(RESET_CYCLES - 1)) begin
            hram_rst_n <= 1'b1;
            wait_count <= '0;
            state      <= POWER_WAIT;
          end
        end

        POWER_WAIT: begin
          wait_count <= wait_count + 1'b1;
          if (wait_count == 14'(POWER_CYCLES - 1)) state <= IDLE;
        end

        // Start the next burst, internal steps first
        IDLE: begin
          phase           <= '0;
          words_in        <= '0;
          read_complete   <= 1'b0;
          arrival_missing <= 1'b1;
          unique case (step)
            CONFIGURE: begin
              burst_read      <= 1'b0;
              burst_register  <= 1'b1;
              burst_user      <= 1'b0;
              burst_address   <= CR0_ADDRESS;
              burst_last_word <= '0;
              register_word   <= CR0_VALUE;
              state           <= BURST;
            end

            SWEEP, IDENTIFY: begin
              burst_read      <= 1'b1;
              burst_register  <= 1'b1;
              burst_user      <= 1'b0;
              burst_address   <= ID0_ADDRESS;
              burst_last_word <= '0;
              state           <= BURST;
            end

            // Read back CR0 at the chosen setting
            VERIFY: begin
              burst_read      <= 1'b1;
              burst_register  <= 1'b1;
              burst_user      <= 1'b0;
              burst_address   <= CR0_ADDRESS;
              burst_last_word <= '0;
              state           <= BURST;
            end

            SETTLE: begin
              delay_loadn     <= 1'b0;
              tap             <= '0;
              steps_left      <= final_tap;
              capture_shifted <= final_shifted;
              state           <= MOVE_TAP;
            end

            // Stay unused after a failed start-up calibration until the next reset
            FAILED: ;

            default: begin
              if (stale && cmd_valid && !cmd_write) begin
                delay_loadn     <= 1'b0;
                tap             <= '0;
                capture_shifted <= 1'b0;
                reference_taken <= 1'b0;
                steps_left      <= '0;
                step            <= SWEEP;
                state           <= MOVE_TAP;
              end else if (take_command) begin
                burst_read      <= !cmd_write;
                burst_register  <= 1'b0;
                burst_user      <= 1'b1;
                burst_address   <= cmd_address;
                burst_last_word <= cmd_words;
                state           <= BURST;
              end
            end
          endcase
        end

        BURST: begin
          phase <= phase + 1'b1;

          // Take the latency from RWDS in the last command-address clock
          if (phase == 10'd5) begin
            data_phase    <= first_data;
            data_end      <= first_data + 10'(burst_last_word) + 10'd1;
            data_phase_m1 <= first_data - 10'd1;
            data_end_m1   <= first_data + 10'(burst_last_word);
            read_limit   <= first_data + 10'(burst_last_word) + 10'(1 + READ_TAIL);
            window_start <= first_data + 10'd2;
          end

          // Collect read words
          if (word_ready) begin
            words_in <= words_in + 1'b1;
            if (words_in == burst_last_word) read_complete <= 1'b1;
            if (burst_user) begin
              rd_valid <= 1'b1;
              rd_data  <= word_value;
            end else begin
              register_word   <= word_value;
              arrival         <= {phase - data_phase, word_from_q1};
              arrival_missing <= 1'b0;
            end
          end

          if (burst_ends) begin
            wait_count <= '0;
            padding    <= words_missing && burst_user;
            // Calibrate again before the next read when words went missing
            if (words_missing && burst_user) begin
              fault_seen <= 1'b1;
              stale      <= 1'b1;
            end
            if (burst_user && !words_missing) done_delay[0] <= 1'b1;
            state      <= RECOVER;
          end
        end

        // CS# high time, and missing read words filled with zeros
        RECOVER: begin
          wait_count <= wait_count + 1'b1;

          if (padding) begin
            rd_valid <= 1'b1;
            rd_data  <= '0;
            words_in <= words_in + 1'b1;
            if (words_in == burst_last_word) begin
              padding       <= 1'b0;
              done_delay[0] <= 1'b1;
            end
          end

          if (wait_count >= 14'(RECOVERY_CYCLES - 1) && !padding) begin
            state <= IDLE;

            unique case (step)
              CONFIGURE: begin
                capture_shifted <= 1'b0;
                reference_taken <= 1'b0;
                step            <= SWEEP;
              end

              // Read each tap on both phases, and step until the order of their arrivals changes
              // The phase that sees the word first after the change samples half a beat from the
              // RWDS edge just crossed. Without a change the edge lies at the ends of the sweep,
              // and the phase that is first throughout samples the middle of the beat at tap 0.
              // A phase whose samples straddle the single RWDS pulse of the register read loses
              // the word, which marks the crossing as well, so the other phase is taken.
              SWEEP: begin
                if (!capture_shifted) begin
                  zero_arrival    <= arrival;
                  zero_missing    <= arrival_missing;
                  capture_shifted <= 1'b1;
                end else if (zero_missing && arrival_missing) begin
                  capture_shifted   <= 1'b0;
                  calibration_fault <= 1'b1;
                  step              <= initialized ? SERVE : FAILED;
                  age               <= '0;
                  stale             <= 1'b0;
                end else if (zero_missing || arrival_missing) begin
                  capture_shifted <= 1'b0;
                  final_tap       <= tap < 7'd2 ? '0 : tap - 7'd2;
                  final_shifted   <= zero_missing;
                  step            <= SETTLE;
                end else begin
                  capture_shifted <= 1'b0;
                  if (!reference_taken) begin
                    reference_taken <= 1'b1;
                    reference_first <= zero_first;
                  end
                  if (reference_taken && zero_first != reference_first) begin
                    final_tap     <= tap - 7'd2;
                    final_shifted <= !zero_first;
                    step          <= SETTLE;
                  end else if (sweep_end) begin
                    final_tap     <= '0;
                    final_shifted <= !reference_first;
                    step          <= SETTLE;
                  end else begin
                    steps_left <= 7'(SWEEP_STEP);
                    state      <= MOVE_TAP;
                  end
                end
              end

              VERIFY: begin
                if (verify_failed) begin
                  calibration_fault <= 1'b1;
                  step              <= initialized ? SERVE : FAILED;
                  age               <= '0;
                  stale             <= 1'b0;
                end else begin
                  step <= IDENTIFY;
                end
              end

              IDENTIFY: begin
                identification <= register_word;
                initialized    <= 1'b1;
                age            <= '0;
                stale          <= 1'b0;
                step           <= SERVE;
              end

              default: ;
            endcase
          end
        end

        // Step the input delays, one tap per two clocks
        MOVE_TAP: begin
          if (!delay_move && steps_left != '0) begin
            delay_move <= 1'b1;
            steps_left <= steps_left - 1'b1;
            tap        <= tap + 1'b1;
          end else if (!delay_move && delay_loadn) begin
            if (step == SETTLE) step <= VERIFY;
            state <= IDLE;
          end
        end

        default: state <= RESET_LOW;
      endcase
    end
  end

  // Pulse burst_done as CS# rises on the pin, two clocks after the decode
  assign burst_done = done_delay[1];

endmodule
