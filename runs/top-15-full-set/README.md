# Full set at full length on the register-bus RTL

The capture case at full length (`capture_full`, TC-TOP-21) and the six cases whose full
length exceeds their short length ran on the RTL of commit 6796e6a (the register-bus pipeline,
with the link bridges reading in four cycles), three at a time:

```
python3 tb/top/run.py full --cases delays drift noise roots square dspreset_report capture_full --jobs 3 --timeout 24000
```

| Case | Checks | Time | Worst latency |
|---|---|---|---|
| `capture_full` | 17,476 passed, 0 failed | 11,011 s | 110.246 µs |
| `delays` | 60 passed, 0 failed | 100 s | 98.494 µs |
| `drift` | 60 passed, 0 failed | 113 s | 98.494 µs |
| `noise` | 60 passed, 0 failed | 91 s | 98.494 µs |
| `roots` | 62 passed, 0 failed | 97 s | 113.766 µs |
| `square` | 60 passed, 0 failed | 95 s | 98.494 µs |
| `dspreset_report` | 217 passed, 0 failed | 451 s | 98.710 µs |

The run ended with `10 passed, 0 failed` (the seven cases, the latency bound and two checker
mutants that failed as they must). The capture case runs 524 slots with a capture of 174 slots
at 92.16 MB/s, reads the whole capture back in 5,568 frames of 1,440 bytes and compares every
byte with the model's capture, then reads the link counters of the eight antennas, each of
which must be 0:

```
readout: 5571 frames checked, 8017920 sweep bytes equal
frame 7680 at 262871.790 us: link counters of antenna 7 answered as expected (OKAY=00000000 OKAY=00000000 OKAY=00000000 OKAY=00000000 OKAY=00000000 OKAY=00000000 OKAY=00000000)
```

Every report of the 524 slots equalled the model's, one per occasion, with every antenna in the
mask, so each antenna delivered every sample at 30.72 Msps on two lanes that carry 921.6 of
their 960 Mb/s. The worst latencies are 0.26 µs above those of `runs/top-09-full-set`, the shift
that came with the PLL model of 7133bfe.

Commit a5c9402 changed the host side after this run: the transmit arbiter registers its word,
the host port's copy of the DSP reset gets its own last stage, and the lost-report unit flags an
outage slot late after a host reset. The full set was not run again on a5c9402. Its short set
passes there (37 passed, 0 failed), with the read-out and capture cases and the same latencies.
