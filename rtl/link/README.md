# Link receiver

One `link_side` receives the four antennas of one side of the board: eight data lanes at
480 Mb/s and the forwarded 240 MHz clock. The frame format, the release point, the marker window
and the loss rules are those of the specification's *Antenna link* document. This note describes
how the RTL implements them.

The forwarded clock drives the side's edge clock through ECLKSYNCB, and CLKDIVF divides it by
two into the 120 MHz link clock. Every lane passes a DELAYF and an IDDRX2F, which hands over
four bits per link clock cycle with the first bit on Q0. The rest of the side is built from the
modules below.

| Module | Clock | Function |
|---|---|---|
| `link_watch` | host | clock activity watch and bring-up order |
| `link_core` | link | the eight lanes, the training sequencer and the four antennas |
| `link_align` | link | gearbox and comma alignment, each character start decided a cycle ahead |
| `link_decode` | link | 8b/10b decoding for two lanes, from one DP16KD for lanes 0 to 3 and in logic for lanes 4 to 7 |
| `link_frame` | link | frame and CRC-16 check |
| `link_train` | link | one delay sweep shared by all lanes, judged per lane |
| `link_antenna` | link | deskew of the two lanes (`link_skew`, 8 samples each), FIFO writer, error counters |
| `async_fifo` | link to DSP | elastic FIFO, 256 words of 26 bits in one DP16KD |
| `link_reader` | DSP | release per `smp_stb`, marker window, join state |

The scheduler sends `smp_stb`, `smp_n`, `slot_start` and the marker flags one cycle ahead from
its own flip-flops (formed a second cycle ahead, see the scheduler's notes), and the side registers
them once for its four readers. The register process carries `keep`, because Yosys otherwise
merges both sides' copies and the scheduler's own registers into one set. The copy equals the scheduler's own timing in every cycle, so
the readers deliver their samples in the same strobe as before and the link stage of the
latency derivation keeps its cycle count. The register holds no reset, because a scheduler in
reset sends its reset state.

## Bring-up and training

The watch starts the bring-up order once it has seen the divided clock toggle without a gap for
2,048 host cycles. It stops the edge clock, resets the divider and the IDDRX2F cells, releases
the divider, restarts the edge clock and then releases the link reset, holding each step for 17
host cycles. The order makes every IDDRX2F of the side start its word on the same edge.

The training sequencer then sweeps the DELAYF of every untrained lane together from tap 0 to
tap 127. At each tap it waits 16 cycles, waits up to 1,024 cycles for every lane to lock on a
comma, and then watches each lane for `CHECK_CHARS` characters (2.5 cycles each). A lane that
shows an error is realigned before the next tap, because a delay beyond one bit moves the
character boundary. After each tap one shared tracker visits the lanes in turn, one per cycle,
and keeps each lane's current and widest run of passing taps in a small LUT RAM table. This
overlaps the step to the next tap, so only the last tap of a sweep waits for it (10 cycles).
Each lane is then centred in its own widest run of passing taps. A lane
without a run of 16 taps is swept again on its own while the trained lanes keep their delay, so
one dead lane never holds back the others. A lane is reported trained five cycles after its final
realignment, once no character decoded before it is still in flight.

Set `CHECK_CHARS` to 64 in simulation. The sweep then ends about 0.2 ms after the clock starts,
against about 2.8 ms with the default of 1,024.

A run that ends at tap 0 or 127 is cut off by the delay range, so its centre can lie up to about
9 taps (225 ps) from the centre of the eye. The margin to the nearest failing tap is still half
the run, at least 29 taps in every bench case.

## Implementation choices

* A locked lane reports a single misplaced comma as an error and keeps its boundary, because one
  bit error can fake a comma. It realigns on the second misplaced comma in a row.
* The frame check runs the CRC-16 over the two CRC characters as well and accepts a frame whose
  remainder is zero, which needs no comparator and no register for the received CRC.
* The decoder checks each sub-block against the running disparity and then follows the received
  code, so one bad character gives one error. It matches the model's decoder for all 1,024 codes
  in both disparities.
* Every lane's decoder takes three registers. Lanes 0 to 3 decode through two DP16KD, one port
  per lane, which register the aligner's character in place of a flip-flop; the word read is
  registered once more, so the RAM's clock-to-out ends in a flip-flop. Lanes 4 to 7 register the
  character, then the 6b sub-block's entry (value, disparity class, root group) beside the 4b
  code, and join the two behind that second register. The one-step decode of the whole
  character took about eleven LUT levels behind the code register and limited the right link on
  two routed seeds; joining two registered sub-blocks takes a few. The decoder bench changes the
  input code in the cycle after each character, so a stage that takes its input a cycle early or
  late decodes the wrong character; it fails with the 4b code taken from the input instead of
  the code register. Every lane keeps the same latency. A word holds the
  byte, the control flags and, for both running disparities, the disparity error and the next
  disparity. A RAM lane checks the first character after alignment against the disparity that
  its comma's 6b sub-block implies, because the aligner marks only commas as first.
* Each antenna stops writing at its first fault and writes one word flagged lost. Its fault
  sources are registered twice, which still stops the writer before the sample that holds a bad
  character, since that sample reaches the writer four cycles after the error.
* The training sequencer registers the lane lock and error states before it uses them, because
  the aligners lie along the side's pins. The lock wait and the check window move by one cycle.
* The writer registers its pops into the deskew buffers and the compare of the two lanes' tags,
  and chooses only when no pop is in flight and the compare belongs to the fronts it sees (each
  front valid in the cycle before and not reloaded then), so a sample pair takes six cycles
  against 7.5 per sample on a lane. This keeps the tag compare off the choice and the choice off
  the buffers' load logic. A simulation assertion checks the registered compare against the
  fronts at every choice. The marker flag of a sample is decoded before it enters its deskew
  buffer for the same reason.
* Each lane's bits pass two registers between the IDDRX2F and the aligner. The first fabric
  register after the gearing cell is placed by the pin; with the aligner's window in that place
  the comma search started with a route across the die.
* The decoders in logic reset their code register. Without a reset, synthesis merged that
  register into the address of the ROM it makes of the decode and mapped the ROM with the
  register behind the table, which put the whole decode behind the aligner's position select in
  one cycle.
* Each DELAYF input must be driven by its pad buffer alone, so that nextpnr can pack the DELAYF
  into the IOLOGIC in front of the IDDRX2F.
* The bit order of IDDRX2F (first bit on Q0) is taken from the primitive's description and has
  not been checked on hardware.
* The slot marker is seen in the DSP domain 6 samples after its K28.1 reaches the pins (6 to 7
  in the bench, with the two lane registers, the registered tag compare and the decoder's second
  stage), and `MARKER_LAG`
  centres the window there.

The loss starts at a point that depends on the fault.

| Fault | Antenna lost from |
|---|---|
| Code or disparity error on either lane | the sample pair that holds the failing character |
| Lost comma, bad fill or sequence error | sample pair 0 of the failing frame |
| Lane pairs out of step | the first pair that does not match |
| Second consecutive CRC error of a lane | sample pair 0 of the next frame |
| Lane unlocked, DSP reset, FIFO overflow or underflow | the next sample |
| Forwarded clock silent for 1.02 µs | about 1 µs after the stop, and the queued samples are dropped |
| Slot marker outside the window | the start of the slot it belongs to |

The writer starts again on the next pair of K28.1 frames, and the reader rejoins the antenna at
the first slot start whose marker came inside the window while both lanes stayed trained.

## Clock crossings

| From | To | Signal | Synchronizer |
|---|---|---|---|
| link | DSP | samples, per antenna | `async_fifo`, Gray-coded pointers through two flip-flops |
| link | DSP | slot marker, per antenna | `pulse_sync` (toggle, two flip-flops, edge detect) |
| link | DSP | antenna ready level | `bit_sync`, two flip-flops |
| DSP | link | `rst_dsp` as a fault | `reset_sync`, three flip-flops, asserted at once |
| host | link | link reset | `reset_sync`, three flip-flops, asserted at once |
| host | link | power-on reset of the counters | `reset_sync`, three flip-flops, asserted at once |
| link | host | clock activity toggle | `bit_sync`, three flip-flops |
| host | primitives | ECLKSYNCB STOP, CLKDIVF and IDDRX2F RST | none, applied while the edge clock is stopped |

The activity counter on the link clock is cleared asynchronously by `rst_free`. Its release is
not synchronized because only its toggling is observed.

## Resets

| Reset | Effect |
|---|---|
| `rst_free` (power-on of the host clock) | restarts the watch and clears the link error counters, then the side is brought up and trained |
| `retrain`, or a silent forwarded clock | holds the link domain in reset and empties the four FIFOs, and the antennas rejoin after training |
| `rst_dsp` | clears the readers and the DSP-side counters, empties the FIFOs and stops the writers, and the antennas rejoin at the first slot start after it |

No sample passes while `rst_dsp` is asserted or in the first strobe after it.

## Ports

| Port | Domain | Meaning |
|---|---|---|
| `fwd_clk`, `lane_pad[7:0]` | pins | forwarded clock and data after the LVDS input buffers, lane 2a + l for antenna a and lane l |
| `clk_host`, `rst_free`, `retrain` | host | watch clock, its power-on reset, link reset request |
| `clock_ok`, `drop_count` | host | forwarded clock running, times a running clock fell silent |
| `clk_dsp`, `rst_dsp`, `smp_stb_next`, `smp_n_next`, `slot_start_next`, `marker_wait_next`, `marker_in_next` | DSP | scheduler timing, one cycle ahead, from the scheduler's flip-flops |
| `ant_re`, `ant_im`, `ant_lost` | DSP | samples of the four antennas, valid in the `smp_stb` cycle |
| `ant_joined`, `underflow_count`, `window_count` | DSP | join state, FIFO underflows, markers outside the window |
| `clk_link`, `rst_link` | link | divided clock and link reset, for the register bridge |
| `lane_trained`, `lane_locked`, `lane_tap`, `lane_eye`, `side_attempts` | link | training state, centre tap and eye width per lane, repeated sweeps |
| `ant_running`, `fifo_level` | link | writer state and FIFO level per antenna |
| `code_count`, `disp_count`, `crc_count`, `seq_count`, `overflow_count` | link | 16-bit saturating error counters per antenna, counted once both lanes are trained |

## Verification

You run every link bench with `python3 tb/link/run.py`. It builds the benches with Verilator,
writes the stimulus of `tests/cases/link_*.json` through the model's link encoder, and ends with
the count of passed and failed runs. Each case drives bit-level lanes with their own skew through
the models in `sim/ecp5` and compares every delivered sample with the one sent. Each mutant run
corrupts an expected value, the stimulus or the reset seen by the bench, and must fail.

| Case | Content |
|---|---|
| `link_basic` | skews from −0.4 to +0.4 UI, training and three slots |
| `link_faults` | a bit error, one and two CRC errors, a lost comma, a sequence skip, a DSP reset and a 5 µs clock stop, each followed by its rejoin |
| `link_drift_plus` | +100 ppm, markers 0.9 µs late, a retrain request |
| `link_drift_minus` | −100 ppm, markers 0.9 µs early, a reset of the watch |
| `link_late` | markers 1.3 µs late, never joined |

The FIFO level measured while the antennas are joined stays inside the bound that the
specification derives.

| Case | Level |
|---|---|
| `link_basic`, on time, 0 ppm | 85 to 93 |
| `link_drift_plus`, 0.9 µs late | 57 to 65 |
| `link_drift_minus`, 0.9 µs early | 112 to 121 |

You time the link core alone with `tb/link/ooc.sh link_core 160` and the reader with
`tb/link/ooc.sh link_reader 123`. A third argument sets the placer seed and a fourth the output
folder. `run.py --out <folder>` moves the bench builds and logs out of `build/link`.

## Area

`tb/link/area.sh` synthesizes one side with `synth_ecp5 -nowidelut`, once flat and once with every
instance kept as its own module, as the unit utilization report does. The figures below are the
flat synthesis of one side before and after the shared decoders, the decode tables in block RAM,
the early alignment decision and the single-chain error counters.

| `link_side` | LUT4 | CCU2C | TRELLIS_DPR16X4 | TRELLIS_FF | DP16KD |
|---|---|---|---|---|---|
| before | 4,174 | 425 | 86 | 3,013 | 4 |
| after | 3,382 | 405 | 86 | 2,805 | 6 |

Packed alone by nextpnr, `link_core` takes 4,147 logic cells and 2,180 flip-flops, against 4,934
and 2,388 before. The side itself cannot be packed out of context, because the packer requires
each DELAYF to connect directly to a top-level port. Placed alone at 160 MHz, `link_core` reaches
158.7, 159.9 and 153.7 MHz on seeds 1 to 3, so it meets its 120 MHz clock but not the margin
target. Its slowest path runs through the antenna pairing, from the skew front through the tag
compare and the pop to the load enable of the skew buffer.

The side's own registers for the scheduler timing and the FIFO levels, and the watch's silent
flag, can be timed only in the whole image. `make ooc UNIT=link_side FREQ=160` stops in the
packer with `DELAYF 'g_lane[7].delay' must be connected directly to top level input or output`.
