# Register bus alone after the register-bus pipeline, grade 8

`bash tb/hostrx/ooc.sh` timed `host_bus` alone at commit 6796e6a: synthesis, then placement and
routing out of context on seeds 1 to 4 (nextpnr-ecp5, grade 8), with the clock targets of the
script (host and RGMII receive 167 MHz, a third above 125). Commit 6796e6a splits each link
block's lane and antenna selects over two cycles (the link bridges read in four cycles), registers
the DSP block's local words beside the blocks' read data, and clears a bridge's host side from
the host reset and the target side's clear. The machine was routing seven full images at the
same time.

| Seed | Host | RGMII receive | DSP | Left link | Right link | HyperRAM |
|---|---|---|---|---|---|---|
| 1 | 171.4 | 187.2 | 218.4 | 257.4 | 263.6 | 387.1 |
| 2 | 170.2 | 178.9 | 196.4 | 255.8 | 265.1 | 350.5 |
| 3 | 168.9 | 203.9 | 225.2 | 247.8 | 266.4 | 407.8 |
| 4 | 168.9 | 185.3 | 213.6 | 254.0 | 258.3 | 405.0 |

Figures are in MHz. The host clock meets 167 MHz on all four seeds; at commit e66db73 seed 4 had
missed it at 166.3 (`runs/ooc-08-host-bus-third`). The netlist has 4,340 logic cells
(TRELLIS_COMB), 3,353 flip-flops and 3 DP16KD.

```
seed 1  clk_host 171.41  readout.buffer.0.0.DOA16 -> readout.read_data_TRELLIS_FF_Q_28.M 4.10 ns logic, 1.74 ns routing
seed 4  clk_host 168.89  engine.buffer.0.0.DOB5 -> engine.read_data_TRELLIS_FF_Q_23.M   4.26 ns logic, 1.66 ns routing
seed 2  clk_host 170.21  engine.buffer.0.0.DOB3 -> engine.read_data_TRELLIS_FF_Q_21.M   4.26 ns logic, 1.61 ns routing
seed 3  clk_host 168.86  transmitter.frame_words ... -> transmitter ... .DI             2.31 ns logic, 3.61 ns routing
seed 4  clk_dsp  213.58  dsp_block.address -> dsp_block.local_held                       1.48 ns logic, 3.21 ns routing
seed 4  clk_left 254.00  left_block.address -> left_block.reg_rdata                      1.12 ns logic, 2.82 ns routing
```

The host clock still ends at a block RAM read without the block's output register: the request
engine's buffer on seeds 2 and 4 (4.26 ns of clock to output) and the read-out engine's buffer on
seed 1, with 0.07 ns left on seed 4.
Out of context the link blocks' status inputs are ports, so these figures do not show the spread
of the lanes across a side; the routed image does (`runs/pnr-14-register-bus`).
