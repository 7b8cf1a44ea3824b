import pytest

from model import packets, run as runner
from model.casefile import Case, Expect, Offered, compare, read_expect, write_expect
from model.gen_cases import SEGMENT_A, SEGMENT_B, configure, da16
from model.image import GRANT_BYTES, run, threshold_words
from model.integrity import Injection, flip, injection
from model.layout import (BEAT_BYTES, CAUSE_PAYLOAD_LENGTH, CAUSE_UNKNOWN_LOC, CNT_INTERNAL,
                          CNT_NEXT_CSID, CNT_PIPE_BASE, CNT_PIPE_INTERNAL, CNT_PORT_STRIDE, CNT_PSP,
                          CNT_RX_ABORTED, CNT_RX_BYTES, CNT_RX_FCS_ERRORS, CNT_RX_FRAMES,
                          CNT_TX_BYTES, CNT_TX_ERRORS, CNT_TX_FRAMES, KIND_COPY, KIND_DATA, KIND_DESC,
                          KIND_EMPTY, KIND_EOP, KIND_ERR, KIND_HEADER_ONE, KIND_HEADER_TWO,
                          KIND_PARITY_EVEN, KIND_PARITY_ODD, KIND_SOP, KIND_VALID, POINT_BUFFER,
                          POINT_HEADER, POINT_RX_FIFO, POINT_TX_FIFO, POINT_WALKER, WORD_FIRST,
                          WORD_INDEX, WORD_LAST, WORD_NEXT)
from model.match import ModelError, PipeTables

PORT = 1
EGRESS = 5
FRAMING_KINDS = [KIND_SOP, KIND_EOP, KIND_EMPTY, KIND_ERR, KIND_PARITY_EVEN, KIND_PARITY_ODD]

# The frame leaves with its DA at bytes 38 to 53, hop limit at 21 and payload length at
# 18 and 19. The SRH starts at byte 54 and the NEXT-C-SID step writes Segments Left at 57.
REWRITE = packets.srv6_frame(da16(0x0101), [SEGMENT_A, SEGMENT_B], 2, payload=100)
PSP = packets.srv6_frame(da16(0x0100), [SEGMENT_A, SEGMENT_B], 1, payload=100)
PLAIN = packets.plain_frame(200, 5)
LONG = packets.plain_frame(1500, 6)


def traffic(frames, port=PORT, writes=()):
    return Case(configure() + list(writes), [Offered(port, 12, kind, data) for kind, data in frames])


def inject(point, word=WORD_FIRST, kind=KIND_DATA, bit=0, index=0, frame=0, port=PORT, extent=1):
    return Injection(point, port, frame, word, index, kind, bit, extent)


def port_count(expect, index, port=PORT):
    return expect.counters[CNT_PORT_STRIDE * port + index]


def pipe_count(expect, index, pipe=0):
    return expect.counters[CNT_PIPE_BASE + 32 * pipe + index]


def changed(before, after):
    return {index for index in before.counters if before.counters[index] != after.counters[index]}


def bit_at(position):
    """The injection's word and bit of a byte offset of a frame, on its least significant bit."""
    return position // BEAT_BYTES, 8 * (7 - position % BEAT_BYTES)


# OPTION FORMAT
def test_option_fields():
    assert injection("4,1,2,3,17,0,63") == Injection(4, 1, 2, 3, 17, 0, 63, 1)
    assert injection("3,6,0,0,0,11,48,3").extent == 3
    assert runner.frame_key("5,2") == (5, 2)


@pytest.mark.parametrize("text", ["4,1,2,3,17,0", "4,1,2,3,17,0,1,1,1", "4,8,0,0,0,0,0", "4,1,0,4,0,0,0",
                                  "4,1,0,0,0,0,64", "3,1,0,0,0,11,49", "3,1,0,0,0,10,50",
                                  "3,1,0,0,0,10,3,2", "4,1,x,0,0,0,0"])
def test_bad_option_is_refused(text):
    with pytest.raises(ValueError):
        injection(text)


def test_flip_numbers_lanes_from_the_top():
    assert flip(bytes(16), 1, 63) == bytes(8) + b"\x80" + bytes(7)
    assert flip(bytes(16), 0, 0) == bytes(7) + b"\x01" + bytes(8)
    assert flip(bytes(4), 0, 0) == bytes(4)


# NO INJECTION
def test_no_injection_writes_no_status():
    case = traffic([("G", REWRITE)])
    expect = run(case)
    assert expect.integrity == {}
    clean = run(case, injections=[inject(POINT_WALKER, kind=KIND_COPY)])
    assert clean.integrity == {0: (0, 0xFFFF, 0), 1: (0, 0xFFFF, 0)}
    assert clean.frames == expect.frames and clean.counters == expect.counters


@pytest.mark.parametrize("point, kind", [(POINT_RX_FIFO, KIND_VALID), (POINT_BUFFER, KIND_DESC),
                                         (POINT_TX_FIFO, KIND_HEADER_ONE), (POINT_HEADER, KIND_DATA),
                                         (POINT_WALKER, KIND_HEADER_TWO), (POINT_TX_FIFO, KIND_COPY),
                                         (6, KIND_DATA), (0, KIND_DATA), (POINT_WALKER, 12)])
def test_kind_not_held_flips_nothing(point, kind):
    case = traffic([("G", REWRITE), ("G", PLAIN)])
    expect = run(case, injections=[inject(point, kind=kind)])
    base = run(case)
    assert expect.frames == base.frames and expect.counters == base.counters
    assert expect.integrity[0] == (0, 0xFFFF, 0)


# RX FIFO
@pytest.mark.parametrize("kind", [KIND_DATA] + FRAMING_KINDS)
def test_rx_fifo_drops_the_frame(kind):
    case = traffic([("G", REWRITE), ("G", PLAIN)])
    base = run(case)
    expect = run(case, injections=[inject(POINT_RX_FIFO, WORD_LAST, kind)])
    assert expect.frames == base.frames[1:]
    assert port_count(expect, CNT_INTERNAL) == 1
    assert port_count(expect, CNT_RX_FRAMES) == 1 and port_count(expect, CNT_RX_BYTES) == len(PLAIN)
    assert pipe_count(expect, CNT_NEXT_CSID) == 0 and expect.sid_counts == {}
    assert expect.integrity[0] == (0x8000 | 1 << 8 | PORT << 12 | 1, 0xFFFF, 0)


def test_rx_fifo_error_of_a_bad_frame_counts_only_the_error():
    expect = run(traffic([("B", PLAIN)]), injections=[inject(POINT_RX_FIFO, WORD_INDEX, index=3)])
    assert port_count(expect, CNT_RX_FCS_ERRORS) == 0 and port_count(expect, CNT_INTERNAL) == 1
    assert changed(run(traffic([])), expect) == {CNT_PORT_STRIDE * PORT + CNT_INTERNAL}


def test_rx_fifo_error_closes_an_early_frame_in_place():
    grant = threshold_words(PipeTables())
    word = grant + GRANT_BYTES // BEAT_BYTES
    case = traffic([("G", LONG), ("G", PLAIN)])
    expect = run(case, injections=[inject(POINT_RX_FIFO, WORD_INDEX, index=word)])
    first, second = expect.frames
    assert first == (EGRESS, "B", LONG[:BEAT_BYTES * word] + bytes(BEAT_BYTES))
    assert second == (EGRESS, "G", PLAIN)
    assert port_count(expect, CNT_INTERNAL) == 1 and port_count(expect, CNT_RX_ABORTED) == 0
    assert port_count(expect, CNT_RX_FRAMES) == 1
    assert port_count(expect, CNT_TX_ERRORS, EGRESS) == 1 and port_count(expect, CNT_TX_FRAMES, EGRESS) == 1
    assert port_count(expect, CNT_INTERNAL, EGRESS) == 0


def test_rx_fifo_error_before_the_threshold_drops_an_early_frame():
    grant = threshold_words(PipeTables())
    expect = run(traffic([("G", LONG)]), injections=[inject(POINT_RX_FIFO, WORD_INDEX, index=grant - 1)])
    assert expect.frames == [] and port_count(expect, CNT_TX_ERRORS, EGRESS) == 0


def test_rx_fifo_error_near_the_grant_is_refused():
    grant = threshold_words(PipeTables())
    with pytest.raises(ModelError, match="too close to its grant"):
        run(traffic([("G", LONG)]), injections=[inject(POINT_RX_FIFO, WORD_INDEX, index=grant + 1)])


# PORT BUFFER
def test_buffer_data_is_processed_as_flipped():
    # bit 0 of DA byte 43 turns C-SID 0x0101 into 0x0100, the entry of another C-SID
    word, bit = bit_at(38 + 5)
    expect = run(traffic([("G", REWRITE)]), injections=[inject(POINT_BUFFER, WORD_INDEX, index=word, bit=bit)])
    flipped = run(traffic([("G", flip(REWRITE, word, bit))]))
    assert [(e, "B", data) for e, _, data in flipped.frames] == expect.frames
    assert pipe_count(expect, CNT_PIPE_INTERNAL) == 1 and pipe_count(expect, CNT_PSP) == 0
    assert expect.sid_counts == {}
    assert port_count(expect, CNT_TX_ERRORS, EGRESS) == 1 and port_count(expect, CNT_TX_FRAMES, EGRESS) == 0
    assert expect.integrity[0][0] == 0x8000 | 2 << 8 | PORT << 12 | 2


def test_buffer_data_can_make_the_engine_drop():
    word, bit = bit_at(38 + 5)      # C-SID 0x0101 becomes 0x0105, whose entry is not valid
    expect = run(traffic([("G", REWRITE)]),
                 injections=[inject(POINT_BUFFER, WORD_INDEX, index=word, bit=bit + 2)])
    assert expect.frames == [] and expect.exceptions == [(0, CAUSE_UNKNOWN_LOC, PORT, "D")]
    assert pipe_count(expect, CNT_PIPE_INTERNAL) == 1 and port_count(expect, CNT_TX_ERRORS, EGRESS) == 0


@pytest.mark.parametrize("kind", FRAMING_KINDS)
@pytest.mark.parametrize("word", [WORD_FIRST, WORD_LAST, WORD_NEXT])
def test_buffer_framing_leaves_b_unchanged(kind, word):
    case = traffic([("G", PSP), ("G", PLAIN)])
    base = run(case)
    expect = run(case, injections=[inject(POINT_BUFFER, word, kind)])
    assert expect.frames == [(base.frames[0][0], "B", base.frames[0][2]), base.frames[1]]
    assert pipe_count(expect, CNT_PIPE_INTERNAL) == 1 and expect.sid_counts == {}
    assert changed(base, expect) == {CNT_PIPE_BASE + CNT_PIPE_INTERNAL, CNT_PORT_STRIDE * EGRESS + CNT_TX_ERRORS,
                                     CNT_PORT_STRIDE * EGRESS + CNT_TX_FRAMES,
                                     CNT_PORT_STRIDE * EGRESS + CNT_TX_BYTES}


def test_buffer_word_of_a_rewound_frame_has_no_effect():
    case = traffic([("B", PLAIN), ("G", PLAIN)])
    expect = run(case, injections=[inject(POINT_BUFFER)])
    assert expect.counters == run(case).counters and expect.integrity[0] == (0, 0xFFFF, 0)


def test_buffer_error_skips_the_late_length_check():
    frame = packets.srv6_frame(da16(0x0101), [SEGMENT_A, SEGMENT_B], 2, payload=1400, payload_length=1300)
    base = run(traffic([("G", frame)]))
    assert (0, CAUSE_PAYLOAD_LENGTH, PORT, "D") in base.exceptions
    expect = run(traffic([("G", frame)]), injections=[inject(POINT_BUFFER, WORD_LAST, KIND_ERR)])
    assert expect.exceptions == [] and pipe_count(expect, CAUSE_PAYLOAD_LENGTH) == 0
    assert expect.frames == [(EGRESS, "B", base.frames[0][2])]


# HEADER SLOT
def test_header_single_error_is_corrected_when_read():
    case = traffic([("G", REWRITE)])
    expect = run(case, injections=[inject(POINT_HEADER, kind=KIND_HEADER_ONE, bit=49)])
    base = run(case)
    assert expect.frames == base.frames and expect.counters == base.counters
    assert expect.integrity[0] == (0, 0xFFFF, 1)
    unread = run(case, injections=[inject(POINT_HEADER, kind=KIND_HEADER_ONE, extent=0)])
    assert unread.integrity[0] == (0, 0xFFFF, 0)


def test_header_double_error_loses_the_frames_named():
    frames = [("G", PLAIN), ("G", REWRITE), ("B", PLAIN), ("G", PSP), ("G", PLAIN), ("G", REWRITE)]
    case = traffic(frames)
    base = run(case)
    expect = run(case, injections=[inject(POINT_HEADER, kind=KIND_HEADER_TWO, bit=4, frame=1, extent=3)])
    # frames 1, 3 and 4 are lost, the bad frame 2 is rewound as before
    assert expect.frames == [base.frames[0], base.frames[4]]
    assert pipe_count(expect, CNT_PIPE_INTERNAL) == 3
    assert port_count(expect, CNT_RX_FRAMES) == 5 and port_count(expect, CNT_RX_FCS_ERRORS) == 1
    assert expect.sid_counts == {(0, 0x001): (1, len(REWRITE))}
    assert expect.integrity[0] == (0x8000 | 3 << 8 | PORT << 12 | 4, 0xFFFF, 0)
    unread = run(case, injections=[inject(POINT_HEADER, kind=KIND_HEADER_TWO, frame=1, extent=0)])
    assert unread.frames == base.frames and unread.counters == base.counters


def test_header_of_an_early_frame_is_refused():
    with pytest.raises(ModelError, match="no header slot"):
        run(traffic([("G", LONG)]), injections=[inject(POINT_HEADER, kind=KIND_HEADER_ONE)])
    with pytest.raises(ModelError, match="more frames"):
        run(traffic([("G", PLAIN)]), injections=[inject(POINT_HEADER, kind=KIND_HEADER_TWO, extent=2)])


# WALKER
@pytest.mark.parametrize("position, moved", [
    (30, 30),           # source address, ahead of the patch
    (42, None),         # DA, rewritten
    (21, None),         # hop limit, rewritten
    (60, None),         # SRH, deleted
    (94, 54),           # payload behind the SRH, moved up by 40
    (99, 59),
])
def test_walker_data_follows_the_patch_and_the_shifter(position, moved):
    base = run(traffic([("G", PSP)]))
    out = base.frames[0][2]
    word, bit = bit_at(position)
    expect = run(traffic([("G", PSP)]), injections=[inject(POINT_WALKER, WORD_INDEX, index=word, bit=bit)])
    want = out if moved is None else out[:moved] + bytes([out[moved] ^ 1]) + out[moved + 1:]
    assert expect.frames == [(EGRESS, "B", want)]
    assert pipe_count(expect, CNT_PIPE_INTERNAL) == 1 and pipe_count(expect, CNT_PSP) == 1
    assert expect.sid_counts == {} and port_count(expect, CNT_TX_ERRORS, EGRESS) == 1
    assert expect.integrity[0][0] == 0x8000 | 4 << 8 | PORT << 12 | 8


def test_walker_segments_left_is_rewritten():
    base = run(traffic([("G", REWRITE)]))
    word, bit = bit_at(57)
    expect = run(traffic([("G", REWRITE)]), injections=[inject(POINT_WALKER, WORD_INDEX, index=word, bit=bit)])
    assert expect.frames == [(EGRESS, "B", base.frames[0][2])]


def test_walker_data_is_processed_as_received():
    word, bit = bit_at(38 + 4)
    expect = run(traffic([("G", REWRITE)]), injections=[inject(POINT_WALKER, WORD_INDEX, index=word, bit=bit)])
    assert expect.exceptions == [] and pipe_count(expect, CNT_NEXT_CSID) == 1


@pytest.mark.parametrize("kind", [KIND_DATA, KIND_VALID, KIND_DESC] + FRAMING_KINDS)
def test_walker_descriptor_and_framing_leave_b_unchanged(kind):
    base = run(traffic([("G", REWRITE)]))
    word = WORD_NEXT if kind == KIND_DATA else WORD_LAST
    expect = run(traffic([("G", REWRITE)]), injections=[inject(POINT_WALKER, word, kind, bit=5)])
    assert expect.frames == [(EGRESS, "B", base.frames[0][2])]
    assert pipe_count(expect, CNT_PIPE_INTERNAL) == 1


def test_walker_error_of_a_dropped_frame_still_counts():
    frame = packets.srv6_frame(da16(0x0101), [SEGMENT_A], 0)
    expect = run(traffic([("G", frame)]), injections=[inject(POINT_WALKER)])
    assert expect.frames == [] and pipe_count(expect, CNT_PIPE_INTERNAL) == 1


def test_walker_of_a_frame_that_never_leaves_its_buffer_is_refused():
    with pytest.raises(ModelError, match="never leaves"):
        run(traffic([("B", PLAIN)]), injections=[inject(POINT_WALKER)])


# TX FIFO
def test_tx_fifo_data_flips_the_output_and_keeps_the_counts():
    base = run(traffic([("G", PSP)]))
    out = base.frames[0][2]
    word, bit = bit_at(70)      # in the output numbering, after the deletion
    expect = run(traffic([("G", PSP)]), injections=[inject(POINT_TX_FIFO, WORD_INDEX, index=word, bit=bit)])
    assert expect.frames == [(EGRESS, "B", out[:70] + bytes([out[70] ^ 1]) + out[71:])]
    assert changed(base, expect) == {CNT_PORT_STRIDE * EGRESS + CNT_INTERNAL}
    assert expect.sid_counts == base.sid_counts
    assert expect.integrity[0] == (0x8000 | 5 << 8 | EGRESS << 12 | 0x10, 0xFFFF, 0)


@pytest.mark.parametrize("kind", FRAMING_KINDS)
def test_tx_fifo_framing_leaves_b_unchanged(kind):
    base = run(traffic([("G", REWRITE)]))
    expect = run(traffic([("G", REWRITE)]), injections=[inject(POINT_TX_FIFO, WORD_LAST, kind)])
    assert expect.frames == [(EGRESS, "B", base.frames[0][2])]
    assert changed(base, expect) == {CNT_PORT_STRIDE * EGRESS + CNT_INTERNAL}


def test_tx_fifo_word_past_the_output_is_refused():
    words = -(-(len(PSP) - 40) // BEAT_BYTES)
    with pytest.raises(ModelError, match="selects word"):
        run(traffic([("G", PSP)]), injections=[inject(POINT_TX_FIFO, WORD_INDEX, index=words)])


# TRANSMIT PORT NOT READY
def test_tx_not_ready_discards_the_frame():
    case = traffic([("G", PSP), ("G", PLAIN)])
    base = run(case)
    expect = run(case, not_ready=[(PORT, 0)])
    assert expect.frames == base.frames[1:] and expect.sid_counts == {}
    assert pipe_count(expect, CNT_NEXT_CSID) == 1 and pipe_count(expect, CNT_PSP) == 1
    assert changed(base, expect) == {CNT_PORT_STRIDE * EGRESS + CNT_TX_FRAMES,
                                     CNT_PORT_STRIDE * EGRESS + CNT_TX_BYTES}
    assert expect.integrity == {}


def test_tx_not_ready_on_a_dropped_frame_is_refused():
    frame = packets.srv6_frame(da16(0x0101), [SEGMENT_A], 0)
    with pytest.raises(ModelError, match="never reaches"):
        run(traffic([("G", frame)]), not_ready=[(PORT, 0)])


# SEVERAL INJECTIONS
def test_injections_on_two_ports_add_up():
    frames = [Offered(PORT, 12, "G", REWRITE), Offered(6, 12, "G", PLAIN), Offered(6, 12, "G", PLAIN)]
    case = Case(configure(), frames)
    expect = run(case, injections=[inject(POINT_WALKER), inject(POINT_RX_FIFO, port=6, frame=1)])
    assert pipe_count(expect, CNT_PIPE_INTERNAL) == 1 and port_count(expect, CNT_INTERNAL, 6) == 1
    assert expect.integrity[0][0] >> 8 == 0x80 | PORT << 4 | 4
    assert expect.integrity[1][0] == 0x8000 | 1 << 8 | 6 << 12 | 1
    assert [f[0] for f in expect.frames] == [EGRESS, 2]


def test_first_error_of_close_errors_is_not_predicted():
    frames = [Offered(PORT, 12, "G", PLAIN), Offered(2, 12, "G", PLAIN)]
    expect = run(Case(configure(), frames), injections=[inject(POINT_BUFFER), inject(POINT_WALKER, port=2)])
    assert expect.integrity[0] == (0x8000 | 0xA, 0x801F, 0)


@pytest.mark.parametrize("injections, message", [
    ([inject(POINT_BUFFER), inject(POINT_WALKER)], "meets another"),
    ([inject(POINT_BUFFER, frame=1)], "names no frame"),
    ([inject(POINT_RX_FIFO, WORD_INDEX, index=25)], "selects word"),
])
def test_impossible_injection_is_refused(injections, message):
    with pytest.raises(ModelError, match=message):
        run(traffic([("G", PLAIN)]), injections=injections)


# EXPECT FILE
def test_integrity_line_round_trip(tmp_path):
    expect = Expect(integrity={0: (0x8212, 0xFFFF, 3), 1: (0x801A, 0x801F, 0)})
    write_expect(tmp_path / "a.expect", expect)
    assert (tmp_path / "a.expect").read_text() == "I 0 8212 ffff 3\nI 1 801a 801f 0\n"
    observed = read_expect(tmp_path / "a.expect")
    assert observed.integrity == expect.integrity and compare(expect, observed) == []


def test_integrity_compare_uses_the_care_mask():
    expected = Expect(integrity={0: (0x801A, 0x801F, 0)})
    assert compare(expected, Expect(integrity={0: (0xB41A, 0xFFFF, 0)})) == []
    assert len(compare(expected, Expect(integrity={0: (0xB41E, 0xFFFF, 0)}))) == 1
    assert len(compare(expected, Expect(integrity={0: (0x801A, 0xFFFF, 1)}))) == 1
    assert len(compare(Expect(), Expect(integrity={1: (0x8110, 0xFFFF, 0)}))) == 1


def test_command_line_writes_the_outcome(tmp_path):
    case_path = tmp_path / "one.case"
    case_path.write_text("".join(f"W {a:04x} {d:08x}\n" for a, d in configure()) +
                         f"F {PORT:x} c G {REWRITE.hex()}\n")
    out = tmp_path / "one.expect"
    assert runner.main([str(case_path), "--expect", str(out), "--inject=5,1,0,1,0,4,0",
                        "--tx-not-ready=1,0"]) == 2
    assert runner.main([str(case_path), "--expect", str(out), "--inject=5,1,0,1,0,4,0"]) == 0
    text = out.read_text()
    assert text.startswith("# written by python3 -m model.run --inject=5,1,0,1,0,4,0,1 from one.case")
    assert f"C {16 * EGRESS + CNT_INTERNAL} 1\n" in text and "I 0 d510 ffff 0\n" in text
    with pytest.raises(SystemExit):
        runner.main([str(case_path), "--inject=5,1,0"])


def test_check_compares_the_status(tmp_path):
    case_path = tmp_path / "one.case"
    case_path.write_text("".join(f"W {a:04x} {d:08x}\n" for a, d in configure()) +
                         f"F {PORT:x} c G {REWRITE.hex()}\n")
    observed = tmp_path / "observed.expect"
    assert runner.main([str(case_path), "--expect", str(observed), "--inject=3,1,0,0,0,10,7"]) == 0
    assert runner.main([str(case_path), "--check", str(observed), "--inject=3,1,0,0,0,10,7"]) == 0
    assert runner.main([str(case_path), "--check", str(observed)]) == 1
