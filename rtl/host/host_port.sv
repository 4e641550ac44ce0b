// Host port report path

module host_port #(
  parameter int REPORT_WORDS = 16,
  parameter int SLOT_CYCLES  = 62500
) (
  // DSP side
  input  logic        clk_dsp,
  input  logic        rst_dsp,
  input  logic        rep_valid,
  input  logic        rep_first,
  input  logic        rep_last,
  input  logic [31:0] rep_data,
  output logic        rep_ready,
  output logic [3:0]  reports_held,
  output logic [7:0]  malformed_count,
  output logic [7:0]  refused_count,
  input  logic        slot_start,

  // Host side
  input  logic        clk_host,
  input  logic        rst_host,
  input  logic        rst_power,
  output logic [7:0]  discarded_count,
  output logic [7:0]  flagged_count,
  output logic        report_idle,

  // Occasion table accesses answered OKAY on the register bus
  input  logic        table_write,
  input  logic [3:0]  table_word,
  input  logic [31:0] table_data,

  // Committed frames towards the transmitter, read two cycles after the address
  output logic        frame_ready,
  input  logic [$clog2(REPORT_WORDS)-1:0] read_word,
  output logic [31:0] read_data,
  input  logic        frame_done,
  input  logic        frame_left
);

  logic        host_in_reset, dsp_in_reset;
  logic        sent_host, sent_dsp;
  logic        link_valid, link_ready, link_error;
  logic [33:0] link_data;
  logic        offer_valid, offer_ready;
  logic [34:0] offer_data;
  logic        store_valid, store_ready, store_writing, store_flagged;
  logic [33:0] store_data;
  logic        sender_idle, sender_idle_host;
  logic        fifo_valid, fifo_ready;
  logic [33:0] fifo_data;
  logic        flagging, flag_valid, flagged_left;
  logic [33:0] flag_data;
  logic        committed, committed_flagged, slot_started;
  logic [31:0] committed_slot;
  logic [1:0]  committed_occasion;

  // See each side's reset from the other
  reset_sync host_seen_by_dsp (.clk(clk_dsp),  .rst_in(rst_host), .rst_out(host_in_reset));

  // Synthesis merges the first three stages with the DSP bridge's own copy, placed beside the
  // bridge, so a fourth stage gives the store and the lost-report unit a copy beside them.
  reset_sync #(.STAGES(4)) dsp_seen_by_host (
    .clk(clk_host), .rst_in(rst_dsp), .rst_out(dsp_in_reset)
  );

  report_sender #(.REPORT_WORDS(REPORT_WORDS)) sender (
    .clk(clk_dsp), .rst(rst_dsp),
    .rep_valid, .rep_first, .rep_last, .rep_data, .rep_ready,
    .link_valid, .link_data, .link_ready,
    .host_in_reset, .host_sent(sent_dsp),
    .held(reports_held), .malformed_count
  );

  async_fifo #(.WIDTH(34), .DEPTH_LOG2(5)) crossing (
    .wr_clk(clk_dsp), .wr_rst(rst_dsp),
    .wr_valid(link_valid), .wr_data(link_data), .wr_ready(link_ready),
    .wr_error(link_error), .wr_level(),
    .rd_clk(clk_host), .rd_rst(rst_host),
    .rd_valid(fifo_valid), .rd_data(fifo_data), .rd_ready(fifo_ready)
  );

  // Count words refused by a host reset
  always_ff @(posedge clk_dsp or posedge rst_dsp) begin
    if (rst_dsp) refused_count <= '0;
    else if (link_error && refused_count != '1) refused_count <= refused_count + 8'd1;
  end

  report_store #(.REPORT_WORDS(REPORT_WORDS)) store (
    .clk(clk_host), .rst(rst_host),
    .in_valid(store_valid), .in_data(store_data), .in_ready(store_ready),
    .dsp_in_reset, .flagged(store_flagged),
    .frame_ready, .read_word, .read_data, .frame_done, .frame_left, .sent(sent_host), .flagged_left,
    .writing(store_writing), .discarded_count,
    .committed, .committed_slot, .committed_occasion
  );

  // Give the store to the flagged reports while they are formed
  // The crossing is cleared during a DSP reset and carries nothing until
  // the next run reports its first slot, so its words only wait.
  assign offer_valid = flagging ? flag_valid : fifo_valid;
  assign offer_data  = {flagging, flagging ? flag_data : fifo_data};
  assign fifo_ready  = offer_ready && !flagging;

  // Slice the store's input
  // Neither the crossing nor the flagged reports see the store's accept in
  // the same cycle. Each word carries its own flag, because the last words
  // of a flagged report can still wait here after lost_reports has left
  // its sending state.
  skid_buffer #(.WIDTH(35)) slice (
    .clk(clk_host), .rst(rst_host),
    .in_valid(offer_valid), .in_data(offer_data), .in_ready(offer_ready),
    .out_valid(store_valid), .out_data({store_flagged, store_data}), .out_ready(store_ready)
  );

  assign committed_flagged = committed && store_flagged;

  pulse_sync slot_to_host (
    .src_clk(clk_dsp),  .src_rst(rst_dsp),  .src_pulse(slot_start),
    .dst_clk(clk_host), .dst_rst(rst_power), .dst_pulse(slot_started)
  );

  // Stand in for every report that a DSP reset takes
  // This block runs on the power-on reset, because its copy of the table
  // and slot count must outlast a host reset.
  lost_reports #(.REPORT_WORDS(REPORT_WORDS), .SLOT_CYCLES(SLOT_CYCLES)) lost (
    .clk(clk_host), .rst(rst_power),
    .dsp_in_reset, .slot_started,
    .table_write, .table_word, .table_data,
    .committed, .committed_flagged, .committed_slot, .committed_occasion,
    .store_reset(rst_host), .flagged_left, .active(flagging),
    .out_valid(flag_valid), .out_data(flag_data), .out_ready(offer_ready)
  );

  // Count flagged reports as the store commits them
  always_ff @(posedge clk_host or posedge rst_host) begin
    if (rst_host)                                flagged_count <= '0;
    else if (committed_flagged && flagged_count != '1) flagged_count <= flagged_count + 8'd1;
  end

  // Show when no report is on its way into the store
  // A register-requested DSP reset waits for this, so that no formed report
  // is cut. The sender's level leaves a DSP flip-flop, because the held count
  // and the formatter's valid change on one edge and their logic could pulse
  // high in between. The host copy is registered again, because the reset
  // request that it releases is placed beside the DSP reset synchronizer, far
  // from the store.
  always_ff @(posedge clk_dsp or posedge rst_dsp) begin
    if (rst_dsp) sender_idle <= 1'b1;
    else         sender_idle <= reports_held == '0 && !rep_valid;
  end

  bit_sync sender_idle_sync (.clk(clk_host), .rst(rst_host), .d(sender_idle), .q(sender_idle_host));

  always_ff @(posedge clk_host or posedge rst_host) begin
    if (rst_host) report_idle <= 1'b0;
    else          report_idle <= sender_idle_host && !offer_valid && !store_valid && !store_writing;
  end

  pulse_sync sent_to_dsp (
    .src_clk(clk_host), .src_rst(rst_host), .src_pulse(sent_host),
    .dst_clk(clk_dsp),  .dst_rst(rst_dsp),  .dst_pulse(sent_dsp)
  );

endmodule
