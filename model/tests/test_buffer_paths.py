import pytest

from model import packets, run as runner
from model.casefile import Case, Offered
from model.gen_cases import LIMITS_STALL, SEGMENT_A, SEGMENT_B, SMALL, configure, da16, largest_srh_frame
from model.image import (GRANT_BYTES, LOSS_BYTES, STOP_LAG_BYTES, Outage, Stall, arrival_times, run,
                         word_written)
from model.layout import (BEAT_BYTES, BROADCAST_BASE, CNT_PORT_STRIDE, CNT_RX_ABORTED, CNT_RX_BYTES,
                          CNT_RX_CLOCK_LOSS, CNT_RX_ERRORS, CNT_RX_FRAMES, CNT_RX_FULL_DROPS,
                          CNT_RX_LEN_ERRORS, CNT_TX_ERRORS, CNT_TX_FRAMES, CUT_THROUGH_OFF, MAX_BEATS,
                          MAX_FRAME, PIPE_CUT_THROUGH)
from model.match import ModelError

PORT = 2
EGRESS = 6
STORE_AND_FORWARD = [(BROADCAST_BASE + PIPE_CUT_THROUGH, CUT_THROUGH_OFF)]
THRESHOLD = 160            # words of the cut-through threshold, 1,280 bytes


def stop_after(start, words):
    """A stop half a word after the MAC has written the given number of words."""
    return word_written(start, words) + STOP_LAG_BYTES + 4


def counter(expect, index, port=PORT):
    return expect.counters[CNT_PORT_STRIDE * port + index]


def receive_counts(expect, port=PORT):
    base = CNT_PORT_STRIDE * port
    return {k: expect.counters[base + k] for k in range(8) if expect.counters[base + k]}


def traffic(lengths, kinds=None, gaps=None, port=PORT):
    kinds = kinds or ["G"] * len(lengths)
    gaps = gaps or [12] * len(lengths)
    frames = [Offered(port, gap, kind, packets.plain_frame(length, seed=i))
              for i, (length, kind, gap) in enumerate(zip(lengths, kinds, gaps))]
    return frames, [start for start, _ in arrival_times(frames)]


def after_the_outage(frames, stop, length=300):
    """A frame that starts well after a loss at stop has been detected and released."""
    end = arrival_times(frames)[-1][0] + 8 + len(frames[-1].data) + 4
    frame = Offered(PORT, stop + LOSS_BYTES + 200 - end, "G", packets.plain_frame(length, seed=50))
    return frame, stop + LOSS_BYTES + 100


# CUT AFTER THE GRANT
@pytest.mark.parametrize("words", [THRESHOLD + 6, 175, 185])
@pytest.mark.parametrize("kind", ["lost", "reset"])
def test_frame_cut_after_its_grant_leaves_with_err(kind, words):
    frames, starts = traffic([200, MAX_FRAME])
    stop = stop_after(starts[1], words)
    later, back = after_the_outage(frames, stop)
    frames.append(later)
    expect = run(Case([], frames), outages=[Outage(PORT, kind, stop, back)])

    assert receive_counts(expect) == {CNT_RX_FRAMES: 2, CNT_RX_BYTES: 500, CNT_RX_ABORTED: 1,
                                      **({CNT_RX_CLOCK_LOSS: 1} if kind == "lost" else {})}
    assert counter(expect, CNT_TX_ERRORS, EGRESS) == 1
    assert counter(expect, CNT_TX_FRAMES, EGRESS) == 2
    closed = frames[1].data[:BEAT_BYTES * words] + bytes(BEAT_BYTES)
    assert expect.frames == [(EGRESS, "G", frames[0].data), (EGRESS, "B", closed), (EGRESS, "G", later.data)]


def test_closed_frame_is_rewritten_as_far_as_it_goes():
    frame = Offered(PORT, 12, "G", packets.srv6_frame(da16(0x0100), [SEGMENT_A, SEGMENT_B], 1, payload=1420))
    start = arrival_times([frame])[0][0]
    words = 170
    expect = run(Case(configure(), [frame]), outages=[Outage(PORT, "lost", stop_after(start, words), 40000)])
    whole = run(Case(configure(), [frame]))
    (_, fcs, data), = expect.frames
    (_, _, full), = whole.frames
    removed = len(frame.data) - len(full)
    assert fcs == "B" and removed == 40
    assert len(data) == BEAT_BYTES * words + BEAT_BYTES - removed
    assert data[:-BEAT_BYTES] == full[:len(data) - BEAT_BYTES]
    assert data[-BEAT_BYTES:] == bytes(BEAT_BYTES)


def test_close_inside_a_deleted_srh_is_refused():
    frame = Offered(PORT, 12, "G", largest_srh_frame())
    start = arrival_times([frame])[0][0]
    with pytest.raises(ModelError, match="inside the SRH"):
        run(Case(configure(), [frame]), outages=[Outage(PORT, "lost", stop_after(start, 170), 40000)])


def test_store_and_forward_frame_is_rewound_however_late_the_cut():
    frames, starts = traffic([MAX_FRAME])
    expect = run(Case(STORE_AND_FORWARD, frames),
                 outages=[Outage(PORT, "lost", stop_after(starts[0], 185), 40000)])
    assert receive_counts(expect) == {CNT_RX_ERRORS: 1, CNT_RX_CLOCK_LOSS: 1}
    assert expect.frames == []


@pytest.mark.parametrize("offset", [-2, 0, 2, 6])
def test_stop_at_the_write_of_a_word_is_refused(offset):
    frames, starts = traffic([MAX_FRAME])
    with pytest.raises(ModelError, match="write of a word"):
        run(Case([], frames), outages=[Outage(PORT, "lost", stop_after(starts[0], 175) - 4 + offset, 40000)])


def test_stop_inside_the_grant_window_is_refused():
    frames, starts = traffic([MAX_FRAME])
    stop = word_written(starts[0], THRESHOLD) + GRANT_BYTES - 4
    with pytest.raises(ModelError, match="may be granted"):
        run(Case([], frames), outages=[Outage(PORT, "lost", stop, 40000)])


def test_closed_frame_needs_a_quiet_pipe():
    frames, starts = traffic([MAX_FRAME])
    other = Offered(PORT + 1, starts[0] + 1100, "G", packets.plain_frame(200, seed=9))
    with pytest.raises(ModelError, match="may wait"):
        run(Case([], frames + [other]), outages=[Outage(PORT, "lost", stop_after(starts[0], 175), 40000)])

    # the same frame on the other pipe does not matter
    other = Offered(PORT + 4, other.gap, "G", other.data)
    run(Case([], frames + [other]), outages=[Outage(PORT, "lost", stop_after(starts[0], 175), 40000)])


# OVERLONG RUN
def test_overlong_run_granted_early_is_closed_at_its_limit():
    frames, _ = traffic([2000, 300])
    expect = run(Case([], frames), uncut={PORT})
    assert receive_counts(expect) == {CNT_RX_LEN_ERRORS: 1, CNT_RX_ABORTED: 1, CNT_RX_FRAMES: 1,
                                      CNT_RX_BYTES: 300}
    kept = frames[0].data[:BEAT_BYTES * (MAX_BEATS - 1)] + bytes(BEAT_BYTES)
    assert expect.frames == [(EGRESS, "B", kept), (EGRESS, "G", frames[1].data)]

    # the MAC's own cut keeps 1,522 bytes
    cut = run(Case([], frames))
    assert cut.frames[0] == (EGRESS, "B", frames[0].data[:MAX_FRAME])
    assert receive_counts(cut) == receive_counts(expect)


@pytest.mark.parametrize("kind", ["G", "B", "E"])
def test_overlong_run_before_its_grant_is_rewound(kind):
    frames, _ = traffic([2400, 300], [kind, "G"])
    expect = run(Case(STORE_AND_FORWARD, frames), uncut={PORT})
    assert receive_counts(expect) == {CNT_RX_LEN_ERRORS: 1, CNT_RX_FRAMES: 1, CNT_RX_BYTES: 300}
    assert expect.frames == [(EGRESS, "G", frames[1].data)]


@pytest.mark.parametrize("length", [MAX_FRAME + 1, BEAT_BYTES * MAX_BEATS])
def test_overlong_run_that_ends_in_its_last_word_is_refused(length):
    frames, _ = traffic([length])
    with pytest.raises(ModelError, match="uncut"):
        run(Case([], frames), uncut={PORT})


def test_uncut_port_passes_frames_up_to_the_limit_as_usual():
    frames, _ = traffic([60, 1000, MAX_FRAME])
    assert run(Case([], frames), uncut={PORT}) == run(Case([], frames))


def test_overlong_run_needs_a_quiet_pipe():
    frames, starts = traffic([2000])
    other = Offered(PORT - 1, starts[0] + 1200, "G", packets.plain_frame(100, seed=9))
    with pytest.raises(ModelError, match="may wait"):
        run(Case([], frames + [other]), uncut={PORT})


# FULL BUFFER
def burst_end(frames, starts):
    return starts[-1] + 8 + len(frames[-1].data) + 4


def test_stalled_egress_fills_the_buffer_and_drops_the_rest():
    frames, starts = traffic([MAX_FRAME] * 14)
    stall = Stall(EGRESS, burst_end(frames, starts) + 100)
    expect = run(Case([], frames), stalls=[stall])

    # two frames fill the TX FIFO and ten the buffer (10 x 192 words, past 1,855)
    assert receive_counts(expect) == {CNT_RX_FRAMES: 14, CNT_RX_BYTES: 14 * MAX_FRAME, CNT_RX_FULL_DROPS: 2}
    assert [data for _, _, data in expect.frames] == [frame.data for frame in frames[:12]]
    assert counter(expect, CNT_TX_FRAMES, EGRESS) == 12


def test_frames_after_the_drain_pass():
    frames, starts = traffic([MAX_FRAME] * 14)
    until = burst_end(frames, starts) + 100
    stall = Stall(EGRESS, until)
    drain = until + 12 * (8 + MAX_FRAME + 4 + 12) + 400
    frames += [Offered(PORT, drain - burst_end(frames, starts), "G", packets.plain_frame(64, seed=30)),
               Offered(PORT, 12, "B", packets.plain_frame(1400, seed=31))]
    expect = run(Case([], frames), stalls=[stall])
    assert counter(expect, CNT_RX_FULL_DROPS) == 2
    assert [data for _, _, data in expect.frames][-2:] == [frames[14].data, frames[15].data[:MAX_FRAME]]
    assert expect.frames[-1][1] == "B"


def test_bad_and_overlong_frames_after_the_limit_count_their_own_way():
    frames, starts = traffic([MAX_FRAME] * 12 + [2000, 400, 40], ["G"] * 13 + ["B", "E"])
    stall = Stall(EGRESS, burst_end(frames, starts) + 100)
    for uncut in (set(), {PORT}):
        expect = run(Case([], frames), stalls=[stall], uncut=uncut)
        assert receive_counts(expect) == {CNT_RX_FRAMES: 12, CNT_RX_BYTES: 12 * MAX_FRAME, CNT_RX_FULL_DROPS: 3,
                                          CNT_RX_LEN_ERRORS: 2, 2: 1}


def test_start_while_the_buffer_drains_is_refused():
    frames, starts = traffic([MAX_FRAME] * 14)
    until = burst_end(frames, starts) + 100
    frames.append(Offered(PORT, 2000, "G", packets.plain_frame(64, seed=30)))
    with pytest.raises(ModelError, match="drains"):
        run(Case([], frames), stalls=[Stall(EGRESS, until)])


def test_eligible_at_the_end_of_the_stall_is_refused():
    frames, starts = traffic([MAX_FRAME] * 4)
    with pytest.raises(ModelError, match="end of"):
        run(Case(STORE_AND_FORWARD, frames), stalls=[Stall(EGRESS, burst_end(frames, starts) + 10)])


def test_sop_at_the_buffer_limit_is_refused():
    # nine frames of 192 words and one of 127 leave 1,855 words in the buffer
    lengths = [MAX_FRAME] * 11 + [8 * 126, 200]
    frames, starts = traffic(lengths)
    stall = Stall(EGRESS, burst_end(frames, starts) + 100)
    with pytest.raises(ModelError, match="too close to full"):
        run(Case(STORE_AND_FORWARD, frames), stalls=[stall])


@pytest.mark.parametrize("stall", [Stall(8, 100), Stall(EGRESS, 0)])
def test_malformed_stall_is_refused(stall):
    frames, _ = traffic([100])
    with pytest.raises(ModelError):
        run(Case([], frames), stalls=[stall])


def test_stall_and_outage_of_one_port_are_refused():
    frames, _ = traffic([100])
    with pytest.raises(ModelError, match="together"):
        run(Case([], frames), stalls=[Stall(EGRESS, 10000)], outages=[Outage(PORT, "lost", 5000, 9000)])


def test_other_ports_are_not_held():
    frames, starts = traffic([MAX_FRAME] * 14)
    other = [Offered(PORT + 1, 12, "G", packets.plain_frame(300, seed=40 + i)) for i in range(3)]
    stall = Stall(EGRESS, burst_end(frames, starts) + 100)
    expect = run(Case(STORE_AND_FORWARD, frames + other), stalls=[stall])
    assert counter(expect, CNT_TX_FRAMES, EGRESS + 1) == 3
    assert counter(expect, CNT_RX_FULL_DROPS, PORT + 1) == 0


# COMMITTED CASES
def built(name):
    builder, _ = SMALL[name]()
    return builder.case


def test_granted_cuts_close_one_frame_on_each_of_four_ports():
    case = built("granted_cuts")
    expect = runner.expect(case)
    starts = {id(frame): start for start, frame in arrival_times(case.frames)}
    past = {}
    for outage in runner.outages(case):
        frame = next(f for f in case.frames if f.port == outage.port and len(f.data) == MAX_FRAME)
        past[outage.port] = (outage.stop - STOP_LAG_BYTES - word_written(starts[id(frame)], THRESHOLD)) // BEAT_BYTES
    assert past == {1: 6, 2: 25, 5: 25, 6: 6}
    for port in range(8):
        aborted = 1 if port in past else 0
        assert counter(expect, CNT_RX_ABORTED, port) == aborted, port
        assert counter(expect, CNT_TX_ERRORS, port ^ 4) == aborted, port
        assert counter(expect, CNT_RX_ERRORS, port) == 0, port
    closed = [data for _, fcs, data in expect.frames if fcs == "B"]
    assert sorted(len(data) for data in closed) == [8 * 167, 8 * 167, 8 * 186 - 40, 8 * 186]


def limits(stalled=False, uncut=False):
    stalls = [Stall(5, LIMITS_STALL), Stall(2, LIMITS_STALL)] if stalled else []
    return runner.expect(built("buffer_limits"), (), stalls, {1, 2, 5, 6} if uncut else set())


@pytest.mark.parametrize("uncut", [False, True])
def test_buffer_limits_drop_the_end_of_each_burst_when_stalled(uncut):
    plain, stalled = limits(uncut=uncut), limits(True, uncut)
    for port in (1, 6):
        assert counter(plain, CNT_RX_FULL_DROPS, port) == 0
        assert counter(stalled, CNT_RX_FULL_DROPS, port) == 2
        assert counter(stalled, CNT_RX_LEN_ERRORS, port) == 1
        assert counter(stalled, CNT_RX_FRAMES, port) == counter(plain, CNT_RX_FRAMES, port) == 15
        assert counter(plain, CNT_TX_FRAMES, port ^ 4) - counter(stalled, CNT_TX_FRAMES, port ^ 4) == 1
    assert len(plain.frames) - len(stalled.frames) == 4


def test_buffer_limits_cut_the_long_frames_in_the_port_buffer_when_uncut():
    mac, uncut = limits(), limits(uncut=True)
    assert mac.counters == uncut.counters
    lengths = lambda expect: sorted(len(data) for _, fcs, data in expect.frames if fcs == "B")
    assert lengths(mac) == [MAX_FRAME] * 4
    assert lengths(uncut) == [8 * MAX_BEATS] * 4
