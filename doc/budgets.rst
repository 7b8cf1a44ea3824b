Interface timing budgets
========================

nextpnr does not time paths from pins to the first register, so each external
interface has a budget on paper. Figures marked (A) are assumed and must be
confirmed against the part data at board bring-up. The other figures come from
the Trellis speed-grade 8 timing database or from nextpnr's routed report.

RGMII receive
-------------

The PHYs add the receive clock skew (RGMII with internal delay), so RXC arrives
centred in the data eye. RXD and RX_CTL are captured by IDDRX1F on both RXC
edges. RXC reaches the IDDRX1F through its input buffer and the primary clock
network, while each data input passes its input buffer and a DELAYF of 128
taps. The five cells of a port share one setting. The cells load tap 0, the
stepper climbs every port to 56 taps after each register reset, and the
receive calibration of :doc:`interface` then sets each port.

============================================== ========== ======
Figure                                         Value      Source
============================================== ========== ======
Data valid before RXC at the pins (TsetupR)    1.0 ns     (A) RGMII v2.0, internal-delay timing
Data valid after RXC at the pins (TholdR)      1.0 ns     (A) RGMII v2.0, internal-delay timing
IDDRX1F setup                                  0.305 ns   timing database
IDDRX1F hold                                   0.197 ns   timing database
LVCMOS25 input buffer, clock and data          0.83 to    timing database
                                               0.88 ns
Data routing, pad to IOLOGIC                   0.15 ns    nextpnr
RXC insertion, buffer output to IOLOGIC        1.6 ns     (A) primary network, not modelled,
                                               (0.2 to    range covered by calibration
                                               3.4 ns)
DELAYF step                                    25 ps      (A) ECP5 High-Speed I/O Interface
DELAYF setting after reset                     56 taps    chosen, 1.40 ns
============================================== ========== ======

Default setting
~~~~~~~~~~~~~~~

The input buffers of clock and data match within 0.05 ns, so they cancel.
With a setting of t taps the data then arrives s = 0.15 + 0.025 t - 1.6 ns
against the clock, -0.05 ns at 56 taps. The margins at each RXC edge are

- setup: 1.0 - 0.305 - s = 0.745 ns,
- hold: 1.0 - 0.197 + s = 0.753 ns.

The falling edge sees the same margins, because both edges carry the same
eye. Without calibration the insertion and tap figures may be off by 0.7 ns
together before a margin reaches zero, which covers a tap of 12 to 38 ps at
56 taps.

Tap range and eye
~~~~~~~~~~~~~~~~~

A capture passes while -(1.0 - 0.197) < s < 1.0 - 0.305, that is for s from
-0.803 to +0.695 ns. The eye at the capture register is therefore 1.498 ns
wide, about 60 taps, and its centre lies at s = -0.054 ns.

- The range of 0 to 127 taps moves the data from s = 0.15 - 1.6 = -1.45 ns
  (before the clock) to 0.15 + 3.175 - 1.6 = +1.725 ns (after it).
- The centre is reached at t = (I - 0.15 - 0.054) / 0.025 for an RXC
  insertion delay I, so it lies inside the range for I from 0.20 to 3.38 ns.
  At the assumed 1.6 ns the centre is tap 55.8 and taps 26 to 85 pass.
- Both edges of the eye lie inside the range while I is between 0.95 and
  2.63 ns. Outside that the end of the range cuts one side of the passing
  run, and the calibration places the tap half the eye width inside the
  run's other end (:doc:`interface`, "Placement").

We take the stated RXC insertion range as 0.2 to 3.4 ns. At its ends the
centre lies 0.2 tap below tap 0 and 0.8 tap above tap 127, and the tap placed
at the end of the range keeps 745 ps and 728 ps of the 749 ps that the centre
would give. Beyond 3.4 ns, or below 0.2 ns, the margin on one side falls by
25 ps for every further tap.

The calibration tries every fourth tap, so it finds each end of a passing run
to within 2 taps with the halfway rule. An unclipped run is placed within
2 taps (50 ps) of the centre. A clipped run is placed within 4 taps, because
the eye width that it borrows from another port is known to 4 taps.

The top-level scenarios judge the placed tap against the centre computed from
the inequalities above, with the PHY data moved by d (s grows by d):

====== ========= ======== ========= ============ ====== ==========
Data   RXC       Computed Passing   Run scanned  Placed Margin
moved  insertion centre   taps      every 4th           of 749 ps
====== ========= ======== ========= ============ ====== ==========
0      1.6 ns    55.8     26 to 85  28 to 84     56     745 ps
+1 ns  1.6 ns    15.8     0 to 45   0 to 44      16     745 ps
-1 ns  1.6 ns    95.8     66 to 125 68 to 124    96     745 ps
0      0.2 ns    -0.2     0 to 29   0 to 28      0      745 ps
0      3.4 ns    127.8    98 to 127 100 to 127   127    728 ps
====== ========= ======== ========= ============ ====== ==========

Release 1.2 took the middle of every run, tap 22 at +1 ns, with a setup
margin of 595 ps, and tap 14 at 0.2 ns, with about half the margin.

What the calibration removes and what stays
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The calibration measures the eye at the capture register of each port. It
removes the figures that only shift the eye, as long as the shift stays
within the tap range:

- the RXC insertion delay (assumed 1.6 ns),
- the skew of the PHY's internal delay and its clock-to-data timing,
- the board skew between RXC and the data lines of a port.

These figures stay and are carried by the margin of about 0.75 ns on each
side of the centre:

- the size and linearity of a tap (25 ps assumed). A tap of another size
  changes the width of the eye in taps, but not the middle of the passing
  run,
- the setup and hold of the capture cell, and their drift with voltage and
  temperature after the calibration,
- jitter of RXC and the data, of which 32 frames per tap sample only a short
  time,
- the skew between the five data lines of a port, because they share one
  setting.

RGMII transmit
--------------

TXC leaves edge aligned from an ODDRX1F with D0 high and D1 low, clocked by
tx_clk like the data ODDRX1F cells of the same port, and the PHY adds the
transmit clock skew. The PHY then needs data and clock within ±0.5 ns of each
other at its pins (TskewT of RGMII v2.0).

=============================================== ========== ======
Figure                                          Value      Source
=============================================== ========== ======
ODDRX1F clock to output, every bit              0.74 ns    timing database
LVCMOS25 output buffer spread                   0.03 ns    timing database
tx_clk skew between IOLOGIC cells of one bank   0.10 ns    (A)
Board mismatch, TXD and TX_CTL against TXC      0.10 ns    (A) layout rule
=============================================== ========== ======

The cells are identical, so only spreads add up: 0.03 + 0.10 + 0.10 = 0.23 ns
against the allowed 0.5 ns, a margin of 0.27 ns on either side.

Configuration flash
-------------------

The flash bridge runs SCK at a quarter of the register clock (6.25 MHz, 160 ns).
MOSI changes with the register edge that takes SCK low, the flash samples it on
the rising SCK edge 80 ns later, and MISO is taken on the register edge that
raises SCK. SCK leaves through USRMCLK on the dedicated MCLK ball, MOSI and
CS_N on W2 and R2, all in bank 8.

============================================== ========== ======
Figure                                         Value      Source
============================================== ========== ======
SCK period                                     160 ns     register clock / 4
Register to pin, SCK, MOSI or CS_N             10 ns max  (A) routing to bank 8
Flash input setup and hold                     3 ns       (A) SPI NOR, 3.3 V
Flash clock to MISO valid                      8 ns max   (A) SPI NOR, 3.3 V
Board delay, each way                          1 ns       (A)
Pin to register, MISO                          10 ns max  (A)
============================================== ========== ======

- MOSI setup at the flash: 40 ns from the MOSI edge to the rising SCK edge,
  less 10 ns of skew between the two paths, against 3 ns.
- MOSI hold at the flash: 120 ns from the rising SCK edge to the next MOSI
  edge, less 10 ns of skew, against 3 ns.
- MISO: the flash moves MISO after the falling SCK edge, and the bridge samples
  it 80 ns later. The worst path is 10 + 1 + 8 + 1 + 10 = 30 ns, a margin of
  50 ns.

MDIO
----

Both MDIO masters run MDC at one twelfth of the register clock (2.08 MHz,
480 ns), inside the 400 ns minimum period of IEEE 802.3, clause 22.2.2.13. A new
bit is driven as MDC falls and read data is taken as MDC rises.

============================================== ============ ======
Figure                                         Value        Source
============================================== ============ ======
MDIO setup and hold at the PHY                 10 ns        IEEE 802.3, clause 22.3.4
PHY clock to MDIO output                       0 to 300 ns  IEEE 802.3, clause 22.3.4
MDIO synchronizer in the register domain       2 cycles     80 ns
Board delay and pull-up rise time              50 ns        (A) 1.5 kOhm pull-up
============================================== ============ ======

- Write: MDIO moves 240 ns before and after the rising MDC edge, against
  10 ns.
- Read: the PHY drives MDIO at most 300 ns after a rising MDC edge, and the
  synchronized value used at the next rising edge was on the pin 80 ns
  earlier. 480 - 80 - 300 - 50 = 50 ns of margin.
