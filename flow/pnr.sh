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
export PLACEMENT_CELLS=$out/cells.csv
export ASYNC_DELAYS=$out/async.csv
rm -f "$PLACEMENT_CELLS" "$ASYNC_DELAYS"
status=0
nextpnr-ecp5 --85k --package CABGA381 --speed "$speed" --json "$netlist" --lpf "$lpf" \
  --seed "$seed" --placer "$placer" --router "$router" ${PNR_OPTIONS:-} \
  --pre-route flow/placement_cells.py --post-route flow/async_delays.py --report "$out/report.json" \
  --textcfg "$out/prach_top.config" --log "$out/pnr.log" > /dev/null 2>&1 || status=$?

# Draw the placement by unit, also when routing failed
if [[ -s "$PLACEMENT_CELLS" ]]; then
  python3 flow/placement_map.py "$PLACEMENT_CELLS" "$out/placed.png" \
    --title "grade $speed, seed $seed" || status=1
else
  echo "no placement written to $PLACEMENT_CELLS"
  status=1
fi

# Summarize clocks and crossings, also after a failure
python3 flow/timing_summary.py --log "$out/pnr.log" --seed "$seed" --lock-delays "$ASYNC_DELAYS" \
  --out "$out/summary.md" || status=1
cat "$out/summary.md"
if (( status != 0 )); then
  echo "placement and routing failed, see $out/pnr.log"
  exit "$status"
fi

# Pack the bitstream
ecppack --compress "$out/prach_top.config" "$out/prach_top.bit"

touch "$out/done"
