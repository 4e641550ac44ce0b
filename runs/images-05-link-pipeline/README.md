# Both images of netlist 487db08e280152e7

`flow/images.sh`, the script of `make images`, ran on netlist 487db08e280152e7 (the RTL of commit
fee0745) and its fallback netlist with both images already routed, so it only packed, assembled
and checked them. The images come from seeds 1 and 2, not from the committed seed 4 that `make
images` itself uses:

- the working image is seed 1 of `make pnr-seeds` (`runs/pnr-22-link-pipeline`), passed as the
  routed folder, since seed 4 misses the DSP and right link clocks;
- the fallback image is seed 2 of `flow/pnr.sh` on the fallback netlist, copied into the images
  folder, since its seed 4 did not finish routing (stopped with 222 arcs open), seed 1 misses the
  host clock and seed 3 the RGMII receive clock.

```
bash flow/images.sh build/synth/487db08e280152e7/prach_top.json build/synth-fallback/487db08e280152e7/prach_top.json constraints/prach.lpf build/images/487db08e280152e7-s1 1 build/pnr/487db08e280152e7-9b746c7ba633793c/seed1
```

Both meet every clock, hold and crossing bound. The script then packed both bitstreams, built the
flash image and read them back:

| Item | Value |
|---|---|
| Working bitstream | 1,934,999 bytes at 0x290000, region 2,686,976 |
| Fallback bitstream | 1,928,995 bytes at 0x000000, region 2,686,976 |
| Layout estimate of one uncompressed bitstream | 2,411,214 bytes |
| Fallback next boot address (ecpunpack) | 0x290000 |
| Working image boot address (ecpunpack) | none |
| Validity record | 0x520000, length 1,934,999, CRC-32 0xd98f5217 |
| Flash image | 5,378,048 bytes, end 0x521000 |

```
PASS rtl/generated/flash_layout_pkg.sv matches the layout
PASS mutant, working image one block later: the flash image does not hold the working bitstream at 0x2a0000
PASS mutant, one bit of the working image flipped: the flash image does not hold the working bitstream at 0x290000
PASS mutant, record CRC changed: record CRC-32 0x598f5217 / 0x2670ade8, the working bitstream gives 0xd98f5217
PASS mutant, fallback without boot address: the fallback image boots none, the layout's working image is at 0x290000
5 passed, 0 failed
```

| Clock | Target (MHz) | Working, seed 1 | Fallback, seed 2 |
|---|---|---|---|
| DSP | 92.17 | 98.24 | 102.51 |
| host | 125 | 125.93 | 132.54 |
| left link | 120 | 138.24 | 127.58 |
| right link | 120 | 133.24 | 137.72 |
| RGMII receive | 125 | 169.06 | 154.61 |
| HyperRAM | 100 | 115.96 | 127.03 |

No bitstream is committed, and no device was configured with either image.
