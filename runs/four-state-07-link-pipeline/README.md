# Four-state run of the netlist with the link lanes pipelined

`make four-state` ran on netlist 487db08e280152e7, the RTL of commit fee0745: the netlist of
`runs/four-state-06-timing-ahead` (5f6faa0173a496b2) with two registers on each link lane ahead of
its aligner, a reset on the logic decoders' code register, the deskew writer's tag compare
registered, the scheduler's frame-cycle compares formed a cycle ahead and a second address copy
in the DSP register block. Icarus still refuses the RTL (known issue 11: its parser stops at the
named assignment patterns of the scheduler's packed timing struct and at `case ... inside` in
`rtl/top/dsp_core.sv`), so the run uses the synthesized netlist with every flip-flop, written
block RAM and I/O register starting unknown.

| Item | Result |
|---|---|
| Flip-flops unknown at the start | 44,797 of 55,060, 10,263 held by their asynchronous reset |
| Flip-flops still unknown at 50 µs | 12,539 of 55,060 |
| Control outputs known from 40 to 50 µs | 23 of 23 |
| Run | 24 passed, 0 failed |
| Mutant (`flash_cs_n` held) | FAIL flash_cs_n is x at 40.000 µs, as it must |

The netlist has 123 flip-flops more than 5f6faa0173a496b2, all of them among those held by an
asynchronous reset (10,263 against 10,140 at the start); the count without a reset is unchanged
(44,797). The RTL adds registers of both kinds (lane registers and the second address copy
without a reset; the decoders' code registers, now with a reset, the deskew writers' compare and
history and the scheduler's compares with one) and removes the registers that Yosys had put
behind the decode ROMs; the balance per kind was not traced in the netlist. Twelve more
flip-flops are unknown at 50 µs than on 5f6faa0173a496b2; which ones was not traced. No control
output is unknown.
