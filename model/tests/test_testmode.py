import os
import zlib

import pytest

from model import testmode
from model.casefile import Offered
from model.gen_testmode import main as generate
from model.match import ModelError
from model.testmode import (BAD, CUT, DROP, GOOD, PASS, REG_TEST_MODE, REG_TEST_SOURCE, Loopback,
                            Read, Send, Write)
from model.testmode import test_frame as make_frame

CASES = os.path.join(os.path.dirname(__file__), "..", "..", "tests", "cases")


def serial_prbs31(count):
    """Bit-serial reference: b(n) = b(n - 31) ^ b(n - 28), 31 ones before the first bit."""
    bits = [1] * 31
    for _ in range(8 * count):
        bits.append(bits[-31] ^ bits[-28])
    out = bytearray()
    for start in range(31, len(bits), 8):
        out.append(int("".join(str(bit) for bit in bits[start:start + 8]), 2))
    return bytes(out)


def data(frame):
    return frame[:-4]


# PRBS-31
def test_payload_matches_the_bit_serial_reference():
    assert testmode.PAYLOAD == serial_prbs31(1518 - 20)


def test_payload_by_hand():
    # 28 zeros from the all-ones state, then three ones and a zero
    assert testmode.PAYLOAD[:4] == bytes([0x00, 0x00, 0x00, 0x0E])


def test_payload_restarts_in_every_frame():
    first = make_frame(0, 0, 1518)[16:-4]
    assert make_frame(5, 0x4321, 1518)[16:-4] == first
    assert make_frame(2, 7, 64)[16:-4] == first[:44]


# TEST FRAME
@pytest.mark.parametrize("port, sequence, length", [(0, 0, 64), (3, 0x1234, 65), (7, 0xFFFF, 1518)])
def test_frame_layout(port, sequence, length):
    frame = make_frame(port, sequence, length)
    assert len(frame) == length
    assert frame[0:6] == bytes([0xFF] * 6)
    assert frame[6:12] == bytes([0x02, 0, 0, 0, 0, port])
    assert frame[12:14] == bytes([0x88, 0xB5])
    assert frame[14:16] == sequence.to_bytes(2, "big")
    assert frame[16:-4] == serial_prbs31(length - 20)


@pytest.mark.parametrize("length", [64, 65, 1000, 1518])
def test_fcs_against_zlib(length):
    frame = make_frame(1, length, length)
    assert frame[-4:] == zlib.crc32(frame[:-4]).to_bytes(4, "little")
    assert zlib.crc32(frame) == 0x2144DF1C


@pytest.mark.parametrize("length", [0, 63, 1519, 2047])
def test_frame_length_outside_the_range_is_refused(length):
    with pytest.raises(ModelError):
        make_frame(0, 0, length)


# CHECKER
def in_test_mode(length=64, mode=0x01):
    test = testmode.TestMode()
    test.write(REG_TEST_SOURCE, length << 16 | 1)
    test.write(REG_TEST_MODE, mode)
    return test


def test_good_frames_and_the_first_frame_rule():
    test = in_test_mode()
    assert test.receive(0, data(make_frame(0, 0x4000, 64))) == GOOD
    assert test.receive(0, data(make_frame(0, 0x4001, 64))) == GOOD
    assert test.counter_values()[11] == 2


@pytest.mark.parametrize("fault", ["fcs", "rx_er", "length", "ethertype", "sequence", "payload",
                                   "first_payload", "last_payload", "ordinary", "runt"])
def test_every_check_makes_a_frame_bad(fault):
    test = in_test_mode()
    assert test.receive(0, data(make_frame(0, 9, 64))) == GOOD
    frame = bytearray(data(make_frame(0, 10, 64)))
    kind = "G"
    if fault == "fcs":
        kind = "B"
    elif fault == "rx_er":
        kind = "E"
    elif fault == "length":
        frame = bytearray(data(make_frame(0, 10, 65)))
    elif fault == "ethertype":
        frame[13] ^= 0x01
    elif fault == "sequence":
        frame[15] = 11
    elif fault == "payload":
        frame[30] ^= 0x04
    elif fault == "first_payload":
        frame[16] ^= 0x80
    elif fault == "last_payload":
        frame[59] ^= 0x01
    elif fault == "ordinary":
        frame = bytearray(bytes(12) + bytes([0x08, 0x00]) + bytes(46))
    elif fault == "runt":
        frame = frame[:40]
    assert test.receive(0, bytes(frame), kind) == BAD
    assert (test.counters[11], test.counters[12]) == (1, 1)


def test_addresses_are_not_checked():
    test = in_test_mode()
    frame = bytearray(data(make_frame(6, 0, 64)))
    frame[0:6] = bytes([0x02, 0, 0, 0, 0, 0x44])
    assert test.receive(0, bytes(frame)) == GOOD


@pytest.mark.parametrize("kind, changes, after", [
    ("G", {}, 0x21),                    # good
    ("E", {}, 0x21),                    # RX_ER with a correct FCS
    ("G", {20: 0xFF}, 0x21),            # payload error
    ("B", {}, 0x11),                    # bad FCS
    ("G", {13: 0xB6}, 0x11),            # other EtherType
])
def test_expected_sequence_follows_good_fcs_and_ethertype(kind, changes, after):
    test = in_test_mode()
    assert test.receive(0, data(make_frame(0, 0x10, 64))) == GOOD
    frame = bytearray(data(make_frame(0, 0x20, 64)))
    for offset, value in changes.items():
        frame[offset] = value
    assert test.receive(0, bytes(frame), kind) == BAD
    assert test.receive(0, data(make_frame(0, after, 64))) == GOOD
    assert test.receive(0, data(make_frame(0, 0x50, 64))) == BAD


def test_only_the_first_frame_takes_any_sequence():
    test = in_test_mode()
    assert test.receive(0, data(make_frame(0, 0x30, 64))) == GOOD
    test.write(REG_TEST_MODE, 0x00)
    test.receive(0, bytes(60))
    test.write(REG_TEST_MODE, 0x01)
    assert test.receive(0, data(make_frame(0, 0x40, 64)), "B") == BAD
    assert test.receive(0, data(make_frame(0, 0x41, 64))) == BAD
    assert test.receive(0, data(make_frame(0, 0x42, 64))) == GOOD


def test_frame_zero_is_in_sequence_after_any_frame():
    test = in_test_mode()
    assert test.receive(0, data(make_frame(0, 0xFFFF, 64))) == GOOD
    assert test.receive(0, data(make_frame(0, 0x0000, 64))) == GOOD
    assert test.receive(0, data(make_frame(0, 0x0005, 64))) == BAD
    assert test.receive(0, data(make_frame(0, 0x0000, 64))) == GOOD


def test_frame_zero_in_mid_run_restarts_the_expected_sequence():
    test = in_test_mode()
    for sequence in (0x20, 0x21, 0x00, 0x01):
        assert test.receive(0, data(make_frame(0, sequence, 64))) == GOOD
    assert test.receive(0, data(make_frame(0, 0x22, 64))) == BAD


@pytest.mark.parametrize("kind, changes, after", [
    ("B", {}, 0x11),                    # bad FCS leaves the expected sequence
    ("G", {40: 0x00}, 0x01),            # payload error sets it
])
def test_bad_frame_zero_follows_the_usual_update(kind, changes, after):
    test = in_test_mode()
    assert test.receive(0, data(make_frame(0, 0x10, 64))) == GOOD
    frame = bytearray(data(make_frame(0, 0, 64)))
    for offset, value in changes.items():
        frame[offset] = value
    assert test.receive(0, bytes(frame), kind) == BAD
    assert test.receive(0, data(make_frame(0, after, 64))) == GOOD


def test_calibration_taps_need_no_extra_frames():
    """Runs of 32 frames, failing taps between passing ones, as in a receive calibration scan."""
    test = in_test_mode(length=64)
    for tap, kind in enumerate("GBBGGBBB" + "G"):
        test.write(REG_TEST_SOURCE, 1 << 31 | 64 << 16 | 32)
        outcomes = [test.receive(0, data(frame), kind) for frame in test.send(0)]
        assert outcomes == [GOOD if kind == "G" else BAD] * 32, tap
    assert (test.counters[11], test.counters[12]) == (4 * 32, 5 * 32)


def test_first_frame_rule_returns_when_the_bit_is_set_again():
    test = in_test_mode()
    test.receive(0, data(make_frame(0, 1, 64)))
    test.write(REG_TEST_MODE, 0x00)
    assert test.receive(0, data(make_frame(0, 2, 64))) == PASS
    test.write(REG_TEST_MODE, 0x01)
    assert test.receive(0, data(make_frame(0, 0x7777, 64))) == GOOD
    assert test.receive(0, data(make_frame(0, 0x7779, 64))) == BAD


def test_a_cut_frame_is_not_counted_and_rearms_the_first_frame_rule():
    test = in_test_mode()
    test.receive(0, data(make_frame(0, 1, 64)))
    assert test.cut(0) == CUT
    assert test.receive(0, data(make_frame(0, 3, 64))) == GOOD
    assert (test.counters[11], test.counters.get(12, 0)) == (2, 0)


def test_unwritten_length_field_makes_every_frame_bad():
    test = testmode.TestMode()
    test.write(REG_TEST_MODE, 0x01)
    assert test.receive(0, data(make_frame(0, 1, 64))) == BAD


def test_ambiguous_frames_are_refused():
    test = in_test_mode()
    with pytest.raises(ModelError):
        test.receive(0, data(make_frame(0, 1, 64))[:14])
    assert test.receive(0, data(make_frame(0, 1, 1518)) + bytes(8)) == BAD
    with pytest.raises(ModelError):
        test.receive(0, data(make_frame(0, 1, 1518)) + bytes(9))


# PAIRED-PORT DROP
@pytest.mark.parametrize("port", range(8))
def test_paired_port_drop(port):
    test = in_test_mode(mode=1 << (port ^ 4))
    for kind in "GBE":
        assert test.receive(port, bytes(60), kind) == DROP
    assert test.receive(port ^ 4, data(make_frame(port ^ 4, 0, 64)), "G") in (GOOD, BAD)
    assert test.receive(port ^ 1, bytes(60)) == PASS
    values = test.counter_values()
    assert values[16 * port + 13] == 3
    assert sum(values.values()) == 4


def test_own_test_mode_comes_before_the_drop():
    test = in_test_mode(mode=0x11)
    assert test.receive(0, data(make_frame(0, 1, 64))) == GOOD
    assert test.receive(4, bytes(60)) == BAD
    assert test.counters.get(13, 0) == 0 and test.counters.get(16 * 4 + 13, 0) == 0


# SOURCE AND REGISTERS
def test_source_numbers_every_run_from_zero():
    test = in_test_mode(length=64)
    test.write(REG_TEST_SOURCE, 1 << 31 | 64 << 16 | 3)
    assert [f[14:16] for f in test.send(0)] == [bytes([0, n]) for n in range(3)]
    assert test.read(REG_TEST_SOURCE) == 1 << 30 | 64 << 16 | 3
    test.write(REG_TEST_SOURCE, 1 << 31 | 1518 << 16 | 5)
    frames = test.send(0, sent=2)
    assert [len(f) for f in frames] == [1518, 1518] and frames[-1][14:16] == bytes([0, 1])
    test.tx_reset(0)
    test.write(REG_TEST_SOURCE, 1 << 31 | 65 << 16 | 1)
    assert test.send(0)[0][14:16] == bytes(2)


def test_longest_run_never_wraps():
    frames = testmode.Source(3).run(0xFFFF, 64)
    assert [f[14:16] for f in frames[:2]] == [bytes([0, 0]), bytes([0, 1])]
    assert frames[-1][14:16] == bytes([0xFF, 0xFE])


@pytest.mark.parametrize("word", [1 << 31 | 64 << 16, 1 << 31 | 63 << 16 | 1, 1 << 31 | 1519 << 16 | 1])
def test_refused_start_is_not_modelled(word):
    with pytest.raises(ModelError):
        testmode.TestMode().write(REG_TEST_SOURCE + 8, word)


# SCENARIOS
def test_scenario_counts_by_hand():
    long = 1518
    frame = lambda sequence: data(make_frame(1, sequence, long))
    events = [
        Write(REG_TEST_SOURCE + 4, long << 16 | 1),
        Write(REG_TEST_MODE, 0x02, during=1),
        Offered(1, 12, "G", bytes(100)),          # passes, the write lands after its SFD
        Offered(1, 12, "G", frame(0x55)),         # good, first
        Offered(5, 12, "B", bytes(60)),           # drop
        Offered(1, 12, "G", frame(0x57)),         # bad
        Write(REG_TEST_MODE, 0x00, during=1),
        Offered(1, 12, "G", frame(0x58)),         # good
        Offered(1, 12, "G", frame(0x59)),         # passes
        Loopback(1, True),
        Write(REG_TEST_MODE, 0x02),
        Write(REG_TEST_SOURCE + 4, 1 << 31 | 64 << 16 | 3),
        Send(1, cut=((1, "L"),)),                 # good, cut, good
        Read(REG_TEST_SOURCE + 4),
    ]
    outcome = testmode.run(events)
    counters = outcome.expect.counters
    assert (counters[27], counters[28], counters[29], counters[93]) == (4, 1, 0, 1)
    assert counters[16 + 6] == 1
    assert counters[16] == 2 and len(outcome.expect.frames) == 2
    assert ("Q", REG_TEST_SOURCE + 4, 1 << 30 | 64 << 16 | 3) in outcome.records
    kinds = "".join(record[0] for record in outcome.records)
    assert kinds == "WDFFFFDFFKWWTOTTQ"


def test_scenario_refuses_what_it_cannot_predict():
    with pytest.raises(ModelError):
        testmode.run([Write(REG_TEST_MODE, 0x01, during=0)])
    with pytest.raises(ModelError):
        testmode.run([Write(REG_TEST_MODE, 0x01), Write(REG_TEST_SOURCE, 1 << 31 | 64 << 16 | 4),
                      Send(0, sent=2)])
    with pytest.raises(ModelError):
        testmode.run([Offered(0, 12, "G", bytes(60)), Write(0x4008, 0)])


# VECTOR FILES
def test_vector_files_are_current(tmp_path):
    generate(["--out", str(tmp_path)])
    names = sorted(path.name for path in tmp_path.iterdir())
    assert names == ["test_checker.vec", "test_frames.vec", "test_mode_off.case",
                     "test_mode_off.expect", "test_outage.vec", "test_receive.vec",
                     "test_transmit.vec"]
    for name in names:
        with open(os.path.join(CASES, name)) as handle:
            assert handle.read() == (tmp_path / name).read_text(), name


def test_checker_vectors_agree_with_a_plain_reading():
    lines = [line.split() for line in open(os.path.join(CASES, "test_checker.vec"))
             if not line.startswith("#")]
    totals = {"G": 0, "B": 0, "D": 0, "P": 0}
    for words in lines[:-1]:
        assert words[0] in ("M", "R") and len(words) in (4, 5)
        if words[0] == "R":
            totals[words[3]] += 1
    assert lines[-1] == ["C", f"{totals['G']:x}", f"{totals['B']:x}", f"{totals['D']:x}"]
    assert min(totals.values()) >= 2
