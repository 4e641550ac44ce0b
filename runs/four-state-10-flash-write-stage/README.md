# Four-state run of the netlist with the flash write stage

`make four-state` ran on netlist a2078783bc23ecd1, the RTL of commit dc41db0: the netlist of
`runs/four-state-09-crossing-mends` (b01f7c74f1dded32) with a register stage on the flash
controller's host write (the decoded write strobes, the word address and the data). Icarus still
refuses the RTL (known issue 11; `rtl.log` of this run holds 10 lines with `error`, at the
scheduler's packed timing struct and at `case ... inside` in `rtl/top/dsp_core.sv`), so the run uses the synthesized netlist with every flip-flop,
written block RAM and I/O register starting unknown. It ran beside nine placement runs, the full
set and the coverage run.

| Item | Result |
|---|---|
| Flip-flops unknown at the start | 45,442 of 55,910, 10,468 held by their asynchronous reset |
| Flip-flops still unknown at 50 µs | 12,594 of 55,910 |
| Control outputs known from 40 to 50 µs | 23 of 23 |
| Run | 24 passed, 0 failed |
| Mutant (`flash_cs_n` held) | FAIL flash_cs_n is x at 40.000 µs, as it must |

The netlist has 41 flip-flops more than b01f7c74f1dded32. The three write strobes have an
asynchronous reset (10,468 against 10,465 held). The other 38, the word address and the data of
the stage, load every cycle from the host block's flash port registers, which load only on a
flash access, and the run makes none; 38 more flip-flops are unknown at the start and 37 more at
50 µs. Which flip-flop accounts for the difference of one was not traced. No control output is
unknown.
