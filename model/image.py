from dataclasses import dataclass

from . import engine, integrity, walker
from .casefile import Expect
from .layout import (ACTION_DROP, ACTION_PASS, ACTION_REWRITE, BEAT_BYTES, BROADCAST_BASE,
                     CAUSE_PAYLOAD_LENGTH, CNT_ECC_CORRECTED, CNT_EXC_DROPPED, CNT_EXC_FORWARDED,
                     CNT_NEXT_CSID, CNT_NEXT_DROPPED, CNT_PASSED, CNT_PIPE_BASE, CNT_PIPE_STRIDE,
                     CNT_PORT_STRIDE, CNT_PSP, CNT_REPLACE_CSID, CNT_REPLACE_DROPPED,
                     CNT_RX_ABORTED, CNT_RX_BYTES, CNT_RX_CLOCK_LOSS, CNT_RX_ERRORS,
                     CNT_RX_FCS_ERRORS, CNT_RX_FRAMES, CNT_RX_FULL_DROPS, CNT_RX_LEN_ERRORS,
                     CNT_INTERNAL, CNT_PIPE_INTERNAL, CNT_TX_BYTES, CNT_TX_ERRORS, CNT_TX_FRAMES,
                     COUNTERS, CUT_THROUGH_OFF, FLAVOR_REPLACE, KIND_DATA, KIND_HEADER_ONE,
                     MAX_BEATS, MAX_FRAME, MIN_FRAME, PIPE_A_BASE, PIPE_B_BASE,
                     PIPE_PORTS, POINT_BUFFER, POINT_HEADER, POINT_RX_FIFO, POINT_TX_FIFO,
                     POINT_WALKER, PORTS, REG_IRQ_ENABLE, REG_SCRATCH, STATS_BASE, STATS_CLEAR,
                     BUFFER_WORDS, TX_FIFO_WORDS, TX_RESERVE)
from .integrity import POP_WAIT_BYTES, READ_WAIT_BYTES
from .match import ModelError, PipeTables

PREAMBLE_SFD = 8
FCS_BYTES = 4
GAP_BYTES = 12

# PORT OUTAGES
# Times are byte times of the port's own wire, counted as arrival_times counts
# them. A frame boundary this close to a stop or a release is refused, because
# the model does not follow the MAC, the FIFO handshake and the grant cycle by
# cycle.
EDGE_BYTES = 32
LOSS_BYTES = 1375           # 1 us to detect the loss and 10 us of steady RXC, at 8 ns a byte

# GRANTS AFTER THE THRESHOLD
# A frame that reaches the cut-through threshold on a quiet pipe is granted within
# GRANT_BYTES (about 28 pipe cycles). A granted frame has left its buffer READ_BYTES after
# its end (191 words at one a pipe cycle, with margin).
GRANT_BYTES = 40
READ_BYTES = 300

# A stopped RXC leaves the last bytes it clocked in the input registers and the hold-back
# of the MAC, so a word is written before a stop only STOP_LAG_BYTES ahead of it. The
# top-level testbench shows at least 4. A stop within WORD_EDGE_BYTES of that point is
# refused, because the closed frame keeps exactly the words written before it.
STOP_LAG_BYTES = 6
WORD_EDGE_BYTES = 3

# PORT BUFFER LIMIT
# The registered free-space check can miss the word written in the cycle before, so a
# sop this close to the limit is refused.
BUFFER_LIMIT = BUFFER_WORDS - TX_RESERVE - 1
LIMIT_MARGIN = 2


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


@dataclass(frozen=True)
class Stall:
    """An egress port that starts no frame before the byte time until."""
    egress: int
    until: int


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


def check_stalls(stalls, outages, uncut, frames):
    if any(outage.port in uncut for outage in outages):
        raise ModelError("an outage of a port whose MAC passes overlong frames is not modelled")
    egresses = [stall.egress for stall in stalls]
    for stall in stalls:
        port = egress_of(stall.egress) if 0 <= stall.egress < PORTS else None
        if port is None or stall.until <= 0 or egresses.count(stall.egress) > 1:
            raise ModelError(f"stall {stall} has no such egress, no length or a second stall")
        if any(outage.port == port for outage in outages):
            raise ModelError(f"stall {stall} and an outage of port {port} are not modelled together")
        if any(frame.port == port and frame.kind == "S" for frame in frames):
            raise ModelError(f"stall {stall} and an S frame of port {port} are not modelled together")


def word_written(start, words):
    """Byte time at which the MAC has written the given number of words of a frame."""
    return start + PREAMBLE_SFD + BEAT_BYTES * words + FCS_BYTES


def frame_end(start, frame):
    """Byte time of the MAC's last write of a frame, its own end or its cut."""
    return start + PREAMBLE_SFD + min(len(frame.data), MAX_FRAME + 1) + FCS_BYTES


def words_before(start, stop, frame):
    """Words of a frame that the MAC has written before the byte time stop."""
    offset = stop - STOP_LAG_BYTES - word_written(start, 0)
    if min(offset % BEAT_BYTES, -offset % BEAT_BYTES) < WORD_EDGE_BYTES:
        raise ModelError(f"frame of line {frame.line} stops too close to the write of a word")
    return max(0, (offset - 1) // BEAT_BYTES)


def outage_fate(start, frame, grant_words, outages):
    """How the outages of its port end a frame: (fate, outage) or (None, None).

    A cut frame has words in the port buffer when its FIFO goes down, and is
    rewound and counted as a receive error. A closed frame was granted early
    before RXC stopped, and leaves with the words written before the stop and an
    err word. A gone frame never reaches the buffer and is counted nowhere.
    grant_words is the number of words after which the frame may be granted
    early, or None.
    """
    end = frame_end(start, frame)
    first = word_written(start, 1)
    for outage in outages:
        if outage.port != frame.port:
            continue
        if end + EDGE_BYTES <= outage.stop or start >= outage.back + EDGE_BYTES:
            continue
        if first + EDGE_BYTES <= outage.stop and outage.stop + EDGE_BYTES <= end:
            if grant_words is None or outage.stop + EDGE_BYTES <= word_written(start, grant_words):
                return "cut", outage
            if outage.stop < word_written(start, grant_words) + GRANT_BYTES:
                raise ModelError(f"frame of line {frame.line} may be granted after {outage} begins")
            return "closed", outage
        if outage.stop + EDGE_BYTES <= first and start + EDGE_BYTES <= outage.back:
            return "gone", outage
        raise ModelError(f"frame of line {frame.line} starts or ends too close to {outage}")
    return None, None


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


def is_early(tables, frame):
    return frame.kind != "S" and tables.cut_through < CUT_THROUGH_OFF and len(frame.data) > tables.cut_through


def threshold_words(tables):
    return -(-tables.cut_through // BEAT_BYTES)


def process(tables, data, ingress, early):
    """Match, engine result and output bytes (None for a drop) of one frame through its pipe."""
    rec = walker.record(data, ingress=ingress, egress=egress_of(ingress), early=int(early),
                        length_valid=int(not early))
    match, _ = tables.lookup(rec["da"], rec["ipv6"])
    result = engine.process(rec, match, tables.exc_action)
    out = None if result["action"] == ACTION_DROP else engine.apply(data, result)
    return match, result, out


def wire_bytes(out):
    return PREAMBLE_SFD + max(len(out), MIN_FRAME) + FCS_BYTES + GAP_BYTES


# STALLED EGRESS
def stalled_frames(timed, image, stalls):
    """Frames behind a stalled egress that the buffer drops ("full") or grants after their end
    ("late"), and the channel time of the late grants as (pipe, from, to).

    Nothing leaves the TX FIFO before the stall ends. A frame is granted while the TX FIFO
    keeps TX_RESERVE words of room, and every later frame waits in the port buffer, which
    drops a frame whose sop finds it past BUFFER_LIMIT. Frames of the port must not start
    from the end of the stall until everything held then has been sent.
    """
    fates = {}
    busy = []
    for stall in stalls:
        port = egress_of(stall.egress)
        tables = image.pipes[port // PIPE_PORTS]
        held = []           # (words with the header slot, earliest free time, latest free time)
        sent = []           # output of every frame granted or waiting
        tx_words = 0
        last_words = TX_RESERVE
        waiting = False
        drain = None
        for start, frame in timed:
            if frame.port != port:
                continue
            sop = word_written(start, 1)
            end = frame_end(start, frame)
            if sop >= stall.until:
                if drain is None:
                    drain = stall.until + sum(wire_bytes(out) for out in sent) + READ_BYTES + EDGE_BYTES
                    if sent:
                        busy.append((port // PIPE_PORTS, stall.until, drain))
                if sop < drain:
                    raise ModelError(f"frame of line {frame.line} starts while port {port} drains after {stall}")
                continue

            # free space at the sop
            surely = sum(words for words, earliest, _ in held if earliest is None or earliest > sop)
            maybe = sum(words for words, _, latest in held if latest is None or latest > sop)
            if surely >= BUFFER_LIMIT + LIMIT_MARGIN:
                fates[id(frame)] = "full"
                continue
            if maybe > BUFFER_LIMIT - LIMIT_MARGIN:
                raise ModelError(f"frame of line {frame.line} finds the buffer of port {port} too close to full")

            length = len(frame.data)
            words = 1 + -(-min(length, MAX_FRAME) // BEAT_BYTES)
            early = is_early(tables, frame)
            if frame.kind != "G" or not MIN_FRAME <= length <= MAX_FRAME:
                if early:
                    raise ModelError(f"frame of line {frame.line}: a bad frame granted early behind {stall} "
                                     "is not modelled")
                held.append((words, end, end + EDGE_BYTES))
                continue

            # grant into the TX FIFO
            # The room of the last frame granted is reserved until all of it is written.
            eligible = word_written(start, threshold_words(tables)) if early else end
            if eligible + GRANT_BYTES >= stall.until:
                raise ModelError(f"frame of line {frame.line} becomes eligible too close to the end of {stall}")
            room = TX_FIFO_WORDS - tx_words
            if not waiting and room - (TX_RESERVE - last_words) >= TX_RESERVE:
                _, _, out = process(tables, frame.data, port, early)
                if out is not None:
                    sent.append(out)
                    last_words = -(-len(out) // BEAT_BYTES)
                    tx_words += last_words
                held.append((words, eligible, max(eligible, end) + READ_BYTES))
                continue
            if not waiting and room >= TX_RESERVE:
                raise ModelError(f"frame of line {frame.line} finds the TX FIFO of {stall} too close to full")
            waiting = True
            fates[id(frame)] = "late"
            _, _, out = process(tables, frame.data, port, False)
            if out is not None:
                sent.append(out)
            held.append((words, None, None))
        if drain is None and sent:
            drain = stall.until + sum(wire_bytes(out) for out in sent) + READ_BYTES + EDGE_BYTES
            busy.append((port // PIPE_PORTS, stall.until, drain))
    return fates, busy


def channel_use(timed, image, fates, busy):
    """Byte times during which each frame may hold its pipe's channel or wait for it."""
    use = [(pipe, start, end, None) for pipe, start, end in busy]
    for start, frame in timed:
        if id(frame) in fates:
            continue
        tables = image.pipes[frame.port // PIPE_PORTS]
        end = frame_end(start, frame)
        eligible = word_written(start, threshold_words(tables)) if is_early(tables, frame) else end
        use.append((frame.port // PIPE_PORTS, eligible, end + READ_BYTES, frame))
    return use


def check_quiet(use, frame, eligible):
    """A frame closed after its grant must be granted as soon as it is eligible."""
    for pipe, start, end, other in use:
        if other is frame or pipe != frame.port // PIPE_PORTS:
            continue
        if start < eligible + GRANT_BYTES and end > eligible - GRANT_BYTES:
            line = f"line {other.line}" if other is not None else "a stalled port"
            raise ModelError(f"frame of line {frame.line} may wait for the grant of the frame of {line}")


def frame_numbers(frames):
    """(port, number) of every offered frame, numbered per port in case order from 0."""
    numbers = {}
    seen = [0] * PORTS
    for frame in frames:
        numbers[id(frame)] = (frame.port, seen[frame.port])
        seen[frame.port] += 1
    return numbers


def plan_injections(frames, injections, not_ready):
    """The injection of each frame by id, and the ids of frames whose egress is not ready."""
    keys = {key: id_ for id_, key in frame_numbers(frames).items()}
    planned = {}
    for item in injections:
        key = (item.port, item.frame)
        if key not in keys:
            raise ModelError(f"{item} names no frame of the case")
        if keys[key] in planned:
            raise ModelError(f"{item} meets another injection in frame {item.frame} of port {item.port}")
        planned[keys[key]] = item
    held = set()
    for key in not_ready:
        if key not in keys:
            raise ModelError(f"transmit port not ready for frame {key[1]} of port {key[0]}, no such frame")
        if keys[key] in planned and planned[keys[key]].point == POINT_TX_FIFO:
            raise ModelError(f"frame {key[1]} of port {key[0]} is never written into its TX FIFO")
        held.add(keys[key])
    return planned, held


def run(case, missing=(), outages=(), stalls=(), uncut=(), injections=(), not_ready=()):
    """Expected output of a case.

    Frames in missing are taken as buffer-full drops. Each Outage in outages
    takes its port down for a while, and each Stall holds an egress port. The
    MAC of a port in uncut passes every frame whole, so that a frame longer
    than MAX_BEATS words reaches the port buffer as an overlong run. Each
    integrity.Injection flips a bit of one frame, and the egress discards each
    frame named (port, number) in not_ready.
    """
    image = Image()
    for address, data in case.writes:
        image.write(address, data)
    check_outages(outages)
    check_stalls(stalls, outages, uncut, case.frames)
    planned, held = plan_injections(case.frames, injections, not_ready)
    numbers = frame_numbers(case.frames)
    status = integrity.Status()
    lost = set()

    expect = Expect()
    counters = [0] * COUNTERS

    def count(port, index, amount=1):
        counters[CNT_PORT_STRIDE * port + index] += amount

    def count_pipe(pipe, index, amount=1):
        counters[CNT_PIPE_BASE + CNT_PIPE_STRIDE * pipe + index] += amount

    # A rewritten frame with a good end counts in the entry that it hit, with its length as
    # received, before any deletion.
    def count_sid(pipe, entry, length):
        packets, octets = expect.sid_counts.get((pipe, entry), (0, 0))
        expect.sid_counts[(pipe, entry)] = (packets + 1, octets + length)

    def count_flavor_drop(pipe, result):
        if result["flavor_known"]:
            count_pipe(pipe, CNT_REPLACE_DROPPED if result["flavor"] == FLAVOR_REPLACE
                       else CNT_NEXT_DROPPED)

    for outage in outages:
        if outage.kind == "lost":
            count(outage.port, CNT_RX_CLOCK_LOSS)

    timed = arrival_times(case.frames)
    fates, busy = stalled_frames(timed, image, stalls)
    use = channel_use(timed, image, fates, busy)

    for start, frame in timed:
        ingress = frame.port
        pipe_index = 0 if ingress < 4 else 1
        tables = image.pipes[pipe_index]
        egress = egress_of(ingress)
        data = frame.data
        length = len(data)
        early = is_early(tables, frame) and fates.get(id(frame)) != "late"
        dropped = any(f is frame for f in missing) or fates.get(id(frame)) == "full"
        overlong = ingress in uncut and length > MAX_FRAME
        if overlong and length <= BEAT_BYTES * MAX_BEATS:
            raise ModelError(f"frame of line {frame.line} ends in its {MAX_BEATS}th word uncut, not modelled")

        # OUTAGES
        # A frame dropped for a full buffer is already counted when it is cut.
        grant_words = threshold_words(tables) if early else None
        fate, outage = outage_fate(start, frame, grant_words, outages)
        injected = planned.get(id(frame))
        if (injected or id(frame) in held) and (fate or dropped or overlong or id(frame) in lost):
            raise ModelError(f"frame of line {frame.line}: an injection or a transmit port not ready "
                             "in a frame that is cut, dropped, overlong or lost is not modelled")
        if injected and not injected.acts:
            injected = None
        point = injected.point if injected else None
        if fate == "cut":
            count(ingress, CNT_RX_FULL_DROPS if dropped else CNT_RX_ERRORS)
        if fate in ("cut", "gone"):
            continue

        # RECEIVE CHECKS
        # A runt (a fragment when its FCS is bad or it carries RX_ER) and a frame
        # that the MAC cuts after MAX_FRAME bytes count one length error whatever
        # their FCS or RX_ER. An overlong run is cut by the port buffer before its
        # MAX_BEATS-th word and counts the same, and the rest of it counts nothing.
        faults = []
        if fate == "closed":
            data = data[:BEAT_BYTES * words_before(start, outage.stop, frame)] + bytes(BEAT_BYTES)
        elif overlong:
            faults.append(CNT_RX_LEN_ERRORS)
            data = data[:BEAT_BYTES * (MAX_BEATS - 1)] + bytes(BEAT_BYTES)
        elif length > MAX_FRAME or length < MIN_FRAME:
            faults.append(CNT_RX_LEN_ERRORS)
            data = data[:MAX_FRAME]
        elif frame.kind == "B":
            faults.append(CNT_RX_FCS_ERRORS)
        elif frame.kind == "E":
            faults.append(CNT_RX_ERRORS)
        words = -(-len(data) // BEAT_BYTES)

        # RECEIVE FIFO CHECK
        # A failing word ends its frame there and the frame counts nothing else on its port.
        # An early frame is closed in place only if the failing word comes well after its
        # threshold, because the grant may follow the threshold by up to GRANT_BYTES.
        closed_here = False
        if point == POINT_RX_FIFO:
            word = injected.words(words)
            taken = word_written(start, word + 1)
            count(ingress, CNT_INTERNAL)
            status.error(pipe_index, point, ingress, taken, taken + EDGE_BYTES)
            if not early or word < grant_words:
                continue
            if BEAT_BYTES * (word - grant_words) < GRANT_BYTES:
                raise ModelError(f"frame of line {frame.line} fails at word {word}, too close to its grant")
            check_quiet(use, frame, word_written(start, grant_words))
            data = data[:BEAT_BYTES * word] + bytes(BEAT_BYTES)
            faults = []
            closed_here = True
        for index in faults:
            count(ingress, index)
        if not faults and fate is None and not closed_here:
            count(ingress, CNT_RX_FRAMES)
            count(ingress, CNT_RX_BYTES, length)
        if dropped:
            count(ingress, CNT_RX_FULL_DROPS)
            continue
        if id(frame) in lost:
            continue

        # A frame closed in place is cut before its end and aborted, as is a bad
        # frame granted early.
        closed = fate == "closed" or bool(faults and early)
        if fate == "closed" or (overlong and early):
            check_quiet(use, frame, word_written(start, grant_words))
        read = not (faults and not early)
        if not read and point in (POINT_WALKER, POINT_TX_FIFO, POINT_HEADER):
            raise ModelError(f"frame of line {frame.line} never leaves its buffer, so {injected} "
                             "would meet a later frame")
        if not read and id(frame) in held:
            raise ModelError(f"frame of line {frame.line} never leaves its buffer")
        if not read:
            continue
        if closed:
            count(ingress, CNT_RX_ABORTED)

        # PORT BUFFER CHECKS
        # Only a committed frame that waits has its header slot read. A double error loses
        # the frame and the committed frames of the port behind it.
        eligible = word_written(start, grant_words) if early else frame_end(start, frame)
        read_by = frame_end(start, frame) + READ_WAIT_BYTES
        if fates.get(id(frame)) == "late":
            read_by = float("inf")
        if point == POINT_HEADER:
            if early:
                raise ModelError(f"frame of line {frame.line} is granted early and writes no header slot")
            if injected.kind == KIND_HEADER_ONE:
                status.corrected[pipe_index] += 1
            else:
                behind = [f for _, f in timed if numbers[id(f)][0] == ingress and
                          numbers[id(f)][1] > injected.frame and
                          f.kind in ("G", "S") and MIN_FRAME <= len(f.data) <= MAX_FRAME]
                if len(behind) < injected.extent - 1:
                    raise ModelError(f"{injected} loses more frames than port {ingress} has behind it")
                for other in behind[:injected.extent - 1]:
                    if is_early(tables, other):
                        raise ModelError(f"frame of line {other.line} is early and is not lost with the others")
                    lost.add(id(other))
                count_pipe(pipe_index, CNT_PIPE_INTERNAL, injected.extent)
                status.error(pipe_index, point, ingress, frame_end(start, frame), read_by)
                continue
        failed = point in (POINT_BUFFER, POINT_WALKER)
        if failed:
            word = injected.words(words, descriptor=point == POINT_WALKER)
            count_pipe(pipe_index, CNT_PIPE_INTERNAL)
            status.error(pipe_index, point, ingress, eligible, read_by)
        if point == POINT_BUFFER and injected.kind == KIND_DATA:
            data = integrity.flip(data, word, injected.bit)

        # WALKER, MATCH AND ENGINE
        match, result, out = process(tables, data, ingress, early)
        if (closed or closed_here) and result["delete_length"] and \
                result["srh_offset"] + result["delete_length"] > len(data) - BEAT_BYTES:
            raise ModelError(f"frame of line {frame.line} is closed inside the SRH it deletes, not modelled")
        if match["ecc_corrected"]:
            count_pipe(pipe_index, CNT_ECC_CORRECTED)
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
        if out is None:
            count_flavor_drop(pipe_index, result)
            if point == POINT_TX_FIFO or id(frame) in held:
                raise ModelError(f"frame of line {frame.line} is dropped by the engine and never "
                                 "reaches its TX FIFO")
            continue
        if point == POINT_WALKER and injected.kind == KIND_DATA and word is not None:
            out = integrity.flip_after_patch(out, result, word, injected.bit)

        # PATCH, SHIFTER AND TRANSMIT
        # The late payload-length check is skipped for a frame that ends with err.
        error = closed or closed_here or failed
        if not error and result["length_check"] and engine.length_disagrees(result["expect_length"], length,
                                                                            result["l3_offset"]):
            # A late payload-length mismatch ends the frame with err and counts as a drop.
            error = True
            count_pipe(pipe_index, CAUSE_PAYLOAD_LENGTH)
            count_pipe(pipe_index, CNT_EXC_DROPPED)
            count_flavor_drop(pipe_index, result)
            expect.exceptions.append((pipe_index, CAUSE_PAYLOAD_LENGTH, ingress, "D"))

        # An egress that is not ready discards the frame and gives no transmit event.
        if id(frame) in held:
            continue
        if error:
            count(egress, CNT_TX_ERRORS)
        else:
            count(egress, CNT_TX_FRAMES)
            count(egress, CNT_TX_BYTES, len(out))
            if result["action"] == ACTION_REWRITE:
                count_sid(pipe_index, result["entry"], length)

        # TRANSMIT MAC CHECK
        # The transmit counts above were made at the TX FIFO write and stand.
        if point == POINT_TX_FIFO:
            error = True
            count(egress, CNT_INTERNAL)
            popped = -(-len(out) // BEAT_BYTES)
            if injected.kind == KIND_DATA:
                out = integrity.flip(out, injected.words(popped), injected.bit)
            else:
                injected.words(popped)
            latest = read_by + POP_WAIT_BYTES + wire_bytes(out)
            status.error(pipe_index, point, egress, eligible, latest)
        wire = out + bytes(max(0, MIN_FRAME - len(out)))
        expect.frames.append((egress, "B" if error else "G", wire))

    expect.counters = {index: value for index, value in enumerate(counters)}
    if injections:
        for pipe in (0, 1):
            value, care = status.register(pipe)
            expect.integrity[pipe] = (value, care, status.corrected[pipe])
    return expect
