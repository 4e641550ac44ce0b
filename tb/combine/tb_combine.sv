// Combining engine testbench

`timescale 1ns / 1ps

module tb_combine;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #5 clk = !clk;

  // Design inputs
  logic [2:0]                pf_valid = '0;
  logic [2:0]                pf_first = '0;
  logic [2:0]                pf_last = '0;
  logic [2:0]                pf_buf = '0;
  logic [2:0][1:0]           pf_occ = '0;
  logic [2:0][2:0]           pf_ant = '0;
  logic [2:0]                pf_set = '0;
  logic [2:0]                pf_root = '0;
  logic [2:0][6:0]           pf_lag = '0;
  logic [2:0][35:0]          pf_pow = '0;
  logic [2:0]                pf_ded = '0;
  logic                      prof_done = 1'b0;
  logic                      prof_buf = 1'b0;
  logic                      prof_set = 1'b0;
  logic                      slot_start = 1'b0;
  logic                      slot_buf = 1'b0;
  logic [1:0][31:0]          tab_slot = '0;
  logic [1:0][15:0]          tab_generation = '0;
  logic [1:0][3:0]           tab_enable = '0;
  logic [1:0][3:0][1:0][6:0] tab_root = '0;
  logic [1:0][8:1][15:0]     tab_threshold = '0;
  logic [1:0][7:0]           tab_mask = '0;
  logic [1:0][7:0]           tab_lost = '0;
  logic [1:0][3:0][1:0]      tab_root_parity = '0;
  logic [1:0]                tab_threshold_parity = '0;
  logic [1:0][3:0]           tab_occ_parity = '0;
  logic [1:0]                tab_global_parity = '0;
  logic [1:0][31:0][28:0]    win_accept = '0;
  logic [1:0][31:0]          win_lost_any = '0;
  logic [1:0][31:0][4:0]     blank_count = '0;
  logic                      inject = 1'b0;
  logic [1:0]                inject_occ = '0;
  logic                      inject_double = 1'b0;
  logic                      rep_ready = 1'b0;
  logic [28:0]               result_accept = '0;
  logic                      result_lost_any = 1'b0;
  logic [4:0]                result_blank_count = '0;

  // Design outputs
  logic        rep_valid;
  logic        rep_first;
  logic        rep_last;
  logic [31:0] rep_data;
  logic        rel_valid;
  logic        rel_buf;
  logic [15:0] sec_count;
  logic [15:0] ded_count;
  logic        result_buf;
  logic [4:0]  result_chan;

  combine dut (.*);

  // Answer the result read port two cycles after the address, as window selection does
  logic [34:0] result_stage = '0;

  always @(posedge clk) begin
    result_stage <= {win_lost_any[result_buf][result_chan], blank_count[result_buf][result_chan],
                     win_accept[result_buf][result_chan]};
    {result_lost_any, result_blank_count, result_accept} <= result_stage;
  end

  // Results
  int passed = 0;
  int failed = 0;
  longint cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic fail(input string message);
    failed++;
    $display("FAIL at cycle %0d: %s", cycle, message);
  endtask

  // Expected report words
  typedef struct {
    int          occ;
    int          word;
    logic [31:0] data;
    logic [31:0] care;
  } expect_t;

  expect_t expected[$];
  int      report_errors = 0;
  int      reports_seen = 0;
  int      releases = 0;
  longint  last_word_cycle = 0;

  // Check words as they leave
  always @(posedge clk) begin
    if (!rst && rep_valid && rep_ready) begin
      if (expected.size() == 0) begin
        fail($sformatf("unexpected report word %08x", rep_data));
      end else begin
        expect_t head;
        head = expected.pop_front();
        if (((rep_data ^ head.data) & head.care) != '0) begin
          report_errors++;
          $display("  occasion %0d word %0d: got %08x, expected %08x", head.occ, head.word,
                   rep_data, head.data);
        end
        if (rep_first != (head.word == 0) || rep_last != (head.word == 15)) begin
          report_errors++;
          $display("  occasion %0d word %0d: first/last marks %b%b", head.occ, head.word,
                   rep_first, rep_last);
        end
        if (head.word == 15) begin
          reports_seen++;
          if (report_errors == 0) begin
            passed++;
          end else begin
            fail($sformatf("report of occasion %0d differs", head.occ));
            report_errors = 0;
          end
        end
        last_word_cycle = cycle;
      end
    end
    if (!rst && rel_valid)
      releases++;
  end

  // Pace the report bus
  int          ready_percent = 100;
  logic [31:0] lfsr = 32'h1234_5678;

  always @(posedge clk) begin
    lfsr      <= {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    rep_ready <= (lfsr % 100) < ready_percent;
  end

  // Check that nothing leaves during reset
  always @(posedge clk) begin
    if (rst && (rep_valid || rel_valid) && cycle > 2)
      fail("report bus active during reset");
  end

  // Check the lane rule
  always @(posedge clk) begin
    for (int lane = 0; lane < 3; lane++)
      for (int other = lane + 1; other < 3; other++)
        if (pf_valid[lane] && pf_valid[other] && pf_occ[lane] == pf_occ[other])
          fail($sformatf("lanes %0d and %0d on occasion %0d", lane, other, pf_occ[lane]));
  end

  // Check that no profile address recurs inside the read-modify-write pipeline
  for (genvar occ = 0; occ < 4; occ++) begin : g_occ_check
    always @(posedge clk) begin
      if (!rst && dut.u_engine.g_store[occ].u_store.revisit)
        fail($sformatf("profile address of occasion %0d revisited within the pipeline", occ));
    end
  end

  // Trace engine tasks on request
  bit trace_tasks = 1'b0;

  initial trace_tasks = $test$plusargs("trace");

  always @(posedge clk) begin
    if (trace_tasks && dut.u_engine.task_decide)
      $display("  cycle %0d: decide occasion %0d root %0d", cycle,
               dut.u_engine.chosen_occ, dut.u_engine.chosen_root);
    if (trace_tasks && dut.u_engine.task_finished)
      $display("  cycle %0d: decision finished", cycle);
    for (int occ = 0; occ < 4; occ++)
      if (trace_tasks && dut.u_engine.block_end[occ])
        $display("  cycle %0d: block of occasion %0d root %0d done, complete %b", cycle, occ,
                 dut.u_engine.block_root[occ], dut.u_engine.complete[occ]);
  end

  // Run the stimulus
  int     file;
  string  path;
  string  tag;
  int     count;
  int     slots = 0;
  longint last_beat_cycle = 0;
  longint max_latency = 0;
  int     releases_before = 0;

  task automatic read_hex(output logic [63:0] value);
    if ($fscanf(file, "%h", value) != 1) begin
      fail("unparsed stimulus field");
      $finish;
    end
  endtask

  initial begin
    logic [63:0] field [48];
    logic [63:0] value;
    int          expected_sec;
    int          expected_ded;
    int          sec_before;
    int          ded_before;

    if (!$value$plusargs("stim=%s", path)) begin
      $display("FAIL: no +stim= file given");
      $display("0 passed, 1 failed");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL: cannot open %s", path);
      $display("0 passed, 1 failed");
      $finish;
    end
    $display("stimulus %s", path);

    // Release reset
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    repeat (2) @(posedge clk);
    sec_before = 0;
    ded_before = 0;

    forever begin
      count = $fscanf(file, "%s", tag);
      if (count != 1) begin
        fail("stimulus ended without its end mark");
        break;
      end
      if (tag == "#") begin
        void'($fgets(tag, file));
        continue;
      end
      if (tag == "E")
        break;

      case (tag)
        "P": begin
          read_hex(value);
          ready_percent = int'(value);
        end

        "S": begin
          read_hex(value);
          slot_start <= 1'b1;
          slot_buf   <= value[0];
          @(posedge clk);
          slot_start <= 1'b0;
          sec_before      = int'(sec_count);
          ded_before      = int'(ded_count);
          releases_before = releases;
        end

        "T": begin
          for (int index = 0; index < 26; index++)
            read_hex(field[index]);
          tab_slot[field[0][0]]       <= field[1][31:0];
          tab_generation[field[0][0]] <= field[2][15:0];
          tab_enable[field[0][0]]     <= field[3][3:0];
          for (int index = 0; index < 8; index++)
            tab_root[field[0][0]][index / 2][index % 2] <= field[4 + index][6:0];
          tab_mask[field[0][0]] <= field[12][7:0];
          tab_lost[field[0][0]] <= field[13][7:0];
          for (int n = 1; n <= 8; n++)
            tab_threshold[field[0][0]][n] <= field[13 + n][15:0];
          for (int index = 0; index < 8; index++)
            tab_root_parity[field[0][0]][index / 2][index % 2] <= field[22][index];
          tab_threshold_parity[field[0][0]] <= field[23][0];
          tab_occ_parity[field[0][0]]       <= field[24][3:0];
          tab_global_parity[field[0][0]]    <= field[25][0];
          slots++;
          $display("slot %0d on buffer %0d", field[1][31:0], field[0][0]);
        end

        "W": begin
          for (int index = 0; index < 5; index++)
            read_hex(field[index]);
          win_accept[field[0][0]][field[1][4:0]]   <= field[2][28:0];
          win_lost_any[field[0][0]][field[1][4:0]] <= field[3][0];
          blank_count[field[0][0]][field[1][4:0]]  <= field[4][4:0];
        end

        "X": begin
          expect_t item;
          for (int index = 0; index < 4; index++)
            read_hex(field[index]);
          item.occ  = int'(field[0]);
          item.word = int'(field[1]);
          item.data = field[2][31:0];
          item.care = field[3][31:0];
          expected.push_back(item);
        end

        "J": begin
          read_hex(field[0]);
          read_hex(field[1]);
          inject        <= 1'b1;
          inject_occ    <= field[0][1:0];
          inject_double <= field[1][0];
          @(posedge clk);
          inject <= 1'b0;
        end

        "Z": begin
          read_hex(value);
          expected.delete();
          rst <= 1'b1;
          repeat (int'(value)) @(posedge clk);
          rst <= 1'b0;
          $display("  reset for %0d cycles", value);
        end

        "N": begin
          read_hex(value);
          repeat (int'(value)) @(posedge clk);
        end

        "C": begin
          for (int index = 0; index < 36; index++)
            read_hex(field[index]);
          prof_done <= field[0][0];
          prof_buf  <= field[1][0];
          prof_set  <= field[2][0];
          for (int lane = 0; lane < 3; lane++) begin
            pf_valid[lane] <= field[3 + 11 * lane][0];
            pf_first[lane] <= field[4 + 11 * lane][0];
            pf_last[lane]  <= field[5 + 11 * lane][0];
            pf_buf[lane]   <= field[6 + 11 * lane][0];
            pf_occ[lane]   <= field[7 + 11 * lane][1:0];
            pf_ant[lane]   <= field[8 + 11 * lane][2:0];
            pf_set[lane]   <= field[9 + 11 * lane][0];
            pf_root[lane]  <= field[10 + 11 * lane][0];
            pf_lag[lane]   <= field[11 + 11 * lane][6:0];
            pf_pow[lane]   <= field[12 + 11 * lane][35:0];
            pf_ded[lane]   <= field[13 + 11 * lane][0];
            if (field[3 + 11 * lane][0])
              last_beat_cycle = cycle + 1;
          end
          @(posedge clk);
          pf_valid  <= '0;
          prof_done <= 1'b0;
        end

        "R": begin
          int wait_cycles;
          wait_cycles = 0;
          while ((expected.size() != 0 || releases == releases_before) && wait_cycles < 20000) begin
            @(posedge clk);
            wait_cycles++;
          end
          if (expected.size() != 0) begin
            fail($sformatf("%0d report words missing", expected.size()));
            expected.delete();
          end else if (releases == releases_before) begin
            fail("buffer not released");
          end else begin
            longint latency;
            latency = last_word_cycle - last_beat_cycle;
            if (latency > max_latency)
              max_latency = latency;
            $display("  reports done, %0d cycles from the last profile beat to the last word",
                     latency);
          end
          repeat (8) @(posedge clk);
        end

        "K": begin
          read_hex(field[0]);
          read_hex(field[1]);
          expected_sec = int'(field[0]);
          expected_ded = int'(field[1]);
          if ((int'(sec_count) > sec_before) == (expected_sec != 0) &&
              (int'(ded_count) > ded_before) == (expected_ded != 0)) begin
            passed++;
            $display("  error counters %0d corrected, %0d uncorrectable", sec_count, ded_count);
          end else begin
            fail($sformatf("error counters %0d and %0d after %0d and %0d", sec_count, ded_count,
                           sec_before, ded_before));
          end
        end

        default: begin
          fail($sformatf("unknown stimulus tag %s", tag));
          break;
        end
      endcase
    end

    $display("%0d slots, %0d reports, longest latency %0d cycles", slots, reports_seen,
             max_latency);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
