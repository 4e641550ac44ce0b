# Both images of netlist 7d6dfd048453c0bd

`flow/images.sh`, the script of `make images`, ran on netlist 7d6dfd048453c0bd (the RTL of commit
d7677ca) and its fallback netlist with both images already routed, so it only packed, assembled
and checked them:

- the working image is the committed seed 4 of `make pnr-seeds` (`runs/pnr-24-decoder-stages`),
  passed as the routed folder, as `make images` passes it;
- the fallback image is seed 2 of `flow/pnr.sh` on the fallback netlist, copied into the images
  folder, since seed 4 of the fallback netlist misses the host clock (121.64 MHz, the host
  reset register of the transmit arbiter into the left bridge's read data reset, 0.86 ns logic,
  7.36 ns routing; router1 11,057 s). `make images` itself routes the fallback image on seed 4
  and fails on this netlist.

```
bash flow/images.sh build/synth/7d6dfd048453c0bd/prach_top.json build/synth-fallback/7d6dfd048453c0bd/prach_top.json constraints/prach.lpf build/images/7d6dfd048453c0bd-fb2 4 build/pnr/7d6dfd048453c0bd-9b746c7ba633793c/seed4
```

Both meet every clock, hold and crossing bound. The script then packed both bitstreams with
`ecppack`, built the flash image and read them back:

| Item | Value |
|---|---|
| Working bitstream | 1,932,181 bytes at 0x290000, region 2,686,976 |
| Fallback bitstream | 1,924,083 bytes at 0x000000, region 2,686,976 |
| Layout estimate of one uncompressed bitstream | 2,411,214 bytes |
| Fallback next boot address (ecpunpack) | 0x290000 |
| Working image boot address (ecpunpack) | none |
| Validity record | 0x520000, length 1,932,181, CRC-32 0x79e22d4c |
| Flash image | 5,378,048 bytes, end 0x521000 |

```
PASS rtl/generated/flash_layout_pkg.sv matches the layout
PASS mutant, working image one block later: the flash image does not hold the working bitstream at 0x2a0000
PASS mutant, one bit of the working image flipped: the flash image does not hold the working bitstream at 0x290000
PASS mutant, record CRC changed: record CRC-32 0xf9e22d4c / 0x861dd2b3, the working bitstream gives 0x79e22d4c
PASS mutant, fallback without boot address: the fallback image boots none, the layout's working image is at 0x290000
5 passed, 0 failed
```

| Clock | Target (MHz) | Working, seed 4 | Fallback, seed 2 |
|---|---|---|---|
| DSP | 92.17 | 104.06 | 105.69 |
| host | 125 | 142.65 | 132.93 |
| left link | 120 | 146.43 | 141.74 |
| right link | 120 | 132.07 | 134.64 |
| RGMII receive | 125 | 179.44 | 160.03 |
| HyperRAM | 100 | 109.91 | 126.63 |

The fallback netlist also met every clock, hold and crossing bound on seeds 1 and 3 (router1
6,897 and 3,455 s; seed 2 took 3,257 s); their worst crossings are 6.19 ns (seed 1) and 6.92 ns
(seed 3) against 8.00, both from the host clock to the left link clock. No bitstream is
committed, and no device was configured with either image.
