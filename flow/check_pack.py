#!/usr/bin/env python3
import argparse
import json
import re
import sys

CLOCK_NETS = ["clk25", "tx_clk", "pipe_clk"] + [f"g_port[{port}].rx_clk" for port in range(8)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--log", required=True)
    parser.add_argument("--lpf", required=True)
    args = parser.parse_args()
    errors = []

    report = json.load(open(args.report))
    log = open(args.log).read()
    located = len(re.findall(r"^LOCATE COMP ", open(args.lpf).read(), re.M))

    if "Program finished normally" not in log:
        errors.append("nextpnr did not finish normally")
    utilisation = report.get("utilization")
    if not utilisation:
        errors.append("report has no utilization section")
        utilisation = {}
    for bel, counts in sorted(utilisation.items()):
        if counts["used"] > counts["available"]:
            errors.append(f"{bel}: {counts['used']} used of {counts['available']}")
    expected = {"DCCA": len(CLOCK_NETS), "EHXPLLL": 2, "TRELLIS_IO": located, "USRMCLK": 1}
    for bel, count in expected.items():
        used = utilisation.get(bel, {}).get("used")
        if used != count:
            errors.append(f"{bel}: {used} used, expected {count}")

    promoted = re.findall(r"promoting clock net (\S+) to global network", log)
    names = sorted(name.replace("$TRELLIS_IO_IN", "") for name in promoted)
    if names != sorted(CLOCK_NETS):
        errors.append(f"global nets {names}, expected exactly {sorted(CLOCK_NETS)}")

    for message in errors:
        print(f"FAIL: {message}")
    if errors:
        return 1
    print(f"check_pack: {located} pins, {len(names)} global clocks, 2 PLLs, every resource within the device")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, KeyError, ValueError) as error:
        print(f"ERROR: check_pack could not run: {error}")
        sys.exit(2)
