# Smoke test of the netlist with the decoders in two stages

`make netlist-smoke` ran on the flat netlist 7d6dfd048453c0bd, the RTL of commit d7677ca (the
netlist of `runs/netlist-07-link-pipeline` with the logic decoders joined from registered
sub-blocks and the RAM decoders' word registered once more, a registered copy of the scheduler
timing at each extractor, the flash controller's refusal count a cycle after the write, and
both DSP register address copies kept). `tb/netlist/shortest_case.py` picks
`top_blanked_antenna`.

```
[22:50:37] model built in 2577 s
[22:55:42] PASS case blanked_antenna: 50 passed, 0 failed, 304 s, 7.0 us/s, worst latency 106.406 us
[22:55:42] PASS checker mutant, corrupted expected frame: failed as it must
[22:55:42] PASS checker mutant, wrong latency bound: failed as it must
4 passed, 0 failed
```

All 16 report frames of the four slots were equal to the model's byte for byte (the case's
checks include one per frame), with the worst latency of the RTL (106.406 µs), as on
487db08e280152e7: the added decoder cycle lies ahead of the fixed release point, so no sample
moves. The model build took 2,577 s while ten placement runs and the full set shared the
machine. The bound checks of `tb/top/*_checks.sv`, the power-up reset check and the flash model
reach into the RTL hierarchy and are left out of netlist builds. The netlist has no timing, so
this run shows function only.
