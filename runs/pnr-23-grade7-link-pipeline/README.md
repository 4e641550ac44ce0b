# The netlist with the link lanes pipelined on grade 7

Netlist 487db08e280152e7 (commit fee0745, `runs/pnr-22-link-pipeline`) was placed and routed
with `--speed 7` on seeds 1 and 2 (`make pnr-grade7`, static placer, router1), beside the
grade-8 seeds. Both seeds finished routing; neither meets every clock.

| Seed | DSP | host | HyperRAM | left link | right link | RGMII receive | Crossings | Router1 (s) |
|---|---|---|---|---|---|---|---|---|
| 1 | 87.20 miss | 112.71 miss | 108.34 | 114.67 miss | 114.31 miss | 122.49 miss | host to left link 8.35 ns, bound 8.00, missed; the others met | 5,289 |
| 2 | 79.56 miss | 106.71 miss | 111.72 | 111.53 miss | 113.34 miss | 147.80 | host to DSP 10.08 ns, bound 8.00, missed; the others met | 7,224 |
| target | 92.17 | 125 | 100 | 120 | 120 | 125 | | |

Figures in MHz from each seed's `summary.md`. Hold is met on both seeds.

| Seed | Clock | Limiting path | Logic, routing (ns) |
|---|---|---|---|
| 1 | DSP | a half-band's next-even register into a store's output register, extractor 1 | 2.83, 8.64 |
| 1 | host | the lost-report unit's state into its cursor occasion | 2.33, 6.54 |
| 1 | left and right link | a logic decoder's code register through the decode into its error and character registers | 2.54, 6.18 to 6.21 |
| 2 | DSP | the scheduler's frame-sync level through the next frame cycle into its registered compares | 3.20, 9.37 |
| 2 | host | the flash controller's write refusal into its page buffer's read address | 2.12, 7.25 |
| 2 | left link | a logic decoder's code register through the decode into a frame checker | 2.33, 6.63 |

Against `runs/pnr-21-grade7-timing-ahead` (5f6faa0173a496b2) seed 1 gains on the DSP clock
(87.20 against 82.22), the host clock (112.71 against 107.50) and the left link (114.67 against
101.79), and loses on the right link (114.31 against 116.16) and the RGMII receive clock (122.49
against 142.45);
seed 2 loses on the DSP clock (79.56 against 83.10) on the scheduler's new compare registers,
whose next-frame-cycle logic the grade-8 seeds meet. Against `runs/pnr-19-grade7-fifo-fetch`
(0dcfa6dbb58d27e5), whose seed 2 missed only the DSP clock (81.87 MHz), both seeds here miss more
clocks. The specification's Grade-7 release section keeps 0dcfa6dbb58d27e5 as its starting point.

`placement_seed1.png` shows seed 1 coloured by unit, drawn by `flow/pnr.sh`.
