# Floorplan regions

import re

SLICE_TYPES = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD")


def chain(cell):
    # Collect the carry chain of a cell, which must share its region
    found = [cell]
    index = 0
    while index < len(found):
        for port_name, port in found[index].ports:
            if port_name in ("FCI", "FCO") and port.net:
                neighbours = [port.net.driver.cell]
                for user in port.net.users:
                    neighbours.append(user.cell)
                for neighbour in neighbours:
                    if neighbour and all(neighbour.name != item.name for item in found):
                        found.append(neighbour)
        index += 1
    return found


def constrain(region, pattern, x0, y0, x1, y1):
    ctx.createRectangularRegion(region, x0, y0, x1, y1)
    members = {}
    for name, cell in ctx.cells:
        if cell.type in SLICE_TYPES and re.match(pattern, name):
            for item in chain(cell):
                members[item.name] = item
    for name in members:
        ctx.constrainCellToRegion(name, region)
    print(f"region {region}: {len(members)} cells in x {x0} to {x1}, y {y0} to {y1}")


# Keep the left link side beside its pins
# Seed 4 spread it, and antenna 2's deskew front reached its elastic FIFO's write enables through
# 6.57 ns of routing. The rectangle holds the bank 6 pins (rows 47 to 92) and block RAM rows 46, 70
# and 82, and leaves the DSP-side readers and synchronizers free.
constrain("link_left", r"left\.(core\.|g_antenna\[\d\]\.elastic\.)", 2, 44, 32, 93)

# Keep the right side beside its pins too
# With the left region alone, seed 4 moved the right side from its pins to the middle of the die.
constrain("link_right", r"right\.(core\.|g_antenna\[\d\]\.elastic\.)", 94, 44, 124, 93)
