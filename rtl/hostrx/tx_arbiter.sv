// Transmit arbiter

module tx_arbiter #(
  parameter int REPORT_WORDS = 16
) (
  input  logic        clk,
  input  logic        rst,

  // Report frame store
  input  logic        report_ready,
  output logic [$clog2(REPORT_WORDS)-1:0] report_word,
  input  logic [31:0] report_data,
  output logic        report_done,

  // Register responses
  input  logic        response_ready,
  input  logic [7:0]  response_words,
  output logic [7:0]  response_word,
  input  logic [31:0] response_data,
  output logic        response_done,

  // Capture read-out data
  input  logic        readout_ready,
  input  logic [8:0]  readout_words,
  output logic [8:0]  readout_word,
  input  logic [31:0] readout_data,
  output logic        readout_done,

  // Transmitter
  output logic        frame_ready,
  output logic [8:0]  frame_words,
  input  logic        start,
  input  logic [8:0]  read_word,
  output logic [31:0] read_data,
  input  logic        frame_done,
  input  logic        frame_left,
  output logic        report_left,

  output logic [15:0] report_frames
);

  logic sending_response, sending_readout;

  // Reports win at every frame boundary
  // The request engine serves one request at a time, so a response and a
  // read-out frame are never ready together.
  assign frame_ready = report_ready || response_ready || readout_ready;

  always_comb begin
    if (report_ready)        frame_words = 9'(REPORT_WORDS);
    else if (response_ready) frame_words = {1'b0, response_words};
    else                     frame_words = readout_words;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      sending_response <= 1'b0;
      sending_readout  <= 1'b0;
    end else if (start) begin
      sending_response <= !report_ready && response_ready;
      sending_readout  <= !report_ready && !response_ready;
    end
  end

  assign report_word   = read_word[$clog2(REPORT_WORDS)-1:0];
  assign response_word = read_word[7:0];
  assign readout_word  = read_word;
  assign report_done   = frame_done && !sending_response && !sending_readout;
  assign report_left   = frame_left && !sending_response && !sending_readout;
  assign response_done = frame_done && sending_response;
  assign readout_done  = frame_done && sending_readout;

  // Register the word of the source being sent
  // The three sources lie apart on the die, so their select gets a cycle of its own, and the
  // transmitter fetches each word a cycle earlier to keep its frame timing.
  always_ff @(posedge clk) begin
    read_data <= sending_response ? response_data : sending_readout ? readout_data : report_data;
  end

  // Count report frames sent
  always_ff @(posedge clk or posedge rst) begin
    if (rst)                                         report_frames <= '0;
    else if (report_done && report_frames != '1)     report_frames <= report_frames + 1'b1;
  end

endmodule
