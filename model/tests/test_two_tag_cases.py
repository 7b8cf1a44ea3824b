import pytest

from model import image, walker
from model.casefile import Case
from model.gen_cases import SMALL
from model.layout import (CAUSE_TABLE_ECC, CAUSE_UNKNOWN_LOC, CAUSES, CNT_EXC_DROPPED,
                          CNT_EXC_FORWARDED, CNT_NEXT_DROPPED, CNT_PIPE_BASE, CNT_PIPE_STRIDE,
                          CNT_REPLACE_DROPPED)

BEFORE_FLAVOR = {CAUSE_TABLE_ECC, CAUSE_UNKNOWN_LOC}


def built(name):
    builder, _ = SMALL[name]()
    return builder.case, image.run(builder.case)


def pipe_count(expect, index):
    return sum(expect.counters[CNT_PIPE_BASE + CNT_PIPE_STRIDE * pipe + index] for pipe in (0, 1))


def tag_counts(case):
    return [walker.record(frame.data)["tags"] for frame in case.frames]


@pytest.mark.parametrize("name", ["two_tags_next", "two_tags_replace", "two_tags_exceptions_drop",
                                  "two_tags_exceptions_forward", "two_tags_cut_through_length"])
def test_every_frame_carries_two_tags_of_both_stacks(name):
    case, _ = built(name)
    assert set(tag_counts(case)) == {2}
    assert {frame.data[12:14].hex() for frame in case.frames} == {"88a8", "8100"}


def test_flavor_steps_rewrite_and_reach_the_window_edge():
    for name, rewritten in (("two_tags_next", 9), ("two_tags_replace", 10)):
        case, expect = built(name)
        assert pipe_count(expect, rewritten) == len(expect.frames) >= 20, name
        assert {cause for _, cause, _, _ in expect.exceptions} == {6}, name
        assert pipe_count(expect, 11) > 0, name


@pytest.mark.parametrize("forward", [False, True])
def test_every_cause_under_both_flavors(forward):
    case, expect = built("two_tags_exceptions_forward" if forward else "two_tags_exceptions_drop")
    assert len(expect.exceptions) == len(case.frames)
    assert {cause for _, cause, _, _ in expect.exceptions} == set(range(1, CAUSES))
    flavored = [x for x in expect.exceptions if x[1] not in BEFORE_FLAVOR]
    if forward:
        assert pipe_count(expect, CNT_EXC_FORWARDED) == len(case.frames)
        assert pipe_count(expect, CNT_NEXT_DROPPED) == pipe_count(expect, CNT_REPLACE_DROPPED) == 0
        assert sorted(data for _, _, data in expect.frames) == sorted(f.data for f in case.frames)
    else:
        assert pipe_count(expect, CNT_EXC_DROPPED) == len(case.frames) and expect.frames == []
        next_drops = pipe_count(expect, CNT_NEXT_DROPPED)
        replace_drops = pipe_count(expect, CNT_REPLACE_DROPPED)
        assert next_drops > 0 and replace_drops > 0
        assert next_drops + replace_drops == len(flavored)


def test_padding_and_untouched_stacks():
    case, expect = built("tag_stack")
    single = [image.run(Case(case.writes, [frame])) for frame in case.frames]
    lengths = {}
    for frame, out in zip(case.frames, single):
        tags = walker.record(frame.data)["tags"]
        if walker.record(frame.data)["payload_length"] == 1:
            lengths[(tags, len(frame.data))] = bool(out.frames)
    assert lengths == {(0, 60): True, (0, 61): False, (0, 64): False, (0, 68): False,
                       (1, 60): True, (1, 64): True, (1, 65): False, (1, 68): False,
                       (2, 64): True, (2, 68): True, (2, 69): False}
    untouched = [frame for frame, out in zip(case.frames, single)
                 if out.frames and out.frames[0][2] == frame.data]
    assert len(untouched) == 11


def test_largest_srh_with_two_tags_leaves_70_bytes():
    case, expect = built("two_tags_largest_srh")
    largest = [frame for frame in case.frames if frame.data[62:64] == bytes([59, 180])]
    assert len(largest) == 2 and all(len(frame.data) == 1518 for frame in largest)
    assert sorted(len(data) for _, _, data in expect.frames)[:2] == [70, 70]


def test_late_length_faults_count_under_both_flavors():
    _, expect = built("two_tags_cut_through_length")
    assert [state for _, state, _ in expect.frames].count("B") == 3
    assert pipe_count(expect, CNT_NEXT_DROPPED) == 1 and pipe_count(expect, CNT_REPLACE_DROPPED) == 2
