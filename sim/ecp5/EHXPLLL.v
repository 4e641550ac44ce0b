// EHXPLLL simulation model
`timescale 1ps / 1fs
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off BLKSEQ */
/* verilator lint_off ZERODLY */

module EHXPLLL #(
  parameter integer CLKI_DIV         = 1,
  parameter integer CLKFB_DIV        = 1,
  parameter integer CLKOP_DIV        = 8,
  parameter integer CLKOS_DIV        = 8,
  parameter integer CLKOS2_DIV       = 8,
  parameter integer CLKOS3_DIV       = 8,
  parameter         CLKOP_ENABLE     = "ENABLED",
  parameter         CLKOS_ENABLE     = "DISABLED",
  parameter         CLKOS2_ENABLE    = "DISABLED",
  parameter         CLKOS3_ENABLE    = "DISABLED",
  parameter integer CLKOP_CPHASE     = 0,
  parameter integer CLKOS_CPHASE     = 0,
  parameter integer CLKOS2_CPHASE    = 0,
  parameter integer CLKOS3_CPHASE    = 0,
  parameter integer CLKOP_FPHASE     = 0,
  parameter integer CLKOS_FPHASE     = 0,
  parameter integer CLKOS2_FPHASE    = 0,
  parameter integer CLKOS3_FPHASE    = 0,
  parameter         FEEDBK_PATH      = "CLKOP",
  parameter         CLKOP_TRIM_POL   = "RISING",
  parameter integer CLKOP_TRIM_DELAY = 0,
  parameter         CLKOS_TRIM_POL   = "RISING",
  parameter integer CLKOS_TRIM_DELAY = 0,
  parameter         OUTDIVIDER_MUXA  = "DIVA",
  parameter         OUTDIVIDER_MUXB  = "DIVB",
  parameter         OUTDIVIDER_MUXC  = "DIVC",
  parameter         OUTDIVIDER_MUXD  = "DIVD",
  parameter integer PLL_LOCK_MODE    = 0,
  parameter integer PLL_LOCK_DELAY   = 200,
  parameter         STDBY_ENABLE     = "DISABLED",
  parameter         REFIN_RESET      = "DISABLED",
  parameter         SYNC_ENABLE      = "DISABLED",
  parameter         INT_LOCK_STICKY  = "ENABLED",
  parameter         DPHASE_SOURCE    = "DISABLED",
  parameter         PLLRST_ENA       = "DISABLED",
  parameter         INTFB_WAKE       = "DISABLED"
) (
  input      CLKI,
  input      CLKFB,
  input      PHASESEL1,
  input      PHASESEL0,
  input      PHASEDIR,
  input      PHASESTEP,
  input      PHASELOADREG,
  input      STDBY,
  input      PLLWAKESYNC,
  input      RST,
  input      ENCLKOP,
  input      ENCLKOS,
  input      ENCLKOS2,
  input      ENCLKOS3,
  output reg CLKOP,
  output reg CLKOS,
  output reg CLKOS2,
  output reg CLKOS3,
  output reg LOCK,
  output     INTLOCK,
  output     REFCLK,
  output     CLKINTFB
);

  // Only feedback from CLKOP and static phases are modelled. The outputs
  // start after 16 stable reference periods, and LOCK falls when the
  // reference stops for four periods. Every output restarts its cycle
  // count at every CLKI_DIV-th reference edge, so rounding of the delays
  // never accumulates and the outputs stay locked to the reference.
  localparam integer LOCK_EDGES = 16;

  // Raise LOCK 8 reference periods after the outputs start, as the device
  // runs its outputs before it reports lock. The reset synchronizers fed
  // from LOCK then see clock edges while their input is still high.
  localparam integer RUN_EDGES = 8;

  realtime last_edge;
  realtime period;
  realtime align_time;
  realtime align_period;
  integer  align_count;
  integer  divider_count;
  integer  stable_edges;
  integer  run_edges;
  reg      running;

  initial begin
    CLKOP = 1'b0; CLKOS = 1'b0; CLKOS2 = 1'b0; CLKOS3 = 1'b0;
    LOCK = 1'b0;
    running = 1'b0;
    last_edge = 0;
    period = 0;
    align_time = 0;
    align_period = 0;
    align_count = 0;
    divider_count = 0;
    stable_edges = 0;
    run_edges = 0;
    if (FEEDBK_PATH != "CLKOP") $fatal(1, "EHXPLLL model supports FEEDBK_PATH \"CLKOP\" only");
  end

  assign INTLOCK  = LOCK;
  assign REFCLK   = CLKI;
  assign CLKINTFB = 1'b0;

  // Measure the reference and mark alignment edges
  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      stable_edges = 0;
      running = 1'b0;
      LOCK = 1'b0;
    end else begin
      if (last_edge > 0 && period > 0 && ($realtime - last_edge) > 0.99 * period
          && ($realtime - last_edge) < 1.01 * period) begin
        if (stable_edges < LOCK_EDGES) stable_edges = stable_edges + 1;
      end else begin
        stable_edges = 0;
      end
      period = $realtime - last_edge;
      last_edge = $realtime;
      divider_count = divider_count + 1;
      if (divider_count >= CLKI_DIV) begin
        divider_count = 0;
        align_period = period * CLKI_DIV;
        align_time = $realtime;
        align_count = align_count + 1;
      end
      if (stable_edges == LOCK_EDGES && !running && divider_count == 0) begin
        running = 1'b1;
        run_edges = 0;
      end else if (running && !LOCK) begin
        run_edges = run_edges + 1;
        if (run_edges == RUN_EDGES) LOCK = 1'b1;
      end
    end
  end

  // Drop lock when the reference stops, looking once per reference period
  always begin
    #(period > 0 ? period : 1000.0);
    if (running && period > 0 && ($realtime - last_edge) > 4 * period) begin
      running = 1'b0;
      LOCK = 1'b0;
      stable_edges = 0;
    end
  end

  // Output cycles in one alignment period
  function integer cycles_of(input integer divider);
    begin
      cycles_of = CLKFB_DIV * CLKOP_DIV / divider;
      if (cycles_of * divider != CLKFB_DIV * CLKOP_DIV)
        $fatal(1, "EHXPLLL model needs a whole number of output cycles per reference cycle");
    end
  endfunction

  // Delay of an output against CLKOP, wrapped into one output period
  function real phase_delay(input integer cphase, input integer fphase, input integer divider);
    real vco_period;
    real delay;
    begin
      vco_period = align_period / (CLKFB_DIV * CLKOP_DIV);
      delay = vco_period * ((cphase - CLKOP_CPHASE) + fphase / 8.0);
      while (delay < 0) delay = delay + vco_period * divider;
      phase_delay = delay;
    end
  endfunction

  // One generator per output, written out because outputs are module ports
  `define EHXPLLL_OUTPUT(NAME, ENABLE, DIVIDER, CPHASE, FPHASE) \
  always begin : NAME``_generator \
    integer seen, cycle; \
    realtime base, rise; \
    wait (running); \
    if (ENABLE == "ENABLED") begin \
      seen = align_count; \
      base = align_time; \
      cycle = 0; \
      while (running) begin \
        rise = base + phase_delay(CPHASE, FPHASE, DIVIDER) + cycle * align_period / cycles_of(DIVIDER); \
        if (rise > $realtime) #(rise - $realtime); \
        NAME = 1'b1; \
        #(align_period / cycles_of(DIVIDER) / 2.0); \
        NAME = 1'b0; \
        cycle = cycle + 1; \
        if (cycle == cycles_of(DIVIDER)) begin \
          wait (align_count != seen || !running); \
          seen = align_count; \
          base = align_time; \
          cycle = 0; \
        end \
      end \
    end else begin \
      wait (!running); \
    end \
  end

  `EHXPLLL_OUTPUT(CLKOP,  CLKOP_ENABLE,  CLKOP_DIV,  CLKOP_CPHASE,  CLKOP_FPHASE)
  `EHXPLLL_OUTPUT(CLKOS,  CLKOS_ENABLE,  CLKOS_DIV,  CLKOS_CPHASE,  CLKOS_FPHASE)
  `EHXPLLL_OUTPUT(CLKOS2, CLKOS2_ENABLE, CLKOS2_DIV, CLKOS2_CPHASE, CLKOS2_FPHASE)
  `EHXPLLL_OUTPUT(CLKOS3, CLKOS3_ENABLE, CLKOS3_DIV, CLKOS3_CPHASE, CLKOS3_FPHASE)
  `undef EHXPLLL_OUTPUT

endmodule
