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
| `doc/floorplan.rst` | Where each unit is placed against its pins and the block RAM and multiplier rows, and the link regions proposed with their routed trial |
| `doc/handoff.rst` | The hand-off guide: pin and bank plan, clocks and resets, floorplan, interface budgets with their assumed figures, routed crossing delays |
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
| `make pnr` | Full placement and routing on the committed seed, with timing summary, crossings, hold and a placement picture coloured by unit |
| `make pnr-seeds` | Seeds 1 to 4 side by side |
| `make pnr-grade7` | The same netlist with `--speed 7` on seeds 1 and 2, the starting point of the grade-7 release |
| `make full` | Every stage of `make test`, then the top-level full set, `pnr` and `pnr-seeds` (outside CI) |
| `make images` | Both bitstreams (working image, and fallback image packed with the working image's boot address) and the flash image, with the boot address and the validity record read back against the layout into `images.md` (outside CI) |
| `make four-state` | Icarus run of the synthesized netlist with every flip-flop, written block RAM and I/O register starting unknown, and the control outputs checked from 40 µs (outside CI, about 20 minutes) |
| `make netlist-smoke` | The shortest netlist-safe top-level case in Verilator on the synthesized netlist, frames compared with the model (outside CI, about 100 CPU minutes to build) |
| `make coverage` | The short set with line coverage and a report per folder of `rtl/` of the lines not reached |
| `make hold-probe` | The design that must fail hold, checked against nextpnr and the timing summary (also in CI) |
| `make ooc UNIT=name FREQ=mhz` | Out-of-context timing of one module |
| `make model` | The Rumur model checks of the report hand-off (needs the Debian package rumur) |
| `python3 tools/run_stats.py ...` | The statistical runs of the model, each writing its record under `runs/` |

Build outputs go to `build/`, which is not part of the repository. Stages are redone when the
content of their inputs changes.

## Status

The figures below come from the commits named with each, and every run has its record under
`runs/`. The netlist of this status is a2078783bc23ecd1, synthesized from the RTL of commit
dc41db0, with its fallback netlist from the same sources. `flow/check_crossings.py`, run by
`make pack` and `make pack-fallback`, passes the crossing structure of both. On grade 8 the
committed seed 4 meets every clock, hold, crossing and lock bound (DSP 98.78, host 128.52,
HyperRAM 132.45, left link 141.54, right link 147.67, RGMII receive 146.07 MHz,
`runs/pnr-27-flash-write-stage`), and so does seed 2 (DSP 97.39, host 140.81); seed 3 misses the
host clock (121.83 MHz) on the lost-report unit's cursor, and seed 1 was stopped unfinished.
Fallback seeds 4 and 2 meet every bound; fallback seed 3 misses the host clock and the host to
HyperRAM crossing, and fallback seeds 1 and 5 were stopped unfinished. `make images` packs both
bitstreams from the committed working seed 4 and fallback seed 4, and the flash image checks
pass (`runs/images-07-flash-write-stage`). Release 1.0 is therefore met by a2078783bc23ecd1 on
grade 8. The short set, the unit benches, the netlist smoke test, the four-state run, coverage
and the full set at full length pass on dc41db0 / a2078783bc23ecd1. Grade 7 was not run on
a2078783bc23ecd1. The latest netlist run on grade 7, 7d6dfd048453c0bd (commit d7677ca), misses
the DSP clock on both seeds (84.93 and 91.36 MHz), seed 1 also the host clock and seed 2 the
RGMII receive clock (`runs/pnr-25-grade7-decoder-stages`). Release 2.0 is planned, not built.

| Item | Target | Result | Source |
|---|---|---|---|
| False alarms per index, 8 and 7 antennas, 10,176 noise-only occasions each | at most 1 in 1,000 | worst index 3 in 10,176, 95% upper bound 7.6e-4, met | `runs/stats-false-alarms`, commit 088c9d4 |
| Detection of one user at -10 dB per antenna, delay within one sample, 10,752 occasions per delay set | 99% | all found at uniform delays and at 0, 64, 128 and 192, 95% lower bound 0.9997, met | `runs/stats-detection`, commit 088c9d4 |
| Blanked edge windows, users at 0, 64, 128, 192 | delay within one sample | 100% with the coverage rule, 0 to 0.2% with the larger-set rule | `runs/stats-edges`, commit 088c9d4 |
| Threshold by contributing antennas, four antennas lost | at most 1 in 1,000 per index | 9.8e-5 with the threshold of four, 2.7e-2 with the threshold of eight | `runs/stats-dropped`, commit 088c9d4 |
| Top-level bench, report frames bit-exact on the RGMII pins | every frame equal | 34 of 34 short cases pass, no listed miss: noise, delays, two roots and four occasions, table commits, square wave, +-100 ppm drift, clock stop, three one-antenna link faults, six domain resets with a write in cycle 1, register resets of both link sides with their clocks running (`CLOCKS` 0x1D throughout, `CLOCK_DROPS` 0), two DSP resets, two DSP PLL lock losses, host resets on the pins, in the gap, while a report crosses and with three frames held, capture with read-out, capture FIFO overflow, HyperRAM reset during a capture, PHY management, flash update in the fallback image, single errors injected, host resets on flagged reports after a DSP PLL lock loss, 8 dB noise steps on one and on all antennas, blanked edge windows, an antenna blanked for a slot with mask 0x7F, full-size read-out frames ahead of the reports | short set of commit dc41db0 (38 passed, 0 failed, `runs/top-28-coverage`); `runs/top-11-flagged-host-resets`, `runs/top-07-review-cases`, `runs/top-08-report-resets`, `runs/top-03-link-faults`, `runs/top-04-resets`, `runs/top-05-dsp-reset-mdio` |
| Report latency in the top-level bench | 130.8 us (derived, 130.782 us with the report FIFO's registered empty flag), 150 us (required) | worst 125.598 us on the short set of dc41db0, in `readout_latency` (TC-TOP-07), where a 1,440-byte read-out frame is timed just ahead of the reports of a slot with eight detections | `runs/top-28-coverage` |
| Loss of one antenna link | that antenna leaves from the next occasion, the others bit-exact, rejoin without reset | met for a corrupted lane, an early slot marker, an elastic FIFO underflow and overflow; fault slots compared on fields only | `runs/top-03-link-faults` |
| Reset of each domain alone, access in the first cycle after | every report complete, one per occasion, no transfer accepted in reset | met for link left and right, DSP, host, RGMII receive and HyperRAM; each sweep writes into cycle 1 at its port (5 to 15 writes per case land there), placed from the release that the port sees, and reads the effect back in the DSP, host and RGMII receive blocks (the link and HyperRAM blocks hold read-only registers, so there the read shows that nothing changed) | `runs/top-08-report-resets`, commit b1ddd1d |
| Host reset during reports (TC-TOP-11) | the cut frame sent again whole, every other report once | met for resets on the pins, in the gap after a frame, while a report crosses into the host domain and with three frames held | `runs/top-08-report-resets`, commits f933926, 9d11392 |
| Loss of the DSP PLL lock (REV-17) | every report complete except the one exception of TOP-ER-01 | met alone (`dsplock_report`), with a host reset on the committed report (`dsplock_hostreset`), and with host resets on a flagged report, in the gap after one and on an outage report (`dsplock_flagged_resets`) | `runs/top-11-flagged-host-resets`, commit 8295cec |
| Flagged reports for slots lost to a DSP reset | one complete report per occasion, flagged, then bit-exact | met in mid-slot and while reports leave; the mid-slot case runs past the restart; the `lost_reports` unit bench passes host resets before, in and after a flagged frame's last byte and around an outage slot's half-way point (16 passed, 0 failed) | `runs/top-05-dsp-reset-mdio`, `tb/host`, commits b0defb7, 8512483, a5c9402 |
| HyperRAM capture of one occasion on eight antennas | 92.16 MB/s, about 87 ms | two slots (92,160 bytes) read back byte for byte; the 174-slot full-set case (87.0 ms) passes with read-outs at both ends and across a slot boundary; write rate derived 188.2 MB/s with every latency doubled, 189.9 MB/s over eight bursts in the unit bench | `runs/capture-01-first-runs`, `runs/capture-02-full-capacity` (commit 3f0b4cf), `runs/hram-01-controller` |
| HyperRAM read capture | read data sampled half a beat from RWDS at every edge position that calibration finds, with the taps 20% off | reads on the HyperRAM clock or its 90 degree copy through a DCSC; budget margin 0.87 to 1.00 ns with the device figures assumed; 17 calibration cases pass, DQ 2.0 ns late fails calibration and sets HRAM_STATUS bit 2 | `runs/hram-02-read-capture`, commits e8cd024, abcecb7 |
| Fallback image and update | start the working image only after a complete update | met in the flash bench (update interrupted after each step, five corrupted records) and at the top level (update through host frames, fallback region refused); no device boot run | `runs/flash-01-controller` |
| Hold | met on the committed seed and one other | nextpnr reports hold with clock skew (the probe fails as it must); seeds 2, 3 and 4 of netlist a2078783bc23ecd1 and seeds 2, 3 and 4 of its fallback netlist route with no hold violation; pin paths bounded in the interface timing budgets of the specification | `runs/hold-01-probe`, `runs/pnr-27-flash-write-stage` |
| Combining loop alone, grade 8 | 123 MHz (a third above 92.16) | with the window selection's squares in DSP blocks the whole loop reaches 130.46 and 132.84 MHz on seeds 1 and 2 (017baf8), met | `runs/ooc-01-combining-loop` |
| Other units alone, grade 8 | a third above their clock | met in the records: the register bus at commit 6796e6a reaches 171.4, 170.2, 168.9 and 168.9 MHz on the host clock on seeds 1 to 4 and at least 178.9 on the RGMII receive clock; the extractor 135.37 MHz (d608e55), window selection 182.02 (017baf8), the flash controller 179.66 (75dc092), the HyperRAM controller with its pins 147.84 and 158.88 (abcecb7), the correlation engine 157.51 (6bf6280) | `runs/ooc-09-host-bus-register-pipeline`, `runs/ooc-08-extractor-dsp-blocks`, `runs/ooc-08-window-select-squares`, `runs/flash-02-poll-limit`, `runs/hram-02-read-capture`, `runs/ooc-07-routed-path-fixes` and the other `runs/ooc-*` |
| Whole image, synthesized per unit | 53,400 LUTs, 148 RAMs, 112 multipliers (estimates) | 67,467 LUTs, 200 RAMs, 134 multipliers; flat netlist 65,974 LUTs (79%), 55,910 flip-flops | `utilization.md` of `make synth`, netlist a2078783bc23ecd1 (RTL of commit dc41db0) |
| Line coverage of the RTL by the top-level bench | 90% | 95.1% (5,144 of 5,409 lines) on the short set of the RTL of dc41db0, every folder at 90% or above | `runs/top-28-coverage` |
| Four-state run after reset | no unknown control output | all 23 control outputs known from 40 to 50 us on the synthesized netlist with 45,442 of 55,910 flip-flops starting unknown, 24 passed, the mutant fails; the RTL is refused by Icarus (known issue 11) | `runs/four-state-10-flash-write-stage`, netlist a2078783bc23ecd1 |
| Netlist smoke test | the shortest case passes on the synthesized netlist | `blanked_antenna`: 16 of 16 report frames equal, worst latency 106.414 us as in the RTL | `runs/netlist-10-flash-write-stage`, netlist a2078783bc23ecd1 |
| Both bitstreams and the flash image | both images pack, fallback boots the working image | met on a2078783bc23ecd1 (dc41db0) by `make images`: the working image of the committed seed 4 and the fallback image of fallback seed 4, both meeting every clock, hold and crossing bound, packed by `ecppack`; the fallback boots 0x290000, the record's CRC matches, four mutants caught, 5 passed, 0 failed. Working seed 2 with the same fallback packs and passes too | `runs/images-07-flash-write-stage`, `runs/pnr-27-flash-write-stage` |
| Full set at full length | the stated rates | the 174-slot capture case and the six longer cases pass at full length on dc41db0: 8,017,920 sweep bytes equal at the read-out, every link counter of the eight antennas 0 at the end, one report per occasion over 524 slots (17,476 checks, 11,138 s) | `runs/top-29-full-set` |
| Planted bugs | at least three, one in constraints or flow settings, each caught | 7 live rows caught, among them a clock crossing (M008), a reset (M005), a latency stage (M009) and an I/O setting (M007); M004 and M006 shown equivalent and kept listed (M004 by `flow/mutation/equivalent_m004.sh`, which also fails to prove a control mutant with one synchronizer stage fewer) | `runs/mutation-01-area-rows`, clean-clone CI run of commit 07c841e (11 passed, 0 failed) |
| Report hand-off model check | no loss, fragment or reorder | passes, with one loss case written into the specification; the cycle model's FIFO flags read the second synchronizer stage a cycle later, as built (12 passed, 0 failed) | `make model`, `doc/report_protocol_check.rst`, commit 5f41bee |
| Whole image, logic cells after packing | about 64% (estimate) | 84% (70,317 of 83,640), flip-flops 66% (55,910), block RAMs 96% (200 of 208), multipliers 86% (134 of 156), both DCSCs | `runs/pnr-27-flash-write-stage` |
| Whole image placed and routed, grade 8, committed seed 4 | every clock and hold met on the committed seed and one other seed | met on a2078783bc23ecd1 (dc41db0): seed 4 meets everything, DSP 98.78 MHz (target 92.17), host 128.52 (125), left link 141.54 (120), right link 147.67 (120), RGMII receive 146.07 (125), HyperRAM 132.45 (100), worst crossing 6.83 ns against 8.00, DSP PLL lock to its synchronizer 3.36 ns against 8.00; seed 2 meets everything (DSP 97.39, host 140.81, worst crossing 6.92 ns against 8.33); seed 3 misses the host clock (121.83 MHz, the lost-report unit's cursor) and meets every other bound; seed 1 was stopped unfinished | `runs/pnr-27-flash-write-stage` |
| Whole image placed and routed, grade 7 (starting point of release 2.0) | every clock met at release 2.0 | not run on a2078783bc23ecd1 (dc41db0). The latest netlist run on grade 7, 7d6dfd048453c0bd (d7677ca): seed 1 misses DSP (84.93) and host (102.05), seed 2 misses DSP (91.36) and RGMII receive (123.46); both link clocks met on both seeds (128.44 and 121.68, 120.24 and 128.65), hold and every crossing met; plan in *PRACH receiver specification*, section Grade-7 release | `runs/pnr-25-grade7-decoder-stages` |

The test command that `.ci/run` calls is `make test`. Synthesis of the working and the fallback
image runs in the background beside the other stages, and it is the longest stage when the
machine is loaded. A run from a clean clone with an empty HOME took 21.0 minutes for 07c841e
(11 passed, 0 failed) on this machine with no placement run beside it.

## Known issues

Each item is open and has its reason. The specification lists the open items of the design in
its section Open items, and the review table gives the state of every finding.

1. **Grade-8 margins are thin on some paths and seeds.** On netlist a2078783bc23ecd1 (dc41db0)
   the committed seed 4 meets every clock, hold and crossing bound (`runs/pnr-27-flash-write-stage`)
   with its host clock 2.8% above target (128.52 MHz, the transmitter's frame word count, 2.31 ns
   logic, 5.47 ns routing), its DSP clock 7.2% above (98.78 MHz, the DSP register block's local
   address into its held read word, 1.65 ns logic, 8.47 ns routing) and its worst crossing at
   6.83 ns against 8.00 (host to left link). Seed 2 meets everything with its DSP clock 5.7% above
   target (97.39 MHz). Seed 3 misses the host clock at 121.83 MHz on the lost-report unit's
   slot-start flag into its cursor slot register (1.84 ns logic, 6.37 ns routing), and fallback
   seed 3 misses the host clock (118.48 MHz, a bridge's read data reset) and the host to HyperRAM
   crossing (9.98 ns against 8.00, the host reset through the HyperRAM bridge's target reset into
   a FIFO's reset synchronizer). Fallback seed 4 meets the host clock with 3.8% (129.74 MHz). The
   margin of a third given to units timed alone is not reached by the whole image on any clock.
2. **Router1 takes one to five hours per seed, and some seeds do not finish.** On
   a2078783bc23ecd1 the committed seed 4 needed 18,689 s and seeds 2 and 3 5,332 and 9,993 s,
   and fallback seeds 2, 3 and 4 4,321, 7,561 and 15,009 s, beside eight other placement runs,
   the simulations and a clean-clone CI run; seed 1 (29,414 arcs open after 18,568 s) and
   fallback seeds 1 and 5 (1,298 and 51,877 arcs open) were stopped unfinished at 00:48
   (`runs/pnr-27-flash-write-stage`). Router1 does not say where its open arcs lie. Router2 was
   last run on seed 4 of netlist 0dcfa6dbb58d27e5 and was stopped after six iterations with
   29,398 wires overused; its congestion map puts 58% of its counts in the central third of the
   die, and 57% of them on nets of the extractors, FFT lanes and accumulators
   (`runs/pnr-18-fifo-fetch`). That is router2's picture, not the region that holds router1's
   tails, and router2 was not run on a2078783bc23ecd1.
3. **Out-of-context margins rest on few seeds, and the link side cannot be timed alone.** The
   register bus alone reaches 168.9 to 171.4 MHz on the host clock on seeds 1 to 4 of commit
   6796e6a (`runs/ooc-09-host-bus-register-pipeline`), above 167 but with 0.07 ns left on seed 4,
   at block RAM outputs of the request and read-out buffers that Yosys maps without the block's
   output register. The transmit arbiter's registered word (a5c9402) was not timed alone. The
   link side cannot be timed alone, because nextpnr's out-of-context mode refuses its DELAYF
   cells.
4. **The HyperRAM read capture rests on assumed figures and models of the project's own.** Reads
   are sampled on the HyperRAM clock or its 90 degree copy through a DCSC (e8cd024, abcecb7), and
   the budget leaves 0.87 to 1.00 ns with every device figure assumed, among them
   0.15 ns PLL phase error, 0.25 ns duty-cycle distortion, 5% between the nine delay lines and
   0.10 ns between the two DCSC paths. The DCSC simulation model is the project's own and covers
   one mode, the simulation samples without a set-up or hold window, the calibration cannot tell
   a delay line shorter than 2.5 ns (only the CR0 read-back catches a setting that fails), and a
   recalibration that fails after start-up keeps serving reads with bit 2 of `HRAM_STATUS` set.
   Both DCSCs of the device are used.
5. **The flash controller's register reads are decoded in one cycle from the far side of the
   die.** Its writes pass a register stage by the controller, but its status word and page buffer
   read address still come from the host block's flash port registers within one host cycle, on
   a path that crosses the die with no register between. It limits no finished seed of
   a2078783bc23ecd1, working or fallback (`runs/pnr-27-flash-write-stage`), so its margin depends
   on the placement.
6. **Capture length.** CAP-FN-02 limits a capture to 174 slots (87.0 ms, 8,017,920 bytes), the
   requirements' figure, although the part holds 182 slots (91.0 ms). The specification records
   both and the arithmetic. Read-out packs one byte per host cycle, about 30 µs per 1,440-byte
   frame. A capture start within a few cycles of a read-out request lets both run, and the
   capture can overflow when that read also needs a calibration.
7. **Flash and multi-boot are unproven on a device.** Every step of the configuration logic is
   assumed. A working bitstream with a valid record that the device refuses would make the
   fallback image reload it in a loop. The controller does not enforce the update order of
   HST-FN-08 (the documented host sequence does), and `RECONFIGURE` repeats the check once per
   power-up. The status poll limits (bd8077a) rest on assumed part times of 3 ms for a page
   program and 400 ms for a sector erase, and their bench case was written with the RTL it
   checks. The top-level flash case enables no occasion, because the bench cannot follow reports
   sent again after the host resets it uses.
8. **Flagged reports** rely on frame sync keeping its slot grid through the outage. A host reset
   that clears flagged reports from the frame store makes the host domain form them again from the
   positions it keeps until each frame's last byte has left the pins (`dsplock_hostreset`,
   `dsplock_flagged_resets`). An outage slot formed again takes the committed table as it stands
   then, an outage slot whose half-way point passes while held reports are formed again is
   flagged once the re-forming is done, and a new run waits for its first slot start until no
   flagged report is held. The unit
   bench of `lost_reports` releases host resets before, in and after the cycle in which a flagged
   frame's last byte leaves, with the store full, with a report in the register slice, after a
   table commit between two formings, and on each cycle within 6 of an outage slot's half-way
   point (16 passed, 0 failed).
   The bench's store and transmitter are its own models with 30-cycle frames. A host reset lasting
   past a slot boundary while reports are formed is not simulated, and the half-way case is not
   run at the top level, where it needs positions held until a few µs before a half-way point. The
   lost-slot copy uses 32-bit counters (about 900 LUTs).
9. **A DSP reset followed by a host reset before a committed frame has left loses that report.**
   The Rumur models found it; the specification states it as the one exception to complete
   reports.
10. **Reset and link-fault cases have limits.** The host resets of TC-TOP-11 are forced on the
    reset request line, and a host PLL lock loss is not simulated, because it also resets the
    link sides and the lost-report unit. The copy rule of TC-TOP-11 is timed from the 12-byte gap
    of the specification. Writes into cycle 1 of the link and HyperRAM blocks can show only that
    nothing changed, because their registers are read-only. A link side's register reset lasts
    19.8 µs with its bring-up. The link-fault cases compare the fault slots on fields only, some
    counter reads are checked as ranges, and a realignment is seen only through the framing count.
    TC-TOP-07 covers one traffic pattern (eight slow decisions), and the DSP-reset part of
    TC-TOP-09 (`noise_step_reset`) runs in the full set only. The top-level bench does not model the device's
    global set/reset, so flip-flops hold Verilator's zero until the first edge of their domain's
    clock. The PLL model raises `LOCK` 8 reference periods after its outputs start (the device
    takes much longer), so every domain reset, `rst_power` included, is asserted on its own clock
    before its release, and `tb/top/power_up_checks.sv` fails a run in which one is not.
11. **The four-state run is not done on the RTL, and coverage counts the short set only.** Icarus
    13's parser stops at the named assignment patterns of the scheduler's packed timing struct
    (`rtl/sched/occasion_sched.sv`) and at `case ... inside` (`rtl/top/dsp_core.sv`), ten error
    lines on dc41db0 (`runs/four-state-10-flash-write-stage`). When its parser still passed the
    RTL, Icarus also refused a function returning an unpacked array as a localparam
    (`rtl/link/link_decode.sv`) and ended elaboration with an internal assertion at loop-indexed
    member selects of packed-struct arrays (`rtl/sched/occasion_sched.sv`); whether those still
    stop it, and what lies behind them, is not known while the parser stops first. The four-state run therefore uses the synthesized netlist with a flip-flop model
    that has no start value (`runs/four-state-01-netlist`). The unit benches do not write
    coverage. The netlist model takes about 100 CPU minutes to compile, so the smoke test stays
    outside CI.
12. **Grade 7 is planned, not built.** Grade 7 was not run on a2078783bc23ecd1. The latest
    netlist run on grade 7, 7d6dfd048453c0bd (d7677ca), misses the DSP clock on both seeds
    (84.93 and 91.36 MHz, in the combining engine's profile stores), seed 1 also the host clock
    (102.05, the capture's ready level into the read-out engine's request enable, 8.72 ns of
    routing) and seed 2 the RGMII receive clock (123.46, the receive FIFO level into the frame
    FIFO's full flag); both link clocks, the HyperRAM clock, hold and every crossing meet on both
    seeds (`runs/pnr-25-grade7-decoder-stages`). *PRACH receiver specification*, section Grade-7
    release, plans the changes with their latency and growth from its starting point; of them,
    the scheduler's timing, the link row's lane registers and decoder stages and the extractors'
    timing copies are built.
13. **Assumptions not checked on hardware:** the bit order of IDDRX2F and IDDRX1F outputs, the
    eye centre found by lane training without jitter, bank 8 at 3.3 V, the RGMII receive clock
    insertion delay (2.2 ns) that the receive input delay cancels, the DCSC switching and
    insertion delay, and every device figure of the HyperRAM, flash and PHY management budgets.
14. **Model margins:** detection at -10 dB has about 9 dB of margin, so the 99% figure does not
    show small losses. A user in the adjacent occasion is tolerated up to 26 dB per antenna.
15. **Accumulator saturation never acts** for legal inputs (largest sum 270,936), so the
    saturating add is kept for the requirement but not exercised by any bench.
16. **The planted-bug table holds nine rows, seven live**, and every live row runs in each CI run,
    so CI time grows with the table. The area draw can pick module parameter defaults, which gave
    one equivalent row (M006).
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
    contain the register slice. The register copies kept apart (each link side's and each extractor's copy
    of the scheduler timing, the DSP register block's two address copies) stay apart only
    because read_slang passes `keep` from a process to its flip-flops; `flow/check_copies.py`,
    run by `make pack` and `make pack-fallback`, fails when a copy is missing or shares a
    flip-flop with another, and it passes on a2078783bc23ecd1 and its fallback netlist. The
    scheduler's timing formed a second cycle ahead is
    checked against its own timing in every cycle, and the scheduler bench fails with the release
    flag's current value in the second step; with the relock flag's current value in place of its
    next value the bench still passes, since the two differ only when a misplaced pulse arrives in
    the cycle before a slot's last cycle, which no case places there. The decoder bench checks the byte, control flag and both error outputs of all 2,048 code and disparity pairs but not the comma and fill flags, which only the side bench exercises through framing. The asynchronous FIFOs' registered full and empty
    flags rest on a simulation assertion in every bench that runs a FIFO, not on a proof. The
    extractor's half-band centre fetch has no slack left, so any further cycle between its pair
    steps and the accumulation must move the fetch with it. Two branches of `lost_reports` are reached by neither the
    short set of dc41db0 (`runs/top-28-coverage`) nor the unit bench (`runs/top-18-coverage`;
    `rtl/host/lost_reports.sv` is unchanged since): the cursor's
    move at a slot start when it lies behind the run, and the start of a DSP reset with the cursor
    ahead of the run. Whether either state can arise was not established.
21. **The ODDRX1F simulation model emits a zero-width pulse when its D0 falls.** The HyperRAM
    device model filters it on CK; other event-driven benches watching ODDR outputs could see it.
22. **The MULT18X18D simulation model is the project's own.** It covers the modes that the
    correlation, extractor and window-selection products use (input and output registers on
    CLK0, default SOURCEB_MODE, signed operands) and stops on any other setting, but it was
    written from the primitive's parameters and not compared with a vendor model or a device.
    nextpnr does not time the product inside the block between its input and output registers;
    the timing database gives 3.05 ns from the clock to the product with the input registers
    alone at the slowest corner it lists, against the 10.85 ns period. `make pack`, which CI runs,
    does not run `ecppack`, so a block setting that the bitstream database refuses is found only
    by a full placement run. The DP16KD model used by the netlist runs is checked only by those
    runs.
23. **The link regions are a proposal.** On seed 4 of fc5ccd4 both link clocks met with a region
    for each side (133.46 and 130.46 MHz), but the DSP clock (78.51 MHz) and the HyperRAM clock
    (92.49 MHz) missed because the scheduler and register bus moved away, and a region for the
    left side alone did not finish routing (`runs/pnr-09-floorplan`). They are not in the
    committed flow.
24. **Placement against the pins.** The flash SPI registers are placed more than 100 tiles from
    bank 8, and no run times that distance against the SPI budget (the read side has about 10 ns
    of margin). `hram_cs_n` passes an inverter after its register, although the specification
    says that it comes straight from a register. The `mdc` and `mdio` flip-flops sit about 24
    tiles from their pins, harmless at their timing.
25. **Block RAM outputs still feed logic in the same cycle.** The window selection's
    delay store and the register bus FIFOs feed their next register directly. The derivation's
    window-selection figure is 9 cycles above what the RTL takes (162 against 153), and a lane
    needs 129 cycles to read a window out while the FFT lane delivers one every 128, so each
    round of a burst adds one cycle, up to 10.
26. **The crossing check is structural and gives no MTBF.** `flow/check_crossings.py` passes a
    crossing only through a first synchronizer flip-flop with no logic ahead and nothing but the
    next stage behind, through a reset synchronizer, or through an allow-list entry that names
    its row of the crossing table. It cannot tell whether a listed bus is held still while it is
    sampled, whether a Gray pointer changes one bit at a time, or whether a value synchronized
    bit by bit is static. Three entries (the bridge write flag, the read command and the MAC
    address) match on one side and the receiving domain only, because Yosys names those
    registers after neighbouring nets, so they accept any source of that domain. Pins sampled by
    I/O registers are not traced, a `DCSC` select driven from one of its input clocks passes, the
    three-stage rule is enforced only where the table's row asks for three, reset polarity is not
    checked, and routed delays come from the timing summary. No MTBF is derived for any
    synchronizer.
