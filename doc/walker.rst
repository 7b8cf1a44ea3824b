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
blocks as DP16KD cells with 36-bit ports.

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

============================ ===================== =====================
Field                        No tag (beat, lane)   One tag (beat, lane)
============================ ===================== =====================
EtherType (bytes 12, 13)     1, 4 to 5             1, 4 to 5 (0x8100)
Inner EtherType or tag       none                  2, 0 to 1
IPv6 version                 1, 6                  2, 2
Payload length               2, 2 to 3             2, 6 to 7
Next Header                  2, 4                  3, 0
Hop limit                    2, 5                  3, 1
Destination address          4, 6 to 6, 5          5, 2 to 7, 1
First extension header       6, 6 (byte 54)        7, 2 (byte 58)
============================ ===================== =====================

IPv6 extension headers are whole multiples of 8 bytes, so every header of the
chain starts in lane 6 without a tag and in lane 2 with one. Header starts
are tracked by counting beats. On a Hop-by-Hop or Destination Options header
the walker loads its Hdr Ext Len into a down counter of beats, and a
registered flag marks the next start one beat ahead. The offset of a header is
its beat number followed by the lane (6 or 2), so no adder is needed.

Routing header
--------------

The fixed part of a routing header is 8 bytes. Without a tag it ends in the
beat after the start (lanes 6 and 7, then lanes 0 to 5), and with a tag in the
beat after as well (lanes 2 to 7, then lanes 0 and 1). The walker takes the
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

Without a tag Segments Left (lane 1) arrives in that same beat, where entry 0
starts in lane 6. The walker therefore compares Segments Left with 0 and 1
directly for this beat. From the next beat on a registered distance
(2 x Segments Left less the beats since entry 0 began) counts down, and its
compares set the capture flags for the following beat. Each container is
written lane by lane into its record field as its three beats pass.

Window and frame end
--------------------

The window is the first 256 bytes of the frame, or the whole frame if it is
shorter. A byte past the end of the frame is treated like a byte past the
window.

- ``chain_beyond`` is set when the walk has not ended at the end of the window.
  This covers a Hop-by-Hop or Destination Options header without its first two
  bytes, a routing header without its first four, and an SRH without all eight
  fixed bytes.
- ``sl_valid`` and ``slm1_valid`` are set only when all 16 bytes of the entry
  lie inside the window. ``slm1_valid`` is clear when Segments Left is zero.
- ``ipv6`` needs the whole 40-byte IPv6 header inside the frame.

Fields that do not apply to a frame are zero. Without ``ipv6`` this is
everything but the descriptor fields, ``vlan`` and ``second_tag``. Without
``srh`` it is all SRH fields and containers, and a container whose valid bit is
clear is zero. The lookup DA is zero when ``lookup_ipv6`` is low.

Lookup and record timing
------------------------

Cycles are counted from the cycle in which the descriptor is on ``in_beat``.

============== ========= ========= ================================================
Output         Cycle     Limit     Trigger
============== ========= ========= ================================================
``lookup_*``   11        12        data beat 7 (last DA byte with a tag), or an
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
``lookup_ipv6``  out    1       IPv6 frame without a second tag
``lookup_da``    out    128     destination address, first byte in bits 127:120
``record_valid`` out    1       one-cycle pulse per frame
``record``       out    ---     ``header_record_t``
================ ====== ======= ===================================================

The delay line accepts DELAY from 4 to 66, the range of its fill counter. The
pipe uses 44.

Timing and size
---------------

The walker was placed and routed alone (out of context) with ``make ooc
UNIT=header_walker FREQ=117`` at commit acc6199 (synthesis with ``-nowidelut
-cmp2softlogic``, static placer, seed 1).

=========================== ===========
Figure                      Value
=========================== ===========
LUT4                        1,171
Flip-flops                  1,558
Block RAM                   2
Fmax, seed 1                166.39 MHz
Target (pipe clock + 1/3)   117 MHz
=========================== ===========

The LUT count includes the 30 carry cells. The worst path (6.0 ns) runs
through six LUT levels of the decode stage into a clock enable of the frame
state. The chain arithmetic is not on it, because the next header start is a
registered flag.
