import random

from .frame import address

ETH_IPV6 = 0x86DD
ETH_VLAN = 0x8100
ETH_QINQ = 0x88A8

NH_HOP_BY_HOP = 0
NH_ROUTING = 43
NH_DEST_OPTIONS = 60
NH_UDP = 17
NH_NONE = 59

DST_MAC = bytes.fromhex("020000000001")
SRC_MAC = bytes.fromhex("020000000002")


def stack(vlan=None, second_tag=None, tags=None):
    """Tag stack as (TPID, VID) pairs, outermost first.

    vlan is the VID of one 0x8100 tag and second_tag the TPID of a tag behind it (VID 100).
    tags gives the whole stack instead.
    """
    if tags is not None:
        return list(tags)
    pairs = []
    if vlan is not None:
        pairs.append((ETH_VLAN, vlan))
    if second_tag is not None:
        pairs.append((second_tag, 0x0064))
    return pairs


def double(outer_vid=200, inner_vid=300, outer=ETH_QINQ, inner=ETH_VLAN):
    return [(outer, outer_vid), (inner, inner_vid)]


def ethernet(ethertype, payload, vlan=None, second_tag=None, tags=None):
    header = DST_MAC + SRC_MAC
    for tpid, vid in stack(vlan, second_tag, tags):
        header += tpid.to_bytes(2, "big") + vid.to_bytes(2, "big")
    return header + ethertype.to_bytes(2, "big") + payload


def options_header(next_header, hdr_ext_len, fill=0):
    """Hop-by-Hop or Destination Options header padded with PadN."""
    length = (hdr_ext_len + 1) * 8
    body = bytes([next_header, hdr_ext_len])
    pad = length - 2
    if fill:
        body += bytes([fill & 0xFF] * pad)
    elif pad == 1:
        body += b"\x00"
    else:
        body += bytes([1, pad - 2]) + bytes(pad - 2)
    return body


def srh(next_header, segments, segments_left, last_entry=None, hdr_ext_len=None,
        routing_type=4, tlv_bytes=0):
    """Segment Routing Header with the segment list given as integers."""
    if last_entry is None:
        last_entry = len(segments) - 1
    if hdr_ext_len is None:
        hdr_ext_len = 2 * len(segments) + tlv_bytes // 8
    body = bytes([next_header, hdr_ext_len, routing_type, segments_left,
                  last_entry & 0xFF, 0, 0, 0])
    for segment in segments:
        body += segment.to_bytes(16, "big")
    body += bytes(tlv_bytes)
    return body


def ipv6(destination, next_header, payload, hop_limit=64, payload_length=None,
         source="2001:db8:ff00::1", version=6):
    if payload_length is None:
        payload_length = len(payload)
    if isinstance(destination, str):
        destination = address(destination)
    header = bytes([version << 4, 0, 0, 0])
    header += payload_length.to_bytes(2, "big") + bytes([next_header, hop_limit])
    header += address(source).to_bytes(16, "big") + destination.to_bytes(16, "big")
    return header + payload


def udp(length, seed=0):
    rng = random.Random(seed)
    body = bytes(rng.randrange(256) for _ in range(max(0, length - 8)))
    return (4000).to_bytes(2, "big") + (5000).to_bytes(2, "big") + \
        (8 + len(body)).to_bytes(2, "big") + bytes(2) + body


def chain(headers, last_next_header):
    """Join extension headers given as (kind, builder) where builder takes the next header."""
    data = b""
    next_header = last_next_header
    for kind, build in reversed(headers):
        data = build(next_header) + data
        next_header = kind
    return next_header, data


def srv6_frame(destination, segments, segments_left, extension_before=(), extension_after=(),
               payload=64, vlan=None, hop_limit=64, last_entry=None, hdr_ext_len=None,
               payload_length=None, routing_type=4, seed=0, pad_to=60, tags=None):
    """Ethernet, optional tags, IPv6, extension headers, SRH, more extension headers, UDP."""
    upper = udp(payload, seed)
    after_nh, after = chain([(NH_DEST_OPTIONS, lambda nh, l=l: options_header(nh, l))
                             for l in extension_after], NH_UDP)
    routing = srh(after_nh, segments, segments_left, last_entry, hdr_ext_len, routing_type)
    before = [(kind, lambda nh, k=kind, l=l: options_header(nh, l)) for kind, l in extension_before]
    first_nh, before_bytes = chain(before, NH_ROUTING)
    body = before_bytes + routing + after + upper
    frame = ethernet(ETH_IPV6, ipv6(destination, first_nh, body, hop_limit, payload_length), vlan,
                     tags=tags)
    return pad(frame, pad_to)


def plain_frame(length, seed=0, ethertype=0x0800, vlan=None, tags=None):
    rng = random.Random(seed)
    header = ethernet(ethertype, b"", vlan, tags=tags)
    return header + bytes(rng.randrange(256) for _ in range(length - len(header)))


def ipv6_frame(destination, payload=64, vlan=None, hop_limit=64, seed=0, next_header=NH_UDP,
               payload_length=None, pad_to=60, tags=None):
    body = udp(payload, seed) if next_header == NH_UDP else bytes(payload)
    frame = ethernet(ETH_IPV6, ipv6(destination, next_header, body, hop_limit, payload_length), vlan,
                     tags=tags)
    return pad(frame, pad_to)


def pad(frame, length):
    return frame + bytes(max(0, length - len(frame)))
