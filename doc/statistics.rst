Statistics unit
===============

The statistics unit keeps the 192 counter words of the image in block RAM and
feeds them from small accumulators in flops. Its register view, the drain
bounds and the clear sweep are given in :doc:`interface`. This note covers the
inside of the unit and its size.

Events
------

Each port gives its receive and transmit pulses directly. Each pipe gives one
outcome per frame from its patch stage (see :doc:`engine`), and the unit
decodes its pipe counters from it.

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

The 122 counters that have events each own a wrapping accumulator, 12 bits for
byte counts and 7 bits for events. A one-hot sequencer visits one slot a
cycle. The drain pipeline reads the counter's RAM word, subtracts the
accumulator value that the previous visit stored beside the count, adds the
difference to the 64-bit count in two 32-bit halves and writes both back five
cycles after the visit. A CPU read of a low word takes the RAM read port for
one cycle and stalls the round for that cycle.

Size
----

The requirements bound the growth of each unit to under a tenth, 249 LUT4 + 2
x CCU2C in the full-size netlist (2,490 in release 1.0) and 297 TRELLIS_COMB
out of context (2,973). The figures come from ``make sizes`` on release 1.0
(commit 5e7f356, run 29) and on the netlist of run 30 (commit 8042d24), and
from ``make ooc UNIT=statistics FREQ=117`` at commits 7e87b60 and 75df4a2,
whose statistics unit is the same as at 8042d24.

=========================== ============ ============ ========
Figure                      Release 1.0  Now          Growth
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
