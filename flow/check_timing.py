#!/usr/bin/env python3
import argparse
import json
import re
import sys


def worst_hold_requirement(cells_path):
    cells = json.load(open(cells_path))
    holds = [max(entry["hold"]) for arcs in cells.values() for entry in arcs if entry.get("type") == "SetupHold"]
    if not holds:
        raise ValueError(f"{cells_path} has no hold figures")
    return max(holds) / 1000.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--log", required=True, help="nextpnr log of the same run")
    parser.add_argument("--cells", required=True, help="Trellis cell timing of the speed grade")
    parser.add_argument("--clocks", type=int, required=True, help="number of clocks that must be reported")
    args = parser.parse_args()
    errors = []

    report = json.load(open(args.report))

    # SETUP
    fmax = report.get("fmax")
    if not fmax:
        errors.append("report has no fmax section")
        fmax = {}
    if len(fmax) != args.clocks:
        errors.append(f"{len(fmax)} clocks reported, expected {args.clocks}")
    for clock, figures in sorted(fmax.items()):
        status = "met" if figures["achieved"] >= figures["constraint"] else "FAILED"
        print(f"setup {clock}: {figures['achieved']:.2f} MHz against {figures['constraint']:.2f} MHz, {status}")
        if status != "met":
            errors.append(f"{clock} reaches {figures['achieved']:.2f} MHz, needs {figures['constraint']:.2f} MHz")

    # HOLD ESTIMATE
    # Kept beside nextpnr's own hold check below, because nextpnr prints no slack when it
    # finds no violation. Every same-clock endpoint's shortest arrival is compared with the
    # largest hold time of any cell in the speed grade, with zero clock skew.
    hold = worst_hold_requirement(args.cells)
    nets = report.get("detailed_net_timings")
    if not nets:
        errors.append("report has no detailed_net_timings section (run nextpnr with --detailed-timing-report)")
        nets = []
    checked = 0
    worst = None
    for net in nets:
        for endpoint in net["endpoints"]:
            if endpoint["event"] != net["event"] or not net["event"].startswith("posedge"):
                continue
            checked += 1
            slack = endpoint["delay"][0] - hold
            if worst is None or slack < worst[0]:
                worst = (slack, net["net"], endpoint["cell"], endpoint["port"])
    if nets and not checked:
        errors.append("no same-clock endpoints found for the hold check")
    if worst:
        print(f"hold estimate: {checked} endpoints, worst slack {worst[0]:.3f} ns at {worst[2]}.{worst[3]} (net {worst[1]})")
        if worst[0] < 0:
            errors.append(f"hold estimate violated by {-worst[0]:.3f} ns at {worst[2]}.{worst[3]}")

    # LOG
    # nextpnr's analysis after routing checks hold on every register input against its own
    # clock and prints a count line only when it finds a violation, so a log without that
    # line is a pass only if the analysis after routing is there.
    log = open(args.log).read()
    if "Program finished normally" not in log:
        errors.append("nextpnr did not finish normally")
    routed = log.rfind("Routing complete")
    if routed < 0:
        errors.append("log has no end of routing, so nextpnr's hold analysis did not run")
    lines = re.findall(r"Max frequency for clock\s+'([^']+)': ([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)", log)
    if not lines:
        errors.append("log has no Max frequency lines")
    if routed >= 0 and "Max frequency for clock" not in log[routed:]:
        errors.append("log has no timing analysis after routing")
    final = {clock: (achieved, verdict, target) for clock, achieved, verdict, target in lines}
    for clock, (achieved, verdict, target) in sorted(final.items()):
        if verdict != "PASS":
            errors.append(f"log: {clock} {achieved} MHz FAIL at {target} MHz")
    if re.search(r"allow.fail|allow.unconstrained", log, re.I):
        errors.append("log shows an allow-fail or allow-unconstrained option")

    counted = [int(count) for count in re.findall(r"(\d+) Hold/min time violations", log)]
    listed = re.findall(r"Hold/min time violation for (?:clock|path) ('[^']*'(?: -> '[^']*')?)", log)
    if listed and not counted:
        errors.append("log lists hold violations without their count line")
    if counted or listed:
        errors.append(f"nextpnr reports {max(counted, default=len(listed))} hold violations, first {listed[0] if listed else 'not listed'}")
    elif routed >= 0:
        print("hold (nextpnr): no violation reported")

    for message in errors:
        print(f"FAIL: {message}")
    return 1 if errors else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, KeyError, ValueError, IndexError, TypeError) as error:
        print(f"ERROR: check_timing could not run: {error}")
        sys.exit(2)
