# Routed delay of every net arc, written after routing for flow/check_crossings.py.
import os

with open(os.environ["NET_DELAYS"], "w") as out:
    out.write("net\tdriver\tdriver_port\tuser\tuser_port\tdelay_ns\n")
    for name, net in ctx.nets:
        driver = net.driver
        driver_cell = driver.cell.name if driver.cell else "-"
        driver_port = driver.port if driver.cell else "-"
        for user in net.users:
            delay = ctx.getDelayNS(ctx.getNetinfoRouteDelay(net, user))
            out.write(f"{name}\t{driver_cell}\t{driver_port}\t{user.cell.name}\t{user.port}\t{delay:.3f}\n")
