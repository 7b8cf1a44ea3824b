import argparse
import os
import sys

from . import image, packets
from .casefile import Case, Offered, write_case, write_expect
from .testmode import (BAD, DROP, FCS_BYTES, GOOD, PASS, REG_TEST_MODE, REG_TEST_SOURCE,
                       SOURCE_START, TEST_ETHERTYPE, Loopback, Read, Send, TestMode, Write, run,
                       test_frame)

COMMAND = "python3 -m model.gen_testmode"
OUTCOME_LETTERS = {GOOD: "G", BAD: "B", DROP: "D", PASS: "P"}


def source_word(count, length, start=True):
    return count | length << 16 | (SOURCE_START if start else 0)


def source_register(port):
    return REG_TEST_SOURCE + 4 * port


def data_of(frame):
    return frame[:-FCS_BYTES]


def ordinary(length, seed):
    return packets.plain_frame(length, seed=seed)


def retyped(frame, ethertype):
    data = bytearray(data_of(frame))
    data[12:14] = ethertype.to_bytes(2, "big")
    return bytes(data)


def flipped(frame, offset, mask=0x01):
    data = bytearray(data_of(frame))
    data[offset] ^= mask
    return bytes(data)


# TEST FRAMES
FRAME_VECTORS = [
    (0, 0x0000, 64), (0, 0x0001, 65), (1, 0xFFFF, 64), (2, 0x1234, 1518), (3, 0x00FF, 127),
    (4, 0x0000, 1518), (5, 0x8000, 128), (6, 0x0002, 1517), (7, 0xFFFE, 65),
]


def frame_lines():
    return [f"T {port:x} {sequence:04x} {length:x} {test_frame(port, sequence, length).hex()}"
            for port, sequence, length in FRAME_VECTORS]


# CHECKER OF ONE PORT
# Each step is (test bit, paired bit, length field) or (gap, kind, frame without FCS).
def checker_steps():
    short, long = 64, 1518
    frame = lambda sequence, length=short, port=0: data_of(test_frame(port, sequence, length))
    steps = [
        (0, 0, 0),
        (12, "G", frame(5)),
        (12, "G", ordinary(60, 1)),

        # paired port in test mode
        (0, 1, 0),
        (12, "G", ordinary(60, 2)),
        (12, "B", ordinary(100, 3)),
        (12, "E", ordinary(100, 4)),
        (12, "G", frame(6)),
        (12, "G", ordinary(40, 5)),

        # own port in test mode, 64-byte frames
        (1, 1, short),
        (12, "G", frame(0x1234)),
        (12, "G", frame(0x1235)),
        (12, "G", frame(0x1237)),
        (12, "G", frame(0x1238)),
        (12, "B", frame(0x1239)),
        (12, "G", frame(0x1239)),
        (12, "G", frame(0x123A, 65)),
        (12, "G", frame(0x123B)),
        (12, "G", flipped(test_frame(0, 0x123C, short), 40)),
        (12, "G", retyped(test_frame(0, 0x123D, short), TEST_ETHERTYPE + 1)),
        (12, "G", frame(0x123D)),
        (12, "E", frame(0x123E)),
        (12, "G", frame(0x123F)),
        (12, "G", ordinary(60, 6)),
        (12, "G", frame(0x1240, port=3)),
        (12, "G", frame(0x1241)[:40]),
        (12, "G", frame(0x1242)),
        (12, "B", data_of(test_frame(0, 0x1243, long)) + bytes(100)),
        (12, "G", frame(0x1243)),
        (12, "G", flipped(test_frame(0, 0x1244, short), short - 5, 0x80)),
        (12, "G", flipped(test_frame(0, 0x1245, short), 16, 0x80)),
        (12, "G", frame(0x1246)),
        (12, "G", frame(0xFFFF)),
        (12, "G", frame(0x0000)),

        # 1,518-byte frames
        (1, 0, long),
        (12, "G", frame(0x0001)),
        (12, "G", frame(0x0002, long)),
        (12, "G", frame(0x0003, long)),
        (12, "G", flipped(test_frame(0, 0x0004, long), 1000, 0x10)),
        (12, "G", frame(0x0005, long)),

        # off and on again
        (0, 0, long),
        (12, "G", frame(0x0006, long)),
        (1, 0, long),
        (12, "G", frame(0x7000, long)),
        (12, "G", frame(0x7001, long)),

        # a bad first frame leaves the expected sequence
        (0, 0, long),
        (12, "G", ordinary(1514, 7)),
        (1, 0, long),
        (12, "B", frame(0x7100, long)),
        (12, "G", frame(0x7101, long)),
        (12, "G", frame(0x7102, long)),

        # a run that came back bad, then a new run
        (12, "B", frame(0x0000, long)),
        (12, "B", frame(0x0001, long)),
        (12, "B", frame(0x0002, long)),
        (12, "G", frame(0x0000, long)),
        (12, "G", frame(0x0001, long)),
        (12, "G", frame(0x0002, long)),

        # frame 0 in mid-run
        (12, "G", frame(0x0003, long)),
        (12, "G", frame(0x0000, long)),
        (12, "G", frame(0x0004, long)),
        (12, "G", frame(0x0005, long)),

        # frame 0 with a bad FCS or payload
        (12, "B", frame(0x0000, long)),
        (12, "G", frame(0x0001, long)),
        (12, "G", frame(0x0002, long)),
        (12, "G", flipped(test_frame(0, 0x0000, long), 700, 0x02)),
        (12, "G", frame(0x0001, long)),

        # length field never written
        (1, 0, 0),
        (12, "G", frame(0x7103)),
    ]
    return steps


def checker_lines():
    """Lines of the checker vectors, each frame with its outcome, and the totals last."""
    test = TestMode()
    lines, totals = [], {GOOD: 0, BAD: 0, DROP: 0}
    for step in checker_steps():
        if isinstance(step[1], int):
            test_bit, paired_bit, length = step
            test.mode = test_bit | paired_bit << 4
            test.registers[0].length = length
            lines.append(f"M {test_bit} {paired_bit} {length:x}")
            continue
        gap, kind, data = step
        outcome = test.receive(0, data, kind)
        totals[outcome] = totals.get(outcome, 0) + 1
        lines.append(f"R {gap:x} {kind} {OUTCOME_LETTERS[outcome]} {data.hex()}")
    lines.append(f"C {totals[GOOD]:x} {totals[BAD]:x} {totals[DROP]:x}")
    return lines


# TOP-LEVEL SCENARIOS
def receive_scenario():
    """Ports 1 and 5: the test bit of port 1 set and cleared in mid-frame on both ports."""
    long = 1518
    frame = lambda sequence, length=long: data_of(test_frame(1, sequence, length))
    offer = lambda port, data, kind="G": Offered(port, 12, kind, data)
    return [
        Write(source_register(1), source_word(1, long, start=False)),
        offer(1, ordinary(60, 11)),
        offer(5, ordinary(60, 12)),

        # set during an ordinary frame of port 1
        Write(REG_TEST_MODE, 0x02, during=1),
        offer(1, ordinary(1514, 13)),
        offer(1, frame(0x0100)),
        offer(5, ordinary(60, 14)),
        offer(1, frame(0x0101)),
        offer(1, frame(0x0102), "B"),
        offer(1, frame(0x0102)),
        offer(1, frame(0x0104)),
        offer(5, ordinary(100, 15), "B"),
        offer(5, ordinary(100, 16), "E"),
        offer(1, ordinary(1514, 17)),
        offer(1, frame(0x0105, 64)),

        # cleared during a test frame of port 1
        Write(REG_TEST_MODE, 0x00, during=1),
        offer(1, frame(0x0106)),
        offer(1, frame(0x0107)),
        offer(5, ordinary(60, 18)),

        # set again, then cleared and set during frames of port 5
        Write(REG_TEST_MODE, 0x02),
        offer(1, frame(0x9000)),
        Write(REG_TEST_MODE, 0x00, during=5),
        offer(5, ordinary(1514, 19)),
        offer(5, ordinary(60, 20)),
        Write(REG_TEST_MODE, 0x02, during=5),
        offer(5, ordinary(1514, 21)),
        offer(5, ordinary(60, 22)),
        offer(1, frame(0x9001)),
        Write(REG_TEST_MODE, 0x00),
        offer(1, frame(0x9002)),
    ]


def transmit_scenario():
    """Port 2 looped back: runs of 1,518 and 64 bytes, one stopped in mid-frame, then unlooped."""
    return [
        Loopback(2, True),
        Write(REG_TEST_MODE, 0x04),
        Write(source_register(2), source_word(4, 1518)),
        Send(2),
        Read(source_register(2)),
        Offered(6, 12, "G", ordinary(60, 31)),
        Write(source_register(2), source_word(3, 64)),
        Send(2),
        Read(source_register(2)),

        # cleared during the second frame of six
        Write(source_register(2), source_word(6, 1518)),
        Write(REG_TEST_MODE, 0x00, during=2),
        Send(2, sent=2),
        Read(source_register(2)),
        Read(REG_TEST_MODE),
        Loopback(2, False),
        Offered(6, 12, "G", ordinary(60, 32)),

        # every start numbers from 0
        Write(REG_TEST_MODE, 0x04),
        Write(source_register(2), source_word(2, 65)),
        Send(2),
        Read(source_register(2)),
        Write(REG_TEST_MODE, 0x00),
    ]


def outage_scenario():
    """Ports 3 and 7 looped back: a receive-clock loss and an rx reset cut a test frame."""
    return [
        Loopback(3, True),
        Loopback(7, True),
        Write(REG_TEST_MODE, 0x88),
        Write(source_register(3), source_word(2, 1518)),
        Send(3, cut=((1, "L"),)),
        Read(source_register(3)),
        Write(source_register(3), source_word(2, 1518)),
        Send(3),
        Write(source_register(7), source_word(2, 1518)),
        Send(7, cut=((1, "R"),)),
        Write(source_register(7), source_word(1, 64)),
        Send(7),
        Read(source_register(7)),
        Write(REG_TEST_MODE, 0x00),
    ]


SCENARIOS = {
    "test_receive": (receive_scenario, "test bit of port 1 set and cleared in mid-frame, paired "
                     "drops on port 5, classification of received frames"),
    "test_transmit": (transmit_scenario, "source runs of port 2 looped back, one stopped in "
                      "mid-frame, sequence numbers from 0 at every start"),
    "test_outage": (outage_scenario, "receive-clock loss on port 3 and rx reset of port 7 in "
                    "mid-frame during looped runs"),
}


def scenario_lines(events):
    outcome = run(events)
    lines = []
    for record in outcome.records:
        kind = record[0]
        if kind == "W":
            lines.append(f"W {record[1]:04x} {record[2]:08x}")
        elif kind == "D":
            lines.append(f"D {record[1]:x} {record[2]:04x} {record[3]:08x}")
        elif kind == "Q":
            lines.append(f"Q {record[1]:04x} {record[2]:08x}")
        elif kind == "K":
            lines.append(f"K {record[1]:x} {record[2]}")
        elif kind == "O":
            lines.append(f"O {record[1]:x} {record[2]}")
        elif kind == "T":
            lines.append(f"T {record[1]:x} {record[2]:04x} {record[3]:x} {record[4].hex()}")
        else:
            lines.append(f"F {record[1]:x} {record[2]:x} {record[3]} {record[4].hex()}")
    expect = outcome.expect
    lines += [f"E {egress:x} {state} {data.hex()}" for egress, state, data in expect.frames]
    lines += [f"X {pipe:x} {cause:x} {ingress:x} {action}"
              for pipe, cause, ingress, action in expect.exceptions]
    lines += [f"C {index} {expect.counters[index]:x}" for index in sorted(expect.counters)]
    return lines


# TEST FRAMES WITH THE MODE OFF
def mode_off_case():
    """Test frames of every port and length, and one with a bad FCS, as ordinary frames."""
    case = Case()
    for port in range(8):
        for sequence, length in ((port, 64), (0x100 + port, 65), (0x200 + port, 1518)):
            case.frames.append(Offered(port, 12, "G", data_of(test_frame(port, sequence, length))))
    case.frames.append(Offered(3, 12, "B", data_of(test_frame(3, 0x0300, 64))))
    return case


def write_lines(path, header, lines):
    with open(path, "w") as handle:
        for line in header:
            handle.write(f"# {line}\n")
        for line in lines:
            handle.write(line + "\n")


def main(argv=None):
    parser = argparse.ArgumentParser(prog=COMMAND)
    parser.add_argument("--out", default="tests/cases")
    args = parser.parse_args(argv)
    os.makedirs(args.out, exist_ok=True)
    header = f"generated by {COMMAND}"

    write_lines(os.path.join(args.out, "test_frames.vec"),
                [header, "test frames of the source, from the DA to the FCS"], frame_lines())
    write_lines(os.path.join(args.out, "test_checker.vec"),
                [header, "frames received by one port with their outcome"], checker_lines())
    for name, (make, description) in SCENARIOS.items():
        write_lines(os.path.join(args.out, name + ".vec"), [header, description],
                    scenario_lines(make()))

    case = mode_off_case()
    path = os.path.join(args.out, "test_mode_off.case")
    write_case(path, case, [header, "test frames while the test mode is off pass as ordinary frames"])
    write_expect(path[:-5] + ".expect", image.run(case), [header, "model output for test_mode_off.case"])
    return 0


if __name__ == "__main__":
    sys.exit(main())
