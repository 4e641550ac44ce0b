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

## Link regions, seed 4

```
PNR_OPTIONS="--pre-place <script>" bash flow/pnr.sh prach_top.json constraints/prach.lpf <folder> 4
```

The first run kept `left.core` and the four elastic FIFOs of the left side, 7,166 cells with
their carry chains, in `x` 2 to 32, `y` 44 to 93 (the first region of `constraints/regions.py`).
The left side then lands at rows 59 to 91, but the placement as a whole changes: the right link
side moves from its pins to `x` 56 to 87, the combining engines take the lower right corner
and the register bus moves to the middle of the die (`placement_seed4_left_region.png`). Router1
had 12,000 arcs open after 5,900 s, with batches of 80 to 170 s and no progress in the last
1,300 s, and the run was stopped, so it counts as failed.

The second run added the mirror region for the right side, 7,202 cells in `x` 94 to 124, `y` 44
to 93, which is `constraints/regions.py` as committed (`placement_seed4_link_regions.png`).
Router1 finished in 3,965 s, with no hold violation and every crossing inside its bound, and
`flow/pnr.sh` drew the picture and then failed the stage on the two missed clocks.

| Clock | Target | Seed 4 (`runs/pnr-08-fifth-image`) | Seed 4, both link regions |
|---|---|---|---|
| `clk_dsp` | 92.17 | 103.30 | 78.51 miss |
| `clk_host` | 125 | 133.48 | 131.11 |
| `clk_left` | 120 | 116.55 miss | 133.46 |
| `clk_right` | 120 | 124.60 | 130.46 |
| `rgmii_rxc` | 125 | 167.34 | 193.84 |
| `clk_hram` | 100 | 120.63 | 92.49 miss |

Both link clocks now meet, and the left link's limit is a lane aligner's realign decision,
which stays inside the region. The two misses come from units that the regions pushed away:

```
Info: Critical path report for clock '$glbnet$clk_dsp' (posedge -> posedge):
Info:   clk-to-q  0.40  0.40 Source scheduler.sampling_next_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_1.Q
Info:    routing  2.89  5.56 Net slot_start (67,89) -> (68,33)
Info:    routing  2.72  8.46 Net capture.writer.reg_rdata_TRELLIS_FF_Q_1_DI_LUT4_Z_D_LUT4_A_D[1] (68,33) -> (68,81)
Info:    routing  3.63  12.27 Net capture.writer.state_TRELLIS_FF_Q_DI_LUT4_Z_2_C_LUT4_D_Z[1] (68,81) -> (66,11)
Info: 1.29 ns logic, 11.44 ns routing
Info: Critical path report for clock '$glbnet$clk_hram' (posedge -> negedge):
Info:   clk-to-q  0.40  0.40 Source bus.hram_bridge.target_rst_TRELLIS_FF_Q.Q
Info:    routing  4.72  5.12 Net rst_hram (122,4) -> (6,2)
Info: 0.68 ns logic, 4.72 ns routing
```

The scheduler moved from the top of the die (rows 11 to 28 on seed 2) to the bottom edge, so
its slot start crosses the die on its way to the capture writer. The register bus moved to the
right end of the top edge, so the HyperRAM reset from its bridge reaches the controller under
bank 0 only after 4.72 ns, in the half cycle to the falling edge of the HyperRAM clock.

The regions stay a proposal and out of the committed flow. A region for the scheduler and the
register bus would answer both paths, but it was not run. Seeds 1, 2 and 3 were not run with
the regions.

## Not checked

- nextpnr does not time the pin paths, so the flash SPI registers at (49,17) and (45,17), more
  than 100 tiles from their pins at (11,95) on seed 2, are checked only against the assumed
  figures of the SPI budget (floorplan, section Placement by unit).
- The placement-only runs give post-placement estimates only. The routed figures of seeds 2 and
  4 without regions are those of `runs/pnr-08-fifth-image`.
