# Smoke test of the netlist with the host clock fixes

`make netlist-smoke` ran on the flat netlist aa416aeb4a20ea63, the RTL of commit a5c9402 (the
register-bus pipeline of 6796e6a, the DSP reset's own last stage in the host port, the transmit
arbiter's registered word and the late flag of an outage slot). The build is that of
`runs/netlist-02-release`, and `tb/netlist/shortest_case.py` picks `top_blanked_antenna`.

```
[19:40:37] model built in 2868 s
frame 16 at 2055.774 us slot 3 occasion 3: equal
worst latency 106.406 us, bound 130.800 us
simulated 2140.8 us in 270.6 s, 7.9 us/s, 21303960 time steps
[19:45:08] PASS case blanked_antenna: 50 passed, 0 failed, 271 s, 7.9 us/s, worst latency 106.406 us
[19:45:08] PASS checker mutant, corrupted expected frame: failed as it must
[19:45:08] PASS checker mutant, wrong latency bound: failed as it must
4 passed, 0 failed
```

Every report frame of the four slots was equal to the model's byte for byte, and the netlist
gives the worst latency of the RTL in the short set of a5c9402 (106.406 µs). The transmit
arbiter's extra register does not move any frame, as the unchanged latencies show. The model
build took 48 minutes while eight placement runs shared the machine. The bound checks of
`tb/top/*_checks.sv`, the power-up reset check and the flash model reach into the RTL hierarchy
and are left out of netlist builds. The netlist has no timing, so this run shows function only.
