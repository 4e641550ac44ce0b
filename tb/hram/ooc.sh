#!/usr/bin/env bash
# Timing of the HyperRAM controller alone, with its pins on their sites
# The I/O registers and input delays must sit at real pins, which nextpnr's
# out-of-context mode does not allow, so the controller is placed as a
# whole design. Its own ports other than the HyperRAM pins take free sites.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
freq=${1:-133}
out=$root/build/hram/ooc-$freq
rm -rf "$out"
mkdir -p "$out"
cd "$out"

# Synthesize the controller
printf '%s\n' "$(yosys-config --datdir)/ecp5/cells_bb.v" "$root"/rtl/hram/hram_pkg.sv \
  "$root"/rtl/hram/hram_controller.sv > files.f
echo "synthesizing hram_controller"
yosys -q -l yosys.log -p "read_slang -f files.f --top hram_controller; synth_ecp5 -nowidelut -top hram_controller -json hram_controller.json; tee -q -o stat.txt stat"

# Take the HyperRAM sites from the board constraints, every other port at 1.8 V
{
  echo "FREQUENCY PORT \"clk\" $freq MHZ;"
  echo "FREQUENCY PORT \"clk_shifted\" $freq MHZ;"
  grep -E '"hram_' "$root/constraints/prach.lpf" | sed -E 's/"hram_/"hram_/'
  python3 - "$root" <<'PY'
import json, sys
ports = json.load(open("hram_controller.json"))["modules"]["hram_controller"]["ports"]
iodb = json.load(open("/usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json"))
meta = {(m["row"], m["col"], m["pio"]): m for m in iodb["pio_metadata"]}
used = open(sys.argv[1] + "/constraints/prach.lpf").read()

# Free pins of the general banks, clock pins first for the two clocks
free, clock_pins = [], []
for pin, site in sorted(iodb["packages"]["CABGA381"].items()):
    info = meta.get((site["row"], site["col"], site["pio"]), {})
    if info.get("bank") not in (1, 2, 3, 6, 7) or f'"{pin}"' in used:
        continue
    (clock_pins if "PCLKT" in info.get("function", "") else free).append(pin)

for name, port in ports.items():
    if name.startswith("hram_"):
        continue
    for bit in range(len(port["bits"])):
        label = name if len(port["bits"]) == 1 else f"{name}[{bit}]"
        pin = clock_pins.pop(0) if name.startswith("clk") else free.pop(0)
        print(f'LOCATE COMP "{label}" SITE "{pin}";')
        print(f'IOBUF PORT "{label}" IO_TYPE=LVCMOS18;')
PY
} > hram.lpf

# Place and route two seeds side by side
pids=()
for seed in 1 2; do
  echo "placing and routing with seed $seed at $freq MHz"
  nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json hram_controller.json --lpf hram.lpf \
    --seed "$seed" --report "report_seed$seed.json" --log "pnr_seed$seed.log" > /dev/null 2>&1 &
  pids+=($!)
done
status=0
for pid in "${pids[@]}"; do
  wait "$pid" || status=1
done

# A seed fails on any error, and on a log without the routed timing
for seed in 1 2; do
  echo "seed $seed:"
  grep -E "Max frequency for clock|Max delay|ERROR" "pnr_seed$seed.log" | tail -n 12
  if grep -q "^ERROR" "pnr_seed$seed.log" || ! grep -q "Max frequency for clock" "pnr_seed$seed.log"; then
    echo "  seed $seed failed, see pnr_seed$seed.log"
    status=1
  fi
done
exit "$status"
