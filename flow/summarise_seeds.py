#!/usr/bin/env python3
import json
import pathlib
import sys

arguments = sys.argv[1:]
committed = None
if arguments[:1] == ["--committed"]:
    committed = pathlib.Path(arguments[1]).name
    arguments = arguments[2:]
folders = [pathlib.Path(arg) for arg in arguments]
reports = {folder.name: json.load(open(folder / "report.json")) for folder in folders}
clocks = sorted({clock for report in reports.values() for clock in report["fmax"]})

print(f"{'Clock':<44}{'Target':>8}" + "".join(f"{name:>10}" for name in reports))
for clock in clocks:
    target = next(report["fmax"][clock]["constraint"] for report in reports.values() if clock in report["fmax"])
    cells = []
    for report in reports.values():
        figures = report["fmax"].get(clock)
        cells.append(f"{figures['achieved']:>10.1f}" if figures else f"{'missing':>10}")
    print(f"{clock:<44}{target:>8.1f}" + "".join(cells))

print()
for bel in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD", "EHXPLLL", "DCCA", "TRELLIS_IO"):
    counts = [report["utilization"].get(bel, {}) for report in reports.values()]
    print(f"{bel:<44}{counts[0].get('available', 0):>8}" + "".join(f"{count.get('used', 0):>10}" for count in counts))

print()
verdicts = {}
for folder in folders:
    verdict_file = folder / "verdict"
    verdicts[folder.name] = verdict_file.read_text().strip() if verdict_file.exists() else "missing"
    print(f"{folder.name}: {verdicts[folder.name]}")
    for name in ("timing.txt", "gray.txt", "crossings.txt", "floorplan.txt"):
        path = folder / name
        if path.exists():
            for line in path.read_text().splitlines():
                if line.startswith(("FAIL", "ERROR", "hold", "check_gray", "tightest", "crossings", "pipe cells", "floorplan")):
                    print(f"  {line}")
if committed is not None:
    others = [name for name, verdict in verdicts.items() if name != committed and verdict == "pass"]
    if verdicts.get(committed) != "pass" or not others:
        print(f"FAIL: the committed seed ({committed}) and at least one other must meet every check")
        sys.exit(1)
    print(f"committed seed {committed} and {', '.join(others)} meet every check")
