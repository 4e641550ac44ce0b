// HyperRAM device model

`timescale 1ns / 1ps

module hram_model (
  input  logic       ck,
  input  logic       ck_n,
  input  logic       cs_n,
  input  logic       rst_n,
  inout  wire        rwds,
  inout  wire  [7:0] dq,

  // Drive enables of the controller, for bus contention
  input  logic       host_dq_oe,
  input  logic       host_rwds_oe
);

  // Device figures in ns (assumed, 1.8 V 64 Mbit part of the S27KS0641 class)
  localparam real T_VCS  = 150_000.0;
  localparam real T_RP   = 200.0;
  localparam real T_RPH  = 400.0;
  localparam real T_CSM  = 4_000.0;
  localparam real T_RWR  = 40.0;
  localparam real T_CSS  = 3.0;
  localparam real T_DSV  = 12.0;
  localparam real T_OZ   = 3.0;

  localparam logic [15:0] ID0     = 16'h0C81;
  localparam logic [15:0] ID1     = 16'h0000;
  localparam logic [15:0] CR0_RST = 16'h8F1F;
  localparam logic [15:0] CR1_RST = 16'hFFC1;

  // CK to DQ and RWDS, set per run
  real tckd  = 1.0;
  real tckdi = 0.5;
  int  collide_every = 3;

  int errors = 0;
  int transactions = 0, doubled = 0, doubled_writes = 0, doubled_reads = 0;
  int words_written = 0, words_read = 0, register_writes = 0, register_reads = 0, resets = 0;
  int max_errors_shown = 20;

  logic [15:0] cr0 = CR0_RST, cr1 = CR1_RST;
  logic [7:0]  memory [int];

  // Bus drivers
  logic [7:0] dq_value = '0;
  logic       dq_en = 1'b0, rwds_value = 1'b0, rwds_en = 1'b0;

  assign dq   = dq_en   ? dq_value   : 'z;
  assign rwds = rwds_en ? rwds_value : 'z;

  function automatic void fail(input string text);
    errors++;
    if (errors <= max_errors_shown) $display("MODEL %0t: %s", $time, text);
  endfunction

  initial begin
    if ($value$plusargs("tckd_ps=%f", tckd))  tckd  = tckd / 1000.0;
    if ($value$plusargs("tckdi_ps=%f", tckdi)) tckdi = tckdi / 1000.0;
    void'($value$plusargs("collide_every=%d", collide_every));
    $display("MODEL: tCKD %.2f ns, tCKDI %.2f ns, refresh collision every %0d bursts",
             tckd, tckdi, collide_every);
  end

  // ---------------------------------------------------------------------
  // Reset and power-up

  real reset_fall = -1.0, reset_rise = 0.0;

  // A reset ends any burst at once
  always @(negedge rst_n) begin
    reset_fall = $realtime;
    phase      = IDLE_BUS;
    dq_en      = 1'b0;
    rwds_en    = 1'b0;
    resets++;
  end

  always @(posedge rst_n) begin
    if (reset_fall >= 0.0 && $realtime - reset_fall < T_RP)
      fail($sformatf("RESET# low for %.1f ns, below tRP", $realtime - reset_fall));
    reset_rise = $realtime;
    cr0 = CR0_RST;
    cr1 = CR1_RST;
  end

  // ---------------------------------------------------------------------
  // Transaction state

  typedef enum {IDLE_BUS, COMMAND, LATENCY, DATA, IGNORE} phase_t;

  phase_t      phase = IDLE_BUS;
  real         cs_fall = 0.0, cs_rise = -1000.0;
  int          beat, first_data_beat, data_beats;
  logic [47:0] command;
  logic        is_read, is_register, is_linear, extra_latency;
  int          word_address;
  logic [7:0]  even_byte;
  bit          unwritten_seen;
  bit          first_ck_seen;
  int          latency_clocks;

  function automatic int latency_of(input logic [3:0] code);
    unique case (code)
      4'b0000: return 5;
      4'b0001: return 6;
      4'b1110: return 3;
      4'b1111: return 4;
      default: return -1;
    endcase
  endfunction

  // Read a register or memory word
  function automatic logic [15:0] read_word(input int address);
    logic [15:0] value;
    if (is_register) begin
      unique case (address)
        32'h0000_0000: value = ID0;
        32'h0000_0001: value = ID1;
        32'h0000_0800: value = cr0;
        32'h0000_0801: value = cr1;
        default: begin
          fail($sformatf("read of unknown register %06h", address));
          value = 16'h0000;
        end
      endcase
    end else begin
      int byte_address = (address & 32'h3F_FFFF) * 2;
      if (!memory.exists(byte_address) || !memory.exists(byte_address + 1)) begin
        if (!unwritten_seen) fail($sformatf("read of unwritten memory at byte %06h", byte_address));
        unwritten_seen = 1'b1;
      end
      value[15:8] = memory.exists(byte_address)     ? memory[byte_address]     : 8'hEE;
      value[7:0]  = memory.exists(byte_address + 1) ? memory[byte_address + 1] : 8'hEE;
      words_read++;
    end
    return value;
  endfunction

  // Drive one read beat with its transition window
  // DQ goes invalid tCKDI after the edge and valid tCKD after it, and RWDS
  // switches in the middle of that window, as an edge-aligned strobe does.
  // Every delay counts from the CK edge itself, which the rising-edge handler sees late.
  // A DQ lag beyond the assumed tDSS moves DQ alone, for a part outside the budget, and a late
  // RWDS rise shortens its high time, as duty-cycle distortion would.
  real dq_lag = 0.0, rwds_late = 0.0, ck_edge_at = 0.0;

  task automatic drive_beat(input logic [7:0] value, input logic strobe);
    real since_edge = $realtime - ck_edge_at;
    real invalid_at = tckdi + dq_lag - since_edge, valid_at = tckd + dq_lag - since_edge;
    real strobe_at = (tckdi + tckd) / 2.0 + (strobe ? rwds_late : 0.0) - since_edge;
    fork
      #(strobe_at) rwds_value = strobe;
      begin
        #(invalid_at) dq_value = ~value ^ 8'h5A;
        #(valid_at - invalid_at) dq_value = value;
      end
    join_none
  endtask

  // ---------------------------------------------------------------------
  // CS# edges

  always @(negedge cs_n) begin
    cs_fall = $realtime;
    if (!rst_n) fail("CS# low while RESET# is low");
    else if ($realtime < T_VCS) fail($sformatf("CS# low at %.1f us, before tVCS", $realtime / 1000.0));
    else if ($realtime - reset_rise < T_RPH) fail("CS# low within tRPH of RESET# rising");
    if ($realtime - cs_rise < T_RWR)
      fail($sformatf("CS# high for %.1f ns, below tRWR", $realtime - cs_rise));
    if (ck) fail("CK high when CS# falls");

    transactions++;
    phase          = COMMAND;
    beat           = 0;
    data_beats     = 0;
    command        = '0;
    unwritten_seen = 1'b0;
    first_ck_seen  = 1'b0;

    // Ask for the doubled latency on a refresh collision, or always when fixed
    extra_latency = cr0[3] || (collide_every > 0 && transactions % collide_every == 0);
    if (extra_latency) doubled++;
    fork
      begin
        #(T_DSV);
        if (!cs_n && phase == COMMAND) begin
          rwds_value = extra_latency;
          rwds_en    = 1'b1;
        end
      end
    join_none
  end

  always @(posedge cs_n) begin
    cs_rise = $realtime;
    if (phase != IDLE_BUS) begin
      if ($realtime - cs_fall > T_CSM)
        fail($sformatf("CS# low for %.1f ns, above tCSM", $realtime - cs_fall));
      if (phase == COMMAND && beat < 6) fail($sformatf("burst ended after %0d command beats", beat));
      if (phase == LATENCY && is_read) fail("read ended inside the latency, wrong latency count");
      if (phase == LATENCY && !is_read && !is_register) fail("write ended inside the latency, wrong latency count");
      if (phase == DATA && data_beats % 2 != 0) fail("burst ended after half a word");
    end
    if ($test$plusargs("trace")) $display("MODEL %0t: burst read %0d register %0d address %06h doubled %0d, %0d data beats",
                                          $time, is_read, is_register, word_address, extra_latency, data_beats);
    phase = IDLE_BUS;
    fork
      begin
        #(T_OZ);
        if (cs_n) begin
          dq_en   = 1'b0;
          rwds_en = 1'b0;
        end
      end
    join_none
  end

  // Watch the maximum CS# low time while the burst runs
  always @(posedge ck) begin
    if (!cs_n && phase != IDLE_BUS && $realtime - cs_fall > T_CSM + 10.0 && errors == 0)
      fail("CS# still low after tCSM");
  end

  // ---------------------------------------------------------------------
  // Bus contention

  always @(host_dq_oe or dq_en or host_rwds_oe or rwds_en) begin
    #0.1;
    if (host_dq_oe && dq_en)     fail("DQ driven by the controller and the device");
    if (host_rwds_oe && rwds_en) fail("RWDS driven by the controller and the device");
  end

  // ---------------------------------------------------------------------
  // CK edges

  // Skip zero-width CK pulses
  // The ODDRX1F simulation model passes a pulse of zero width when its
  // enable falls, because Q follows SCLK before the register updates. The
  // part never sees it, so a rising edge counts only once CK has stayed high.
  logic [7:0] rise_dq;
  logic       rise_rwds, rise_strobe, high_seen = 1'b0;

  always @(posedge ck) begin
    ck_edge_at  = $realtime;
    rise_dq     = dq;
    rise_rwds   = rwds;
    rise_strobe = host_rwds_oe;
    #0.05;
    if (ck && !cs_n) begin
      high_seen = 1'b1;
      clock_edge(1'b1, rise_dq, rise_rwds, rise_strobe);
    end
  end

  always @(negedge ck) begin
    ck_edge_at = $realtime;
    if (high_seen && !cs_n) clock_edge(1'b0, dq, rwds, host_rwds_oe);
    high_seen = 1'b0;
  end

  task automatic clock_edge(input logic rising, input logic [7:0] sampled, input logic mask,
                            input bit host_strobe);
    int edge_index;

    if (rising && !first_ck_seen) begin
      first_ck_seen = 1'b1;
      if ($realtime - cs_fall < T_CSS) fail("CK rose within tCSS of CS# falling");
    end
    if (!rising && !first_ck_seen) return;

    edge_index = beat;
    beat++;

    unique case (phase)
      COMMAND: begin
        if (host_strobe) fail("controller drives RWDS in the command-address");
        command = {command[39:0], sampled};
        if (edge_index == 5) decode_command();
      end

      LATENCY: begin
        if (!is_read && host_strobe && edge_index <= 7)
          fail("controller drives RWDS in the clock after the command-address");
        if (!is_read && host_strobe && !mask && edge_index >= 8 && edge_index < first_data_beat)
          fail("unmasked write beat inside the latency, wrong latency count");

        // Take the bus one clock before the data
        if (is_read && edge_index == first_data_beat - 2) dq_en = 1'b1;

        if (edge_index == first_data_beat) begin
          phase = DATA;
          data_edge(sampled, mask, host_strobe, 1'b1);
        end
      end

      DATA: data_edge(sampled, mask, host_strobe, 1'b0);

      default: ;
    endcase
  endtask

  task automatic data_edge(input logic [7:0] sampled, input logic mask, input bit host_strobe,
                           input bit first);
    if (is_read) start_read_beat();
    else write_beat(sampled, mask, host_strobe, first);
  endtask

  // Decode the command-address after its sixth beat
  task automatic decode_command();
    is_read      = command[47];
    is_register  = command[46];
    is_linear    = command[45];
    word_address = {command[44:16], command[2:0]};
    if (command[15:3] != 0) fail("reserved command-address bits set");
    if (command[44:35] != 0) fail("address above the 64 Mbit array");
    if (!is_linear && !is_register) fail("wrapped burst, the controller uses linear bursts only");

    latency_clocks = latency_of(cr0[7:4]);
    if (latency_clocks < 0) fail("CR0 holds a reserved latency code");

    if (is_register && !is_read) begin
      // Register writes carry their data at once
      phase           = DATA;
      first_data_beat = 6;
      register_writes++;
      fork
        begin
          #(tckdi);
          if (!cs_n) rwds_en = 1'b0;
        end
      join_none
    end else begin
      phase           = LATENCY;
      first_data_beat = 2 * (2 + latency_clocks * (extra_latency ? 2 : 1));
      if (extra_latency && is_read)  doubled_reads++;
      if (extra_latency && !is_read) doubled_writes++;
      if (is_read && is_register) register_reads++;
      // A write releases RWDS after the command-address, a read drives it low
      fork
        begin
          #(tckdi);
          if (!cs_n) begin
            if (is_read) rwds_value = 1'b0;
            else rwds_en = 1'b0;
          end
        end
      join_none
    end
  endtask

  // Store one write beat; beats of a register write go to CR0 or CR1
  logic [7:0] register_high;

  task automatic write_beat(input logic [7:0] value, input logic mask, input bit host_strobe,
                            input bit first);
    int word_index = data_beats / 2;
    if (is_register) begin
      if (data_beats == 0) register_high = value;
      else if (data_beats == 1) begin
        unique case (word_address)
          32'h0000_0800: cr0 = {register_high, value};
          32'h0000_0801: cr1 = {register_high, value};
          default: fail($sformatf("write to read-only register %06h", word_address));
        endcase
      end else fail("register write longer than one word");
    end else begin
      if (!host_strobe) fail("write beat without RWDS from the controller");
      if (first && mask) fail("first write beat masked, wrong latency count");
      if (!mask) memory[((word_address + word_index) & 32'h3F_FFFF) * 2 + data_beats % 2] = value;
      if (data_beats % 2 == 1) words_written++;
    end
    data_beats++;
  endtask

  // Present the next read beat after this edge
  logic [15:0] read_value;

  task automatic start_read_beat();
    int word_index = data_beats / 2;
    if (data_beats % 2 == 0) begin
      read_value = read_word(is_register ? word_address : word_address + word_index);
      drive_beat(read_value[15:8], 1'b1);
    end else begin
      drive_beat(read_value[7:0], 1'b0);
    end
    data_beats++;
  endtask

endmodule
