# Smoke test of the netlist with the link lanes pipelined

`make netlist-smoke` ran on the flat netlist 487db08e280152e7, the RTL of commit fee0745 (the
netlist of `runs/netlist-06-timing-ahead` with two registers on each link lane ahead of its
aligner, a reset on the logic decoders' code register, the deskew writer's tag compare
registered, the scheduler's frame-cycle compares formed a cycle ahead and a second address copy
in the DSP register block). `tb/netlist/shortest_case.py` picks `top_blanked_antenna`.

```
[16:29:30] model built in 3082 s
[16:34:04] PASS case blanked_antenna: 50 passed, 0 failed, 275 s, 7.8 us/s, worst latency 106.406 us
[16:34:04] PASS checker mutant, corrupted expected frame: failed as it must
[16:34:04] PASS checker mutant, wrong latency bound: failed as it must
4 passed, 0 failed
```

All 16 report frames of the four slots were equal to the model's byte for byte (the case's
checks include one per frame), with the worst latency of the RTL (106.406 µs), as on
5f6faa0173a496b2: the link pipeline lies ahead of the fixed release point, so no sample moves. The
model build took 3,082 s while ten placement runs, the full set, the unit benches and the
coverage run shared the machine. The bound checks of `tb/top/*_checks.sv`, the power-up reset
check and the flash model reach into the RTL hierarchy and are left out of netlist builds. The
netlist has no timing, so this run shows function only.
