# The netlist with the decoders in two stages on grade 7

Netlist 7d6dfd048453c0bd (commit d7677ca, `runs/pnr-24-decoder-stages`) was placed and routed
with `--speed 7` on seeds 1 and 2 (`make pnr-grade7`, static placer, router1), beside the
grade-8 seeds. Both seeds finished routing; neither meets every clock. Both link clocks meet on
both seeds for the first time on grade 7.

| Seed | DSP | host | HyperRAM | left link | right link | RGMII receive | Crossings | Router1 (s) |
|---|---|---|---|---|---|---|---|---|
| 1 | 84.93 miss | 102.05 miss | 115.97 | 128.44 | 121.68 | 132.54 | all met, worst 7.76 ns against 8.00, host to left link | 6,355 |
| 2 | 91.36 miss | 125.49 | 112.42 | 120.24 | 128.65 | 123.46 miss | all met, worst 6.55 ns against 8.33, left link to DSP | 7,737 |
| target | 92.17 | 125 | 100 | 120 | 120 | 125 | | |

Figures in MHz from each seed's `summary.md`. Hold is met on both seeds.

| Seed | Clock | Limiting path | Logic, routing (ns) |
|---|---|---|---|
| 1 | DSP | a register whose name comes from the DSP register block's field-error logic into a combining profile store's queue (LUT RAM write data); its RTL origin was not traced | 2.12, 9.65 |
| 1 | host | the capture's ready level after its synchronizer into the read-out engine's request enable | 1.08, 8.72 |
| 2 | DSP | a combining profile store's registered code through its SECDED check into its single-error count | 2.33, 8.61 |
| 2 | RGMII receive | the receive side's FIFO level into the frame FIFO's full flag | 2.65, 5.45 |
| 2 | host (met, 0.4%) | the host block's flash address into the flash controller's read word | 2.33, 5.64 |

Against `runs/pnr-23-grade7-link-pipeline` (487db08e280152e7), seed 1 now meets both links
(128.44 and 121.68 against 114.67 and 114.31), the RGMII receive clock and its host to left link
crossing, and loses on the DSP clock (84.93 against 87.20) and the host clock (102.05 against
112.71); seed 2 gains on every clock (DSP 91.36 against 79.56, host 125.49 against 106.71, left
120.24 against 111.53, right 128.65 against 113.34) and its host to DSP crossing is met. Seed 2
misses by 0.9% on the DSP clock and 1.2% on the RGMII receive clock. Against
`runs/pnr-19-grade7-fifo-fetch` (0dcfa6dbb58d27e5), whose seed 2 missed only the DSP clock
(81.87 MHz), seed 2 here misses two clocks but by less. Routing makes three quarters or more of
every limiting path; the DSP clock on both seeds is now limited in the combining engine's
profile stores, not in the scheduler or the extractors.

`placement_seed2.png` shows seed 2 coloured by unit, drawn by `flow/pnr.sh`.
