#!/usr/bin/env bash
# Device model checks against faulty controllers
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
out=$root/build/tb/hram/mutants
mkdir -p "$out"

# Each line: name, text in hram_controller.sv, replacement, message the model must print
mutants=(
  "long CS#@burst_last_word <= cmd_words;@burst_last_word <= cmd_words + 9'd160;@(above|longer than) tCSM"
  "early command@POWER_CYCLES    = 15_000;@POWER_CYCLES    = 1_000;@before tVCS"
  "command in reset@            hram_rst_n <= 1'b1;@            hram_rst_n <= 1'b0;@while RESET# is low"
  "single latency only@assign first_data    = rwds_q0 ?@assign first_data    = 1'b0 ?@wrong latency count"
  "latency one clock long@10'(3 + LATENCY);@10'(4 + LATENCY);@wrong latency count"
  "write data one clock early@rwds_out = phase < 10'd6 || phase < data_phase;@rwds_out = phase < 10'd6 || phase < data_phase - 10'd1;@wrong latency count"
  "read past the burst@if (!register_write && phase >= 10'd4 && (phase <= 10'd5 || phase < data_end))@if (!register_write && phase >= 10'd4 && (phase <= 10'd5 || phase <= data_end))@read of unwritten memory"
  "short CS# high time@RECOVERY_CYCLES = 3;@RECOVERY_CYCLES = 1;@(below|less than) tRWR"
  "DQ held in reads@if (phase <= 10'd3 || !burst_read) dq_oe = 1'b1;@if (phase <= 10'd8 || !burst_read) dq_oe = 1'b1;@driven by the controller and the device"
)

vflags="--binary --timing --timescale 1ns/1ps -Wno-INITIALDLY -Wno-SYNCASYNCNET -Wno-WIDTHTRUNC -Wno-WIDTHEXPAND -Wno-ZERODLY -Wno-lint -j 4"
caught=0
missed=0
for entry in "${mutants[@]}"; do
  IFS='@' read -r name original replacement message <<< "$entry"
  dir=$out/$(echo "$name" | tr ' #' '__')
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
  "$dir/obj/Vhram_controller_tb" +verilator+quiet +tckd_ps=4000 +tckdi_ps=2850 > "$dir/run.log" 2>&1 || true
  if grep -Eq "MODEL.*$message" "$dir/run.log"; then
    echo "  caught by the SystemVerilog model: $(grep -Em1 "MODEL.*$message" "$dir/run.log")"
    caught=$((caught + 1))
  else
    echo "  missed by the SystemVerilog model, see $dir/run.log"
    missed=$((missed + 1))
  fi

  # Run the same fault against the C++ model of the top-level bench
  verilator --cc --exe --build --timing -O2 --timescale 1ps/1fs -Wno-fatal -Wno-lint -Wno-style \
    --pins-inout-enables -j 4 --top-module hram_pins_tb -Mdir "$dir/pins" \
    "$root"/sim/ecp5/{ODDRX1F,IDDRX1F,DELAYF,DCSC}.v "$root"/rtl/hram/hram_pkg.sv "$dir/hram_controller.sv" \
    "$here"/hram_pins_tb.sv "$here"/hram_pins_harness.cpp -o hram_pins > "$dir/pins.build.log" 2>&1 \
    || { echo "  harness does not build, see $dir/pins.build.log"; missed=$((missed + 1)); continue; }
  "$dir/pins/hram_pins" +tckd_ps=4000 +tckdi_ps=2850 > "$dir/pins.log" 2>&1 || true
  if grep -Eq "device model: .*$message" "$dir/pins.log"; then
    echo "  caught by the C++ model: $(grep -Em1 "device model: .*$message" "$dir/pins.log")"
    caught=$((caught + 1))
  else
    echo "  missed by the C++ model, see $dir/pins.log"
    missed=$((missed + 1))
  fi
done

echo "$caught passed, $missed failed"
[[ $missed -eq 0 ]]
