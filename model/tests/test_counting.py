import pytest

from model import packets
from model.casefile import Case, Offered
from model.gen_cases import SMALL
from model.image import run
from model.layout import (BROADCAST_BASE, CNT_PORT_STRIDE, CNT_RX_ABORTED, CNT_RX_BYTES,
                          CNT_RX_ERRORS, CNT_RX_FCS_ERRORS, CNT_RX_FRAMES, CNT_RX_LEN_ERRORS,
                          CNT_TX_ERRORS, CUT_THROUGH_OFF, MAX_FRAME, MIN_FRAME, PIPE_CUT_THROUGH)

PORT = 3
EGRESS = 7
STORE_AND_FORWARD = [(BROADCAST_BASE + PIPE_CUT_THROUGH, CUT_THROUGH_OFF)]


def frame_of(length, seed=1):
    return packets.plain_frame(max(length, MIN_FRAME), seed)[:length]


def receive_counts(expect, port=PORT):
    """Receive counters 0 to 7 of a port that moved."""
    base = CNT_PORT_STRIDE * port
    return {k: expect.counters[base + k] for k in range(8) if expect.counters[base + k]}


def alone(kind, length, writes=()):
    return run(Case(list(writes), [Offered(PORT, 12, kind, frame_of(length))]))


# FRAGMENTS
@pytest.mark.parametrize("length", [8, 40, MIN_FRAME - 1])
@pytest.mark.parametrize("kind", ["B", "E"])
def test_bad_runt_counts_one_fragment(kind, length):
    expect = alone(kind, length)
    assert receive_counts(expect) == {CNT_RX_LEN_ERRORS: 1}
    assert expect.frames == []


@pytest.mark.parametrize("length", [8, 40, MIN_FRAME - 1])
def test_good_runt_counts_one_length_error(length):
    assert receive_counts(alone("G", length)) == {CNT_RX_LEN_ERRORS: 1}


@pytest.mark.parametrize("kind, index", [("B", CNT_RX_FCS_ERRORS), ("E", CNT_RX_ERRORS)])
def test_bad_minimum_frame_counts_its_own_error(kind, index):
    assert receive_counts(alone(kind, MIN_FRAME)) == {index: 1}


def test_good_minimum_frame_is_received():
    assert receive_counts(alone("G", MIN_FRAME)) == {CNT_RX_FRAMES: 1, CNT_RX_BYTES: MIN_FRAME}


# OVERLONG FRAMES
@pytest.mark.parametrize("kind", ["G", "B", "E"])
def test_overlong_frame_counts_one_length_error(kind):
    assert receive_counts(alone(kind, 1600, STORE_AND_FORWARD)) == {CNT_RX_LEN_ERRORS: 1}


@pytest.mark.parametrize("kind", ["G", "B", "E"])
def test_overlong_frame_granted_early_is_aborted(kind):
    expect = alone(kind, 1600)
    assert receive_counts(expect) == {CNT_RX_LEN_ERRORS: 1, CNT_RX_ABORTED: 1}
    assert expect.counters[CNT_PORT_STRIDE * EGRESS + CNT_TX_ERRORS] == 1
    assert [(egress, fcs, len(data)) for egress, fcs, data in expect.frames] == [(EGRESS, "B", MAX_FRAME)]


# COMMITTED CASE
def test_rx_errors_carries_bad_runts_and_counts_each_once():
    builder, _ = SMALL["rx_errors"]()
    frames = builder.case.frames
    runts = [(frame.kind, len(frame.data)) for frame in frames if len(frame.data) < MIN_FRAME]
    assert {kind for kind, _ in runts} == {"G", "B", "E"}
    assert any(length <= 8 for _, length in runts)

    expect = run(builder.case)
    for port in range(8):
        own = [frame for frame in frames if frame.port == port]
        sized = [frame for frame in own if MIN_FRAME <= len(frame.data) <= MAX_FRAME]
        counts = receive_counts(expect, port)
        assert counts.get(CNT_RX_LEN_ERRORS, 0) == len(own) - len(sized), port
        assert counts.get(CNT_RX_FCS_ERRORS, 0) == sum(frame.kind == "B" for frame in sized), port
        assert counts.get(CNT_RX_ERRORS, 0) == sum(frame.kind == "E" for frame in sized), port
