// AXI4-Lite slave front end

module axil_access (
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

  // One access at a time towards the block, address and data held by the
  // master until it has taken the answer
  output logic        access_valid,
  output logic        access_write,
  output logic [15:0] access_address,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [1:0]  access_resp,
  input  logic [31:0] access_rdata,
  output logic        access_taken
);

  logic busy, take_write, take_read;

  // Pass the read data of the block through
  // The block holds its read data until the answer is taken and keeps it
  // zero otherwise, so the interconnect can OR the slaves together.
  assign rdata        = access_rdata;
  assign access_taken = (bvalid && bready) || (rvalid && rready);

  // Use the address and data of the master in place
  // The master holds them until it has taken the answer, so no copy is kept.
  assign access_address = access_write ? awaddr : araddr;
  assign access_wdata   = wdata;

  // Take a write when address and data are both offered, reads otherwise
  // The ready outputs come from registers, one cycle after the request, so
  // no path runs from the master through this block and back.
  assign awready = take_write;
  assign wready  = take_write;
  assign arready = take_read;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      busy         <= 1'b0;
      take_write   <= 1'b0;
      take_read    <= 1'b0;
      access_valid <= 1'b0;
      access_write <= 1'b0;
      bvalid       <= 1'b0;
      rvalid       <= 1'b0;
    end else begin
      access_valid <= take_write || take_read;
      take_write   <= !busy && !take_write && !take_read && awvalid && wvalid;
      take_read    <= !busy && !take_write && !take_read && !(awvalid && wvalid) && arvalid;
      if (take_write || take_read) busy <= 1'b1;

      // Keep the write flag low between accesses
      // A target whose clock stops just after it saw a request can sample
      // the flag when the clock returns, long after a time-out. It then
      // reads instead of writing whatever the master offers by then.
      if (take_write)        access_write <= 1'b1;
      else if (access_taken) access_write <= 1'b0;

      // Hold the answer until the master takes it
      if (access_done) begin
        bvalid <= access_write;
        rvalid <= !access_write;
      end
      if (access_taken) begin
        bvalid <= 1'b0;
        rvalid <= 1'b0;
        busy   <= 1'b0;
      end
    end
  end

  // Hold the answer code
  always_ff @(posedge clk) begin
    if (access_done) begin
      bresp <= access_resp;
      rresp <= access_resp;
    end
  end

endmodule
