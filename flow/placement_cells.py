# Placed cells for the placement picture

import csv
import os

# nextpnr runs this file before routing (--pre-route) or on a placed netlist (--run). A missing
# PLACEMENT_CELLS stops nextpnr with an error, so that a run never goes on without its picture.
path = os.environ["PLACEMENT_CELLS"]


# Name a net or a nearby cell with an instance path for a cell whose own name has none
# Carry cells that nextpnr names, and their nets, carry no path, so the search goes on over
# the cells on those nets, nearest first. The port map only iterates in a plain for
# statement, not in a comprehension.
def path_hint(name, cell):
    if "." in name:
        return ""
    seen = {name}
    front = [cell]
    for _ in range(4):
        nets = []
        for item in front:
            for _, port in item.ports:
                if port.net:
                    nets.append((str(port.type) != "PortType.PORT_OUT", port.net.name, port.net))
        nets.sort(key=lambda entry: entry[:2])
        for _, net_name, _ in nets:
            if "." in net_name:
                return net_name
        front = []
        for _, _, net in nets:
            neighbours = [net.driver.cell]
            for user in net.users:
                neighbours.append(user.cell)
                if len(neighbours) > 8:
                    break
            for neighbour in neighbours:
                if neighbour and neighbour.name not in seen:
                    if "." in neighbour.name:
                        return neighbour.name
                    seen.add(neighbour.name)
                    front.append(neighbour)
        front = front[:32]
    return ""


# Record one row per tile and site type
sites = set()
for bel in ctx.getBels():
    loc = ctx.getBelLocation(bel)
    sites.add((ctx.getBelType(bel), loc.x, loc.y))

with open(path + ".tmp", "w", newline="") as handle:
    writer = csv.writer(handle)
    writer.writerow(["kind", "name", "type", "x", "y", "path"])
    for site_type, x, y in sorted(sites):
        writer.writerow(["site", "", site_type, x, y, ""])

    # Record every placed cell
    placed = 0
    for name, cell in ctx.cells:
        if not cell.bel:
            continue
        loc = ctx.getBelLocation(cell.bel)
        writer.writerow(["cell", name, cell.type, loc.x, loc.y, path_hint(name, cell)])
        placed += 1

os.replace(path + ".tmp", path)
print(f"placement cells: {placed} cells and {len(sites)} sites written to {path}")
