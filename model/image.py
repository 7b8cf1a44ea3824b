from dataclasses import dataclass

from . import engine, walker
from .casefile import Expect
from .layout import (ACTION_DROP, ACTION_PASS, BEAT_BYTES, BROADCAST_BASE, CAUSE_PAYLOAD_LENGTH,
                     CNT_ECC_CORRECTED, CNT_EXC_DROPPED, CNT_EXC_FORWARDED, CNT_NEXT_CSID,
                     CNT_NEXT_DROPPED, CNT_PASSED, CNT_PIPE_BASE, CNT_PIPE_STRIDE, CNT_PORT_STRIDE,
                     CNT_PSP, CNT_REPLACE_CSID, CNT_REPLACE_DROPPED, CNT_RX_ABORTED, CNT_RX_BYTES,
                     CNT_RX_CLOCK_LOSS, CNT_RX_ERRORS, CNT_RX_FCS_ERRORS, CNT_RX_FRAMES,
                     CNT_RX_FULL_DROPS, CNT_RX_LEN_ERRORS, CNT_TX_BYTES, CNT_TX_ERRORS,
                     CNT_TX_FRAMES, COUNTERS, CUT_THROUGH_OFF, FLAVOR_REPLACE, MAX_FRAME,
                     MIN_FRAME, PIPE_A_BASE, PIPE_B_BASE, PORTS, REG_IRQ_ENABLE, REG_SCRATCH,
                     STATS_BASE, STATS_CLEAR)
from .match import ModelError, PipeTables

PREAMBLE_SFD = 8
FCS_BYTES = 4

# PORT OUTAGES
# Times are byte times of the port's own wire, counted as arrival_times counts
# them. A frame boundary this close to a stop or a release is refused, because
# the model does not follow the MAC, the FIFO handshake and the grant cycle by
# cycle.
EDGE_BYTES = 32
LOSS_BYTES = 1375           # 1 us to detect the loss and 10 us of steady RXC, at 8 ns a byte


class Image:
    def __init__(self):
        self.pipes = [PipeTables(), PipeTables()]

    def write(self, address, data):
        base, offset = address & 0xF000, address & 0x0FFF
        if base == PIPE_A_BASE:
            self.pipes[0].write(offset, data)
        elif base == PIPE_B_BASE:
            self.pipes[1].write(offset, data)
        elif base == BROADCAST_BASE:
            for pipe in self.pipes:
                pipe.write(offset, data)
        elif address in (REG_SCRATCH, REG_IRQ_ENABLE, STATS_BASE + STATS_CLEAR):
            pass
        else:
            raise ModelError(f"register {address:#06x} is not modelled")


@dataclass(frozen=True)
class Outage:
    """Receive-clock loss ("lost") or rx reset ("reset") of one port.

    stop is the byte time of the last RXC edge or of the reset, back the byte
    time at which the port's rx domain leaves reset again.
    """
    port: int
    kind: str
    stop: int
    back: int


def check_outages(outages):
    last_back = [None] * PORTS
    for outage in sorted(outages, key=lambda item: (item.port, item.stop)):
        if not 0 <= outage.port < PORTS or outage.kind not in ("lost", "reset"):
            raise ModelError(f"outage {outage} has no such port or kind")
        if outage.back <= outage.stop:
            raise ModelError(f"outage {outage} ends before it starts")
        if outage.kind == "lost" and outage.back - outage.stop < LOSS_BYTES:
            raise ModelError(f"outage {outage} is shorter than a detected clock loss")
        previous = last_back[outage.port]
        if previous is not None and outage.stop < previous + EDGE_BYTES:
            raise ModelError(f"outage {outage} overlaps the one before it")
        last_back[outage.port] = outage.back


def word_written(start, words):
    """Byte time at which the MAC has written the given number of words of a frame."""
    return start + PREAMBLE_SFD + BEAT_BYTES * words + FCS_BYTES


def outage_fate(start, frame, grant_words, outages):
    """How the outages of its port end a frame: None, "cut" or "gone".

    A cut frame has words in the port buffer when its FIFO goes down, and is
    rewound and counted as a receive error. A gone frame never reaches the
    buffer and is counted nowhere. grant_words is the number of words after
    which the frame may be granted early, or None.
    """
    end = start + PREAMBLE_SFD + min(len(frame.data), MAX_FRAME + 1) + FCS_BYTES
    first = word_written(start, 1)
    for outage in outages:
        if outage.port != frame.port:
            continue
        if end + EDGE_BYTES <= outage.stop or start >= outage.back + EDGE_BYTES:
            continue
        if first + EDGE_BYTES <= outage.stop and outage.stop + EDGE_BYTES <= end:
            if grant_words is not None and outage.stop + EDGE_BYTES > word_written(start, grant_words):
                raise ModelError(f"frame of line {frame.line} may be granted before {outage}, "
                                 "and a close in place is not modelled")
            return "cut"
        if outage.stop + EDGE_BYTES <= first and start + EDGE_BYTES <= outage.back:
            return "gone"
        raise ModelError(f"frame of line {frame.line} starts or ends too close to {outage}")
    return None


def egress_of(ingress):
    return ingress + 4 if ingress < 4 else ingress - 4


def arrival_times(frames):
    """(start, frame) pairs sorted by the byte time of the first preamble byte on its port."""
    clock = [0] * PORTS
    timed = []
    for sequence, frame in enumerate(frames):
        start = clock[frame.port] + frame.gap
        clock[frame.port] = start + PREAMBLE_SFD + len(frame.data) + FCS_BYTES
        timed.append((start, frame.port, sequence, frame))
    return [(item[0], item[3]) for item in sorted(timed, key=lambda item: item[:3])]


def arrival_order(frames):
    """Offered frames sorted by the time their first byte reaches the pins."""
    return [frame for _, frame in arrival_times(frames)]


def run(case, missing=(), outages=()):
    """Expected output of a case.

    Frames in missing are taken as buffer-full drops. Each Outage in outages
    takes its port down for a while.
    """
    image = Image()
    for address, data in case.writes:
        image.write(address, data)
    check_outages(outages)

    expect = Expect()
    counters = [0] * COUNTERS

    def count(port, index, amount=1):
        counters[CNT_PORT_STRIDE * port + index] += amount

    def count_pipe(pipe, index, amount=1):
        counters[CNT_PIPE_BASE + CNT_PIPE_STRIDE * pipe + index] += amount

    def count_flavor_drop(pipe, result):
        if result["flavor_known"]:
            count_pipe(pipe, CNT_REPLACE_DROPPED if result["flavor"] == FLAVOR_REPLACE
                       else CNT_NEXT_DROPPED)

    for outage in outages:
        if outage.kind == "lost":
            count(outage.port, CNT_RX_CLOCK_LOSS)

    for start, frame in arrival_times(case.frames):
        ingress = frame.port
        pipe_index = 0 if ingress < 4 else 1
        tables = image.pipes[pipe_index]
        egress = egress_of(ingress)
        data = frame.data
        length = len(data)
        early = (frame.kind != "S" and tables.cut_through < CUT_THROUGH_OFF
                 and length > tables.cut_through)

        dropped = any(f is frame for f in missing)

        # OUTAGES
        # A frame dropped for a full buffer is already counted when it is cut.
        grant_words = -(-tables.cut_through // BEAT_BYTES) if early else None
        fate = outage_fate(start, frame, grant_words, outages)
        if fate == "cut":
            count(ingress, CNT_RX_FULL_DROPS if dropped else CNT_RX_ERRORS)
        if fate is not None:
            continue

        # RECEIVE CHECKS
        # The MAC cuts an overlong frame after MAX_FRAME bytes, and it counts one
        # length error whatever its FCS or RX_ER.
        faults = []
        if length > MAX_FRAME:
            faults.append(CNT_RX_LEN_ERRORS)
            data = data[:MAX_FRAME]
        else:
            if frame.kind == "B":
                faults.append(CNT_RX_FCS_ERRORS)
            if frame.kind == "E":
                faults.append(CNT_RX_ERRORS)
            if length < MIN_FRAME:
                faults.append(CNT_RX_LEN_ERRORS)
        for index in faults:
            count(ingress, index)
        if not faults:
            count(ingress, CNT_RX_FRAMES)
            count(ingress, CNT_RX_BYTES, length)
        if dropped:
            count(ingress, CNT_RX_FULL_DROPS)
            continue

        if faults and not early:
            continue
        if faults:
            count(ingress, CNT_RX_ABORTED)

        # WALKER, MATCH AND ENGINE
        rec = walker.record(data, ingress=ingress, egress=egress, early=int(early),
                            length_valid=int(not early))
        match, _ = tables.lookup(rec["da"], rec["ipv6"])
        if match["ecc_corrected"]:
            count_pipe(pipe_index, CNT_ECC_CORRECTED)
        result = engine.process(rec, match, tables.exc_action)
        cause = result["cause"]
        if cause:
            count_pipe(pipe_index, cause)
            forwarded = result["action"] == ACTION_PASS
            count_pipe(pipe_index, CNT_EXC_FORWARDED if forwarded else CNT_EXC_DROPPED)
            expect.exceptions.append((pipe_index, cause, ingress, "F" if forwarded else "D"))
        elif result["action"] == ACTION_PASS:
            count_pipe(pipe_index, CNT_PASSED)
        else:
            count_pipe(pipe_index, CNT_REPLACE_CSID if result["flavor"] == FLAVOR_REPLACE
                       else CNT_NEXT_CSID)
            if result["psp_done"]:
                count_pipe(pipe_index, CNT_PSP)
        if result["action"] == ACTION_DROP:
            count_flavor_drop(pipe_index, result)
            continue

        # PATCH, SHIFTER AND TRANSMIT
        out = engine.apply(data, result)
        error = bool(faults)
        if result["length_check"] and engine.length_disagrees(result["expect_length"], length,
                                                              result["l3_offset"]):
            # A late payload-length mismatch ends the frame with err and counts as a drop.
            error = True
            count_pipe(pipe_index, CAUSE_PAYLOAD_LENGTH)
            count_pipe(pipe_index, CNT_EXC_DROPPED)
            count_flavor_drop(pipe_index, result)
            expect.exceptions.append((pipe_index, CAUSE_PAYLOAD_LENGTH, ingress, "D"))
        if error:
            count(egress, CNT_TX_ERRORS)
        else:
            count(egress, CNT_TX_FRAMES)
            count(egress, CNT_TX_BYTES, len(out))
        wire = out + bytes(max(0, MIN_FRAME - len(out)))
        expect.frames.append((egress, "B" if error else "G", wire))

    expect.counters = {index: value for index, value in enumerate(counters)}
    return expect
