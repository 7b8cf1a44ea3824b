import pytest

from model import packets, run as runner
from model.casefile import Case, CaseError, Expect, Offered, compare, read_expect, write_expect
from model.gen_cases import (LONG, SEGMENT_A, SEGMENT_B, SEGMENT_C, SMALL, configure, container, da16,
                             da32, main as generate)
from model.image import Outage, Stall, arrival_times, run, word_written
from model.layout import (BROADCAST_BASE, CAUSE_UNKNOWN_LOC, CNT_ECC_CORRECTED, CNT_NEXT_CSID,
                          CNT_NEXT_DROPPED, CNT_PIPE_BASE, CNT_PIPE_STRIDE, CNT_REPLACE_CSID,
                          CNT_REPLACE_DROPPED, CNT_RX_BYTES, PIPE_EXC_ACTION)

PORT = 1
LIST16 = [container([0x0301, 0x0302, 0x0303, 0x0304, 0x0305, 0x0306, 0x0307, 0x0308]),
          container([0x0401, 0x0402])]
FORWARD_ALL = [(BROADCAST_BASE + PIPE_EXC_ACTION, 0x1FE)]


def alone(frame, kind="G", port=PORT, writes=(), **options):
    return run(Case(configure() + list(writes), [Offered(port, 12, kind, frame)]), **options)


def pipe_counter(expect, index, pipe=0):
    return expect.counters[CNT_PIPE_BASE + CNT_PIPE_STRIDE * pipe + index]


def early_psp(length=1514, **options):
    """NEXT-C-SID with PSP of a 40-byte SRH in a frame over the cut-through threshold."""
    return packets.srv6_frame(da16(0x0100), [SEGMENT_A, SEGMENT_B], 1, payload=length - 94, **options)


# HITS
@pytest.mark.parametrize("frame, entry", [
    (packets.ipv6_frame(da16(0x0101, 0x0200 << 64)), 0x001),
    (packets.srv6_frame(da16(0x0101), [SEGMENT_A, SEGMENT_B, SEGMENT_C], 2), 0x001),
    (packets.srv6_frame(da32(0x00AA0001, 0x0002 << 32), [SEGMENT_B], 1), 0x011),
    (packets.srv6_frame(da16(0x0103, index=5), LIST16, 0), 0x003),
    (packets.srv6_frame(da16(0x0103, index=0), LIST16, 2), 0x003),
    (packets.srv6_frame((0xFC000000 << 96) | (0x0101 << 80), [SEGMENT_A, LIST16[0]], 2), 0x801),
])
def test_hit_counts_once_in_its_entry(frame, entry):
    expect = alone(frame)
    assert expect.sid_counts == {(0, entry): (1, len(frame))}
    assert expect.frames[0][1] == "G"


def test_psp_counts_the_length_before_the_deletion():
    frame = packets.srv6_frame(da16(0x0100), [SEGMENT_A, SEGMENT_B], 1, payload=300)
    expect = alone(frame)
    (_, fcs, out), = expect.frames
    assert fcs == "G" and len(out) == len(frame) - 40
    assert expect.sid_counts == {(0, 0x000): (1, len(frame))}


def test_replace_psp_counts_the_length_before_the_deletion():
    frame = packets.srv6_frame(da16(0x0102, index=1), LIST16, 0, payload=200)
    expect = alone(frame)
    assert len(expect.frames[0][2]) == len(frame) - 40
    assert expect.sid_counts == {(0, 0x002): (1, len(frame))}


def test_early_psp_frame_counts_its_received_length():
    frame = early_psp()
    expect = alone(frame)
    assert len(frame) == 1514 and len(expect.frames[0][2]) == 1474
    assert expect.sid_counts == {(0, 0x000): (1, 1514)}
    assert expect.counters[16 * PORT + CNT_RX_BYTES] == 1514


def test_each_pipe_counts_its_own_entries():
    frame = packets.ipv6_frame(da16(0x0101, 0x0200 << 64))
    frames = [Offered(port, 12, "G", frame) for port in (0, 2, 5)]
    expect = run(Case(configure(), frames))
    assert expect.sid_counts == {(0, 0x001): (2, 2 * len(frame)), (1, 0x001): (1, len(frame))}


def test_corrected_entry_counts():
    frame = packets.ipv6_frame(da16(0x0101, 0x0200 << 64))
    expect = run(Case(configure({0x001: (1 << 17, 0, 0)}), [Offered(PORT, 12, "G", frame)]))
    assert expect.counters[CNT_PIPE_BASE + CNT_ECC_CORRECTED] == 1
    assert expect.sid_counts == {(0, 0x001): (1, len(frame))}


# FRAMES THAT COUNT IN NO ENTRY
EXCEPTIONS_AFTER_HIT = [
    packets.ipv6_frame(da16(0x0101, 1), hop_limit=1),
    packets.srv6_frame(da16(0x0101), [SEGMENT_A], 0),
    packets.srv6_frame(da16(0x0103, index=4), [SEGMENT_A, SEGMENT_B], 2),
    packets.srv6_frame(da16(0x0101), [SEGMENT_A, SEGMENT_B], 1, payload_length=300),
]


@pytest.mark.parametrize("frame", EXCEPTIONS_AFTER_HIT)
def test_exception_after_a_hit_is_not_counted(frame):
    expect = alone(frame)
    assert expect.exceptions[0][3] == "D" and expect.frames == []
    assert pipe_counter(expect, CNT_NEXT_DROPPED) + pipe_counter(expect, CNT_REPLACE_DROPPED) == 1
    assert expect.sid_counts == {}


@pytest.mark.parametrize("frame", EXCEPTIONS_AFTER_HIT)
def test_forwarded_exception_is_not_counted(frame):
    expect = alone(frame, writes=FORWARD_ALL)
    assert expect.exceptions[0][3] == "F" and expect.frames[0][1] == "G"
    assert expect.sid_counts == {}


@pytest.mark.parametrize("frame", [
    packets.ipv6_frame(da16(0x0104, 1)),     # entry read, another C-SID
    packets.ipv6_frame(da16(0x0105, 1)),     # entry not valid
    packets.ipv6_frame(da16(0x010D, 1)),     # index past the slice
])
def test_unknown_locator_counts_under_its_cause_only(frame):
    expect = alone(frame)
    assert pipe_counter(expect, CAUSE_UNKNOWN_LOC) == 1
    assert expect.sid_counts == {}


def test_uncorrectable_entry_is_not_counted():
    writes = configure({0x006: (0x0000_0005, 0, 0)})
    expect = run(Case(writes, [Offered(PORT, 12, "G", packets.ipv6_frame(da16(0x0106, 1)))]))
    assert expect.exceptions == [(0, 7, PORT, "D")]
    assert expect.sid_counts == {}


def test_late_length_check_failure_is_not_counted():
    frame = packets.srv6_frame(da16(0x0101), [SEGMENT_A, SEGMENT_B], 1, payload=1420, payload_length=1000)
    expect = alone(frame)
    assert len(frame) > 1280
    assert [(fcs, len(data)) for _, fcs, data in expect.frames] == [("B", len(frame))]
    assert pipe_counter(expect, CNT_NEXT_CSID) == 1
    assert expect.sid_counts == {}


def test_bad_frame_granted_early_is_not_counted():
    expect = alone(early_psp(), kind="B")
    assert expect.frames[0][1] == "B" and pipe_counter(expect, CNT_NEXT_CSID) == 1
    assert expect.sid_counts == {}


def test_granted_frame_closed_in_place_is_not_counted():
    frame = Offered(PORT, 12, "G", early_psp())
    start = arrival_times([frame])[0][0]
    stop = word_written(start, 170) + 10
    expect = run(Case(configure(), [frame]), outages=[Outage(PORT, "lost", stop, 40000)])
    assert expect.frames[0][1] == "B"
    assert expect.sid_counts == {}


def test_frame_taken_as_dropped_is_not_counted():
    case = Case(configure(), [Offered(PORT, 12, "G", packets.ipv6_frame(da16(0x0101, 0x0200 << 64)))])
    assert run(case, missing=case.frames).sid_counts == {}


def test_frame_granted_after_a_stall_counts():
    frames = [Offered(PORT, 12, "G", packets.ipv6_frame(da16(0x0101, 0x0200 << 64), seed=k))
              for k in range(3)]
    expect = run(Case(configure(), frames), stalls=[Stall(PORT + 4, 5000)])
    assert expect.sid_counts == {(0, 0x001): (3, sum(len(frame.data) for frame in frames))}


# SUMS
def without_bad_rewrites(expect):
    """No frame leaves with an inverted FCS, so no rewritten frame does either."""
    return all(fcs == "G" for _, fcs, _ in expect.frames)


def test_entry_counts_never_exceed_the_processed_counters():
    for name, make in SMALL.items():
        builder, _ = make()
        expect = run(builder.case)
        for pipe in (0, 1):
            packets_counted = sum(count for (p, _), (count, _) in expect.sid_counts.items() if p == pipe)
            processed = pipe_counter(expect, CNT_NEXT_CSID, pipe) + pipe_counter(expect, CNT_REPLACE_CSID, pipe)
            assert packets_counted <= processed, (name, pipe)
            if without_bad_rewrites(expect):
                assert packets_counted == processed, (name, pipe)


def test_full_length_runs_count_in_entries():
    for name, (make, _, _) in LONG.items():
        expect = run(make(20).case)
        assert expect.sid_counts, name
        for pipe in (0, 1):
            packets_counted = sum(count for (p, _), (count, _) in expect.sid_counts.items() if p == pipe)
            processed = pipe_counter(expect, CNT_NEXT_CSID, pipe) + pipe_counter(expect, CNT_REPLACE_CSID, pipe)
            assert 0 < packets_counted <= processed, (name, pipe)


def test_counter_case_has_early_psp_hits_on_both_pipes():
    builder, _ = SMALL["counter_psp_early"]()
    expect = run(builder.case)
    early = [f for f in builder.case.frames if len(f.data) > 1280 and f.kind == "G"]
    assert {f.port for f in early} == {0, 4}
    for pipe in (0, 1):
        counted = expect.sid_counts[(pipe, 0x000)]
        assert counted[0] >= 3 and counted[1] > 2 * 1514
    flavors = {pipe: (pipe_counter(expect, CNT_NEXT_CSID, pipe), pipe_counter(expect, CNT_REPLACE_CSID, pipe))
               for pipe in (0, 1)}
    assert all(next_count and replace_count for next_count, replace_count in flavors.values())


def test_minimum_frames_hit_entries_on_every_port():
    builder, _ = SMALL["counter_min_spacing"]()
    expect = run(builder.case)
    assert {len(frame.data) for frame in builder.case.frames} == {60}
    for pipe in (0, 1):
        counted = [value for (p, _), value in expect.sid_counts.items() if p == pipe]
        assert sum(count for count, _ in counted) == 96
        assert sum(octets for _, octets in counted) == 96 * 60


# EXPECT FILES
def test_s_lines_round_trip_and_compare(tmp_path):
    expect = Expect(sid_counts={(0, 0x001): (2, 220), (1, 0x800): (1, 1460), (1, 0x013): (3, 474)})
    path = tmp_path / "counts.expect"
    write_expect(path, expect)
    lines = path.read_text().splitlines()
    assert lines == ["S 0 1 2 dc", "S 1 13 3 1da", "S 1 800 1 5b4"]
    assert read_expect(path).sid_counts == expect.sid_counts
    assert compare(expect, read_expect(path)) == []

    observed = Expect(sid_counts={(0, 0x001): (2, 221), (1, 0x013): (3, 474), (1, 0x004): (1, 60)})
    problems = compare(expect, observed)
    assert problems == ["pipe 0 entry 0x001: expected 2 packets 220 bytes, observed 2 packets 221 bytes",
                        "pipe 1 entry 0x004: expected 0 packets 0 bytes, observed 1 packets 60 bytes",
                        "pipe 1 entry 0x800: expected 1 packets 1460 bytes, observed 0 packets 0 bytes"]


@pytest.mark.parametrize("line", ["S 2 1 1 60", "S 0 1000 1 60", "S 0 1 0 0", "S 0 1 1", "S 0 1 1 zz"])
def test_bad_s_line_is_an_error(tmp_path, line):
    path = tmp_path / "bad.expect"
    path.write_text(line + "\n")
    with pytest.raises(CaseError):
        read_expect(path)


def test_repeated_s_line_is_an_error(tmp_path):
    path = tmp_path / "twice.expect"
    path.write_text("S 0 1 1 60\nS 0 1 1 60\n")
    with pytest.raises(CaseError, match="twice"):
        read_expect(path)


def test_checker_fails_on_a_wrong_entry_count(tmp_path):
    generate(["--out", str(tmp_path)])
    case = tmp_path / "counter_psp_early.case"
    lines = (tmp_path / "counter_psp_early.expect").read_text().splitlines()
    assert runner.main([str(case), "--check", str(tmp_path / "counter_psp_early.expect")]) == 0

    # the bytes of the early PSP frames taken after the deletion
    wrong = tmp_path / "after_deletion.expect"
    after = f"S 0 0 5 {3502 - 5 * 40:x}"
    wrong.write_text("\n".join(after if line == "S 0 0 5 dae" else line for line in lines) + "\n")
    assert "S 0 0 5 dae" in lines
    assert runner.main([str(case), "--check", str(wrong)]) == 1

    # an entry missing
    wrong = tmp_path / "missing_entry.expect"
    wrong.write_text("\n".join(line for line in lines if not line.startswith("S 1 800 ")) + "\n")
    assert runner.main([str(case), "--check", str(wrong)]) == 1
