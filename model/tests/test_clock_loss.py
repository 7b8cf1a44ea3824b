import pytest

from model import packets
from model.casefile import Case, Offered
from model.image import EDGE_BYTES, LOSS_BYTES, Outage, arrival_times, run, word_written
from model.layout import (BROADCAST_BASE, CNT_PASSED, CNT_PIPE_BASE, CNT_PORT_STRIDE,
                          CNT_RX_ABORTED, CNT_RX_BYTES, CNT_RX_CLOCK_LOSS, CNT_RX_ERRORS,
                          CNT_RX_FCS_ERRORS, CNT_RX_FRAMES, CNT_RX_FULL_DROPS, CNT_RX_LEN_ERRORS,
                          CNT_TX_BYTES, CNT_TX_FRAMES, CUT_THROUGH_OFF, PIPE_CUT_THROUGH)
from model.match import ModelError

PORT = 2
EGRESS = 6
STORE_AND_FORWARD = [(BROADCAST_BASE + PIPE_CUT_THROUGH, CUT_THROUGH_OFF)]


def counter(expect, index, port=PORT):
    return expect.counters[CNT_PORT_STRIDE * port + index]


def traffic(lengths, kinds=None, gap=12):
    kinds = kinds or ["G"] * len(lengths)
    frames = [Offered(PORT, gap, kind, packets.plain_frame(length, seed=i))
              for i, (length, kind) in enumerate(zip(lengths, kinds))]
    return frames, [start for start, _ in arrival_times(frames)]


def middle_of(frames, starts, index):
    return starts[index] + 8 + len(frames[index].data) // 2


def loss(stop):
    return Outage(PORT, "lost", stop, stop + LOSS_BYTES + 100)


# CUT BEFORE THE GRANT
@pytest.mark.parametrize("kind", ["lost", "reset"])
def test_cut_frame_counts_one_receive_error(kind):
    frames, starts = traffic([200, 700, 200, 200, 200])
    stop = middle_of(frames, starts, 1)
    back = stop + LOSS_BYTES + 10
    gap = back + EDGE_BYTES - (starts[4] + 8 + 200 + 4)
    later = Offered(PORT, gap, "G", packets.plain_frame(300, seed=9))
    frames.append(later)
    expect = run(Case(STORE_AND_FORWARD, frames), outages=[Outage(PORT, kind, stop, back)])

    assert counter(expect, CNT_RX_ERRORS) == 1
    assert counter(expect, CNT_RX_CLOCK_LOSS) == (1 if kind == "lost" else 0)
    assert counter(expect, CNT_RX_FRAMES) == 2
    assert counter(expect, CNT_RX_BYTES) == 500
    assert counter(expect, CNT_RX_ABORTED) == 0
    assert counter(expect, CNT_TX_FRAMES, EGRESS) == 2
    assert [data for _, _, data in expect.frames] == [frames[0].data, later.data]


def test_bad_frame_cut_counts_only_the_receive_error():
    frames, starts = traffic([300, 300], ["G", "B"])
    expect = run(Case(STORE_AND_FORWARD, frames), outages=[loss(middle_of(frames, starts, 1))])
    assert counter(expect, CNT_RX_ERRORS) == 1
    assert counter(expect, CNT_RX_FCS_ERRORS) == 0
    assert counter(expect, CNT_RX_FRAMES) == 1


def test_oversize_frame_cut_before_its_length_error():
    frames, starts = traffic([2000])
    expect = run(Case(STORE_AND_FORWARD, frames), outages=[loss(starts[0] + 8 + 1000)])
    assert counter(expect, CNT_RX_ERRORS) == 1
    assert counter(expect, CNT_RX_LEN_ERRORS) == 0


def test_oversize_frame_ends_at_its_length_error():
    frames, starts = traffic([2000])
    expect = run(Case(STORE_AND_FORWARD, frames), outages=[loss(starts[0] + 8 + 1700)])
    assert counter(expect, CNT_RX_ERRORS) == 0
    assert counter(expect, CNT_RX_LEN_ERRORS) == 1


def test_long_frame_cut_before_the_threshold():
    frames, starts = traffic([1500])
    expect = run(Case([], frames), outages=[loss(word_written(starts[0], 100))])
    assert counter(expect, CNT_RX_ERRORS) == 1
    assert counter(expect, CNT_RX_ABORTED) == 0
    assert expect.frames == []


def test_cut_of_a_buffer_full_drop_counts_only_the_drop():
    frames, starts = traffic([300, 300])
    expect = run(Case(STORE_AND_FORWARD, frames), missing=[frames[1]],
                 outages=[loss(middle_of(frames, starts, 1))])
    assert counter(expect, CNT_RX_FULL_DROPS) == 1
    assert counter(expect, CNT_RX_ERRORS) == 0
    assert counter(expect, CNT_RX_FRAMES) == 1


# FRAMES THAT NEVER REACH THE BUFFER
def test_frames_inside_the_outage_count_nowhere():
    frames, starts = traffic([100] * 10)
    expect = run(Case(STORE_AND_FORWARD, frames), outages=[loss(middle_of(frames, starts, 1))])
    counted = {index: value for index, value in expect.counters.items() if value}
    assert counted == {
        CNT_PORT_STRIDE * PORT + CNT_RX_FRAMES: 1,
        CNT_PORT_STRIDE * PORT + CNT_RX_BYTES: 100,
        CNT_PORT_STRIDE * PORT + CNT_RX_ERRORS: 1,
        CNT_PORT_STRIDE * PORT + CNT_RX_CLOCK_LOSS: 1,
        CNT_PORT_STRIDE * EGRESS + CNT_TX_FRAMES: 1,
        CNT_PORT_STRIDE * EGRESS + CNT_TX_BYTES: 100,
        CNT_PIPE_BASE + CNT_PASSED: 1,
    }


def test_stop_between_frames():
    frames, starts = traffic([400, 400], gap=60)
    expect = run(Case(STORE_AND_FORWARD, frames), outages=[loss(starts[1] - 20)])
    assert counter(expect, CNT_RX_ERRORS) == 0
    assert counter(expect, CNT_RX_FRAMES) == 1
    assert len(expect.frames) == 1


def test_other_ports_are_untouched():
    frames, starts = traffic([300] * 4)
    other = [Offered(5, 12, "G", packets.plain_frame(300, seed=20 + i)) for i in range(4)]
    expect = run(Case(STORE_AND_FORWARD, frames + other), outages=[loss(middle_of(frames, starts, 1))])
    assert counter(expect, CNT_RX_FRAMES, 5) == 4
    assert counter(expect, CNT_RX_ERRORS, 5) == 0
    assert counter(expect, CNT_RX_CLOCK_LOSS, 5) == 0
    assert counter(expect, CNT_TX_FRAMES, 1) == 4


def test_no_outage_changes_nothing():
    frames, _ = traffic([64, 500, 1500, 1522])
    assert run(Case([], frames)) == run(Case([], frames), outages=[])


# REFUSED EVENTS
def test_cut_that_may_come_with_the_grant_is_refused():
    frames, starts = traffic([1500])
    with pytest.raises(ModelError, match="granted"):
        run(Case([], frames), outages=[loss(word_written(starts[0], 162) + 4)])


@pytest.mark.parametrize("offset", [-EDGE_BYTES + 1, 0, EDGE_BYTES - 1])
def test_stop_near_the_end_of_a_frame_is_refused(offset):
    frames, starts = traffic([400, 400])
    end = starts[0] + 8 + 400 + 4
    with pytest.raises(ModelError, match="too close"):
        run(Case(STORE_AND_FORWARD, frames), outages=[loss(end + offset)])


def test_release_near_a_frame_start_is_refused():
    frames, starts = traffic([100] * 30)
    with pytest.raises(ModelError, match="too close"):
        run(Case(STORE_AND_FORWARD, frames), outages=[Outage(PORT, "reset", starts[3] + 300, starts[20] + 3)])


@pytest.mark.parametrize("outage", [
    Outage(PORT, "lost", 1000, 1000 + LOSS_BYTES - 1),
    Outage(PORT, "reset", 1000, 1000),
    Outage(PORT, "pulled", 1000, 5000),
    Outage(8, "reset", 1000, 5000),
])
def test_malformed_outage_is_refused(outage):
    frames, _ = traffic([100])
    with pytest.raises(ModelError):
        run(Case(STORE_AND_FORWARD, frames), outages=[outage])


def test_overlapping_outages_are_refused():
    frames, _ = traffic([100])
    with pytest.raises(ModelError, match="overlaps"):
        run(Case(STORE_AND_FORWARD, frames),
            outages=[Outage(PORT, "reset", 1000, 3000), Outage(PORT, "reset", 2990, 5000)])
