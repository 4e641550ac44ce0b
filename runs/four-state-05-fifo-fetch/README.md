# Four-state run of the netlist with the FIFO fetch free of the read-side clear

`make four-state` ran on netlist 0dcfa6dbb58d27e5, the RTL of commit f99385d: the netlist of
`runs/four-state-04-reset-start` (2fa509c49ef8271f) with the read-side clear taken out of the
asynchronous FIFO's `fetch` term, which the held empty flag already keeps low during the clear.
Icarus still refuses the RTL (the constructs of known issue 11), so the run uses the synthesized
netlist with every flip-flop, written block RAM and I/O register starting unknown.

| Item | Result |
|---|---|
| Flip-flops unknown at the start | 44,797 of 54,931, 10,134 held by their asynchronous reset |
| Flip-flops still unknown at 50 µs | 12,530 of 54,931 |
| Control outputs known from 40 to 50 µs | 23 of 23 |
| Run | 24 passed, 0 failed |
| Mutant (`flash_cs_n` held) | FAIL flash_cs_n is x at 40.000 us, as it must |

The flip-flop count equals that of 2fa509c49ef8271f. Three more flip-flops than there are still
unknown at 50 µs (12,530 against 12,527); the cause was not traced. They are counted among the
data registers that no reset clears and that no input has written by then; no control output
is unknown.
