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

`make test` runs the stages lint (working and fallback image), docs, the hold probe, model
tests, unit benches, the top-level bench on short runs, the planted-bug checks, synthesis of the
working and the fallback image and packing of both for the device, and ends with the line
`N passed, N failed` over its stages. Other targets:

| Target | What it does |
|---|---|
| `make pnr` | Full placement and routing on the committed seed, with timing summary, crossings, hold and placement picture |
| `make pnr-seeds` | Seeds 1 to 4 side by side |
| `make full` | Every stage of `make test`, then the top-level full set, `pnr` and `pnr-seeds` (outside CI) |
| `make images` | Both bitstreams (working image, and fallback image packed with the working image's boot address) and the flash layout in `build/` (outside CI) |
| `make hold-probe` | The design that must fail hold, checked against nextpnr and the timing summary (also in CI) |
| `make ooc UNIT=name FREQ=mhz` | Out-of-context timing of one module |
| `make model` | The Rumur model checks of the report hand-off (needs the Debian package rumur) |
| `python3 tools/run_stats.py ...` | The statistical runs of the model, each writing its record under `runs/` |

Build outputs go to `build/`, which is not part of the repository. Stages are redone when the
content of their inputs changes.

## Status

The figures below come from the commits named with each, and every run has its record under
`runs/`. Release 1.0 is not reached: every unit is built and works at the top level, but the
whole image misses two of its six clocks on the committed seed 2 (see the known issues).

| Item | Target | Result | Source |
|---|---|---|---|
| False alarms per index, 8 and 7 antennas, 10,176 noise-only occasions each | at most 1 in 1,000 | worst index 3 in 10,176, 95% upper bound 7.6e-4, met | `runs/stats-false-alarms`, commit 088c9d4 |
| Detection of one user at -10 dB per antenna, delay within one sample, 10,752 occasions per delay set | 99% | all found at uniform delays and at 0, 64, 128 and 192, 95% lower bound 0.9997, met | `runs/stats-detection`, commit 088c9d4 |
| Blanked edge windows, users at 0, 64, 128, 192 | delay within one sample | 100% with the coverage rule, 0 to 0.2% with the larger-set rule | `runs/stats-edges`, commit 088c9d4 |
| Threshold by contributing antennas, four antennas lost | at most 1 in 1,000 per index | 9.8e-5 with the threshold of four, 2.7e-2 with the threshold of eight | `runs/stats-dropped`, commit 088c9d4 |
| Top-level bench, report frames bit-exact on the RGMII pins | every frame equal | 23 short cases pass: noise, delays, two roots and four occasions, table commits, square wave, +-100 ppm drift, clock stop, three one-antenna link faults, six domain resets, two DSP resets, capture with read-out, capture FIFO overflow, HyperRAM reset during a capture, PHY management, flash update in the fallback image | `make test`, commit 3c1b195 (clean-clone CI run); `runs/top-03-link-faults`, `runs/top-04-resets`, `runs/top-05-dsp-reset-mdio`, `runs/capture-01-first-runs`, `runs/flash-01-controller` |
| Report latency in the top-level bench | 130.7 us (derived), 150 us (required) | worst 109.7 us with capture and read-out running, 113.5 us with two roots | short set, commit 3f0b4cf (`runs/top-06-coverage`) |
| Loss of one antenna link | that antenna leaves from the next occasion, the others bit-exact, rejoin without reset | met for a corrupted lane, an early slot marker, an elastic FIFO underflow and overflow; fault slots compared on fields only | `runs/top-03-link-faults` |
| Reset of each domain alone, access in the first cycle after | every report complete, one per occasion, no transfer accepted in reset | met for link left and right, DSP, host, RGMII receive and HyperRAM; each case has one access in cycle 1 at its port (OKAY in every domain) and bound checks that fail on an accepted transfer | `runs/top-04-resets`, short set of commit 2f4da4e |
| Flagged reports for slots lost to a DSP reset | one complete report per occasion, flagged, then bit-exact | met in mid-slot and while reports leave; the mid-slot case runs past the restart | `runs/top-05-dsp-reset-mdio` |
| HyperRAM capture of one occasion on eight antennas | 92.16 MB/s, about 87 ms | two slots (92,160 bytes) read back byte for byte; the 174-slot full-set case (87.0 ms) passes with read-outs at both ends and across a slot boundary; write rate derived 188.2 MB/s with every latency doubled, 189.9 MB/s over eight bursts in the unit bench | `runs/capture-01-first-runs`, `runs/capture-02-full-capacity` (commit 3f0b4cf), `runs/hram-01-controller` |
| Fallback image and update | start the working image only after a complete update | met in the flash bench (update interrupted after each step, five corrupted records) and at the top level (update through host frames, fallback region refused); no device boot run | `runs/flash-01-controller` |
| Hold | met on the committed seed and one other | nextpnr reports hold with clock skew (the probe fails as it must); seeds 2 and 3 of 26356f0, seeds 1 to 3 of 3265a3e and seeds 2 to 4 of an intermediate netlist route with no hold violation; pin paths bounded in the interface timing budgets of the specification | `runs/hold-01-probe`, `runs/pnr-06-third-image`, `runs/pnr-05-full-image` |
| Combining loop alone, grade 8 | 123 MHz (a third above 92.16) | 130.0, 136.0, 124.4 and 138.2 MHz on four seeds, met | `runs/ooc-01-combining-loop`, commit f2b2dd0 |
| Other units alone, grade 8 | a third above their clock | met in the records, except the register bus's RGMII receive clock (148.1 MHz against 167) and the host port (150.9 and 163.0 MHz on two of three seeds against 167) | `runs/ooc-05-second-path-fixes`, `runs/ooc-02-units` to `runs/ooc-04-host-management`, `runs/hram-01-controller`, `runs/flash-01-controller` |
| Whole image, synthesized per unit | 53,400 LUTs, 148 RAMs, 112 multipliers (estimates) | 66,846 LUTs, 200 RAMs, 134 multipliers (*PRACH receiver specification*, section Resources) | `utilization.md` of `make synth`, commit 3265a3e |
| Line coverage of the RTL by the top-level bench | 90% | 93.5% on the short set of commit 3f0b4cf with every unit, four folders below 90% on their own | `runs/top-06-coverage` |
| Report hand-off model check | no loss, fragment or reorder | passes, with one loss case written into the specification | `make model`, `doc/report_protocol_check.rst`, commit 5d2ca69 |
| Whole image, logic cells after packing | about 64% (estimate) | 82% (69,229 of 83,640), flip-flops 66%, block RAMs 96% (200 of 208), multipliers 85% | `runs/pnr-06-third-image`, commit 26356f0 |
| Whole image placed and routed, grade 8, committed seed 2 | every clock and hold met on the committed seed and one other seed | seed 2: DSP 92.78 MHz (target 92.16), right link 120.57, RGMII receive 140.04 and HyperRAM 108.66 met, host 123.20 (125) and left link 116.97 (120) missed; seed 1: both links and HyperRAM met, DSP 81.18, host 103.19 and RGMII receive 124.64 missed; seed 3: both links, RGMII receive and HyperRAM met, DSP 83.17 and host 105.22 missed; hold met and every crossing inside its bound on all three (worst 7.72 ns against 8.00 ns); seed 4 unfinished when recorded; not met | `runs/pnr-06-third-image`, commit 26356f0 |

The test command that `.ci/run` calls is `make test`. Synthesis of the working and the fallback
image runs in the background beside the other stages. Runs from a clean clone of commits 3dc30d0 and
3c1b195 with an empty HOME took 27 and 24 minutes on this machine while four to eight placement
runs shared it (11 passed, 0 failed each), of which synthesis took 26 and 23 minutes. This is
above the twenty minutes that CI aims at.

## Known issues

Each item is open and has its reason. The specification lists the open items of the design in
its section Open items, and the review table gives the state of every finding.

1. **Clocks of the routed image miss their targets.** On the committed seed 2 of commit 26356f0
   (`runs/pnr-06-third-image`) the host clock reaches 123.20 MHz against 125 and the left link
   116.97 against 120, while the DSP clock (92.78 MHz), the right link (120.57), the RGMII
   receive and the HyperRAM clocks are met. Seeds 1 and 3 meet both links and miss the DSP clock
   (81.18 and 83.17 MHz) and the host clock (103.19 and 105.22), and seed 1 misses the RGMII
   receive clock by 0.3% (124.64 MHz). The limiting paths are new: the two link sides' copies of
   the scheduler timing, which Yosys merged into one set that drives the readers' marker window
   compares and FIFO reads of both sides (DSP, every seed), the report idle level into the DSP
   reset request (host, seeds 1 and 3), a path into the data input of the report store's slice
   (host, seed 2), the lane lock states into the training sequencer (left link, seed 2) and the
   receive frame FIFO's write (seed 1). Seed 4 had not finished routing when the record was
   written, so the four-seed record is incomplete, and no seed meets every clock.
2. **Fixes after the routed netlist.** Commit 3f0b4cf adds the correlation scheduler's registered
   head (the correlation engine alone rises from 118.8 to 157.4 MHz) and the lost-slot reports'
   registered table entry. Its netlist was placed and routed beside the one of 26356f0. Seed 2
   meets both links and the I/O clocks and misses the DSP (82.48 MHz, the merged timing copy) and
   host (117.01, the store's read frame into the transmitter, placed 75 columns away) clocks, and
   its other seeds did not finish. The main line then adds `keep` on the process that
   holds each side's copy of the timing, a register on the report idle level and registers for
   the lane states at the training sequencer, for the merged copies, the report idle level and
   the lane lock states of item 1. The receive frame FIFO's write and the store's read frame into
   the transmitter are not changed. These changes pass the unit benches and the top-level short set (clean-clone CI run of 3c1b195),
   and its netlist gives the two sides' copies their own flip-flops, but no netlist that holds
   them has been placed and routed.
3. **Units that miss their out-of-context margin.** The register bus's RGMII receive clock
   reaches 148.1 MHz alone against 167, on the receive frame FIFO's write pointer, and the host
   port 150.9 and 163.0 MHz on two of three seeds, on the store's commit into the lost-slot
   cursor (`runs/ooc-05-second-path-fixes`). The link side cannot be timed alone, because
   nextpnr's out-of-context mode refuses its DELAYF cells. Router1 needs 76 to more than 188
   minutes per seed on this image, which limits the runs a session can finish, and router2 does
   not converge on it.
4. **The HyperRAM read capture has little margin.** The delay line covers 3.2 ns of the 5 ns
   beat. Where calibration finds the RWDS edge at taps 28 to 99, 0.25 ns remain at the nominal tap
   delay, and none if the taps are 20% off. A phase-shifted PLL output for capture would widen it.
5. **Not run:** the full set of the top-level bench beyond the 174-slot capture case, `make
   images` (both bitstreams and the flash layout) and a DSP reset from a loss of the PLL lock.
   The capture case compares only three read-outs with the model.
6. **Capture length.** CAP-FN-02 now limits a capture to 174 slots (87.0 ms, 8,017,920 bytes), the
   requirements' figure, although the part holds 182 slots (91.0 ms). The specification records
   both and the arithmetic. Read-out packs one byte per host cycle, about 30 µs per 1,440-byte
   frame. A capture start within a few cycles of a read-out request lets both run, and the
   capture can overflow when that read also needs a calibration.
7. **Flash and multi-boot are unproven on a device.** Every step of the configuration logic is
   assumed. A working bitstream with a valid record that the device refuses would make the
   fallback image reload it in a loop. The controller does not enforce the update order of
   HST-FN-08 (the documented host sequence does), `RECONFIGURE` repeats the check once per
   power-up, and status polling has no time-out. The top-level flash case enables no occasion,
   because the bench cannot follow reports sent again after the host resets it uses.
8. **Flagged reports** rely on frame sync keeping its slot grid through the outage, and flagged
   reports still in the store are lost in a host reset. The lost-slot copy uses 32-bit counters
   (about 900 LUTs in the host port).
9. **A DSP reset followed by a host reset before a committed frame has left loses that report.**
   The Rumur models found it; the specification states it as the one exception to complete
   reports.
10. **Reset and link-fault cases have limits.** The reset sweeps are placed around the measured
    reset ends, so a design change that moves the end by more than about 7 to 12 cycles moves the
    sweep off cycle 1 and fails the case. Only reads are swept, so the effect of a write in cycle
    1 is not checked. A link side's register reset lasts 19.8 µs with its bring-up. The link-fault
    cases compare the fault slots on fields only, some counter reads are checked as ranges, and
    a realignment is seen only through the framing count. TC-TOP-07, TC-TOP-09, TC-TOP-11,
    TC-TOP-12 (all windows blanked) and TC-TOP-13 are not written.
11. **The four-state run is not done on the RTL, and coverage is measured on the short set
    only.** Icarus does not elaborate the packed struct and array code of several units, so the
    four-state check runs on the synthesized netlist only (`make netlist-verilog`, outside CI).
    Line coverage (93.5%) comes from the short set, and the unit benches are not counted.
12. **Grade 7 is not started.**
13. **Assumptions not checked on hardware:** the bit order of IDDRX2F and IDDRX1F outputs, the
    eye centre found by lane training without jitter, bank 8 at 3.3 V, the RGMII receive clock
    insertion delay (2.2 ns) that the receive input delay cancels, and every device figure of the
    HyperRAM, flash and PHY management budgets.
14. **Model margins:** detection at -10 dB has about 9 dB of margin, so the 99% figure does not
    show small losses. A user in the adjacent occasion is tolerated up to 26 dB per antenna.
15. **Accumulator saturation never acts** for legal inputs (largest sum 270,936), so the
    saturating add is kept for the requirement but not exercised by any bench.
16. **The planted-bug table holds three rows**, and its rows run every time; CI time grows with
    the table.
17. **The link bench trains with 64 characters per tap**, while the design uses 128, so the
    bench does not show the device's training time; a full sweep can take up to 1.46 ms when
    lanes lose lock between taps.
18. **The top-level clock-stop case assumes one training sweep.** The bench accepts a rejoin
    anywhere within the bound of *Antenna link*, section Loss and rejoin, which covers one sweep
    per lane. A lane that needs a second sweep would fail the case.
19. **The scheduler's tables stay in flip-flops.** A version that kept the shadow and committed
    tables in distributed RAM saved 383 flip-flops but no logic cells, and it moved the commit
    deadline to 15 cycles before the slot end, so it was not taken.
20. **Several checks rest on arguments, not runs.** The correlation scheduler's registered
    counts never see a table reload because a slot outlasts the queue's drain, which only the
    simulation check watches. No bench fills the frame store to eight frames while words are
    offered, so its registered ready's full case is not exercised, and no bench commits a table
    while a flagged report is formed. The Murphi cycle model of the report hand-off does not
    contain the register slice. The lane operand copies stay apart only because read_slang passes
    `keep` from a process to its flip-flops, and no check counts them.
21. **The ODDRX1F simulation model emits a zero-width pulse when its D0 falls.** The HyperRAM
    device model filters it on CK; other event-driven benches watching ODDR outputs could see it.
