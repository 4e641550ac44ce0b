# Smoke test of the netlist with the registered DSP reset start

`make netlist-smoke` ran on the flat netlist 2fa509c49ef8271f, the RTL of commit a0358a5 (the
netlist of `runs/netlist-03-host-clock` with the DSP reset and its start registered inside
`lost_reports` and the status inputs of `dsp_regs` copied beside its local select).
`tb/netlist/shortest_case.py` picks `top_blanked_antenna`.

```
frame 16 at 2055.774 us slot 3 occasion 3: equal
worst latency 106.406 us, bound 130.800 us
simulated 2140.8 us in 277.0 s, 7.7 us/s, 21303960 time steps
[23:34:24] PASS case blanked_antenna: 50 passed, 0 failed, 277 s, 7.7 us/s, worst latency 106.406 us
[23:34:24] PASS checker mutant, corrupted expected frame: failed as it must
[23:34:24] PASS checker mutant, wrong latency bound: failed as it must
4 passed, 0 failed
```

Every report frame of the four slots was equal to the model's byte for byte, with the worst
latency of the RTL (106.406 µs). The model build took 51 minutes (22:38 to 23:29) while seven
placement runs and the full set shared the machine. The bound checks of `tb/top/*_checks.sv`,
the power-up reset check and the flash model reach into the RTL hierarchy and are left out of
netlist builds. The netlist has no timing, so this run shows function only.
