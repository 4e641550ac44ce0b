# Capture of 174 slots at the top level

The full-set case `capture_full` of the top-level bench captures occasion 2 of all eight
antennas over 174 slots (87.0 ms, the capture length of CAP-FN-02), then reads back the first
1,440-byte frame, 7 bytes at an odd address across the boundary of slots 86 and 87, and the last
frame. It was run on the RTL of commit 3f0b4cf (main at e7836f0):

```
python3 tb/top/run.py full --cases capture_full --jobs 1 --timeout 10800
```

The case passed with 2,136 checks and no failure in 4,893 s of Verilator time (18.1 µs of
device time per second). Every report of the 177 slots was bit-exact on the RGMII pins, and the
worst latency was 98.206 µs against the derived 130.6 µs.

```
frame 705 at 88051.750 us: capture done with 174 slots answered as expected (OKAY=0000ae04 OKAY=00000002)
readout: first frame, 1440 bytes from 0x000000 answered as expected, status 0
readout: odd address across the boundary of slots 86 and 87, 7 bytes from 0x3d2bfd answered as expected, status 0
readout: last frame, 1440 bytes from 0x7a5260 answered as expected, status 0
hyperram: 15708 bursts, 5237 with doubled latency, 40 register reads, 4008960 words written, 1444 words read
```

The HyperRAM model doubled the latency of a third of the bursts. The capture status read after
the end matched the expected value under its mask (0xAE04, 174 slots in bits 15 to 8), and the
read-outs at both ends carried the model's bytes, so the writer kept pace with 92.16 MB/s over
the whole capture in this run. Only the three read-outs above were
compared with the model's capture. The other 8,014,033 bytes were written to the model device and
counted (4,008,960 words) but not read back.
