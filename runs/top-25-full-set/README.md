# Full set at full length on the RTL with the decoders in two stages

The capture case at full length (`capture_full`, TC-TOP-21) and the six cases whose full
length exceeds their short length ran on the RTL of commit d7677ca (the logic decoders joined
from registered sub-blocks and the RAM decoders' word registered once more, a registered copy of
the scheduler timing at each extractor, the flash controller's refusal count a cycle after the
write, both DSP register address copies kept), three at a time, as in `runs/top-23-full-set`:

```
python3 tb/top/run.py full --cases delays drift noise roots square dspreset_report capture_full --jobs 3 --timeout 24000
```

| Case | Checks | Time | Worst latency |
|---|---|---|---|
| `capture_full` | 17,476 passed, 0 failed | 12,411 s | 110.246 µs |
| `delays` | 60 passed, 0 failed | 151 s | 98.494 µs |
| `drift` | 60 passed, 0 failed | 170 s | 98.494 µs |
| `noise` | 60 passed, 0 failed | 112 s | 98.494 µs |
| `roots` | 62 passed, 0 failed | 117 s | 113.766 µs |
| `square` | 60 passed, 0 failed | 109 s | 98.494 µs |
| `dspreset_report` | 217 passed, 0 failed | 535 s | 98.710 µs |

The run ended with `10 passed, 0 failed` (the seven cases, the latency bound and two checker
mutants that failed as they must) at 01:04 after a start at 21:38, while ten placement runs,
the four-state run, the coverage run, the netlist smoke test and the unit benches shared the
machine. The capture case runs 524 slots with a capture of 174 slots at 92.16 MB/s, reads the
whole capture back and compares every byte with the model's capture, then reads the link
counters of the eight antennas, each of which must be 0:

```
readout: 5571 frames checked, 8017920 sweep bytes equal
frame 7680 at 262871.790 us: link counters of antenna 7 answered as expected (OKAY=00000000 OKAY=00000000 OKAY=00000000 OKAY=00000000 OKAY=00000000 OKAY=00000000 OKAY=00000000)
```

Every report of the 524 slots equalled the model's, one per occasion, with every antenna in the
mask, so each antenna delivered every sample at 30.72 Msps on two lanes that carry 921.6 of
their 960 Mb/s through the three-stage decoders. The checks and worst latencies equal those of
`runs/top-23-full-set` on fee0745.
