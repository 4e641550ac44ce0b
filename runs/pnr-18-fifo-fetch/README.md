# The netlist with the FIFO fetch free of the read-side clear on grade 8

Netlist 0dcfa6dbb58d27e5 is the RTL of commit f99385d: netlist 2fa509c49ef8271f of
`runs/pnr-17-reset-start` with the read-side clear taken out of the asynchronous FIFO's `fetch`
term. The fallback image's seed 4 of 2fa509c49ef8271f missed the host clock (120.37 MHz) on the
path from that clear through `fetch` into the read pointer's clock enable; the held empty flag
already keeps `fetch` low during the clear, and a bench assertion now fails on a fetch during the
clear (`tb/host/async_fifo_tb.sv`, 11 passed; a mutant whose empty flag clears to 0 trips it).

It was placed and routed on seeds 1 to 4 side by side (`make pnr-seeds`, nextpnr-ecp5 0.11.1,
grade 8, static placer, router1, no allow-fail option), beside the fallback image on seeds 4 and
2, the grade-7 seeds 1 and 2 (`runs/pnr-19-grade7-fifo-fetch`), the full set, coverage, the
four-state run and the netlist smoke test.

## Result

Every seed finished routing, for the first time since netlist f5ba5c79b045fa9f
(`runs/pnr-14-register-bus`). Seed 2 meets
every clock, hold and crossing bound; the committed seed 4 misses the RGMII receive clock; seeds
1 and 3 miss other clocks. The bar of the committed seed and one other is not met.

| Seed | DSP | host | HyperRAM | left link | right link | RGMII receive | Worst crossing (ns, bound) | Router1 (s) | Result |
|---|---|---|---|---|---|---|---|---|---|
| 4 (committed) | 97.55 | 125.79 | 155.21 | 125.45 | 140.59 | 93.30 miss | 6.26 (8.33) | 13,283 | fails |
| 1 | 89.91 miss | 136.61 | 124.72 | 134.92 | 142.39 | 184.54 | 5.42 (8.33) | 10,427 | fails |
| 2 | 100.22 | 131.96 | 150.63 | 142.31 | 143.31 | 171.41 | 5.74 (8.33) | 5,248 | meets |
| 3 | 98.64 | 119.65 miss | 135.89 | 109.65 miss | 137.32 | 171.70 | 7.56 (8.00) | 12,127 | fails |
| target | 92.17 | 125 | 100 | 120 | 120 | 125 | | | |

Figures in MHz, from `make pnr-seeds` (`seeds.md` and each seed's `summary.md`). Hold is met on
all four seeds and every crossing is inside its bound on all four. The simulated annealing
placement took 514 to 691 s per seed. After packing the netlist uses 70,122 logic cells (83%)
and 54,931 flip-flops (65%). Seed 2's configuration packs with `ecppack --compress` (1,928,058
bytes); the failing seeds were not packed.

## Limiting paths

| Seed | Clock | Limiting path | Logic, routing (ns) |
|---|---|---|---|
| 4 | RGMII receive | the frame receiver's state decode into the clock enable of its FIFO data register; five LUTs sit at tiles (42,7) and (42,8) near the other receiver cells and the sixth at (4,43), so the path crosses the die twice (3.60 and 3.41 ns) | 1.29, 9.42 |
| 4 | DSP | the DSP register block's address into its held local word | 1.29, 8.96 |
| 4 | host | the host block's flash address into the flash controller's read word | 1.65, 6.30 |
| 1 | DSP | the scheduler's sampling state into the left link side's slot-start copy | 1.65, 9.47 |
| 3 | host | the capture's ready flag, synchronized into the host clock, into the clock enable of the transmitter's frame word count | 0.94, 7.42 |
| 3 | left link | a deskew front register into the clock enable of the antenna's elastic FIFO write | 1.65, 7.47 |
| 2 | DSP | the capture writer's occasion into its sample count enable | 1.48, 8.50 |
| 2 | host | the host block's flash address into the flash controller's read word | 1.65, 5.92 |

The seed-4 miss is one LUT of the frame receiver placed at the left edge of the die, away from
the rest of the receiver; the path has six LUT levels from the receiver's state into the FIFO
data enable. The DSP limit of seed 1 is the same path that limited seed 3 of 2fa509c49ef8271f
(there into the right side) and the fallback image below: the link sides register the
scheduler's next timing values, which the scheduler forms in the same cycle from its own
registers, so the path from the scheduler to each side's copy carries one LUT level and a
crossing of the die. Forming the timing a further cycle ahead and registering it once beside the
scheduler and once at each side would remove it; this is reasoning, not built or run, and it
moves the scheduler's timing by one cycle in the latency derivation unless the earlier values
are formed exactly.

## Fallback image

The fallback image of the same sources (`FALLBACK=1`, synthesized by `make synth-fallback`) ran
on seed 4 (`flow/images.sh`'s route) and, by hand, on seed 2 with `flow/pnr.sh`:

```
fallback seed 2, Router1 time 4204.11s: clk_dsp at 90.99 MHz, target 92.17 MHz (scheduler sampling state into left.slot_start, 1.65 ns logic, 9.34 ns routing); every other clock, hold and every crossing met (worst 6.91 ns of 8.00)
fallback seed 4, stopped at 08:12 with 55,728 arcs open after 13,688 s of routing
```

The host clock of the fallback image no longer limits on the frame FIFO's clear on seed 2
(136.07 MHz). No fallback image of this netlist meets every clock, so `make images` was not run
on it; the images of `runs/images-03-reset-start` are those of netlist 2fa509c49ef8271f.

## Routing time

Router1 finished all four seeds in 5,248 to 13,283 s while up to eight placement runs and the
simulations shared the machine, against three of four seeds stopped after about 18,000 s on
2fa509c49ef8271f. A router2 run of seed 4 (`--router2-heatmap`, 2 threads) was stopped after
six iterations, with 29,398 wires still overused; its congestion map of iteration 6 puts 58% of its
counts in the central block of tiles x 16 to 87, y 24 to 79 (32% of the die),
57% of them on nets of the extractors, the FFT lanes and the accumulators. That map comes from
router2, not from router1's tails, so it is an indication of where the die is crowded, not
the region that held router1.

## Picture

`placement_seed4.png` shows the committed seed 4 coloured by unit, drawn by `flow/pnr.sh`.
