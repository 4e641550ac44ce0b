// Latency stage log of the top-level bench

module latency_stages (
  input logic clk_dsp,
  input logic frame_sync,
  input logic slot_start,
  input logic slot_buf,
  input logic acc_done,
  input logic acc_done_buf,
  input logic acc_done_set,
  input logic prof_done,
  input logic prof_buf,
  input logic prof_set,
  input logic release_valid,
  input logic release_buf,
  input logic rep_valid,
  input logic rep_ready,
  input logic rep_last
);

  localparam real PS_PER_US = 1.0e6;
  localparam real SLOT_US = 500.0;
  localparam real PREAMBLE_END_US = 450.0;

  // Take stream time zero from the first frame sync, as the bench does
  realtime origin;
  bit      synced = 0;

  always @(posedge frame_sync) begin
    if (!synced) begin
      origin = $realtime;
      synced = 1;
    end
  end

  function automatic real stream_us();
    return ($realtime - origin) / PS_PER_US;
  endfunction

  // Keep each buffer's reference, the zero-delay preamble end of its slot at the pins
  real   reference [2];
  real   set_late_done [2];
  real   profiles_done [2];
  string handed;

  always @(posedge clk_dsp) begin
    if (synced && slot_start) begin
      reference[slot_buf] = $floor(stream_us() / SLOT_US) * SLOT_US + PREAMBLE_END_US;
      $display("latency stages: DSP slot start at %0.3f us, %0.3f us after the preamble end of the slot",
               stream_us(), stream_us() - reference[slot_buf] + SLOT_US);
    end
    if (acc_done && acc_done_set) set_late_done[acc_done_buf] = stream_us();
    if (prof_done && prof_set) profiles_done[prof_buf] = stream_us();
    if (rep_valid && rep_ready && rep_last)
      handed = {handed, $sformatf(" %0.3f", stream_us() - reference[slot_buf ^ 1'b1])};

    // Print the stages of a buffer once its reports have left the formatter
    if (release_valid) begin
      $display("latency stages: set L accumulated %0.3f us, correlated %0.3f us, released %0.3f us, reports handed to the host port at%s us",
               set_late_done[release_buf] - reference[release_buf],
               profiles_done[release_buf] - reference[release_buf],
               stream_us() - reference[release_buf], handed);
      handed = "";
    end
  end

endmodule

bind prach_top latency_stages latency_stage_log (
  .clk_dsp, .frame_sync,
  .slot_start(dsp.slot_start), .slot_buf(dsp.slot_buf),
  .acc_done(dsp.acc_done), .acc_done_buf(dsp.acc_done_buf), .acc_done_set(dsp.acc_done_set),
  .prof_done(dsp.prof_done), .prof_buf(dsp.prof_buf), .prof_set(dsp.prof_set),
  .release_valid(dsp.release_valid), .release_buf(dsp.release_buf),
  .rep_valid(dsp.rep_valid), .rep_ready(dsp.rep_ready), .rep_last(dsp.rep_last)
);
