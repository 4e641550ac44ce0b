# Both images of netlist a2078783bc23ecd1

`flow/images.sh`, the script of `make images`, ran on netlist a2078783bc23ecd1 (the RTL of commit
dc41db0) and its fallback netlist with both images already routed, so it only packed, assembled
and checked them:

- the working image is seed 2 of `make pnr-seeds` (`runs/pnr-27-flash-write-stage`), passed as
  the routed folder. The committed seed 4 was still routing when this ran, so this pair is not
  the one that `make images` builds;
- the fallback image is seed 4 of the fallback netlist, the seed and folder of `make images`,
  copied into the images folder.

```
bash flow/images.sh build/synth/a2078783bc23ecd1/prach_top.json build/synth-fallback/a2078783bc23ecd1/prach_top.json constraints/prach.lpf build/images/a2078783bc23ecd1-w2 2 build/pnr/a2078783bc23ecd1-50e2bc98c095966e/seed2
```

Both meet every clock, hold and crossing bound. The script then packed both bitstreams with
`ecppack`, built the flash image and read them back:

| Item | Value |
|---|---|
| Working bitstream | 1,930,899 bytes at 0x290000, region 2,686,976 |
| Fallback bitstream | 1,947,727 bytes at 0x000000, region 2,686,976 |
| Layout estimate of one uncompressed bitstream | 2,411,214 bytes |
| Fallback next boot address (ecpunpack) | 0x290000 |
| Working image boot address (ecpunpack) | none |
| Validity record | 0x520000, length 1,930,899, CRC-32 0xe66bd0ad |
| Flash image | 5,378,048 bytes, end 0x521000 |

```
PASS rtl/generated/flash_layout_pkg.sv matches the layout
PASS mutant, working image one block later: the flash image does not hold the working bitstream at 0x2a0000
PASS mutant, one bit of the working image flipped: the flash image does not hold the working bitstream at 0x290000
PASS mutant, record CRC changed: record CRC-32 0x666bd0ad / 0x19942f52, the working bitstream gives 0xe66bd0ad
PASS mutant, fallback without boot address: the fallback image boots none, the layout's working image is at 0x290000
5 passed, 0 failed
```

| Clock | Target (MHz) | Working, seed 2 | Fallback, seed 4 |
|---|---|---|---|
| DSP | 92.17 | 97.39 | 99.59 |
| host | 125 | 140.81 | 129.74 |
| left link | 120 | 151.08 | 148.92 |
| right link | 120 | 143.80 | 137.80 |
| RGMII receive | 125 | 159.46 | 163.45 |
| HyperRAM | 100 | 132.03 | 135.21 |

The fallback netlist also met every clock, hold and crossing bound on seed 2 (router1 4,321 s).
No bitstream is committed, and no device was configured with either image.
