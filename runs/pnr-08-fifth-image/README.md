# Whole image after the fixes of the routed paths, grade 8

Six netlists were synthesized and placed and routed in this record, each from the RTL of the
commit named, with nextpnr-ecp5 0.11.1 for the LFE5U-85F in CABGA381, speed grade 8, static
placer and router1, no allow-fail option (`flow/pnr.sh`, as `make pnr-seeds` runs it). The
seeds of different netlists ran side by side on one machine, six to fourteen at a time, so the
router times below are those of a loaded machine.

| Commit | Netlist | Change against the netlist before |
|---|---|---|
| 8ffa909 | 145c6a61a29e1481 | FIFO pointers plus one and their Gray codes in registers, registered injection write decode in the DSP core |
| 9931cc2 | 1115a7af42f5bc53 | registered flash port, HyperRAM write window a phase ahead, marker window flags from the scheduler, input register of the first FFT twiddle stage (latency 152 cycles) |
| 1d7e212 | a092d57aa822ce8c | registered read select of the DSP register block, flash read data through one more register, registered window-end decode of the accumulator bank (one cycle, counted in the latency derivation) |
| ada847b | b98b8373cad3681d | registered full and empty flags in every asynchronous FIFO, equal to the compares that they replace |
| 6bf6280 | ed9f134854623b41 | the twelve correlation products formed in DSP blocks with their operand and product registers inside (`corr_mult`) |
| fc5ccd4 | d5376e7e455579f7 | the same blocks with SOURCEB_MODE at its default |

`runs/ooc-07-routed-path-fixes` gives the cause of each change and the units timed alone.

## Result

Seeds 1 and 2 of commit fc5ccd4 meet all six clocks, hold and every crossing bound, and seed 2
is the committed seed (`SEED` in the Makefile). Seed 2:

```
Info: Max frequency for clock               '$glbnet$clk_right': 131.68 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock                '$glbnet$clk_left': 133.51 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock                '$glbnet$clk_hram': 140.79 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock '$glbnet$rgmii_rxc$TRELLIS_IO_IN': 196.77 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock                 '$glbnet$clk_dsp': 94.46 MHz (PASS at 92.17 MHz)
Info: Max frequency for clock                '$glbnet$clk_host': 146.03 MHz (PASS at 125.00 MHz)
```

Seed 1:

```
Info: Max frequency for clock               '$glbnet$clk_right': 126.97 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock                '$glbnet$clk_left': 125.75 MHz (PASS at 120.00 MHz)
Info: Max frequency for clock                '$glbnet$clk_hram': 137.01 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock '$glbnet$rgmii_rxc$TRELLIS_IO_IN': 157.95 MHz (PASS at 125.00 MHz)
Info: Max frequency for clock                 '$glbnet$clk_dsp': 92.64 MHz (PASS at 92.17 MHz)
Info: Max frequency for clock                '$glbnet$clk_host': 125.19 MHz (PASS at 125.00 MHz)
```

Seed 4 meets five clocks and misses the left link clock (116.55 MHz against 120). Seed 3 did
not finish: on the netlist of 6bf6280 its router1 still had 53,885 arcs open after 6,404 s,
and on fc5ccd4 it was stopped with 75,794 arcs open after 4,293 s, so that this record could be written. Its clocks, hold and crossings are not known, and it counts as failed.

Both routed seeds of fc5ccd4 that meet every clock also produced a bitstream (`ecppack`, in
`flow/pnr.sh`). The netlist of 6bf6280 reached the same timing on the same seeds (seeds 1 and 2
met, seed 4 missed the left link), but `ecppack` refused its configuration: SOURCEB_MODE
B_INPUT, which `corr_mult` set, is no setting that the bitstream database knows for the block.
Commit fc5ccd4 leaves the parameter at its default (B_SHIFT, with SOURCEB low selecting the B
input, as in every block that Yosys maps), and the block's simulation model now stops on any
other value, which was seen once on the correlation bench. The parameter plays no part in
placement: seeds 1 and 2 of both netlists end placement with the same timing cost and wire
length (5,554 and 786,961 on seed 1, 7,753 and 786,154 on seed 2), and routed to the same
figures.

Packed, the image of fc5ccd4 uses 69,501 logic cells (83% of 83,640), 55,940 flip-flops (66%),
854 RAM-write cells, 200 DP16KD (96%) and 134 MULT18X18D (85%), 12 of them with their input
and output registers in use. Synthesis gives 65,214 LUT4 in the flat netlist.

`placement_seed2.png` is the density map of the placement of seed 2.

## Every routed seed

Routed figures in MHz. "miss" marks a clock below its target. The last column is router1's
time; a seed that did not finish shows the arcs still open when it was stopped.

| Commit | Seed | `clk_dsp` 92.17 | `clk_host` 125 | `clk_left` 120 | `clk_right` 120 | `rgmii_rxc` 125 | `clk_hram` 100 | Router1 (s) |
|---|---|---|---|---|---|---|---|---|
| b0c370b | 1 | 86.08 miss | 117.59 miss | 126.86 | 128.32 | 143.33 | 119.05 | 14,652 |
| b0c370b | 2 | 92.40 | 125.45 | 125.83 | 130.43 | 125.09 | 114.01 | 12,802 |
| b0c370b | 4 | 82.64 miss | 115.47 miss | 120.85 | 126.12 | 139.90 | 96.68 miss | 8,137 |
| 8ffa909 | 1 | 96.44 | 134.70 | 131.03 | 134.95 | 154.01 | 121.39 | 3,582 |
| 8ffa909 | 4 | 91.89 miss | 113.29 miss | 139.74 | 142.96 | 129.75 | 127.84 | 3,637 |
| 9931cc2 | 1 | 88.63 miss | 112.75 miss | 124.46 | 149.77 | 108.33 miss | 122.38 | 4,711 |
| 9931cc2 | 2 | 93.60 | 129.30 | 136.11 | 145.22 | 146.03 | 137.40 | 3,151 |
| 9931cc2 | 3 | 80.82 miss | 119.39 miss | 138.58 | 147.62 | 149.77 | 131.13 | 2,246 |
| 1d7e212 | 4 | 84.79 miss | 130.67 | 145.39 | 131.42 | 157.53 | 88.38 miss | 2,653 |
| 1d7e212 | 5 | 83.67 miss | 127.89 | 145.82 | 136.59 | 185.49 | 106.43 | 6,342 |
| 1d7e212 | 6 | 92.22 | 126.02 | 134.93 | 132.03 | 136.97 | 131.10 | 7,638 |
| ada847b | 1 | 85.03 miss | 120.50 miss | 130.43 | 132.86 | 180.38 | 141.16 | 6,251 |
| ada847b | 2 | 91.84 miss | 134.88 | 134.43 | 130.98 | 162.92 | 140.90 | 6,170 |
| ada847b | 3 | 84.52 miss | 131.46 | 129.20 | 137.48 | 149.72 | 104.58 | 5,015 |
| ada847b | 4 | 85.55 miss | 131.54 | 128.02 | 137.29 | 173.64 | 100.14 | 5,319 |
| 6bf6280 | 1 | 92.64 | 125.19 | 125.75 | 126.97 | 157.95 | 137.01 | 4,301 |
| 6bf6280 | 2 | 94.46 | 146.03 | 133.51 | 131.68 | 196.77 | 140.79 | 3,593 |
| 6bf6280 | 4 | 103.30 | 133.48 | 116.55 miss | 124.60 | 167.34 | 120.63 | 2,759 |
| fc5ccd4 | 1 | 92.64 | 125.19 | 125.75 | 126.97 | 157.95 | 137.01 | 3,913 |
| fc5ccd4 | 2 | 94.46 | 146.03 | 133.51 | 131.68 | 196.77 | 140.79 | 3,541 |
| fc5ccd4 | 4 | 103.30 | 133.48 | 116.55 miss | 124.60 | 167.34 | 120.63 | 2,619 |

The first three rows are the record `runs/pnr-07-fourth-image`. Seeds that did not finish:
8ffa909 seeds 2 and 3 (about 56,000 to 66,000 and 16,900 arcs open after 8,617 and 8,532 s),
9931cc2 seed 4 (48,000 arcs after 6,872 s), 1d7e212 seeds 1, 2 and 3 (139,446 arcs after
4,461 s, 31,738 after 7,745 s and 89,378 after 4,524 s, stopped to free cores for later
netlists), 6bf6280 seed 3 (53,885 arcs after 6,404 s) and fc5ccd4 seed 3 (75,794 arcs after 4,293 s). Each counts as
failed. The routed seeds of 8ffa909 and 9931cc2 ran on a machine that was then replaced; their
figures were read from the logs at the time, and the logs, reports and placement pictures were
lost with the machine. Every other figure here comes from a log of this machine.

Every routed seed of every netlist meets hold: routing completed and the final analysis names
no hold violation, which `runs/hold-01-probe` shows nextpnr would print.

## Causes

The DSP clock limited most seeds, and on most of them through a product: a flip-flop that
feeds a multiplier, or a multiplier that feeds its product register, across a long stretch of
routing. The report lines at the end show the met limit of the committed seed: the mixer
operand of extractor 4 at (108,59), its multiplier at (27,58) and the product register at
(95,57). The 134 multipliers take 85% of the sites, so many land far from their registers, and
the placer puts an operand copy beside its source rather than beside the block.

| Commit, seed | Clock | Path | Logic, routing (ns) |
|---|---|---|---|
| 1d7e212, 4 | `clk_dsp` | correlation lane 1's operand copy at (105,80) into its multiplier at (105,10) and back into the product register | 3.46, 8.33 |
| 1d7e212, 4 | `clk_hram` | the capture FIFO's read pointer into its own enable, through the empty compare and the fetch | 1.12, 10.20 |
| 1d7e212, 5 | `clk_dsp` | extractor 2's mixer operand into its multiplier and product register | 3.46, 8.49 |
| 1d7e212, 6 | `clk_dsp` | the DSP register bridge's address into the DSP register block's read data (met) | 1.48, 9.37 |
| ada847b, 1 | `clk_dsp` | window selection lane 0's operand into its squaring multiplier | 3.46, 8.30 |
| ada847b, 1 | `clk_host` | the flash address register of the host registers into the flash controller's read word | 1.84, 6.46 |
| ada847b, 2 | `clk_dsp` | extractor 5's mixer coefficient into its multiplier | 3.46, 7.43 |
| ada847b, 3 | `clk_dsp` | extractor 2's mixer coefficient into its multiplier | 3.46, 8.37 |
| ada847b, 4 | `clk_dsp` | extractor 2's sine table block RAM through the c - s subtraction into the mixer coefficient | 5.32, 6.37 |
| 6bf6280, 1 | `clk_dsp` | extractor 7's half-band block RAM through the pair sum (met) | 5.48, 5.31 |
| 6bf6280, 1 | `clk_host` | the read-out FIFO's block RAM output into the transmitter's frame word count (met) | 4.26, 3.72 |
| 6bf6280, 2 | `clk_dsp` | extractor 4's mixer operand into its multiplier (met) | 3.46, 7.12 |
| 6bf6280, 4 | `clk_left` | the deskew front of antenna 2 into the enables of its elastic FIFO's write side | 2.02, 6.57 |

Commit ada847b removed the FIFO flag paths of 9931cc2 (host and RGMII receive clocks of seed 1)
and of 1d7e212 (HyperRAM clock of seed 4): on no routed seed of ada847b or later does a path
through a FIFO's full or empty compare into its pointers limit the host, receive or HyperRAM
clock. The receive clock still ends in the frame FIFO's write side on some seeds, at 149.7 MHz
or more. Commit 6bf6280 removed the correlation products
from the list: no later seed is limited by them. The mixer, half-band and window selection
products still form their products between fabric registers and limit the DSP clock of every
seed of ada847b; with the correlation change, seeds 1 and 2 meet the DSP clock with 0.5% and
2.5% of margin, on the same class of path. Putting those products into the blocks' registers
as well is the next change (README, known issues). The left-link miss of 6bf6280 seed 4 starts
at a deskew register and ends in the enables of the elastic FIFO's write side, with three
quarters of the delay in routing: the link side's logic is spread on the crowded die.

## Clock crossings of fc5ccd4

Every crossing of the three routed seeds is inside its bound. The worst against its bound is
right link to DSP, 6.22 ns against 8.33 ns on seed 1. Every routed seed of the other netlists is
inside its bounds too; the closest is HyperRAM to its shifted copy, 7.12 ns against 7.50 ns, on
seed 5 of 1d7e212.

| From | To | Seed 1 (ns) | Seed 2 (ns) | Seed 4 (ns) | Bound (ns) |
|---|---|---|---|---|---|
| `clk_dsp` | `clk_host` | 3.91 | 4.15 | 4.65 | 8.00 |
| `clk_dsp` | `clk_hram` | 5.99 | 2.47 | 2.53 | 10.00 |
| `clk_dsp` | `clk_left` | 2.85 | 2.21 | 2.46 | 8.33 |
| `clk_dsp` | `clk_right` | 2.68 | 2.42 | 2.12 | 8.33 |
| `clk_host` | `clk_dsp` | 4.49 | 3.33 | 3.45 | 8.00 |
| `clk_host` | `clk_host_shifted` | 2.02 | 1.46 | 1.97 | 8.00 |
| `clk_host` | `clk_hram` | 2.62 | 3.69 | 3.47 | 8.00 |
| `clk_host` | `clk_left` | 4.65 | 5.15 | 5.49 | 8.00 |
| `clk_host` | `clk_right` | 4.66 | 4.74 | 3.70 | 8.00 |
| `clk_host` | `rgmii_rxc` | 5.01 | 3.00 | 3.56 | 8.00 |
| `clk_hram` | `clk_dsp` | 2.65 | 3.02 | 3.84 | 10.00 |
| `clk_hram` | `clk_host` | 2.63 | 3.63 | 4.62 | 8.00 |
| `clk_hram` | `clk_hram_shifted` | 2.78 | 2.58 | 3.11 | 7.50 |
| `clk_left` | `clk_dsp` | 4.24 | 4.21 | 2.99 | 8.33 |
| `clk_left` | `clk_host` | 3.36 | 3.66 | 3.44 | 8.00 |
| `clk_right` | `clk_dsp` | 6.22 | 5.22 | 5.93 | 8.33 |
| `clk_right` | `clk_host` | 3.53 | 3.05 | 3.21 | 8.00 |
| `rgmii_rxc` | `clk_host` | 4.12 | 2.83 | 4.12 | 8.00 |

## Report lines

The final report of seed 2 of fc5ccd4 for the DSP clock:

```
Info: Critical path report for clock '$glbnet$clk_dsp' (posedge -> posedge):
Info:   clk-to-q  0.40  0.40 Source dsp.g_extract[4].extract.mixer.data[0]_TRELLIS_FF_Q_49.Q
Info:    routing  3.87  4.27 Net dsp.g_extract[4].extract.mixer.data[0][9] (108,59) -> (27,58)
Info:      logic  3.07  7.33 Source dsp.g_extract[4].extract.mixer.product[0]_TRELLIS_FF_Q_DI_MULT18X18D_P9.P1
Info:    routing  3.25  10.59 Net dsp.g_extract[4].extract.mixer.product[0]_TRELLIS_FF_Q_DI[1] (27,58) -> (95,57)
Info:      setup  0.00  10.59 Source dsp.g_extract[4].extract.mixer.product[0]_TRELLIS_FF_Q_1.M
Info: 3.46 ns logic, 7.12 ns routing
```
