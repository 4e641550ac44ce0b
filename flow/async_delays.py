# Routed delays of the PLL lock outputs

import csv
import os

# nextpnr runs this file after routing (--post-route). The lock outputs belong to no clock, so
# the timing report never shows their paths, and the summary reads them from this file. A
# missing ASYNC_DELAYS stops nextpnr with an error.
path = os.environ["ASYNC_DELAYS"]

# Record every load of every lock output
rows = []
for name, cell in ctx.cells:
    if str(cell.type) != "EHXPLLL":
        continue
    for port_name, port in cell.ports:
        if str(port_name) != "LOCK" or not port.net:
            continue
        net = port.net
        for user in net.users:
            delay = ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))
            rows.append([name, net.name, user.cell.name, str(user.port), f"{delay:.3f}"])

with open(path + ".tmp", "w", newline="") as handle:
    writer = csv.writer(handle)
    writer.writerow(["pll", "net", "sink", "port", "delay_ns"])
    writer.writerows(rows)

os.replace(path + ".tmp", path)
print(f"lock delays: {len(rows)} loads written to {path}")
