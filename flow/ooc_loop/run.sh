#!/usr/bin/env bash
# Out-of-context timing of the combining loop
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
top=${1:-loop_ooc}
frequency=${FREQUENCY:-123}
seeds=${SEEDS:-"1 2 3 4"}
out=$root/build/ooc_loop/$top
mkdir -p "$out"
cd "$root"

sources="$(yosys-config --datdir)/ecp5/cells_bb.v
         rtl/generated/prach_tables_pkg.sv
         rtl/common/secded_pkg.sv rtl/common/secded_enc.sv rtl/common/secded_dec.sv
         rtl/common/dsp_mult.sv
         rtl/winsel/winsel_pkg.sv rtl/winsel/window_select.sv rtl/winsel/window_select_bank.sv
         rtl/accum/accum_unit.sv rtl/accum/accum_bank.sv
         flow/ooc_loop/loop_ooc.sv"
if [ "$top" = loop_full_ooc ]; then
  sources="$sources $(ls rtl/combine/*.sv) flow/ooc_loop/loop_full_ooc.sv"
fi

# Synthesize
echo "synthesizing $top"
yosys -q -l "$out/synth.log" \
  -p "read_slang $(echo $sources) --top $top" \
  -p "synth_ecp5 -nowidelut -top $top -json $out/$top.json" \
  -p "tee -q -o $out/utilization.txt stat"
grep -A20 "cells$" "$out/utilization.txt" | grep -v "^ *$"

# Place and route the seeds side by side
for seed in $seeds; do
  echo "placing and routing $top at $frequency MHz, seed $seed"
  rm -f "$out/report_$seed.json"
  nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context \
    --json "$out/$top.json" --freq "$frequency" --seed "$seed" \
    --report "$out/report_$seed.json" --log "$out/pnr_$seed.log" > /dev/null 2>&1 &
done
wait || true

# Summarize
# A seed without a report failed outright, and one below the target missed it.
missed=0
for seed in $seeds; do
  if [ ! -s "$out/report_$seed.json" ]; then
    echo "seed $seed: no timing report, see $out/pnr_$seed.log"
    missed=$((missed + 1))
    continue
  fi
  achieved=$(python3 -c "import json, sys; print('%.2f' % json.load(open(sys.argv[1]))['fmax']['clk']['achieved'])" "$out/report_$seed.json")
  echo "seed $seed: $achieved MHz against $frequency MHz"
  if python3 -c "import sys; sys.exit(float(sys.argv[1]) < float(sys.argv[2]))" "$achieved" "$frequency"; then
    :
  else
    missed=$((missed + 1))
  fi
done
count=$(echo $seeds | wc -w)
echo "$((count - missed)) passed, $missed failed"
[ "$missed" -eq 0 ]
