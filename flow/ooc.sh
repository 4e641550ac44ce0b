#!/usr/bin/env bash
# Out-of-context timing of one module
set -euo pipefail

unit=$1
freq=$2
out=$3
shift 3
if [[ -z "$unit" || -z "$freq" ]]; then
  echo "usage: make ooc UNIT=<module> FREQ=<MHz> or FREQ=<clock>=<MHz>,<clock>=<MHz>"
  exit 1
fi

flow=$PWD/flow
mkdir -p "$out"
{
  echo "$(yosys-config --datdir)/ecp5/cells_bb.v"
  for source in "$@"; do echo "$PWD/$source"; done
} > "$out/files.f"
cd "$out"

echo "synthesizing $unit"
yosys -q -l yosys.log -p "read_slang -f files.f --top $unit; synth_ecp5 -nowidelut -top $unit -json $unit.json; tee -q -o stat.txt stat"
if grep -n "ABC: execution of command .* failed" yosys.log; then exit 1; fi

# Give each clock its own target when FREQ names them
if [[ "$freq" == *=* ]]; then
  : > clocks.py
  for pair in ${freq//,/ }; do
    echo "ctx.addClock(\"${pair%%=*}\", ${pair#*=})" >> clocks.py
  done
  targets=(--pre-pack clocks.py)
else
  targets=(--freq "$freq")
fi

echo "placing and routing $unit at $freq MHz"
export PLACEMENT_CELLS=$PWD/cells.csv
rm -f "$PLACEMENT_CELLS"
status=0
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json "$unit.json" --out-of-context \
  "${targets[@]}" --seed 1 --pre-route "$flow/placement_cells.py" --report report.json \
  --log pnr.log > /dev/null 2>&1 || status=$?

grep -E "Max frequency for clock|ERROR" pnr.log | tail -n 8

# Draw the placement by instance
if [[ -s "$PLACEMENT_CELLS" ]]; then
  python3 "$flow/placement_map.py" "$PLACEMENT_CELLS" placed.png --title "$unit at $freq MHz" || status=1
else
  echo "no placement written to $PLACEMENT_CELLS"
  status=1
fi
echo "log in $out/pnr.log"
exit "$status"
