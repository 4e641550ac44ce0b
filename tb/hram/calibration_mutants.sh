#!/usr/bin/env bash
# Calibration cases against faulty controllers
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=$root/build/tb/hram/calibration-mutants
mkdir -p "$out"

# Each line: name, text in hram_controller.sv, replacement
mutants=(
  "phase of the crossing kept@final_shifted <= !zero_first;@final_shifted <= zero_first;"
  "second phase never used@capture_shifted <= final_shifted;@capture_shifted <= 1'b0;"
  "tap left at the change@final_tap     <= tap - 7'd2;@final_tap     <= tap;"
  "sweep end on the wrong phase@final_shifted <= !reference_first;@final_shifted <= reference_first;"
  "lost word blamed on the wrong phase@final_shifted   <= zero_missing;@final_shifted   <= !zero_missing;"
  "CR0 read-back ignored@assign verify_failed = arrival_missing || register_word != CR0_VALUE;@assign verify_failed = arrival_missing;"
)

vflags="--binary --timing --timescale 1ns/1ps -Wno-INITIALDLY -Wno-SYNCASYNCNET -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND -Wno-ZERODLY -Wno-lint -j 3"
caught=0
missed=0
for entry in "${mutants[@]}"; do
  IFS='@' read -r name original replacement <<< "$entry"
  dir=$out/$(echo "$name" | tr ' #-' '___')
  rm -rf "$dir"
  mkdir -p "$dir"

  # Plant the fault in a copy, and refuse a line that no longer matches
  python3 - "$root/rtl/hram/hram_controller.sv" "$dir/hram_controller.sv" "$original" "$replacement" <<'PY'
import sys
source, target, original, replacement = sys.argv[1:]
text = open(source).read()
if text.count(original) != 1:
    sys.exit(f"mutant line found {text.count(original)} times: {original}")
open(target, "w").write(text.replace(original, replacement))
PY

  echo "mutant: $name"
  verilator $vflags --top-module hram_controller_tb -Mdir "$dir/obj" \
    "$root"/sim/ecp5/{ODDRX1F,IDDRX1F,DELAYF,DCSC}.v "$root"/rtl/hram/hram_pkg.sv "$dir/hram_controller.sv" \
    "$root"/rtl/hram/hram_regs.sv "$here"/hram_model.sv "$here"/hram_controller_tb.sv > "$dir/build.log" 2>&1 \
    || { echo "  does not build, see $dir/build.log"; missed=$((missed + 1)); continue; }
  python3 "$here/calibration.py" "$dir/obj/Vhram_controller_tb" "$root/tests/cases/hram_calibration.json" \
    "$dir/cases" > "$dir/cases.log" 2>&1 || true
  result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$dir/cases.log" | tail -n 1 || true)
  if [[ "$result" =~ ^[0-9]+\ passed,\ [1-9][0-9]*\ failed$ ]]; then
    echo "  caught: $result"
    caught=$((caught + 1))
  else
    echo "  missed: ${result:-no result line}, see $dir/cases.log"
    missed=$((missed + 1))
  fi
done

echo "$caught passed, $missed failed"
[[ $missed -eq 0 ]]
