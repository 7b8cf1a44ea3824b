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

Port buffer
-----------

The buffer of a port is 2,048 words of 72 bits, which is one receive FIFO word
(``rx_word_t``) per entry. Yosys maps it to eight DP16KD in the 2048 x 9
configuration, with one write port and one read port. Yosys does
not infer a DP16KD with a read port shared by the write side, so the buffer
has exactly one read port and everything the reader needs goes through it.

Every frame takes one header slot followed by its words. At commit the writer
fills the slot with the frame's length in bytes (bits 10:0) and the cycle in
which its first word was written (bits 42:11). A maximum frame therefore takes
192 entries, which is the same figure as ``TX_RESERVE``.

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
- Words that arrive outside a frame are dropped.

Before a rewind the writer withdraws the frame from the arbiter and waits two
cycles. A grant that was already on its way in those cycles finds the frame
and turns the rewind into a close in place. Without the wait, a grant could
reach a frame that no longer exists.

Close in place
~~~~~~~~~~~~~~

A granted frame is never rewound. It ends in one of three ways when it goes
wrong.

- Its ``eop`` word carries an error bit. The writer stores it as it came, and
  the reader sends it into the pipe with ``err``.
- It is cut. The writer stores an ``eop`` word with ``rx_err`` and zero data
  at the write pointer.
- The reader needs a word that has not been written. The reader ends the frame
  itself with an ``eop`` beat with ``err`` and zero data, and frees the buffer
  up to that address. The writer suppresses any write in that cycle and drops
  the rest of the frame up to its ``eop``.

Each of these counts ``rx_aborted`` once. The reader compares its address with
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
happens only when a commit and a grant meet in the same cycle.

An uncommitted head is eligible once ``cut_through_words`` words of it are
written. The reader then follows the writer and ends the frame at the address
of its ``eop`` word, which the writer reports when it stores it.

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
``rx_aborted``          a granted frame ends with ``err`` from the buffer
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
exists. The descriptor leaves three cycles after the grant and the first data
beat follows it. The channel frees in the cycle the buffer issues the read of
the frame's last word, two cycles before that word leaves the arbiter. A
successor that is ready at that point therefore follows its predecessor after
exactly one idle beat.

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
Entries per maximum frame         192 (header slot and 191 words)
Frames in a buffer                at most 227 (9 entries per minimum frame),
                                  so the committed count has 8 bits
Reserved words per egress port    at most 512, since a grant needs room of 192
                                  on a FIFO of 512
Pipe cycles from grant to         3
descriptor
================================= ===========================================
