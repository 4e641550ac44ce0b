# Top-level testbench

The testbench drives the pins of `prach_top` from a C++ event scheduler and compares every report
frame on the RGMII transmit pins with the bit-exact model. The model of `prach_top` is built by
Verilator with `--timing`, because the ECP5 primitive models in `sim/ecp5/` use delays. The
scheduler keeps its own events in femtoseconds, the time precision of those models, and
interleaves them with the model's own time slots (`nextTimeSlot`).

The scheduler drives these pins:

| Pin | Stimulus |
|---|---|
| `ref_clk` | 30.72 MHz, exact period |
| `frame_sync` | One pulse of two reference half periods every 10 ms, 1 ns after a reference edge |
| `clk25` | 25 MHz crystal |
| `left_clk`, `right_clk` | 240 MHz forwarded clock of each side, one edge per bit, with the side's drift and clock stops |
| `left_lane`, `right_lane` | Every bit of the 16 lanes from the lane files, with each lane's skew |
| `rgmii_rxc`, `rgmii_rx_ctl`, `rgmii_rxd` | 125 MHz receive clock, with register requests that the PHY delivers with its own clock delay |
| `flash_miso` | Held low |

Time zero of the stream is the first frame-sync edge, placed 2,458 reference half periods
(40 µs) after power-up, so that both PLLs have locked, the resets have been released and an
initial table has been written. Slot k of the stream starts at the pins at k x 500 µs, and the
scheduler in the design counts that slot as k.

Every table of `table.txt` other than the reset table is written as one register request
(*PRACH receiver interface*, section Register request and response) with the four occasion
entries, `GLOBAL`, the eight thresholds and a write of 1 to `COMMIT`. The initial table is sent
10 µs after power-up and must be answered before the first frame sync. A commit for slot S is
sent 100 µs into slot S - 1 and must be answered before slot S starts. Every access must be
answered OKAY. The run ends as soon as a request is overdue, because every later report would
then be compared with the wrong table.

## Scripted requests and pin models

A case may list register requests under `requests`, each with its stream time `at_us` (time
zero is the first frame sync, two lead slots before case slot 0), an optional `deadline_us`, a
`label` and its accesses. An access is `{"op": "write", "address": A, "data": D}` or
`{"op": "read", "address": A, "mask": M, "value": V}`, and `expect` gives the answer it must get
(`OKAY`, the default, `SLVERR` or `ANY`). A read answered OKAY must return `V` in the bits of `M`.
The generator writes them into `requests.txt`, and the bench sends each one not before its time,
in time order with the table requests. A scripted request without a deadline must be answered
before the run ends, and the run lasts at least 100 µs past the last one. A scripted write of
bit 1 or 2 to `RESET` is treated like a link reset of a sweep (section Reset sweeps): the
side's four antennas are lost from the write, and each join slot that the rejoin bound allows
after it is listed as an outcome.

Devices on the other pins are pin models (`tb/top/pin_model.h`). `tb/top/models.cpp` creates
each model whose configuration file the stimulus folder holds. A model drives its inputs at
its own events, watches its outputs after every evaluation, may queue frames on the RGMII
receive pins, takes the transmitted frames that are its own and keeps the run going while it
waits for them. The model is built with `--pins-inout-enables`, so for an inout pin `X` the bench
drives `X` and sees the design's `X__out` and `X__en`. SystemVerilog checks in
`tb/top/*_checks.sv` are bound into the design and compiled into the model.

### Capture read-out

A case with a `capture` entry (occasion, first case slot and slot count) or with `readouts`
gets `capture.bin`, the part's contents after the capture as CAP-FN-01 stores the model's
channel samples, and `readout.txt`. The read-out model (`tb/top/readout_model.h`) then sends
each read-out request of `readouts` at its stream time, or a sweep of the whole capture in
frames of `frame_bytes` with two requests in flight, and compares every data frame with
`capture.bin` byte for byte, padding and status included. A case with `hram_stall` writes
`capture_stall.txt`, and `tb/top/capture_checks.sv` then forces `hram_cmd_ready` low for
`length_us` after `after_bursts` write bursts. A case with `"full_only": true` runs in the full
set only.

A case with `readout_ahead` gets `readout_ahead.txt`, and the pin model
`tb/top/readout_ahead_model.h` then times full-size read-outs of the capture so that each data
frame starts `lead_us` before a chosen report would start. It takes that start from the same
occasion in `reference_slot`, a slot without read-outs, and the time from a request to its data
frame from a `probe` read-out sent while no report is due. Because both are measured in the run,
the timing follows any change of the design's latency. The model compares each data frame with
the capture and fails the run unless the chosen report is the next frame, starts within 20 byte
times of the data frame's end and waits behind the whole frame, less `lead_us` and 0.75 µs.

## Interferers and statements

Besides users, a case may list `pulses` (wideband noise bursts), `steps` (a lasting change of
the noise level from an input sample on), `squares` and `tones`. A tone is a continuous wave at
`kf` (in units of 30 kHz, like an occasion's `kf`) with `level_db` against the noise power of one
occasion band, from input sample `start` for `length` samples of its slot. Put a tone in the
guard band of an occasion to blank every window of that channel. Tones draw nothing from the
noise generator, so a tone leaves the other samples of the case unchanged.

A case may state under `expect` what its reports must show, so that a case whose stimulus no
longer does what its title says fails at generation instead of passing on equal frames. The
generator checks each statement against the model's reports and stops with the differences.

| Key | Meaning |
|---|---|
| `slot`, `occasion` | Case slot and occasion, or a list of occasions (all four by default) |
| `mask`, `n_used` | Antenna mask and contributing antennas of the report |
| `blanked` | Blanked windows per antenna, as a count or a range `[low, high]` |
| `blanked_others_max` | Most blanked windows of each antenna that `blanked` does not list |
| `detected`, `delay` | Per root slot, the detection flag and the delay within one sample (`null` for either) |
| `ratio` | Per root slot, a range `[low, high]` for `256 x power / floor`, which places the peak between two thresholds of the table |

## Link faults

A case lists the faults of its links under `faults`, each with its case slot and the frame of
that slot where it begins. The generator applies them to the lane streams of the link model.

| Kind | Fields | Effect |
|---|---|---|
| `stop` | `side`, `duration_us` | The side's forwarded clock stops for that time |
| `invalid` | `antenna`, `lane`, `char`, `count` | `count` characters from character `char` of the frame are sent as a code that is invalid in both disparities |
| `realign` | `antenna`, `lane`, `char` | Five characters from `char` carry two commas 3 bits off the character boundary and then two on it, so the lane realigns away and back |
| `shift` | `antenna`, `frames`, `chars` | Each of `frames` frames gets `chars` more fill characters on both lanes (fewer when negative), 0 to 9 in all |
| `bit`, `crc`, `comma`, `sequence` | `antenna`, `lane`, `char`, `bit` | As in the link bench |

The model deframes every lane as the receiver does and places each frame at its time without
the shift. A shift of `c` characters moves the antenna's later frames by 0.64 `c` sample
periods. When the slot marker of a shifted antenna is more than 31 periods off, the whole slot is
lost. When a frame of a joined slot is more than 86 periods late, so that the elastic FIFO runs
dry, or more than 170 periods early, so that it overflows, the rest of the slot is lost from that
frame on. An antenna that loses a sample stays lost to the end of that slot and is joined at
the next slot start whose first sample it delivers, which is also the link side's rule. It enters
the mask a slot later. A slot in which a loss begins inside the slot is compared fields-only,
because the model places the loss only to the frame. A loss from a slot start, as for a marker
outside the window, leaves the slot bit-exact.

A case with the key `counters` also gets one scripted request per antenna, 150 µs before its
last slot ends, that reads `CODE_ERRORS`, `DISPARITY_ERRORS`, `CRC_ERRORS`, `FRAME_ERRORS`,
`FIFO_OVERFLOWS`, `LINK_UNDERFLOW` and `LINK_MARKER`. Every one of them must read 0 unless
`counters` lists it as `{"antenna": A, "name": N, "min": L, "max": H}`. A listed counter without
`min` and `max` is read but not checked. A read compares the masked data with one value, so a
range is checked as the smallest aligned range of counts that holds it. The generator prints
each such range (20 to 26 is checked as 16 to 31, for example).

## Reset sweeps

A case with a `reset_sweep` entry resets one domain through `RESET` in a series of pairs. The
generator writes the schedule into `reset_sweep.txt`, and the pin model `reset_model.h` sends
it. Each pair is a write of the domain's bit, one swept access, and a later request that must be
answered OKAY with its values.

Only the first swept access is sent at `access_us`. The model places every later one from the
cycles at which the pairs before it landed, counted from the release that the port saw: it takes
the median of their send times for cycle 0 and adds the pair's target cycle, one `step_ns` (8 ns,
one host or RGMII byte time) per cycle. The targets repeat 1, 0, 1, 2, 1, -1, 1, 3, so half the
pairs aim at cycle 1 and the sweep follows the end of the reset when a design change moves it.
The median is taken because the release moves by a cycle or two with the phase of the domain's
clock, and by much more when a DSP reset waits for the report path.

A swept write gets its own value in every pair (`step_mask` selects the field that counts the
pairs). With `readback`, the later request also reads the written register, which must hold the
pair's value when the write was answered OKAY, and otherwise the reset value when the reset clears
it (`"cleared": true`) or the value before.

| Key | Meaning |
|---|---|
| `domain` | `left`, `right`, `dsp`, `hyperram`, `receive` or `host` |
| `slot`, `offset_us` | Case slot and offset of the first reset request |
| `pairs`, `period_us` | Number of pairs and their spacing |
| `access_us`, `step_ns` | Send time of the first swept access after its reset request, and the cycle length |
| `later_us` | Send time of the later request after its reset request |
| `access`, `later` | The swept access and the accesses of the later request, as in `requests` |
| `readback` | `mask`, `reset` and `cleared` of the register that a swept write sets |

`reset_checks.sv` is bound into the design. It counts the cycles at the domain's port from the
release of the reset that the port sees, and reports to the model every access that arrives in
reset or within 64 cycles after it. The model gives each arrival to the pair whose swept access
it follows, prints one line per pair with the cycle and the answer, and fails the run unless
every pair has one arrival, one arrival at least falls in cycle 1 and every answer is one that
*PRACH receiver interface*, section Where requests meet, allows. For a link side, the generator
expects its four antennas to be lost from the first reset and lists each join slot that the
rejoin bound allows after the last one. For the DSP domain it expects the flagged reports of
HST-FN-05 in place of the slots that the reset prevents.

The same file holds assertions that hold in every case. No register bridge may pass an access
or raise its request while its target domain is in reset, nor use the target's register port
then. No FIFO (the elastic FIFOs, the report FIFO and the receive frame FIFO) may accept a write
or a read while either of its sides is in reset, and the DSP side of the report path must keep
`rep_ready` low during a DSP reset. A failed assertion stops the run.

## Report path resets

A case with `report_resets` places resets at points of the report path that
`report_reset_checks.sv` finds in the design, so they follow the reports wherever a change of the
pipeline moves them. Each entry names a report by its case slot and occasion.

| Key | Meaning |
|---|---|
| `reset` | `host` holds the host domain's reset request for 256 host cycles, as a write to `RESET` does. `dsp_lock` forces the DSP PLL's `LOCK` low for `length_ns`, with its clock running. |
| `at`, `offset` | `pins`: byte `offset` of the report's frame at the transmitter, from the first preamble byte, where 90 to 101 are the gap after the frame. `crossing`: word `offset` of the report written into the report FIFO. `commit`: the commit of the report in the frame store, which must then hold at least `offset` frames. |

A host reset is forced on the request line because one written to `RESET` starts only after its
own response has left, so it never meets a report frame on the pins, and a loss of the host PLL
lock also resets the link sides and the lost-slot reports. The generator treats a `dsp_lock` entry
as a DSP reset where the reports of its slot leave, with the outcomes of `dsp_reset`,
`reports_before`.

The module tells the bench when each host reset begins and how many frames of the store it
loses: those committed before a DSP reset and the flagged ones, unless the frame has already left
the pins. The checker then takes a frame cut by a host reset when it is the start of the next
expected report, and a second copy of the last report when the host reset began after its last
byte and before its gap had left (HST-FN-03), except for a flagged report, which has no
acknowledgement. It requires exactly the lost frames committed before a DSP reset to be missing.
The flagged ones must be formed again and arrive in their place. A placement whose event never
comes fails the run.

## Checks

The RGMII monitor samples the low nibble and TX_EN on the rising edge of `rgmii_txc` and the
high nibble on the falling edge. Every frame must have seven preamble bytes, the SFD, a correct
FCS and TX_ER low. A register response must answer a request that is still open, echo each
access and answer it OKAY. A report must have 82 bytes from the destination address to the FCS
and equal the next frame of `expected_frames.hex` byte for byte. A frame that is not in the list
at that point, a frame of the list that is passed over and a frame that never arrives are
failures. A frame whose comment ends with `fields-only` is compared on its header, type word,
slot count, occasion, generation, link loss flag, antenna mask and lost mask only.

After a clock stop, the side retrains before its antennas join, and *Antenna link*, section Loss
and rejoin, only bounds the slot of the join. The generator then writes one list of frames for
each join slot within the bound into `expected_frames.hex`, each list begun by a line
`# outcome NAME`, and the lists for a join one slot before and one slot after the bound into
`expected_outside.hex`. The bench compares every frame with each outcome and passes when all
frames match one of them, which it names in the line `outcome NAME matched`. When none matches,
it prints the failures of each outcome.

After a DSP reset the slot count starts again at 0, so a frame comment may add `stream N`,
the slot of the stream that the report belongs to, and `flagged` for a report that stands in
for a slot lost to the reset. The generator takes the reset from a scripted write of 1 to
`RESET` bit 0. It lists the old run up to the reset, the flagged reports of the slots up to the
next frame sync from the reset table, and the new run from a fresh receiver model whose slot 0
is lost, as after power-up. When the write falls where the reports of the slot before may
leave, it writes one outcome for each number of those reports sent ahead of the reset, or for
the numbers that the case lists under `dsp_reset`, `reports_before`. A flagged report has no
latency bound. `tb/top/dsp_reset_checks.sv` fails the run when a DSP reset begins with a report
held on the DSP side while the DSP PLL is locked, and prints how long each register-requested
reset waited.

`tb/top/power_up_checks.sv` follows each domain reset at the edges of its own clock from
power-up: the power-on, host, DSP, HyperRAM and RGMII receive resets and, on each link side,
the side reset, the counter reset and the side's copy of the DSP reset. The run fails when the
domain's clock has an edge at which the reset and its synchronizer input are both low before the
reset was ever high, when a reset fed by a PLL lock or a clock watch finds its input already low
at the first edge, and when one of the first five is still held at the first frame sync. Each
reset prints how many edges it was held.

A case with a `phy` entry gets a `phy.txt` and with it the PHY management model of
`tb/top/mdio_model.h`. It answers at its PHY address from its register file, applies writes,
drives read data 300 ns after each rising edge of `mdc` unless `delay_ns` says otherwise, and
checks the frame format, the MDC period and high and low times, the set-up and hold of the
master's data, that the two sides never drive `mdio` together, the number of frames and the
register values listed under `expect`.

The latency of each report runs from the end of a zero-delay preamble of its slot at the pins
(450 µs after the slot start) to the falling edge of `rgmii_txc` that carries the last FCS
nibble. The bound is the total of *PRACH receiver specification*, section Latency, which is
written once in `top_bench.cpp`. The runner fails when the two differ.

`tb/top/latency_checks.sv` prints the stages of every slot in lines that begin with
`latency stages:`. They give the DSP slot start, the `acc_done` and `prof_done` strobes of set L,
`release_valid` and the moment each report leaves the DSP side, in µs after the same reference
as the latency, so that you can set them beside the stages of the derivation.

## Flash model

A case whose JSON holds a `flash` key gets a `flash.txt` in its stimulus folder, and the bench
then runs the 25-series flash model of `tb/top/flash_model.h` on `flash_cs_n`, `flash_mosi`,
`flash_miso` and the pin of the `USRMCLK` model. The file holds one line each:

| Line | Meaning |
|---|---|
| `layout WORKING RECORD REGION` | First byte of the working region and of the record sector, and the region size, in hex |
| `erase ADDRESS BYTES` | Bytes that start out erased |
| `program ADDRESS HEX` | Bytes that start out programmed, after the erases |
| `start 0` or `start 1` | Whether `prog_n` must be pulled by the end of the run |

Program and erase take 20 µs and 40 µs in the model, so that an update fits a short run. The
model fails the run on a program or erase without write enable, a program across a page
boundary, a command other than read status while busy, a read of a byte that is neither erased
nor programmed, a program or erase below the working region, a command cut inside a byte, a
pull of `prog_n` while its own content holds no valid record, and a pull that does not match the
`start` line. It sees the pull through the probe of `tb/top/flash_checks.sv`, because `prog_n`
is an open-drain output that the model reads as a plain value. The probe watches from the first
power-on reset, because until then the flop behind `prog_n` holds the simulator's zero, which
reads as a pull.

A case JSON may name parameters of `prach_top` under `parameters` (for example
`{"FALLBACK": 1}`), and the runner builds one model for each parameter set that the cases name.
`tests/cases/top_flash.json` is written by `tools/gen_flash_case.py`. It runs the fallback image
on a flash whose record is corrupted, checks that a program and an erase at 0x1000 are refused,
and updates the working region through host frames. After each step it writes a host reset to
`RESET`, which starts the flash check again, and reads `FLASH_BOOT`. The occasion table of the
case enables no occasion, because a host reset would send every unacknowledged report again.

## Running

You run the short set, which CI uses, or the full set from the repository root:

```
make -f tb/top/top.mk top-short
make -f tb/top/top.mk top-full
python3 tb/top/run.py short --cases noise delays --jobs 4
```

The runner builds the model under `build/tb_top/model-<hash>/`, writes the stimulus of every
`tests/cases/top_*.json` with `tools/gen_top_stimulus.py` under `build/tb_top/stimulus/`, runs
the cases side by side and leaves one log per case under `build/tb_top/runs/<set>/`. The short
set cuts each case to its first two slots (six for `top_clockstop`, so that both ends of its
rejoin bound are seen, and four for `top_commits`, so that its three commits are seen). A case
may set its own short length with `short_slots`, as the link fault cases do so that the
rejoin and the slot after it are seen. After
the cases, the runner checks the recorded frames of one case again, once against an expected
list with one corrupted bit in a frame that matched and once against a bound of 50 µs. It also
checks the recorded frames of every case with a rejoin bound against `expected_outside.hex`.
Every one of these checks must fail. Its last line counts the runs, the bound comparison and
those checks.

| Runner option | Meaning |
|---|---|
| `--cases NAME ...` | Run only these cases (`noise` for `top_noise.json`) |
| `--jobs N` | Cases run side by side |
| `--threads N` | Verilator threads per run |
| `--trace` | Build with FST tracing |
| `--coverage` | Build with line coverage, merge the runs and print the share of `rtl/` lines hit |
| `--netlist FILE` | Build the synthesized Verilog netlist in place of the RTL, without the bound checks and the flash model (`make netlist-smoke`) |
| `--plusarg +NAME=VALUE` | Pass a plusarg to every run |

| Plusarg | Meaning |
|---|---|
| `+case=DIR` | Stimulus folder (required) |
| `+expected=FILE` | Expected frames other than `DIR/expected_frames.hex` |
| `+frames_out=FILE` | Record every frame with its end time |
| `+replay=FILE` | Check recorded frames without simulating |
| `+latency_bound_us=X` | Another latency bound, for checking the checker |
| `+stop_us=X` | End the run at stream time X, which counts as a failure |
| `+progress_us=X` | Progress line interval, 100 µs by default |
| `+trace=FILE`, `+trace_from_us=X` | FST dump from stream time X, with a `--trace` build |
| `+coverage=FILE` | Coverage data file, with a `--coverage` build |
| `+verilator+error+limit+N` | Keep running after assertion errors, which then fail the run at its end |

## Limits

The bench writes the occasion table and the scripted requests and nothing else. The error
counters are read only in the cases that list `counters`, no register access is made during a
clock stop, and `phy_rst_n` is not watched, so frames are taken from the pins and the PHY model
answers while the PHY would still be held in reset. The HyperRAM pins get stimulus only in cases
with a `hyperram` key and the flash pins only in cases with a `flash` key. The start-up check of
the fallback image is restarted by a host reset, not by a loss of the host PLL lock.
