// Domain reset requests

module reset_control #(
  parameter int RESET_CYCLES = 256
) (
  input  logic       clk,
  input  logic       rst,

  // Starts from the RESET and RECONFIGURE registers
  input  logic [4:0] start,
  input  logic       host_start,
  input  logic       reconfigure_start,
  input  logic       report_idle,

  // Requests: [0] DSP, [1] link left, [2] link right, [3] HyperRAM, [4] RGMII receive
  output logic [4:0] reset_request,
  output logic       host_reset_request,
  output logic       prog_n
);

  localparam int COUNT_BITS = $clog2(RESET_CYCLES + 1);

  // This block runs on the power-on reset alone, because it must outlast
  // the host reset that it requests.
  logic [5:0]                 begin_reset;
  logic [5:0][COUNT_BITS-1:0] remaining;
  logic                       dsp_pending;

  // Hold a DSP reset until no report is on its way into the frame store
  always_ff @(posedge clk or posedge rst) begin
    if (rst)                       dsp_pending <= 1'b0;
    else if (start[0])             dsp_pending <= 1'b1;
    else if (report_idle)          dsp_pending <= 1'b0;
  end

  assign begin_reset = {host_start, start[4:1], dsp_pending && report_idle};

  // Count each reset down
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      remaining <= '0;
    end else begin
      for (int d = 0; d < 6; d++) begin
        if (begin_reset[d])          remaining[d] <= COUNT_BITS'(RESET_CYCLES);
        else if (remaining[d] != '0) remaining[d] <= remaining[d] - 1'b1;
      end
    end
  end

  // Register the requests from the next count
  // The requests drive the asynchronous inputs of the domain reset
  // synchronizers, so they must come straight from flip-flops. Each one is
  // high exactly while its count is not zero, as a decode of the count was.
  logic [5:0] request;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      request <= '0;
    end else begin
      for (int d = 0; d < 6; d++) request[d] <= begin_reset[d] || remaining[d] > COUNT_BITS'(1);
    end
  end

  assign reset_request      = request[4:0];
  assign host_reset_request = request[5];

`ifndef SYNTHESIS
  // Check each request against its count
  always @(posedge clk) begin
    for (int d = 0; d < 6; d++) begin
      if (!rst && request[d] != (remaining[d] != '0))
        $error("reset_control: request %0d is %b with %0d cycles remaining", d, request[d], remaining[d]);
    end
  end
`endif

  // Pull PROGRAMN for good, the device reconfigures
  always_ff @(posedge clk or posedge rst) begin
    if (rst)                    prog_n <= 1'b1;
    else if (reconfigure_start) prog_n <= 1'b0;
  end

endmodule
