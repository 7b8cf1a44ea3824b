#!/usr/bin/env python3
import argparse
import hashlib
import random
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TABLE = ROOT / "mutants" / "table.tsv"
TOP_TABLE = ROOT / "mutants" / "top.tsv"
COLUMNS = ["id", "file", "occurrence", "operator", "check", "anchor"]

# OPERATORS
# Each takes one source line and gives the faulty line, or None where it does not apply.


def _swap(pattern, replacement):
    def apply(line):
        code, _, comment = line.partition("//")
        if not re.search(pattern, code):
            return None
        return re.sub(pattern, replacement, code, count=1) + (("//" + comment) if comment else "")
    return apply


def _negate_condition(line):
    match = re.search(r"\b(if|while)\s*\((.*)\)\s*(begin)?\s*$", line.split("//")[0])
    if not match:
        return None
    head = line[:match.start(2)]
    tail = line[match.end(2):]
    return f"{head}!({match.group(2)}){tail}"


def _constant_plus_one(line):
    code, _, comment = line.partition("//")
    match = re.search(r"(?<![\w'.])(\d+)'d(\d+)\b|(?<![\w'.])(\d+)(?![\w'.])", code)
    if not match or re.match(r"\s*(module|input|output|logic|localparam|parameter|typedef)\b", code):
        return None
    if match.group(2) is not None:
        faulty = f"{match.group(1)}'d{int(match.group(2)) + 1}"
    else:
        faulty = str(int(match.group(3)) + 1)
    code = code[:match.start()] + faulty + code[match.end():]
    return code + (("//" + comment) if comment else "")


def _constant_minus_one(line):
    code, _, comment = line.partition("//")
    match = re.search(r"(?<![\w'.])(\d+)'([dh])([0-9A-Fa-f_]+)\b|(?<![\w'.])(\d+)(?![\w'.])", code)
    if not match or re.match(r"\s*(module|input|output|logic|localparam|parameter|typedef)\b", code):
        return None
    if match.group(2) is not None:
        base = 16 if match.group(2) == "h" else 10
        value = int(match.group(3).replace("_", ""), base)
        if value == 0:
            return None
        digits = ("%X" if base == 16 else "%d") % (value - 1)
        faulty = f"{match.group(1)}'{match.group(2)}{digits}"
    else:
        value = int(match.group(4))
        if value == 0:
            return None
        faulty = str(value - 1)
    code = code[:match.start()] + faulty + code[match.end():]
    return code + (("//" + comment) if comment else "")


def _flip_bit_constant(line):
    code, _, comment = line.partition("//")
    if "1'b1" in code:
        code = code.replace("1'b1", "1'b0", 1)
    elif "1'b0" in code:
        code = code.replace("1'b0", "1'b1", 1)
    else:
        return None
    return code + (("//" + comment) if comment else "")


def _lpf_io_type(line):
    if "IO_TYPE=LVCMOS25" in line:
        return line.replace("IO_TYPE=LVCMOS25", "IO_TYPE=LVCMOS33", 1)
    if "IO_TYPE=LVCMOS33" in line:
        return line.replace("IO_TYPE=LVCMOS33", "IO_TYPE=LVCMOS25", 1)
    return None


def _lpf_site(line):
    match = re.search(r'SITE\s+"([A-Z])(\d+)"', line)
    if not match:
        return None
    return line[:match.start(2)] + str(int(match.group(2)) + 1) + line[match.end(2):]


# A row of the crossing table ends in its LUT allowance and its bound in ns.
CROSSING_ROW = re.compile(r"^(\S.*?)\s+(\d+)(\s+)([0-9]+(?:\.[0-9]+)?) ns\s*$")


def _bound_tenth(line):
    match = CROSSING_ROW.match(line)
    if not match:
        return None
    return line[:match.start(4)] + f"{float(match.group(4)) / 10:g}" + line[match.end(4):]


def _allowance_minus_one(line):
    match = CROSSING_ROW.match(line)
    if not match or int(match.group(2)) == 0:
        return None
    return line[:match.start(2)] + str(int(match.group(2)) - 1) + line[match.end(2):]


# A listing of a bus through two flops names its synchronizer, its width and its rule.
BUS_LISTING = re.compile(r"^``\S+``\s+(\d+)\s+(quasi-static|independent bits)\b")


def _listing_width_plus_one(line):
    match = BUS_LISTING.match(line)
    if not match:
        return None
    return line[:match.start(1)] + str(int(match.group(1)) + 1) + line[match.end(1):]


# A ? or : outside parentheses in the dropped term would bind differently once it is gone.
def _top_level_choice(text):
    depth = 0
    for character in text:
        depth += {"(": 1, ")": -1}.get(character, 0)
        if depth == 0 and character in "?:":
            return True
    return False


def _drop_last_term(line):
    code, _, comment = line.partition("//")
    end = code.rfind(";")
    if end < 0:
        return None
    depth = 0
    for index in range(end - 1, 0, -1):
        if code[index] == ")":
            depth += 1
        elif code[index] == "(":
            depth -= 1
            if depth < 0:
                return None
        elif depth == 0 and (code[index - 1:index + 1] in ("&&", "||") or
                             (code[index] == "^" and code[index - 1] in " )" and code[index + 1] == " ")):
            head = code[:index - 1].rstrip() if code[index] != "^" else code[:index].rstrip()
            if head.endswith(("=", "(", "?", ":")) or not head.strip() or _top_level_choice(code[index:end]):
                return None
            return head + code[end:] + (("//" + comment) if comment else "")
    return None


# Signals of the same meaning taken at another point of the data path: the
# egress's frame length for the patch's, a port buffer's write pointer for its
# read pointer, the stored eop for the reader's own, any word taken for a
# failing one.
SIBLINGS = [("count.bytes", "frame_bytes"), ("read_pointer", "write_pointer"), ("beat_last", "word.eop"),
            ("word_failed", "word_ready")]


def _swap_signal(line):
    code, _, comment = line.partition("//")
    for name, other in SIBLINGS:
        match = re.search(r"(?<![\w.])" + re.escape(name) + r"(?![\w])", code)
        if match and ("<=" in code[:match.start()] or re.match(r"\s*assign\b.*=", code[:match.start()])
                      or re.match(r"\s*[\w.\[\]]+\s*=\s*$", code[:match.start()])):
            return code[:match.start()] + other + code[match.end():] + (("//" + comment) if comment else "")
    return None


def _zero_result(line):
    code, _, comment = line.partition("//")
    match = re.match(r"(\s*(?:assign\s+)?[\w.\[\]]+\s*<?=\s*)([^;]+);\s*$", code)
    if not match or match.group(2).strip() in ("'0", "1'b0"):
        return None
    return match.group(1) + "'0;" + ((" //" + comment) if comment else "")


OPERATORS = {
    "eq-to-ne": _swap(r"==", "!="),
    "ne-to-eq": _swap(r"!=", "=="),
    "and-to-or": _swap(r"&&", "||"),
    "or-to-and": _swap(r"\|\|", "&&"),
    "gt-to-lt": _swap(r"(?<![<>=-])>(?![>=])", "<"),
    "negate-condition": _negate_condition,
    "constant-plus-one": _constant_plus_one,
    "constant-minus-one": _constant_minus_one,
    "flip-bit-constant": _flip_bit_constant,
    "lpf-io-type": _lpf_io_type,
    "lpf-site": _lpf_site,
    "bound-tenth": _bound_tenth,
    "allowance-minus-one": _allowance_minus_one,
    "listing-width-plus-one": _listing_width_plus_one,
    "drop-last-term": _drop_last_term,
    "swap-signal": _swap_signal,
    "zero-result": _zero_result,
}
RTL_OPERATORS = ["eq-to-ne", "ne-to-eq", "and-to-or", "or-to-and", "negate-condition",
                 "constant-plus-one", "flip-bit-constant", "drop-last-term", "swap-signal"]
LPF_OPERATORS = ["lpf-io-type", "lpf-site"]
TABLE_OPERATORS = ["bound-tenth", "allowance-minus-one", "listing-width-plus-one"]

# POPULATION
# Each entry is a file group, the check that must catch a fault in it, and the operators.
POPULATION = [
    ("rtl/shifter/*.sv", "unit-shifter", RTL_OPERATORS),
    ("rtl/walker/*.sv", "unit-walker", RTL_OPERATORS),
    ("rtl/match/*.sv", "unit-match", RTL_OPERATORS),
    ("rtl/engine/csid_engine.sv", "unit-engine", RTL_OPERATORS),
    ("rtl/stats/statistics.sv", "unit-statistics", RTL_OPERATORS),
    ("rtl/regs/delay_stepper.sv", "unit-stepper", RTL_OPERATORS),
    ("rtl/pipe/counter_unit.sv", "unit-counter", RTL_OPERATORS),
    ("rtl/pipe/pipe_egress.sv", "pipe-counter_psp_early", RTL_OPERATORS),
    ("constraints/*.lpf", "pins", LPF_OPERATORS),
    ("doc/clocks.rst", "crossings", TABLE_OPERATORS),
]

# Top-level rows name the scenario that must catch them, as top-<scenario>. Any scenario of
# the short, watchdog or worst-latency set can be the check of rows drawn with --files.
TOP_POPULATION = [
    ("rtl/regs/reg_flash.sv", "top-flash_refusals", RTL_OPERATORS),
    ("rtl/regs/reg_mdio.sv", "top-mdio", RTL_OPERATORS),
    ("rtl/match/locator_match.sv", "top-table_after_reset", RTL_OPERATORS),
    ("rtl/regs/reg_bridge.sv", "top-bridge_window", RTL_OPERATORS),
    ("rtl/mac/rx_clock_monitor.sv", "top-pull_granted", RTL_OPERATORS),
    ("rtl/pipe/pipe_arbiter.sv", "top-worst_latency_106", RTL_OPERATORS),
    ("tb/top/scenarios_test_mode.svh", "top-placement", RTL_OPERATORS),
]


def operators_for(path):
    if path.endswith(".lpf"):
        return LPF_OPERATORS
    if path.endswith(".rst"):
        return TABLE_OPERATORS
    return RTL_OPERATORS


def read_table(table):
    if not table.exists():
        return []
    rows = []
    for number, text in enumerate(table.read_text().splitlines(), 1):
        if not text or text.startswith("#") or text.startswith("id\t"):
            continue
        fields = text.split("\t")
        if len(fields) != len(COLUMNS):
            sys.exit(f"{table}:{number}: expected {len(COLUMNS)} fields, found {len(fields)}")
        rows.append(dict(zip(COLUMNS, fields)))
    return rows


def changed_lines(path, revision):
    """Line numbers of path that differ from revision, or None for every line."""
    if revision is None:
        return None
    diff = subprocess.run(["git", "diff", "-U0", revision, "--", str(path)], cwd=ROOT,
                          capture_output=True, text=True, check=True).stdout
    lines = set()
    for match in re.finditer(r"^@@ -\S+ \+(\d+)(?:,(\d+))? @@", diff, flags=re.M):
        start, count = int(match.group(1)), int(match.group(2) or 1)
        lines.update(range(start, start + count))
    return lines


def candidates(pattern, operators, since=None, only_line=None):
    found = []
    for path in sorted(ROOT.glob(pattern)):
        seen = {}
        changed = changed_lines(path, since)
        for number, line in enumerate(path.read_text().splitlines(), 1):
            anchor = line.strip()
            seen[anchor] = seen.get(anchor, 0) + 1
            if not anchor or anchor.startswith("//"):
                continue
            if changed is not None and number not in changed:
                continue
            if only_line is not None and number != only_line:
                continue
            usable = [name for name in operators if OPERATORS[name](line) is not None]
            if usable:
                found.append((str(path.relative_to(ROOT)), anchor, seen[anchor], usable))
    return found


def draw(table, count, seed, check=None, since=None, files=None, line=None, operator_name=None):
    rows = read_table(table)
    top = table.resolve() == TOP_TABLE or (check or "").startswith("top-") or \
        (rows != [] and rows[0]["id"].startswith("T"))
    if files is not None:
        if check is None:
            sys.exit("--files needs --check to name the check that must catch the faults")
        population = [(files, check, operators_for(files))]
    else:
        population = [entry for entry in (TOP_POPULATION if top else POPULATION) if check in (None, entry[1])]
    if not population:
        sys.exit(f"no file group is caught by {check}")
    if line is not None and (files is None or len(list(ROOT.glob(files))) != 1):
        sys.exit("--line needs --files naming exactly one file")
    if operator_name is not None and operator_name not in OPERATORS:
        sys.exit(f"no operator {operator_name}")
    prefix = "T" if top else "M"
    if any(not row["id"].startswith(prefix) for row in rows):
        sys.exit(f"{table} holds rows that are not {prefix} rows")
    taken = {(row["file"], row["anchor"], row["occurrence"]) for row in rows}
    generator = random.Random(seed)
    new_rows = []
    for group in range(count):
        pattern, catcher, operators = population[group % len(population)] if group < len(population) \
            else generator.choice(population)
        if operator_name is not None:
            operators = [operator_name]
        pool = [item for item in candidates(pattern, operators, since, line)
                if (item[0], item[1], str(item[2])) not in taken]
        if not pool:
            sys.exit(f"no line left to draw in {pattern}")
        path, anchor, occurrence, usable = generator.choice(pool)
        operator = generator.choice(usable)
        identifier = "%s%02d" % (prefix, len(rows) + len(new_rows) + 1)
        new_rows.append({"id": identifier, "file": path, "occurrence": str(occurrence),
                         "operator": operator, "check": catcher, "anchor": anchor})
        taken.add((path, anchor, str(occurrence)))
    new_file = not table.exists() or table.stat().st_size == 0
    with table.open("a") as handle:
        if new_file:
            handle.write("\t".join(COLUMNS) + "\n")
        for row in new_rows:
            handle.write("\t".join(row[column] for column in COLUMNS) + "\n")
    for row in new_rows:
        print(f"{row['id']} {row['file']} {row['operator']}: {row['anchor']}")


def apply(table, identifier, tree):
    rows = {row["id"]: row for row in read_table(table)}
    if identifier not in rows:
        sys.exit(f"no row {identifier} in {table}")
    row = rows[identifier]
    path = Path(tree) / row["file"]
    if not path.exists():
        sys.exit(f"{row['id']}: {row['file']} is missing, the row must be re-anchored")
    lines = path.read_text().splitlines(keepends=True)
    seen = 0
    for index, line in enumerate(lines):
        if line.strip() == row["anchor"]:
            seen += 1
            if seen == int(row["occurrence"]):
                faulty = OPERATORS[row["operator"]](line.rstrip("\n"))
                if faulty is None:
                    sys.exit(f"{row['id']}: operator {row['operator']} no longer applies")
                lines[index] = faulty + "\n"
                path.write_text("".join(lines))
                digest = hashlib.sha256(path.read_bytes()).hexdigest()[:12]
                print(f"{row['id']}: {row['file']}:{index + 1} {row['operator']} ({digest})")
                return
    sys.exit(f"{row['id']}: anchor not found in {row['file']}, the row must be re-anchored")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", type=Path, default=TABLE)
    sub = parser.add_subparsers(dest="command", required=True)
    draw_parser = sub.add_parser("draw")
    draw_parser.add_argument("--count", type=int, required=True)
    draw_parser.add_argument("--seed", type=int, required=True)
    draw_parser.add_argument("--check", help="draw only from the file groups that this check catches")
    draw_parser.add_argument("--since", help="draw only from lines changed since this git revision")
    draw_parser.add_argument("--files", help="draw from these files (a glob from the top of the tree) for --check")
    draw_parser.add_argument("--line", type=int, help="draw only from this line of the one file named by --files")
    draw_parser.add_argument("--operator", help="apply this operator instead of one drawn from the list")
    apply_parser = sub.add_parser("apply")
    apply_parser.add_argument("id")
    apply_parser.add_argument("tree")
    sub.add_parser("list")
    arguments = parser.parse_args()
    if arguments.command == "draw":
        draw(arguments.table, arguments.count, arguments.seed, arguments.check, arguments.since, arguments.files,
             arguments.line, arguments.operator)
    elif arguments.command == "apply":
        apply(arguments.table, arguments.id, arguments.tree)
    else:
        for row in read_table(arguments.table):
            print("\t".join(row[column] for column in COLUMNS))


if __name__ == "__main__":
    main()
