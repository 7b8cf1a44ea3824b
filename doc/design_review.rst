Design review
=============

The plan was reviewed before design work started by reviewers who had no part
in it, working concrete cases through it. A second set of cases (S1 to S5) was
raised later against the same plan, cases V1 to V3 against the plan of
the second VLAN tag and the drop counters per flavor, and cases C1 to C6
against the plan of release 1.2 (receive delay per port, port test mode,
bring-up). Every case below held for the plan, and the plan and the
specification were fixed for it. Cases F1 to F4 are faults that a reading of
the RTL and the testbenches of release 1.1 found in the built design. For each
of them a test was written first and seen to fail on the release 1.1 RTL, and
the RTL was then fixed. The last column names the
test or run that covers the case. Test names are scenario names of the
testbenches in ``tb/``, case names are files in ``tests/cases/``, and runs are
records in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 30 26

   * - Case
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - A block entry for the shared locator block dropped a transit frame whose
       active C-SID belongs to another node of the block.
     - Block entries hold this node's own locators with their own prefix
       length. A DA outside them passes untouched, and a DA inside them with no
       entry is an unknown locator.
     - Case ``transit`` (pipe and top testbenches), transit misses of the
       ``locator_match`` unit testbench.
   * - R2
     - high
     - A bad frame found after a cut-through grant was rewound behind the
       reader, which then read stale words.
     - A granted frame is closed in place and leaves with an inverted FCS. Only
       frames not yet granted are rewound.
     - Case ``rx_errors``, the ``+cut_*`` runs of the pipe testbench, top
       scenario ``pull_granted``.
   * - R3
     - high
     - A reset of one side of a clock-domain FIFO kept the other side's
       pointer, so stale frames were replayed.
     - One reset spans both sides of every asynchronous FIFO.
     - Top scenarios ``reset_pipe_a``, ``reset_pipe_b``, ``reset_tx``,
       ``reset_rx0`` to ``reset_rx7``, MAC tests ``rx_reset``,
       ``rx_pipe_reset``, ``tx_reset``, ``tx_pipe_reset``.
   * - R4
     - high
     - A counter read routed into a receive domain whose clock was pulled never
       completed and blocked later accesses.
     - rx and tx configuration is held in the register domain, and pipe
       accesses time out with an error status.
     - Top scenario ``pull_registers``, register test ``bridge``.
   * - R5
     - high
     - Chip erase carries no address, so an address guard let it erase the
       golden image.
     - An allow-list of commands, each checked over its whole aligned range,
       with chip erase and status writes refused.
     - Register test ``flash``, top scenario ``flash_refusals``.
   * - R6
     - high
     - A new image with a broken register path could never arm the watchdog, so
       it never fell back.
     - The production image arms the watchdog at configuration.
     - Register test ``watchdog`` and top scenarios ``watchdog`` and
       ``watchdog_kicks`` (time-out shortened by parameter).
   * - R7
     - high
     - A payload-length fault on a frame granted under cut-through was found
       after its rewritten header had left.
     - Causes decided at the last beat end such a frame with ``err``, and the
       model does the same.
     - Case ``r7_cut_through_length``.
   * - R8
     - medium
     - The largest SRH deletion waited 2.2 us for the transmit start, so 20 us
       was missed by a few cycles.
     - A start token timed by the bubbles still to come, a budget exact to the
       cycle and a directed case.
     - Case ``r8_largest_srh`` with the 56-cycle cap and the underrun check of
       the pipe testbench, ``doc/latency.rst``.
   * - R9
     - high
     - A clock loss reset the activity toggle, so the detector never saw the
       clock come back.
     - The toggle and detector are reset only by power-on and card reset.
     - MAC tests ``clock_loss_3us`` and ``clock_loss_20us``, top scenarios
       ``pull_early`` and ``pull_granted``.
   * - R10
     - medium
     - The middle third of the die holds too few LUTs and block RAMs for both
       pipes.
     - The pipes may take the middle half of the die.
     - Met since run 24. ``make full`` (``FLOORPLAN=strips``, the release
       flow) holds each pipe's units to strips of 16 columns inside columns
       32 to 95, binds their RAMs to sites on the ingress side and checks
       every seed with ``flow/check_floorplan.py``. All fourteen seeds of run
       24 pass the check with no pipe cell outside and meet every clock (pipe
       clock 91.9 to 107.8 MHz; runs 11 to 24, :doc:`floorplan`).
   * - R11
     - low
     - The worst pipe load was named as 69-byte frames at 64 %.
     - Maximum frames load the pipe most (71 %).
     - Top scenario ``line_max``, and ``full_max`` of the full-length runs.
   * - R12
     - low
     - MISO changed on the detected falling SCK edge, after the master's next
       sample at 5 MHz.
     - MISO changes on the detected rising edge.
     - Register test ``registers`` (MISO sampled at the latest time the budget
       allows), the CPU model of the top-level testbench.
   * - S1
     - high
     - A reload during a flash erase leaves the flash busy when the device
       reads it, so no image loads.
     - A reload waits until the flash reports idle, bounded by a time-out longer
       than the slowest erase.
     - Register tests ``reload_busy`` and ``reload_stuck``, top scenario
       ``reload_during_erase``.
   * - S2
     - high
     - Two locators with the same C-SID value share one format entry and one
       flavor.
     - Each block entry has a base and a size in the format table.
     - Case ``shared_csid``.
   * - S3
     - medium
     - A FIFO reset asserted asynchronously into a side whose clock runs can
       leave that side's logic in an illegal state.
     - Assertion is synchronous in every side whose clock runs. Only the rx
       side, whose clock may be absent, resets asynchronously.
     - MAC reset tests, behaviour only. Simulation cannot show the hazard
       itself, and no timing check covers it.
   * - S4
     - high
     - The arbiter's room check missed beats still in the pipe, so a TX FIFO
       could overflow.
     - Room for a maximum frame is reserved at the grant.
     - Top scenario ``tx_room``, the overflow check of the pipe testbench on
       every case.
   * - S5
     - medium
     - The table scrub after a card reset overwrote entries that the CPU had
       already written.
     - Format-table accesses are refused until the scrub has finished, and
       ``table_ready`` shows when.
     - Scrub and refusal checks of the ``locator_match`` unit testbench, top
       scenario ``table_after_reset`` (a write to the last entry right after
       a card reset).
   * - V1
     - low
     - An untagged IPv6 frame with payload length 0 to a local NEXT-C-SID
       address is padded to 60 bytes, then two bridges push two tags and keep
       the pad. The image sees 68 bytes against 22 + 40 + 0 = 62 and drops it
       as ``PAYLOAD_LENGTH``, and release 1.0 did the same to a padded one-tag
       frame of 64 bytes.
     - A frame of at most 60 + 4 x tags bytes may carry padding, in the
       engine, the patch stage and the model alike.
     - Case ``tag_stack`` (60, 64 and 68-byte padded frames per tag count and
       one byte above each), the padding vectors of the ``csid_engine`` unit
       testbench, ``model/tests/test_tags.py``.
   * - V2
     - low
     - With 122 counters and a stolen cycle, an event on the last slot just
       after its visit reaches RAM 123 + 5 = 128 cycles (1.46 us) later,
       against the 1.4 us that the interface gave, and the statistics
       testbench hard-coded the bounds of 118 counters.
     - The interface states 128 cycles (1.46 us) and the clear sweep bound,
       and the testbenches derive their bounds from the counter count.
     - Statistics testbench tests ``clear_scan``, ``clear_flavor`` and
       ``clear_read``, top scenario ``clear_drops``.
   * - V3
     - medium
     - Deciding the flavor drops in the patch stage and building a third DA
       window alignment there would cost about 96 LUT4, which with the
       walker's own share makes about 11 % of the walker, while a bar on
       ``header_walker`` alone would read about 3 %.
     - Every LUT of the tag stack, in the walker, the engine and the patch,
       is charged to a tenth of the walker. The statistics unit decodes the
       flavor from one outcome per frame. Two tags reuse the untagged DA
       window one beat later.
     - Size tables in :doc:`walker` and :doc:`statistics` (run 30), cases
       ``two_tags_next`` and ``two_tags_replace`` (DA written through the late
       window).
   * - C1
     - high
     - Three test counters per port take the statistics round from 122 to
       146 slots (147 cycles). The slot number, the counter lookup and the
       event accumulators had 7 bits and reach 128 at most, and the
       interface's 123 cycles, 1.46 us and 124-cycle clear no longer held.
     - The slot number and the event accumulators have 8 bits. The visit
       interval (147 cycles), the delay from event to RAM (152 cycles,
       1.74 us) and the clear sweep (148 cycles from the write) are derived
       from the counter count, in the interface and in the testbench.
     - Statistics testbench tests ``counters`` (with ``slots``) and
       ``clear_scan``, which failed on the release 1.1 unit (24, 72 and 5
       errors) and fail on a 7-bit slot number, lookup or accumulator.
   * - C2
     - medium
     - The receive MAC takes a frame only when the port is enabled and its
       receive FIFO's pipe side is out of reset, so a CPU that calibrates
       before it enables the ports, or while pipe A is in soft reset, sees no
       good frame at any tap.
     - While the test bit is set, the MAC hands every frame to the checker
       whatever the enable and the FIFO state.
     - MAC testbench ``test_idle`` (disabled port, pipe side in reset),
       top scenario ``calibrate_front`` (the port is disabled while it is
       calibrated).
   * - C3
     - medium
     - Pipe counters 1 to 8 are exception causes and 9 counts NEXT-C-SID
       frames, so a ninth cause for the paired-port drop would land on 9. A
       frame dropped before the buffer never reaches the patch stage, whose
       outcome drives the cause counters.
     - The drop is counted by the receive port itself under port counter 13
       of the ingress port, outside the exception causes, PIPE_EXC_ACTION and
       the capture.
     - MAC testbench ``test_drop`` and ``test_rx_mode``, top scenario
       ``test_edges``.
   * - C4
     - high
     - Register 0 resets to 0x1140, so setting bit 14 alone leaves
       auto-negotiation on, and with no partner the PHY may loop back at 10 or
       100 Mb/s, where every tap fails. Set before the test bit, the loopback
       would send customer frames from the host port back through the image.
     - The CPU sets the test bit and lets the TX FIFO drain, then writes
       0x4140. On exit it restores register 0 with an auto-negotiation restart
       and waits for link before it clears the test bit
       (:doc:`interface`, receive calibration).
     - The MDIO PHY model loops back only at 1000 Mb/s with auto-negotiation
       off, and top scenarios ``calibrate_front``, ``calibrate_host`` and
       ``bring_up`` follow the sequence.
   * - C5
     - medium
     - The PHY model changed each nibble 2.0 ns before its edge and held it
       4 ns, the capture model had no setup or hold window and RXC had no
       insertion delay. With the data moved by 1 ns, tap 56 still passed, and
       the passing runs were 40 and 120 taps wide.
     - The PHY model drives random data outside +/-1.0 ns of each RXC edge,
       the IDDRX1F model checks setup (0.305 ns) and hold (0.197 ns) and
       returns random data on a violation, and the capture takes RXC 1.6 ns
       late. Taps 26 to 85 pass with no offset, and a tap more than half the
       eye from its centre fails.
     - Top scenarios ``calibrate_front`` (+1 ns) and ``calibrate_host``
       (-1 ns), in which tap 56 fails.
   * - C6
     - low
     - 32 taps x 32 frames + 1,000 frames at 12.3 us take 24.9 ms per port,
       not 15 ms.
     - The interface gives about 25 ms of traffic per port, and 28.6 ms with
       the register accesses of the sequence.
     - :doc:`interface` (receive calibration).
   * - F1
     - low
     - A port without RXC holds ``rx_lost`` high. Each set and clear of the
       pipe's soft-reset bit cleared the port buffer's edge detector, which
       then counted one more receive-clock loss, for every dead port.
     - The detector starts in the state that cannot count and follows
       ``rx_lost`` from the second cycle after the reset, so a loss already
       present at the release is not counted again.
     - Pipe testbench runs ``+dead_port`` on both pipes (3 and 2 resets),
       which failed on release 1.1 with 3 and 2 extra losses.
   * - F2
     - high
     - A write to a pipe register in the 256 or more register cycles between
       CARD_RESET_N and the pipe's release timed out and was reported as
       failed, but the pipe side performed it at its release, and an access
       started in that cycle could land twice or with new data.
     - The pipe side takes up the request sequence at its release without
       serving it, and the register side issues an access only once the
       previous one was answered, otherwise it times out at once.
     - Register testbench ``reg_bridge`` tests ``window`` and ``release``
       (1 and 162 errors on release 1.1), top scenario ``bridge_window``.
   * - F3
     - high
     - With the transmit domain held in reset for about 30 s, heads of 0, 13
       and 26 s compared in a cycle modulo 2^32 cycles, no port won, and the
       whole pipe stalled until a reset.
     - A head that has waited 2^31 cycles (24.5 s) or more beats every other
       head, and heads of one group compare modulo 2^32, which orders them
       by waiting time.
     - Arbiter testbench ``tb_pipe_arbiter`` (ages loaded across the wrap,
       995 of 4,024 trials without a grant on release 1.1), top runs
       ``worst_latency`` on seeds 105 to 108.
   * - F4
     - medium
     - An overlong frame counted a receive error and, with a good end word,
       a received frame, and its byte count wrapped above 255 words.
     - An overlong frame counts one length error, and the words after the cut
       move no counter, in the port buffer and in the model.
     - Pipe testbench runs ``+break_mode=long`` of 200 and 300 words and
       ``rx_errors +overlong_rx_err``, which failed on release 1.1.
