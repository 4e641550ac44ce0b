# Whole image after the path fixes, grade 8

The whole image was synthesized from the RTL of commit 26356f0, which holds the fixes of the
routed critical paths of `runs/pnr-05-full-image` (link writer pops, link status select, report
store slice, reset requests, transmitter lengths, comb feed, scheduler flags and multiplier
operand copies). It was placed and routed on seeds 1 to 4 side by side with nextpnr-ecp5
0.11.1 for the LFE5U-85F in CABGA381, speed grade 8, static placer and router1, no allow-fail
option (`make pnr-seeds`, netlist hash 04e1febb79b57413). A second netlist from commit 3f0b4cf,
which adds the correlation scheduler's registered head and the lost-slot reports' registered
table entry, was started 25 minutes later on seeds 1 to 4 beside it (hash b2357d2a950184be).

Packed, the image of 26356f0 uses 69,229 logic cells (82%), 56,003 flip-flops (66%), 200 DP16KD
(96%) and 134 MULT18X18D (85%). Router1 took 11,304 s for seed 1, 4,562 s for seed 2 and 8,185 s
for seed 3, and 8,747 s for seed 2 of 3f0b4cf.

Seed 2:

```
Info: Max frequency for clock               '$glbnet$clk_right': 120.57 MHz (PASS at 120.00 MHz)
ERROR: Max frequency for clock                '$glbnet$clk_left': 116.97 MHz (FAIL at 120.00 MHz)
Info: Max frequency for clock                '$glbnet$clk_hram': 108.66 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock '$glbnet$rgmii_rxc$TRELLIS_IO_IN': 140.04 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock                 '$glbnet$clk_dsp': 92.78 MHz (PASS at 92.17 MHz)
ERROR: Max frequency for clock                '$glbnet$clk_host': 123.20 MHz (FAIL at 125.00 MHz)
```

Seed 3:

```
Info: Max frequency for clock               '$glbnet$clk_right': 122.77 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock                '$glbnet$clk_left': 128.22 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock                '$glbnet$clk_hram': 113.17 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock '$glbnet$rgmii_rxc$TRELLIS_IO_IN': 136.07 MHz (PASS at 125.00 MHz)
ERROR: Max frequency for clock                 '$glbnet$clk_dsp': 83.17 MHz (FAIL at 92.17 MHz)
ERROR: Max frequency for clock                '$glbnet$clk_host': 105.22 MHz (FAIL at 125.00 MHz)
```

Seed 1 meets both links and the HyperRAM clock and misses the DSP (81.18 MHz), host (103.19)
and RGMII receive (124.64) clocks. Seed 2 of 3f0b4cf meets both links (122.71, 129.55), the RGMII
receive and the HyperRAM clocks and misses the DSP (82.48) and host (117.01) clocks.

Every routed seed meets hold: the routing completed and the final analysis names no hold
violation, which `runs/hold-01-probe` shows nextpnr would print. `placement_seed2.png` is the density map
of the placement of seed 2.

Seed 4 of 26356f0 had not finished routing when this record was written: router1 still had
14,559 arcs open after 13,775 s. Its clocks, hold and crossings are not known. Of the netlist of
3f0b4cf, seed 3 still had 2,608 arcs open after 12,395 s, and seeds 1 and 4 were stopped after
about 7,650 s with more than 80,000 arcs open, to leave the machine to the others. No routed seed meets
every clock, so the requirement that the committed seed and one other meet every clock is not
met.

## Before and after

Routed figures in MHz. The first block is the image of `runs/pnr-05-full-image`.

| Netlist | Seed | `clk_dsp` 92.16 | `clk_host` 125 | `clk_left` 120 | `clk_right` 120 | `rgmii_rxc` 125 | `clk_hram` 100 |
|---|---|---|---|---|---|---|---|
| 3265a3e | 1 | 101.62 | 116.63 | 113.80 | 117.86 | 149.23 | 109.08 |
| 3265a3e | 2 | 82.49 | 118.55 | 119.83 | 112.44 | 134.48 | 109.65 |
| 3265a3e | 3 | 89.06 | 106.28 | 115.55 | 114.44 | 146.41 | 103.92 |
| 26356f0 | 1 | 81.18 | 103.19 | 123.38 | 127.83 | 124.64 | 112.51 |
| 26356f0 | 2 | 92.78 | 123.20 | 116.97 | 120.57 | 140.04 | 108.66 |
| 26356f0 | 3 | 83.17 | 105.22 | 128.22 | 122.77 | 136.07 | 113.17 |
| 3f0b4cf | 2 | 82.48 | 117.01 | 122.71 | 129.55 | 135.01 | 109.13 |

## Causes

The fixed paths are gone from every routed seed: no clock ends in the deskew, the elastic FIFO's
write level, the crossing's read into the store's accept or the comb feed any more. Both links
meet 120 MHz on three of the four routed seeds, and the right link on all four. Three new paths
limit the image, and the DSP clock ends in the same one on every seed.

| Clock | Seed | Path | Logic, routing (ns) |
|---|---|---|---|
| `clk_dsp` | 3 | the side's copy of `smp_n` through the readers' marker window compare and the elastic FIFO read of antenna 2 of the right side (25 levels, most in carry chains) | 2.89, 9.13 |
| `clk_dsp` | 1 | the same path into antenna 1 of the right side, with a 5.19 ns hop from (44,13) to (84,83) | 2.95, 9.37 |
| `clk_dsp` | 2 | the same path into antenna 2 of the left side (met) | 2.78, 8.00 |
| `clk_dsp` | 2 of 3f0b4cf | the same path into antenna 3 of the right side | 2.89, 9.23 |
| `clk_host` | 3 | the report idle level, which still holds the lost-slot reports' same-cycle output valid, through the DSP reset request's next state into its register, placed beside the DSP reset synchronizer at the die's west edge (10 levels) | 2.19, 7.31 |
| `clk_host` | 1 | the same path as on seed 3 | 2.19, 7.50 |
| `clk_host` | 2 of 3f0b4cf | the store's read frame through the transmitter's start into its word address, placed 75 columns away (6 levels) | 1.48, 7.07 |
| `rgmii_rxc` | 1 | the receiver's control state into the receive frame FIFO's write (9 levels) | 2.02, 6.01 |
| `clk_host` | 2 | a path into the data input of the register slice in front of the frame store (10 levels), whose LUTs carry only names derived from a neighbouring net; the slice's data comes from the crossing and from the lost-slot words | 2.19, 5.92 |
| `clk_left` | 2 | the lock state of aligner 4 into the training sequencer's state, 23 rows away (9 levels) | 2.02, 6.53 |

The DSP path has a cause in synthesis. Yosys merged the two link sides' copies of the
scheduler timing with each other: in the netlist `left.smp_n` and `right.smp_n` are the same
bits. One set of flip-flops at (44,26) therefore drives the marker window compares and FIFO reads
of all eight readers, and the register stage at each side does not exist in the image. The
DSP core's multiplier operand copies show the same behaviour, which `keep` on the process
prevents.

## Clock crossings

Every crossing of the four routed seeds is inside its bound. The worst against their bounds are
the host reset into the read-out FIFO's write-side reset synchronizer in the HyperRAM domain,
7.72 ns against 8.00 ns on seed 3, an asynchronous assertion whose release is synchronized, and
host to left link, 7.20 ns against 8.00 ns on seed 1.

| From | To | Seed 1 (ns) | Seed 2 (ns) | Seed 3 (ns) | Seed 2 of 3f0b4cf (ns) | Bound (ns) |
|---|---|---|---|---|---|---|
| `clk_dsp` | `clk_host` | 2.92 | 3.23 | 2.82 | 3.99 | 8.00 |
| `clk_dsp` | `clk_hram` | 2.85 | 2.82 | 2.85 | 3.50 | 10.00 |
| `clk_dsp` | `clk_left` | 2.58 | 2.29 | 2.37 | 2.40 | 8.33 |
| `clk_dsp` | `clk_right` | 2.57 | 1.62 | 2.38 | 2.17 | 8.33 |
| `clk_host` | `clk_dsp` | 4.15 | 4.85 | 3.87 | 3.82 | 8.00 |
| `clk_host` | `clk_host_shifted` | 2.78 | 1.99 | 2.54 | 1.97 | 8.00 |
| `clk_host` | `clk_hram` | 4.64 | 4.57 | 7.72 | 5.58 | 8.00 |
| `clk_host` | `clk_left` | 7.20 | 5.84 | 5.96 | 5.02 | 8.00 |
| `clk_host` | `clk_right` | 5.41 | 4.40 | 4.95 | 4.10 | 8.00 |
| `clk_host` | `rgmii_rxc` | 3.04 | 2.80 | 3.60 | 3.32 | 8.00 |
| `clk_hram` | `clk_dsp` | 4.33 | 2.99 | 4.86 | 3.00 | 10.00 |
| `clk_hram` | `clk_host` | 3.26 | 3.04 | 3.51 | 3.55 | 8.00 |
| `clk_hram` | `clk_hram_shifted` | 2.34 | 2.58 | 2.80 | 3.55 | 7.50 |
| `clk_left` | `clk_dsp` | 5.36 | 5.62 | 4.07 | 6.26 | 8.33 |
| `clk_left` | `clk_host` | 6.06 | 3.23 | 3.24 | 2.37 | 8.00 |
| `clk_right` | `clk_dsp` | 5.53 | 4.20 | 5.65 | 6.16 | 8.33 |
| `clk_right` | `clk_host` | 3.62 | 4.06 | 4.09 | 2.74 | 8.00 |
| `rgmii_rxc` | `clk_host` | 2.83 | 2.13 | 2.66 | 2.47 | 8.00 |

## Routing time

Router1 slows sharply over its last arcs in this image. Seed 2 finished in 76 minutes, seed 3
in 136 and seed 1 in 188, while seed 4 still had 14,559 arcs open after 230 minutes. Eight
router runs and a CI run shared the machine's cores for most of that time. router2
was tried once on the netlist of `runs/pnr-05-full-image`, seed 1: its overuse fell from 128,924
to 20,256 wires in ten iterations and then stayed near 20,000, so it was stopped.
