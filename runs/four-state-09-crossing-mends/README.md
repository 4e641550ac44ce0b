# Four-state run of the netlist with the crossing mends

`make four-state` ran on netlist b01f7c74f1dded32, the RTL of commit 6afc9b3: the netlist of
`runs/four-state-08-decoder-stages` (7d6dfd048453c0bd) with the asynchronous FIFOs' flags taken
from the second synchronizer stage, the report sender's idle level and the link-ready levels
leaving flip-flops, the DSP PLL lock synchronized into the host domain, the link clock watch
following the clock rather than the bring-up state, and a reset synchronizer for the RGMII
transmit clock register on the shifted host clock. Icarus still refuses the RTL (known issue 11),
so the run uses the synthesized netlist with every flip-flop, written block RAM and I/O register
starting unknown.

| Item | Result |
|---|---|
| Flip-flops unknown at the start | 45,404 of 55,869, 10,465 held by their asynchronous reset |
| Flip-flops still unknown at 50 µs | 12,557 of 55,869 |
| Control outputs known from 40 to 50 µs | 23 of 23 |
| Run | 24 passed, 0 failed |
| Mutant (`flash_cs_n` held) | FAIL flash_cs_n is x at 40.000 µs, as it must |

The netlist has 154 flip-flops more than 7d6dfd048453c0bd, and every one of them is held by an
asynchronous reset (10,465 against 10,311), as the added synchronizer stages, level registers and
reset synchronizer are. The count unknown at the start is unchanged, and one more flip-flop is
unknown at 50 µs; which one was not traced. No control output is unknown.
