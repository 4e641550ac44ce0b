# Smoke test of the netlist with the scheduler timing formed a second cycle ahead

`make netlist-smoke` ran on the flat netlist 5f6faa0173a496b2, the RTL of commit 196f12d (the
netlist of `runs/netlist-05-fifo-fetch` with the scheduler's timing to the link sides sent from
flip-flops, the RGMII frame receiver's FIFO word formed in every cycle, and a third host-side
stage on the capture busy and HyperRAM-ready levels). `tb/netlist/shortest_case.py` picks
`top_blanked_antenna`.

```
[10:53:42] model built in 3006 s
[10:58:18] PASS case blanked_antenna: 50 passed, 0 failed, 277 s, 7.7 us/s, worst latency 106.406 us
[10:58:18] PASS checker mutant, corrupted expected frame: failed as it must
[10:58:18] PASS checker mutant, wrong latency bound: failed as it must
4 passed, 0 failed
```

All 16 report frames of the four slots were equal to the model's byte for byte (the case's
checks include one per frame), with the worst latency of the RTL (106.406 µs), as on
0dcfa6dbb58d27e5: the scheduler change moves no sample. The model build took 3,006 s while eight
placement runs, the full set and the four-state run shared the machine. The bound checks of
`tb/top/*_checks.sv`, the power-up reset check and the flash model reach into the RTL hierarchy
and are left out of netlist builds. The netlist has no timing, so this run shows function only.
