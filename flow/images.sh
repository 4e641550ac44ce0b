#!/usr/bin/env bash
# Working and fallback bitstreams and the flash image
set -euo pipefail

working_netlist=$1
fallback_netlist=$2
lpf=$3
out=$4
seed=$5
# Optional: a folder in which `make pnr` or `make pnr-seeds` routed the working image's netlist
# on the same seed with the same constraints and flow; a finished route there is taken again.
routed=${6:-}

mkdir -p "$out"
if [[ -n $routed && -f $routed/done && ! -f $out/working/done ]]; then
  echo "taking the working image routed in $routed"
  rm -rf "$out/working"
  cp -r "$routed" "$out/working"
fi

# Check the layout package and write the layout
python3 flow/flash_layout.py --check --json "$out/layout.json"
working=$(python3 -c "import json, sys; print(hex(json.load(open(sys.argv[1]))['working']))" "$out/layout.json")

# Place and route both images side by side
# The folder name carries the netlist hash, so an image routed before is taken again.
status=0
jobs=()
for image in working fallback; do
  if [[ -f "$out/$image/done" ]]; then
    echo "the $image image is routed already in $out/$image"
    continue
  fi
  netlist=$working_netlist
  [[ $image == fallback ]] && netlist=$fallback_netlist
  echo "placing and routing the $image image, seed $seed"
  bash flow/pnr.sh "$netlist" "$lpf" "$out/$image" "$seed" > "$out/$image.log" 2>&1 &
  jobs+=("$!")
done
for job in "${jobs[@]}"; do
  wait "$job" || status=1
done
for image in working fallback; do
  [[ -f "$out/$image.log" ]] && tail -n 20 "$out/$image.log"
done
if (( status != 0 )); then
  echo "an image failed placement, routing or timing, see $out/working.log and $out/fallback.log"
  exit 1
fi

# Pack the fallback image with the working image as the next boot address
ecppack --compress "$out/working/prach_top.config" "$out/working.bit"
ecppack --compress --bootaddr "$working" "$out/fallback/prach_top.config" "$out/fallback.bit"

# Assemble the flash image with its validity record
python3 flow/flash_layout.py --check --fallback-bit "$out/fallback.bit" --working-bit "$out/working.bit" \
  --image "$out/flash.bin"

# Read the boot address and the record back and write the summary
python3 flow/check_images.py --layout "$out/layout.json" --working-bit "$out/working.bit" \
  --fallback-bit "$out/fallback.bit" --image "$out/flash.bin" --out "$out/images.md"
for image in working fallback; do
  echo "$image image timing"
  cat "$out/$image/summary.md"
done >> "$out/images.md"
echo "summary in $out/images.md"
