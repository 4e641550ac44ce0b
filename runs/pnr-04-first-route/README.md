# Whole image placed and routed, grade 8

The whole image was placed and routed for the first time after its DSP reset was moved onto a
global line. The RTL is that of commit c25874b (the same in e4c7911), synthesized with
`flow/synth.ys` (`synth_ecp5 -nowidelut`) and placed and routed with nextpnr-ecp5 0.11.1 for the
LFE5U-85F in CABGA381, speed grade 8, with `constraints/prach.lpf`, by `flow/pnr.sh` with the
static placer and router1:

```
ROUTER=router1 bash flow/pnr.sh <netlist> constraints/prach.lpf <folder> 2
```

All four seeds routed completely. On seed 2 three of the six clocks meet their targets and three
miss them, the DSP clock by 0.2 ns. Seeds 1, 3 and 4 miss four clocks. Every clock crossing stays inside its bound. The bitstream packs with
`ecppack --compress` (1.84 MB); `flow/pnr.sh` does not pack it itself, because it stops at the
missed clocks.

```
Info:     DP16KD:     196/    208    94%
Info: MULT18X18D:     134/    156    85%
Info: TRELLIS_FF:   52092/  83640    62%
Info: TRELLIS_COMB:   65190/  83640    77%
Info: SA placement time 860.04s
Info: Routing 289636 arcs.
Info: Router1 time 2260.74s
```

## Use by unit

From `make synth` on the same RTL, with every instance kept as its own module (upper bounds, so
the sum exceeds the flat netlist's 61,221). LUTs count a LUT4 once, a carry cell twice and a LUT
RAM cell six times, the logic cells each takes once packed. The estimates are the requirements'.

| Unit | Count | LUTs estimated | LUTs | RAMs estimated | DP16KD | Multipliers estimated | MULT18X18D | TRELLIS_FF |
|---|---|---|---|---|---|---|---|---|
| Link receivers: align, decode, CRC, elastic FIFO | 8 | 5,600 | 9,812 | 8 | 12 | 0 | 0 | 5,732 |
| Occasion extractors: mix, decimate by 8 | 8 | 14,400 | 13,264 | 8 | 56 | 48 | 64 | 17,936 |
| Window buffers and 128-point FFT lanes | 3 | 8,400 | 7,568 | 28 | 25 | 24 | 24 | 5,393 |
| Spectrum accumulators, ECC, double-buffered | 4 | 3,600 | 6,859 | 64 | 64 | 0 | 0 | 5,251 |
| Correlation lanes: root generator, multiply, IFFT | 3 | 10,200 | 8,707 | 12 | 15 | 36 | 42 | 6,459 |
| Window-selection and combining engines | 2 | 5,200 | 11,418 | 16 | 20 | 4 | 4 | 8,479 |
| RGMII host port, reports, register bus | 1 | 2,600 | 3,915 | 6 | 4 | 0 | 0 | 2,272 |
| HyperRAM capture | 1 | 2,200 | not built | 4 | - | 0 | - | - |
| Occasion scheduler and tables | 1 | 1,200 | 1,083 | 2 | 0 | 0 | 0 | 1,326 |
| Top level, clocks and resets |  |  | 268 |  | 0 |  | 0 | 136 |
| Total |  | 53,400 | 62,894 | 148 | 196 | 112 | 134 | 52,984 |

## Cause and fix of the routing

In runs/pnr-03-first-placement no routing converged. The DSP domain's reset then reached 12,239
sinks on general routing, 11,158 of them flip-flop LSR inputs, and router1 stalled with about
145,000 arcs open. A DCCA now drives that reset onto global 7. With the same placer and seed
numbers, 289,636 arcs were left to route instead of 296,953, and router1 finished seed 2 in
2,261 s.

| Netlist | Seed | Open arcs part way | Outcome |
|---|---|---|---|
| 468b679, reset on general routing | 2 | 234,750 after 1,353 s | stalled at 150,120 after 4,620 s |
| 468b679, reset on general routing | 4 | 203,108 after 1,397 s | stalled at 144,651 after 4,713 s |
| c25874b, reset on a global line | 2 | 111,975 after 991 s | routed in 2,261 s |
| c25874b, reset on a global line | 4 | 76,697 after 1,061 s | routed in 3,065 s |
| c25874b, reset on a global line | 1 | 101,335 after 1,307 s | routed in 3,862 s |
| c25874b, reset on a global line | 3 | 154,542 after 1,402 s | routed in 5,044 s |

## Clocks

| Clock | Target (MHz) | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `clk_dsp` | 92.16 | 81.55 | 90.48 | 87.63 | 73.18 |
| `clk_host` | 125 | 104.30 | 104.83 | 111.06 | 99.60 |
| `clk_left` | 120 | 114.40 | 109.64 | 107.55 | 102.42 |
| `clk_right` | 120 | 116.36 | 123.73 | 111.56 | 117.99 |
| `rgmii_rxc` | 125 | 150.49 | 167.31 | 165.51 | 146.97 |
| `clk_hram` | 100 | 493.10 | 424.09 | 484.73 | 562.11 |

Figures are in MHz after routing.

The three critical paths of seed 2 are:

| Clock | Path | Delay |
|---|---|---|
| `clk_dsp` | the scheduler's frame-sync counter, decoded into `smp_stb` and `slot_start`, through the ready flag of right antenna 3 into its elastic FIFO's read pointer | 11.05 ns, 8.58 ns of it routing |
| `clk_host` | `access_done` of the left register bridge to the synchronous clear of its held read data, across the die twice | 9.54 ns, 8.32 ns routing |
| `clk_left` | the left bridge's target side, from `reg_rdata` through the unregistered status select of the link block into `answer_data` | 9.12 ns, 6.47 ns routing |

```
Info: Source scheduler.frame_sync_in.q_LUT4_B_2_Z_LUT4_Z_1_C_TRELLIS_FF_Q_2.Q
Info:   Sink right.g_antenna[3].elastic.rd_gray_TRELLIS_FF_Q_7.DI
Info: 2.47 ns logic, 8.58 ns routing
Info:    routing  4.14  6.11 Net bus.left_bridge.access_done_LUT4_C_D[1] (124,41) -> (47,55)
Info:    routing  2.97  9.25 Net bus.left_bridge.access_done_LUT4_C_D_LUT4_D_Z (47,55) -> (97,75)
```

Each is a decode or select that fans out across the die in the same cycle. Seed 4 shows the
same kinds: the DSP path ends in the elastic FIFO of left antenna 0 (13.66 ns, 11.19 ns routing),
the host path runs from the host reset into the same clear of the bridge's read data (10.04 ns),
and the left link path from the bridge's address register to `answer_data` (9.77 ns). On seed 1
the DSP path runs from the marker synchronizer of right antenna 1 into the elastic FIFO of right
antenna 2 (12.26 ns), and the right link path through the deskew pairing of right antenna 3
(8.60 ns). On seed 3 the DSP path lies in correlation lane 2, from the root generator into the
product register (11.41 ns). Registering
`smp_stb` and `slot_start` at each side, registering the clear of the bridge's read data, and
putting back the output register of the link block's status select would remove them. None of
these was tried in this run.

## After two of the path fixes

Commit e1e5c47 takes `slot_start` from a zero flag kept beside the sample count and clears the
register bridge's read data a cycle after the hand-off. Its netlist was placed and routed the
same way on seeds 2 and 4. Seed 2 routed in 4,359 s (SA refinement 504 s); seed 4 still had
55,818 arcs open after 4,262 s and was stopped.

| Clock | Target (MHz) | Seed 2, c25874b | Seed 2, e1e5c47 |
|---|---|---|---|
| `clk_dsp` | 92.16 | 90.48 | 85.18 |
| `clk_host` | 125 | 104.83 | 118.25 |
| `clk_left` | 120 | 109.64 | 115.27 |
| `clk_right` | 120 | 123.73 | 113.53 |
| `rgmii_rxc` | 125 | 167.31 | 158.00 |
| `clk_hram` | 100 | 424.09 | 466.64 |

The bridge's clear is gone from the critical paths, and the host clock gained 13 MHz. The DSP
path still runs from the scheduler across the die into an elastic FIFO, now that of left
antenna 3 (11.74 ns, 9.35 ns of it routing), so the shorter decode did not help once the
placement changed. The slowest host path now runs from the right side's clock watch into the
clock enable of a flip-flop in the logic of the DSP PLL's lock (8.46 ns), and both link clocks are limited by
the bridges' unregistered status selects (8.68 and 8.81 ns). Every crossing stays inside its
bound, the slowest being host to right link at 6.35 ns against 8.00 ns. The fix that the DSP
path needs is a register stage for `smp_stb` and `slot_start` at each link side, with the
readers' timing moved by the same cycle.

## Clock crossings

The slowest routed path of every crossing, against the shorter of the two clock periods:

| From | To | Seed 1 (ns) | Seed 2 (ns) | Seed 3 (ns) | Seed 4 (ns) | Bound (ns) |
|---|---|---|---|---|---|---|
| `clk_dsp` | `clk_host` | 3.84 | 3.55 | 3.58 | 3.37 | 8.00 |
| `clk_dsp` | `clk_left` | 2.53 | 1.98 | 2.22 | 2.60 | 8.33 |
| `clk_dsp` | `clk_right` | 2.68 | 2.32 | 2.22 | 2.73 | 8.33 |
| `clk_host` | `clk_dsp` | 4.12 | 4.07 | 3.52 | 5.74 | 8.00 |
| `clk_host` | `clk_host_shifted` | 2.58 | 3.52 | 1.12 | 2.95 | 8.00 |
| `clk_host` | `clk_hram` | 3.70 | 3.70 | 3.62 | 3.81 | 8.00 |
| `clk_host` | `clk_left` | 5.32 | 7.12 | 6.14 | 7.83 | 8.00 |
| `clk_host` | `clk_right` | 4.66 | 3.53 | 4.55 | 3.98 | 8.00 |
| `clk_host` | `rgmii_rxc` | 2.92 | 2.91 | 3.68 | 3.27 | 8.00 |
| `clk_hram` | `clk_host` | 2.03 | 1.63 | 2.05 | 1.70 | 8.00 |
| `clk_left` | `clk_dsp` | 5.75 | 2.98 | 6.12 | 5.10 | 8.33 |
| `clk_left` | `clk_host` | 5.18 | 4.96 | 3.19 | 4.74 | 8.00 |
| `clk_right` | `clk_dsp` | 6.35 | 2.40 | 5.15 | 2.72 | 8.33 |
| `clk_right` | `clk_host` | 3.00 | 3.21 | 3.08 | 4.38 | 8.00 |
| `rgmii_rxc` | `clk_host` | 2.08 | 1.85 | 2.80 | 2.53 | 8.00 |

## Placement

One block per tile, from white (empty) to red (full), drawn by `flow/placement_map.py` from the
placed SVG of seed 2. The white rows are the block RAM and multiplier rows.

![placement of seed 2](placement_seed2.png)

## Not checked

nextpnr 0.11.1 reports no hold analysis for the ECP5, so hold is not checked. The bitstream was
packed from seed 2 only. The routed
netlist was not simulated, and the bitstream was not loaded into a device. Grade 7 was not run.
