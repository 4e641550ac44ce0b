#!/usr/bin/env bash
# Placement and routing of the receiver
set -euo pipefail

netlist=$1
lpf=$2
out=$3
seed=$4
placer=${PLACER:-static}
router=${ROUTER:-router1}
speed=${SPEED:-8}

mkdir -p "$out"
rm -f "$out/done"

# Check the constraints against the netlist
python3 flow/check_lpf.py --netlist "$netlist" --top prach_top --lpf "$lpf"

# Place and route without any allow-fail option
echo "placing and routing, grade $speed, seed $seed, placer $placer, router $router"
status=0
nextpnr-ecp5 --85k --package CABGA381 --speed "$speed" --json "$netlist" --lpf "$lpf" \
  --seed "$seed" --placer "$placer" --router "$router" ${PNR_OPTIONS:-} \
  --report "$out/report.json" --placed-svg "$out/placed.svg" \
  --textcfg "$out/prach_top.config" --log "$out/pnr.log" > /dev/null 2>&1 || status=$?

# Map the placement density, also when routing failed
if [[ -s "$out/placed.svg" ]]; then
  python3 flow/placement_map.py "$out/placed.svg" "$out/placed.png" || status=1
fi

# Summarize clocks and crossings, also after a failure
python3 flow/timing_summary.py --log "$out/pnr.log" --seed "$seed" --out "$out/summary.md" || status=1
cat "$out/summary.md"
if (( status != 0 )); then
  echo "placement and routing failed, see $out/pnr.log"
  exit "$status"
fi

# Pack the bitstream
ecppack --compress "$out/prach_top.config" "$out/prach_top.bit"

touch "$out/done"
