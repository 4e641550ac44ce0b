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
`runs/`. The routed figures come from commit fc5ccd4, whose RTL is that of the head of this
branch: its committed seed 2 and seed 1 meet all six clocks, hold and every crossing bound on
speed grade 8. Release 1.0 is not reached, because the margins are thin (0.5% on the DSP clock
of seed 1), seed 4 misses the left link clock and seed 3 did not finish, and because the items
of the known issues stay open. Grade 7 is not started.

| Item | Target | Result | Source |
|---|---|---|---|
| False alarms per index, 8 and 7 antennas, 10,176 noise-only occasions each | at most 1 in 1,000 | worst index 3 in 10,176, 95% upper bound 7.6e-4, met | `runs/stats-false-alarms`, commit 088c9d4 |
| Detection of one user at -10 dB per antenna, delay within one sample, 10,752 occasions per delay set | 99% | all found at uniform delays and at 0, 64, 128 and 192, 95% lower bound 0.9997, met | `runs/stats-detection`, commit 088c9d4 |
| Blanked edge windows, users at 0, 64, 128, 192 | delay within one sample | 100% with the coverage rule, 0 to 0.2% with the larger-set rule | `runs/stats-edges`, commit 088c9d4 |
| Threshold by contributing antennas, four antennas lost | at most 1 in 1,000 per index | 9.8e-5 with the threshold of four, 2.7e-2 with the threshold of eight | `runs/stats-dropped`, commit 088c9d4 |
| Top-level bench, report frames bit-exact on the RGMII pins | every frame equal | 24 short cases pass: noise, delays, two roots and four occasions, table commits, square wave, +-100 ppm drift, clock stop, three one-antenna link faults, six domain resets, two DSP resets, capture with read-out, capture FIFO overflow, HyperRAM reset during a capture, PHY management, flash update in the fallback image, single errors injected into the accumulator and profile stores | `make test`, commit fc5ccd4 (clean-clone CI run); `runs/top-03-link-faults`, `runs/top-04-resets`, `runs/top-05-dsp-reset-mdio`, `runs/capture-01-first-runs`, `runs/flash-01-controller` |
| Report latency in the top-level bench | 130.7 us (derived, 130.686 us after the added register stages), 150 us (required) | worst 109.7 us with capture and read-out running, 113.5 us with two roots | short set, commit 3f0b4cf (`runs/top-06-coverage`); the same worst figures in the short set of commit 6bf6280 |
| Loss of one antenna link | that antenna leaves from the next occasion, the others bit-exact, rejoin without reset | met for a corrupted lane, an early slot marker, an elastic FIFO underflow and overflow; fault slots compared on fields only | `runs/top-03-link-faults` |
| Reset of each domain alone, access in the first cycle after | every report complete, one per occasion, no transfer accepted in reset | met for link left and right, DSP, host, RGMII receive and HyperRAM; each case has one access in cycle 1 at its port (OKAY in every domain) and bound checks that fail on an accepted transfer | `runs/top-04-resets`, short set of commit 2f4da4e |
| Flagged reports for slots lost to a DSP reset | one complete report per occasion, flagged, then bit-exact | met in mid-slot and while reports leave; the mid-slot case runs past the restart | `runs/top-05-dsp-reset-mdio` |
| HyperRAM capture of one occasion on eight antennas | 92.16 MB/s, about 87 ms | two slots (92,160 bytes) read back byte for byte; the 174-slot full-set case (87.0 ms) passes with read-outs at both ends and across a slot boundary; write rate derived 188.2 MB/s with every latency doubled, 189.9 MB/s over eight bursts in the unit bench | `runs/capture-01-first-runs`, `runs/capture-02-full-capacity` (commit 3f0b4cf), `runs/hram-01-controller` |
| Fallback image and update | start the working image only after a complete update | met in the flash bench (update interrupted after each step, five corrupted records) and at the top level (update through host frames, fallback region refused); no device boot run | `runs/flash-01-controller` |
| Hold | met on the committed seed and one other | nextpnr reports hold with clock skew (the probe fails as it must); seeds 1, 2 and 4 of fc5ccd4 and every routed seed of the five netlists before it route with no hold violation; pin paths bounded in the interface timing budgets of the specification | `runs/hold-01-probe`, `runs/pnr-08-fifth-image`, `runs/pnr-07-fourth-image` |
| Combining loop alone, grade 8 | 123 MHz (a third above 92.16) | 130.0, 136.0, 124.4 and 138.2 MHz on four seeds, met | `runs/ooc-01-combining-loop`, commit f2b2dd0 |
| Other units alone, grade 8 | a third above their clock | met in the records except the register bus: at commit ada847b it reaches 152.88 MHz on the host clock (22% above 125, short of 167) and 197.63 on the RGMII receive clock (seed 1); the correlation engine 157.51 MHz at commit 6bf6280 | `runs/ooc-07-routed-path-fixes`, `rtl/hostrx/README.md`, `runs/ooc-06-host-clock-paths`, `runs/ooc-05-second-path-fixes`, `runs/ooc-02-units` to `runs/ooc-04-host-management`, `runs/hram-01-controller`, `runs/flash-01-controller` |
| Whole image, synthesized per unit | 53,400 LUTs, 148 RAMs, 112 multipliers (estimates) | 66,846 LUTs, 200 RAMs, 134 multipliers (*PRACH receiver specification*, section Resources) | `utilization.md` of `make synth`, commit 3265a3e |
| Line coverage of the RTL by the top-level bench | 90% | 93.5% on the short set of commit 3f0b4cf with every unit, four folders below 90% on their own | `runs/top-06-coverage` |
| Report hand-off model check | no loss, fragment or reorder | passes, with one loss case written into the specification | `make model`, `doc/report_protocol_check.rst`, commit 5d2ca69 |
| Whole image, logic cells after packing | about 64% (estimate) | 83% (69,501 of 83,640), flip-flops 66%, block RAMs 96% (200 of 208), multipliers 85% | `runs/pnr-08-fifth-image`, commit fc5ccd4 |
| Whole image placed and routed, grade 8, committed seed 2 | every clock and hold met on the committed seed and one other seed | seed 2: DSP 94.46 MHz (target 92.17), host 146.03 (125), left link 133.51 (120), right link 131.68 (120), RGMII receive 196.77 (125), HyperRAM 140.79 (100); seed 1: 92.64, 125.19, 125.75, 126.97, 157.95 and 137.01, all met; seed 4 misses the left link (116.55); seed 3 did not finish routing; hold met and every crossing inside its bound on the three routed seeds (worst 6.22 ns against 8.33 ns); met on seeds 2 and 1 | `runs/pnr-08-fifth-image`, commit fc5ccd4 |

The test command that `.ci/run` calls is `make test`. Synthesis of the working and the fallback
image runs in the background beside the other stages. Runs from a clean clone with an empty
HOME took 934 s for commit 065d2c5, 21 minutes for ada847b and 17 minutes for fc5ccd4 (11
passed, 0 failed each) on this machine while eight to fourteen placement runs shared it.

## Known issues

Each item is open and has its reason. The specification lists the open items of the design in
its section Open items, and the review table gives the state of every finding.

1. **The routed image meets every clock on two of four seeds, with thin margins.** Seeds 2 and 1
   of commit fc5ccd4 (`runs/pnr-08-fifth-image`) meet all six clocks, hold and every crossing
   bound; seed 1 has 0.5% of margin on the DSP clock (92.64 MHz) and 0.2% on the host clock
   (125.19). Seed 4 misses the left link clock (116.55 MHz against 120: antenna 2's deskew front
   into its elastic FIFO's write enables, 6.57 of 8.59 ns in routing). Seed 3 did not finish
   routing and counts as failed. The DSP clock of every seed of the netlist before (ada847b) and
   the met DSP paths of fc5ccd4 end in the extractors' mixer and half-band products or the window
   selection's squares: operand registers and multipliers placed far apart on a die whose 134
   multipliers fill 85% of the sites. Forming those products in the blocks' own registers, as
   commit 6bf6280 does for the correlation products, is the next change; it is not made here. A
   trial of it on a branch that is not merged put the half-band pair-sum register into the block
   too, which moved the DSP limit to the half-band stores' block RAM outputs through the pair-sum
   adder into the block: of its three seeds that finished, one met every clock and two missed
   the DSP clock on that path. The half-band stores need their output registers first. The
   other met limits are block RAM outputs without a register (the half-band stores into the pair
   sum, the read-out FIFO into the transmitter's frame word count, the capture FIFO into the
   HyperRAM data) and the register bridges' address into the DSP register block's read data.
2. **Router1 takes 37 to 127 minutes per seed, and some seeds do not finish.** Eight seeds of
   the six netlists of `runs/pnr-08-fifth-image` were stopped or lost unfinished, with about
   16,900 to 139,446 arcs still open; router2 does not converge on this image. The routed seeds of 8ffa909
   and 9931cc2 ran on a machine that was then replaced, so their logs, reports and pictures are
   lost and only the figures read at the time remain. The three candidates that removed about 840
   LUTs from the accumulators and window selection were on a branch lost with that machine and
   are not redone.
3. **Units that miss their out-of-context margin.** The register bus alone reaches 152.88 MHz on
   the host clock at commit ada847b (`runs/ooc-07-routed-path-fixes`), 22% above 125 and short of
   the third: its limit is the read-out engine's frame word count, `4 + (carried + 3) / 4`,
   formed in the cycle of the header write, which a register of its own would remove. The link
   side cannot be timed alone, because nextpnr's out-of-context mode refuses its DELAYF cells.
   `flow/run_stages.sh` stops a stage after an hour in CI, because `tb/hostrx` ran for more than
   30 minutes once when its receive path failed and its own simulation limit never ended the
   run; the cause of that limit not acting is not found.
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
    contain the register slice. The FFT twiddle operand copies and each link side's copy of the
    scheduler timing stay apart only because read_slang passes `keep` from a process to its
    flip-flops, and no check counts them. The asynchronous FIFOs' registered full and empty
    flags rest on a simulation assertion in every bench that runs a FIFO, not on a proof.
21. **The ODDRX1F simulation model emits a zero-width pulse when its D0 falls.** The HyperRAM
    device model filters it on CK; other event-driven benches watching ODDR outputs could see it.
22. **The MULT18X18D simulation model is the project's own.** It covers the modes that the
    correlation products use (input and output registers on CLK0, default SOURCEB_MODE, signed
    operands) and stops on any other setting, but it was written from the primitive's parameters
    and not compared with a vendor model or a device. nextpnr does not time the product inside the
    block between its input and output registers; the timing database gives 3.05 ns from the clock
    to the product with the input registers alone at the slowest corner it lists, against the
    10.85 ns period. `make pack`, which CI runs, does not run `ecppack`, so a block setting that
    the bitstream database refuses is found only by a full placement run, as SOURCEB_MODE B_INPUT
    was.
