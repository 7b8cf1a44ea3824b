from model import image, walker
from model.casefile import Case, read_case, read_expect
from model.gen_cases import LONG, main as generate
from model.layout import (BROADCAST_BASE, CAUSES, CNT_EXC_DROPPED, CNT_EXC_FORWARDED,
                          CNT_NEXT_CSID, CNT_NEXT_DROPPED, CNT_PIPE_BASE, CNT_PIPE_STRIDE, CNT_PSP,
                          CNT_REPLACE_CSID, CNT_REPLACE_DROPPED, CUT_THROUGH_OFF, PIPE_CUT_THROUGH)

FRAMES = 60


def generated(tmp_path, name, frames=FRAMES):
    generate(["--long", "--frames", str(frames), "--only", name, "--out", str(tmp_path)])
    case = read_case(tmp_path / f"{name}.case")
    return case, read_expect(tmp_path / f"{name}.expect")


def pipe_count(expect, index):
    return sum(expect.counters[CNT_PIPE_BASE + CNT_PIPE_STRIDE * pipe + index] for pipe in (0, 1))


def tag(data):
    return data[6:12]


def test_every_egress_frame_carries_the_tag_of_one_ingress_frame(tmp_path):
    for name in LONG:
        case, expect = generated(tmp_path, name, 20)
        tags = {}
        for frame in case.frames:
            assert tag(frame.data)[:2] == bytes([0x02, frame.port]), name
            assert tag(frame.data) not in tags, name
            tags[tag(frame.data)] = frame
        for egress, _, data in expect.frames:
            source = tags[tag(data)]
            assert image.egress_of(source.port) == egress, name


def test_the_output_does_not_depend_on_the_grant_time(tmp_path):
    # Cut-through off makes every frame granted late, which the model otherwise never assumes.
    for name in LONG:
        case, expect = generated(tmp_path, name, 30)
        late = image.run(Case(case.writes + [(BROADCAST_BASE + PIPE_CUT_THROUGH, CUT_THROUGH_OFF)],
                              case.frames))
        assert late.frames == expect.frames, name
        assert late.counters == expect.counters, name


def test_minimum_frames_are_mostly_csid_shifts(tmp_path):
    case, expect = generated(tmp_path, "long_min")
    assert {len(frame.data) for frame in case.frames} == {60}
    assert pipe_count(expect, CNT_NEXT_CSID) > len(case.frames) // 2
    assert pipe_count(expect, CNT_PSP) == 0 and pipe_count(expect, CNT_REPLACE_CSID) == 0


def test_mixed_runs_reach_every_cause_under_both_settings(tmp_path):
    for name, counter in (("long_mixed_drop", CNT_EXC_DROPPED), ("long_mixed_forward", CNT_EXC_FORWARDED)):
        case, expect = generated(tmp_path, name)
        causes = {cause for _, cause, _, _ in expect.exceptions}
        assert causes == set(range(1, CAUSES)), (name, causes)
        assert pipe_count(expect, counter) == len(expect.exceptions)
        actions = {action for _, _, _, action in expect.exceptions}
        assert actions == ({"D"} if counter == CNT_EXC_DROPPED else {"F"})
        for index in (CNT_NEXT_CSID, CNT_REPLACE_CSID, CNT_PSP):
            assert pipe_count(expect, index) > 0, (name, index)
        lengths = [len(frame.data) for frame in case.frames]
        assert min(lengths) == 60 and max(lengths) == 1522


def test_mixed_runs_rewrite_on_every_locator(tmp_path):
    case, expect = generated(tmp_path, "long_mixed_drop")
    rewritten = set()
    for frame in case.frames:
        data = frame.data
        rec = walker.record(data)
        l3 = 14 + 4 * rec["tags"]
        if not rec["ipv6"]:
            continue
        single = image.run(Case(case.writes, [frame]))
        if single.frames and single.frames[0][2] != data:
            rewritten.add(data[l3 + 24:l3 + 27].hex())
    assert {"20010d", "fd0000", "fc0000"} <= rewritten, rewritten


def test_the_largest_srh_is_deleted(tmp_path):
    for name in ("long_mixed_drop", "long_max"):
        case, expect = generated(tmp_path, name, 150 if name == "long_mixed_drop" else 30)
        largest = [frame for frame in case.frames if frame.data[12:14] == b"\x86\xdd"
                   and frame.data[20] == 43 and frame.data[55] == 181]
        assert largest, name
        outputs = {tag(data): data for _, _, data in expect.frames}
        assert all(len(outputs[tag(frame.data)]) == 60 for frame in largest), name


def test_min_carries_one_tag_at_most(tmp_path):
    case, _ = generated(tmp_path, "long_min", 20)
    assert all(walker.record(frame.data)["tags"] < 2 for frame in case.frames)


def test_mixed_runs_carry_two_tags(tmp_path):
    for name in ("long_mixed_drop", "long_mixed_forward"):
        case, expect = generated(tmp_path, name, LONG[name][1])
        double = [frame for frame in case.frames if walker.record(frame.data)["tags"] == 2]
        assert 0.1 < len(double) / len(case.frames) < 0.3, name
        assert {frame.data[12:14].hex() for frame in double} == {"88a8", "8100"}, name

        # doubly tagged frames of 1,514 bytes or more, rewritten ones and the largest SRH among them
        outputs = {tag(data): data for _, _, data in expect.frames}
        large = [frame for frame in double if len(frame.data) >= 1514]
        rewritten = [frame for frame in large if outputs.get(tag(frame.data), frame.data) != frame.data]
        largest = [frame for frame in large if frame.data[62:64] == bytes([59, 180])]
        assert len(large) >= 20 and len(rewritten) >= 5 and largest, name
        assert all(len(outputs[tag(frame.data)]) == 70 for frame in largest), name

        flavor_drops = pipe_count(expect, CNT_NEXT_DROPPED), pipe_count(expect, CNT_REPLACE_DROPPED)
        if name == "long_mixed_drop":
            assert min(flavor_drops) > 0, flavor_drops
        else:
            assert flavor_drops == (0, 0)


def test_max_carries_doubly_tagged_maximum_frames_on_every_port(tmp_path):
    case, expect = generated(tmp_path, "long_max", LONG["long_max"][1])
    outputs = {tag(data): data for _, _, data in expect.frames}
    for port in range(8):
        frames = [frame for frame in case.frames if frame.port == port]
        tags = [walker.record(frame.data)["tags"] for frame in frames]
        double = [frame for frame, count in zip(frames, tags) if count == 2]
        rewritten = [frame for frame in double if outputs.get(tag(frame.data), frame.data) != frame.data]
        assert len(double) >= 10 and len(rewritten) >= 5, port
        assert {len(frame.data) for frame in double} == {1522}, port
        assert {frame.data[12:14].hex() for frame in double} == {"88a8", "8100"}, port
        assert {0, 1} <= set(tags), port
