// AXI4-Lite interconnect

module axil_interconnect
  import register_map_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,

  // Master
  input  logic                    awvalid,
  output logic                    awready,
  input  logic [15:0]             awaddr,
  input  logic                    wvalid,
  output logic                    wready,
  input  logic [31:0]             wdata,
  input  logic [3:0]              wstrb,
  output logic                    bvalid,
  input  logic                    bready,
  output logic [1:0]              bresp,
  input  logic                    arvalid,
  output logic                    arready,
  input  logic [15:0]             araddr,
  output logic                    rvalid,
  input  logic                    rready,
  output logic [31:0]             rdata,
  output logic [1:0]              rresp,

  // Slaves, numbered as in the register map
  output logic [SLAVES-1:0]       s_awvalid,
  input  logic [SLAVES-1:0]       s_awready,
  output logic [15:0]             s_awaddr,
  output logic [SLAVES-1:0]       s_wvalid,
  input  logic [SLAVES-1:0]       s_wready,
  output logic [31:0]             s_wdata,
  output logic [3:0]              s_wstrb,
  input  logic [SLAVES-1:0]       s_bvalid,
  output logic [SLAVES-1:0]       s_bready,
  input  logic [SLAVES-1:0][1:0]  s_bresp,
  output logic [SLAVES-1:0]       s_arvalid,
  input  logic [SLAVES-1:0]       s_arready,
  output logic [15:0]             s_araddr,
  input  logic [SLAVES-1:0]       s_rvalid,
  output logic [SLAVES-1:0]       s_rready,
  input  logic [SLAVES-1:0][31:0] s_rdata,
  input  logic [SLAVES-1:0][1:0]  s_rresp
);

  // Decode each transaction in two register stages and route it three
  // cycles after it appears. Holding ready low meanwhile keeps the decode
  // off the paths into the slaves, and the master must hold its address
  // anyway.
  logic              open, seen, writing, missing;
  logic [2:0]        slave, slave_found;
  logic [SLAVES-1:0] route_write, route_read;
  logic              error_valid, closing;

  // Match the address against each block, then pick the slave
  logic [15:0] address;
  logic [3:0]  block;
  logic        host_match, dsp_match, link_match, hram_match, offered;

  assign address = awvalid && wvalid ? awaddr : araddr;

  always_ff @(posedge clk) begin
    block      <= address[15:12];
    host_match <= host_register(address);
    dsp_match  <= dsp_register(address);
    link_match <= link_register(address[11:0]);
    hram_match <= address[11:3] == '0;
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      offered     <= 1'b0;
      seen        <= 1'b0;
      slave_found <= SLAVE_NONE;
    end else begin
      offered <= !open && ((awvalid && wvalid) || arvalid);
      seen    <= offered && !open && ((awvalid && wvalid) || arvalid);
      unique case (block)
        4'h0:    slave_found <= host_match ? SLAVE_HOST : SLAVE_NONE;
        4'h1:    slave_found <= dsp_match ? SLAVE_DSP : SLAVE_NONE;
        4'h2:    slave_found <= link_match ? SLAVE_LEFT : SLAVE_NONE;
        4'h3:    slave_found <= link_match ? SLAVE_RIGHT : SLAVE_NONE;
        4'h4:    slave_found <= hram_match ? SLAVE_HRAM : SLAVE_NONE;
        default: slave_found <= SLAVE_NONE;
      endcase
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      open        <= 1'b0;
      writing     <= 1'b0;
      missing     <= 1'b0;
      slave       <= SLAVE_NONE;
      route_write <= '0;
      route_read  <= '0;
    end else if (!open) begin
      if (seen && ((awvalid && wvalid) || arvalid)) begin
        open    <= 1'b1;
        writing <= awvalid && wvalid;
        slave   <= slave_found;
        missing <= slave_found == SLAVE_NONE;
        for (int i = 0; i < SLAVES; i++) begin
          route_write[i] <= awvalid && wvalid && slave_found == 3'(i);
          route_read[i]  <= !(awvalid && wvalid) && slave_found == 3'(i);
        end
      end
    end else if (closing) begin
      open        <= 1'b0;
      route_write <= '0;
      route_read  <= '0;
    end
  end

  assign s_awaddr = awaddr;
  assign s_wdata  = wdata;
  assign s_wstrb  = wstrb;
  assign s_araddr = araddr;

  // Close on the answer handshake, taken from the one-hot routes to keep
  // the slave multiplexer off this path
  assign closing = |(route_write & s_bvalid & {SLAVES{bready}})
                || |(route_read & s_rvalid & {SLAVES{rready}})
                || (missing && error_valid && (writing ? bready : rready));

  // Route the request channels
  assign s_awvalid = route_write & {SLAVES{awvalid}};
  assign s_wvalid  = route_write & {SLAVES{wvalid}};
  assign s_bready  = route_write & {SLAVES{bready}};
  assign s_arvalid = route_read & {SLAVES{arvalid}};
  assign s_rready  = route_read & {SLAVES{rready}};

  assign awready = open && writing && (missing ? !error_valid : s_awready[slave]);
  assign wready  = open && writing && (missing ? !error_valid : s_wready[slave]);
  assign arready = open && !writing && (missing ? !error_valid : s_arready[slave]);

  // Answer addresses outside the map with DECERR
  always_ff @(posedge clk or posedge rst) begin
    if (rst)                                          error_valid <= 1'b0;
    else if (open && missing && !error_valid
             && (writing ? awvalid : arvalid))        error_valid <= 1'b1;
    else if (bready || rready)                        error_valid <= 1'b0;
  end

  // Return the answer of the slave
  // Every slave keeps its read data zero until it answers, so the data is
  // an OR of all slaves and a DECERR reads zero.
  always_comb begin
    rdata = '0;
    for (int i = 0; i < SLAVES; i++) rdata |= s_rdata[i];
    if (missing) begin
      bvalid = open && writing && error_valid;
      rvalid = open && !writing && error_valid;
      bresp  = RESP_DECERR;
      rresp  = RESP_DECERR;
    end else begin
      bvalid = open && s_bvalid[slave];
      rvalid = open && s_rvalid[slave];
      bresp  = s_bresp[slave];
      rresp  = s_rresp[slave];
    end
  end

endmodule
