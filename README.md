# PRACH receiver for the LFE5U-85F

This repository holds the SystemVerilog image of an eight-antenna short-format PRACH receiver
for a private-network base station, on a Lattice LFE5U-85F in the CABGA381 package, together
with its specification, its bit-exact Python model, the testbenches and the build flow.
Release 1.0 closes on speed grade 8 and release 2.0 on grade 7 at the same external rates.

Eight antennas arrive on sixteen LVDS lanes. Link receivers train, decode and align them, eight
occasion extractors cut out up to four occasions each, three FFT lanes transform half-overlapping
windows, window selection blanks interfered windows, four accumulators sum sets E and L, three
correlation lanes form the delay profiles of each root, and the combining engines decide
detection and delay. One report per occasion leaves on the RGMII transmit pins, and a register
bus on the RGMII receive side reaches every clock domain.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | Requirement tables for the top level and every unit, numerics, codes, clocks, resets, crossings, pins, resources, budgets and the latency bound |
| `doc/preamble.rst` | The preamble format |
| `doc/link.rst` | The antenna link format and the rules for training, alignment, loss and rejoin |
| `doc/interface.rst` | Ports, host frames, the register map and the outcome where requests meet |
| `doc/verification_plan.rst` | Tests, requirement coverage, bounds, negative tests and the fault operators |
| `doc/design_review.rst` | The review table, with the test that covers each finding |
| `doc/report_protocol_check.rst` | The model check of the report hand-off |
| `doc/pinplan_table.rst` | The pin plan, generated from the Trellis database |

## Building and testing

The tools are those of the machine image: Yosys with read_slang, nextpnr-ecp5, ecppack,
Verilator 5, Icarus Verilog and Python 3 with NumPy. `.ci/run` installs pytest and docutils and
then runs the test command:

```
make test
```

`make test` runs the stages lint, docs, model tests, unit benches, the top-level bench on short
runs, the planted-bug checks, synthesis and packing for the device, and ends with the line
`N passed, N failed` over its stages. Other targets:

| Target | What it does |
|---|---|
| `make pnr` | Full placement and routing on the committed seed, with timing summary, crossings and placement picture |
| `make pnr-seeds` | Seeds 1 to 4 side by side |
| `make full` | Every stage of `make test`, then `pnr` and `pnr-seeds` (outside CI) |
| `make ooc UNIT=name FREQ=mhz` | Out-of-context timing of one module |
| `make model` | The Rumur model checks of the report hand-off (needs the Debian package rumur) |
| `python3 tools/run_stats.py ...` | The statistical runs of the model, each writing its record under `runs/` |

Build outputs go to `build/`, which is not part of the repository. Stages are redone when the
content of their inputs changes.

## Status

The figures below come from the commits named with each, and every run has its record under
`runs/`. Release 1.0 is not reached: the whole image is placed and routed, but three of its six
clocks miss their targets (see the known issues).

| Item | Target | Result | Source |
|---|---|---|---|
| False alarms per index, 8 and 7 antennas, 10,176 noise-only occasions each | at most 1 in 1,000 | worst index 3 in 10,176, 95% upper bound 7.6e-4, met | `runs/stats-false-alarms`, commit 088c9d4 |
| Detection of one user at -10 dB per antenna, delay within one sample, 10,752 occasions per delay set | 99% | all found at uniform delays and at 0, 64, 128 and 192, 95% lower bound 0.9997, met | `runs/stats-detection`, commit 088c9d4 |
| Blanked edge windows, users at 0, 64, 128, 192 | delay within one sample | 100% with the coverage rule, 0 to 0.2% with the larger-set rule | `runs/stats-edges`, commit 088c9d4 |
| Threshold by contributing antennas, four antennas lost | at most 1 in 1,000 per index | 9.8e-5 with the threshold of four, 2.7e-2 with the threshold of eight | `runs/stats-dropped`, commit 088c9d4 |
| Top-level bench, report frames bit-exact on the RGMII pins | every frame equal | noise, delays (0, 1, 63, 64, 65, 127, 128, 129, 191, 192), two roots and four occasions, table commits, square wave, +-100 ppm drift equal | `runs/top-01-bench`, short and full sets, commit d15f933; short set again in `runs/top-02-coverage`, commit 468b679 |
| Report latency in the top-level bench | 130.6 us (derived), 150 us (required) | worst 98.2 us, 113.5 us with two roots | `runs/top-01-bench` and `runs/top-02-coverage` |
| Top-level bench, clock stop | rejoin within the bound of *Antenna link*, section Loss and rejoin | left side joins at slot 5, the earliest slot the bound allows, every frame equal | short set, commit aa67496 (`make test` runs it) |
| Line coverage of the RTL by the top-level bench | 90% | 91.8% on the short set, six folders below 90% on their own | `runs/top-02-coverage`, commit 468b679 |
| Combining loop alone, grade 8 | 123 MHz (a third above 92.16) | 125.7 and 124.5 MHz on two seeds, 122.5 and 117.5 MHz on the other two | `runs/ooc-01-combining-loop`, commit 468b679 |
| Other units alone, grade 8 | a third above their clock | met in the record; after the area cuts the register bus (host clock 155.9 to 166.6 MHz against 167) and the link core (153.7 to 159.9 MHz against 160) miss the margin on every seed run | `runs/ooc-02-units`, `rtl/hostrx/README.md`, `rtl/link/README.md` |
| Whole image, synthesized per unit | 53,400 LUTs, 148 RAMs, 112 multipliers (estimates) | 62,894 LUTs (logic cells once packed), 196 RAMs, 134 multipliers (*PRACH receiver specification*, section Resources) | `utilization.md` of `make synth`, commit 468b679 |
| Whole image, logic cells after packing | about 64% (estimate) | 77% (65,190 of 83,640), flip-flops 62%, block RAMs 94% | `runs/pnr-04-first-route`, commit c25874b |
| Whole image placed and routed, grade 8 | every clock met | all four seeds routed; best (seed 2): DSP 90.48 MHz (target 92.16), host 104.83 (125), left link 109.64 (120) missed, right link 123.73, RGMII receive 167.31, HyperRAM 424.09 met; the other seeds miss the right link clock too (DSP 73.18 to 87.63 MHz); every crossing inside its bound; the bitstream of seed 2 packs | `runs/pnr-04-first-route`, commit c25874b |
| Report hand-off model check | no loss, fragment or reorder | passes, with one loss case written into the specification | `make model`, `doc/report_protocol_check.rst`, commit 5d2ca69 |

The test command that `.ci/run` calls is `make test`. Synthesis of the whole image (about 14
minutes) runs in the background beside the other stages, so a run from a clean clone of commit
f9adbd6 with an empty HOME took 16 minutes on this machine (8 passed, 0 failed).

## Known issues

Each item is open and has its reason. The specification lists the open items of the design in
its section Open items, and the review table gives the state of every finding.

1. **Clocks of the routed image miss their targets.** All four seeds of commit c25874b route
   (runs/pnr-04-first-route). On seed 2, the best, the DSP clock reaches 90.48 MHz against
   92.16 MHz, the host clock 104.83 MHz against 125 MHz and the left link clock 109.64 MHz
   against 120 MHz; on seeds 1, 3 and 4 the DSP clock reaches 73.18 to 87.63 MHz and the right
   link clock misses as well. The critical
   paths are decodes and selects that cross the die in one cycle: the scheduler's `smp_stb` and
   `slot_start` into the elastic FIFO of a right antenna, the clear of the left register
   bridge's read data, and the unregistered status select of the left link block. Commit
   e1e5c47 takes `slot_start` from a zero flag kept beside the sample count and clears the
   bridge's read data a cycle after the hand-off. On seed 2 it takes the host clock to 118.25
   MHz and the left link to 115.27 MHz, but the DSP clock to 85.18 MHz and the right link to
   113.53 MHz, because the DSP path still crosses the die into an elastic FIFO and the link
   clocks are limited by the bridges' status selects. A register stage for `smp_stb` and
   `slot_start` at each link side is the fix the DSP path needs. Hold is not analysed by nextpnr for this
   device, and the image needs 77% of the logic cells, 94% of the block RAMs and 86% of the
   multipliers (the requirements estimate about 64% of the logic). Before the DSP reset
   moved onto a global line, no routing converged (runs/pnr-03-first-placement). The remaining
   excess over the requirements' estimates lies in the accumulators (6,859 LUTs against
   3,600), window selection and combining (11,418 against 5,200), the link receivers (9,812
   against 5,600) and the register bus (3,915 against 2,600). The block RAMs stand at 196
   against the estimate of 148 because several area cuts traded logic for block RAM, and the
   multipliers at 134 against 112 because every extractor needs 8 (DR-10) and each FFT core 8.
2. **The combining loop misses a third above its clock on two of four seeds** alone (122.5 and
   117.5 MHz against 123 MHz). The limiting path selects the peak of one of the four profile
   stores by occasion and compares it in the same cycle. A register stage there would add one
   cycle to every decision. Every seed meets 92.16 MHz alone.
3. **The register bus and the link core miss the out-of-context margin** after their area cuts:
   the host clock reaches 155.9 to 166.6 MHz against 167 MHz and the receive clock 150.1 to
   163.2 MHz, and the link core 153.7 to 159.9 MHz against 160 MHz. Each meets its own clock.
4. **Not built:** HyperRAM capture and read-out, the SPI flash controller with the fallback
   image and multi-boot, PHY management (MDC, MDIO), and the flagged reports for slots lost to a
   DSP reset. Their pins are held at the idle levels given in doc/interface.rst, and accesses to
   their register blocks answer SLVERR.
5. **A DSP reset followed by a host reset before a committed frame has left loses that report.**
   The Rumur models found it; the specification states it as the one exception to complete
   reports.
6. **The four-state run is not done on the RTL, and coverage is measured on the short set
   only.** Icarus does not elaborate the packed struct and array code of several units, so the
   four-state check runs on the synthesized netlist only (`make netlist-verilog`, outside CI).
   Line coverage of the top-level bench's short set is 91.8% of the RTL, but the accumulators,
   combining, common, host, register bus and scheduler folders stay between 83.9% and 89.3% on
   their own, and the missed lines were not listed.
7. **Grade 7 is not started.**
8. **Assumptions not checked on hardware:** the bit order of IDDRX2F and IDDRX1F outputs, the
   eye centre found by lane training without jitter, and bank 8 at 3.3 V.
9. **Model margins:** detection at -10 dB has about 9 dB of margin, so the 99% figure does not
    show small losses. A user in the adjacent occasion is tolerated up to 26 dB per antenna.
10. **Accumulator saturation never acts** for legal inputs (largest sum 270,936), so the
    saturating add is kept for the requirement but not exercised by any bench.
11. **The planted-bug table holds three rows**, and its rows run every time; CI time grows with
    the table.
12. **The link bench trains with 64 characters per tap**, while the design uses 128, so the
    bench does not show the device's training time; a full sweep can take up to 1.46 ms when
    lanes lose lock between taps.
13. **The top-level clock-stop case assumes one training sweep.** The bench accepts a rejoin
    anywhere within the bound of *Antenna link*, section Loss and rejoin, which covers one sweep
    per lane. A lane that needs a second sweep would fail the case, and the bench cannot show
    that the join falls at the first marker after training.
14. **The scheduler's tables stay in flip-flops.** A version that kept the shadow and committed
    tables in distributed RAM saved 383 flip-flops but no logic cells, and it moved the commit
    deadline to 15 cycles before the slot end, so it was not taken.
