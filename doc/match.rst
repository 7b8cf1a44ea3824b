Locator match
=============

The locator match answers one lookup per frame with a ``match_result_t``. It
holds the 16-entry block table in flops and the 4,096-entry format table in
block RAM, one copy per pipe. A lookup whose destination hits a local locator
reads one format-table entry, corrects it with the SECDED code and compares its
C-SID with the C-SID in the destination address.

Ports
-----

=============== ====== =======================================================
Port            Dir    Meaning
=============== ====== =======================================================
clk, rst_n      in     pipe clock and pipe reset
card_rst_n      in     power-on and card reset, starts the scrubber
lookup_valid    in     one strobe per frame, from the walker
lookup_ipv6     in     low answers "no hit"
lookup_da       in     destination address
result_valid    out    one strobe per lookup, 13 cycles after it, in order
result          out    ``match_result_t``
table_ready     out    scrubber finished, format table usable
bus_*           in/out pipe register bus
=============== ====== =======================================================

Pipeline
--------

The lookup is pipelined in 13 stages, so a new lookup can enter every cycle.

===== ========================================================================
Stage Work
===== ========================================================================
0     inputs registered, lookup live only when IPv6 and ``table_ready``
1     masked prefix compare of all 16 entries against DA bits 127:64
2     lowest hitting entry
3     control and slice words of the winner read from LUT RAM
4     index field and C-SID window shifted by 16-bit steps
5     fine shift by the low four bits of ``index_msb`` and ``block_length``
6     index field right-aligned to ``index_width``
7     entry address (``base`` + index, modulo 4,096) and range check
8     format table read (registered block-RAM output)
9     read data registered in the fabric
10    syndrome and parity
11    correction
12    C-SID compare, result registered
===== ========================================================================

The prefix compare uses a 64-bit mask per entry, built when the control word is
written, so the compare is one LUT per bit and an OR tree. A block-table write
is decoded in the cycle of the access and applied in the next one, so a lookup
in either cycle sees the entry as it was, and the read of the bridge's next
access, which comes after the ack, sees the new word. The C-SID is taken as
32 bits at ``block_length`` from the top, and a 16-bit entry compares with the
upper half. An entry hits when it decodes without a fatal error, its valid bit
is set and its C-SID matches. An index outside ``size`` gives ``local_hit`` with
no ``entry_hit`` and no ECC flags.

The result also carries the format-table address that the lookup read
(``entry``). It is zero when the lookup read no entry (no local hit, an index
outside ``size``, or a lookup that was not live). The per-SID counters of the
pipe are kept by this address.

Format table
------------

The table is inferred as a 4,096 x 72 memory with one write and one registered
read port, and yosys maps it to 16 DP16KD blocks. The code is the extended
Hamming code of the specification (``secded.sv``). The encoder is combinational
and the decoder takes two cycles.

The read port serves the lookup in stage 8 and the CPU in any other cycle. The
write port serves the scrubber while it runs and the CPU after that.

**CPU write against lookup.** A CPU write is held while a lookup reads (stage 8
is valid) and is performed in the next free cycle. The 72 bits of an entry are
written in one cycle. A lookup that reads in the same cycle as a CPU write
request therefore sees the complete old entry, and a lookup that reads in any
later cycle sees the complete new entry. The memory carries ``no_rw_check``
because a read and a write of one address never share a cycle except while the
scrubber runs, when no lookup reads.

**Scrubber.** After ``card_rst_n`` is released the scrubber writes zero, a valid
codeword, to all 4,096 entries in 4,096 cycles. ``table_ready`` rises only in a
cycle without ``bus_req``, so it cannot change between a request and its ack. The
scrubber and ``table_ready`` ignore the pipe reset, and the table keeps its
contents over a pipe reset.

Registers
---------

All registers are in the pipe page (0x1000 for pipe A, 0x2000 for pipe B).
Broadcast writes at 0x4000 reach both pipes, and broadcast reads are answered
by pipe A. Every access is acknowledged one cycle after ``bus_req``, except a
``PIPE_FMT_CMD`` write, which is acknowledged when its table access is done
(within 6 cycles).

================== ====== ===================================================
Register           Offset Content
================== ====== ===================================================
PIPE_ECC_INJECT0   0x010  injection mask, data bits 31:0
PIPE_ECC_INJECT1   0x014  injection mask, data bits 63:32
PIPE_ECC_INJECT2   0x018  [7:0] mask of check bits 7:0, [31] armed
PIPE_FMT_DATA0     0x020  entry bits 31:0
PIPE_FMT_DATA1     0x024  entry bits 63:32
PIPE_FMT_CHECK     0x028  [7:0] check bits (loaded by a read command)
PIPE_FMT_CMD       0x02C  [31] 1 write, 0 read, [11:0] entry
PIPE_ECC_STATUS    0x030  [11:0] last corrected or uncorrectable entry,
                          [16] corrected seen, [17] uncorrectable seen,
                          write 1 to clear
PIPE_BLOCK_TABLE   0x100  16 entries of four words, layout of ``block_entry_t``
================== ====== ===================================================

A write command stores ``DATA1:DATA0`` with the computed check bits. When
``PIPE_ECC_INJECT2`` bit 31 is set, all 72 bits are XORed with the mask and the
armed bit clears. A read command loads the raw 72 stored bits, without
correction, into ``DATA0``, ``DATA1`` and ``CHECK``.

Block-table words read back as written, with undefined bits as zero. A pipe reset
clears the valid bits and makes every word read zero until it is written again.
A prefix length above 64 compares 64 bits, and an index width above 12 is used
as 12.

Refused accesses
~~~~~~~~~~~~~~~~

While ``table_ready`` is low, an access to ``PIPE_FMT_DATA0``, ``DATA1``,
``CHECK`` or ``CMD`` is acknowledged in the next cycle with ``bus_rdata`` zero
and changes nothing. The bus has no refusal signal, so the pipe must report a
refusal when the ack of such an offset comes while ``table_ready`` is low. The
injection and status registers and the block table stay accessible.

Results
-------

The figures below come from the unit alone.

=================== ==========================================================
Item                Value
=================== ==========================================================
Latency             13 cycles from ``lookup_valid`` to ``result_valid``
LUT4 (yosys)        3,056, plus 18 CCU2C and 44 TRELLIS_DPR16X4
Flip-flops          3,864
Block RAM           16 DP16KD
Fmax, routed        149.21 MHz against 117 MHz (heap placer, commit acc6199)
=================== ==========================================================

The netlist is the one of ``make ooc UNIT=locator_match FREQ=117`` at commit
acc6199 (synthesis with ``-nowidelut -cmp2softlogic``), placed with::

  nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json build/ooc/locator_match.json --out-of-context --placer heap --freq 117 --seed 1 --report build/ooc/locator_match_heap_report.json

Comparisons against constants now go into LUTs, which took the unit from 181
to 18 CCU2C at the same LUT4 count. With the earlier synthesis the unit
reached 156.42 MHz (commit 7372454), and 167.03 MHz before its block-table
write was registered. The static placer that ``make ooc`` uses does not
converge on this unit: it held the RAM overlap at 50 % for 35 minutes at
commit 7372454 and for 10 minutes at commit acc6199, and was stopped both
times. The LUT count is above the 2,500 planned, mostly because of the
16 x 64-bit masked prefix compare (about 1,400 LUTs).
