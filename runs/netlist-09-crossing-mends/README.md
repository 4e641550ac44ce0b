# Smoke test of the netlist with the crossing mends

`make netlist-smoke` ran on the flat netlist b01f7c74f1dded32, the RTL of commit 6afc9b3 (the
netlist of `runs/netlist-08-decoder-stages` with the asynchronous FIFOs' flags taken from the
second synchronizer stage, the report sender's idle level and the link-ready levels leaving
flip-flops, the DSP PLL lock synchronized, the link clock watch following the clock, and a
reset synchronizer for the RGMII transmit clock register). `tb/netlist/shortest_case.py` picks
`top_blanked_antenna`.

```
[14:50:52] model built in 2982 s
[14:56:41] PASS case blanked_antenna: 50 passed, 0 failed, 349 s, 6.1 us/s, worst latency 106.414 us
[14:56:41] PASS checker mutant, corrupted expected frame: failed as it must
[14:56:41] PASS checker mutant, wrong latency bound: failed as it must
4 passed, 0 failed
```

All 16 report frames of the four slots were equal to the model's byte for byte. The worst
latency is that of the RTL on the same case, 8 ns (one host cycle) above the 106.406 µs of
7d6dfd048453c0bd, because the report FIFO's empty flag now follows the write pointer a cycle
after the second synchronizer stage. The model build took 2,982 s while eight placement runs, the
full set and a clean-clone CI run shared the machine. The bound checks of `tb/top/*_checks.sv`,
the power-up reset check and the flash model reach into the RTL hierarchy and are left out of
netlist builds. The netlist has no timing, so this run shows function only, and it cannot show a
synchronizer's behaviour.
