# Placed cells for the placement picture

import csv
import os

# nextpnr runs this file before routing (--pre-route) or on a placed netlist (--run). A missing
# PLACEMENT_CELLS stops nextpnr with an error, so that a run never goes on without its picture.
path = os.environ["PLACEMENT_CELLS"]

# Record one row per tile and site type
sites = set()
for bel in ctx.getBels():
    loc = ctx.getBelLocation(bel)
    sites.add((ctx.getBelType(bel), loc.x, loc.y))

with open(path + ".tmp", "w", newline="") as handle:
    writer = csv.writer(handle)
    writer.writerow(["kind", "name", "type", "x", "y"])
    for site_type, x, y in sorted(sites):
        writer.writerow(["site", "", site_type, x, y])

    # Record every placed cell
    placed = 0
    for name, cell in ctx.cells:
        if not cell.bel:
            continue
        loc = ctx.getBelLocation(cell.bel)
        writer.writerow(["cell", name, cell.type, loc.x, loc.y])
        placed += 1

os.replace(path + ".tmp", path)
print(f"placement cells: {placed} cells and {len(sites)} sites written to {path}")
