# Host clock fixes on grade 8

Netlist aa416aeb4a20ea63 is the RTL of commit a5c9402: the register-bus netlist of
`runs/pnr-14-register-bus` with the two host-clock fixes its misses asked for, and the late
flag of an outage slot that the `lost_reports` unit bench found missing.

- The host port's synchronizer of the DSP reset gets a fourth stage, so the report store and the
  lost-report unit take a copy placed beside them instead of the DSP bridge's copy that synthesis
  had merged with it (`reports.dsp_in_reset` in the netlist).
- The transmit arbiter registers the word of the source being sent, and the transmitter fetches
  each word one cycle earlier (`READ_LATENCY` 3), so the frame timing and the latencies are
  unchanged.

It was placed and routed on seeds 1 to 4 side by side (`make pnr-seeds`, nextpnr-ecp5 0.11.1,
grade 8, static placer, router1, no allow-fail option).

## Result

Seed 1 meets every clock, hold and every crossing bound, and its configuration packs with
`ecppack --compress` (1,923,321 bytes). Seed 4, the committed seed, misses the host clock, and
seeds 2 and 3 were stopped unfinished to free the machine, so the release bar (the
committed seed and one other) is not met:

```
seed 1, Router1 time 4998.45s: every clock, crossing and hold check meets its target
seed 4, Router1 time 6531.48s
    ERROR: Max frequency for clock                '$glbnet$clk_host': 118.29 MHz (FAIL at 125.00 MHz)
seed 2, stopped with 37,003 arcs open after 7,153 s of routing
seed 3, stopped with 23,887 arcs open after 7,255 s of routing
```

| Clock | Target (MHz) | Seed 1 | Seed 4 | f5ba seed 1 | f5ba seed 2 | f5ba seed 4 |
|---|---|---|---|---|---|---|
| DSP | 92.17 | 95.02 | 98.49 | 102.42 | 102.52 | 105.79 |
| host | 125 | 125.83 | 118.29 miss | 139.06 | 124.07 miss | 116.48 miss |
| left link | 120 | 140.73 | 144.55 | 129.63 | 124.29 | 140.53 |
| right link | 120 | 143.70 | 131.86 | 127.32 | 142.33 | 137.80 |
| RGMII receive | 125 | 168.29 | 203.87 | 180.51 | 182.28 | 185.80 |
| HyperRAM | 100 | 148.41 | 118.29 | 132.71 | 140.55 | 111.66 |
| Worst crossing (ns, bound) | | 5.75 (8.33) | 6.55 (8.00) | 6.23 (8.33) | 6.23 (8.00) | 6.00 (8.33) |

Hold is met on both finished seeds. After packing seed 1 uses 70,106 logic cells (83%) and
54,560 flip-flops (65%).

| Seed | Clock | Limiting path | Logic, routing (ns) |
|---|---|---|---|
| 4 | host, missed | `reports.dsp_in_reset` into the lost-report unit's `cursor_slot` | 1.84, 6.62 |
| 1 | host, met | the left bridge's access handshake into the transmitter's frame word count enable | 1.48, 6.47 |
| 1 | DSP, met | the DSP register block's address copy into its registered local word | 1.65, 8.87 |
| 4 | DSP, met | an elastic FIFO's read valid into its block RAM's clock enable | 1.55, 8.60 |

The transmitter's source select no longer limits any seed. The copy of the DSP reset now starts
beside the lost-report unit, but on seed 4 the path runs from it through the start-of-reset term,
the slot-start take and the cursor's next-occasion logic into the cursor (8 LUT levels), and the
unit's logic is spread over 6.6 ns of routing. Registering the start of a DSP reset in the unit,
so that the cursor logic starts from a flip-flop, is the next change; it is not built. The grade-7
run of this netlist ends on the same path (`runs/pnr-16-grade7-register-bus`).

## Not done on this netlist

- `make images` was not run: the route of the fallback image of the same sources was stopped
  with 97,664 arcs open after 7,174 s. Both images were last packed and checked
  on b23737dd735c8f24 (`runs/images-02-release`).
- The picture (`placement_seed1.png`) shows seed 1 coloured by unit.
