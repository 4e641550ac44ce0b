# Four-state run of the netlist with the scheduler timing formed a second cycle ahead

`make four-state` ran on netlist 5f6faa0173a496b2, the RTL of commit 196f12d: the netlist of
`runs/four-state-05-fifo-fetch` (0dcfa6dbb58d27e5) with the scheduler's timing to the link sides
sent from flip-flops, the RGMII frame receiver's FIFO word formed in every cycle, and a third
host-side stage on the capture busy and HyperRAM-ready levels. Icarus still refuses the RTL (the
constructs of known issue 11), so the run uses the synthesized netlist with every flip-flop,
written block RAM and I/O register starting unknown.

| Item | Result |
|---|---|
| Flip-flops unknown at the start | 44,797 of 54,937, 10,140 held by their asynchronous reset |
| Flip-flops still unknown at 50 µs | 12,527 of 54,937 |
| Control outputs known from 40 to 50 µs | 23 of 23 |
| Run | 24 passed, 0 failed |
| Mutant (`flash_cs_n` held) | FAIL flash_cs_n is x at 40.000 us, as it must |

The netlist has six flip-flops more than 0dcfa6dbb58d27e5 in net, and the difference lies wholly
among those held by an asynchronous reset (10,140 against 10,134 at the start). The count still unknown at 50 µs is back to that of
2fa509c49ef8271f (12,527); which three flip-flops made the difference on 0dcfa6dbb58d27e5 was not
traced. No control output is unknown.
