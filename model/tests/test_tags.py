import pytest

from model import engine, packets, walker
from model.casefile import Case, Offered
from model.frame import address
from model.gen_cases import configure, da16
from model.image import run
from model.layout import BROADCAST_BASE, CAUSE_PAYLOAD_LENGTH, PIPE_EXC_ACTION

SEG0 = address("2001:db8:a00:a01::")
SEG1 = address("2001:db8:b00::")
SHIFT = da16(0x0101, 0x0200 << 64)

QINQ = packets.double(outer=packets.ETH_QINQ)
CTAG_CTAG = packets.double(outer=packets.ETH_VLAN)
STACKS = {0: None, 1: [(packets.ETH_VLAN, 10)], 2: QINQ}


def one(frame, forward=False, port=0):
    writes = configure()
    if forward:
        writes.append((BROADCAST_BASE + PIPE_EXC_ACTION, 0x1FE))
    return run(Case(writes, [Offered(port, 12, "G", frame)]))


def pipe(expect, index, number=0):
    return expect.counters[128 + 32 * number + index]


# TAG STACK
@pytest.mark.parametrize("stack", [QINQ, CTAG_CTAG], ids=["88a8_8100", "8100_8100"])
def test_two_tags_move_every_field_by_eight(stack):
    frame = packets.srv6_frame(da16(0x0101), [SEG0, SEG1], 1, tags=stack, hop_limit=9)
    rec = walker.record(frame)
    assert (rec["tags"], rec["ipv6"], rec["srh"]) == (2, 1, 1)
    assert rec["payload_length"] == int.from_bytes(frame[26:28], "big") == 40 + 64
    assert rec["hop_limit"] == 9 and rec["da"] == da16(0x0101)
    assert rec["nh_offset"] == 28 and rec["srh_offset"] == 62
    assert rec["slm1_container"] == SEG0

    expect = one(frame)
    _, state, out = expect.frames[0]
    assert state == "G" and len(out) == len(frame)
    assert out[:22] == frame[:22]
    assert out[29] == 8 and out[46:62] == SEG0.to_bytes(16, "big") and out[62 + 3] == 0
    assert out[62 + 4:] == frame[62 + 4:]
    assert pipe(expect, 9) == 1


def test_two_tags_with_psp_delete_the_srh_behind_options():
    frame = packets.srv6_frame(da16(0x0100), [SEG0, SEG1], 1, tags=QINQ,
                               extension_before=[(packets.NH_HOP_BY_HOP, 0)])
    _, _, out = one(frame).frames[0]
    # Hop-by-Hop at 62 now names UDP, and the 40-byte SRH at 70 is gone
    assert len(out) == len(frame) - 40
    assert out[62] == packets.NH_UDP and out[28] == packets.NH_HOP_BY_HOP
    assert int.from_bytes(out[26:28], "big") == 8 + 64
    assert out[70:] == frame[110:]


def test_88a8_alone_is_one_tag():
    frame = packets.ipv6_frame(SHIFT, tags=[(packets.ETH_QINQ, 5)])
    rec = walker.record(frame)
    assert (rec["tags"], rec["ipv6"]) == (1, 1)
    _, _, out = one(frame).frames[0]
    assert out[42:58] == da16(0x0200).to_bytes(16, "big")
    assert out[25] == frame[25] - 1


@pytest.mark.parametrize("stack,tags", [
    ([(packets.ETH_VLAN, 1), (packets.ETH_QINQ, 2)], 1),
    ([(packets.ETH_QINQ, 1), (packets.ETH_QINQ, 2)], 1),
    (QINQ + [(packets.ETH_VLAN, 3)], 2),
    (CTAG_CTAG + [(packets.ETH_QINQ, 3)], 2),
], ids=["inner_88a8", "88a8_88a8", "third_8100", "third_88a8"])
def test_inner_88a8_or_third_tag_leaves_untouched(stack, tags):
    frame = packets.srv6_frame(da16(0x0101), [SEG0, SEG1], 1, tags=stack)
    rec = walker.record(frame)
    assert (rec["tags"], rec["ipv6"], rec["da"]) == (tags, 0, 0)
    expect = one(frame)
    assert expect.frames == [(4, "G", frame)]
    assert pipe(expect, 0) == 1 and expect.exceptions == []


def test_window_counts_from_the_first_byte_with_two_tags():
    # Segment List[11] ends at byte 262 with two tags, past the window, and at 254 without
    many = [address(f"2001:db8:e00:{i:x}::") for i in range(15)]
    assert walker.record(packets.srv6_frame(da16(0x0101), many, 12))["slm1_valid"] == 1
    rec = walker.record(packets.srv6_frame(da16(0x0101), many, 12, tags=QINQ))
    assert rec["slm1_valid"] == 0
    assert one(packets.srv6_frame(da16(0x0101), many, 12, tags=QINQ)).exceptions == [(0, 6, 0, "D")]


def test_ipv6_header_cut_by_the_frame_end_is_not_ipv6():
    # Two tags put the last DA byte at 61, so a frame of 60 or 61 bytes has no whole header.
    for length, ipv6 in ((60, 0), (61, 0), (62, 1)):
        frame = packets.pad(packets.ethernet(packets.ETH_IPV6, packets.ipv6(SHIFT, packets.NH_NONE,
                                                                            b""), tags=QINQ)[:length],
                            length)
        assert walker.record(frame)["ipv6"] == ipv6, length


# PADDING
def short_frame(tags, length, payload=0, payload_length=None):
    """IPv6 with a payload of zeros and no upper-layer header, padded to length."""
    frame = packets.ipv6_frame(SHIFT, payload=payload, next_header=packets.NH_NONE,
                               tags=STACKS[tags], pad_to=0, payload_length=payload_length)
    assert len(frame) <= length
    return packets.pad(frame, length)


@pytest.mark.parametrize("tags", [0, 1, 2])
def test_padding_is_accepted_up_to_the_limit(tags):
    limit = 60 + 4 * tags
    expect = one(short_frame(tags, limit))
    assert expect.exceptions == [] and pipe(expect, 9) == 1
    _, state, out = expect.frames[0]
    assert state == "G" and len(out) == limit


@pytest.mark.parametrize("tags", [0, 1, 2])
def test_one_byte_over_the_limit_is_refused(tags):
    expect = one(short_frame(tags, 61 + 4 * tags))
    assert expect.exceptions == [(0, CAUSE_PAYLOAD_LENGTH, 0, "D")] and expect.frames == []
    assert pipe(expect, CAUSE_PAYLOAD_LENGTH) == 1 and pipe(expect, 15) == 1


@pytest.mark.parametrize("tags,length,accepted", [
    (0, 60, True), (0, 64, False), (0, 68, False),
    (1, 60, True), (1, 64, True), (1, 68, False),
    (2, 64, True), (2, 68, True),
])
def test_padded_frames_of_60_64_68(tags, length, accepted):
    expect = one(short_frame(tags, length))
    assert bool(expect.frames) == accepted
    assert pipe(expect, CAUSE_PAYLOAD_LENGTH) == int(not accepted)


def test_one_tag_frames_of_61_to_64_bytes_may_carry_padding():
    # Release 1.0 checked these. A frame longer than its payload length says is accepted now.
    for length in range(61, 65):
        assert one(short_frame(1, length, 2)).exceptions == [], length


def test_frame_shorter_than_its_payload_length_is_refused_at_any_size():
    for tags in (0, 1, 2):
        expect = one(short_frame(tags, 60 + 4 * tags, payload_length=7))
        assert expect.exceptions == [(0, CAUSE_PAYLOAD_LENGTH, 0, "D")], tags


@pytest.mark.parametrize("l3,limit", [(14, 60), (18, 64), (22, 68)])
def test_last_beat_check_uses_the_same_limit(l3, limit):
    # expect is the smallest a frame of each tag count can imply
    expect_length = l3 + 40
    assert not engine.length_disagrees(expect_length, limit, l3)
    assert engine.length_disagrees(expect_length, limit + 1, l3)
    assert engine.length_disagrees(limit + 1, limit, l3)
