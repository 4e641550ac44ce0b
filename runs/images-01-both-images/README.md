# Both images and the flash layout

`make images` was run at commit d4193c1 (netlists a42086f093efaa9e of the working and the
fallback image, both from the same sources, the fallback with `FALLBACK=1`). It placed and
routed both images side by side on the committed seed 2 with nextpnr-ecp5, grade 8, static
placer and router1, no allow-fail option, on a machine shared with other placement runs.
Commit a0e7f0d then added the checks of `flow/check_images.py` to the target and lets it take
an image that was routed before from its folder.

## Result

The working image met every clock, crossing and hold check, with the same figures as seed 2 of
fc5ccd4 in `runs/pnr-08-fifth-image`. The fallback image missed the DSP clock, so nextpnr
stopped with an error, the target failed and neither bitstream was packed by it.

```
working:  Info: Max frequency for clock '$glbnet$clk_dsp': 94.46 MHz (PASS at 92.17 MHz)
fallback: ERROR: Max frequency for clock '$glbnet$clk_dsp': 82.14 MHz (FAIL at 92.17 MHz)
```

| Clock | Target (MHz) | Working (MHz) | Fallback (MHz) |
|---|---|---|---|
| `clk_dsp` | 92.17 | 94.46 | 82.14 (FAIL) |
| `clk_host` | 125.00 | 146.03 | 139.90 |
| `clk_hram` | 100.00 | 140.79 | 112.03 |
| `clk_left` | 120.00 | 133.51 | 136.93 |
| `clk_right` | 120.00 | 131.68 | 134.92 |
| `rgmii_rxc` | 125.00 | 196.77 | 196.46 |
| LUT4 / flip-flops | | 65,214 / 55,940 | 65,564 / 56,116 |
| Placement, routing | | 14 min, 87 min | 18 min, 2 h 46 min |

The failing path of the fallback image is the one of known issue 1, the mixer product of
extractor 3: 4.78 ns from the coefficient register at (53,50) to the multiplier at (114,10),
3.07 ns in the block and 3.94 ns back to the product register at (50,28). The flash controller
logic that `FALLBACK` selects moves the placement enough to lose that path on this seed. A
fallback image that meets timing needs a seed of its own or the registered mixer products of
known issue 1; neither was tried.

## Checks of the layout, on the bitstreams as routed

To exercise the new checks on full-size bitstreams, both routed configurations were packed by
hand into `build/images-check/`, the fallback with `--bootaddr 0x290000`, and the flash image
and `flow/check_images.py` were run on them. The fallback bitstream comes from an image that
misses timing, so it is not a release image.

| Item | Value |
|---|---|
| Working bitstream, compressed | 1,930,681 bytes at 0x290000, region 2,686,976 |
| Working bitstream, uncompressed | 2,391,325 bytes, layout estimate 2,411,214 |
| Fallback bitstream, compressed | 1,940,908 bytes at 0x000000 |
| Fallback next boot address (ecpunpack) | 0x290000, the layout's working region |
| Working image boot address (ecpunpack) | none |
| Validity record | 0x520000, length 1,930,681, CRC-32 0xb8330550, matches the working bitstream |
| Flash image | 5,378,048 bytes, end 0x521000, every other byte erased |
| Mutants (working image one block later, one bit flipped, record CRC changed, no boot address) | 4 of 4 caught |

The layout's estimate of an uncompressed bitstream lies 0.8% above the real one, and the region
holds it with 12% to spare. On an empty configuration the check was also run with the plain
bitstream given as the fallback, and it failed as it must (`the fallback image boots none`).

## Not done

- No fallback bitstream that meets timing, so `make images` does not pass and the release bar
  for both bitstreams is not met.
- No device boot, so the multi-boot behaviour of the fallback image is still assumed (known
  issue 7).
