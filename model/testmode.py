from dataclasses import dataclass, field

from . import image
from .casefile import Case
from .frame import fcs
from .layout import CNT_PORT_STRIDE, CNT_RX_CLOCK_LOSS, MAX_FRAME, PORTS
from .match import ModelError

# REGISTERS AND COUNTERS
REG_TEST_MODE = 0x0024
REG_TEST_SOURCE = 0x00A0        # port p at + 4 p
SOURCE_START = 1 << 31
CNT_TEST_GOOD = 11
CNT_TEST_BAD = 12
CNT_TEST_DROPS = 13

# TEST FRAME
TEST_ETHERTYPE = 0x88B5
TEST_MIN_LENGTH = 64            # bytes with FCS
TEST_MAX_LENGTH = 1518
PAYLOAD_OFFSET = 16
SEQUENCE_OFFSET = 14
FCS_BYTES = 4
BROADCAST = bytes([0xFF] * 6)

PRBS_BITS = 31
PRBS_TAP = 28

GOOD, BAD, DROP, PASS, CUT = "good", "bad", "drop", "pass", "cut"


def prbs31_bytes(count, state=(1 << PRBS_BITS) - 1):
    """PRBS-31 bytes from the given state, the first bit of each byte in bit 7."""
    out = bytearray()
    for _ in range(count):
        byte = 0
        for _ in range(8):
            bit = ((state >> (PRBS_BITS - 1)) ^ (state >> (PRBS_TAP - 1))) & 1
            state = ((state << 1) | bit) & ((1 << PRBS_BITS) - 1)
            byte = (byte << 1) | bit
        out.append(byte)
    return bytes(out)


# Every test frame restarts the sequence, so one run of the longest payload serves all lengths.
PAYLOAD = prbs31_bytes(TEST_MAX_LENGTH - PAYLOAD_OFFSET - FCS_BYTES)


def source_address(port):
    return bytes([0x02, 0, 0, 0, 0, port])


def test_frame(port, sequence, length):
    """Test frame of the source of a port, from the DA to the FCS."""
    if not 0 <= port < PORTS or not 0 <= sequence <= 0xFFFF:
        raise ModelError(f"no test frame for port {port} with sequence {sequence}")
    if not TEST_MIN_LENGTH <= length <= TEST_MAX_LENGTH:
        raise ModelError(f"test frame length {length} is outside {TEST_MIN_LENGTH}..{TEST_MAX_LENGTH}")
    data = BROADCAST + source_address(port) + TEST_ETHERTYPE.to_bytes(2, "big")
    data += sequence.to_bytes(2, "big") + PAYLOAD[:length - PAYLOAD_OFFSET - FCS_BYTES]
    return data + fcs(data)


def wire_bytes(data, kind):
    """Frame of a case file (without FCS) as received, with its FCS, and whether RX_ER is seen.

    Kind B inverts one FCS bit and kind E keeps a correct FCS with RX_ER in the middle.
    """
    check = bytearray(fcs(data))
    if kind == "B":
        check[1] ^= 0x01
    elif kind not in ("G", "E", "S"):
        raise ModelError(f"frame kind {kind!r} is not modelled")
    return bytes(data) + bytes(check), kind == "E"


# CHECKER
@dataclass
class Checker:
    """Receive side of the test mode of one port."""
    expected: int = 0
    first: bool = True
    seen_mode: bool = False     # test bit at the previous SFD

    def reset(self):
        """An rx reset or a receive-clock loss: the next frame in test mode is a first frame."""
        self.expected, self.first, self.seen_mode = 0, True, False

    def sfd(self, mode):
        if mode and not self.seen_mode:
            self.first = True
        self.seen_mode = mode

    def classify(self, wire, rx_error, length_field):
        """GOOD or BAD for one frame given with its FCS, and the expected sequence updated."""
        fcs_good = len(wire) > FCS_BYTES and fcs(wire[:-FCS_BYTES]) == wire[-FCS_BYTES:]
        ethertype = int.from_bytes(wire[12:14], "big") if len(wire) >= 14 else None
        test_type = ethertype == TEST_ETHERTYPE
        if fcs_good and test_type and not PAYLOAD_OFFSET + FCS_BYTES <= len(wire) <= MAX_FRAME + FCS_BYTES:
            # The sequence would overlap the FCS, or the MAC cuts the frame before its FCS.
            raise ModelError(f"a {len(wire)}-byte test frame with a good FCS is not modelled")
        sequence = int.from_bytes(wire[SEQUENCE_OFFSET:PAYLOAD_OFFSET], "big")

        # A frame numbered 0 opens a new run of the source.
        good = (fcs_good and not rx_error and test_type and len(wire) == length_field
                and (self.first or sequence in (0, self.expected))
                and wire[PAYLOAD_OFFSET:-FCS_BYTES] == PAYLOAD[:len(wire) - PAYLOAD_OFFSET - FCS_BYTES])

        if fcs_good and test_type:
            self.expected = (sequence + 1) & 0xFFFF
        self.first = False
        return GOOD if good else BAD


# SOURCE
@dataclass
class Source:
    """Transmit side of the test mode of one port."""
    port: int
    sequence: int = 0

    def reset(self):
        self.sequence = 0

    def run(self, count, length, sent=None):
        """Frames of one run of count frames, or of the first sent when the test bit is cleared.

        Every run numbers its frames from 0, and a run of at most 65,535 frames never wraps.
        """
        if not 0 < count <= 0xFFFF:
            raise ModelError(f"a run of {count} frames is not modelled")
        self.sequence = 0
        frames = []
        for _ in range(count if sent is None else min(count, sent)):
            frames.append(test_frame(self.port, self.sequence, length))
            self.sequence += 1
        return frames


# IMAGE
@dataclass
class SourceRegister:
    count: int = 0
    length: int = 0
    busy: bool = False
    done: bool = False

    def read(self):
        return self.count | self.length << 16 | int(self.done) << 30 | int(self.busy) << 31


@dataclass
class TestMode:
    """Test mode of the whole image, fed with events in the order of their SFDs."""
    mode: int = 0
    checkers: list = field(default_factory=lambda: [Checker() for _ in range(PORTS)])
    sources: list = field(default_factory=lambda: [Source(port) for port in range(PORTS)])
    registers: list = field(default_factory=lambda: [SourceRegister() for _ in range(PORTS)])
    counters: dict = field(default_factory=dict)

    @staticmethod
    def handles(address):
        return address == REG_TEST_MODE or (
            REG_TEST_SOURCE <= address < REG_TEST_SOURCE + 4 * PORTS and address % 4 == 0)

    def write(self, address, data):
        if address == REG_TEST_MODE:
            self.mode = data & 0xFF
            return
        if not self.handles(address):
            raise ModelError(f"register {address:#06x} is not part of the test mode")
        port = (address - REG_TEST_SOURCE) // 4
        register = self.registers[port]
        if register.busy:
            raise ModelError(f"a write to the busy source of port {port} is not modelled")
        count, length = data & 0xFFFF, (data >> 16) & 0x7FF
        if data & SOURCE_START and (count == 0 or not TEST_MIN_LENGTH <= length <= TEST_MAX_LENGTH):
            raise ModelError(f"a refused start of the source of port {port} is not modelled")
        register.count, register.length = count, length
        if data & SOURCE_START:
            register.busy, register.done = True, False

    def read(self, address):
        if address == REG_TEST_MODE:
            return self.mode
        if not self.handles(address):
            raise ModelError(f"register {address:#06x} is not part of the test mode")
        return self.registers[(address - REG_TEST_SOURCE) // 4].read()

    def testing(self, port):
        return bool(self.mode >> port & 1)

    def count(self, port, index):
        key = CNT_PORT_STRIDE * port + index
        self.counters[key] = self.counters.get(key, 0) + 1

    def receive(self, port, data, kind="G"):
        """Outcome of a frame (without FCS, kind as in case files) whose SFD is seen now.

        PASS means that the frame goes to the receive FIFO as an ordinary frame.
        """
        checker = self.checkers[port]
        checker.sfd(self.testing(port))
        if self.testing(port):
            wire, rx_error = wire_bytes(data, kind)
            outcome = checker.classify(wire, rx_error, self.registers[port].length)
            self.count(port, CNT_TEST_GOOD if outcome == GOOD else CNT_TEST_BAD)
            return outcome
        if self.testing(port ^ 4):
            self.count(port, CNT_TEST_DROPS)
            return DROP
        return PASS

    def cut(self, port):
        """A frame of a port in test mode cut by a receive-clock loss or an rx reset."""
        if not self.testing(port):
            # The image model covers cut ordinary frames, and the count of a cut drop is left open.
            raise ModelError(f"a cut frame of port {port} outside test mode is not modelled")
        self.checkers[port].reset()
        return CUT

    def send(self, port, sent=None):
        """Frames of the source run started last on a port, all of them or the first sent."""
        register = self.registers[port]
        if not register.busy:
            raise ModelError(f"the source of port {port} was not started")
        if not self.testing(port):
            raise ModelError(f"a source run of port {port} outside test mode is not modelled")
        frames = self.sources[port].run(register.count, register.length, sent)
        register.busy, register.done = False, True
        return frames

    def tx_reset(self, port):
        if self.registers[port].busy:
            raise ModelError(f"a tx reset during a source run of port {port} is not modelled")
        self.sources[port].reset()

    def counter_values(self):
        """Every test counter of every port, zero where no event came."""
        return {CNT_PORT_STRIDE * port + index: self.counters.get(CNT_PORT_STRIDE * port + index, 0)
                for port in range(PORTS) for index in (CNT_TEST_GOOD, CNT_TEST_BAD, CNT_TEST_DROPS)}


# SCENARIOS
@dataclass(frozen=True)
class Write:
    """Register write, landing during the next frame of port during when that is given."""
    address: int
    data: int
    during: int = None


@dataclass(frozen=True)
class Read:
    address: int


@dataclass(frozen=True)
class Loopback:
    port: int
    on: bool


@dataclass(frozen=True)
class Outage:
    """Receive-clock loss ("L") or rx reset ("R") that cuts the next frame of a port."""
    port: int
    kind: str


@dataclass(frozen=True)
class Send:
    """The source run started last on a port, ended after sent frames when given.

    cut lists (frame number, outage kind) pairs for frames that an outage cuts.
    """
    port: int
    sent: int = None
    cut: tuple = ()


@dataclass
class Outcome:
    records: list = field(default_factory=list)
    expect: object = None


def run(events):
    """Records of a scenario in order, and the expected frames, exceptions and counters.

    Events are Write, Read, Loopback, Outage, Send and casefile.Offered, in the
    order of the SFDs that they precede. A Write lands after every frame before
    it, except that one with during lands after the SFD of the next frame of that
    port, on both sides of a loopback. Registers outside the test mode must come
    before every frame and go to the image model.
    """
    test = TestMode()
    case = Case()
    outcome = Outcome()
    looped, pending, cuts = set(), {}, {}
    clock_losses = [0] * PORTS
    traffic = False

    def write(event):
        if TestMode.handles(event.address):
            test.write(event.address, event.data)
        elif traffic:
            raise ModelError(f"register {event.address:#06x} is written after traffic")
        else:
            case.writes.append((event.address, event.data))

    def outage(port, kind):
        if kind not in ("L", "R") or port in cuts:
            raise ModelError(f"outage {kind!r} of port {port} is not modelled")
        cuts[port] = kind
        outcome.records.append(("O", port, kind))

    def arrive(port, data, kind):
        if port in cuts:
            if cuts.pop(port) == "L":
                clock_losses[port] += 1
            return test.cut(port)
        return test.receive(port, data, kind)

    def announce(port):
        if port in pending:
            event = pending[port]
            outcome.records.append(("D", port, event.address, event.data))

    def land(port):
        if port in pending:
            write(pending.pop(port))

    for event in events:
        if isinstance(event, Write) and event.during is not None:
            if event.during in pending:
                raise ModelError(f"two writes land in one frame of port {event.during}")
            pending[event.during] = event
        elif isinstance(event, Write):
            write(event)
            outcome.records.append(("W", event.address, event.data))
        elif isinstance(event, Read):
            outcome.records.append(("Q", event.address, test.read(event.address)))
        elif isinstance(event, Loopback):
            (looped.add if event.on else looped.discard)(event.port)
            outcome.records.append(("K", event.port, int(event.on)))
        elif isinstance(event, Outage):
            outage(event.port, event.kind)
        elif isinstance(event, Send):
            traffic = True
            port = event.port
            count = test.registers[port].count
            frames = test.send(port, event.sent)
            outages = dict(event.cut)
            if outages and port not in looped:
                raise ModelError(f"an outage in the source run of port {port} needs a loopback")
            for number, frame in enumerate(frames):
                last = number == len(frames) - 1
                if number in outages:
                    outage(port, outages[number])
                if last:
                    announce(port)
                sequence = int.from_bytes(frame[SEQUENCE_OFFSET:PAYLOAD_OFFSET], "big")
                outcome.records.append(("T", port, sequence, len(frame), frame))
                if port in looped:
                    arrive(port, frame[:-FCS_BYTES], "G")
                if last:
                    land(port)
            if len(frames) < count and test.testing(port):
                raise ModelError(f"the source of port {port} stops with its test bit set")
        else:
            traffic = True
            announce(event.port)
            result = arrive(event.port, event.data, event.kind)
            outcome.records.append(("F", event.port, event.gap, event.kind, event.data, result))
            if result == PASS:
                case.frames.append(event)
            land(event.port)

    if pending or cuts:
        raise ModelError("a write or an outage waits for a frame that never came")
    expect = image.run(case)
    for port in range(PORTS):
        expect.counters[CNT_PORT_STRIDE * port + CNT_RX_CLOCK_LOSS] += clock_losses[port]
    expect.counters.update(test.counter_values())
    outcome.expect = expect
    return outcome
