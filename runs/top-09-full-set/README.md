# Full set of the top-level bench, capture with a sweep of the whole capture

The capture case of the full set (`top_capture_full`, TC-TOP-21) now reads the whole capture
back after its three read-outs: a sweep of 5,568 frames of 1,440 bytes, two requests in flight,
each frame compared with the model's capture byte for byte. The case runs 524 slots, so that
the sweep ends inside it, and reads every link counter of the eight antennas 150 µs before its
end, each of which must be 0. It was run at commit 33ee502, whose RTL is that of d4193c1:

```
python3 tb/top/run.py full --cases capture_full --jobs 1 --timeout 24000
```

Writing the stimulus of the 524 slots took 25 minutes (16 lane files of 12.6 million codes
each). The run was stopped after 4,820 s, at 101.4 ms of stream time, to free a core for the
netlist runs, so the case has no result and the sweep is not complete.

## What the run showed before it was stopped

```
frame 705 at 88051.758 us: capture done with 174 slots answered as expected (OKAY=0000ae04 OKAY=00000002)
readout: first frame, 1440 bytes from 0x000000 answered as expected, status 0
readout: odd address across the boundary of slots 86 and 87, 7 bytes from 0x3d2bfd answered as expected, status 0
readout: sweep of 5568 frames starts at 88120.0 us
readout: last frame, 1440 bytes from 0x7a5260 answered as expected, status 0
readout: 645120 sweep bytes equal after 448 sweep frames
t = 101400.0 us, slot 202, 1259 frames, 21.2 us/s
```

| Item | Shown up to 101.4 ms |
|---|---|
| Reports | 808 frames, one per occasion in each of 202 slots, all equal to the model's, worst latency 109.094 µs (bound 130.7 µs) |
| Antenna links | every antenna in every report's mask, so each delivered every sample of every slot, 30.72 Msps on two lanes that carry 921.6 of their 960 Mb/s |
| Capture, 174 slots at 92.16 MB/s | done without overflow, status 0xAE04 (174 slots) |
| Read-outs | the first frame, 7 bytes across slots 86 and 87, the last frame, all equal |
| Sweep | 448 of 5,568 frames (645,120 of 8,017,920 bytes) equal, 29.6 µs per frame |
| Simulation speed | 21.2 µs of device time per second |

At that speed the sweep ends at about 253 ms and the case at 263 ms, about 3.5 hours of
Verilator time after the 25 minutes of stimulus.

## The cases that the full set runs longer

The six cases whose full length exceeds their short length were run at full length at commit
dcd352e (the same RTL), on two cores:

```
python3 tb/top/run.py full --cases delays drift noise roots square dspreset_report --jobs 2
```

| Case | Slots | Checks | Time | Worst latency |
|---|---|---|---|---|
| `delays` | 3 | 60 passed, 0 failed | 81 s | 98.222 µs |
| `drift` | 3 | 60 passed, 0 failed | 97 s | 98.222 µs |
| `noise` | 3 | 60 passed, 0 failed | 90 s | 98.222 µs |
| `roots` | 3 | 62 passed, 0 failed | 90 s | 113.502 µs |
| `square` | 3 | 60 passed, 0 failed | 88 s | 98.222 µs |
| `dspreset_report` | 21 | 217 passed, 0 failed | 399 s | 98.446 µs |

The model took 189 s to build, and the two checker mutants failed as they must (`9 passed, 0
failed`). The other 18 cases run the same slots in the full set as in the short set, and all 18
passed in the short set of `runs/top-10-coverage` at the same RTL. Their times there (four cases
sharing one core, with coverage) are not those of a full-set run.

## Not shown

- The sweep beyond 645,120 bytes, and the link counter reads at the end of the capture case, so
  CRC and alignment errors are shown only through the bit-exact reports, not through the
  counters.
- `make top-full` as one run. The capture case alone needs about four hours.
- The bench does not read a sample count from the links, so the 30.72 Msps of each antenna is
  shown by the reports only.
