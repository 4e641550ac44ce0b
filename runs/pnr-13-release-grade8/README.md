# Release RTL with the flagged-report fix on grade 8

Netlist b23737dd735c8f24 is the RTL of commit 2695d7b: the netlist of
`runs/pnr-12-fft-twiddle-products` with the flagged-report fix of
`runs/top-11-flagged-host-resets` (a 16-entry store of flagged-report positions in
`lost_reports`, and the `frame_left` pulse from the transmitter). It was placed and routed on
seeds 1 to 4 side by side (`make pnr-seeds`, nextpnr-ecp5 0.11.1, grade 8, static placer,
router1, no allow-fail option), next to the last seeds of netlist 708f36270b8921c8, the
fallback image, the netlist smoke test, coverage and a full-set case.

## Result

Seed 4 meets every clock, hold and every crossing bound, and its bitstream was packed. Seeds 1
and 2 routed with no hold violation and every crossing inside its bound, but each misses clocks
of the register bus:

```
seed 4, Router1 time 3387.09s: every clock, crossing and hold check meets its target
seed 1, Router1 time 5048.31s
    ERROR: Max frequency for clock                '$glbnet$clk_left': 117.66 MHz (FAIL at 120.00 MHz)
seed 2, Router1 time 6121.54s
    ERROR: Max frequency for clock               '$glbnet$clk_right': 117.44 MHz (FAIL at 120.00 MHz)
    ERROR: Max frequency for clock                '$glbnet$clk_host': 117.74 MHz (FAIL at 125.00 MHz)
```

Seed 3 was stopped with 18,841 arcs open after 13,918 s of routing, when the record was written.

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 4 | 708f362 seed 1 | 708f362 seed 4 |
|---|---|---|---|---|---|---|
| DSP | 92.17 | 100.15 | 102.67 | 101.53 | 97.51 | 98.84 |
| host | 125 | 135.81 | 117.74 miss | 129.57 | 141.16 | 133.33 |
| left link | 120 | 117.66 miss | 127.00 | 140.85 | 122.41 | 140.04 |
| right link | 120 | 123.69 | 117.44 miss | 140.49 | 144.28 | 124.10 |
| RGMII receive | 125 | 173.43 | 157.78 | 166.11 | 158.08 | 203.62 |
| HyperRAM | 100 | 123.92 | 128.63 | 112.23 | 137.01 | 147.97 |
| Worst crossing (ns, bound) | | 6.38 (8.33) | 6.73 (8.33) | 5.74 (8.00) | 7.48 (8.33) | 5.22 (8.00) |

| Seed | Missed clock | Limiting path | Logic, routing (ns) |
|---|---|---|---|
| 1 | left link | `bus.left_block.address` into `lane_word` bit 8 | 1.29, 7.20 |
| 2 | right link | `bus.right_block.address` into `lane_word` bit 4 | 1.48, 7.04 |
| 2 | host | the transmit arbiter's reset copy into the clear of `left_bridge.answer_sync` | 0.86, 7.63 |

The misses are in the register bus, whose link register blocks select one lane's status from
lanes placed across their side, and whose host reset reaches the left bridge's answer
synchronizer across the die, the same crossing that grade 7 showed. None of the changed units is
on a limiting path, and the DSP clock has 9% to 11% margin on every routed seed. The release bar
(the committed seed and one other) is met by netlist 708f36270b8921c8 of
`runs/pnr-12-fft-twiddle-products` (seeds 1 and 4) but not by this netlist, which adds the
flagged-report fix. After packing seed 4 uses 70,112 logic cells (83%) and 53,997 flip-flops
(64%). The picture (`placement_seed4.png`) shows seed 4 coloured by unit.

## Fallback image

The fallback image (`FALLBACK=1`) of the same sources was routed on seed 4 and meets every
clock, hold and crossing bound (DSP 96.31, host 150.17, left 134.97, right 135.08, RGMII receive
195.31, HyperRAM 139.51 MHz). `make images` packed both images from it and from seed 4 of
`make pnr-seeds`, copied into the images folder because the netlist, constraints, flow and seed
are the same (`runs/images-02-release`).
