# Occasion scheduler

The scheduler derives the sample and slot timing of the DSP domain from the frame-sync pulse and
holds the occasion table. It runs on the 92.16 MHz DSP clock, which the PLL locks to the same
30.72 MHz reference as the radio head, so a slot is exactly 46,080 cycles and a frame exactly
921,600 cycles.

## Timing

After reset the scheduler is idle and gives no strobe. The first rising edge of `frame_sync`,
sampled through a two-stage synchronizer, locks it and marks the slot boundary at the pins. The
DSP slot starts `RELEASE_SAMPLES` (92) input samples later, which is the link stage of the
latency budget, so `slot_start` comes 278 to 280 cycles after the edge reaches the pin. That slot
has `slot_count` 0. From then on the counters run freely: `smp_stb` is high every third cycle,
`smp_n` counts 0 to 15359 within the slot, `slot_start` is high with the strobe of sample 0, and
`slot_count` increments at every slot start.

The outputs `smp_stb_next`, `smp_n_next`, `slot_start_next`, `marker_wait_next` and
`marker_in_next` carry the same timing one cycle ahead, from flip-flops. The scheduler forms them
a second cycle ahead: it applies its step function once to its state, giving the next state, and
once more to the next state, with the next cycle's decisions (first slot, relock end) taken from
the next values of the frame state exactly as they are taken from the state itself. Each link
side registers the outputs again, so its readers get a copy of the timing from a flip-flop beside
them in the same cycle as the rest of the DSP domain, and only a route lies between the
scheduler's register and the side's. The DSP core registers `smp_stb_next` and `smp_n_next` once
per extractor in the same way, and checks each copy against `smp_stb` and `smp_n` in every cycle
in simulation. No sample moves and no cycle is added. The simulation checks
that a registered copy of all five equals the timing in every cycle after reset; the scheduler
bench fails with the release flag's current value in place of its next value in the second step.

The slot start, the last cycle of a slot and the release of the first slot are decoded from
flags kept beside the counters (sample 0, sample 15359 and frame cycle `3 * RELEASE_SAMPLES - 1`),
so no wide compare lies on the paths into the next values. The release flag is set a cycle
ahead from the frame count. The frame count's compares themselves (the tolerance window around
the frame boundary, the distance to a candidate pulse, and the cycle before the release) are
registered from the next values of the frame count and the candidate, so each register equals
its compare of the current values and the carry chains end at flip-flops rather than in front of
the next-state logic and the timing sent ahead. Simulation assertions check every flag and every
registered compare against its compare in every cycle after reset.

Each later pulse is compared with the running frame boundary.

| Pulse | Action |
|---|---|
| Within 2 cycles of the boundary | Accepted, the timing is not touched |
| None within the tolerance | Counted as missing, the timing runs on |
| Away from the boundary, once | Counted as misplaced and ignored |
| Away from the boundary at the same place in two consecutive frames | Counted, the current slot is finished, the strobes stop, and the next pulse locks again |

A relock never cuts a slot short. The slot count continues with the next value after the pause,
so slots that were skipped while unlocked have no count.

## Table

The host writes a shadow table through the register port. A write of 1 to the commit register
copies the shadow into the committed table, adds a parity bit to each field and increments the
16-bit generation. In the cycle before every slot start, the committed table is copied into the
active copy of the coming slot's buffer, together with its slot count, so the copy is valid with
the first strobe of its slot. A commit therefore takes effect from the next slot start, and
every slot from then on uses the new generation. A commit in the last cycle of a slot or in the
cycle of a slot start takes effect one slot later.

Every field has even parity, and each active copy carries the error flags recomputed from the
copy itself, both per field (`field_errors`, for the current slot) and grouped in
`active_table_t`.

| Field | Contents | Flag in `active_table_t` |
|---|---|---|
| 3o | enable and `kf` of occasion o | `occasion_parity_error[o]` |
| 3o + 1 | root 0 of occasion o | `root_parity_error[o][0]` |
| 3o + 2 | root 1 of occasion o | `root_parity_error[o][1]` |
| 12 | antenna mask | `global_parity_error` |
| 13 | blanking factor `Bq` | `global_parity_error` |
| 13 + n | Th[n], n = 1 to 8 | `threshold_parity_error[n-1]` |

A parity error in a root field disables detection for that one index in that slot, one in a
threshold field disables it for every index, and both flag the report, which the combining
engine does.

## Registers

Every register is 32 bits wide. Read data appears one cycle after the address. Writes are ignored
while `rst` is asserted, which `reg_ready` shows.

| Address | Name | Access | Fields |
|---|---|---|---|
| 0 to 3 | Occasion o | read, write | [6:0] root 0, [14:8] root 1, [25:16] `kf` (signed), [31] enable |
| 4 | Global | read, write | [7:0] antenna mask, [15:8] blanking factor `Bq` |
| 5 to 12 | Threshold n = 1 to 8 | read, write | [15:0] Th[n] |
| 13 | Commit | write 1 to bit 0, read | [15:0] committed generation |
| 14 | Table injection | read, write | [4:0] field, [8] armed |
| 15 | Status | read | [0] locked, [7:1] overruns, [15:8] parity errors, [23:16] missing pulses, [31:24] misplaced pulses |

A write to the injection register with [8] set arms the field in [4:0]. At the next load that
field enters the active copy with its value unchanged and its parity bit inverted, so only that
slot sees the error, and the armed bit clears. A second write while armed replaces the field, a
field above 21 arms nothing, and an injection armed in the load cycle acts at the load after.
The parity error counter counts loads that carry any parity error. The overrun counter counts
loads of a buffer whose release strobe has not arrived. All counters saturate.

The reset table enables all four occasions with `kf` of -192, -64, 64 and 192, root 0 of 1, 30,
59 and 88, root 1 off, antenna mask 0xFF and `Bq` of 64. The thresholds come from the parameter
`THRESHOLD_RESET`, by default the generated `THRESHOLD_DEFAULT_FLAT` of `prach_tables_pkg`.
