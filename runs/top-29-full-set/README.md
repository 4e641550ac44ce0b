# Full set at full length on the RTL with the flash write stage

The capture case at full length (`capture_full`, TC-TOP-21) and the six cases whose full
length exceeds their short length ran on the RTL of commit dc41db0 (the flash controller takes
host writes through a register stage), three at a time, as in `runs/top-27-full-set`:

```
python3 tb/top/run.py full --cases delays drift noise roots square dspreset_report capture_full --jobs 3 --timeout 24000
```

| Case | Checks | Time | Worst latency (6afc9b3) |
|---|---|---|---|
| `capture_full` | 17,476 passed, 0 failed | 11,138 s | 110.270 µs (110.270) |
| `delays` | 60 passed, 0 failed | 117 s | 98.502 µs (98.502) |
| `drift` | 60 passed, 0 failed | 128 s | 98.502 µs (98.502) |
| `noise` | 60 passed, 0 failed | 114 s | 98.502 µs (98.502) |
| `roots` | 62 passed, 0 failed | 110 s | 113.774 µs (113.774) |
| `square` | 60 passed, 0 failed | 158 s | 98.502 µs (98.502) |
| `dspreset_report` | 217 passed, 0 failed | 605 s | 98.718 µs (98.718) |

The run ended with `10 passed, 0 failed` (the seven cases, the latency bound and two checker
mutants that failed as they must) at 22:17 after a start at 19:09, while nine placement runs,
the coverage run, the four-state run and the netlist smoke test shared the machine. The capture
case runs 524 slots with a capture of 174 slots at 92.16 MB/s, reads the whole capture back and
compares every byte with the model's capture, then reads the link counters of the eight
antennas, each of which must be 0:

```
readout: 5571 frames checked, 8017920 sweep bytes equal
pin model readout: 5572 checks passed, 0 failed
frame 7680 at 262871.854 us: link counters of antenna 7 answered as expected (OKAY=00000000 OKAY=00000000 OKAY=00000000 OKAY=00000000 OKAY=00000000 OKAY=00000000 OKAY=00000000)
```

Every report of the 524 slots equalled the model's, one per occasion, with every antenna in the
mask. The checks and every worst latency equal those of `runs/top-27-full-set`; the flash
controller is not on the report or read-out path, and no case here writes the flash. Every
figure stays below the derived 130.8 µs.
