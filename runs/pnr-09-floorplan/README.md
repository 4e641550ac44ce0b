# Placement by unit and a region for the left link side, grade 8

These runs place the netlist a42086f093efaa9e, synthesized from commit d4193c1 with
`make synth`, with nextpnr-ecp5 0.11.1 for the LFE5U-85F in CABGA381, speed grade 8, static
placer, seeds as named. Its RTL is that of fc5ccd4, and seed 2 ends placement with the timing
cost and wire length of seed 2 of fc5ccd4 in `runs/pnr-08-fifth-image` (7,753 and 786,154), so
the placement pictures here show the placements that the routed figures of that record come
from. The machine ran eight to fourteen other placement and routing jobs at the same time.

## Placement only

```
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json prach_top.json --lpf constraints/prach.lpf \
  --seed 2 --placer static --no-route --write placed.json
PLACEMENT_CELLS=cells.csv nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json placed.json \
  --lpf constraints/prach.lpf --run flow/placement_cells.py
python3 flow/placement_map.py cells.csv placement_seed2.png
```

nextpnr runs no `--pre-route` script with `--no-route`, so the cell list of a placement-only
run is written from the placed netlist with `--run`. Placement took 12.6 minutes for seed 2 and
19.3 for seed 4. The cell list takes about 4 s and the picture 1.5 s, against 37 to 127 minutes
of routing. Of the 126,740 placed cells, 4 carry cells stay without a unit, because no net or cell within
four steps of them has an instance path. Every other cell takes its unit from its own name, or,
for carry cells and logic that synthesis named after a top-level net, from the nearest net or
cell with a path.

| Seed | Timing cost | Wire length | Left link side, `x` and `y` of the middle 80% | Accumulators |
|---|---|---|---|---|
| 2 | 7,753 | 786,154 | 4 to 28, 53 to 88 | 18 to 77, 69 to 92 |
| 4 | 7,230 | 721,727 | 3 to 38, 38 to 67 | 7 to 52, 65 to 90 |

`placement_seed2.png` and `placement_seed4.png` colour each tile by the unit of most of its
cells. On seed 4 the accumulators take the lower left corner, with 55 of their 64 block RAMs in
rows 70 and 82, and the left link side is pushed up to rows 38 to 67. Antenna 2's lane logic
stays beside its pins at rows 83 to 86, while its deskew, framing and writer spread over rows 41
to 69 and its elastic FIFO sits at (29,53). That is the path on which seed 4 misses the left
link clock in `runs/pnr-08-fifth-image` (2.02 ns logic, 6.57 ns routing, 116.55 MHz).

## Left link region, seed 4

```
PNR_OPTIONS="--pre-place constraints/regions.py" bash flow/pnr.sh prach_top.json constraints/prach.lpf <folder> 4
```

`constraints/regions.py` keeps `left.core` and the four elastic FIFOs of the left side, 7,166
cells with their carry chains, in `x` 2 to 32, `y` 44 to 93. The left side then lands at rows 59
to 91, but the placement as a whole changes: the right link side moves from its pins to `x` 56
to 87, the combining engines take the lower right corner and the register bus moves to the
middle of the die (`placement_seed4_left_region.png`). The estimates after placement:

| Clock | Seed 4 | Seed 4, left region |
|---|---|---|
| `clk_dsp` | 81.92 | 63.10 |
| `clk_host` | 101.51 | 80.68 |
| `clk_left` | 95.72 | 130.17 |
| `clk_right` | 101.83 | 99.62 |
| `rgmii_rxc` | 116.65 | 127.02 |
| `clk_hram` | 94.88 | 64.52 |

The estimates of seed 2 (67.72 MHz on the DSP clock, 108.12 on the host clock) are as low as
these, and seed 2 routes to 94.46 and 146.03 MHz, so they do not decide the outcome.
