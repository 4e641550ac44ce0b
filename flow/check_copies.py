#!/usr/bin/env python3
"""Check that the register copies kept apart in the RTL are separate flip-flops in the netlist.

Several registers are copied on purpose so that each copy sits beside the logic it feeds: the
scheduler timing at each link side and at each extractor, and the DSP register block's address.
Yosys merges equal flip-flops unless both carry keep, and nothing else would show a merge, so this
check reads the flat netlist and fails when a copy is missing, is not driven by flip-flops, or
shares a flip-flop with another copy of its set. With --selftest it first merges two copies and
removes one in memory and fails unless both faults are found.
"""

import argparse
import copy
import json
import sys

# Each set lists copies that must not share a flip-flop: (name, [(net, bits or None for all)])
SCHED_AHEAD = [("scheduler.smp_stb_next", None), ("scheduler.smp_n_next", None),
               ("scheduler.slot_start_next", None), ("scheduler.marker_wait_next", None),
               ("scheduler.marker_in_next", None)]

COPY_SETS = [
    ("scheduler timing at the extractors",
     [(f"extractor {a}", [(f"dsp.g_extract[{a}].stb_copy", None),
                          (f"dsp.g_extract[{a}].n_copy", None)]) for a in range(8)]
     + [("scheduler", SCHED_AHEAD[:2])]),
    ("scheduler timing at the link sides",
     [(side, [(f"{side}.smp_stb", None), (f"{side}.slot_start", None),
              (f"{side}.marker_wait", None), (f"{side}.marker_in", None)])
      for side in ("left", "right")]
     + [("scheduler", SCHED_AHEAD)]),
    ("DSP register block address",
     [("block and word select", [("bus.dsp_block.address", [0, 1, 2, 3, 4, 6])]),
      ("local word select", [("bus.dsp_block.address_local", None)])]),
]


def drivers(module):
    """Map each bit to the cell and port that drive it."""
    found = {}
    for name, cell in module["cells"].items():
        directions = cell.get("port_directions", {})
        for port, bits in cell["connections"].items():
            if directions.get(port) == "output":
                for bit in bits:
                    found[bit] = (name, cell["type"], port)
    return found


def check(netlist, top):
    module = netlist["modules"][top]
    nets = module["netnames"]
    driven = drivers(module)
    faults = []
    for title, copies in COPY_SETS:
        owner = {}
        for copy_name, parts in copies:
            cells = set()
            for net, indices in parts:
                if net not in nets:
                    faults.append(f"{title}: {copy_name}: net {net} is missing")
                    continue
                bits = nets[net]["bits"]
                for index in (range(len(bits)) if indices is None else indices):
                    bit = bits[index]
                    cell = driven.get(bit)
                    if cell is None or cell[1] != "TRELLIS_FF" or cell[2] != "Q":
                        faults.append(f"{title}: {copy_name}: {net}[{index}] is not driven by a flip-flop")
                        continue
                    cells.add(cell[0])
            for cell in sorted(cells):
                if cell in owner and owner[cell] != copy_name:
                    faults.append(f"{title}: {copy_name} shares flip-flop {cell} with {owner[cell]}")
                owner.setdefault(cell, copy_name)
        print(f"{title}: {len(copies)} copies, {len(owner)} flip-flops")
    return faults


def selftest(netlist, top):
    """Merge the second extractor's strobe copy into the first and drop a side's copy."""
    bad = copy.deepcopy(netlist)
    nets = bad["modules"][top]["netnames"]
    nets["dsp.g_extract[1].stb_copy"]["bits"] = list(nets["dsp.g_extract[0].stb_copy"]["bits"])
    del nets["right.marker_in"]
    faults = check(bad, top)
    merged = any("extractor 1 shares flip-flop" in f for f in faults)
    missing = any("right.marker_in is missing" in f for f in faults)
    if not (merged and missing):
        print("selftest: the check missed a merged or a missing copy")
        return False
    print("selftest: the merged and the missing copy are both found, as they must be")
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="prach_top")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args()
    with open(args.netlist) as handle:
        netlist = json.load(handle)
    if args.top not in netlist.get("modules", {}):
        print(f"module {args.top} is not in {args.netlist}")
        return 1
    if args.selftest and not selftest(netlist, args.top):
        return 1
    faults = check(netlist, args.top)
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        return 1
    print("every kept copy is its own set of flip-flops")
    return 0


if __name__ == "__main__":
    sys.exit(main())
