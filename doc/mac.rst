MACs and clock-domain FIFOs
===========================

Each of the eight ports has a receive side (``rx_port``) and a transmit side
(``tx_port``). The receive side turns RGMII bytes into 71-bit receive words
and hands them to the pipe through a 16-word asynchronous FIFO. The transmit
side takes 72-bit words from the pipe into a 512-word asynchronous FIFO and
sends them as RGMII bytes. The crossing and reset primitives in
``rtl/common`` are shared by the rest of the image.

Receive port
------------

The IDDRX1F outputs are registered once in ``rx_clk``. The byte is
``{rxd_fall, rxd_rise}``, RX_DV is ``rx_ctl_rise`` and RX_ER is
``rx_ctl_rise ^ rx_ctl_fall``.

- A frame starts with one to seven 0x55 bytes and the SFD (0xD5). Eight or
  more preamble bytes, a missing preamble or any other byte makes the MAC
  ignore the frame up to the next idle byte. A gap of one idle byte is enough.
- The FCS and every byte after the SFD go through the CRC-32, and the frame is
  good when the register ends at the residue 0xDEBB20E3.
- Data bytes leave through a four-byte hold-back, so the FCS never reaches
  the FIFO. A complete word is written when the first byte of the next word
  arrives or the frame ends, because only then is ``eop`` known.
- Lane 0 sits in ``data[63:56]``. Unused lanes of the eop word are zero.

``rx_enable`` and the FIFO state are sampled at the SFD, so a frame is taken
or ignored whole. After a reset the MAC waits for an idle byte before it
looks for a preamble.

The status bits are set on the eop word only.

=========== ===============================================================
Bit         Set when
=========== ===============================================================
fcs_err     the CRC register does not end at the residue
len_err     fewer than 64 bytes with FCS, or the frame was cut as oversize
rx_err      RX_ER seen while RX_DV was high, or the FIFO overflowed
=========== ===============================================================

A frame is cut when its 1,523rd data byte leaves the hold-back (1,527 bytes
with FCS). The eop word then holds bytes 1,521 and 1,522 (``empty`` 6) with
``len_err``, and the rest is dropped up to the next idle. A frame that ends
within four bytes of the SFD has no data. It is written as one word with
``sop``, ``eop``, ``empty`` 7 and ``len_err``.

The MAC writes only while the FIFO shows at least one free word beyond the
write in flight. When it cannot write, it drops the rest of the frame and owes
an eop word with ``rx_err``, which goes out as soon as there is room. This
cannot happen while the pipe keeps reading, because the pipe drains a word in
11.4 ns and the MAC fills one every 64 ns.

Receive-clock monitor
---------------------

A three-bit counter runs on ``rx_clk`` and its top bit, which changes every
32 ns, is synchronized into ``pipe_clk``. A plain toggle would change every
8 ns and alias against the 11.4 ns sampling clock. The counter and the
detector are reset by ``monitor_rst_n`` only, never by the port's own reset.

========================== ========= ====================================
Event                      Cycles    Time at 87.5 MHz
========================== ========= ====================================
Normal interval of edges   3 or less 34 ns
Loss: no edge for          88        1.006 us
Steady: no gap longer than 8         91 ns
Recovery: steady for       875       10.0 us
========================== ========= ====================================

``rx_lost`` rises after 88 pipe cycles in a row without an edge. While it is
high, a run of 8 cycles without an edge restarts the steady count, and
``rx_lost`` falls after 875 steady cycles. The monitor
assumes the 125 MHz RXC of gigabit operation. A 25 MHz RXC would never count
as steady.

Transmit port
-------------

The pipe writes words and, for each frame, one start token. Tokens are
counted in an eight-bit counter whose Gray code crosses to ``tx_clk``. The
MAC starts a frame when a token is waiting, the head word carries ``sop``,
and either a second word is behind it or the head is the eop word. It then
sends:

- seven 0x55 bytes and the SFD,
- the data bytes, with zero bytes up to 60 in all,
- the FCS, inverted when the eop word carries ``err``,
- at least 12 idle bytes before the next preamble.

TX_CTL carries TX_EN on both edges, and TX_ER is never asserted. An aborted
frame is marked by its inverted FCS alone.

If the next word is missing when the current one is sent (an underrun), the
FCS follows at once, inverted, and the remaining words of that frame are
popped and dropped up to its eop word. A frame cut by a tx reset or by a
reset of the pipe side also gets an inverted FCS. A frame that is still in
its preamble is simply stopped, because the PHY has seen no SFD. ``tx_rst_n``
is resampled by two flops without reset, so the MAC and the read side of the
FIFO see the reset synchronously in ``tx_clk``.

Asynchronous FIFO
-----------------

``async_fifo`` keeps a binary and a Gray pointer on each side. Only the Gray
pointers and two flag bits per side cross. The read side has two output
stages, the RAM register and ``rd_data``, because the DP16KD clock-to-output
time (4.3 ns) leaves no room for logic at 167 MHz. Both FIFOs use the same
code.

====== =========== ============ ==========================================
FIFO   Words       RAM_STYLE    Mapping (synthesis log)
====== =========== ============ ==========================================
rx     16 x 71     distributed  18 TRELLIS_DPR16X4
tx     512 x 72    block        2 DP16KD in 36-bit mode, via
                                ``$__PDPW16KD_``
====== =========== ============ ==========================================

``wr_free`` is registered. It counts requested writes up to the previous
cycle and the read pointer as last synchronized, so it never exceeds the true
free space. ``wr_ready`` and ``rd_ready`` are high only while both sides run.
Writes are ignored and the read side shows no data otherwise.

Reset sequence
~~~~~~~~~~~~~~

Each side has its own reset (``wr_rst_n``, ``rd_rst_n``) and a small state
machine in ``fifo_handshake``. It publishes two flags, ``up`` and ``run``.

============ ====== ====== ===============================================
State        up     run    Leaves when
============ ====== ====== ===============================================
down         0      0      the other side shows run low, then clears
cleared      0      0      next cycle
wait         1      0      the other side shows up in three samples in a row
run          1      1      the other side shows up low, back to down
============ ====== ====== ===============================================

Every sequence therefore runs the same way:

1. A side is reset, or sees the other side drop ``up``, and stops.
2. Its pointers keep their value until it sees the other side stopped. Only
   then are they cleared, so a Gray pointer never jumps while the other side
   moves. The pointers have no reset for this reason.
3. A side raises ``up`` one cycle after clearing and runs once the other
   side is up too. The three samples cover the one cycle between the other
   side's clear and its ``up``.

The synchronizer of the other side's ``run`` resets to one. A side that has
just left its own reset waits for a fresh sample rather than trusting a
value from before it.

In ``rx_port`` the rx side is reset by ``rx_arst_n`` or ``rx_lost``,
asserted asynchronously because RXC may be absent and released after two
``rx_clk`` edges. The pipe side is reset by ``pipe_rst_n`` and by
``rx_lost`` through one pipe flop. When RXC stops, the pipe side goes down as
soon as ``rx_lost`` rises and waits there. The rx side clears once RXC is
back and the loss is over. Words written before the loss may still be read
until the pipe side goes down, and they are the genuine words of the open
frame. The port buffer must close or rewind that frame when ``fifo_ready``
falls, which covers the loss, an rx soft reset and a pipe reset alike.

In ``tx_port`` the write side is reset by ``pipe_rst_n`` and the read side
by the resampled ``tx_rst_n``. The token counts are cleared by the same
handshake pulses as the pointers.

Clock crossings
---------------

Names are hierarchical below the port instance. ``meta`` is the first flop
of each synchronizer.

========================================= ========== ========== ==========
Source register                           From       To         Kind
========================================= ========== ========== ==========
``fifo.write_gray[4:0]``                  rx_clk     pipe_clk   Gray bus
``fifo.read_gray[4:0]``                   pipe_clk   rx_clk     Gray bus
``fifo.write_handshake.{up,run}``         rx_clk     pipe_clk   flags
``fifo.read_handshake.{up,run}``          pipe_clk   rx_clk     flags
``monitor.activity[2]``                   rx_clk     pipe_clk   level
``monitor.rx_lost``                       pipe_clk   rx_clk     async reset
``rx_arst_n`` (input)                     any        rx_clk     async reset
``monitor_rst_n`` (input)                 pipe_clk   rx_clk     async reset
``rx_enable`` (input)                     reg_clk    rx_clk     level
``fifo.write_gray[9:0]``                  pipe_clk   tx_clk     Gray bus
``fifo.read_gray[9:0]``                   tx_clk     pipe_clk   Gray bus
``issued_gray[7:0]``                      pipe_clk   tx_clk     Gray bus
``fifo.write_handshake.{up,run}``         pipe_clk   tx_clk     flags
``fifo.read_handshake.{up,run}``          tx_clk     pipe_clk   flags
``tx_rst_n`` (input)                      any        tx_clk     level
RAM write port to read register           wr_clk     rd_clk     RAM
========================================= ========== ========== ==========

The Gray buses are the ones whose routed skew must stay under one period of
the receiving clock (8 ns for rx_clk and tx_clk, 11.4 ns for pipe_clk). They
land on ``sync_write_gray.meta``, ``sync_read_gray.meta`` and
``sync_tokens.meta``. The ``up`` and ``run`` flags change one at a time except
when a running side goes down, and any mix seen then is also a stopped
state. The RAM path needs no bound, because a word is read only after its
pointer has crossed.

Results
-------

Out of context, seed 1, from ``make ooc UNIT=<unit> FREQ=167`` at commit
acc6199, so every clock, ``pipe_clk`` too, is constrained at 167 MHz:

========= ======= ====== ============ ======== ============ ============
Unit      LUT4    CCU2C  FF           RAM      Fmax rx/tx   Fmax pipe
========= ======= ====== ============ ======== ============ ============
rx_port   413     32     494          18 DPR   170.5 MHz    240.1 MHz
tx_port   414     26     366          2 DP16KD 193.8 MHz    222.3 MHz
========= ======= ====== ============ ======== ============ ============

With the synthesis before commit acc6199 (no ``-cmp2softlogic``) and
``pipe_clk`` at 117 MHz, ``rx_port`` reached 193.7 MHz and ``tx_port``
196.2 MHz on their line clocks.
