// Register bridge into another clock domain

module reg_bridge
  import register_map_pkg::*;
#(
  parameter int READ_CYCLES    = 2,
  parameter int ADDRESS_CYCLES = 0
) (
  input  logic        clk,
  input  logic        rst,

  // Bus in the host domain
  input  logic        awvalid,
  output logic        awready,
  input  logic [15:0] awaddr,
  input  logic        wvalid,
  output logic        wready,
  input  logic [31:0] wdata,
  output logic        bvalid,
  input  logic        bready,
  output logic [1:0]  bresp,
  input  logic        arvalid,
  output logic        arready,
  input  logic [15:0] araddr,
  output logic        rvalid,
  input  logic        rready,
  output logic [31:0] rdata,
  output logic [1:0]  rresp,

  output logic        error,
  output logic        target_down,

  // Shared time-out, counting while any bridge is busy
  output logic        busy,
  input  logic        expired,

  // Register port in the target domain, read data READ_CYCLES cycles after the address, write
  // enable and ready ADDRESS_CYCLES cycles after it
  input  logic        target_clk,
  input  logic        target_rst,
  output logic [15:0] reg_address,
  output logic [31:0] reg_wdata,
  output logic        reg_we,
  input  logic [31:0] reg_rdata,
  input  logic        reg_ready
);

  typedef enum logic [1:0] {IDLE, SETTLE, WAIT} state_t;

  logic        access_valid, access_write, access_done;
  logic [15:0] access_address;
  logic [31:0] access_wdata, access_rdata;
  logic [1:0]  access_resp;
  logic        access_taken;

  axil_access bus (
    .clk, .rst,
    .awvalid, .awready, .awaddr, .wvalid, .wready, .wdata, .bvalid, .bready, .bresp,
    .arvalid, .arready, .araddr, .rvalid, .rready, .rdata, .rresp,
    .access_valid, .access_write, .access_address, .access_wdata,
    .access_done, .access_resp, .access_rdata, .access_taken
  );

  // Clear both sides when either is reset
  // The target side is cleared by either reset and the host side by its own reset or by the
  // target side's clear, so the host side accepts nothing until the target side has left its
  // clear. The host reset is already released on a host clock edge, so it clears the host side
  // directly; a synchronizer there would carry the host reset across the die into its clear.
  logic host_clear, host_cleared, target_clear, target_cleared;

  reset_sync target_side (.clk(target_clk), .rst_in(rst | target_rst), .rst_out(target_clear));
  reset_sync host_side   (.clk(clk),        .rst_in(target_clear),     .rst_out(target_cleared));
  reset_sync target_seen (.clk(clk),        .rst_in(target_rst),       .rst_out(target_down));

  assign host_clear   = rst | target_cleared;
  assign host_cleared = target_cleared;

  // Host side
  // The request is a level that stays high until the answer is seen, and
  // the front end holds the address and data meanwhile. A time-out drops
  // the request, and a new one waits until the old answer has gone low, so
  // a late answer is never taken for the next access.
  state_t      state;
  logic        request, request_set, request_drop;
  logic        answer, answer_seen, answer_error;
  logic [31:0] answer_data;
  logic        answer_ok;

  assign busy = state != IDLE;

  bit_sync #(.STAGES(2)) answer_sync (.clk(clk), .rst(host_clear), .d(answer), .q(answer_seen));

  always_ff @(posedge clk or posedge host_clear) begin
    if (host_clear)        request <= 1'b0;
    else if (request_drop) request <= 1'b0;
    else if (request_set)  request <= 1'b1;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state        <= IDLE;
      request_set  <= 1'b0;
      request_drop <= 1'b0;
      access_done  <= 1'b0;
      access_resp  <= '0;
      answer_ok    <= 1'b0;
      error        <= 1'b0;
    end else begin
      access_done  <= 1'b0;
      answer_ok    <= 1'b0;
      error        <= 1'b0;
      request_set  <= 1'b0;
      request_drop <= 1'b0;

      unique case (state)
        IDLE: begin
          if (access_valid) begin
            if (host_cleared) begin
              access_done  <= 1'b1;
              access_resp  <= RESP_SLVERR;
              error        <= 1'b1;
            end else begin
              state <= SETTLE;
            end
          end
        end

        SETTLE: begin
          if (host_cleared || expired) begin
            access_done  <= 1'b1;
            access_resp  <= RESP_SLVERR;
            error        <= 1'b1;
            state        <= IDLE;
          end else if (!answer_seen) begin
            request_set <= 1'b1;
            state       <= WAIT;
          end
        end

        WAIT: begin
          if (host_cleared || expired) begin
            request_drop <= 1'b1;
            access_done  <= 1'b1;
            access_resp  <= RESP_SLVERR;
            error        <= 1'b1;
            state        <= IDLE;
          end else if (answer_seen && request) begin
            request_drop <= 1'b1;
            access_done  <= 1'b1;
            access_resp  <= answer_error ? RESP_SLVERR : RESP_OKAY;
            answer_ok    <= !answer_error;
            error        <= answer_error;
            state        <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // Take the read data of an OKAY answer, and clear it once the master has it
  // The target holds its answer still while the answer level is high, so
  // the data is sampled here without a synchronizer. The clear waits a cycle
  // after the hand-off, because the master's ready comes from across the die;
  // no other block can answer that soon, since the interconnect takes three
  // cycles to deliver the next access.
  logic taken_last;

  always_ff @(posedge clk) begin
    taken_last <= access_taken;
    if (rst || taken_last) access_rdata <= '0;
    else if (answer_ok)    access_rdata <= answer_data;
  end

  // Target side
  typedef enum logic [2:0] {READY, PRESENT, SELECT, CAPTURE, ANSWERED} step_t;

  step_t step;
  logic  request_seen, ready_seen;
  logic [1:0] select_count;
  logic [ADDRESS_CYCLES:0] presented, write_presented;

  bit_sync #(.STAGES(2)) request_sync (
    .clk(target_clk), .rst(target_clear), .d(request), .q(request_seen)
  );

  // Write and sample the ready once the block holds the address
  // A block that copies the address first (ADDRESS_CYCLES 1) decodes its write enables and its
  // ready from the copy, so both wait as long as the copy.
  assign reg_we = write_presented[ADDRESS_CYCLES] && reg_ready;

  always_ff @(posedge target_clk or posedge target_clear) begin
    if (target_clear) begin
      presented       <= '0;
      write_presented <= '0;
    end else begin
      presented       <= (ADDRESS_CYCLES+1)'({presented, step == READY && request_seen});
      write_presented <= (ADDRESS_CYCLES+1)'({write_presented, step == READY && request_seen && access_write});
    end
  end

  always_ff @(posedge target_clk or posedge target_clear) begin
    if (target_clear) begin
      step         <= READY;
      answer       <= 1'b0;
      select_count <= '0;
    end else begin
      unique case (step)
        READY: begin
          if (request_seen) step <= PRESENT;
        end

        // Give the target READ_CYCLES cycles, so a status select can be pipelined
        PRESENT: begin
          select_count <= 2'(READ_CYCLES - 2);
          step         <= SELECT;
        end

        SELECT: begin
          select_count <= select_count - 2'd1;
          if (select_count == '0) step <= CAPTURE;
        end

        CAPTURE: begin
          answer <= 1'b1;
          step   <= ANSWERED;
        end

        ANSWERED: begin
          if (!request_seen) begin
            answer <= 1'b0;
            step   <= READY;
          end
        end

        default: step <= READY;
      endcase
    end
  end

  // Hold the access and the answer still while they cross
  always_ff @(posedge target_clk) begin
    if (step == READY && request_seen) begin
      reg_address <= access_address;
      reg_wdata   <= access_wdata;
    end
    if (presented[ADDRESS_CYCLES]) ready_seen <= reg_ready;
    if (step == CAPTURE) begin
      answer_data  <= reg_rdata;
      answer_error <= !ready_seen;
    end
  end

`ifndef SYNTHESIS
  // The ready must be sampled before the read data is taken
  initial begin
    if (READ_CYCLES < ADDRESS_CYCLES + 2 || READ_CYCLES > 5)
      $fatal(1, "reg_bridge: READ_CYCLES %0d does not suit ADDRESS_CYCLES %0d", READ_CYCLES, ADDRESS_CYCLES);
  end
`endif

endmodule
