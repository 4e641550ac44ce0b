// Link side testbench
`timescale 1ps / 1fs

module tb_link_side;

  parameter int CHECK_CHARS = 64;

  localparam int  SLOT_SAMPLES = 15360;
  localparam int  RELEASE      = 92;
  localparam int  MAX_SLOTS    = 12;
  localparam int  LEAD_SAMPLES = 614;
  localparam real SAMPLE_PS    = 1.0e12 / 30.72e6;
  localparam real DSP_PS       = SAMPLE_PS / 3.0;
  localparam real HOST_PS      = 8000.0;
  localparam real SHIFT_PS     = LEAD_SAMPLES * SAMPLE_PS;
  localparam real TAP_PS       = 25.0;

  typedef string string_list_t [$];

  // Stimulus
  string        case_dir;
  int           slots;
  real          ppm, ui_ps;
  real          lane_skew [8];
  real          lane_start_ps [8];
  int unsigned  lane_codes [8][$];
  real          stop_begin [$];
  real          stop_length [$];
  real          event_at [3][$];
  real          event_length [3][$];
  logic [23:0]  expected [4][MAX_SLOTS * SLOT_SAMPLES];
  logic [23:0]  loaded [MAX_SLOTS * SLOT_SAMPLES];
  byte          expect_state [MAX_SLOTS][4];
  int           counter_antenna [$];
  string        counter_name [$];
  int           counter_min [$];
  int           counter_max [$];
  int           level_low, level_high, tap_tolerance;
  bit           no_stop;
  bit           reset_ghost;

  // Results
  int           passed = 0;
  int           failed = 0;
  int           ok_count [MAX_SLOTS][4];
  int           bad_count [MAX_SLOTS][4];
  int           lost_count [MAX_SLOTS][4];
  int           first_lost [MAX_SLOTS][4];
  int           last_bad [MAX_SLOTS][4];
  int           first_bad [MAX_SLOTS][4];
  bit           ok_after_lost [MAX_SLOTS][4];
  int           level_seen_low [4];
  int           level_seen_high [4];
  int           reset_violations = 0;
  bit           taps_checked = 1'b0;

  // Device under test
  logic             fwd_clk = 1'b0;
  logic [7:0]       lane_pad = '0;
  logic             clk_host = 1'b0;
  logic             rst_free = 1'b1;
  logic             retrain = 1'b0;
  logic             clk_dsp = 1'b0;
  logic             rst_dsp = 1'b1;
  logic             rst_dsp_view = 1'b1;
  logic             smp_stb = 1'b0;
  logic [13:0]      smp_n = '0;
  logic             slot_start = 1'b0;
  logic             smp_stb_next = 1'b0;
  logic [13:0]      smp_n_next = '0;
  logic             slot_start_next = 1'b0;
  logic             marker_wait_next = 1'b0;
  logic             marker_in_next = 1'b0;
  logic             clock_ok, clk_link, rst_link;
  logic [15:0]      drop_count;
  logic [3:0][11:0] ant_re, ant_im;
  logic [3:0]       ant_lost, ant_joined, ant_running;
  logic [3:0][15:0] underflow_count, window_count;
  logic [7:0]       lane_trained, lane_locked;
  logic [7:0][6:0]  lane_tap;
  logic [7:0][7:0]  lane_eye;
  logic [3:0]       side_attempts;
  logic [3:0][8:0]  fifo_level;
  logic [3:0][15:0] code_count, disp_count, crc_count, seq_count, overflow_count;

  link_side #(.CHECK_CHARS(CHECK_CHARS), .RELEASE(RELEASE)) dut (
    .fwd_clk(fwd_clk), .lane_pad(lane_pad), .clk_host(clk_host), .rst_free(rst_free),
    .retrain(retrain), .clock_ok(clock_ok), .drop_count(drop_count), .clk_dsp(clk_dsp),
    .rst_dsp(rst_dsp), .smp_stb_next(smp_stb_next), .smp_n_next(smp_n_next),
    .slot_start_next(slot_start_next), .marker_wait_next(marker_wait_next),
    .marker_in_next(marker_in_next),
    .ant_re(ant_re), .ant_im(ant_im), .ant_lost(ant_lost), .ant_joined(ant_joined),
    .underflow_count(underflow_count), .window_count(window_count), .clk_link(clk_link),
    .rst_link(rst_link), .lane_trained(lane_trained), .lane_locked(lane_locked),
    .lane_tap(lane_tap), .lane_eye(lane_eye), .side_attempts(side_attempts),
    .ant_running(ant_running), .fifo_level(fifo_level), .code_count(code_count),
    .disp_count(disp_count), .crc_count(crc_count), .seq_count(seq_count),
    .overflow_count(overflow_count)
  );

  // Record one check
  function automatic void check(input bit ok, input string what);
    if (ok) passed++;
    else begin
      failed++;
      $display("FAIL %s", what);
    end
  endfunction

  // Read the lane files
  task automatic read_lane(input int antenna, input int lane);
    string       path, line, word;
    int          fd, count, code, status;
    real         first, second;
    int          index;
    index = 2 * antenna + lane;
    path = $sformatf("%s/lane_a%0d_l%0d.txt", case_dir, antenna, lane);
    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "cannot open %s", path);
    count = -1;
    while (count < 0) begin
      if ($fgets(line, fd) == 0) break;
      if (line.len() == 0 || line[0] == "#") continue;
      status = $sscanf(line, "%s", word);
      if (word == "ppm")      status = $sscanf(line, "ppm %f", ppm);
      if (word == "skew_ui")  status = $sscanf(line, "skew_ui %f", lane_skew[index]);
      if (word == "start_ns") begin
        status = $sscanf(line, "start_ns %f", first);
        lane_start_ps[index] = first * 1.0e3;
      end
      if (word == "stop" && index == 0) begin
        status = $sscanf(line, "stop %f %f", first, second);
        stop_begin.push_back(first * 1.0e3);
        stop_length.push_back(second * 1.0e3);
      end
      if (word == "codes") status = $sscanf(line, "codes %d", count);
    end
    if (count < 0) $fatal(1, "%s has no codes line", path);
    for (int i = 0; i < count; i++) begin
      status = $fscanf(fd, "%h", code);
      if (status != 1) $fatal(1, "%s ends after %0d of %0d codes", path, i, count);
      lane_codes[index].push_back(code);
    end
    $fclose(fd);
  endtask

  // Read the events and expectations
  task automatic read_bench();
    string path, line, word, states;
    int    fd, status, slot, antenna, low, high;
    real   first, second;
    path = {case_dir, "/bench.txt"};
    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "cannot open %s", path);
    while ($fgets(line, fd) > 0) begin
      if (line.len() == 0 || line[0] == "#") continue;
      status = $sscanf(line, "%s", word);
      if (word == "slots") status = $sscanf(line, "slots %d", slots);
      else if (word == "dsp_reset" || word == "retrain" || word == "free_reset") begin
        status = $sscanf(line, "%s %f %f", word, first, second);
        slot = word == "dsp_reset" ? 0 : word == "retrain" ? 1 : 2;
        event_at[slot].push_back(first * 1.0e3);
        event_length[slot].push_back(second * 1.0e3);
      end else if (word == "expect") begin
        status = $sscanf(line, "expect %d %s", slot, states);
        if (status != 2 || states.len() != 4) $fatal(1, "bad expect line: %s", line);
        for (int a = 0; a < 4; a++) expect_state[slot][a] = states[a];
      end else if (word == "counter") begin
        status = $sscanf(line, "counter %d %s %d %d", antenna, word, low, high);
        if (status != 4) $fatal(1, "bad counter line: %s", line);
        counter_antenna.push_back(antenna);
        counter_name.push_back(word);
        counter_min.push_back(low);
        counter_max.push_back(high);
      end else if (word == "level") status = $sscanf(line, "level %d %d", level_low, level_high);
      else if (word == "tap_tolerance") status = $sscanf(line, "tap_tolerance %d", tap_tolerance);
      else if (word == "end") break;
      else $fatal(1, "unknown line in %s: %s", path, line);
    end
    $fclose(fd);
    if (slots > MAX_SLOTS) $fatal(1, "%0d slots, the bench holds %0d", slots, MAX_SLOTS);
  endtask

  // Split a list of items separated by semicolons
  function automatic string_list_t split(input string text);
    string_list_t items;
    int           start;
    start = 0;
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == ";") begin
        if (i > start) items.push_back(text.substr(start, i - 1));
        start = i + 1;
      end
    end
    return items;
  endfunction

  function automatic bit stopped(input real at);
    if (no_stop) return 1'b0;
    foreach (stop_begin[i])
      if (at >= SHIFT_PS + stop_begin[i] && at < SHIFT_PS + stop_begin[i] + stop_length[i]) return 1'b1;
    return 1'b0;
  endfunction

  // Load the case and apply the plusarg mutations
  initial begin
    string        text;
    string_list_t items;
    int           slot, antenna, index, taps;
    if (!$value$plusargs("case=%s", case_dir)) $fatal(1, "no +case=<dir>");
    level_low = 0;
    level_high = 256;
    tap_tolerance = 8;
    foreach (expect_state[s, a]) expect_state[s][a] = "-";
    read_bench();
    for (int a = 0; a < 4; a++) begin
      read_lane(a, 0);
      read_lane(a, 1);
      $readmemh($sformatf("%s/samples_a%0d.hex", case_dir, a), loaded, 0, slots * SLOT_SAMPLES - 1);
      foreach (loaded[i]) expected[a][i] = loaded[i];
    end
    ui_ps = 1.0e12 / (480.0e6 * (1.0 + ppm * 1.0e-6));
    no_stop = $test$plusargs("no_stop");
    if ($value$plusargs("flip_sample=%s", text)) begin
      items = split(text);
      foreach (items[i]) begin
        void'($sscanf(items[i], "%d,%d,%d", slot, antenna, index));
        expected[antenna][slot * SLOT_SAMPLES + index] ^= 24'h1;
        $display("mutation: expected sample %0d of slot %0d antenna %0d flipped", index, slot, antenna);
      end
    end
    if ($value$plusargs("expect_override=%s", text)) begin
      items = split(text);
      foreach (items[i]) begin
        byte state;
        void'($sscanf(items[i], "%d,%d,%c", slot, antenna, state));
        expect_state[slot][antenna] = state;
        $display("mutation: slot %0d antenna %0d expected %c", slot, antenna, state);
      end
    end
    reset_ghost = $test$plusargs("reset_ghost");
    if (reset_ghost) $display("mutation: DSP resets are seen by the bench only");
    if ($value$plusargs("level_high=%d", taps)) begin
      level_high = taps;
      $display("mutation: FIFO level bound %0d", level_high);
    end
    $display("case %s: %0d slots, %.1f ppm, %0d stops", case_dir, slots, ppm, stop_begin.size());
  end

  // Drive the forwarded clock, an edge on every bit boundary
  initial begin
    longint edge_index;
    real    at;
    #1;
    edge_index = -longint'((SHIFT_PS + lane_start_ps[0]) / ui_ps) + 1;
    forever begin
      at = SHIFT_PS + lane_start_ps[0] + real'(edge_index) * ui_ps;
      #(at - $realtime);
      if (!stopped(at)) fwd_clk = edge_index[0] == 1'b0;
      edge_index++;
    end
  end

  // Drive each lane, bit a first
  for (genvar l = 0; l < 8; l++) begin : g_drive
    initial begin
      real at;
      #1;
      foreach (lane_codes[l][i]) begin
        for (int b = 0; b < 10; b++) begin
          at = SHIFT_PS + lane_start_ps[l] + (real'(10 * i + b) + lane_skew[l]) * ui_ps;
          #(at - $realtime);
          if (!stopped(at)) lane_pad[l] = lane_codes[l][i][9 - b];
        end
      end
    end
  end

  // Run the host and DSP clocks
  initial forever #(HOST_PS / 2.0) clk_host = ~clk_host;

  initial begin
    longint half;
    half = 1;
    forever begin
      #(real'(half) * DSP_PS / 2.0 - $realtime);
      clk_dsp = ~clk_dsp;
      half++;
    end
  end

  // Generate the scheduler strobes, sample i of the DSP timeline every third cycle
  // The side takes the timing a cycle ahead, as the scheduler sends it.
  longint cycle = 0;
  longint sample_index = 0;

  always @(posedge clk_dsp) begin
    longint next, ahead, relative;
    next = cycle + 1;
    ahead = cycle + 2;
    cycle <= next;
    smp_stb <= next % 3 == 0;
    if (next % 3 == 0) begin
      sample_index <= next / 3;
      relative = next / 3 - LEAD_SAMPLES - RELEASE;
      smp_n <= 14'(((relative % SLOT_SAMPLES) + SLOT_SAMPLES) % SLOT_SAMPLES);
      slot_start <= ((relative % SLOT_SAMPLES) + SLOT_SAMPLES) % SLOT_SAMPLES == 0;
    end
    smp_stb_next <= ahead % 3 == 0;
    if (ahead % 3 == 0) begin
      relative = ahead / 3 - LEAD_SAMPLES - RELEASE;
      smp_n_next <= 14'(((relative % SLOT_SAMPLES) + SLOT_SAMPLES) % SLOT_SAMPLES);
      slot_start_next <= ((relative % SLOT_SAMPLES) + SLOT_SAMPLES) % SLOT_SAMPLES == 0;
      // The marker window as the scheduler flags it, from the defaults of the side
      marker_wait_next <= ((relative % SLOT_SAMPLES) + SLOT_SAMPLES) % SLOT_SAMPLES >=
                          SLOT_SAMPLES - RELEASE + 6 - 31;
      marker_in_next <= ((relative % SLOT_SAMPLES) + SLOT_SAMPLES) % SLOT_SAMPLES >=
                          SLOT_SAMPLES - RELEASE + 6 - 31 &&
                        ((relative % SLOT_SAMPLES) + SLOT_SAMPLES) % SLOT_SAMPLES <=
                          SLOT_SAMPLES - RELEASE + 6 + 31;
    end
  end

  // Check the side's copy of the timing against the bench's own
  int timing_errors = 0;

  always @(posedge clk_dsp) begin
    if (cycle > 2 && (dut.smp_stb !== smp_stb || dut.smp_n !== smp_n || dut.slot_start !== slot_start)) begin
      if (timing_errors < 3)
        $display("%0t: side timing %b %0d %b, bench %b %0d %b", $time, dut.smp_stb, dut.smp_n,
                 dut.slot_start, smp_stb, smp_n, slot_start);
      timing_errors++;
    end
  end

  // Release the resets, then apply the case's reset events
  initial begin
    #(200.0e3);
    @(negedge clk_host) rst_free = 1'b0;
    #(800.0e3);
    @(negedge clk_dsp) begin
      rst_dsp = 1'b0;
      rst_dsp_view = 1'b0;
    end
  end

  for (genvar kind = 0; kind < 3; kind++) begin : g_event
    initial begin
      #2;
      foreach (event_at[kind][i]) begin
        #(SHIFT_PS + event_at[kind][i] - $realtime);
        $display("%0t: %s asserted", $time, kind == 0 ? "DSP reset" : kind == 1 ? "retrain" : "free-running reset");
        if (kind == 0) begin
          @(negedge clk_dsp) rst_dsp_view = 1'b1;
          rst_dsp = !reset_ghost;
        end
        if (kind == 1) @(posedge clk_host) retrain <= 1'b1;
        if (kind == 2) rst_free = 1'b1;
        #(event_length[kind][i]);
        if (kind == 0) begin
          @(negedge clk_dsp) rst_dsp_view = 1'b0;
          rst_dsp = 1'b0;
        end
        if (kind == 1) @(posedge clk_host) retrain <= 1'b0;
        if (kind == 2) @(negedge clk_host) rst_free = 1'b0;
      end
    end
  end

  // Compare every delivered sample with the one sent
  logic rst_dsp_seen = 1'b1;

  always @(posedge clk_dsp) begin
    longint relative;
    int     slot, n;
    if (smp_stb) begin
      relative = sample_index - LEAD_SAMPLES - RELEASE;
      if (relative >= 0 && relative < longint'(slots) * SLOT_SAMPLES) begin
        slot = int'(relative / SLOT_SAMPLES);
        n    = int'(relative % SLOT_SAMPLES);
        for (int a = 0; a < 4; a++) begin
          if (ant_lost[a]) begin
            lost_count[slot][a]++;
            if (first_lost[slot][a] < 0) first_lost[slot][a] = n;
          end else begin
            if ({ant_re[a], ant_im[a]} == expected[a][relative]) ok_count[slot][a]++;
            else begin
              bad_count[slot][a]++;
              last_bad[slot][a] = n;
              if (first_bad[slot][a] < 0) first_bad[slot][a] = n;
              if (bad_count[slot][a] <= 3)
                $display("slot %0d antenna %0d sample %0d: got %03x %03x, sent %06x", slot, a, n,
                         ant_re[a], ant_im[a], expected[a][relative]);
            end
            if (first_lost[slot][a] >= 0) ok_after_lost[slot][a] = 1'b1;
          end
        end
      end

      // Nothing may pass in reset or in the first strobe after it
      if ((rst_dsp_view || rst_dsp_seen) && ant_lost != 4'hF) begin
        reset_violations++;
        $display("%0t: sample %0d passed with the DSP reset %0d, before %0d, lost %b", $time, smp_n,
                 rst_dsp_view, rst_dsp_seen, ant_lost);
      end
      rst_dsp_seen <= rst_dsp_view;
    end
  end

  initial begin
    foreach (first_lost[s, a]) begin
      first_lost[s][a] = -1;
      last_bad[s][a] = -1;
      first_bad[s][a] = -1;
    end
    foreach (level_seen_low[a]) begin
      level_seen_low[a] = 1 << 30;
      level_seen_high[a] = -1;
    end
  end

  // Watch the FIFO level while an antenna is joined
  always @(posedge clk_dsp) begin
    for (int a = 0; a < 4; a++) begin
      if (ant_joined[a] && ant_running[a]) begin
        if (int'(fifo_level[a]) < level_seen_low[a])  level_seen_low[a]  = int'(fifo_level[a]);
        if (int'(fifo_level[a]) > level_seen_high[a]) level_seen_high[a] = int'(fifo_level[a]);
      end
    end
  end

  // Report where each slot marker arrived against its nominal sample
  always @(posedge clk_dsp) begin
    if (dut.marker_seen[0])
      $display("%0t: marker of antenna 0 seen at sample %0d, %0d after the slot boundary at the pins",
               $time, smp_n, int'(smp_n) - (SLOT_SAMPLES - RELEASE) -
               int'(lane_start_ps[0] / SAMPLE_PS));
  end

  // Trace the sweep of one lane on request
  int trace_lane = -1;
  initial void'($value$plusargs("trace_lane=%d", trace_lane));

  localparam logic [3:0] TRAIN_RESULT = 4'd4;

  for (genvar l = 0; l < 8; l++) begin : g_trace
    always @(posedge clk_link) begin
      if (l == trace_lane && dut.core.train.state == TRAIN_RESULT)
        $display("%0t: lane %0d tap %0d %s", $time, l, dut.core.train.position,
                 dut.core.train.bad[l] ? "fail" : "pass");
      if (l == trace_lane && dut.core.lane_trained[l] &&
          (dut.core.code_err[l] || dut.core.disp_err[l] || dut.core.comma_err[l]))
        $display("%0t: lane %0d error: code %0d disparity %0d comma %0d", $time, l,
                 dut.core.code_err[l], dut.core.disp_err[l], dut.core.comma_err[l]);
    end
  end

  // Check the trained taps against the centre of each lane's eye
  always @(posedge clk_dsp) begin
    if (&lane_trained && !rst_link && !taps_checked) begin
      taps_checked = 1'b1;
      for (int l = 0; l < 8; l++) begin
        real ideal, distance, period, shift;
        int  taps;
        shift = 0.0;
        if ($value$plusargs("tap_shift=%d", taps)) shift = real'(taps);
        period   = ui_ps / TAP_PS;
        ideal    = (0.5 - lane_skew[l]) * period + shift;
        distance = real'(lane_tap[l]) - ideal;
        while (distance > period / 2.0)  distance -= period;
        while (distance < -period / 2.0) distance += period;
        $display("%0t: lane %0d trained at tap %0d, eye %0d taps, centre %.1f, off by %.1f",
                 $time, l, lane_tap[l], lane_eye[l], ideal, distance);
        check(distance <= real'(tap_tolerance) && distance >= -real'(tap_tolerance),
              $sformatf("lane %0d tap %0d is %.1f taps from the eye centre", l, lane_tap[l], distance));
      end
    end
  end

  // Report progress once per slot
  initial begin
    #(SHIFT_PS);
    for (int s = 0; s < MAX_SLOTS; s++) begin
      #(500.0e6);
      $display("%0t: stream slot %0d done, trained %b, joined %b, running %b, levels %0d %0d %0d %0d",
               $time, s, lane_trained, ant_joined, ant_running, fifo_level[0], fifo_level[1],
               fifo_level[2], fifo_level[3]);
      if (s + 1 >= slots) break;
    end
    #(10.0e6);
    finish_checks();
    $finish;
  end

  function automatic int counter_value(input int antenna, input string name);
    case (name)
      "code":      return int'(code_count[antenna]);
      "disp":      return int'(disp_count[antenna]);
      "code_disp": return int'(code_count[antenna]) + int'(disp_count[antenna]);
      "crc":       return int'(crc_count[antenna]);
      "seq":       return int'(seq_count[antenna]);
      "overflow":  return int'(overflow_count[antenna]);
      "underflow": return int'(underflow_count[antenna]);
      "window":    return int'(window_count[antenna]);
      "drop":      return int'(drop_count);
      default:     $fatal(1, "unknown counter %s", name);
    endcase
    return 0;
  endfunction

  // Judge each slot of each antenna
  task automatic finish_checks();
    check(taps_checked, "the lanes never all trained");
    for (int s = 0; s < slots; s++) begin
      for (int a = 0; a < 4; a++) begin
        bit    ok;
        string state;
        state = $sformatf("%c", expect_state[s][a]);
        unique case (expect_state[s][a])
          "F": ok = ok_count[s][a] == SLOT_SAMPLES;
          "L": ok = lost_count[s][a] == SLOT_SAMPLES;
          "C": ok = lost_count[s][a] == 0 && bad_count[s][a] <= 2 &&
                    (bad_count[s][a] == 0 || last_bad[s][a] - first_bad[s][a] < 160);
          "P": ok = first_lost[s][a] > 0 && !ok_after_lost[s][a] && bad_count[s][a] <= 2 &&
                    (bad_count[s][a] == 0 || last_bad[s][a] >= first_lost[s][a] - 4);
          default: ok = 1'b1;
        endcase
        $display("slot %0d antenna %0d: %0d good, %0d wrong, %0d lost, first lost %0d, expected %s",
                 s, a, ok_count[s][a], bad_count[s][a], lost_count[s][a], first_lost[s][a], state);
        if (state != "-") check(ok, $sformatf("slot %0d antenna %0d is not %s", s, a, state));
      end
    end
    foreach (counter_name[i]) begin
      int value;
      value = counter_value(counter_antenna[i], counter_name[i]);
      $display("counter %s of antenna %0d: %0d, expected %0d to %0d", counter_name[i],
               counter_antenna[i], value, counter_min[i], counter_max[i]);
      check(value >= counter_min[i] && value <= counter_max[i],
            $sformatf("counter %s of antenna %0d is %0d", counter_name[i], counter_antenna[i], value));
    end
    for (int a = 0; a < 4; a++) begin
      $display("FIFO level of antenna %0d while joined: %0d to %0d, bound %0d to %0d", a,
               level_seen_low[a], level_seen_high[a], level_low, level_high);
      if (level_seen_high[a] >= 0)
        check(level_seen_low[a] >= level_low && level_seen_high[a] <= level_high,
              $sformatf("FIFO level of antenna %0d out of bounds", a));
    end
    check(reset_violations == 0, $sformatf("%0d samples passed during a DSP reset", reset_violations));
    check(timing_errors == 0, $sformatf("%0d cycles with the side's timing off the scheduler's", timing_errors));
    $display("%0d passed, %0d failed", passed, failed);
  endtask

endmodule
