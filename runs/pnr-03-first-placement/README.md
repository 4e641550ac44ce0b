# Whole image placed, routing not converged, grade 8

Three netlists of the whole image were placed with nextpnr-ecp5 0.11.1 for the LFE5U-85F in
CABGA381, speed grade 8, with `constraints/prach.lpf`. Every netlist comes from
`flow/synth.ys`, which now maps with `synth_ecp5 -nowidelut`. The image placed for the first time
once the area cuts of the extractor, the FFT cores and the register bus had taken it to 82% of
the logic cells, and every later placement legalised. No routing converged, so no clock of the
whole image has a routed figure, and no bitstream exists.

| Netlist | Commit | TRELLIS_COMB | TRELLIS_FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|
| A, before the cuts | 37a8eeb | 73,483 (88%) | 65,397 (78%) | 153 | 134 |
| B, extractor, FFT and register bus cut | d8f3376 | 68,564 (82%) | 54,742 (65%) | 191 | 134 |
| C, link side and combining cut as well | 468b679 | 65,038 (78%) | 52,092 (62%) | 196 (94%) | 134 (86%) |

## Runs

| Netlist | Placer, seed | Placement | Router | Routing when stopped |
|---|---|---|---|---|
| A | static, 1 | strict legalisation of 83,481 cells unfinished after about 50 minutes | | not reached |
| A | heap, 1 | no legal slice for a flip-flop after 10,001 attempts | | not reached |
| B | heap, 1 | legal, SA refinement 1,112 s | router1 | 305,322 of 313,800 arcs left after 2,656 s |
| B | static, 1 | legal, SA refinement 1,118 s | router1 | 192,773 of 313,578 arcs left after 2,934 s |
| C | static, 1 | legal, SA refinement 713 s | router1 | 285,071 of 296,953 arcs left after 1,808 s |
| C | static, 2 | legal, SA refinement 910 s | router1 | 150,120 left after 4,620 s, 52 fewer than after 4,091 s |
| C | static, 3 | legal, SA refinement 880 s | router1 | 284,196 left after 1,587 s |
| C | static, 4 | legal, SA refinement 860 s | router1 | 144,651 left after 4,713 s, 287 fewer than after 4,095 s |
| C | static, 1 to 4 | the same placements | router2 | overused wires fell from about 102,000 to 20,000 within 9 iterations, then rose to 24,000 to 28,000 by iterations 7 to 14 |
| C | heap, 1, `--placer-heap-beta 0.8` | legal, SA refinement 904 s | router2 | 26,926 overused wires at iteration 8 |

A heap run with `--placer-heap-beta 0.7` gave the same wirelength as 0.8 at every iteration, so
the option did not act, and it was stopped. Every run used `flow/pnr.sh` with the placer, router
and options named (the router1 runs of netlist C through `make pnr-seeds`).

```
Info: Routing 296953 arcs.
Info:     416000 |   109088     305397 |  430   570 |    144651|     157.51    4712.82|
Info:     iter=14 wires=1480170 overused=27110 overuse=27545 archfail=NA
```

The picture shows the placement of netlist C, seed 4, drawn by `flow/placement_map.py` with one
block per tile, from white (empty) to red (full). The white rows are the block RAM and
multiplier rows. The logic is spread evenly over the whole die.

![placement of netlist C, seed 4](placement_seed4.png)

## Estimates after placement

nextpnr's estimates after placement, before routing, in MHz (netlist C, static placer):

| Clock | Target | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| `clk_dsp` | 92.16 | 64.47 | 58.16 | 55.67 | 63.30 |
| `clk_left` | 120 | 84.53 | 84.53 | 77.25 | 87.67 |
| `clk_right` | 120 | 113.58 | 99.68 | 109.72 | 99.69 |
| `clk_host` | 125 | 79.96 | 77.28 | 85.43 | 86.39 |
| `rgmii_rxc` | 125 | 147.04 | 166.31 | 168.69 | 127.11 |
| `clk_hram` | 100 | 404.20 | 449.24 | 384.91 | 449.24 |

These are not routed figures. They show that four clocks would miss by a wide margin even if
routing converged, while every unit alone met its clock out of context (runs/ooc-02-units,
runs/ooc-01-combining-loop).

## Cause

The image still needs 78% of the logic cells, 94% of the block RAMs and 86% of the
multipliers. Every placement spreads the units over the whole die, so the nets between units
are long, and both routers run out of wires: router1 keeps ripping up the same arcs and router2's
overuse stops falling after about ten iterations. The area cuts that moved state into block RAM
helped the logic count but filled the block RAM rows, whose pins the routers must reach through
the surrounding tiles. The DSP domain's reset reaches about 12,000 flip-flops on general routing,
which adds to the demand.

## Next

Bring the logic cells down further (the requirements estimate about 64%), lower the block RAM
use where it only replaced a few logic cells, put the DSP reset on a global line (a DCCA), and
give the placer region constraints so that each unit stays near its block RAM and multiplier
columns. Hold, the routed delays of the crossings and the bitstream were not checked in any run.
