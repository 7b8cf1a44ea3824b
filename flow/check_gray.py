#!/usr/bin/env python3
import argparse
import json
import re
import sys

# The first synchronizer stage of a Gray-coded bus, by cell name, with the bus name as group 1.
# The register bridge keeps its request and response sequences in plain synchronizer registers.
GRAY_SINK = (r"^(.*\.sync_\w*(?:gray|tokens)(?=\.meta)"
             r"|.*\.bridge\.(?:request|response)_sync(?=_TRELLIS_FF_Q|\[|$))")


# Clock and bus names with port indices folded, so that the buses of all ports count together.
def short(name):
    return re.sub(r"\[[0-9]+\]", "[i]", name.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--sink", default=GRAY_SINK,
                        help="first synchronizer stage of a Gray-coded bus, by cell name")
    args = parser.parse_args()
    errors = []

    report = json.load(open(args.report))
    fmax = report.get("fmax")
    nets = report.get("detailed_net_timings")
    if not fmax:
        errors.append("report has no fmax section")
    if not nets:
        errors.append("report has no detailed_net_timings section (run nextpnr with --detailed-timing-report)")
    if errors:
        for message in errors:
            print(f"FAIL: {message}")
        return 1

    # CROSSING BITS BY BUS
    buses = {}
    # Net names change with synthesis, so a bus is found by the synchronizer it lands on.
    sink = re.compile(args.sink)
    for net in nets:
        for endpoint in net["endpoints"]:
            match = sink.match(endpoint["cell"])
            if not match or endpoint["event"] == net["event"] or net["event"] == "<async>":
                continue
            launch = net["event"].split(" ", 1)[-1]
            capture = endpoint["event"].split(" ", 1)[-1]
            buses.setdefault((match.group(1), capture), []).append(
                (net["net"], endpoint["delay"][0], endpoint["delay"][1], launch))

    if not buses:
        print(f"FAIL: no Gray-coded bus crossing a clock domain (no cell matches {args.sink})")
        return 1

    # ROUTED DELAY AGAINST THE SHORTER PERIOD
    # A source may step its count once a cycle of its own clock, so with a source faster than the
    # destination (tx or rx into pipe) the source period is the one that bounds the skew.
    worst = None
    families = {}
    for (bus, capture), bits in sorted(buses.items()):
        clocks = {capture} | {bit[3] for bit in bits}
        unconstrained = sorted(clock for clock in clocks if clock not in fmax)
        if unconstrained:
            errors.append(f"{bus}: clock {', '.join(unconstrained)} has no constraint")
            continue
        period = min(1000.0 / fmax[clock]["constraint"] for clock in clocks)
        launch = ", ".join(sorted({short(bit[3]) for bit in bits}))
        family = f"{short(bus)}, {launch} -> {short(capture)}"
        families[family] = families.get(family, 0) + 1
        longest = max(bit[2] for bit in bits)
        skew = longest - min(bit[1] for bit in bits)
        margin = period - max(longest, skew)
        if worst is None or margin < worst[0]:
            worst = (margin, bus, capture, longest, skew, period)
        if len(bits) < 2:
            errors.append(f"{bus} -> {capture}: only {len(bits)} crossing bit found")
        if longest >= period or skew >= period:
            errors.append(f"{bus} -> {capture}: longest {longest:.2f} ns, skew {skew:.2f} ns, "
                          f"shorter clock period {period:.2f} ns")
    print(f"check_gray: {len(buses)} Gray buses cross a clock domain")
    for family, count in sorted(families.items()):
        print(f"  {count} x {family}")
    if worst:
        print(f"tightest: {worst[1]} -> {worst[2]}, longest {worst[3]:.2f} ns, skew {worst[4]:.2f} ns "
              f"against {worst[5]:.2f} ns")
    for message in errors:
        print(f"FAIL: {message}")
    return 1 if errors else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, KeyError, ValueError, IndexError, TypeError) as error:
        print(f"ERROR: check_gray could not run: {error}")
        sys.exit(2)
