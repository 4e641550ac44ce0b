#!/usr/bin/env python3
"""Name of the shortest short-set case that runs on a netlist"""

import json
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tb" / "top"))
import run  # noqa: E402

# Keys whose checks or models reach into the RTL hierarchy, which a flat netlist does not keep
NEEDS_RTL = ("flash", "reset_sweep", "hram_stall", "parameters")

candidates = []
for path in sorted((ROOT / "tests" / "cases").glob("top_*.json")):
    case = json.loads(path.read_text())
    name = path.stem.removeprefix("top_")
    if case.get("full_only") or any(key in case for key in NEEDS_RTL):
        continue
    slots = run.short_case(case, run.SHORT_SLOTS_BY_CASE.get(name, run.SHORT_SLOTS))["slots"]
    candidates.append((slots, len(case.get("requests", [])), name))
if not candidates:
    sys.exit("FAIL no case can run on a netlist")
print(min(candidates)[2])
