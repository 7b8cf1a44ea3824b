Interface of the C-SID endpoint image
=====================================

The management CPU reaches the image through one SPI slave port in the 25 MHz
register domain. Registers at 0x0000 to 0x0FFF live in that domain and answer
at once. Addresses 0x1000 to 0x4FFF belong to the pipes and the statistics
unit in the 87.5 MHz pipe domain and are reached through a bridge. Everything
that configures the receive and transmit domains (port enables, soft resets)
is held in register-domain flops and used there as a quasi-static level, so
no access ever waits on a receive clock.

Pins
----

The ball and bank plan is in :doc:`pins`. In short:

================= ===== ======= ===============================================
Signal            Dir   Bank    Use
================= ===== ======= ===============================================
RGMII port 0..7   io    7 6 2 3 12 pins a port, ports 0 to 3 left, 4 to 7 right
MDC_F, MDIO_F     o, io 7       front PHY management
MDC_H, MDIO_H     o, io 2       host PHY management
PHY_RST_F_N/H_N   o     7, 2    PHY resets, low for 10 ms after power-on
PHY_INT_F_N/H_N   i     7, 2    PHY interrupts, active low
SPI_SCK           i     0       CPU SPI clock, up to 5 MHz, mode 0
SPI_CS_N          i     0       CPU chip select
SPI_MOSI          i     0
SPI_MISO          o     0       driven while SPI_CS_N is low
IRQ_N             o     0       low while an enabled interrupt is pending
CARD_RESET_N      i     1       resets every domain
RELOAD_N          o     1       wired to PROGRAMN
FLASH_CS_N        o     8       configuration flash, CSSPIN
FLASH_MOSI        o     8
FLASH_MISO        i     8
MCLK              o     8       flash clock through USRMCLK
================= ===== ======= ===============================================

SPI protocol
------------

A transfer starts with SPI_CS_N falling. The CPU sends an 8-bit opcode and a
16-bit address, then on a write 32 data bits, or on a read one turnaround byte
after which it clocks in 32 data bits. All fields are MSB first. Opcode 0x02
writes and 0x03 reads. Any other opcode is ignored and MISO shifts out zeros
after the status byte. Bits after the last data bit are ignored.

A write takes effect when its last data bit is sampled. A read is issued when
the last address bit is sampled and its data appear after the turnaround byte.
A transfer cut short by SPI_CS_N rising does nothing.

While the opcode is shifted in, MISO shifts out a status byte that reports the
last access that completed:

===== =====================================================================
Bit   Meaning
===== =====================================================================
7:4   1010, so a stuck or missing MISO is seen at once
3     0
2     refused (wrong key, flash command not allowed, busy resource,
      format table not ready)
1     unmapped address
0     time-out (no answer from the pipe domain)
===== =====================================================================

The same three bits collect in REG_ERROR. A read that is refused, unmapped or
timed out returns 0xFFFFFFFF.

Timing
~~~~~~

SCK, CS_N and MOSI pass two-flop synchronizers clocked at 25 MHz (40 ns), and
SCK is never used as a clock. A rising edge of SCK is seen 2 or 3 register
cycles after it happens. In that cycle MOSI is taken from its own synchronizer,
and the MISO register moves to the next bit one cycle later. So MISO bit n+1
appears after the SCK rising edge at which the master sampled MISO bit n and
the slave sampled MOSI bit n.

The budget is derived at 5 MHz (100 ns high, 100 ns low). Figures marked
*assumed* are not from a measurement or a data sheet of the final parts.

==================================================== ===========
Item                                                 Value
==================================================== ===========
SCK rising edge to MISO change, earliest             80 ns
SCK rising edge to MISO change, latest (3 cycles of
synchronizer plus register, 160 ns, and 10 ns clock
to pad, *assumed*)                                   170 ns
Next SCK rising edge                                 200 ns
Board delay, *assumed*                               2 ns
Master MISO setup, *assumed*                         10 ns
Setup margin                                         18 ns
Master MISO hold, *assumed*                          5 ns
Hold margin (80 ns less 5 ns)                        75 ns
==================================================== ===========

The master must also meet these rules:

- SCK high and low for at least 80 ns each, so every edge is sampled twice.
- MOSI stable from the SCK rising edge until 90 ns after it. A mode 0 master
  that changes MOSI on the falling edge meets this at 5 MHz.
- At least 200 ns from SPI_CS_N falling to the first SCK rising edge, so that
  the status byte is loaded (latest 170 ns).
- SPI_CS_N high for at least 1.6 us between transfers. A posted write to the
  pipe domain finishes within 1.3 us of its last bit, and only then is its
  status in the next status byte.

Read through the bridge
~~~~~~~~~~~~~~~~~~~~~~~

A read of the pipe domain is issued at the rising edge that takes the last
address bit, and its data must be loaded by the edge that takes the last
turnaround bit. At 5 MHz that is 8 SCK periods, 1.6 us or 39 register cycles
after one cycle of detection jitter. The bridge gives up after 32 register
cycles (1.28 us) and the read returns 0xFFFFFFFF with the time-out bit.

The request crosses as a two-bit Gray sequence number with the address and
data held in register-domain flops that settle one cycle before the number
moves. The pipe side turns it into a one-cycle ``bus_req`` and waits at most
20 pipe cycles (229 ns) for ``bus_ack``. It then returns the data with the
sequence number it served, and the register side accepts only an answer that
carries the number of the access it is waiting for. An answer to an abandoned
access is therefore dropped. A normal read takes about 13 register cycles (estimated from the synchronizer
and window delays).

Writes are posted. The SPI transfer does not wait for them, and their outcome
reaches REG_ERROR and the next status byte. A broadcast write (0x4000 to
0x4FFF) is answered by both pipes on the one ack line, so the bridge always
waits the full 20-cycle window for it. It reports a time-out when no ack came
or when either pipe was in reset at the time.

The pipe side of the bridge is reset only by the card reset. If the pipe clock
stops, the register side times out and moves on. The held address can then
change while the stopped side samples it, but the pipe-domain targets are held
in reset until their clock is back, so such an access is ignored.

Register map
------------

Offsets of the register domain are in the package ``csid_pkg``. All registers
are 32 bits. Unused bits read zero and ignore writes. A write to a read-only
register is ignored without an error. Addresses not listed are unmapped.

================ ====== ====== ============================================ ==========
Register         Offset Access Bits                                         Reset
================ ====== ====== ============================================ ==========
REG_ID           0x000  R      0xC51D0008                                   0xC51D0008
REG_VERSION      0x004  R      31 golden image, 15:0 build number           build
REG_SCRATCH      0x008  RW     31:0                                         0
REG_STATUS       0x00C  R      23:16 rx_lost, 15:8 rx in reset, 7           \-
                               statistics in reset, 6 tx in reset, 5:4 pipe B, A in
                               reset, 3:2 table_ready B, A, 1 pipe PLL
                               lock, 0 tx PLL lock
REG_ERROR        0x010  W1C    2 refused, 1 unmapped, 0 time-out            0
REG_SOFT_RESET   0x014  RW     15:8 rx[7:0], 3 statistics, 2 tx, 1 pipe B,  0
                               0 pipe A
REG_IRQ_STATUS   0x018  R/W1C  4 flash done, 3 watchdog warning, 2 rx_lost  0
                               changed (all W1C), 1 host PHY interrupt,
                               0 front PHY interrupt (live levels)
REG_IRQ_ENABLE   0x01C  RW     4:0, one per REG_IRQ_STATUS bit              0
REG_PORT_ENABLE  0x020  RW     7:0 receive enable per port                  0xFF
REG_PHY_CONTROL  0x030  RW     1 host PHY reset, 0 front PHY reset          0
REG_PHY_STATUS   0x034  R      5 host PHY in reset, 4 front PHY in reset,   \-
                               2 power-on hold, 1 host, 0 front interrupt
MDIO front cmd   0x040  RW     29:28 op (01 write, 10 read), 25:21 PHY      0
                               address, 20:16 register, 15:0 write data
MDIO front data  0x044  R      31 busy, 15:0 read data                      0
MDIO host cmd    0x048  RW     as 0x040                                     0
MDIO host data   0x04C  R      as 0x044                                     0
REG_WDOG_KICK    0x050  W      WDOG_KEY 0x5A17C0DE restarts the watchdog    \-
REG_WDOG_STATUS  0x054  R      31 armed, 30 past half time, 25:0 register   armed
                               cycles left
REG_RELOAD       0x058  RW     write RELOAD_KEY 0xB00760D0 to reload.       0
                               Read: 31 requested, 30 RELOAD_N pulse given,
                               29 requested by the watchdog
REG_FLASH_CMD    0x060  RW     7:0 opcode, 15:8 bytes minus one (0x03,      0
                               0x02). A write starts the command
REG_FLASH_ADDR   0x064  RW     23:0 flash byte address                      0
REG_FLASH_STATUS 0x068  R      31 busy, 30 last command refused, 29 closed  0
                               for reload, 7:0 last flash status byte
REG_FLASH_BUFFER 0x100  RW     64 words, byte 4k of a transfer in bits      \-
                               31:24 of word k
================ ====== ====== ============================================ ==========

A soft-reset bit holds its domain in reset for as long as it is set. The PHY
reset outputs are asserted while the PHY_CONTROL bit is set or during the
10 ms power-on hold after power-on or card reset, and the CPU cannot shorten
the hold. ``irq_n`` is low while any bit of REG_IRQ_STATUS is set together with
its enable bit.

An MDIO command is written to the command register and runs a clause 22 frame
with a 32-bit preamble at 2.08 MHz (a twelfth of the register clock). Data is
driven as MDC falls and read data are taken as MDC rises, at least 360 ns after
the previous rising edge. A command written while busy, or with op 00 or 11,
is refused.

Pipe registers
~~~~~~~~~~~~~~

Pipe A answers at 0x1000 plus the offset and pipe B at 0x2000. Writes at
0x4000 plus the offset reach both pipes, and reads there are answered by
pipe A. These registers are built in the pipe units. The table lists what the
specification and ``csid_pkg`` fix, and anything else is left to those units.

=================== ============== ====== =======================================
Register            Offset         Access Contents
=================== ============== ====== =======================================
PIPE_STATUS         0x000          R      ``table_ready`` (bit assignment set by
                                          the pipe unit)
PIPE_CUT_THROUGH    0x004          RW     cut-through threshold in bytes, reset
                                          1,280, reads 1,280 when set below it,
                                          2,047 or more waits for the commit
PIPE_EXC_ACTION     0x008          RW     bit c for cause c (1 to 8), 1 forwards
                                          untouched, reset 0 (drop)
PIPE_ECC_INJECT0    0x010          RW     flip mask of data bits 31:0
PIPE_ECC_INJECT1    0x014          RW     flip mask of data bits 63:32
PIPE_ECC_INJECT2    0x018          RW     7:0 flip mask of the check bits, 31
                                          arms the masks for one table write
PIPE_FMT_DATA0      0x020          RW     entry bits 31:0
PIPE_FMT_DATA1      0x024          RW     entry bits 63:32
PIPE_FMT_CHECK      0x028          R      the 8 stored check bits of the entry
                                          last loaded
PIPE_FMT_CMD        0x02C          W      31 write, 11:0 entry. A write stores
                                          DATA1:DATA0 with the computed check
                                          bits XOR the armed masks. A read
                                          command loads the raw stored word
                                          into DATA0, DATA1 and CHECK
PIPE_ECC_STATUS     0x030          R      set by the match unit
PIPE_BLOCK_TABLE    0x100 + 16 n   RW     entry n (0 to 15): +0 prefix bits
                                          127:96, +4 prefix bits 95:64, +8 31
                                          valid, 30:24 prefix length, 22:16
                                          block length, 14:8 index msb, 3:0
                                          index width, +C 11:0 base, 28:16 size
PIPE_CAPTURE        0x200          R      31 full, 27:24 cause, 18:16 ingress,
                                          10:0 length
PIPE_CAPTURE + 4    0x204          R      timestamp
PIPE_CAPTURE + 8    0x208          W      write 1 to re-arm
PIPE_CAPTURE_DATA   0x280 + 4 k    R      bytes 4k to 4k+3 of the frame, byte
                                          4k in bits 31:24, k from 0 to 31
=================== ============== ====== =======================================

Counters
~~~~~~~~

The statistics unit answers at 0x3000. Counter n is 64 bits at
0x3000 + 8 n, low word first. Port p (0 to 7) has counters 16 p + k and pipe
q (0 for A, 1 for B) has counters 128 + 32 q + k.

=== ===================== === ==========================================
k   Port counter          k   Pipe counter
=== ===================== === ==========================================
0   received frames       0   passed (not for this node)
1   received bytes        1-8 exceptions by cause code
2   FCS errors            9   NEXT-C-SID processed
3   length errors         10  REPLACE-C-SID processed
4   receive errors        11  SRH deleted (PSP)
5   buffer-full drops     12  corrected table errors
6   receive-clock losses  13  exceptions forwarded
7   aborted (closed in    14  exceptions dropped
    place)
8   transmitted frames    15  dropped under NEXT-C-SID
9   transmitted bytes     16  dropped under REPLACE-C-SID
10  transmit errors
=== ===================== === ==========================================

A frame counts under k = 15 or 16 by the flavor of its format entry when the
entry was read, is valid and matched, and the pipe drops the frame or ends it
with an inverted FCS after a late payload-length check (see "Drops per flavor"
in :doc:`specification`). Such a frame also counts under its cause and as
dropped (k = 14), so k = 15 and 16 together never exceed k = 14. A frame with
a third VLAN tag or an inner TPID other than 0x8100 counts as passed (k = 0).

A receive error (k = 4) is counted

- for every frame whose eop word carries ``rx_err``, and
- for every frame cut in the port buffer before its grant, because its receive
  FIFO went down (receive-clock loss or rx reset), a ``sop`` word arrived
  before its eop, or its 191st word is not an eop.

A cut frame is rewound. A frame cut after its grant is closed in place and
counts as aborted (k = 7) instead. The rest of an overlong frame is discarded
up to its eop word, which is still counted by its status bits (k = 0 to 4),
so an overlong frame is counted both as a receive error and by the status of
its end. Words outside a frame are dropped without a count. A frame of which
no word reached the port buffer before its FIFO went down is not counted, and
the loss itself counts under k = 6. A pipe reset empties the port buffers
without counting.

Other indices read zero. A read of a low word returns it and keeps the high
word of the same counter in a snapshot register, and a read of any high word
returns that snapshot. A 64-bit read is therefore atomic when the low word is
read first and the high word next. Counter writes are acknowledged and
ignored. Writing 1 to bit 0 of STATS_CLEAR (0x3F00) clears every counter.
STATS_STATUS (0x3F04) bit 0 is set while a clear is in progress. Other
addresses of the unit are not answered and time out.

Statistics drain
~~~~~~~~~~~~~~~~

Events arrive as pipe-domain pulses, and each pipe gives one outcome per frame
from which the unit decodes its pipe counters. Each of the 122 counters that has events
owns a small wrapping accumulator in flops. A sequencer visits one of them per
cycle in a fixed round, reads the counter word from block RAM, adds the
difference between the accumulator and the value it saw on its last visit, and
writes back the new count with the new accumulator value. The RAM word is
therefore 76 bits (a 64-bit count and a 12-bit accumulator copy), and the
unit uses three DP16KD.

A CPU read of a low word takes the RAM read port for one cycle, so the round
stalls by one cycle. It waits while the counter it wants is being written in
the same cycle. A counter visit is therefore at most 122 + 1 = 123 cycles
after the previous one, because reads are far apart (a register read over SPI
takes 12.8 us). The difference is exact while fewer than 2 to the width
events land between two visits:

- an event field is one bit a cycle, so at most 123 events land, which fits a
  7-bit accumulator (127);
- a byte count is credited with the frame's last word, and the port's buffer
  writer or the pipe's egress moves at most one 8-byte word a cycle. The bytes
  credited between two visits are at most those of one frame started earlier
  (1,522) and 8 x 123 more, 2,506 in all, which fits a 12-bit accumulator
  (4,095).

The bound holds for any traffic, so minimum frames on all eight ports lose no
event. An event reaches its RAM word at most 123 + 5 = 128 cycles (1.46 us)
after it lands, so a read lags the events by at most that.

Clear sweep
~~~~~~~~~~~

STATS_CLEAR restarts the round at the first counter in clear mode, two cycles
after the write reaches the unit (its input register and the registered clear
request). In clear mode a visit writes a count of zero with the current
accumulator value, so counter n is cleared in the cycle that the round reaches
it. The round visits the counter in slot s (0 to 121, in increasing counter
order) at most s + 1 cycles after it starts, because a read can take one
cycle, so the whole sweep takes at most 123 cycles and the last counter is
cleared at most 2 + 121 + 1 = 124 cycles after the write. Events of counter n before that cycle are discarded,
and an event in that cycle or later is counted. Until the round has written
counter n, a read of it returns zero. The same sweep runs once after the
statistics reset. Since a register read over SPI follows the clear write by
several microseconds, the CPU always sees the clear complete.

Requests that meet
------------------

================================== =============================================
Case                               Outcome
================================== =============================================
Counter clear and increment in     counted after the clear (see the clear sweep)
the same cycle
Counter read and increment         the read returns the count from RAM, the
                                   increment appears within 1.46 us, never a
                                   torn 64-bit value
Counter clear and a flavor drop    as for any counter, the drop is counted under
                                   its flavor, its cause and k = 14 exactly when
                                   it lands in or after the cycle that the sweep
                                   reaches each of them
Snapshot and clear                 the clear zeroes the snapshot register
Snapshot and later low-word read   the later read replaces the snapshot
of another counter
Watchdog kick in the expiry cycle  the kick wins
Watchdog kick after a reload       refused
request
Keyed reload and watchdog expiry   one reload either way. REG_RELOAD bit 29 is
                                   set when the watchdog came first or in the
                                   same cycle
Reload and a flash command in      the command runs to its end, then the unit
progress                           polls status until write-in-progress clears
Flash command after a reload       refused
request
Flash buffer access during a       refused, reads return 0xFFFFFFFF
command
Soft reset and an access           reset bits act on the next register cycle. A
                                   pipe or statistics access while the domain
                                   is in reset times out. Registers of the
                                   register domain keep working
Access in the first cycle after a  answered by the pipe units (their own
reset ends                         reset release), the bridge has no state of
                                   that domain
Format-table access before the     refused by the register unit while
scrub has finished                 ``table_ready`` of that pipe is low (both
                                   pipes for a broadcast write), and for up to
                                   3 register cycles after it rises
Two broadcast writes               serialized by the bridge. Both pipes apply
                                   them in the order written
CPU table write and a lookup of    the entry is written as one 72-bit word, so
the same entry                     the lookup sees the old or the new entry
                                   (order free). Built in the match unit
Interrupt cause and its W1C in     the cause stays set
the same cycle
New error and REG_ERROR W1C in     the new error stays set
the same cycle
MDIO command while busy            refused
================================== =============================================

Watchdog and reload
-------------------

The production image (parameter GOLDEN = 0) arms the watchdog when it leaves
reset, with a time-out of 50,000,000 register cycles (2.0 s, parameter
WDOG_CYCLES). Every write of WDOG_KEY to REG_WDOG_KICK restarts it, and any
other value is refused. Interrupt bit 3 is set when half the time-out is left.
The golden image (GOLDEN = 1) never arms it and accepts the key without
effect.

A RELOAD_KEY write or the watchdog expiry requests a reload. The flash bridge
then refuses new commands, lets a command in progress finish, and reads the
flash status register (0x05) until write-in-progress (bit 0) is clear. That
wait is bounded by 75,000,000 cycles (3.0 s, parameter RELOAD_TIMEOUT_CYCLES),
which is longer than the slowest erase the bridge allows (64 KiB block erase,
2 s maximum, *assumed* from typical 128 Mbit serial flash data sheets). Then
RELOAD_N is driven low for 250 cycles (10 us, parameter RELOAD_PULSE_CYCLES),
far above the PROGRAMN minimum low pulse of the ECP5 and ECP5-5G Family Data
Sheet (*assumed* to be well under 1 us), and released. If the device is still
running afterwards, the bridge stays closed until a card reset.

Flash bridge and layout
-----------------------

The bridge is an SPI master (mode 0, 6.25 MHz) on the configuration flash.
MISO is taken on the register edge that raises the flash clock, two register
cycles (80 ns) after the flash moved it on the falling edge. It passes only
these commands:

====== ================== =======================================
Opcode Command            Check
====== ================== =======================================
0x03   read               1 to 256 bytes into the buffer
0x05   read status        byte into REG_FLASH_STATUS
0x06   write enable       none
0x02   page program       whole 256-byte page
0x20   sector erase       whole aligned 4 KiB
0x52   block erase        whole aligned 32 KiB
0xD8   block erase        whole aligned 64 KiB
====== ================== =======================================

Every other opcode is refused, among them chip erase (0xC7, 0x60) and status
register write (0x01). A program or erase is refused when any byte of the
aligned range overlaps the golden image or the jump sector. A page program
wraps inside its page, so the whole page is checked. The CPU sends write
enable before each program or erase and polls read status itself.

The layout follows the dual-boot scheme of the ECP5 and ECP5-5G sysCONFIG
Usage Guide, Dual-Boot and Multi-Boot Configuration Modes. The device loads
the primary image from address 0 at power-up. If that image fails its CRC, the
device reads the jump command near the top of the flash and loads the golden
image from the address it holds. A PROGRAMN reload loads the image at the
next-boot address packed into the running bitstream (``ecppack --bootaddr``).
The bridge assumes a 128 Mbit flash with 3-byte addresses.

======================= ==========================================
Range                   Contents
======================= ==========================================
0x000000 to 0x3FFFFF    production image, next-boot address 0x400000
0x400000 to 0x7FFFFF    golden image (GOLDEN_BASE, GOLDEN_SIZE)
0x800000 to 0xFFEFFF    free
0xFFF000 to 0xFFFFFF    jump sector, jump command to 0x400000 in
                        the last 256 bytes
======================= ==========================================

A production image whose update was cut short therefore fails its CRC and the
device runs the golden image. A reload of the production image, by key or by
watchdog, also lands in the golden image. The golden image is packed with
next-boot address 0, so a reload from it tries the production image again. GOLDEN_BASE, GOLDEN_SIZE and the flash
size are parameters of the register unit and should stay multiples of 64 KiB.
