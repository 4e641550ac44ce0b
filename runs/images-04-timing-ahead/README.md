# Both images of netlist 5f6faa0173a496b2

`flow/images.sh`, the script of `make images`, ran on netlist 5f6faa0173a496b2 (the RTL of commit
196f12d) and its fallback netlist with both images already routed in the images folder, so it
only packed, assembled and checked them. Both images come from seed 3, not from the committed
seed 4 that `make images` itself uses:

- the working image is seed 3 of `make pnr-seeds` (`runs/pnr-20-timing-ahead`), passed as the
  routed folder, since seed 4 misses the host and right link clocks;
- the fallback image is seed 3 of `flow/pnr.sh` on the fallback netlist, copied into the images
  folder, since its seed 4 misses the DSP and right link clocks.

```
bash flow/images.sh build/synth/5f6faa0173a496b2/prach_top.json build/synth-fallback/5f6faa0173a496b2/prach_top.json constraints/prach.lpf build/images/5f6faa0173a496b2 3 build/pnr/5f6faa0173a496b2-9b746c7ba633793c/seed3
```

Both meet every clock, hold and crossing bound. The script then packed both bitstreams, built the
flash image and read them back:

| Item | Value |
|---|---|
| Working bitstream | 1,922,988 bytes at 0x290000, region 2,686,976 |
| Fallback bitstream | 1,929,813 bytes at 0x000000, region 2,686,976 |
| Layout estimate of one uncompressed bitstream | 2,411,214 bytes |
| Fallback next boot address (ecpunpack) | 0x290000 |
| Working image boot address (ecpunpack) | none |
| Validity record | 0x520000, length 1,922,988, CRC-32 0x2ef36777 |
| Flash image | 5,378,048 bytes, end 0x521000 |

```
PASS rtl/generated/flash_layout_pkg.sv matches the layout
PASS mutant, working image one block later: the flash image does not hold the working bitstream at 0x2a0000
PASS mutant, one bit of the working image flipped: the flash image does not hold the working bitstream at 0x290000
PASS mutant, record CRC changed: record CRC-32 0xaef36777 / 0xd10c9888, the working bitstream gives 0x2ef36777
PASS mutant, fallback without boot address: the fallback image boots none, the layout's working image is at 0x290000
5 passed, 0 failed
```

| Clock | Target (MHz) | Working, seed 3 | Fallback, seed 3 |
|---|---|---|---|
| DSP | 92.17 | 99.99 | 105.06 |
| host | 125 | 134.46 | 128.02 |
| left link | 120 | 132.03 | 120.28 |
| right link | 120 | 130.28 | 136.93 |
| RGMII receive | 125 | 146.99 | 156.81 |
| HyperRAM | 100 | 141.86 | 134.81 |

No bitstream is committed, and no device was configured with either image.
