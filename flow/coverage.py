#!/usr/bin/env python3
import argparse
import os
import pathlib
import re
import shutil
import subprocess
import sys

INFO_LINE = re.compile(r"(TN|SF|DA|BRDA|BRF|BRH|LF|LH|FN|FNDA|FNF|FNH):.*|end_of_record")
DATA_LINE = re.compile(r"#.*|C '[^']*' \d+")


def ranges(lines):
    spans = []
    for line in sorted(lines):
        if spans and line == spans[-1][1] + 1:
            spans[-1][1] = line
        else:
            spans.append([line, line])
    return ", ".join(str(a) if a == b else f"{a}-{b}" for a, b in spans)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("benches", nargs="+", help="coverage build folders, each with a runs.txt")
    parser.add_argument("--root", default=".", help="repository, whose rtl/ is measured")
    parser.add_argument("--out", required=True, help="folder for the merged data and the report")
    parser.add_argument("--minimum", type=float, default=90.0, help="total line coverage in percent")
    parser.add_argument("--uncovered", type=int, default=10, help="list missed lines of this many files")
    args = parser.parse_args()

    root = pathlib.Path(args.root).resolve()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    if shutil.which("verilator_coverage") is None:
        print("FAIL: verilator_coverage is not on the path")
        return 2

    # INPUTS
    problems = []
    inputs = []
    for bench in args.benches:
        listing = pathlib.Path(bench) / "runs.txt"
        if not listing.is_file():
            problems.append(f"{listing} is missing, the coverage target of that testbench did not run")
            continue
        names = [line.strip() for line in listing.read_text().splitlines() if line.strip()]
        if not names:
            problems.append(f"{listing} lists no runs")
        for name in names:
            path = pathlib.Path(name)
            if not path.is_file():
                problems.append(f"{path} is missing, its run crashed, stopped on an error or did not start")
                continue
            lines = path.read_text(errors="replace").splitlines()
            bad = next((number for number, line in enumerate(lines, 1) if not DATA_LINE.fullmatch(line)), None)
            if not lines or not lines[0].startswith("# SystemC::Coverage"):
                problems.append(f"{path} is not a Verilator coverage file")
            elif bad is not None:
                problems.append(f"{path}:{bad}: cannot parse {lines[bad - 1]!r}")
            else:
                inputs.append(str(path))
    for problem in problems:
        print(f"FAIL: {problem}")
    if problems:
        return 1

    # MERGE
    merged = out / "merged.dat"
    info = out / "merged.info"
    for stale in (merged, info):
        stale.unlink(missing_ok=True)
    result = subprocess.run(["verilator_coverage", "--write", str(merged), "--write-info", str(info)] + inputs,
                            capture_output=True, text=True)
    if result.returncode != 0 or not info.is_file():
        print(f"FAIL: verilator_coverage exited with {result.returncode}")
        print(result.stdout + result.stderr)
        return 1

    # LINES PER FILE
    counts = {}
    current = None
    for number, line in enumerate(info.read_text().splitlines(), 1):
        line = line.strip()
        if not line:
            continue
        if not INFO_LINE.fullmatch(line):
            print(f"FAIL: {info}:{number}: cannot parse {line!r}")
            return 1
        if line.startswith("SF:"):
            path = pathlib.Path(os.path.realpath(root / line[3:]))
            current = counts.setdefault(path, {})
        elif line.startswith("DA:"):
            if current is None:
                print(f"FAIL: {info}:{number}: DA record outside a source file")
                return 1
            fields = line[3:].split(",")
            if len(fields) < 2 or not fields[0].isdigit() or not fields[1].isdigit():
                print(f"FAIL: {info}:{number}: cannot parse {line!r}")
                return 1
            # A line is hit when any instance in any run reached it.
            line_number, hits = int(fields[0]), int(fields[1])
            current[line_number] = max(current.get(line_number, 0), hits)
        elif line == "end_of_record":
            current = None

    rtl = root / "rtl"
    files = {}
    for path, lines in counts.items():
        if rtl in path.parents:
            files[path.relative_to(root)] = lines

    # Verilator places no line point on an instance or a continuous assignment, so a file
    # without procedural code has nothing to measure. Any other file without data was never
    # built into a testbench.
    absent = []
    empty = []
    for path in sorted(rtl.rglob("*.sv")):
        relative = path.relative_to(root)
        if relative in files:
            continue
        text = re.sub(r"/\*.*?\*/", "", path.read_text(errors="replace"), flags=re.S)
        text = re.sub(r"//.*", "", text)
        # Verilator inlines the functions of a package into their callers and places no
        # line point in them, so a package with no process of its own has nothing to measure.
        package_only = re.search(r"^\s*package\b", text, flags=re.M) \
            and not re.search(r"\b(always\w*|initial|final)\b", text)
        if re.search(r"\b(always\w*|initial|final|function|task)\b", text) and not package_only:
            absent.append(relative)
        else:
            empty.append(relative)
    if not files:
        print(f"FAIL: the merged data holds no file under {rtl}")
        return 1

    # REPORT
    rows = []
    for relative, lines in files.items():
        hit = sum(1 for count in lines.values() if count > 0)
        rows.append((relative, len(lines), hit))
    total_lines = sum(row[1] for row in rows)
    total_hit = sum(row[2] for row in rows)
    total = 100.0 * total_hit / total_lines if total_lines else 0.0

    report = [f"{'File':<34}{'Lines':>7}{'Hit':>7}{'Cover':>8}"]
    for relative, lines, hit in sorted(rows):
        report.append(f"{str(relative):<34}{lines:>7}{hit:>7}{100.0 * hit / lines:>7.1f}%")
    for relative in empty:
        report.append(f"{str(relative):<34}{'-':>7}{'-':>7}{'-':>8}")
    report.append(f"{'total':<34}{total_lines:>7}{total_hit:>7}{total:>7.1f}%")
    report.append(f"{len(inputs)} runs from {len(args.benches)} testbench builds")

    worst = sorted(rows, key=lambda row: (row[2] / row[1], str(row[0])))[:args.uncovered]
    if worst:
        report.append("")
        report.append("Least covered files and their missed lines")
    for relative, lines, hit in worst:
        missed = [line for line, count in files[relative].items() if count == 0]
        report.append(f"{relative} ({100.0 * hit / lines:.1f}%): {ranges(missed) or 'none'}")

    verdict = []
    for relative in absent:
        verdict.append(f"FAIL: {relative} has procedural code but no coverage data, no testbench builds it")
    if total < args.minimum:
        verdict.append(f"FAIL: total line coverage {total:.1f}% is below {args.minimum:.1f}%")
    if not verdict:
        verdict.append(f"PASS: total line coverage {total:.1f}%, at least {args.minimum:.1f}%")
    report.extend(verdict)

    text = "\n".join(report) + "\n"
    (out / "summary.txt").write_text(text)
    print(text, end="")
    return 1 if absent or total < args.minimum else 0


if __name__ == "__main__":
    sys.exit(main())
