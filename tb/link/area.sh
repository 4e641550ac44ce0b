#!/usr/bin/env bash
# Area of one link side
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/link/area}
mkdir -p "$out"
sources="/usr/local/share/yosys/ecp5/cells_bb.v $(ls "$root"/rtl/common/{bit_sync,reset_sync,pulse_sync,async_fifo}.sv "$root"/rtl/link/link_*.sv | tr '\n' ' ')"

# Synthesize the side flat and with every instance kept
echo "synthesizing link_side flat"
yosys -q -l "$out/flat.log" -p "read_slang $sources --top link_side; synth_ecp5 -nowidelut -top link_side; tee -q -o $out/flat.stat stat" >/dev/null &
echo "synthesizing link_side by module"
yosys -q -l "$out/hier.log" -p "read_slang --keep-hierarchy $sources --top link_side; synth_ecp5 -nowidelut -noflatten -top link_side; tee -q -o $out/hier.stat stat" >/dev/null &
wait -n
wait -n

# Tabulate the cells, a CCU2C or TRELLIS_DPR16X4 counting as two LUTs
python3 - "$out/hier.stat" "$out/flat.stat" <<'PY'
import re, sys

def count(body, cell):
    found = re.search(r"^\s+(\d+)\s+" + cell + r"\s*$", body, re.M)
    return int(found.group(1)) if found else 0

def figures(body):
    luts, carries, rams = count(body, "LUT4"), count(body, "CCU2C"), count(body, "TRELLIS_DPR16X4")
    return [luts, carries, rams, count(body, "TRELLIS_FF"), count(body, "DP16KD"), luts + 2 * carries + 2 * rams]

blocks = re.split(r"^=== (.+) ===$", open(sys.argv[1]).read(), flags=re.M)
if len(blocks) < 3:
    sys.exit("no module in the hierarchical statistics")
rows = {}
for name, body in zip(blocks[1::2], blocks[2::2]):
    if name == "design hierarchy":
        continue
    module = re.sub(r"\$.*", "", name).lstrip("\\")
    previous = rows.get(module, [0] * 7)
    rows[module] = [a + b for a, b in zip(previous, [1] + figures(body))]

print(f"{'module':14s} {'count':>5s} {'LUT4':>6s} {'CCU2C':>6s} {'DPR16':>6s} {'FF':>6s} {'DP16KD':>6s} {'LUTs':>6s}")
total = [0] * 7
for module, row in sorted(rows.items(), key=lambda item: -item[1][6]):
    print(f"{module:14s} " + " ".join(f"{value:{5 if i == 0 else 6}d}" for i, value in enumerate(row)))
    total = [a + b for a, b in zip(total, row)]
print(f"{'by module':14s} {'':5s} " + " ".join(f"{value:6d}" for value in total[1:]))

flat = open(sys.argv[2]).read()
if "=== link_side ===" not in flat:
    sys.exit("no link_side in the flat statistics")
print(f"{'flat':14s} {'':5s} " + " ".join(f"{value:6d}" for value in figures(flat)))
PY
