# The netlist with the scheduler timing formed a second cycle ahead on grade 8

Netlist 5f6faa0173a496b2 is the RTL of commit 196f12d: netlist 0dcfa6dbb58d27e5 of
`runs/pnr-18-fifo-fetch` with three changes at that run's limiting paths. The scheduler forms
its timing for the link sides a second cycle ahead and sends it from flip-flops, so each side's
copy is one route from a register (seed 1's DSP miss, and the fallback and grade-7 DSP misses);
the RGMII frame receiver forms its FIFO word in every cycle instead of behind a six-LUT state
decode enable (the committed seed's RGMII miss); the capture busy and HyperRAM-ready levels take a
third host-side stage (seed 3's host miss).

It was placed and routed on seeds 1 to 4 side by side (`make pnr-seeds`, nextpnr-ecp5 0.11.1,
grade 8, static placer, router1, no allow-fail option), beside the fallback image on seeds 4,
2, 1 and 3, the grade-7 seeds 1 and 2 (`runs/pnr-21-grade7-timing-ahead`), the full set,
coverage, the four-state run and the netlist smoke test.

## Result

Every seed finished routing. Seed 3 meets every clock, hold and crossing bound. The committed
seed 4 misses the host clock by 0.07% (124.91 MHz) and the right link clock by 0.7% (119.12
MHz); seeds 1 and 2 miss one clock each. The bar of the committed seed and one other is not met.

| Seed | DSP | host | HyperRAM | left link | right link | RGMII receive | Worst crossing (ns, bound) | Router1 (s) | Result |
|---|---|---|---|---|---|---|---|---|---|
| 4 (committed) | 93.84 | 124.91 miss | 141.12 | 130.04 | 119.12 miss | 159.67 | 5.48 (8.33) | 8,611 | fails |
| 1 | 99.57 | 128.35 | 116.80 | 112.97 miss | 121.85 | 133.01 | 6.46 (8.33) | 11,887 | fails |
| 2 | 100.55 | 122.50 miss | 114.67 | 134.92 | 125.99 | 158.43 | 6.34 (8.00) | 4,843 | fails |
| 3 | 99.99 | 134.46 | 141.86 | 132.03 | 130.28 | 146.99 | 5.20 (8.00) | 4,375 | meets |
| target | 92.17 | 125 | 100 | 120 | 120 | 125 | | | |

Figures in MHz, from `make pnr-seeds` (`seeds.md` and each seed's `summary.md`). Hold is met on
all four seeds and every crossing is inside its bound on all four. The simulated annealing
placement took 410 to 559 s per seed. After packing the netlist uses 69,916 logic cells (83%)
and 54,937 flip-flops (65%). Seed 3's configuration is the working image of
`runs/images-04-timing-ahead` (1,922,988 bytes packed); the failing seeds were not packed.

Against 0dcfa6dbb58d27e5: the RGMII receive clock no longer limits (133 to 160 MHz on all four
seeds, from 93.30 on seed 4), and the DSP clock met on all four seeds (93.84 to 100.55, from a
miss at 89.91 on seed 1). The host clock and the link clocks now limit.

## Limiting paths

| Seed | Clock | Limiting path | Logic, routing (ns) |
|---|---|---|---|
| 4 | host | the host block's flash address into the flash controller's read word | 2.02, 5.99 |
| 4 | right link | an aligner's character choice into a decoder's result register | 2.02, 6.38 |
| 4 | DSP | the scheduler's frame cycle count through the release decode and both timing steps into `slot_start_next` | 2.97, 7.69 |
| 1 | left link | an aligner's window register into its character choice | 1.84, 7.02 |
| 1 | DSP | the DSP register block's field-error select into its held word enable | 2.19, 7.85 |
| 2 | host | the lost-report unit's formed flag into its cursor slot register | 1.84, 6.33 |
| 3 | DSP | the scheduler's frame cycle count into `slot_start_next` | 3.44, 6.56 |
| 3 | host | the transmit arbiter's reset into the lost-report unit's cursor slot | 1.48, 5.96 |

The new scheduler register is the DSP limit on seeds 3 and 4, met with 8.5% and 1.8% to spare:
the frame cycle compare that sets the release flag's next value now lies in front of both timing
steps, and the register sits away from the scheduler, between the two link sides that it feeds.
Setting the release flag a further cycle ahead from the frame count would take the 20-bit compare
off that path; this is reasoning, not built or run. The host misses (seed 4 by 0.09 ns, seed 2 by
0.16 ns) and the link misses are paths that met on other seeds and on 0dcfa6dbb58d27e5, with
routing making three quarters of each.

## Fallback image

The fallback image of the same sources (`FALLBACK=1`, synthesized by `make synth-fallback`) ran
on seed 4 (the folder of `flow/images.sh`) and, by hand, on seeds 2, 1 and 3 with `flow/pnr.sh`:

```
fallback seed 4, Router1 time 3328.16s: clk_dsp at 86.41 MHz (the DSP register block's address into its held local word, 1.48 ns logic, 10.10 ns routing) and clk_right at 118.53 MHz (a deskew front into the antenna's FIFO pop, 2.19, 6.24); hold and every crossing met (worst 6.37 ns of 8.33)
fallback seed 1, Router1 time 7635.74s: clk_dsp at 89.21 MHz (a half-band step register into a store output register of extractor 6, 2.21, 9.00); every other clock, hold and every crossing met (worst 6.31 ns of 8.00)
fallback seed 3, Router1 time 4194.72s: every clock, hold and crossing met (DSP 105.06, host 128.02, left 120.28, right 136.93 MHz; worst crossing 7.49 ns of 8.00)
fallback seed 2, stopped at 14:11 with 6,692 arcs open after 14,933 s of routing
```

`runs/images-04-timing-ahead` builds both images from seed 3.

## Picture

`placement_seed4.png` shows the committed seed 4 coloured by unit, drawn by `flow/pnr.sh`.
