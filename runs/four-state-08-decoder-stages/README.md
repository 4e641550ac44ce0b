# Four-state run of the netlist with the decoders in two stages

`make four-state` ran on netlist 7d6dfd048453c0bd, the RTL of commit d7677ca: the netlist of
`runs/four-state-07-link-pipeline` (487db08e280152e7) with the logic decoders joined from
registered sub-blocks and the RAM decoders' word registered once more, a registered copy of the
scheduler timing at each extractor, the flash controller's refusal count a cycle after the write,
and both DSP register address copies kept. Icarus still refuses the RTL (known issue 11: ten
error lines, at the named assignment patterns of the scheduler's packed timing struct and at
`case ... inside` in `rtl/top/dsp_core.sv`), so the run uses the synthesized netlist with every
flip-flop, written block RAM and I/O register starting unknown.

| Item | Result |
|---|---|
| Flip-flops unknown at the start | 45,404 of 55,715, 10,311 held by their asynchronous reset |
| Flip-flops still unknown at 50 µs | 12,556 of 55,715 |
| Control outputs known from 40 to 50 µs | 23 of 23 |
| Run | 24 passed, 0 failed |
| Mutant (`flash_cs_n` held) | FAIL flash_cs_n is x at 40.000 µs, as it must |

The netlist has 655 flip-flops more than 487db08e280152e7: 607 without a reset (the RTL adds the
decoders' second stage, the RAM words' register, the extractors' timing copies and the kept
address copy without one) and 48 with one (among them the decoders' added valid and first stage
and the flash controller's two refusal registers); the balance per register was not traced in the
netlist. Seventeen more flip-flops are unknown at 50 µs than on 487db08e280152e7; which ones was
not traced. No control output is unknown.
