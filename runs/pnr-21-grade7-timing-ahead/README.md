# The netlist with the scheduler timing formed a second cycle ahead on grade 7

Netlist 5f6faa0173a496b2 (commit 196f12d, `runs/pnr-20-timing-ahead`) was placed and routed with
`--speed 7` on seeds 1 and 2 (`make pnr-grade7`, static placer, router1), beside the grade-8
seeds. Both seeds finished routing; neither meets every clock.

| Seed | DSP | host | HyperRAM | left link | right link | RGMII receive | Crossings | Router1 (s) |
|---|---|---|---|---|---|---|---|---|
| 1 | 82.22 miss | 107.50 miss | 113.48 | 101.79 miss | 116.16 miss | 142.45 | host to RGMII receive 9.48 ns and left link to DSP 8.45 ns, bounds 8.00 and 8.33, missed | 9,887 |
| 2 | 83.10 miss | 102.08 miss | 102.31 | 101.00 miss | 110.47 miss | 121.67 miss | all met, worst 7.80 ns of 8.00 | 11,538 |
| target | 92.17 | 125 | 100 | 120 | 120 | 125 | | |

Hold is met on both seeds.

| Seed | Clock | Limiting path | Logic, routing (ns) |
|---|---|---|---|
| 1 | DSP | the DSP register block's field-error select into its held word enable | 2.54, 9.62 |
| 1 | host | the host block's flash address into the flash controller's read word | 2.33, 6.97 |
| 1 | left link | the training position into a lane's delay MOVE input | 1.60, 8.22 |
| 2 | DSP | the scheduler's frame cycle count into `slot_start_next` | 3.41, 8.62 |
| 2 | host | the transmit arbiter's reset into the receive frame FIFO's read-side clear (LSR) | 1.02, 8.77 |
| 2 | left link | a deskew front into the antenna's FIFO write data | 2.33, 7.57 |

Against `runs/pnr-19-grade7-fifo-fetch` (0dcfa6dbb58d27e5), where seed 2 missed only the DSP
clock (81.87 MHz), this netlist misses more clocks on both seeds; the DSP figures are close
(82.22, 83.10). The scheduler register limits seed 2's DSP clock as it does grade-8 seeds 3 and
4. The specification's Grade-7 release section keeps 0dcfa6dbb58d27e5 as its starting point.

`placement_seed2.png` shows seed 2 coloured by unit, drawn by `flow/pnr.sh`.
