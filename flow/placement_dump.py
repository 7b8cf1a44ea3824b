# Pre-route step for a placement-only run (make placement-slack): repairs the floorplan as
# the release flow does, then writes the placed netlist in the form of nextpnr's --write and
# the predicted delay of every net arc, and stops before routing. flow/slack_report.py reads
# both. nextpnr gives the predicted delay for a net that is not routed, the same figure that
# its own estimate after placement uses.
import json
import os
import sys

exec(open("flow/floorplan_repair.py").read())

# NETLIST
DIRECTION = {PortType.PORT_IN: "input", PortType.PORT_OUT: "output", PortType.PORT_INOUT: "inout"}
net_bits = {}
net_names = {}
for name, net in ctx.nets:
    net_bits[name] = len(net_bits) + 2
    net_names[name] = {"bits": [net_bits[name]]}

cells = {}
for name, cell in ctx.cells:
    connections, directions, parameters, attributes = {}, {}, {}, {}
    for item in cell.ports:
        directions[item.first] = DIRECTION[item.second.type]
        connections[item.first] = [net_bits[item.second.net.name]] if item.second.net is not None else []
    for item in cell.params:
        parameters[item.first] = str(item.second)
    for item in cell.attrs:
        attributes[item.first] = str(item.second)
    if cell.bel is not None:
        attributes["NEXTPNR_BEL"] = str(cell.bel)
    cells[name] = {"type": cell.type, "parameters": parameters, "attributes": attributes,
                   "port_directions": directions, "connections": connections}

with open(os.environ["PLACED_NETLIST"], "w") as out:
    json.dump({"creator": "flow/placement_dump.py", "modules": {"csid_top": {"cells": cells, "netnames": net_names}}}, out)

# PREDICTED DELAYS
# The run ends below, so no post-route step writes this file again.
os.environ["NET_DELAYS"] = os.environ["PLACED_DELAYS"]
exec(open("flow/net_delays.py").read())

# Routing is not wanted, so the run ends here with success.
print(f"placement dump: {len(cells)} cells and {len(net_names)} nets written")
sys.stdout.flush()
os._exit(0)
