// Report path resets of the top-level bench

import "DPI-C" function void host_reset_began(input int lost, input int flagged_lost);
import "DPI-C" function void report_reset_placed();

module report_reset_checks #(
  parameter int RESET_CYCLES = 256
) (
  input logic        clk_dsp,
  input logic        clk_host,
  input logic        rst_dsp,
  input logic        rst_host,
  input logic        tx_en,
  input logic [7:0]  txd,
  input logic        link_valid,
  input logic        link_ready,
  input logic [33:0] link_data,
  input logic        committed,
  input logic        committed_flagged,
  input logic [31:0] committed_slot,
  input logic [1:0]  committed_occasion,
  input logic        frame_done
);

  // Events at which a reset is placed, from report_resets.txt
  typedef enum int {PINS, CROSSING, COMMIT} event_t;

  typedef struct {
    bit        host;
    event_t    kind;
    int        slot;
    int        occasion;
    int        offset;
    real       length_ns;
    bit        done;
  } drop_t;

  drop_t drops[$];
  string folder;

  initial begin
    int    file, count, slot, occasion, offset;
    string action, kind, line;
    real   length_ns;

    if ($value$plusargs("case=%s", folder)) begin
      file = $fopen({folder, "/report_resets.txt"}, "r");
      if (file != 0) begin
        while ($fgets(line, file) > 0) begin
          if (line.len() < 2 || line[0] == "#") continue;
          count = $sscanf(line, "%s %s %d %d %d %f", action, kind, slot, occasion, offset, length_ns);
          if (count != 6 || !(action inside {"host_reset", "dsp_lock"}) || !(kind inside {"pins", "crossing", "commit"}))
            $error("report resets: cannot parse '%s'", line);
          else
            drops.push_back('{action == "host_reset", kind == "pins" ? PINS : kind == "crossing" ? CROSSING : COMMIT,
                              slot, occasion, offset, length_ns, 1'b0});
        end
        $fclose(file);
        $display("report resets: %0d to place from %s/report_resets.txt", drops.size(), folder);
      end
    end
  end

  // Drop the DSP PLL lock, or hold the host reset request as a RESET write does
  task automatic apply(int index);
    drops[index].done = 1'b1;
    report_reset_placed();
    if (drops[index].host) begin
      $display("[%0t] report resets: host reset for %0d host cycles", $time, RESET_CYCLES);
      force prach_top.host_reset_request = 1'b1;
      repeat (RESET_CYCLES) @(posedge clk_host);
      release prach_top.host_reset_request;
    end else begin
      $display("[%0t] report resets: DSP PLL lock dropped for %0.1f ns", $time, drops[index].length_ns);
      force prach_top.dsp_lock = 1'b0;
      #(drops[index].length_ns * 1.0e3);
      release prach_top.dsp_lock;
      $display("[%0t] report resets: DSP PLL lock back", $time);
    end
  endtask

  function automatic int armed(event_t kind, int slot, int occasion, int offset);
    for (int i = 0; i < drops.size(); i++)
      if (!drops[i].done && drops[i].kind == kind && drops[i].slot == slot && drops[i].occasion == occasion
          && drops[i].offset == offset)
        return i;
    return -1;
  endfunction

  // Follow each frame at the transmitter's input, byte by byte, and the gap after a report
  // Byte 22 is the message type and bytes 26 to 30 hold the slot count and occasion of a report.
  // Bytes 90 to 101 are the gap that follows the 90 bytes of a report frame.
  int        tx_byte = 0;
  bit        tx_sending = 1'b0;
  bit        tx_report = 1'b0;
  bit [31:0] tx_slot;
  int        tx_occasion = -1;

  always @(posedge clk_host) begin
    int index;
    if (tx_en && !tx_sending) begin
      tx_byte     = 0;
      tx_report   = 1'b0;
      tx_occasion = -1;
    end
    tx_sending = tx_en;
    if (tx_en) begin
      if (tx_byte == 22) tx_report = txd == 8'h02;
      if (tx_byte >= 26 && tx_byte <= 29) tx_slot = {tx_slot[23:0], txd};
      if (tx_byte == 30) tx_occasion = int'(txd[7:6]);
    end
    if (tx_report && tx_occasion >= 0) begin
      index = armed(PINS, int'(tx_slot), tx_occasion, tx_byte);
      if (index >= 0) begin
        $display("[%0t] report resets: report of slot %0d occasion %0d at byte %0d on the pins", $time,
                 tx_slot, tx_occasion, tx_byte);
        fork apply(index); join_none
      end
    end
    if (tx_byte < 1000) tx_byte++;
  end

  // Follow each report through the crossing, word by word
  int        link_word = 0;
  bit [31:0] link_slot;
  int        link_occasion;

  always @(posedge clk_dsp) begin
    int index;
    if (link_valid && link_ready) begin
      if (link_data[33]) link_word = 0;
      if (link_word == 1) link_slot = link_data[31:0];
      if (link_word == 2) link_occasion = int'(link_data[31:30]);
      if (link_word >= 2) begin
        index = armed(CROSSING, int'(link_slot), link_occasion, link_word);
        if (index >= 0) begin
          $display("[%0t] report resets: word %0d of the report of slot %0d occasion %0d crosses", $time,
                   link_word, link_slot, link_occasion);
          fork apply(index); join_none
        end
      end
      link_word++;
    end
  end

  // Keep the frames that the store holds, and what stands behind each
  // A frame committed before a DSP reset has no report left on the DSP side, and a flagged
  // one never had, so a host reset loses either unless it has already left the pins.
  typedef enum bit [1:0] {KEPT, ORPHANED, FLAGGED} held_t;

  held_t held[$];
  bit head_left = 1'b0;
  bit was_sending = 1'b0;
  bit dsp_released = 1'b0, host_released = 1'b0;

  always @(posedge clk_host) begin
    int index;
    if (!rst_host) host_released = 1'b1;
    if (frame_done && held.size() > 0) begin
      void'(held.pop_front());
      head_left = 1'b0;
    end
    if (was_sending && !tx_en) head_left = 1'b1;
    was_sending = tx_en && tx_report;
    if (committed) begin
      held.push_back(committed_flagged ? FLAGGED : KEPT);
      if (!committed_flagged) begin
        for (int i = 0; i < drops.size(); i++) begin
          if (!drops[i].done && drops[i].kind == COMMIT && drops[i].slot == int'(committed_slot)
              && drops[i].occasion == int'(committed_occasion)) begin
            if (held.size() < drops[i].offset)
              $error("report resets: the store holds %0d frames at the commit of slot %0d occasion %0d, fewer than %0d",
                     held.size(), committed_slot, committed_occasion, drops[i].offset);
            $display("[%0t] report resets: store commits slot %0d occasion %0d and holds %0d frames", $time,
                     committed_slot, committed_occasion, held.size());
            fork apply(i); join_none
          end
        end
      end
    end
  end

  always @(posedge rst_dsp) begin
    if (dsp_released) begin
      foreach (held[i]) if (held[i] == KEPT) held[i] = ORPHANED;
      $display("[%0t] report resets: DSP reset begins, the store holds %0d frames", $time, held.size());
    end
  end

  always @(negedge rst_dsp) dsp_released = 1'b1;

  // Tell the bench which held frames the host reset loses
  always @(posedge rst_host) begin
    int lost, flagged_lost;
    if (host_released) begin
      lost = 0;
      flagged_lost = 0;
      foreach (held[i]) begin
        if (i == 0 && head_left) continue;
        lost += int'(held[i] == ORPHANED);
        flagged_lost += int'(held[i] == FLAGGED);
      end
      $display("[%0t] report resets: host reset begins, the store holds %0d frames, %0d committed before a DSP reset and %0d flagged lost",
               $time, held.size(), lost, flagged_lost);
      host_reset_began(lost, flagged_lost);
    end
    held.delete();
    head_left = 1'b0;
  end


endmodule

bind prach_top report_reset_checks report_reset_check (
  .clk_dsp, .clk_host, .rst_dsp, .rst_host, .tx_en, .txd,
  .link_valid(reports.link_valid), .link_ready(reports.link_ready), .link_data(reports.link_data),
  .committed(reports.committed), .committed_flagged(reports.committed_flagged),
  .committed_slot(reports.committed_slot), .committed_occasion(reports.committed_occasion),
  .frame_done(report_done)
);
