// DSP register blocks

module dsp_regs (
  input  logic             clk,
  input  logic             rst,

  // Bridge port
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]      reg_address,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]      reg_wdata,
  input  logic             reg_we,
  output logic [31:0]      reg_rdata,
  output logic             reg_ready,

  // Occasion scheduler, words 0x1000 to 0x103C
  output logic [3:0]       sched_addr,
  output logic [31:0]      sched_wdata,
  output logic             sched_we,
  input  logic [31:0]      sched_rdata,
  input  logic             sched_ready,

  // DSP core, words 0x1100 to 0x11FC
  output logic [7:0]       core_addr,
  output logic [31:0]      core_wdata,
  output logic             core_we,
  input  logic [31:0]      core_rdata,
  input  logic             core_ready,

  // Capture, words 0x1200 to 0x1208
  output logic [1:0]       capture_addr,
  output logic [31:0]      capture_wdata,
  output logic             capture_we,
  input  logic [31:0]      capture_rdata,
  input  logic             capture_ready,

  // Status kept outside the blocks above
  input  logic [31:0]      slot_count,
  input  logic [15:0]      generation_buffer0,
  input  logic [15:0]      generation_buffer1,
  input  logic [7:0]       joined,
  input  logic [21:0]      field_errors,
  input  logic [7:0]       report_malformed,
  input  logic [7:0]       report_refused,
  input  logic [3:0]       reports_held,
  input  logic [7:0][15:0] link_underflow,
  input  logic [7:0][15:0] link_marker
);

  typedef enum logic [1:0] {FROM_SCHED, FROM_CORE, FROM_CAPTURE, FROM_LOCAL} source_t;

  source_t    source;
  logic [9:2] address;
  logic [5:0] address_local;   // address bits 8 and 6 to 2
  logic [5:0] word;
  logic [4:0] word_local;
  logic       local_word;
  logic [31:0] local_rdata;

  // Copy the address beside the blocks
  // The bridge's address register can be placed far from the status that it selects, so the
  // decode starts from this copy. The bridge waits a cycle for it before it writes or samples
  // the ready, and takes the read data three cycles after its address: the copy, the blocks'
  // read data and the local words, and the selected word.
  (* keep *)
  always_ff @(posedge clk) address <= reg_address[9:2];

  // A second copy selects the local words
  // The first copy drives the address ports of the three blocks and the block decode; the select
  // of the local words is wide, and with one copy the placer had to pull the register between
  // both. Both processes carry keep: Yosys merges two equal flip-flops when at most one of
  // them is kept, and with keep on the second copy alone the flat netlist held one set.
  (* keep *)
  always_ff @(posedge clk) address_local <= {reg_address[8], reg_address[6:2]};

  assign word       = address[7:2];
  assign word_local = address_local[4:0];

  // Decode the block of the address
  // The scheduler port has 16 words, so the words from 0x1040 and the
  // report path and link words of the status block are answered here.
  always_comb begin
    local_word = 1'b0;
    unique case (address[9:8])
      2'd0:    local_word = word[4];
      2'd1:    local_word = word == 6'd9 || word[5:4] == 2'd1;
      default: local_word = 1'b0;
    endcase
    if (local_word)                   source = FROM_LOCAL;
    else if (address[9:8] == 2'd0)    source = FROM_SCHED;
    else if (address[9:8] == 2'd1)    source = FROM_CORE;
    else                              source = FROM_CAPTURE;
  end

  assign sched_addr    = word[3:0];
  assign sched_wdata   = reg_wdata;
  assign sched_we      = reg_we && source == FROM_SCHED;
  assign core_addr     = {2'd0, word};
  assign core_wdata    = reg_wdata;
  assign core_we       = reg_we && source == FROM_CORE;
  assign capture_addr  = word[1:0];
  assign capture_wdata = reg_wdata;
  assign capture_we    = reg_we && source == FROM_CAPTURE;

  always_comb begin
    unique case (source)
      FROM_SCHED:   reg_ready = sched_ready;
      FROM_CORE:    reg_ready = core_ready;
      FROM_CAPTURE: reg_ready = capture_ready;
      default:      reg_ready = !rst;
    endcase
  end

  // Select the local words
  // The blocks register their read data once, and the local words are registered here in the
  // same cycle, with the block that the address selects. The word taken by the bridge is
  // registered from these, so the address copy reaches no select of another block, and no wide
  // select of the status inputs, in the cycle that ends at the bridge's read data.
  //
  // The status inputs come from units all over the die, so each is copied here first, and the
  // select into local_held starts from these copies and the address copy, both beside it. A
  // status word is read one cycle older than before; each is a count or a flag that the host
  // reads at a time of its own, and no two of them are taken as one value.
  logic [15:0] link_word;
  logic [31:0] local_held;
  source_t     source_held;

  logic [31:0]      slot_count_q;
  logic [15:0]      generation_buffer0_q, generation_buffer1_q;
  logic [7:0]       joined_q;
  logic [21:0]      field_errors_q;
  logic [7:0]       report_malformed_q, report_refused_q;
  logic [3:0]       reports_held_q;
  logic [7:0][15:0] link_underflow_q, link_marker_q;

  always_ff @(posedge clk) begin
    slot_count_q         <= slot_count;
    generation_buffer0_q <= generation_buffer0;
    generation_buffer1_q <= generation_buffer1;
    joined_q             <= joined;
    field_errors_q       <= field_errors;
    report_malformed_q   <= report_malformed;
    report_refused_q     <= report_refused;
    reports_held_q       <= reports_held;
    link_underflow_q     <= link_underflow;
    link_marker_q        <= link_marker;
  end

  assign link_word = word_local[3] ? link_marker_q[word_local[2:0]]
                                   : link_underflow_q[word_local[2:0]];

  always_comb begin
    if (address_local[5]) begin
      local_rdata = word_local[4] ? {16'd0, link_word}
                                  : {12'd0, reports_held_q, report_refused_q, report_malformed_q};
    end else begin
      unique case (word_local[1:0])
        2'd0:    local_rdata = slot_count_q;
        2'd1:    local_rdata = {generation_buffer1_q, generation_buffer0_q};
        2'd2:    local_rdata = {24'd0, joined_q};
        default: local_rdata = {10'd0, field_errors_q};
      endcase
    end
  end

  always_ff @(posedge clk) begin
    local_held  <= local_rdata;
    source_held <= source;
  end

  always_ff @(posedge clk) begin
    unique case (source_held)
      FROM_SCHED:   reg_rdata <= sched_rdata;
      FROM_CORE:    reg_rdata <= core_rdata;
      FROM_CAPTURE: reg_rdata <= capture_rdata;
      default:      reg_rdata <= local_held;
    endcase
  end

endmodule
