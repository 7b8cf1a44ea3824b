from dataclasses import dataclass, field

from .layout import FORMAT_ENTRIES


class CaseError(Exception):
    pass


@dataclass
class Offered:
    port: int
    gap: int
    kind: str
    data: bytes
    line: int = 0


@dataclass
class PortOutage:
    port: int
    kind: str       # "L" receive clock lost, "R" rx reset
    stop: int
    back: int
    line: int = 0


@dataclass
class Case:
    writes: list = field(default_factory=list)
    frames: list = field(default_factory=list)
    outages: list = field(default_factory=list)


@dataclass
class Expect:
    frames: list = field(default_factory=list)      # (egress, "G" or "B", bytes)
    exceptions: list = field(default_factory=list)  # (pipe, cause, ingress, "D" or "F")
    counters: dict = field(default_factory=dict)
    sid_counts: dict = field(default_factory=dict)  # (pipe, entry): (packets, bytes)
    integrity: dict = field(default_factory=dict)   # pipe: (PIPE_INTEGRITY, care mask, corrected)


def _fields(line):
    return line.split("#", 1)[0].split()


def read_case(path):
    case = Case()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = _fields(line)
            if not words:
                continue
            try:
                if words[0] == "W" and len(words) == 3:
                    case.writes.append((int(words[1], 16), int(words[2], 16)))
                    continue
                if words[0] == "F" and len(words) == 5 and words[3] in "GBES" and len(words[3]) == 1:
                    port, gap = int(words[1], 16), int(words[2], 16)
                    if port > 7 or gap < 1:
                        raise ValueError("port or gap out of range")
                    case.frames.append(Offered(port, gap, words[3], bytes.fromhex(words[4]), number))
                    continue
                if words[0] == "O" and len(words) == 5 and words[2] in ("L", "R"):
                    port, stop, back = int(words[1], 16), int(words[3], 16), int(words[4], 16)
                    if port > 7 or back <= stop:
                        raise ValueError("port out of range or back not after stop")
                    case.outages.append(PortOutage(port, words[2], stop, back, number))
                    continue
            except ValueError as error:
                raise CaseError(f"{path}:{number}: {error}") from None
            raise CaseError(f"{path}:{number}: cannot parse {line.strip()!r}")
    return case


def write_case(path, case, header):
    with open(path, "w") as handle:
        for line in header:
            handle.write(f"# {line}\n")
        for address, data in case.writes:
            handle.write(f"W {address:04x} {data:08x}\n")
        for frame in case.frames:
            handle.write(f"F {frame.port:x} {frame.gap:x} {frame.kind} {frame.data.hex()}\n")
        for outage in case.outages:
            handle.write(f"O {outage.port:x} {outage.kind} {outage.stop:x} {outage.back:x}\n")


def write_expect(path, expect, header=()):
    with open(path, "w") as handle:
        for line in header:
            handle.write(f"# {line}\n")
        for egress, state, data in expect.frames:
            handle.write(f"E {egress:x} {state} {data.hex()}\n")
        for pipe, cause, ingress, action in expect.exceptions:
            handle.write(f"X {pipe:x} {cause:x} {ingress:x} {action}\n")
        for index in sorted(expect.counters):
            handle.write(f"C {index} {expect.counters[index]:x}\n")
        for (pipe, entry), (packets, octets) in sorted(expect.sid_counts.items()):
            if packets:
                handle.write(f"S {pipe:x} {entry:x} {packets:x} {octets:x}\n")
        # I lines are written for runs with injections only, and a pipe without one is clean.
        for pipe, (value, care, corrected) in sorted(expect.integrity.items()):
            handle.write(f"I {pipe:x} {value:x} {care:x} {corrected:x}\n")


def read_expect(path):
    expect = Expect()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = _fields(line)
            if not words:
                continue
            try:
                if words[0] == "E" and len(words) == 4 and words[2] in ("G", "B"):
                    expect.frames.append((int(words[1], 16), words[2], bytes.fromhex(words[3])))
                    continue
                if words[0] == "X" and len(words) == 5 and words[4] in ("D", "F"):
                    expect.exceptions.append((int(words[1], 16), int(words[2], 16),
                                              int(words[3], 16), words[4]))
                    continue
                if words[0] == "C" and len(words) == 3:
                    index = int(words[1], 10)
                    if index in expect.counters:
                        raise ValueError(f"counter {index} given twice")
                    expect.counters[index] = int(words[2], 16)
                    continue
                if words[0] == "S" and len(words) == 5:
                    pipe, entry, packets, octets = (int(word, 16) for word in words[1:])
                    if pipe > 1 or entry >= FORMAT_ENTRIES or packets == 0:
                        raise ValueError("pipe or entry out of range, or no packets")
                    if (pipe, entry) in expect.sid_counts:
                        raise ValueError(f"entry {entry:#x} of pipe {pipe} given twice")
                    expect.sid_counts[(pipe, entry)] = (packets, octets)
                    continue
                if words[0] == "I" and len(words) == 5:
                    pipe, value, care, corrected = (int(word, 16) for word in words[1:])
                    if pipe > 1 or pipe in expect.integrity or value >> 16 or care >> 16:
                        raise ValueError("pipe out of range or given twice, or status wider than 16 bits")
                    expect.integrity[pipe] = (value, care, corrected)
                    continue
            except ValueError as error:
                raise CaseError(f"{path}:{number}: {error}") from None
            raise CaseError(f"{path}:{number}: cannot parse {line.strip()!r}")
    return expect


def _describe(frame):
    egress, state, data = frame
    return f"egress {egress} {state} {len(data)} bytes {data[:24].hex()}..."


def compare(expected, observed):
    """Mismatches between two expect records, as messages (empty when they agree)."""
    problems = []

    # FRAMES PER EGRESS, IN ORDER
    for egress in range(8):
        want = [f for f in expected.frames if f[0] == egress]
        got = [f for f in observed.frames if f[0] == egress]
        for position, (a, b) in enumerate(zip(want, got)):
            if a != b:
                problems.append(f"egress {egress} frame {position}: expected {_describe(a)}, "
                                f"observed {_describe(b)}")
                break
        if len(want) != len(got):
            problems.append(f"egress {egress}: expected {len(want)} frames, observed {len(got)}")

    # EXCEPTIONS PER PIPE AND INGRESS, IN ORDER
    keys = {(x[0], x[2]) for x in expected.exceptions + observed.exceptions}
    for pipe, ingress in sorted(keys):
        want = [x for x in expected.exceptions if (x[0], x[2]) == (pipe, ingress)]
        got = [x for x in observed.exceptions if (x[0], x[2]) == (pipe, ingress)]
        if want != got:
            problems.append(f"pipe {pipe} ingress {ingress}: expected exceptions {want}, "
                            f"observed {got}")

    # COUNTERS
    for index in sorted(set(expected.counters) | set(observed.counters)):
        if index not in observed.counters:
            problems.append(f"counter {index}: not observed")
        elif index not in expected.counters:
            problems.append(f"counter {index}: not expected")
        elif expected.counters[index] != observed.counters[index]:
            problems.append(f"counter {index}: expected {expected.counters[index]:#x}, "
                            f"observed {observed.counters[index]:#x}")

    # COUNTS PER LOCAL SID
    for pipe, entry in sorted(set(expected.sid_counts) | set(observed.sid_counts)):
        want = expected.sid_counts.get((pipe, entry), (0, 0))
        got = observed.sid_counts.get((pipe, entry), (0, 0))
        if want != got:
            problems.append(f"pipe {pipe} entry {entry:#05x}: expected {want[0]} packets "
                            f"{want[1]} bytes, observed {got[0]} packets {got[1]} bytes")

    # INTEGRITY STATUS
    # A pipe without an I line is expected clean. Only the bits under the care mask compare.
    for pipe in (0, 1):
        value, care, corrected = expected.integrity.get(pipe, (0, 0xFFFF, 0))
        seen, _, seen_corrected = observed.integrity.get(pipe, (0, 0xFFFF, 0))
        if (seen ^ value) & care or seen_corrected != corrected:
            problems.append(f"pipe {pipe}: expected PIPE_INTEGRITY {value:#06x} under {care:#06x} and "
                            f"{corrected} corrected, observed {seen:#06x} and {seen_corrected}")
    return problems
