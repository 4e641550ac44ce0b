#!/usr/bin/env bash
# Equivalence of row M004 with the FIFO as built
set -euo pipefail
cd "$(dirname "$0")/../.."

out=build/mutation/m004
mkdir -p "$out"
common=rtl/common

# Plant the row's fault and, as a control, one synchronizer stage fewer
sed -e 's/WIDTH(DEPTH_LOG2+1), .STAGES(2)) rd_to_wr/WIDTH(DEPTH_LOG2+2), .STAGES(2)) rd_to_wr/' \
  -e 's/^module async_fifo/module async_fifo_mut/' $common/async_fifo.sv > "$out/planted.sv"
sed -e 's/WIDTH(DEPTH_LOG2+1), .STAGES(2)) rd_to_wr/WIDTH(DEPTH_LOG2+1), .STAGES(1)) rd_to_wr/' \
  -e 's/^module async_fifo/module async_fifo_mut/' $common/async_fifo.sv > "$out/control.sv"
! cmp -s <(sed 's/^module async_fifo_mut/module async_fifo/' "$out/planted.sv") $common/async_fifo.sv
! cmp -s <(sed 's/^module async_fifo_mut/module async_fifo/' "$out/control.sv") $common/async_fifo.sv

# Prove one mutant equal to the original with the default parameters
prove() {
  yosys -q -l "$out/$1.log" -p "
    read_slang -D SYNTHESIS $common/reset_sync.sv $common/bit_sync.sv $common/async_fifo.sv --top async_fifo
    rename async_fifo gold
    read_slang -D SYNTHESIS $common/reset_sync.sv $common/bit_sync.sv $out/$1.sv --top async_fifo_mut
    rename async_fifo_mut gate
    proc; async2sync; memory; opt_clean
    equiv_make gold gate equiv
    hierarchy -top equiv
    equiv_simple -seq 5
    equiv_induct -seq 5
    equiv_status -assert" > /dev/null 2>&1
}

echo "proving the planted M004 equal to async_fifo"
prove planted
grep -E "proven and" "$out/planted.log"
echo "checking that the control with one stage fewer is not proven"
if prove control; then
  echo "FAIL the control mutant was proven equal"
  exit 1
fi
grep -E "proven and" "$out/control.log"
echo "M004 equivalent"
