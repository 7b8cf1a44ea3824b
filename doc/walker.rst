Header walker
=============

The walker decodes the headers of each frame while the frame waits in a fixed
delay line, so the header record is ready when the frame's first beat comes
out of the line. It reads every beat once, as the beat enters, and never reads
back from the line. It issues one lookup and one record per frame, in frame
order, for every frame, including frames that are not IPv6.

Delay line
----------

The line is one 512 x 72 memory in two block RAMs in pseudo-dual-port mode
(PDPW16KD, 36 bits each). A beat is exactly 72 bits, so ``valid``, ``desc``,
``sop``, ``eop``, ``empty`` and ``err`` are stored with the data and bubbles
are carried like any other beat. Yosys reports the mapping as
``mapping memory header_walker.line_ram via $__PDPW16KD_`` and emits the two
blocks as DP16KD cells with 36-bit ports. The memory carries ``no_rw_check``,
because the read address trails the write address by a constant distance and
never meets it (an assertion checks it). Without the attribute yosys added
152 flops and 77 LUTs a walker to order a read and a write of one word.

The line is written every cycle. The read address trails the write address by
DELAY - 3 = 41 entries. The input register, the RAM read register and the
output register make up the other three cycles, so ``out_beat`` is ``in_beat``
of exactly DELAY cycles before. After a reset the RAM still holds beats from
before it, so the output is forced to zero until 41 new beats have been
written.

Decode
------

The decode is one register stage behind the input. That stage holds the beat,
its number in the frame (0 to 31, the 256-byte window) and flags for the lanes
of a last beat that lie inside the frame. Every decision then takes one beat
of registered state and the current beat.

=========================== ============ ============ ============
Field                       No tag       One tag      Two tags
=========================== ============ ============ ============
Outer TPID or EtherType     1, 4 to 5    1, 4 to 5    1, 4 to 5
Inner TPID or EtherType     none         2, 0 to 1    2, 0 to 1
EtherType behind two tags   none         none         2, 4 to 5
IPv6 version                1, 6         2, 2         2, 6
Payload length              2, 2 to 3    2, 6 to 7    3, 2 to 3
Next Header                 2, 4         3, 0         3, 4
Hop limit                   2, 5         3, 1         3, 5
Destination address         4, 6 to 6, 5 5, 2 to 7, 1 5, 6 to 7, 5
First extension header      6, 6         7, 2         7, 6
=========================== ============ ============ ============

Each entry is the beat and the lane. The outer tag is 0x8100 or 0x88A8 and the
inner tag 0x8100. Two tags put the IPv6 header in the lanes of an untagged
frame one beat later, so the walker keeps two lane phases. A flag
``lane2`` (exactly one tag) selects the phase for the whole chain, and the
fixed fields of the IPv6 header are taken one beat later when the inner tag
is present. An inner TPID of 0x88A8, or a third tag behind two, fails the
EtherType compare, so the frame is not IPv6 and is not walked. The record
carries the tag count as ``tags``.

IPv6 extension headers are whole multiples of 8 bytes, so every header of the
chain starts in the lane of the IPv6 header, lane 2 with one tag and lane 6
otherwise. Header starts
are tracked by counting beats. On a Hop-by-Hop or Destination Options header
the walker loads its Hdr Ext Len into a down counter of beats, and a
registered flag marks the next start one beat ahead. The offset of a header is
its beat number followed by the lane (6 or 2), so no adder is needed.

Routing header
--------------

The fixed part of a routing header is 8 bytes. In lane 6 it ends in the beat
after the start (lanes 6 and 7, then lanes 0 to 5), and in lane 2 in the beat
after as well (lanes 2 to 7, then lanes 0 and 1). The walker takes the
header as the SRH on the beat that holds its last fixed byte if the Routing
Type is 4. A routing header of another type ends the walk without an SRH once
its first four bytes are seen.

Segment list
------------

Segment List[i] starts 8 + 16 i bytes into the SRH, in the same lane as the
header, and spans three beats. Entry 0 starts in the beat that ends the fixed
part, and entry i starts 2 i beats later. Entry Segments Left and entry
Segments Left - 1 share one beat, which is the last beat of the one and the
first of the other.

In lane 6 Segments Left (lane 1) arrives in that same beat, where entry 0
starts. The walker therefore compares Segments Left with 0 and 1
directly for this beat. From the next beat on a registered distance
(2 x Segments Left less the beats since entry 0 began) counts down, and its
compares set the capture flags for the following beat. Each container is
written lane by lane into its record field as its three beats pass.

Window and frame end
--------------------

The window is the first 256 bytes of the frame, or the whole frame if it is
shorter. It counts from the first byte of the frame whatever the tags, so a
doubly tagged frame has 4 bytes less of its chain inside the window than a
frame with one tag. A byte past the end of the frame is treated like a byte past the
window.

- ``chain_beyond`` is set when the walk has not ended at the end of the window.
  This covers a Hop-by-Hop or Destination Options header without its first two
  bytes, a routing header without its first four, and an SRH without all eight
  fixed bytes.
- ``sl_valid`` and ``slm1_valid`` are set only when all 16 bytes of the entry
  lie inside the window. ``slm1_valid`` is clear when Segments Left is zero.
- ``ipv6`` needs the whole 40-byte IPv6 header inside the frame.

Fields that do not apply to a frame are zero. Without ``ipv6`` this is
everything but the descriptor fields and ``tags``. Without
``srh`` it is all SRH fields and containers, and a container whose valid bit is
clear is zero. The lookup DA is zero when ``lookup_ipv6`` is low.

Lookup and record timing
------------------------

Cycles are counted from the cycle in which the descriptor is on ``in_beat``.

============== ========= ========= ================================================
Output         Cycle     Limit     Trigger
============== ========= ========= ================================================
``lookup_*``   11        12        data beat 7 (last DA byte with tags), or an
                                   earlier last beat
``record``     35 or     36        data beat 31 (end of the window), or the frame's
               earlier             last beat
``out_beat``   44        44        every beat, exactly
============== ========= ========= ================================================

A minimum frame is a descriptor and 8 data beats, so records come at least 9
cycles apart and the output registers are free again in time. The frame state
is cleared by the next descriptor, in the same cycle in which the record of
the frame before is loaded.

If a descriptor arrives while the previous frame has not reached its last beat
or the window end, that frame is closed at once so that the count of lookups
and records still matches the descriptors. Its record then carries the new
descriptor's fields. The port buffer always ends a frame, so this only guards
against a broken stream.

Ports
-----

================ ====== ======= ===================================================
Port             Dir    Width   Use
================ ====== ======= ===================================================
``clk``          in     1       pipe clock, 87.5 MHz
``rst_n``        in     1       pipe reset, asynchronous assert
``in_beat``      in     72      beats from the arbiter
``out_beat``     out    72      ``in_beat`` delayed by DELAY cycles
``lookup_valid`` out    1       one-cycle pulse per frame
``lookup_ipv6``  out    1       IPv6 frame with its whole DA
``lookup_da``    out    128     destination address, first byte in bits 127:120
``record_valid`` out    1       one-cycle pulse per frame
``record``       out    ---     ``header_record_t``
================ ====== ======= ===================================================

The delay line accepts DELAY from 4 to 66, the range of its fill counter. The
pipe uses 44.

Timing and size
---------------

The walker was placed and routed alone (out of context) with ``make ooc
UNIT=header_walker FREQ=117`` at commit 8042d24, whose walker takes two tags
(synthesis with ``-nowidelut -cmp2softlogic``, static placer, seed 1).

=========================== =========== ===========
Figure                      acc6199     8042d24
=========================== =========== ===========
LUT4 + 2 x CCU2C            1,171       1,191
TRELLIS_COMB after packing  1,201       1,221
Flip-flops                  1,558       1,559
Block RAM                   2           2
Fmax, seed 1                166.39 MHz  176.80 MHz
Target (pipe clock + 1/3)   117 MHz     117 MHz
=========================== =========== ===========

The worst path (about 6 ns) runs through six LUT levels of the decode stage
into a clock enable of the frame state. The chain arithmetic is not on it,
because the next header start is a registered flag.

Growth of the tag stack
~~~~~~~~~~~~~~~~~~~~~~~

The requirements bound the growth of each unit to under a tenth. Every LUT
that the second tag adds, in the walker, the engine and the patch stage, is
charged to a tenth of the walker before the change. That is 117 LUT4 + 2 x
CCU2C per pipe in the full-size netlist (1,175 in release 1.0) and 120
TRELLIS_COMB out of context (1,201). The full-size figures come from ``make
sizes`` (cells by instance of the synthesized image) on release 1.0 (commit
5e7f356, run 29) and on the netlist of run 30 (commit 8042d24), and the
out-of-context ones from
``make ooc UNIT=<unit> FREQ=117``, all with the release synthesis settings.

============================ ============ ============ ============ ============
Unit                         Pipe A       Pipe B       OOC, LUT4 +  OOC,
                             LUT4 +       LUT4 +       2 x CCU2C    TRELLIS_COMB
                             2 x CCU2C    2 x CCU2C
============================ ============ ============ ============ ============
``header_walker``            +23          +23          +20          +20
``csid_engine``              +15          +14          +17          +21
``header_patch``             +17          +72          -5           -5
Tag stack, sum               +55          +109         +32          +36
Bar (a tenth of the walker)  117          117          117          120
============================ ============ ============ ============ ============

The patch figures also hold the decode of the counter events, which moved to
the statistics unit (see :doc:`statistics`). Built without the tag stack, the
out-of-context patch is 1,527 LUT4 + 2 x CCU2C and 2,071 TRELLIS_COMB, so the
tag stack alone adds 8 and 4 to it, and the tag stack sum out of context is
45 and 45 without that credit. The engine and patch figures out of context
are those of commit 06c342e, whose engine and patch are final. In the full-size netlist the two pipes' patch
instances differed by 50 in release 1.0 (1,545 and 1,495) with the same RTL,
and by 5 now, so the pipe B figure holds about 50 of synthesis scatter. The
first build of the tag stack compared the padding limit through a carry
chain and added 48 and 119, so pipe B missed the bar by 2. Constant compares
(commit 06c342e) brought it to 107, and the tag count of a runt's record
(commit 8042d24) added 2 to the walker.
