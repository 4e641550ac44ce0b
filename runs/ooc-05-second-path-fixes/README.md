# Units alone after the fixes of the second routed image, grade 8

The routed image of `runs/pnr-05-full-image` ends each missed clock in a path of 9 to 11 LUT
levels or in a select placed far from its registers. Those paths were cut in the RTL, and each
unit that holds one was then timed alone with `make ooc UNIT=name FREQ=...`, which synthesizes
the unit with `synth_ecp5 -nowidelut` and places and routes it with `nextpnr-ecp5 --85k
--package CABGA381 --speed 8 --out-of-context`, seed 1. Other seeds were run with nextpnr on the
same netlist and `--seed N`. The target is a third above the unit's clock: 160 MHz for the link
clock, 167 MHz for the host and RGMII receive clocks and 123 MHz for the DSP clock. `host_bus`
was timed with a target per clock (`FREQ=clk_host=167,clk_left=160,clk_right=160,clk_dsp=123,clk_hram=133,clk_rx=167`).

| Unit | Clock | Commit | Fmax by seed (MHz) | Limiting path |
|---|---|---|---|---|
| `link_core` | link | 64d1612 | 158.68 | deskew front tags through the choice into the buffer load |
| `link_core` | link | bf278ca | 162.68 | block RAM output of a lane decoder |
| `host_bus` | host | bf278ca | 138.89 | transmitter step from the header into the data region |
| `host_bus` | host | 8b8b689 | 133.64 | pad length formed from the read-out engine's word count |
| `host_bus` | host | d30469d | 168.07 | transmitter byte select |
| `host_bus` | RGMII receive | d30469d | 148.08 | receive frame FIFO write pointer (missed margin) |
| `host_port` | host | 64d1612 | 139.65, 134.81, 139.84 | crossing read into the store's accept |
| `host_port` | host | 6e0f8c2 | 148.06, 139.16, 134.93 | lost-slot table select into `out_valid` |
| `host_port` | host | f2d7af8 | 150.92, 163.03, 170.62 | store commit into the lost-slot cursor (missed margin on seeds 1 and 2) |
| `corr_engine` | DSP | 26356f0 | 118.81, 137.12 | correlation scheduler's head select into the set load |
| `corr_engine` | DSP | 806b28a | 157.36, 160.54 | inverse FFT twiddle multiplier |
| `extractor` | DSP | 64d1612 | 128.8, 127.2 | |
| `extractor` | DSP | 8b1c04d | 127.3, 125.0 | block RAM outputs of the mixer and half-band filter |
| `occasion_sched` | DSP | 64d1612 | 134.3, 145.2 | |
| `occasion_sched` | DSP | 8b1c04d | 148.2, 140.3 | register read-back, relock detection |
| `corr_lane` | DSP | 64d1612 | 161.1, 167.1 | |
| `corr_lane` | DSP | 8b1c04d | 160.3, 164.0 | inverse FFT twiddle multiplier |
| `window_engine` | DSP | 26356f0 | 147.69 | |
| `accum_bank` | DSP | 26356f0 | 143.51 | |
| `combine` | DSP | 26356f0 | 136.30 | |

## Causes and fixes

The link sides ended in the antenna writer. Its choice of what to write compared the two lanes'
front tags and fed the deskew buffers' load logic in the same cycle. The writer now registers its
pops, chooses only when no pop is in flight (a pair takes four cycles against 7.5 per lane
sample) and decodes the slot marker before a sample enters its buffer. The link bridges give
their blocks three cycles, and the first copies the address beside the side's status.

The host clock ended in the report store, where the crossing's read logic, the lost-slot table
select and the store's accept formed one path. A two-entry register slice with a registered
ready now sits in front of the store, each word carries its flagged bit through it, and the
store's own ready is a register. The lost-slot reports take their table entry from a register one
cycle after each cursor move. The domain reset requests come from flip-flops with the old timing,
which also removes a combinational path into the DSP reset synchronizer's asynchronous input.
The transmitter forms its region lengths during the preamble.

The DSP clock ended in an extractor's comb feed multiplexer placed far from both of its registers
and, on another seed, in the scheduler's 20-bit release compare. The feed multiplexer is now
registered with the feed started one cycle earlier, the scheduler keeps a release flag and a
last-sample flag beside its counters, and every lane multiplier has its own copy of both
operands. Yosys merges identical flip-flops unless the process carries `keep`; the attribute on
the variables alone did not keep the copies apart. The correlation scheduler registers the
job counts of the set at the head of its queue.

The extractor alone gains nothing, because its comb path appears only in the whole image, where
the multiplexer was placed 60 rows away.

## Checks

Unit benches passed on each commit before its figures were taken (`tb/link`, `tb/hostrx`,
`tb/host`, `tb/extract`, `tb/sched`, `tb/corr`), and the top-level short set passed on 26356f0
and 3f0b4cf (23 cases each). Each new simulation check was seen to fail on a mutated design:
the registered reset request made one cycle late, the release and last-sample flags compared
against a wrong count, the scheduler's forwarded head removed, the lost-slot entry's clear
removed on a skipped occasion. The copies of the lane operands were counted in the synthesized
netlist (no operand register drives two multipliers). Hold and grade 7 were not run alone.
