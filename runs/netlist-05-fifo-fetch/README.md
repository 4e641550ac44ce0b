# Smoke test of the netlist with the FIFO fetch free of the read-side clear

`make netlist-smoke` ran on the flat netlist 0dcfa6dbb58d27e5, the RTL of commit f99385d (the
netlist of `runs/netlist-04-reset-start` with the read-side clear taken out of the asynchronous
FIFO's `fetch` term). `tb/netlist/shortest_case.py` picks `top_blanked_antenna`.

```
frame 16 at 2055.774 us slot 3 occasion 3: equal
frame 16 at 2055.774 us slot 3 occasion 3: latency 105.774 us, bound 130.800 us
worst latency 106.406 us, bound 130.800 us
simulated 2140.8 us in 278.5 s, 7.7 us/s, 21303960 time steps
[05:25:30] PASS case blanked_antenna: 50 passed, 0 failed, 279 s, 7.7 us/s, worst latency 106.406 us
[05:25:30] PASS checker mutant, corrupted expected frame: failed as it must
[05:25:30] PASS checker mutant, wrong latency bound: failed as it must
4 passed, 0 failed
```

All 16 report frames of the four slots were equal to the model's byte for byte, with the worst
latency of the RTL (106.406 µs), as on 2fa509c49ef8271f. The model build took 3,207 s while five
placement runs and the full set shared the machine. The bound checks of `tb/top/*_checks.sv`,
the power-up reset check and the flash model reach into the RTL hierarchy and are left out of
netlist builds. The netlist has no timing, so this run shows function only.
