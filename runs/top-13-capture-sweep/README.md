# Full-set capture case with the sweep of the whole capture

`top_capture_full` (TC-TOP-21) ran at full length on commit ea75198 (the FFT twiddle products
and NCO registers, before the flagged-report fix, which touches no capture or read-out logic):

```
python3 tb/top/run.py full --cases capture_full --jobs 1 --timeout 19000
```

The case runs 524 slots: a 174-slot capture of eight antennas at 92.16 MB/s, three read-outs,
then a sweep that reads the whole capture back in 1,440-byte frames, each compared byte for byte
with the model's capture, and at the end a read of every link counter of the eight antennas.

```
readout: 5571 frames checked, 8017920 sweep bytes equal
frame 7680 at 262871.478 us: link counters of antenna 7 answered as expected (OKAY=00000000 ...)
worst latency 109.982 us, bound 130.800 us
simulated 263140.8 us in 9292.8 s, 28.3 us/s, 2814232267 time steps
[12:08:19] PASS case capture_full: 17476 passed, 0 failed, 9302 s, 28.3 us/s, worst latency 109.982 us
[12:08:20] PASS checker mutant, wrong latency bound: failed as it must
4 passed, 0 failed
```

| Item | Result |
|---|---|
| Capture, 174 slots at 92.16 MB/s | done without overflow, every one of the 8,017,920 bytes equal at the read-out |
| Reports | one per occasion over the 524 slots, each equal to the model's, worst latency 109.982 µs |
| Antenna links | every link counter (code, disparity, CRC, sequence, overflow, underflow, marker) of the eight antennas reads 0 at the end, so each antenna held 30.72 Msps on its two lanes with CRC and alignment |
| Run | 25 minutes of stimulus, 9,302 s of Verilator on a shared core |

The six other full-set cases that run longer than in the short set were last run at full length
in `runs/top-09-full-set` (RTL of d4193c1) and were not run again on this RTL.
