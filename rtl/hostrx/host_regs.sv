// Host register block

module host_regs
  import register_map_pkg::*;
#(
  parameter bit FALLBACK = 1'b0
) (
  input  logic        clk,
  input  logic        rst,

  // Bus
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

  // Resets: [0] DSP, [1] link left, [2] link right, [3] HyperRAM, [4] RGMII receive
  output logic [4:0]  reset_start,
  output logic        host_reset_start,
  output logic        reconfigure_start,
  output logic        stop_request,
  input  logic        response_sent,
  input  logic [4:0]  in_reset,

  // Status
  input  logic        dsp_locked,
  input  logic        left_running,
  input  logic        right_running,
  input  logic        rx_running,
  input  logic [15:0] left_drops,
  input  logic [15:0] right_drops,
  input  logic [15:0] report_frames,
  input  logic [7:0]  report_discarded,
  input  logic [7:0]  report_flagged,
  input  logic [15:0] request_count,
  input  logic [7:0]  bad_fcs_count,
  input  logic [7:0]  malformed_count,
  input  logic [7:0]  full_count,
  input  logic [15:0] bridge_errors,

  output logic [47:0] dest_mac,
  output logic [47:0] source_mac,

  // PHY management
  output logic        mdio_start,
  output logic [26:0] mdio_command,
  input  logic        mdio_busy,
  input  logic [15:0] mdio_read_data,
  output logic        phy_reset_hold,
  input  logic        phy_reset_n,

  // Flash controller port, words 0x0080 to 0x01FC
  output logic [6:0]  flash_addr,
  output logic [31:0] flash_wdata,
  output logic        flash_we,
  output logic        flash_re,
  input  logic [31:0] flash_rdata,
  input  logic        flash_ready
);

  localparam logic [47:0] DEST_RESET   = 48'h02_00_00_00_00_01;
  localparam logic [47:0] SOURCE_RESET = 48'h02_00_00_00_00_02;
  localparam logic [31:0] IDENT        = {16'h5052, 8'h01, 7'd0, FALLBACK};

  logic        access_valid, access_write, access_done;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] access_address;
  /* verilator lint_on UNUSEDSIGNAL */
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

  logic [5:0]  word;
  logic        flash_word, flash_pending;
  logic [15:0] dest_high, source_high;
  logic        host_reset_pending, reconfigure_pending;

  assign word       = access_address[7:2];
  assign flash_word = access_address[8] || word[5];

  logic        mdio_refused;
  logic [7:0]  mdio_refused_count;
  logic        late_pending;
  logic [4:0]  late_word;

  // Answer the local words a cycle late, from a copy of the word address
  // The master's address is used in place, so a select from it ran from the request engine
  // through the decode and the whole word multiplexer in one cycle, the host clock's longest
  // path in the register bus.
  always_ff @(posedge clk) begin
    if (access_valid) late_word <= word[4:0];
  end

  // Synchronize the DSP PLL lock
  logic dsp_locked_host;

  bit_sync lock_sync (.clk(clk), .rst(rst), .d(dsp_locked), .q(dsp_locked_host));

  // Lay the local registers out by word address
  logic [31:0] words [32];

  always_comb begin
    for (int w = 0; w < 32; w++) words[w] = '0;
    words[0]  = IDENT;
    words[1]  = {27'd0, in_reset};
    words[2]  = {27'd0, rx_running, right_running, left_running, 1'b0, dsp_locked_host};
    words[3]  = {right_drops, left_drops};
    words[4]  = {16'd0, dest_high};
    words[5]  = dest_mac[31:0];
    words[6]  = {16'd0, source_high};
    words[7]  = source_mac[31:0];
    words[8]  = {report_flagged, report_discarded, report_frames};
    words[10] = {16'd0, request_count};
    words[11] = {8'd0, full_count, malformed_count, bad_fcs_count};
    words[12] = {16'd0, bridge_errors};
    words[18] = {5'd0, mdio_command};
    words[19] = {mdio_refused_count, 6'd0, mdio_refused, mdio_busy, mdio_read_data};
    words[20] = {23'd0, phy_reset_n, 7'd0, phy_reset_hold};
  end

  // Pass flash words to the controller port from registers, read data follows a cycle later
  // The controller lies by the flash pins, so the port starts at flip-flops here and the
  // master's address does not run through the word decode to the far side of the die.
  logic        flash_sent, flash_back;
  logic [31:0] flash_rdata_q;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      flash_we   <= 1'b0;
      flash_re   <= 1'b0;
      flash_sent <= 1'b0;
      flash_back <= 1'b0;
    end else begin
      flash_we   <= access_valid && access_write && flash_word && flash_ready;
      flash_re   <= access_valid && !access_write && flash_word;
      flash_sent <= access_valid && flash_word;
      flash_back <= flash_sent;
    end
  end

  // Register the controller's read data before the answer select
  // The page buffer's output has no register of its own and lies by the flash pins.
  always_ff @(posedge clk) flash_rdata_q <= flash_rdata;

  always_ff @(posedge clk) begin
    if (access_valid && flash_word) begin
      flash_addr  <= access_address[8:2];
      flash_wdata <= access_wdata;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      access_done         <= 1'b0;
      access_resp         <= '0;
      flash_pending       <= 1'b0;
      dest_high           <= DEST_RESET[47:32];
      source_high         <= SOURCE_RESET[47:32];
      dest_mac            <= DEST_RESET;
      source_mac          <= SOURCE_RESET;
      reset_start         <= '0;
      host_reset_start    <= 1'b0;
      reconfigure_start   <= 1'b0;
      stop_request        <= 1'b0;
      host_reset_pending  <= 1'b0;
      reconfigure_pending <= 1'b0;
      late_pending        <= 1'b0;
      mdio_start          <= 1'b0;
      mdio_command        <= '0;
      mdio_refused        <= 1'b0;
      mdio_refused_count  <= '0;
      phy_reset_hold      <= 1'b0;
    end else begin
      mdio_start        <= 1'b0;
      late_pending      <= 1'b0;
      access_done       <= 1'b0;
      reset_start       <= '0;
      host_reset_start  <= 1'b0;
      reconfigure_start <= 1'b0;
      stop_request      <= 1'b0;
      flash_pending     <= 1'b0;

      // Answer flash words from the port
      if (flash_pending) begin
        access_done <= 1'b1;
        access_resp <= flash_ready ? RESP_OKAY : RESP_SLVERR;
      end

      if (late_pending) begin
        access_done <= 1'b1;
        access_resp <= RESP_OKAY;
      end

      if (flash_back) flash_pending <= 1'b1;

      if (access_valid && !flash_word) begin
        late_pending <= 1'b1;

        // Write the local registers
        if (access_write) begin
          unique case (word)
            6'h01: begin
              reset_start <= access_wdata[4:0];
              if (access_wdata[8]) begin
                host_reset_pending <= 1'b1;
                stop_request       <= 1'b1;
              end
            end
            6'h04: dest_high   <= access_wdata[15:0];
            6'h05: dest_mac    <= {dest_high, access_wdata};
            6'h06: source_high <= access_wdata[15:0];
            6'h07: source_mac  <= {source_high, access_wdata};
            // Refuse a management frame while one is on the line
            6'h12: begin
              mdio_refused <= mdio_busy;
              if (mdio_busy) begin
                if (mdio_refused_count != '1) mdio_refused_count <= mdio_refused_count + 1'b1;
              end else begin
                mdio_command <= access_wdata[26:0];
                mdio_start   <= 1'b1;
              end
            end
            6'h14: phy_reset_hold <= access_wdata[0];
            6'h10: begin
              if (access_wdata == 32'h0000a5a5) begin
                reconfigure_pending <= 1'b1;
                stop_request        <= 1'b1;
              end
            end
            default: ;
          endcase
        end
      end

      // Start a host reset or reconfiguration once the response has left
      if (response_sent && host_reset_pending)  host_reset_start  <= 1'b1;
      if (response_sent && reconfigure_pending) reconfigure_start <= 1'b1;
      if (response_sent) begin
        host_reset_pending  <= 1'b0;
        reconfigure_pending <= 1'b0;
      end
    end
  end

  // Read a local word or the flash port, zero once the answer is taken
  always_ff @(posedge clk) begin
    if (rst || access_taken)              access_rdata <= '0;
    else if (flash_pending)               access_rdata <= flash_rdata_q;
    else if (late_pending)                access_rdata <= words[late_word];
  end

endmodule
