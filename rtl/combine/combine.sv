// Combining engines and report formatter

module combine (
  input  logic                      clk,
  input  logic                      rst,

  // Correlation lanes
  input  logic [2:0]                pf_valid,
  input  logic [2:0]                pf_first,
  input  logic [2:0]                pf_last,
  input  logic [2:0]                pf_buf,
  input  logic [2:0][1:0]           pf_occ,
  input  logic [2:0][2:0]           pf_ant,
  input  logic [2:0]                pf_set,
  input  logic [2:0]                pf_root,
  input  logic [2:0][6:0]           pf_lag,
  input  logic [2:0][35:0]          pf_pow,
  input  logic [2:0]                pf_ded,
  input  logic                      prof_done,
  input  logic                      prof_buf,
  input  logic                      prof_set,

  // Scheduler
  input  logic                      slot_start,
  input  logic                      slot_buf,

  // Active table of each buffer
  input  logic [1:0][31:0]          tab_slot,
  input  logic [1:0][15:0]          tab_generation,
  input  logic [1:0][3:0]           tab_enable,
  input  logic [1:0][3:0][1:0][6:0] tab_root,
  input  logic [1:0][8:1][15:0]     tab_threshold,
  input  logic [1:0][7:0]           tab_mask,
  input  logic [1:0][7:0]           tab_lost,
  input  logic [1:0][3:0][1:0]      tab_root_parity,
  input  logic [1:0]                tab_threshold_parity,
  input  logic [1:0][3:0]           tab_occ_parity,
  input  logic [1:0]                tab_global_parity,

  // Window selection results, two cycles from address to data
  output logic                      result_buf,
  output logic [4:0]                result_chan,
  input  logic [28:0]               result_accept,
  input  logic                      result_lost_any,
  input  logic [4:0]                result_blank_count,

  // Error injection
  input  logic                      inject,
  input  logic [1:0]                inject_occ,
  input  logic                      inject_double,

  // Report bus
  output logic                      rep_valid,
  output logic                      rep_first,
  output logic                      rep_last,
  output logic [31:0]               rep_data,
  input  logic                      rep_ready,
  output logic                      rel_valid,
  output logic                      rel_buf,

  // Error counters
  output logic [15:0]               sec_count,
  output logic [15:0]               ded_count
);

  // Note buffers with profiles or completed sets
  logic [1:0]      has_work;
  logic [1:0][1:0] sets_done;
  logic [1:0]      started;
  logic            active;
  logic            report_buf;
  logic            last_buf;
  logic            report_start;
  logic            release_buf;
  logic            next_buf;

  assign next_buf = has_work[!last_buf] ? !last_buf : last_buf;

  always_ff @(posedge clk) begin
    report_start <= 1'b0;
    rel_valid    <= 1'b0;
    if (rst) begin
      has_work  <= '0;
      sets_done <= '0;
      started   <= '0;
      active    <= 1'b0;
      last_buf  <= 1'b1;
    end else begin
      if (release_buf) begin
        has_work[report_buf]  <= 1'b0;
        sets_done[report_buf] <= '0;
        active                <= 1'b0;
        last_buf              <= report_buf;
        rel_valid             <= 1'b1;
        rel_buf               <= report_buf;
      end else if (!active && !report_start && has_work[next_buf]) begin
        active       <= 1'b1;
        report_buf   <= next_buf;
        report_start <= 1'b1;
      end

      // Take work only from buffers started since reset
      // The first slot after reset still finishes the late set of the unscheduled slot before
      // it. Taking that set as work would hold the formatter on its buffer for a whole slot.
      if (slot_start)
        started[slot_buf] <= 1'b1;

      for (int lane = 0; lane < 3; lane++)
        if (pf_valid[lane] && started[pf_buf[lane]])
          has_work[pf_buf[lane]] <= 1'b1;
      if (prof_done && started[prof_buf]) begin
        has_work[prof_buf]            <= 1'b1;
        sets_done[prof_buf][prof_set] <= 1'b1;
      end
    end
  end

  // Select the report buffer's table
  logic [31:0]          slot;
  logic [15:0]          generation;
  logic [3:0]           enable;
  logic [3:0][1:0][6:0] root;
  logic [8:1][15:0]     threshold;
  logic [7:0]           ant_mask;
  logic [7:0]           lost_mask;
  logic [3:0][1:0]      root_parity;
  logic                 threshold_parity;
  logic [3:0]           occ_parity;
  logic                 global_parity;
  logic                 report_final;

  // Register it, since a buffer's copy holds still until its release
  always_ff @(posedge clk) begin
    slot             <= tab_slot[report_buf];
    generation       <= tab_generation[report_buf];
    enable           <= tab_enable[report_buf];
    root             <= tab_root[report_buf];
    threshold        <= tab_threshold[report_buf];
    ant_mask         <= tab_mask[report_buf];
    lost_mask        <= tab_lost[report_buf];
    root_parity      <= tab_root_parity[report_buf];
    threshold_parity <= tab_threshold_parity[report_buf];
    occ_parity       <= tab_occ_parity[report_buf];
    global_parity    <= tab_global_parity[report_buf];
  end

  assign report_final     = &sets_done[report_buf];
  assign result_buf       = report_buf;

  // Engine
  logic [3:0]      ready;
  logic [3:0][3:0] used;
  logic [3:0]      occ_lost;
  logic [3:0]      occ_ded;
  logic [5:0]      read_address;
  logic [31:0]     read_data;
  logic [3:0]      sec_events;
  logic [3:0]      ded_events;

  combine_engine u_engine (
    .clk             (clk),
    .rst             (rst),
    .pf_valid        (pf_valid),
    .pf_first        (pf_first),
    .pf_last         (pf_last),
    .pf_buf          (pf_buf),
    .pf_occ          (pf_occ),
    .pf_ant          (pf_ant),
    .pf_set          (pf_set),
    .pf_root         (pf_root),
    .pf_lag          (pf_lag),
    .pf_pow          (pf_pow),
    .pf_ded          (pf_ded),
    .buf_mask        (tab_mask),
    .clear           (slot_start),
    .clear_buf       (slot_buf),
    .report_start    (report_start),
    .report_buf      (report_buf),
    .report_final    (report_final),
    .occ_enable      (enable),
    .root            (root),
    .threshold       (threshold),
    .ant_mask        (ant_mask),
    .root_parity     (root_parity),
    .threshold_parity(threshold_parity),
    .result_chan     (result_chan),
    .result_accept   (result_accept),
    .result_lost_any (result_lost_any),
    .result_blanks   (result_blank_count),
    .inject          (inject),
    .inject_occ      (inject_occ),
    .inject_double   (inject_double),
    .ready           (ready),
    .used            (used),
    .occ_lost        (occ_lost),
    .occ_ded         (occ_ded),
    .read_address    (read_address),
    .read_data       (read_data),
    .sec_events      (sec_events),
    .ded_events      (ded_events)
  );

  report_formatter u_formatter (
    .clk             (clk),
    .rst             (rst),
    .start           (report_start),
    .final_seen      (report_final),
    .ready           (ready),
    .release_buf     (release_buf),
    .slot            (slot),
    .generation      (generation),
    .enable          (enable),
    .root            (root),
    .ant_mask        (ant_mask),
    .lost_mask       (lost_mask),
    .root_parity     (root_parity),
    .threshold_parity(threshold_parity),
    .occ_parity      (occ_parity),
    .global_parity   (global_parity),
    .used            (used),
    .occ_lost        (occ_lost),
    .occ_ded         (occ_ded),
    .read_address    (read_address),
    .read_data       (read_data),
    .rep_valid       (rep_valid),
    .rep_first       (rep_first),
    .rep_last        (rep_last),
    .rep_data        (rep_data),
    .rep_ready       (rep_ready)
  );

  // Count corrected and uncorrectable reads
  logic [16:0] sec_next;
  logic [16:0] ded_next;

  assign sec_next = 17'(sec_count) + 17'(sec_events);
  assign ded_next = 17'(ded_count) + 17'(ded_events);

  always_ff @(posedge clk) begin
    if (rst) begin
      sec_count <= '0;
      ded_count <= '0;
    end else begin
      sec_count <= sec_next[16] ? 16'hffff : sec_next[15:0];
      ded_count <= ded_next[16] ? 16'hffff : ded_next[15:0];
    end
  end

endmodule
