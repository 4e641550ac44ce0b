#!/usr/bin/env bash
# Four-state run of the synthesized netlist in Icarus
set -euo pipefail

json=$1
verilog=$2
out=$3
shift 3
mkdir -p "$out"
datdir=$(yosys-config --datdir)

# Try the RTL first, which Icarus does not elaborate yet
echo "compiling the RTL with Icarus"
if iverilog -g2012 -o "$out/rtl.vvp" -s prach_top "$@" > "$out/rtl.log" 2>&1; then
  echo "the RTL elaborates in Icarus, so the four-state run can move to the RTL"
else
  echo "Icarus does not elaborate the RTL, $(grep -c 'error' "$out/rtl.log" || true) error lines in $out/rtl.log:"
  grep -m 6 'error\|assert' "$out/rtl.log" || true
fi

# Write the netlist of the run, its start state and its probes
python3 tb/netlist/gen_four_state.py --netlist "$json" --verilog "$verilog" \
  --out-netlist "$out/four_state_netlist.v" --out "$out/four_state.vh" \
  --mutant flash_cs_n --out-mutant "$out/mutant_netlist.v"

# Compile the netlist and the mutant with the installed cell models where they lie
for variant in four_state mutant; do
  netlist=$out/four_state_netlist.v
  [[ $variant == mutant ]] && netlist=$out/mutant_netlist.v
  {
    echo "+timescale+1ps/1fs"
    echo "+define+NETLIST_CELLS"
    echo "+incdir+$datdir/ecp5"
    echo "+incdir+$out"
    echo "$netlist"
    echo "$datdir/ecp5/common_sim.vh"
    echo "$datdir/ecp5/ccu2c_sim.vh"
    echo "$datdir/simcells.v"
    ls sim/ecp5/*.v sim/netlist/*.v
    echo tb/netlist/four_state_ff.v
    echo tb/netlist/four_state_tb.v
  } > "$out/$variant.files"
  echo "compiling the $variant netlist"
  iverilog -g2012 -o "$out/$variant.vvp" -s four_state_tb -c "$out/$variant.files" > "$out/$variant.compile.log" 2>&1 \
    || { tail -n 20 "$out/$variant.compile.log"; exit 1; }
done

# Run the netlist, then the mutant until its check has begun
echo "running the netlist to 50 us"
vvp -n "$out/four_state.vvp" 2>&1 | tee "$out/four_state.log" || true
echo "running the mutant to 41 us"
vvp -n "$out/mutant.vvp" +stop_us=41 > "$out/mutant.log" 2>&1 || true

# Judge both runs by their count lines
counts() {
  grep -E '^[0-9]+ passed, [0-9]+ failed$' "$1" | tail -n 1 || true
}
status=0
if ! counts "$out/four_state.log" | grep -qE '^[0-9]+ passed, 0 failed$'; then
  echo "FAIL four-state run, see $out/four_state.log"
  status=1
fi
if grep -q '^FAIL flash_cs_n is ' "$out/mutant.log" && counts "$out/mutant.log" | grep -qE '^[0-9]+ passed, [1-9][0-9]* failed$'; then
  echo "PASS mutant with a flash_cs_n flip-flop that holds its own value: $(grep -m 1 '^FAIL flash_cs_n' "$out/mutant.log")"
else
  echo "FAIL the mutant did not fail on flash_cs_n, see $out/mutant.log"
  status=1
fi

# Write the summary for the run record
{
  echo "| Item | Result |"
  echo "|---|---|"
  grep -m 1 '^start:' "$out/four_state.log" | sed 's/^start: /| Flip-flops unknown at the start | /; s/$/ |/'
  grep -m 1 '^end:' "$out/four_state.log" | sed 's/^end: /| Flip-flops still unknown at the end | /; s/$/ |/'
  echo "| Control outputs known after reset | $(grep -c '^control ' "$out/four_state.log" || true) of $(grep -m 1 -o 'checking [0-9]*' "$out/four_state.log" | cut -d' ' -f2) |"
  echo "| Unknown control outputs | $(grep -c '^FAIL .* is ' "$out/four_state.log" || true) |"
  echo "| Run | $(counts "$out/four_state.log") |"
  echo "| Mutant (flash_cs_n held) | $(grep -m 1 '^FAIL flash_cs_n' "$out/mutant.log" || echo 'did not fail') |"
} > "$out/summary.md"
cat "$out/summary.md"
exit "$status"
