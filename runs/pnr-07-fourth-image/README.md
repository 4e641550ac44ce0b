# Whole image after the host clock and receive header fixes, grade 8

The whole image was synthesized from the RTL of commit b0c370b, which adds to the image of
`runs/pnr-06-third-image` the correlation scheduler's registered head, the lost-slot reports'
registered table entry, `keep` on each link side's copy of the scheduler timing, the registered
report idle level and lane states, the registered frame ready and transmitter start of the host
port (`runs/ooc-06-host-clock-paths`) and the receive header check from a shift register. It was
placed and routed on seeds 1 to 4 side by side with nextpnr-ecp5 0.11.1 for the LFE5U-85F in
CABGA381, speed grade 8, static placer and router1, no allow-fail option (`make pnr-seeds`,
netlist hash b6e38d6051cb4163).

Synthesis gives 40,479 LUT4, 9,695 CCU2C, 56,129 flip-flops, 200 DP16KD and 134 MULT18X18D.
Packed, the image uses 69,302 logic cells (82%), 56,129 flip-flops (67%), 854 RAM-write cells,
200 DP16KD (96%) and 134 MULT18X18D (85%). Router1 took 14,652 s for seed 1, 12,802 s for seed 2
and 8,137 s for seed 4.

Seed 2 meets every clock, hold and every crossing bound:

```
Info: Max frequency for clock               '$glbnet$clk_right': 130.43 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock                '$glbnet$clk_left': 125.83 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock                '$glbnet$clk_hram': 114.01 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock '$glbnet$rgmii_rxc$TRELLIS_IO_IN': 125.09 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock                 '$glbnet$clk_dsp': 92.40 MHz (PASS at 92.17 MHz)
Info: Max frequency for clock                '$glbnet$clk_host': 125.45 MHz (PASS at 125.00 MHz)
```

Seed 4 meets both links and the RGMII receive clock and misses three:

```
Info: Max frequency for clock               '$glbnet$clk_right': 126.12 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock                '$glbnet$clk_left': 120.85 MHz (PASS at 120.00 MHz)
ERROR: Max frequency for clock                '$glbnet$clk_hram': 96.68 MHz (FAIL at 100.00 MHz)
Info: Max frequency for clock '$glbnet$rgmii_rxc$TRELLIS_IO_IN': 139.90 MHz (PASS at 125.00 MHz)
ERROR: Max frequency for clock                 '$glbnet$clk_dsp': 82.64 MHz (FAIL at 92.17 MHz)
ERROR: Max frequency for clock                '$glbnet$clk_host': 115.47 MHz (FAIL at 125.00 MHz)
```

The three routed seeds meet hold: the routing completed and the final analysis names no hold
violation, which `runs/hold-01-probe` shows nextpnr would print. `placement_seed2.png` is the
density map of the placement of seed 2.

Seed 1 meets both links, the RGMII receive and the HyperRAM clocks (128.32, 126.86, 143.33 and
119.05 MHz) and misses the DSP (86.08 MHz) and host (117.59 MHz) clocks. Seed 3 did not finish:
router1 still had 104,884 arcs open after 14,623 s, and it was stopped so that this record could
be written. Its clocks, hold and crossings are not known, and it counts as a failed seed.

The margins of seed 2 are thin: 0.25% on the DSP clock, 0.4% on the host clock and 0.07% on the
RGMII receive clock. The requirement that the committed seed and one other meet every clock is
not met, because seed 1 misses two clocks, seed 4 three, and seed 3 did not finish.

An earlier netlist of commit e1783bd was routed on seeds 2 and 4 in a session whose machine was
then shut down. Its logs were lost before they were read, so it has no figures here.

## Before and after

Routed figures in MHz. The first blocks are the images of `runs/pnr-05-full-image` and
`runs/pnr-06-third-image`.

| Netlist | Seed | `clk_dsp` 92.16 | `clk_host` 125 | `clk_left` 120 | `clk_right` 120 | `rgmii_rxc` 125 | `clk_hram` 100 |
|---|---|---|---|---|---|---|---|
| 3265a3e | 1 | 101.62 | 116.63 | 113.80 | 117.86 | 149.23 | 109.08 |
| 3265a3e | 2 | 82.49 | 118.55 | 119.83 | 112.44 | 134.48 | 109.65 |
| 3265a3e | 3 | 89.06 | 106.28 | 115.55 | 114.44 | 146.41 | 103.92 |
| 26356f0 | 1 | 81.18 | 103.19 | 123.38 | 127.83 | 124.64 | 112.51 |
| 26356f0 | 2 | 92.78 | 123.20 | 116.97 | 120.57 | 140.04 | 108.66 |
| 26356f0 | 3 | 83.17 | 105.22 | 128.22 | 122.77 | 136.07 | 113.17 |
| 3f0b4cf | 2 | 82.48 | 117.01 | 122.71 | 129.55 | 135.01 | 109.13 |
| b0c370b | 1 | 86.08 | 117.59 | 126.86 | 128.32 | 143.33 | 119.05 |
| b0c370b | 2 | 92.40 | 125.45 | 125.83 | 130.43 | 125.09 | 114.01 |
| b0c370b | 4 | 82.64 | 115.47 | 120.85 | 126.12 | 139.90 | 96.68 |

## Causes

The paths of `runs/pnr-06-third-image` into the DSP reset request, the report store's slice,
the training sequencer and the store's read frame into the transmitter no longer limit any
routed seed. Three of the new limiting paths end in the increment and Gray code of an
asynchronous FIFO pointer, after the decision to write or fetch.

| Clock | Seed | Path | Logic, routing (ns) |
|---|---|---|---|
| `clk_dsp` | 4 | the DSP register bridge's address at (85,5), through the DSP core's write decode, into the reset input of the profile injection register at (116,45), 7 levels, 10.34 ns of routing across the die | 1.76, 10.34 |
| `clk_dsp` | 2 | the right side's copy of `smp_n` through the marker window compare and the fetch of the elastic FIFO of antenna 2 into its read pointer's Gray code (met) | 2.89, 7.93 |
| `clk_host` | 4 | the receive frame FIFO's output state through its fetch, the read pointer's increment and its Gray code | 2.35, 6.31 |
| `clk_dsp` | 1 | the second butterfly stage's output of FFT lane 2 into the first twiddle multiplier's product register, 8.16 ns of routing: the lane's logic is spread by the crowded die | 3.46, 8.16 |
| `clk_host` | 2 | the request engine's command address into the flash controller's read word (met) | 2.19, 5.78 |
| `clk_host` | 1 | the request engine's command address into the flash controller's command write | 2.19, 6.31 |
| `clk_hram` | 4 | the HyperRAM controller's first-data count through its window and chip-select logic into the capture FIFO's fetch, read pointer increment and Gray code | 3.11, 7.24 |
| `clk_hram` | 2 | the same path (met) | 2.53, 6.24 |
| `rgmii_rxc` | 2 | the receive frame FIFO's write pointer through its full compare, write, increment and Gray code (met) | 2.29, 5.70 |
| `clk_left` | 4 | the deskew front of antenna 0 into the enable of its pop (met) | 2.02, 6.26 |
| `clk_right` | 4 | the aligner window of lane 6 into the decoder fields of antenna 3 (met) | 2.19, 5.73 |

Commit 8ffa909 changes both causes. `async_fifo` holds each pointer plus one and its Gray
code in registers, so that the write or fetch decision only selects between registered values,
and the DSP core registers its injection write decode, so that the bridge's address reaches
the injection registers from flip-flops. `host_bus` alone then reaches 170.2 and 169.3 MHz on
the host clock and 198.3 and 180.2 MHz on the receive clock (seeds 1 and 2), `host_port` 187.6
MHz and `hram_capture` 173.8 MHz on the HyperRAM clock (seed 1). The HyperRAM path of seed 4
starts in the controller, outside `hram_capture`, so the unit figure does not contain it. The
netlist of 8ffa909 has not been placed and routed.

## Clock crossings

Every crossing of the three routed seeds is inside its bound. The worst against its bound is left
link to host, 7.01 ns against 8.00 ns on seed 1.

| From | To | Seed 1 (ns) | Seed 2 (ns) | Seed 4 (ns) | Bound (ns) |
|---|---|---|---|---|---|
| `clk_dsp` | `clk_host` | 3.18 | 3.73 | 3.61 | 8.00 |
| `clk_dsp` | `clk_hram` | 2.91 | 3.08 | 2.61 | 10.00 |
| `clk_dsp` | `clk_left` | 2.25 | 2.33 | 2.84 | 8.33 |
| `clk_dsp` | `clk_right` | 2.02 | 2.33 | 2.80 | 8.33 |
| `clk_host` | `clk_dsp` | 3.58 | 2.81 | 3.46 | 8.00 |
| `clk_host` | `clk_host_shifted` | 1.57 | 2.39 | 1.75 | 8.00 |
| `clk_host` | `clk_hram` | 2.04 | 4.74 | 3.96 | 8.00 |
| `clk_host` | `clk_left` | 6.19 | 5.11 | 4.74 | 8.00 |
| `clk_host` | `clk_right` | 4.40 | 4.87 | 4.36 | 8.00 |
| `clk_host` | `rgmii_rxc` | 5.49 | 4.57 | 6.10 | 8.00 |
| `clk_hram` | `clk_dsp` | 7.58 | 3.90 | 4.17 | 10.00 |
| `clk_hram` | `clk_host` | 4.51 | 3.34 | 3.50 | 8.00 |
| `clk_hram` | `clk_hram_shifted` | 2.58 | 2.58 | 4.08 | 7.50 |
| `clk_left` | `clk_dsp` | 4.05 | 4.11 | 6.75 | 8.33 |
| `clk_left` | `clk_host` | 7.01 | 3.74 | 4.80 | 8.00 |
| `clk_right` | `clk_dsp` | 4.38 | 4.88 | 6.78 | 8.33 |
| `clk_right` | `clk_host` | 3.45 | 2.69 | 3.82 | 8.00 |
| `rgmii_rxc` | `clk_host` | 3.65 | 3.65 | 3.96 | 8.00 |

## Routing time

Router1 needed 136 to 244 minutes on the routed seeds. Two CI runs, the top-level short set
twice, the unit benches and four out-of-context runs shared the machine's cores during the
routing.
