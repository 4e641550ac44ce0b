#!/usr/bin/env bash
# Out-of-context timing of a link module
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
top=${1:-link_core}
freq=${2:-160}
seed=${3:-1}
out=${4:-$root/build/link/ooc_${top}_$seed}
mkdir -p "$out"

# Synthesize the module alone
echo "synthesizing $top"
sources=$(ls "$root"/rtl/link/link_*.sv | grep -v link_side.sv | tr '\n' ' ')
yosys -q -l "$out/yosys.log" -p "read_slang $sources --top $top; synth_ecp5 -nowidelut -top $top -json $out/$top.json"

# Place and route it at the target frequency
echo "placing and routing $top at $freq MHz, seed $seed"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq "$freq" --seed "$seed" \
  --json "$out/$top.json" --report "$out/report.json" -l "$out/nextpnr.log" --quiet || true

# Print the achieved clock frequency and the cell counts
python3 - "$out/report.json" "$freq" "$top" <<'PY'
import json, sys
try:
    report = json.load(open(sys.argv[1]))
except (OSError, ValueError) as error:
    sys.exit(f"no timing report: {error}")
target, top = float(sys.argv[2]), sys.argv[3]
worst = None
for clock, figures in report.get("fmax", {}).items():
    print(f"{top} clock {clock}: {figures['achieved']:.1f} MHz achieved, {figures['constraint']:.1f} MHz constraint")
    worst = figures["achieved"] if worst is None else min(worst, figures["achieved"])
for cell in ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD"):
    print(f"{cell}: {report['utilization'].get(cell, {}).get('used', 0)}")
if worst is None:
    sys.exit("no clock in the timing report")
if worst < target:
    sys.exit(f"{top} misses {target} MHz: {worst:.1f} MHz")
print(f"{top} meets {target} MHz")
PY
