# SIZES
PORTS = 8
PIPE_PORTS = 4
BEAT_BYTES = 8
WINDOW_BYTES = 256
MAX_FRAME = 1522
MIN_FRAME = 60
TAG_BYTES = 4
FORMAT_ENTRIES = 4096
BLOCK_ENTRIES = 16
CUT_THROUGH_MIN = 1280
CUT_THROUGH_OFF = 2047
MAX_BEATS = 191
BUFFER_WORDS = 2048
TX_FIFO_WORDS = 512
TX_RESERVE = MAX_BEATS + 1

# EXCEPTION CAUSES
CAUSE_NONE = 0
CAUSE_SL_ZERO = 1
CAUSE_TRUNCATED = 2
CAUSE_INDEX_BEYOND = 3
CAUSE_UNKNOWN_LOC = 4
CAUSE_HOP_LIMIT = 5
CAUSE_BEYOND_WINDOW = 6
CAUSE_TABLE_ECC = 7
CAUSE_PAYLOAD_LENGTH = 8
CAUSES = 9
CAUSE_NAMES = {
    CAUSE_SL_ZERO: "SL_ZERO",
    CAUSE_TRUNCATED: "TRUNCATED",
    CAUSE_INDEX_BEYOND: "INDEX_BEYOND",
    CAUSE_UNKNOWN_LOC: "UNKNOWN_LOC",
    CAUSE_HOP_LIMIT: "HOP_LIMIT",
    CAUSE_BEYOND_WINDOW: "BEYOND_WINDOW",
    CAUSE_TABLE_ECC: "TABLE_ECC",
    CAUSE_PAYLOAD_LENGTH: "PAYLOAD_LENGTH",
}

ACTION_PASS = 0
ACTION_REWRITE = 1
ACTION_DROP = 2

FLAVOR_NEXT = 0
FLAVOR_REPLACE = 1

# FORMAT-TABLE ENTRY BITS
FMT_VALID = 63
FMT_FLAVOR = 62
FMT_CSID32 = 61
FMT_PSP = 60

# STATISTICS COUNTERS
CNT_PORT_STRIDE = 16
CNT_RX_FRAMES = 0
CNT_RX_BYTES = 1
CNT_RX_FCS_ERRORS = 2
CNT_RX_LEN_ERRORS = 3
CNT_RX_ERRORS = 4
CNT_RX_FULL_DROPS = 5
CNT_RX_CLOCK_LOSS = 6
CNT_RX_ABORTED = 7
CNT_TX_FRAMES = 8
CNT_TX_BYTES = 9
CNT_TX_ERRORS = 10
CNT_INTERNAL = 14
CNT_PIPE_BASE = 128
CNT_PIPE_STRIDE = 32
CNT_PASSED = 0
CNT_NEXT_CSID = 9
CNT_REPLACE_CSID = 10
CNT_PSP = 11
CNT_ECC_CORRECTED = 12
CNT_EXC_FORWARDED = 13
CNT_EXC_DROPPED = 14
CNT_NEXT_DROPPED = 15
CNT_REPLACE_DROPPED = 16
CNT_PIPE_INTERNAL = 17
COUNTERS = 192

# REGISTER MAP
REG_SCRATCH = 0x0008
REG_IRQ_ENABLE = 0x001C
PIPE_A_BASE = 0x1000
PIPE_B_BASE = 0x2000
STATS_BASE = 0x3000
BROADCAST_BASE = 0x4000
STATS_CLEAR = 0xF00

PIPE_STATUS = 0x000
PIPE_CUT_THROUGH = 0x004
PIPE_EXC_ACTION = 0x008
PIPE_ECC_INJECT0 = 0x010
PIPE_ECC_INJECT1 = 0x014
PIPE_ECC_INJECT2 = 0x018
PIPE_FMT_DATA0 = 0x020
PIPE_FMT_DATA1 = 0x024
PIPE_FMT_CHECK = 0x028
PIPE_FMT_CMD = 0x02C
PIPE_ECC_STATUS = 0x030
PIPE_BLOCK_TABLE = 0x100
PIPE_CAPTURE = 0x200
PIPE_CAPTURE_DATA = 0x280

# ERROR INJECTION (PIPE_INJECT)
POINT_RX_FIFO = 1
POINT_BUFFER = 2
POINT_HEADER = 3
POINT_WALKER = 4
POINT_TX_FIFO = 5

WORD_FIRST = 0
WORD_LAST = 1
WORD_NEXT = 2
WORD_INDEX = 3

KIND_DATA = 0
KIND_VALID = 1
KIND_DESC = 2
KIND_SOP = 3
KIND_EOP = 4
KIND_EMPTY = 5
KIND_ERR = 6
KIND_PARITY_EVEN = 7
KIND_PARITY_ODD = 8
KIND_COPY = 9
KIND_HEADER_ONE = 10
KIND_HEADER_TWO = 11
HEADER_SLOT_BITS = 50

FMT_CMD_WRITE = 1 << 31
ECC_INJECT_ARM = 1 << 31

# PACKED STRUCTS, most significant field first as in csid_pkg
BEAT = [
    ("valid", 1), ("desc", 1), ("sop", 1), ("eop", 1),
    ("empty", 3), ("err", 1), ("data", 64),
]

DESCRIPTOR = [
    ("timestamp", 32), ("reserved", 5), ("length", 11), ("reserved2", 6),
    ("length_valid", 1), ("early", 1), ("dropped", 1), ("egress", 3),
    ("reserved4", 1), ("ingress", 3),
]

HEADER_RECORD = [
    ("ingress", 3), ("egress", 3), ("early", 1), ("length_valid", 1),
    ("length", 11), ("timestamp", 32), ("ipv6", 1), ("tags", 2),
    ("da", 128), ("hop_limit", 8), ("payload_length", 16),
    ("srh", 1), ("chain_beyond", 1), ("nh_offset", 8), ("srh_offset", 8),
    ("srh_next_header", 8), ("srh_hdr_ext_len", 8), ("srh_segments_left", 8),
    ("srh_last_entry", 8), ("sl_valid", 1), ("sl_container", 128),
    ("slm1_valid", 1), ("slm1_container", 128),
]

MATCH_RESULT = [
    ("local_hit", 1), ("entry_hit", 1), ("ecc_corrected", 1), ("ecc_fatal", 1),
    ("block", 4), ("block_length", 7), ("flavor", 1), ("csid32", 1), ("psp", 1),
    ("entry", 12),
]

ENGINE_RESULT = [
    ("action", 2), ("cause", 4), ("flavor", 1), ("flavor_known", 1),
    ("psp_done", 1), ("length_check", 1), ("expect_length", 11), ("l3_offset", 8),
    ("new_da", 128), ("new_hop_limit", 8), ("new_payload_length", 16),
    ("write_sl", 1), ("srh_offset", 8), ("new_segments_left", 8),
    ("write_nh", 1), ("nh_offset", 8), ("new_next_header", 8),
    ("delete_length", 12), ("entry", 12),
]


def width(layout):
    return sum(bits for _, bits in layout)


def pack(layout, fields):
    value = 0
    for name, bits in layout:
        field = fields.get(name, 0)
        if field < 0 or field >> bits:
            raise ValueError(f"{name}={field:#x} does not fit {bits} bits")
        value = (value << bits) | field
    return value


def unpack(layout, value):
    fields = {}
    for name, bits in reversed(layout):
        fields[name] = value & ((1 << bits) - 1)
        value >>= bits
    return fields


def mask(layout, names):
    """All-ones over the named fields, zero elsewhere."""
    return pack(layout, {name: (1 << bits) - 1 for name, bits in layout if name in names})
