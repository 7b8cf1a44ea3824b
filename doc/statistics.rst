Statistics unit
===============

The statistics unit keeps the 192 counter words of the image in block RAM and
feeds them from small accumulators in flops. Its register view, the drain
bounds and the clear sweep are given in :doc:`interface`. This note covers the
inside of the unit and its size.

Events
------

Each port gives its receive and transmit pulses directly, and three pulses of
its test mode (``test_events``: good, bad and drop) that the receive port
crosses into the pipe domain itself. The transmit MACs give one more pulse
per port (``tx_internal``), a word that failed its check at the TX FIFO read,
which the transmit port has already crossed from tx to the pipe domain. Each
pipe gives one outcome per frame from its patch stage (see :doc:`engine`),
and the unit decodes its pipe counters from it.

The receive pulses come from the port buffer, one cycle after the word that
decides them. The status bits are those of the frame's eop word.

=============================== =============================================
Port counter                    Pulse from the port buffer
=============================== =============================================
received frames (k = 0)         ``rx_frame``, an eop with no status bit
received bytes (k = 1)          ``rx_bytes`` with ``rx_frame``
FCS errors (k = 2)              ``rx_fcs_error``, an eop with ``fcs_err`` and
                                without ``len_err``
length errors (k = 3)           ``rx_length_error``, an eop with ``len_err``,
                                or the cut at a 191st word that is not an eop
receive errors (k = 4)          ``rx_error``, an eop with ``rx_err`` and
                                without ``len_err``, or a frame rewound
                                because its FIFO went down or a ``sop`` came
                                inside it
buffer-full drops (k = 5)       ``rx_full_drop``, a ``sop`` refused for room
receive-clock losses (k = 6)    ``rx_clock_loss``, a rise of ``rx_lost``
aborted (k = 7)                 ``rx_aborted``, a granted frame closed in
                                place or underrun, or one with a status bit
internal errors (k = 14)        ``internal_error``, a receive FIFO word that
                                failed its check, plus ``tx_internal`` of the
                                port
=============================== =============================================

Because ``len_err`` hides the other two bits, a fragment (a runt with a bad
FCS or RX_ER) counts once, under k = 3, as the RMON counters keep fragments
apart from FCS errors. Release 1.2 counted it under k = 2 or 4 as well. The
rules of every counter are in :doc:`interface`.

=============================== =============================================
Pipe counter                    Counted for an outcome with ``frame`` set and
=============================== =============================================
passed (k = 0)                  not rewritten and no cause
cause c (k = 1 to 8)            final cause c
NEXT-C-SID, REPLACE-C-SID       rewritten, by flavor
(k = 9, 10)
SRH deleted (k = 11)            ``psp``
exceptions forwarded (k = 13)   a cause and not dropped
exceptions dropped (k = 14)     dropped
dropped under NEXT-C-SID,       dropped with ``flavor_known``, by flavor
REPLACE-C-SID (k = 15, 16)
=============================== =============================================

Corrected table errors (k = 12) come as a pulse of their own from the match.
Keeping the decode here puts every LUT of the flavor drop counters in this
one instance, so the growth of the counters is measured on it alone.

Internal errors (k = 17) come as a count, ``internal_errors``, which the pipe
forms each cycle from the failed port-buffer reads, the failed walker beat and
the frames lost to a header double error. The count is 9 bits wide, and the
pipe holds it at 511 in the one case that could pass it, two header flushes
of one pipe in the same cycle.

Drain
-----

The 156 counters that have events (15 per port, 18 per pipe) each own a
wrapping accumulator, 12 bits for byte counts and internal errors and 8 bits
for the other events. A one-hot sequencer visits one slot a cycle, and an
8-bit slot number looks up the counter index of the next slot. The drain
pipeline reads the counter's RAM word, subtracts the accumulator value that
the previous visit stored beside the count, adds the difference to the 64-bit
count in two 32-bit halves and writes both back five cycles after the visit.
A CPU read of a low word takes the RAM read port for one cycle and stalls the
round for that cycle.

The RTL derives every width from the slot count: the visit interval is the
round plus the stolen cycle, the event width holds one event per cycle of
that interval, and the byte width holds one frame started earlier and eight
bytes per cycle of it. The testbench derives its bounds (visit interval,
event-to-RAM delay, clear sweep) from the same count.

Bounds of the round
~~~~~~~~~~~~~~~~~~~

The round has 8 x 15 + 2 x 18 = 156 slots, and two visits of a counter are at
most 157 cycles (1.79 us at 87.5 MHz) apart. The event and byte widths that
follow are derived in :doc:`interface`. The two internal-error counters need
the byte width, for these reasons:

- Port counter 14 has two sources, the port buffer and the transmit MAC, and
  takes at most 2 x 157 = 314 between visits, more than 8 bits hold.
- Pipe counter 17 takes at most one failed read from each of the four port
  buffers and one failed walker beat a cycle, 5 x 157 = 785. A header flush
  loses the committed frames of one port that are not yet granted. A frame
  of minimum length takes a header slot and eight data words, so the
  2,048-word buffer holds at most 2,048 / 9 = 227 of them. During one interval
  a port can flush at most what it held at the start and the 157 / 9 = 17
  frames written since, so the four ports of a pipe lose at most
  4 x (227 + 17) = 976 frames. The sum, 1,761, is within the 12-bit 4,095, and
  one flush of 227 frames is counted whole.

At minimum frames on all eight ports (64 bytes with the FCS, 84 bytes on the
wire with preamble and gap) a port receives and sends one frame every 672 ns,
or 58.8 pipe cycles. Between two visits a port therefore credits at most three
frames to each of its counters, far inside every width, so no event is lost.

Size
----

Release 1.5 adds the internal-error counter of every port and of each pipe,
10 slots with 12-bit accumulators. The figures come from ``make ooc
UNIT=statistics FREQ=117 SEED=1`` on the working tree of release 1.5 and on
the statistics unit of release 1.4 (commit 71df153) with its package. The
full-size netlist was not synthesized for this change.

=========================== ============ ============ ========
Out of context              Release 1.4  Release 1.5  Growth
=========================== ============ ============ ========
LUT4 + 2 x CCU2C            3,004        3,271        +267
TRELLIS_COMB                3,614        3,921        +307
Flip-flops                  2,157        2,299        +142
DP16KD                      3            3            0
Fmax at seed 1              134.35 MHz   129.82 MHz
=========================== ============ ============ ========

Most of the new flip-flops are the ten 12-bit accumulators and their one-hot
slots (130). The RAM keeps its 192 words of 76 bits, and the unit still meets
117 MHz out of context with 11 % to spare.

Release 1.2
~~~~~~~~~~~

Release 1.2 adds the three test counters of every port, 24 slots in all. The
figures come from ``make ooc UNIT=statistics FREQ=117`` (seed 1) on commit
e5e06a7, whose statistics unit is that of release 1.1, and on the same tree
with the new statistics unit. The
full-size netlist was not synthesized for this change.

=========================== ============ ============ ========
Out of context              Release 1.1  Release 1.2  Growth
=========================== ============ ============ ========
LUT4 + 2 x CCU2C            2,564        3,004        +440
TRELLIS_COMB                3,078        3,614        +536
Flip-flops                  1,812        2,157        +345
DP16KD                      3            3            0
Fmax at seed 1              134.35 MHz   141.42 MHz
=========================== ============ ============ ========

Most of the flip-flops are the 24 new 8-bit accumulators and their one-hot
slots (216) and the eighth bit of the 106 event accumulators of release 1.1.
The RAM keeps its 192 words of 76 bits.

Release 1.1
~~~~~~~~~~~

The requirements bound the growth of each unit to under a tenth, 249 LUT4 + 2
x CCU2C in the full-size netlist (2,490 in release 1.0) and 297 TRELLIS_COMB
out of context (2,973). The figures come from ``make sizes`` on release 1.0
(commit 5e7f356, run 29) and on the netlist of run 30 (commit 8042d24), and
from ``make ooc UNIT=statistics FREQ=117`` at commits 7e87b60 and 75df4a2,
whose statistics unit is the same as at 8042d24.

=========================== ============ ============ ========
Figure                      Release 1.0  Release 1.1  Growth
=========================== ============ ============ ========
Full size, LUT4 + 2 x CCU2C 2,490        2,571        +81
Full size, flip-flops       1,811        1,843        +32
OOC, LUT4 + 2 x CCU2C       2,475        2,564        +89
OOC, TRELLIS_COMB           2,973        3,078        +105
OOC, Fmax at seed 1         137.70 MHz   134.35 MHz
=========================== ============ ============ ========

The growth holds four accumulators with their drain slots and the decode of
every pipe counter, 13 LUT4 + 2 x CCU2C of which moved here from the patch
stage. Every other unit of the full-size netlist is unchanged, except the
locator match, which the change does not touch and which moved by -11 and +1
between the two syntheses.
