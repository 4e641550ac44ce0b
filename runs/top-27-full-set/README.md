# Full set at full length on the RTL with the crossing mends

The capture case at full length (`capture_full`, TC-TOP-21) and the six cases whose full
length exceeds their short length ran on the RTL of commit 6afc9b3 (asynchronous FIFO flags from
the second synchronizer stage, the report sender's idle level and the link-ready levels from
flip-flops, the DSP PLL lock synchronized, the link clock watch following the clock, a reset
synchronizer for the RGMII transmit clock register), three at a time, as in
`runs/top-25-full-set`:

```
python3 tb/top/run.py full --cases delays drift noise roots square dspreset_report capture_full --jobs 3 --timeout 24000
```

| Case | Checks | Time | Worst latency (d7677ca) |
|---|---|---|---|
| `capture_full` | 17,476 passed, 0 failed | 13,945 s | 110.270 µs (110.246) |
| `delays` | 60 passed, 0 failed | 107 s | 98.502 µs (98.494) |
| `drift` | 60 passed, 0 failed | 118 s | 98.502 µs (98.494) |
| `noise` | 60 passed, 0 failed | 96 s | 98.502 µs (98.494) |
| `roots` | 62 passed, 0 failed | 104 s | 113.774 µs (113.766) |
| `square` | 60 passed, 0 failed | 111 s | 98.502 µs (98.494) |
| `dspreset_report` | 217 passed, 0 failed | 474 s | 98.718 µs (98.710) |

The run ended with `10 passed, 0 failed` (the seven cases, the latency bound and two checker
mutants that failed as they must) at 17:37 after a start at 13:28, while eight to eleven
placement runs, the four-state run, the coverage run, the netlist smoke test and a clean-clone CI
run shared the machine. The capture case runs 524 slots with a capture of 174 slots at
92.16 MB/s, reads the whole capture back and compares every byte with the model's capture, then
reads the link counters of the eight antennas, each of which must be 0:

```
readout: 5571 frames checked, 8017920 sweep bytes equal
frame 7680 at 262871.854 us: link counters of antenna 7 answered as expected (OKAY=00000000 OKAY=00000000 OKAY=00000000 OKAY=00000000 OKAY=00000000 OKAY=00000000 OKAY=00000000)
```

Every report of the 524 slots equalled the model's, one per occasion, with every antenna in the
mask. The checks equal those of `runs/top-25-full-set`. Six worst latencies are 8 ns (one host
cycle) later, the report FIFO's registered empty flag. The capture case's worst latency is 24 ns
later; that report waits behind read-out frames, whose words also cross a FIFO with a registered
empty flag, and the extra 16 ns were not traced to a cycle. Every figure stays below the derived
130.8 µs.
