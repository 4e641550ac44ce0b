# Both images of netlist 2fa509c49ef8271f

`flow/images.sh`, the script of `make images`, ran on netlist 2fa509c49ef8271f (the RTL of commit
a0358a5) and its fallback netlist with both images already routed in the images folder, so it
only packed, assembled and checked them. The two images come from different seeds, which
`make images` itself does not do (it routes both on the committed seed 4):

- the working image is seed 3 of `make pnr-seeds` (`runs/pnr-17-reset-start`), copied into the
  images folder, since seed 4 did not finish routing;
- the fallback image is seed 2 of `flow/pnr.sh` on the fallback netlist, since its seed 4 misses
  the host clock (120.37 MHz).

Both meet every clock, hold and crossing bound. The script then packed both bitstreams, built the
flash image and read them back:

| Item | Value |
|---|---|
| Working bitstream | 1,931,583 bytes at 0x290000, region 2,686,976 |
| Fallback bitstream | 1,934,058 bytes at 0x000000, region 2,686,976 |
| Layout estimate of one uncompressed bitstream | 2,411,214 bytes |
| Fallback next boot address (ecpunpack) | 0x290000 |
| Working image boot address (ecpunpack) | none |
| Validity record | 0x520000, length 1,931,583, CRC-32 0xd5aad93a |
| Flash image | 5,378,048 bytes, end 0x521000 |

```
PASS rtl/generated/flash_layout_pkg.sv matches the layout
PASS mutant, working image one block later: the flash image does not hold the working bitstream at 0x2a0000
PASS mutant, one bit of the working image flipped: the flash image does not hold the working bitstream at 0x290000
PASS mutant, record CRC changed: record CRC-32 0x55aad93a / 0x2a5526c5, the working bitstream gives 0xd5aad93a
PASS mutant, fallback without boot address: the fallback image boots none, the layout's working image is at 0x290000
5 passed, 0 failed
```

| Clock | Target (MHz) | Working, seed 3 | Fallback, seed 2 |
|---|---|---|---|
| DSP | 92.17 | 103.49 | 108.64 |
| host | 125 | 128.63 | 134.86 |
| left link | 120 | 127.18 | 130.14 |
| right link | 120 | 141.52 | 142.27 |
| RGMII receive | 125 | 163.48 | 133.46 |
| HyperRAM | 100 | 152.77 | 112.46 |

No bitstream is committed, and no device was configured with either image.
