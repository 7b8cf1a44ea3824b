import pytest

from model import engine, packets, walker
from model.casefile import Case, Offered
from model.frame import address
from model.gen_cases import configure, da16
from model.image import run
from model.layout import (ACTION_DROP, BROADCAST_BASE, CNT_EXC_DROPPED, CNT_EXC_FORWARDED,
                          CNT_NEXT_CSID, CNT_NEXT_DROPPED, CNT_REPLACE_CSID, CNT_REPLACE_DROPPED,
                          PIPE_EXC_ACTION)

SEG0 = address("2001:db8:a00::")
SEG1 = address("2001:db8:b00::")
LIST16 = int("03010302030303040305030603070308", 16)
MANY = [address(f"2001:db8:e00:{i:x}::") for i in range(15)]
QINQ = packets.double()

# (cause, flavor, frame) for every cause found once the format entry matched
FLAVOR_CAUSES = [
    (1, 0, packets.srv6_frame(da16(0x0101), [SEG0], 0)),
    (1, 1, packets.srv6_frame(da16(0x0103), [SEG0], 0)),
    (2, 0, packets.srv6_frame(da16(0x0101), [SEG0, SEG1], 1, last_entry=2, tags=QINQ)),
    (2, 1, packets.srv6_frame(da16(0x0103, index=2), [SEG0, SEG1], 1, last_entry=2)),
    (3, 0, packets.srv6_frame(da16(0x0101), [SEG0, SEG1], 3)),
    (3, 1, packets.srv6_frame(da16(0x0103, index=4), [SEG0, SEG1], 2, tags=QINQ)),
    (5, 0, packets.ipv6_frame(da16(0x0101, 1), hop_limit=1)),
    (5, 1, packets.srv6_frame(da16(0x0103, index=1), [LIST16], 0, hop_limit=1)),
    (6, 0, packets.srv6_frame(da16(0x0101), MANY, 13)),
    (6, 1, packets.srv6_frame(da16(0x0103), MANY, 13)),
    (8, 0, packets.srv6_frame(da16(0x0101), [SEG0, SEG1], 1, payload_length=300, tags=QINQ)),
    (8, 1, packets.srv6_frame(da16(0x0103), [SEG0, SEG1], 1, payload_length=300)),
]
FLAVOR_COUNTER = {0: CNT_NEXT_DROPPED, 1: CNT_REPLACE_DROPPED}


def run_one(frame, forward, writes=None, kind="G", port=1):
    writes = list(configure() if writes is None else writes)
    if forward:
        writes.append((BROADCAST_BASE + PIPE_EXC_ACTION, 0x1FE))
    return run(Case(writes, [Offered(port, 12, kind, frame)]))


def pipe(expect, index, number=0):
    return expect.counters[128 + 32 * number + index]


@pytest.mark.parametrize("cause,flavor,frame", FLAVOR_CAUSES)
def test_drop_counts_under_its_flavor(cause, flavor, frame):
    expect = run_one(frame, False)
    assert expect.exceptions == [(0, cause, 1, "D")]
    assert pipe(expect, FLAVOR_COUNTER[flavor]) == 1
    assert pipe(expect, FLAVOR_COUNTER[1 - flavor]) == 0
    assert pipe(expect, cause) == 1 and pipe(expect, CNT_EXC_DROPPED) == 1


@pytest.mark.parametrize("cause,flavor,frame", FLAVOR_CAUSES)
def test_forwarded_exception_counts_under_no_flavor(cause, flavor, frame):
    expect = run_one(frame, True)
    assert expect.exceptions == [(0, cause, 1, "F")]
    assert pipe(expect, CNT_NEXT_DROPPED) == 0 and pipe(expect, CNT_REPLACE_DROPPED) == 0
    assert pipe(expect, CNT_EXC_FORWARDED) == 1


@pytest.mark.parametrize("cause,frame,flips", [
    (7, packets.ipv6_frame(da16(0x0101, 1)), {0x001: (0b11, 0, 0)}),
    (7, packets.ipv6_frame(da16(0x0103, 1), tags=QINQ), {0x003: (0, 0b101, 0)}),
    (4, packets.ipv6_frame(da16(0x0105, 1)), {}),
    (4, packets.ipv6_frame(da16(0x0104, 1), tags=QINQ), {}),
], ids=["ecc_next", "ecc_replace", "no_entry", "other_csid"])
def test_drop_before_the_flavor_counts_under_no_flavor(cause, frame, flips):
    expect = run_one(frame, False, configure(flips))
    assert expect.exceptions == [(0, cause, 1, "D")]
    assert pipe(expect, CNT_EXC_DROPPED) == 1
    assert pipe(expect, CNT_NEXT_DROPPED) == 0 and pipe(expect, CNT_REPLACE_DROPPED) == 0


@pytest.mark.parametrize("da,flavor", [(da16(0x0101), 0), (da16(0x0103), 1)], ids=["next", "replace"])
def test_late_length_fault_counts_as_a_flavor_drop(da, flavor):
    # 1,518 bytes with two tags, granted at 1,280 and ended with err at its last beat
    frame = packets.srv6_frame(da, [SEG0, SEG1], 2 if flavor else 1, payload=1416,
                               payload_length=900, tags=QINQ)
    assert len(frame) == 1518
    for forward in (False, True):
        expect = run_one(frame, forward)
        assert expect.exceptions == [(0, 8, 1, "D")]
        assert expect.frames[0][1] == "B"
        rewritten = CNT_REPLACE_CSID if flavor else CNT_NEXT_CSID
        assert pipe(expect, rewritten) == 1 and pipe(expect, 8) == 1
        assert pipe(expect, CNT_EXC_DROPPED) == 1
        assert pipe(expect, FLAVOR_COUNTER[flavor]) == 1
        assert pipe(expect, FLAVOR_COUNTER[1 - flavor]) == 0

    # the same frame held to its end is dropped before the grant, or forwarded
    expect = run_one(frame, False, kind="S")
    assert expect.frames == [] and pipe(expect, FLAVOR_COUNTER[flavor]) == 1
    expect = run_one(frame, True, kind="S")
    assert expect.frames == [(5, "G", frame)] and pipe(expect, FLAVOR_COUNTER[flavor]) == 0


def test_rewritten_frames_count_under_no_drop():
    expect = run_one(packets.srv6_frame(da16(0x0100), [SEG0, SEG1], 1, tags=QINQ), False)
    assert pipe(expect, CNT_NEXT_CSID) == 1
    assert pipe(expect, CNT_NEXT_DROPPED) == 0 and pipe(expect, CNT_REPLACE_DROPPED) == 0


def test_counters_of_pipe_b():
    frame = packets.srv6_frame(da16(0x0103), [SEG0], 0)
    expect = run_one(frame, False, port=6)
    assert pipe(expect, CNT_REPLACE_DROPPED, 1) == 1 and pipe(expect, CNT_REPLACE_DROPPED, 0) == 0


# ENGINE RESULT
LOCAL = dict(local_hit=1, entry_hit=1, ecc_corrected=0, ecc_fatal=0, block=0, block_length=32,
             flavor=1, csid32=0, psp=0)


def test_flavor_known_once_the_entry_matched():
    rec = walker.record(packets.srv6_frame(da16(0x0103), [SEG0], 0, tags=QINQ))
    result = engine.process(rec, LOCAL)
    assert result["action"] == ACTION_DROP and result["cause"] == 1
    assert (result["flavor_known"], result["flavor"]) == (1, 1)
    assert {"flavor_known", "flavor"} <= result["care"]

    for failed in (dict(ecc_fatal=1), dict(entry_hit=0)):
        result = engine.process(rec, dict(LOCAL, **failed))
        assert result["flavor_known"] == 0
        assert "flavor_known" in result["care"] and "flavor" not in result["care"]

    result = engine.process(rec, dict(LOCAL, local_hit=0))
    assert result["flavor_known"] == 0 and "flavor_known" in result["care"]
