// DELAYF simulation model
`timescale 1ps / 1fs
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off PROCASSINIT */
/* verilator lint_off ZERODLY */

module DELAYF #(
  parameter DEL_MODE  = "USER_DEFINED",
  parameter DEL_VALUE = 0
) (
  input      A,
  input      LOADN,
  input      MOVE,
  input      DIRECTION,
  output reg Z,
  output     CFLAG
);

  integer tap_ps;
  integer tap = DEL_VALUE;

  // Take the nominal tap of 25 ps unless +delay_tap_ps sets another
  initial begin
    Z = 1'b0;
    if (!$value$plusargs("delay_tap_ps=%d", tap_ps)) tap_ps = 25;
  end

  // Load the initial value with LOADN low, step on the falling edge of MOVE
  always @(negedge LOADN or negedge MOVE) begin
    if (LOADN !== 1'b1) tap <= DEL_VALUE;
    else if (DIRECTION === 1'b0 && tap < 127) tap <= tap + 1;
    else if (DIRECTION === 1'b1 && tap > 0) tap <= tap - 1;
  end

  assign CFLAG = (DIRECTION === 1'b0 && tap == 127) || (DIRECTION === 1'b1 && tap == 0);

  // Keep every edge in a queue and play it out after the delay
  // An intra-assignment delay is inertial in some simulators and would drop
  // bits once the delay exceeds one bit period.
  real  due [$];
  reg   level [$];
  event pushed;

  always @(A) begin
    due.push_back($realtime + tap * tap_ps);
    level.push_back(A);
    -> pushed;
  end

  initial begin
    forever begin
      if (due.size() == 0) @(pushed);
      if (due[0] > $realtime) #(due[0] - $realtime);
      Z = level.pop_front();
      void'(due.pop_front());
    end
  end

endmodule
