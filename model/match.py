from . import secded
from .frame import field
from .layout import (BLOCK_ENTRIES, CUT_THROUGH_MIN, FMT_CMD_WRITE, FMT_CSID32, FMT_FLAVOR,
                     FMT_PSP, FMT_VALID, FORMAT_ENTRIES, PIPE_BLOCK_TABLE, PIPE_CAPTURE,
                     PIPE_CAPTURE_DATA, PIPE_CUT_THROUGH, PIPE_ECC_INJECT0, PIPE_ECC_INJECT1,
                     PIPE_ECC_INJECT2, PIPE_EXC_ACTION, PIPE_FMT_CHECK, PIPE_FMT_CMD,
                     PIPE_FMT_DATA0, PIPE_FMT_DATA1)


class ModelError(Exception):
    pass


def block_words(valid, prefix, prefix_length, block_length, index_msb, index_width, base, size):
    """Four register words of a block-table entry, prefix given as address bits 127:64."""
    control = (valid << 31) | (prefix_length << 24) | (block_length << 16) | \
        (index_msb << 8) | index_width
    return [prefix >> 32, prefix & 0xFFFFFFFF, control, (size << 16) | base]


def format_entry(csid, flavor=0, csid32=0, psp=0, valid=1):
    return (valid << FMT_VALID) | (flavor << FMT_FLAVOR) | (csid32 << FMT_CSID32) | \
        (psp << FMT_PSP) | csid


class PipeTables:
    """Registers, block table and format table of one pipe."""

    def __init__(self):
        self.cut_through = CUT_THROUGH_MIN
        self.exc_action = 0
        self.inject = [0, 0, 0]
        self.inject_armed = False
        self.fmt_data = [0, 0]
        self.fmt_check = 0
        self.block = [[0, 0, 0, 0] for _ in range(BLOCK_ENTRIES)]
        # the scrubber leaves every entry as zero data with zero check bits
        self.table = [(0, 0)] * FORMAT_ENTRIES

    # REGISTER WRITES
    def write(self, offset, data):
        if offset == PIPE_CUT_THROUGH:
            self.cut_through = max(CUT_THROUGH_MIN, data & 0xFFFF)
        elif offset == PIPE_EXC_ACTION:
            self.exc_action = data & 0x1FE
        elif offset in (PIPE_ECC_INJECT0, PIPE_ECC_INJECT1):
            self.inject[(offset - PIPE_ECC_INJECT0) // 4] = data
        elif offset == PIPE_ECC_INJECT2:
            self.inject[2] = data & 0xFF
            self.inject_armed = bool(data >> 31)
        elif offset == PIPE_FMT_DATA0:
            self.fmt_data[0] = data
        elif offset == PIPE_FMT_DATA1:
            self.fmt_data[1] = data
        elif offset == PIPE_FMT_CHECK:
            self.fmt_check = data & 0xFF
        elif offset == PIPE_FMT_CMD:
            if data & FMT_CMD_WRITE:
                self.write_entry(data & 0xFFF)
        elif PIPE_BLOCK_TABLE <= offset < PIPE_BLOCK_TABLE + 16 * BLOCK_ENTRIES:
            word = offset - PIPE_BLOCK_TABLE
            self.block[word // 16][(word % 16) // 4] = data
        elif offset == PIPE_CAPTURE or PIPE_CAPTURE_DATA <= offset < PIPE_CAPTURE_DATA + 128:
            pass
        else:
            raise ModelError(f"pipe register {offset:#05x} is not modelled")

    def write_entry(self, index):
        # The check bits are encoded from the data. An armed injection mask flips the stored
        # word of this one write and is then disarmed.
        data = self.fmt_data[1] << 32 | self.fmt_data[0]
        check = secded.encode(data)
        if self.inject_armed:
            data ^= self.inject[1] << 32 | self.inject[0]
            check ^= self.inject[2]
            self.inject_armed = False
        self.table[index] = (data, check)

    # BLOCK TABLE
    def block_entry(self, n):
        prefix_high, prefix_low, control, slice_word = self.block[n]
        return dict(valid=control >> 31, prefix=prefix_high << 32 | prefix_low,
                    prefix_length=min(64, control >> 24 & 0x7F),
                    block_length=control >> 16 & 0x7F, index_msb=control >> 8 & 0x7F,
                    index_width=min(12, control & 0xF), base=slice_word & 0xFFF,
                    size=slice_word >> 16 & 0x1FFF)

    # LOOKUP
    def lookup(self, da, ipv6=True):
        """Match result, plus the table address read (or None) for the testbench."""
        result = dict(local_hit=0, entry_hit=0, ecc_corrected=0, ecc_fatal=0, block=0,
                      block_length=0, flavor=0, csid32=0, psp=0, entry=0)
        if not ipv6:
            return result, None
        for n in range(BLOCK_ENTRIES):
            entry = self.block_entry(n)
            length = entry["prefix_length"]
            if entry["valid"] and field(da, 0, length) == field(entry["prefix"], 0, length, 64):
                break
        else:
            return result, None
        result.update(local_hit=1, block=n, block_length=entry["block_length"])

        index = field(da, entry["index_msb"], entry["index_width"])
        if index >= entry["size"]:
            return result, None
        address = (entry["base"] + index) % FORMAT_ENTRIES
        result["entry"] = address
        status, data = secded.decode(*self.table[address])
        if status == "fatal":
            result["ecc_fatal"] = 1
            return result, address
        result["ecc_corrected"] = int(status == "corrected")

        csid32 = data >> FMT_CSID32 & 1
        csid = field(da, entry["block_length"], 32 if csid32 else 16)
        result.update(flavor=data >> FMT_FLAVOR & 1, csid32=csid32, psp=data >> FMT_PSP & 1)
        result["entry_hit"] = int(bool(data >> FMT_VALID & 1) and (data & 0xFFFFFFFF) == csid)
        return result, address
