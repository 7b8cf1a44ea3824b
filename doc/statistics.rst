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
crosses into the pipe domain itself. Each pipe gives one outcome per frame
from its patch stage (see :doc:`engine`), and the unit decodes its pipe
counters from it.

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

Drain
-----

The 146 counters that have events (14 per port, 17 per pipe) each own a
wrapping accumulator, 12 bits for byte counts and 8 bits for events. A one-hot
sequencer visits one slot a cycle, and an 8-bit slot number looks up the
counter index of the next slot. The drain pipeline reads the counter's RAM word, subtracts the
accumulator value that the previous visit stored beside the count, adds the
difference to the 64-bit count in two 32-bit halves and writes both back five
cycles after the visit. A CPU read of a low word takes the RAM read port for
one cycle and stalls the round for that cycle.

The RTL derives every width from the slot count: the visit interval is the
round plus the stolen cycle, the event width holds one event per cycle of
that interval, and the byte width holds one frame started earlier and eight
bytes per cycle of it. The testbench derives its bounds (visit interval,
event-to-RAM delay, clear sweep) from the same count. The figures are in
:doc:`interface`.

Size
----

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
