# Four-state runs of the netlists with the register-bus pipeline

`make four-state` ran on netlist f5ba5c79b045fa9f, the RTL of commit 6796e6a (the link blocks'
lane and antenna selects over two cycles, the DSP block's local words registered, and the
bridges' host side cleared from the host reset and the target side's clear), as in
`runs/four-state-02-release`. Icarus still refuses the RTL (4 error lines in
`rtl/top/dsp_core.sv`, the constructs of known issue 11), so the run uses the synthesized netlist
with every flip-flop, written block RAM and I/O register starting unknown.

| Item | Result |
|---|---|
| Flip-flops unknown at the start | 44,395 of 54,526, 10,131 held by their asynchronous reset |
| Flip-flops still unknown at 50 µs | 12,499 of 54,526 |
| Control outputs known from 40 to 50 µs | 23 of 23 |
| Run | 24 passed, 0 failed |
| Mutant (`flash_cs_n` held) | FAIL flash_cs_n is x at 40.000 us, as it must |

The netlist has 529 flip-flops more than b23737dd735c8f24 of `runs/four-state-02-release`, the
registers of the two-step selects. The flip-flops still unknown at the end are data registers
that no reset clears and that no input has written by 50 µs.

The same run on netlist aa416aeb4a20ea63 (the RTL of commit a5c9402, which adds the host clock
fixes of `runs/pnr-15-host-clock` and the lost-report fix) gave 24 passed, 0 failed, all 23
control outputs known from 40 to 50 µs, 44,427 of 54,560 flip-flops unknown at the start and
12,533 still unknown at 50 µs, and the mutant failed as it must.
