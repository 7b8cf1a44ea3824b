#!/usr/bin/env python3
import argparse
import sys
from nextpnr_netlist import read_module

# nextpnr's general router leaves every net marked as global to the global router. A global
# that the global router could not place on a network therefore stays without any routing,
# and nextpnr still reports success.


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="routed JSON written by nextpnr --write")
    parser.add_argument("--globals", type=int, required=True, help="number of global nets the design must have")
    arguments = parser.parse_args()

    module = read_module(arguments.netlist)
    if module is None:
        return 1
    nets = module.get("netnames", {})

    failures = []
    routed = []
    for name, net in sorted(nets.items()):
        attributes = net.get("attributes", {})
        if int(str(attributes.get("ECP5_IS_GLOBAL", "0")), 2) == 0:
            continue
        pips = [field for field in attributes.get("ROUTING", "").split(";")[1::3] if field]
        if pips:
            routed.append(name)
            print(f"{name}: {len(pips)} pips")
        else:
            failures.append(f"{name} is a global net without routing")
    if len(routed) + len(failures) != arguments.globals:
        failures.append(f"{len(routed) + len(failures)} global nets, expected {arguments.globals}")

    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        return 1
    print(f"globals: {len(routed)} routed, pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
