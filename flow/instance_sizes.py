#!/usr/bin/env python3
import argparse
import collections
import json
import sys

KINDS = ["LUT4", "CCU2C", "TRELLIS_DPR16X4", "TRELLIS_FF", "DP16KD"]
SPLIT = ("pipe_a", "pipe_b", "g_port")


# Cells carry the instance path of their module (synthesis names them before flattening), so
# a unit is the first one or two parts of the name.
def unit_of(name):
    parts = name.split(".")
    if len(parts) == 1:
        return "csid_top"
    if parts[0].split("[")[0] in SPLIT and len(parts) > 2:
        return ".".join(parts[:2])
    return parts[0]


parser = argparse.ArgumentParser()
parser.add_argument("netlist", help="synthesized JSON of csid_top")
args = parser.parse_args()
try:
    modules = json.load(open(args.netlist))["modules"]
    cells = modules["csid_top"]["cells"]
except (OSError, ValueError, KeyError) as error:
    print(f"FAIL: {args.netlist} cannot be read as the csid_top netlist: {error}")
    sys.exit(1)

counts = collections.defaultdict(collections.Counter)
for name, cell in cells.items():
    counts[unit_of(name)][cell["type"]] += 1

# A CCU2C holds two LUTs.
print(f"{'unit':<24}" + "".join(f"{kind:>16}" for kind in KINDS) + f"{'LUT4+2xCCU2C':>14}")
for unit in sorted(counts):
    count = counts[unit]
    if not any(count[kind] for kind in KINDS):
        continue
    print(f"{unit:<24}" + "".join(f"{count[kind]:>16}" for kind in KINDS)
          + f"{count['LUT4'] + 2 * count['CCU2C']:>14}")
