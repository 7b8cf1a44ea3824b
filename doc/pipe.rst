Pipe ingress and egress
=======================

Each pipe starts with four port buffers and an arbiter, and ends with the
egress, which writes the shifter's output into the TX FIFOs of its four egress
ports. Ingress port p of a pipe always feeds egress port p of the same pipe
(card port p to p+4 in pipe A, p+4 to p in pipe B), so each TX FIFO has
exactly one source. Everything here runs on the 87.5 MHz pipe clock.

Receive stage
-------------

A two-entry register stage (``rx_stage``) sits between the read side of each
receive FIFO and its port buffer. The FIFO lies beside its port's bank and the
port buffer in the middle of the die. Without the stage the writer's read
decision drove the FIFO's pointer enable in the same cycle, and that path
crossed the distance twice.

The stage registers every signal in both directions.

- Its pop to the FIFO (``fifo_pop``, the pipe's ``rx_read`` output) is a flop,
  held high while fewer than two words are held. A word moves in each cycle
  in which the FIFO shows one with the pop.
- The port buffer sees ``rx_valid`` whenever a word is held, and its read
  takes the oldest.
- ``rx_ready`` and ``rx_lost`` reach the port buffer one cycle after the FIFO
  shows them. A lost clock does not empty the stage, because the writer stops
  reading while ``rx_lost`` is set.
- When the FIFO drops ``fifo_ready``, the stage drops its words at the end of
  that cycle, as the FIFO clears its own output word, so ``rx_valid`` is low
  from the cycle in which ``rx_ready`` shows low. A read in that first cycle
  still takes its word. The pop stays low until the FIFO is ready again.
- A pipe reset empties the stage and holds the pop low.

The stage passes one word a cycle and adds one cycle to every frame's latency.
Its stored words have no reset, so ``rx_word`` is unknown in a four-state
simulation until the first word arrives. The writer looks at it only while
``rx_valid`` is set.

The stage also makes the receive FIFO's check. As it takes a word, it folds
all 74 bits, and a word whose fold is not zero fails. The result is stored
beside the word in its entry and reaches the port buffer as ``rx_fail``
together with ``rx_word``. A word taken in the cycle in which the FIFO stops
is dropped unchecked, since its data is never used.

Injection point 1 selects among the words that the stage keeps, by the
``sop`` and ``eop`` of the word as read and by a count of words since the last
``sop``. The index word belongs to the first frame that starts after the arm
and has that many words. The stage flips the stored check rather than the
bit itself. A single flipped bit changes exactly the fold bit of its own
position, and the port buffer drops a failing word without using any of its
bits, so nothing downstream can tell the two apart, and each stage saves a
74-bit decoder. ``inject_done`` is a one-cycle pulse in the cycle after the
word is taken. The stage then ignores the register until ``armed`` has
cleared, so one arm never flips two words.

Port buffer
-----------

The buffer of a port is 2,048 words of 72 bits. A data word
(``buffer_word_t``) is the receive FIFO word with its three status bits
replaced by their OR, ``err``, and the two freed bits hold its parity (see
"Word checks" below). Yosys maps the buffer to eight DP16KD in the 2048 x 9
configuration, with one write port and one read port. Yosys does
not infer a DP16KD with a read port shared by the write side, so the buffer
has exactly one read port and everything the reader needs goes through it.

The memory carries ``no_rw_check``. No read meets the write of its own word.
When the reader meets the writer it reads the word not yet written, and the
writer writes nothing in that underrun cycle, so the close beat replaces a
word that nobody wrote. The header reads wait for the header write to end, and
every other write goes to the open frame, which no header read reaches. Without the attribute yosys keeps the
old word on such a read by delaying each write one cycle and bypassing reads
of the delayed word. In run 40's netlist that took 146 flops and 191 LUTs
named after the RAM's data pins in each buffer, and the read enable drove the
clock enable of the 72 flops after the RAM. An assertion
in ``port_buffer.sv`` fails any bench that runs a pipe if a read of the word
being written happens at all. The pipe bench's path ``underrun_write`` requires
that a further word reach the writer in the cycle of the underrun, the nearest
that the design comes to such a read.

Every frame takes one header slot followed by its words. At commit the writer
fills the slot with the frame's length in bytes (bits 10:0), the cycle in
which its first word was written (bits 42:11) and a 7-bit SECDED code over
those 43 bits (bits 49:43). A maximum frame therefore takes
192 entries, which is the same figure as ``TX_RESERVE``.

The code is linear, so the writer makes it in two parts. The pipe folds the
cycle counter into check bits once for its four buffers (``cycle_check``),
and each buffer keeps those of the frame's first-word cycle beside
``frame_age``. At the slot's write it adds the check bits of the length. The
age field is taken from ``frame_age`` itself, which cannot change in that
cycle because the writer waits out the slot's write.

The writer reads the receive FIFO whenever it has a word. The only pause is
the one cycle after a commit, in which the header slot is written, and the
16-word receive FIFO absorbs it.

- A frame whose first word finds fewer than 193 free entries is dropped whole
  and counted as a buffer-full drop. The free count is registered and can miss
  the one word written in the previous cycle, so the check asks for one entry more
  than a frame can take.
- A frame whose last word arrives without an error bit is committed.
- A frame that is not granted and turns out bad is rewound, so the write
  pointer goes back to its header slot.
- A frame is cut when ``rx_lost`` is set, when ``rx_ready`` drops, when a
  ``sop`` word arrives before the ``eop``, or when its 191st word is not an
  ``eop``. A cut frame is rewound, or closed in place if it was granted.
- A frame in which a word fails its receive FIFO check ends at that word.
  It is rewound, or closed in place if it was granted, and the writer drops
  words up to the next good ``sop`` word.
- Words that arrive outside a frame are dropped.

Before a rewind the writer withdraws the frame from the arbiter and waits two
cycles. A grant that was already on its way in those cycles finds the frame
and turns the rewind into a close in place. Without the wait, a grant could
reach a frame that no longer exists.

Close in place
~~~~~~~~~~~~~~

A granted frame is never rewound. It ends in one of four ways when it goes
wrong.

- Its ``eop`` word carries an error bit. The writer stores it as it came, and
  the reader sends it into the pipe with ``err``.
- It is cut. The writer stores a close word (``eop`` and ``err`` with zero
  data) at the write pointer.
- A word fails its receive FIFO check. The writer takes the failing word and
  stores the close word in its place.
- The reader needs a word that has not been written. The reader ends the frame
  itself with an ``eop`` beat with ``err`` and zero data, and frees the buffer
  up to that address. The writer suppresses any write in that cycle and drops
  the rest of the frame up to its ``eop``.

Each of these but the failed check counts ``rx_aborted`` once. The reader compares its address with
the registered write pointer, so it can never read a word in the cycle in
which it is written and never returns a stale word.

Reading
~~~~~~~

The head of a port is the oldest frame that is not yet granted. The reader
holds the length and first-word cycle of a committed head in registers. It
gets them in one of three ways:

- from the writer, in the cycle of the commit, when no other committed frame
  is waiting,
- from the header slot, read in the grant cycle of the frame ahead of it,
- from the header slot, read while the reader is idle.

The first two cover every case in normal traffic, so a port with a backlog is
ready for its next grant in the cycle its current frame ends. The third case
happens only when a grant meets the header write of the frame behind it, in
the cycle after that frame's commit, so the header is not yet counted and
cannot be read at the grant.

An uncommitted head is eligible once ``cut_through_words`` words of it are
written. The reader then follows the writer and ends the frame at the address
of its ``eop`` word, which the writer reports with the word's ``empty`` when
it stores it.

Word checks
~~~~~~~~~~~

The layouts of the data word and the header slot, and the parity rule, are
in :doc:`specification`.

The writer does not fold the 70 other bits of a data word again. It derives
the new parity from the receive FIFO word's own:

- ``parity_odd`` = FIFO ``parity_odd`` ^ ``len_err``,
- ``parity_even`` = FIFO ``parity_even`` ^ ``fcs_err`` ^ ``rx_err`` ^ ``err``.

These equal the folds of the stored word whenever the FIFO word passed its
check, and a word that failed is never stored. The derivation keeps a
70-input XOR tree out of the write data, which already waits for the writer's
decision. The close word's two set bits, ``eop`` and ``err``, are both even,
so its parity bits are zero.

A word with ``rx_fail`` ends the open frame. If the frame is not granted,
the writer holds it for the same two cycles as a bad end and rewinds it. If
it was granted, the writer stores the close word at the failing word's
address. Either way the writer takes the failing word and then drops words up
to the next good ``sop`` word. A failing word outside an open frame is
dropped. Each failing word that the writer takes pulses
``events.internal_error``, and its frame counts nothing else.

The reader registers the RAM output once more in the fabric (``read_word``)
and makes its checks and beats from that register. This keeps the DP16KD's
output delay apart from the XOR trees and adds one cycle from a read to its
beat.

- ``sop`` is set on the first read of a stream and ``eop`` on the last, which
  the reader finds from the header's length or, for a frame granted early,
  from the end address. ``empty`` of the last beat comes from the length or
  from the end ``empty`` that the writer reported. The stored framing bits
  are never used.
- Every data word that is streamed is checked. The underrun read is not,
  since its beat is replaced by the close beat.
- A failing word pulses ``read_error`` and marks its frame. The frame's eop
  beat leaves with ``err``, as it does when the stored ``err`` of the last
  word is set.
- The beat's parity is folded from the checked word's data and the beat's
  own bits, with ``valid`` set and ``desc`` clear. A word that failed
  therefore leaves as a good beat of a frame that ends with ``err``, and the
  walker does not count it a second time.

A header slot is decoded from the same register, one cycle after its read. A
single error is corrected and pulses ``header_corrected``. A double error
flushes the port's committed frames in the next cycle without a commit:

- every committed frame that is not yet granted is lost, the one whose header
  failed included, and so is a frame whose header write is pending,
- ``header_double`` pulses with ``frames_lost``, the number lost,
- the head moves to the first slot that is not committed, which is the open
  frame's slot or else the write pointer, and the committed count goes to zero,
- the free pointer moves there at once when the reader is idle. A stream in
  progress finishes normally, and the free pointer moves at its end.

The port then runs on with exactly the free space that it would have had if
the lost frames had been read. The extra cycle of a header read does not
delay a backlog, because the read at a grant ends three cycles later and
every frame takes at least eight.

Injection
~~~~~~~~~

Point 2 flips a bit of a data word, the close word included, at the RAM
write after its parity is made. Word 0 is the first word of a frame, written
from idle, word 1 an ``eop`` or close word, word 2 any data word, and word 3
data word ``index`` (0 at the first word) of the first frame that starts
after the arm and reaches that index. Point 3 flips bit ``bit`` (kind 10) or
bits ``bit`` and ``bit`` + 1 (kind 11) of the next header slot written, after
its code is made. A kind that the word does not hold flips nothing, and the
buffer disarms at the selected word all the same.

The pipe decodes the flip mask (``inject_mask``) once for its four buffers
and both points, since only one port is ever armed. The mask is zero for a
kind that the armed point's word does not hold. Each buffer applies it after
the write mux, so the writer's decision does not pass through it twice. The
decode is not registered, because a register would act one cycle after the
arm and disarm.
``inject_done`` pulses in the cycle after the write. The buffer then ignores
the register until ``armed`` has cleared.

Note that a flipped header slot of a frame that becomes the head straight
from its commit is never read and has no effect.

Size and timing
~~~~~~~~~~~~~~~

The three units were synthesized alone and placed out of context with
``make ooc`` at 117 MHz. The sizes are cells of the synthesized netlist
(LUT4 + 2 x CCU2C), against the same flow on the units of release 1.4.

================ =============== ============ ================================
Unit             LUT4 + 2 CCU2C  Flip-flops   Fmax routed
================ =============== ============ ================================
``port_buffer``  770 -> 1,085    391 -> 475   139.1 MHz (seed 1)
``rx_stage``     84 -> 155       150 -> 167   214.1 MHz (seed 1)
``pipe_arbiter`` 759 -> 780      277 -> 330   158.9 MHz (seed 1)
================ =============== ============ ================================

The buffer's figure leaves out the flip-mask decode and the age's check
bits, which the pipe makes once for four buffers. With them in the buffer it
was 1,247 cells and 500 flops. The header decode takes about 80 LUTs and the
flip at the write about 75. Synthesized as a whole, a pipe went from 14,242
to 14,048 LUT4, much less than four times the buffer's own saving, because
the flattened pipe already merged the four identical mask decoders. Note that
abc9 moves these counts by up to 80 LUTs per buffer between equivalent forms
of the same logic, so a saving smaller than that is not worth a change.

The worst path of the buffer runs from the write pointer through the
underrun compare and the writer's decision into the RAM's write data, with
one LUT for the flip at its end. Release 1.4 reached 156.8 MHz on seed 1.

Cut-through threshold
~~~~~~~~~~~~~~~~~~~~~

A maximum frame of 191 beats is written at one word per 64 ns and read at one
word per 80/7 ns. Reading may start once 191 x 64 - 190 x 11.43 = 10.05 us of
it is written, which is 157 words. The threshold register counts bytes and
clamps at 1,280 bytes (160 words) from below, so a reader started at the
threshold never catches the writer of a frame that arrives at line rate. The
buffer compares words written with ceil(threshold / 8), and a threshold of
2,047 bytes or more turns cut-through off.

Receive events
~~~~~~~~~~~~~~

======================= ====================================================
Event                   Counted when
======================= ====================================================
``rx_frame``            an ``eop`` word without error bits is read from the
                        receive FIFO, whatever becomes of the frame
``rx_bytes``            with ``rx_frame``, 8 x words - ``empty``
``rx_fcs_error``        an ``eop`` word with ``fcs_err``
``rx_length_error``     an ``eop`` word with ``len_err``
``rx_error``            an ``eop`` word with ``rx_err``, or a frame cut
                        before its grant
``rx_full_drop``        a first word finds the buffer full
``rx_clock_loss``       ``rx_lost`` rises
``rx_aborted``          a granted frame ends with ``err`` from the buffer,
                        unless a failed check ended it
``internal_error``      a word that failed its receive FIFO check is taken
======================= ====================================================

A frame is cut when its receive FIFO goes down (clock loss or receive reset),
a ``sop`` word arrives before its ``eop``, or its 191st word is not an ``eop``.
A frame cut before its grant is rewound and counts ``rx_error``. A frame cut
after its grant is closed in place and counts ``rx_aborted`` instead.

Arbiter
-------

A port is a candidate when its buffer reports an eligible head, its egress
transmit domain is out of reset (``tx_ready``) and its TX FIFO has room. Among
the candidates the arbiter grants the head whose first word was written
earliest. The ages are 32-bit cycle counts compared modulo 2^32, and equal
ages go to the lower port.

A grant is registered in the cycle after the channel is free and a candidate
exists. The descriptor leaves four cycles after the grant and the first data
beat follows it. The channel frees in the cycle the buffer issues the read of
the frame's last word, three cycles before that word leaves the arbiter. A
successor that is ready at that point therefore follows its predecessor after
exactly one idle beat. The descriptor waits one cycle more than it did
before the port buffer registered its RAM output for the word check, so that
it still leaves just ahead of the first beat.

The arbiter makes the descriptor beat's parity in that extra cycle, from the
registered beat with ``valid`` and ``desc`` set. Port beats pass with the
parity that their buffer made. A port that is not granted drives a beat of
zeros, whose parity is zero, so the OR of the four beats keeps it.

================= ============================================================
Descriptor field  Value
================= ============================================================
``ingress``       card port of the buffer (4 x INDEX + p)
``egress``        paired card port
``early``         the head was not committed when it was granted
``length_valid``  not ``early``
``length``        bytes without FCS from the header slot, zero when early
``timestamp``     pipe cycle counter in the grant cycle
================= ============================================================

TX FIFO reservation
~~~~~~~~~~~~~~~~~~~

A grant must not depend on words that are still in the 56-cycle path from the
arbiter to the egress. The arbiter keeps, per egress port, the count of words
reserved and not yet written.

- A grant adds 192.
- The egress releases one word for every word it writes, and with the frame's
  last word the rest of the 192. A frame whose descriptor arrives with
  ``dropped`` set releases all 192 at once.
- A port has room when ``tx_free`` minus the reserved count is at least 192.

Since ``tx_free`` drops by the words written and the reserved count drops by
the same words, the room is exact while a frame is written. The release
reaches the count one cycle after the write, so the room can only be
understated for a cycle.

In the case that fixed this rule, only port 0 has a backlog and its TX FIFO
holds 321 words. A 55-beat frame is granted once one word has drained (free
192, reserved 0). Fifty-seven cycles later about ten more words have drained,
but the reserved count still holds 192 minus the words written, so the room is
near 10 and the following 191-beat frame waits. Without the reservation it
would be granted against 202 free words while 55 words are still on their way.

Egress
------

The egress registers the shifter's output, learns the egress port and the
``dropped`` bit from each descriptor and writes every data beat into that
port's TX FIFO as a ``tx_word_t``. Descriptors and bubbles are never written.
A frame is written only if ``tx_ready`` was set at its first word and stays
set. The TX FIFO ignores writes while its sides are in reset, and a frame that
lost its start there would arrive without ``sop``.

======================= ====================================================
Event                   Counted when
======================= ====================================================
``tx_frame``            the ``eop`` word of a frame is written without ``err``
``tx_bytes``            with ``tx_frame``, 8 x words - ``empty``
``tx_error``            the ``eop`` word is written with ``err``
======================= ====================================================

TX FIFO word
~~~~~~~~~~~~

The egress writes the 82-bit ``tx_word_t``. The beat's data, ``sop``,
``eop``, ``empty`` and ``err`` go into bits 70:0 apart from bit 64, and both
copies (bits 76:72 and 81:77) are {``sop``, ``eop``, ``empty``} of the same
beat.

The two parity bits are carried over from the beat that the shifter made,
not folded again from the data, so a data bit that flips between the shifter
and the TX FIFO still fails the check in the transmit MAC. Only the sideband
differs between the two words. ``valid`` (odd) and ``desc`` (even) are not
written, and each of ``sop``, ``eop``, ``empty[2:0]`` and ``err`` sits at a
position of the other class in the TX FIFO word. With m the XOR of those six
bits:

- ``parity_odd`` (bit 71) = beat ``parity[1]`` ^ ``valid`` ^ m,
- ``parity_even`` (bit 64) = beat ``parity[0]`` ^ ``desc`` ^ m.

Injection point 5 flips a bit of the word as it is written. Only words that
are written count, for egress port ``port`` of the pipe. Word 0 is the next
``sop`` word, word 1 the next ``eop`` word, word 2 the next word written, and
word 3 data word ``index`` (0 at ``sop``) of a frame whose descriptor came
while armed. The data, ``sop``, ``eop``, ``empty[0]``, ``err`` and both
parity kinds flip that bit of the word. The copy kind flips a bit of copy 1
(``bit`` 2 ``sop``, 3 ``eop``, 4 ``empty[0]``, other values nothing). The
``valid``, ``desc`` and header kinds flip nothing. ``inject_done`` is high
for one cycle with the write, and the egress ignores the injection register
in that cycle, because the register clears ``armed`` one cycle later.

Count record
~~~~~~~~~~~~

The patch's count record (entry and received length) waits in one register
while its valid bit walks 5 flops, the shifter's latency, and the egress
registers it with the beat it came with. Records leave the patch at least 10
cycles apart, so the held entry and length never change before the egress
has taken them, and a simulation assertion in the pipe reports a record that
comes within 5 cycles of the one before. The delay takes 29 flops a pipe
instead of 120. Seed 1 of runs 38 and 39 stalled in the placer's
legalisation of pipe A's egress strip, moving the 120 delay flops and the
bus request flops of the targets there back and forth. The egress passes it to the counter unit as ``update`` exactly
when the beat is the last data beat of an open frame and is written without
``err``, which is the condition of ``tx_frame``. A frame whose last word is
lost to a transmit port that is not ready is therefore never counted.

The record meets the shifter's last beat only because every span is a whole
number of words. The shifter moves a frame's ``eop`` one beat earlier when
the lanes of the last input beat do not exceed the span's lane shift, and an
SRH is always (Hdr Ext Len + 1) x 8 bytes long, so that shift is zero. A
simulation assertion in the egress reports a record that does not arrive with
the last beat of an open frame.

Start token
~~~~~~~~~~~

The transmit MAC starts a frame when it holds a start token and two words. The
token must not let the MAC run into the deletion bubbles of a frame with a
span. A pipe beat takes 80/7 ns and a byte on the wire 8 ns. With b bubble
cycles still to come (``bubbles_left``) and w bytes already written, the MAC
cannot underrun if the bubbles pass before the preamble and the written bytes
are sent, which is 10 b < 7 (8 + w).

A margin of four pipe cycles (46 ns) is added, and the token is issued in the first
cycle in which

  10 (b + 4) < 7 (8 + w)

where w counts the bytes written before that cycle. The margin covers the
data word reaching the MAC later than the token. Both cross as Gray counts
through two tx flops, but the write pointer can be one tx cycle later than the
token count, and the MAC reads its FIFO two words ahead of the wire. Those
are 3 tx cycles (24 ns), which is within the margin. A frame without a span
has b = 0, and 40 < 56 holds at its first word, so its token goes with the
first word. A token that is still pending at the ``eop`` goes with it.

For the largest deletion (a 1,456-byte SRH behind 54 bytes) the margin moves
the token 4 cycles later, which adds 46 ns to that frame's latency.

Counter unit
------------

Each pipe keeps a packet count and a byte count for every format-table entry
in a RAM of 4,096 words of 72 bits (``counter_memory``). A word holds the byte
count in bits 71:32 and the packet count in bits 31:0. The RAM has one write
port and one read port, and yosys maps it to 16 DP16KD. Its contents and
everything that leads to a write follow the card reset only. The pipe reset
clears the bus side of the unit.

================ ====== ======================================================
Port             Dir    Use
================ ====== ======================================================
``clk``          in     pipe clock
``rst_n``        in     pipe reset, bus input stage and ack
``card_rst_n``   in     card reset, RAM pipeline, sweep, snapshot and command
                        register
``update``       in     ``count_record_t`` from the egress, at least 10 cycles
                        apart
``bus_*``        in/out pipe register bus
``sweep_active`` out    a sweep is in progress, to ``REG_STATUS`` bits 25:24
================ ====== ======================================================

Read-modify-write
~~~~~~~~~~~~~~~~~

An update or a CPU command waits in a hold register of its own (one each) and
is issued from there into a four-stage pipeline.

===== ======================================================================
Stage Work
===== ======================================================================
1     entry registered, RAM read address
2     RAM output
3     word registered in the fabric, snapshot loaded for a command
4     sum registered (packets + 1, bytes + length) or zero for a clear,
      written at the end of the stage
===== ======================================================================

The word is registered between the RAM and the adders, and the sum between
the adders and the RAM, so neither the block-RAM output delay nor the 40-bit
carry chain shares a cycle with the other. An update that finds its entry
free enters the hold in the cycle it arrives, stage 1 two cycles later, and is
written at the end of stage 4, 5 cycles after it arrived.

An operation is held while an operation on the same entry is in stage 1, 2
or 3. An operation that enters stage 1 while the other is in stage 4 reads the
RAM in the cycle after the write, so it sees the new word. The RAM therefore
never reads and writes one address in the same cycle and carries
``no_rw_check``, which keeps yosys from adding a bypass. Updates go before
commands. Since updates are at least 10 cycles apart and an update stays
in the pipeline for 4 cycles, an update waits at most 3 cycles (behind a
command of the same entry) and is written at most 8 cycles after it reaches
the unit, inside the 9 that the specification allows.

A plain read goes through the pipeline but writes nothing. A read-and-clear
writes zero in stage 4. An update of the same entry that reaches the unit in
any cycle is therefore either in the word that the snapshot took or in the
word after the clear.

Commands and snapshot
~~~~~~~~~~~~~~~~~~~~~

===================== ====== =================================================
Register              Offset Content
===================== ====== =================================================
PIPE_CNT_COMMAND      0x040  write: bits 11:0 entry, bits 17:16 operation.
                             Read: entry and operation of the last command
                             performed, bit 31 sweep in progress
PIPE_CNT_PACKETS      0x044  packet count of the snapshot
PIPE_CNT_BYTES        0x048  byte count bits 31:0 of the snapshot
PIPE_CNT_BYTES_HIGH   0x04C  bits 7:0, byte count bits 39:32 of the snapshot
===================== ====== =================================================

A read (operation 0) or read-and-clear (1) is acknowledged in the cycle after
stage 3 has loaded the snapshot and the command register. The ack comes 5
cycles after ``bus_req``, or up to 9 when an update of the same entry is
issued just ahead of the command. A clear-all (2), a reserved operation (3) and
any command while a sweep runs are acknowledged one cycle after ``bus_req``,
like every other access of the unit. The reserved operation and a command
during a sweep change nothing, and the command register keeps the last
command performed.
Writes to the three snapshot registers are acknowledged and ignored.

The ack that a command owes is kept on the pipe reset. A command already in
its hold when the pipe reset asserts is still performed, but its ack is
dropped, so it can never answer a later access.

Sweep
~~~~~

The sweep writes zero to words 0 to 4,095 in that order, one in each cycle in
which stage 4 does not write. It starts at the release of the card reset and
at a clear-all, and ``sweep_active`` is set from the reset or from the
clear-all's ack until the last word is written.

- An update issued while the sweep runs is applied when its entry is below the
  sweep's next word, which has been cleared already, and dropped otherwise,
  because the sweep will clear that word.
- A clear-all cancels the writes of the operations in stages 1 to 3 and stops
  the issue in its own cycle. Those writes would otherwise land behind the
  sweep and bring back counts it had cleared. The write in stage 4 completes
  before the sweep's first word.
- Every applied update takes one write cycle from the sweep, and nothing else
  delays it, so a sweep under traffic at the minimum spacing meets the bound
  of the interface (see "Counters per local SID" in :doc:`interface`).

The card reset's sweep runs beside the format table's scrub and ends in the
same cycle, 4,096 cycles after the release. No frame can hit an entry before
``table_ready`` rises, so no update meets it. A pipe reset does not touch the
sweep, and a sweep in progress runs on with its status bit set.

Size and timing
~~~~~~~~~~~~~~~

The unit was synthesized and placed alone with the pipe clock target of
117 MHz. ``make ooc UNIT=counter_unit FREQ=117`` synthesizes it (with
``-nowidelut -cmp2softlogic``), but its static placer does not converge on the
16 RAMs, as with the locator match (the RAM overlap stayed at 50 % for about
8 minutes before we stopped it). The netlist was therefore placed with
``--placer heap``.

===================== ========================================
Figure                Value
===================== ========================================
LUT4                  388
CCU2C                 48
Flip-flops            445
Block RAM             16 DP16KD
Fmax, routed, seed 1  174.73 MHz against 117 MHz
Fmax, seeds 2 and 3   181.16 and 169.95 MHz
===================== ========================================

The worst path runs from the update hold through the entry compares against
stages 1 to 3 into the enable of the hold. The adders and the RAM output
have more slack.

Registers
---------

The pipe answers at its base (0x1000 for pipe A, 0x2000 for pipe B). Writes
to 0x4000 plus an offset reach both pipes, and reads there are answered by
pipe A only. Every access is acknowledged one cycle after ``bus_req``.

===================== ======= ===== =========================================
Register              Offset  Reset Content
===================== ======= ===== =========================================
``PIPE_STATUS``       0x000         bit 0 ``table_ready``, bits 7:4
                                    ``rx_lost`` of ingress ports 0 to 3,
                                    bits 11:8 ``tx_ready`` of egress ports 0
                                    to 3
``PIPE_CUT_THROUGH``  0x004   1280  threshold in bytes, 11 bits. A write
                                    below 1,280 stores 1,280, and a write of
                                    2,047 or more stores 2,047 (store and
                                    forward).
``PIPE_EXC_ACTION``   0x008   0     bits 8:1 by cause code, 1 forwards the
                                    frame untouched. Bit 0 reads zero.
===================== ======= ===== =========================================

Sizes
-----

================================= ===========================================
Quantity                          Size
================================= ===========================================
Buffer                            2,048 x 72 bits, 8 DP16KD per port
Per-SID counters                  4,096 x 72 bits, 16 DP16KD per pipe
Entries per maximum frame         192 (header slot and 191 words)
Frames in a buffer                at most 227 (9 entries per minimum frame),
                                  so the committed count has 8 bits
Reserved words per egress port    at most 512, since a grant needs room of 192
                                  on a FIFO of 512
Pipe cycles from grant to         4
descriptor
================================= ===========================================
