`timescale 1ns / 1ps

module tb_statistics;
  import csid_pkg::*;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  always #(1000.0 / 87.5 / 2.0) clk = ~clk;

  // The reset falls just after time zero. A reset that starts low has no edge, and flops
  // with an asynchronous reset would show their random start values at the first clock edge.
  initial #(0.1) rst_n = 1'b0;

  // DEVICE UNDER TEST
  port_events_t port_events [8];
  pipe_events_t pipe_events [2];
  test_events_t test_events [8];
  logic [7:0]   tx_internal;
  logic         bus_req = 1'b0;
  logic         bus_write = 1'b0;
  logic [15:0]  bus_addr = '0;
  logic [31:0]  bus_wdata = '0;
  logic         bus_ack;
  logic [31:0]  bus_rdata;

  statistics dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .port_events (port_events),
    .pipe_events (pipe_events),
    .test_events (test_events),
    .tx_internal (tx_internal),
    .bus_req     (bus_req),
    .bus_write   (bus_write),
    .bus_addr    (bus_addr),
    .bus_wdata   (bus_wdata),
    .bus_ack     (bus_ack),
    .bus_rdata   (bus_rdata)
  );

  string test_name;
  int    errors = 0;
  int    cycle = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 30) $display("cycle %0d ERROR %s", cycle, message);
  endtask

  // EVENT GENERATOR
  // Events are driven from this block so that they change with the clock edge
  // like the units that send them. Each event is added to the expected count
  // in the cycle it is driven, and the cycle is kept for the lag checks.
  localparam int PORT_USED    = CNT_INTERNAL + 1;
  localparam int PIPE_USED    = CNT_PIPE_INTERNAL + 1;
  localparam int FLUSH_FRAMES = 227;                             // a full port buffer of minimum frames
  localparam int ROUND        = 8 * PORT_USED + 2 * PIPE_USED;   // counters with events
  localparam int VISIT_CYCLES = ROUND + 1;                       // one cycle taken by a read
  localparam int LAG_CYCLES   = VISIT_CYCLES + 5;                // event to its RAM word
  localparam int CLEAR_START  = 2;                               // input register and clear request
  localparam int CLEAR_CYCLES = CLEAR_START + VISIT_CYCLES - 1;  // clear write to the last counter

  typedef enum int {QUIET, FRAMES, DENSE, BYTES, SINGLE, FLAVOR, SCRIPT} traffic_t;

  traffic_t    traffic = QUIET;
  int          period = 9;
  int          single_counter = 0;
  int          dense_pattern [2] = '{-1, -1};    // fixed pipe outcome under DENSE, -1 for random
  logic [63:0] expected [COUNTERS];
  typedef struct {
    int index;
    int cycle;
  } stamp_t;
  stamp_t      history [$];                      // pipe counter events while recording
  bit          recording = 1'b0;
  pipe_events_t script [2][$];                   // outcomes under SCRIPT, one a cycle
  bit          counting = 1'b1;                  // events during a statistics reset are lost

  function automatic int port_counter(input int port, input int field);
    return CNT_PORT_STRIDE * port + field;
  endfunction

  function automatic int pipe_counter(input int pipe, input int field);
    return CNT_PIPE_BASE + CNT_PIPE_STRIDE * pipe + field;
  endfunction

  function automatic bit event_counter(input int index);
    if (index < CNT_PIPE_BASE) return index % CNT_PORT_STRIDE <= CNT_INTERNAL;
    return (index - CNT_PIPE_BASE) % CNT_PIPE_STRIDE <= CNT_PIPE_INTERNAL;
  endfunction

  // Pipe counters hit by one outcome. The internal-error counter takes the
  // whole count of the outcome, not one.
  function automatic logic [PIPE_USED-1:0] decode(input pipe_events_t outcome);
    logic [PIPE_USED-1:0] hits = '0;
    hits[CNT_PASSED] = outcome.frame && !outcome.rewritten && outcome.cause == CAUSE_NONE;
    for (int cause = 1; cause < CAUSES; cause++)
      hits[cause] = outcome.frame && int'(outcome.cause) == cause;
    hits[CNT_NEXT_CSID]       = outcome.frame && outcome.rewritten && outcome.flavor == FLAVOR_NEXT;
    hits[CNT_REPLACE_CSID]    = outcome.frame && outcome.rewritten && outcome.flavor == FLAVOR_REPLACE;
    hits[CNT_PSP]             = outcome.frame && outcome.psp;
    hits[CNT_ECC_CORRECTED]   = outcome.ecc_corrected;
    hits[CNT_EXC_FORWARDED]   = outcome.frame && !outcome.dropped && outcome.cause != CAUSE_NONE;
    hits[CNT_EXC_DROPPED]     = outcome.frame && outcome.dropped;
    hits[CNT_NEXT_DROPPED]    = outcome.frame && outcome.dropped && outcome.flavor_known
                                && outcome.flavor == FLAVOR_NEXT;
    hits[CNT_REPLACE_DROPPED] = outcome.frame && outcome.dropped && outcome.flavor_known
                                && outcome.flavor == FLAVOR_REPLACE;
    hits[CNT_PIPE_INTERNAL]   = outcome.internal_errors != '0;
    return hits;
  endfunction

  // OUTCOMES
  // Fields that do not belong to the outcome keep random values: every field
  // without frame, and the flavor without flavor_known. A table error or an
  // unknown locator stops the frame before its flavor is known.
  typedef enum int {IDLE, PASSED, REWRITTEN, LATE_FAULT, DROPPED, FORWARDED} outcome_kind_t;

  function automatic pipe_events_t outcome(input outcome_kind_t kind, input cause_t cause, input bit known,
                                           input bit flavor, input bit psp);
    pipe_events_t result = pipe_events_t'($urandom);
    result.internal_errors = '0;
    result.frame = kind != IDLE;
    if (kind == IDLE) return result;
    result.rewritten    = kind inside {REWRITTEN, LATE_FAULT};
    result.dropped      = kind inside {LATE_FAULT, DROPPED};
    result.cause        = kind inside {DROPPED, FORWARDED} ? cause :
                          kind == LATE_FAULT ? CAUSE_PAYLOAD_LENGTH : CAUSE_NONE;
    result.flavor_known = kind inside {REWRITTEN, LATE_FAULT} ||
                          (kind inside {DROPPED, FORWARDED} && known &&
                           !(cause inside {CAUSE_UNKNOWN_LOC, CAUSE_TABLE_ECC}));
    if (result.flavor_known) result.flavor = flavor;
    result.psp = kind inside {REWRITTEN, LATE_FAULT} && psp;
    return result;
  endfunction

  function automatic pipe_events_t random_outcome();
    pipe_events_t result = outcome(outcome_kind_t'($urandom_range(FORWARDED)), cause_t'($urandom_range(CAUSES - 1, 1)),
                                   1'($urandom), 1'($urandom), 1'($urandom));
    result.ecc_corrected = $urandom_range(3) == 0;
    if ($urandom_range(7) == 0) result.internal_errors = $urandom_range(63) == 0 ? 9'(FLUSH_FRAMES) : 9'd1;
    return result;
  endfunction

  // Rewrites and flavor drops only, for the clear under flavor traffic
  function automatic pipe_events_t flavor_outcome();
    pipe_events_t result;
    case ($urandom_range(3))
      0:       result = outcome(REWRITTEN, CAUSE_NONE, 1'b1, 1'($urandom), 1'($urandom));
      1:       result = outcome(LATE_FAULT, CAUSE_NONE, 1'b1, 1'($urandom), 1'($urandom));
      default: result = outcome(DROPPED, cause_t'($urandom_range(CAUSES - 1, 1)), 1'b1, 1'($urandom), 1'b0);
    endcase
    result.ecc_corrected = 1'b0;
    return result;
  endfunction

  // Fixed outcomes for the clear sweep, every pipe counter in at least one of them
  localparam int PATTERNS = 10;

  function automatic pipe_events_t pattern_outcome(input int pattern);
    pipe_events_t result;
    case (pattern)
      0:       result = outcome(PASSED, CAUSE_NONE, 1'b0, 1'b0, 1'b0);
      1:       result = outcome(REWRITTEN, CAUSE_NONE, 1'b1, FLAVOR_NEXT, 1'b1);
      2:       result = outcome(LATE_FAULT, CAUSE_NONE, 1'b1, FLAVOR_REPLACE, 1'b0);
      3:       result = outcome(DROPPED, CAUSE_SL_ZERO, 1'b1, FLAVOR_NEXT, 1'b0);
      4:       result = outcome(FORWARDED, CAUSE_TRUNCATED, 1'b1, FLAVOR_REPLACE, 1'b0);
      5:       result = outcome(DROPPED, CAUSE_INDEX_BEYOND, 1'b1, FLAVOR_REPLACE, 1'b0);
      6:       result = outcome(DROPPED, CAUSE_UNKNOWN_LOC, 1'b0, 1'b0, 1'b0);
      7:       result = outcome(FORWARDED, CAUSE_HOP_LIMIT, 1'b1, FLAVOR_NEXT, 1'b0);
      8:       result = outcome(DROPPED, CAUSE_BEYOND_WINDOW, 1'b1, FLAVOR_NEXT, 1'b0);
      default: result = outcome(DROPPED, CAUSE_TABLE_ECC, 1'b0, 1'b0, 1'b0);
    endcase
    result.ecc_corrected = 1'b1;
    return result;
  endfunction

  // One outcome that hits pipe counter k, and the fewest others
  function automatic pipe_events_t single_outcome(input int field);
    pipe_events_t result = outcome(IDLE, CAUSE_NONE, 1'b0, 1'b0, 1'b0);
    case (field)
      CNT_PASSED:          result = outcome(PASSED, CAUSE_NONE, 1'b0, 1'b0, 1'b0);
      CNT_NEXT_CSID:       result = outcome(REWRITTEN, CAUSE_NONE, 1'b1, FLAVOR_NEXT, 1'b0);
      CNT_REPLACE_CSID:    result = outcome(REWRITTEN, CAUSE_NONE, 1'b1, FLAVOR_REPLACE, 1'b0);
      CNT_PSP:             result = outcome(REWRITTEN, CAUSE_NONE, 1'b1, FLAVOR_NEXT, 1'b1);
      CNT_ECC_CORRECTED:   result.ecc_corrected = 1'b1;
      CNT_EXC_FORWARDED:   result = outcome(FORWARDED, CAUSE_SL_ZERO, 1'b0, 1'b0, 1'b0);
      CNT_EXC_DROPPED:     result = outcome(DROPPED, CAUSE_SL_ZERO, 1'b0, 1'b0, 1'b0);
      CNT_NEXT_DROPPED:    result = outcome(DROPPED, CAUSE_SL_ZERO, 1'b1, FLAVOR_NEXT, 1'b0);
      CNT_REPLACE_DROPPED: result = outcome(DROPPED, CAUSE_SL_ZERO, 1'b1, FLAVOR_REPLACE, 1'b0);
      CNT_PIPE_INTERNAL:   result.internal_errors = 9'd1;
      default:             result = outcome(FORWARDED, cause_t'(field), 1'b0, 1'b0, 1'b0);
    endcase
    if (field != CNT_ECC_CORRECTED) result.ecc_corrected = 1'b0;
    return result;
  endfunction

  /* verilator lint_off UNUSEDSIGNAL */
  task automatic credit(input int index, input int amount);
    if (counting) expected[index] += 64'(amount);
  endtask
  /* verilator lint_on UNUSEDSIGNAL */

  always @(posedge clk) begin
    port_events_t         port_next;
    test_events_t         test_next;
    pipe_events_t         pipe_next;
    logic                 tx_next;
    logic [PIPE_USED-1:0] hits;
    cycle++;

    for (int port = 0; port < 8; port++) begin
      port_next = '0;
      test_next = '0;
      tx_next = 1'b0;
      case (traffic)
        FRAMES: if ((cycle + port) % period == 0) begin
          port_next = port_events_t'({$urandom, $urandom});
          port_next.rx_bytes = 11'(60 + $urandom_range(12));
          port_next.tx_bytes = 11'(60 + $urandom_range(12));
          test_next = test_events_t'($urandom);
          tx_next = 1'($urandom);
        end
        DENSE: begin
          port_next = '1;
          test_next = '1;
          tx_next = 1'b1;
          // The clear runs need one internal error a cycle, from the RX side on
          // even ports and from the TX side on odd ones.
          if (dense_pattern[0] >= 0) begin
            port_next.internal_error = port % 2 == 0;
            tx_next = port % 2 == 1;
          end
          port_next.rx_frame = cycle % 9 == 0;
          port_next.tx_frame = cycle % 9 == 4;
          port_next.rx_bytes = 11'd72;
          port_next.tx_bytes = 11'd72;
        end
        BYTES: if (cycle % period == 0) begin
          port_next.rx_frame = 1'b1;
          port_next.rx_bytes = 11'd2047;
          port_next.tx_frame = 1'b1;
          port_next.tx_bytes = 11'd2047;
        end
        SINGLE: if (single_counter / CNT_PORT_STRIDE == port)
          case (single_counter % CNT_PORT_STRIDE)
            CNT_RX_FRAMES:     port_next.rx_frame = 1'b1;
            CNT_RX_BYTES: begin
              port_next.rx_frame = 1'b1;
              port_next.rx_bytes = 11'd64;
            end
            CNT_RX_FCS_ERRORS: port_next.rx_fcs_error = 1'b1;
            CNT_RX_LEN_ERRORS: port_next.rx_length_error = 1'b1;
            CNT_RX_ERRORS:     port_next.rx_error = 1'b1;
            CNT_RX_FULL_DROPS: port_next.rx_full_drop = 1'b1;
            CNT_RX_CLOCK_LOSS: port_next.rx_clock_loss = 1'b1;
            CNT_RX_ABORTED:    port_next.rx_aborted = 1'b1;
            CNT_TX_FRAMES:     port_next.tx_frame = 1'b1;
            CNT_TX_BYTES: begin
              port_next.tx_frame = 1'b1;
              port_next.tx_bytes = 11'd64;
            end
            CNT_TX_ERRORS:     port_next.tx_error = 1'b1;
            CNT_TEST_GOOD:     test_next.good = 1'b1;
            CNT_TEST_BAD:      test_next.bad = 1'b1;
            CNT_TEST_DROPS:    test_next.drop = 1'b1;
            CNT_INTERNAL:
              if (port % 2 == 0) port_next.internal_error = 1'b1;
              else               tx_next = 1'b1;
            default: ;
          endcase
        default: ;
      endcase
      port_events[port] <= port_next;
      test_events[port] <= test_next;
      tx_internal[port] <= tx_next;

      if (port_next.rx_frame) begin
        credit(port_counter(port, CNT_RX_FRAMES), 1);
        credit(port_counter(port, CNT_RX_BYTES), int'(port_next.rx_bytes));
      end
      if (port_next.rx_fcs_error)    credit(port_counter(port, CNT_RX_FCS_ERRORS), 1);
      if (port_next.rx_length_error) credit(port_counter(port, CNT_RX_LEN_ERRORS), 1);
      if (port_next.rx_error)        credit(port_counter(port, CNT_RX_ERRORS), 1);
      if (port_next.rx_full_drop)    credit(port_counter(port, CNT_RX_FULL_DROPS), 1);
      if (port_next.rx_clock_loss)   credit(port_counter(port, CNT_RX_CLOCK_LOSS), 1);
      if (port_next.rx_aborted)      credit(port_counter(port, CNT_RX_ABORTED), 1);
      if (port_next.tx_frame) begin
        credit(port_counter(port, CNT_TX_FRAMES), 1);
        credit(port_counter(port, CNT_TX_BYTES), int'(port_next.tx_bytes));
      end
      if (port_next.tx_error)        credit(port_counter(port, CNT_TX_ERRORS), 1);
      if (test_next.good)            credit(port_counter(port, CNT_TEST_GOOD), 1);
      if (test_next.bad)             credit(port_counter(port, CNT_TEST_BAD), 1);
      if (test_next.drop)            credit(port_counter(port, CNT_TEST_DROPS), 1);
      credit(port_counter(port, CNT_INTERNAL), int'(port_next.internal_error) + int'(tx_next));
    end

    for (int pipe = 0; pipe < 2; pipe++) begin
      pipe_next = outcome(IDLE, CAUSE_NONE, 1'b0, 1'b0, 1'b0);
      pipe_next.ecc_corrected = 1'b0;
      case (traffic)
        FRAMES: if ((cycle + 3 * pipe) % period == 0) pipe_next = random_outcome();
        DENSE: begin
          pipe_next = dense_pattern[pipe] < 0 ? random_outcome() : pattern_outcome(dense_pattern[pipe]);
          pipe_next.ecc_corrected = 1'b1;
          pipe_next.internal_errors = 9'd1;
          if (dense_pattern[pipe] < 0 && cycle % 200 == 50 * pipe) pipe_next.internal_errors = 9'(FLUSH_FRAMES);
        end
        SINGLE: for (int field = 0; field < PIPE_USED; field++)
          if (single_counter == pipe_counter(pipe, field)) pipe_next = single_outcome(field);
        FLAVOR: if ($urandom_range(2) == 0) pipe_next = flavor_outcome();
        SCRIPT: if (script[pipe].size() > 0) pipe_next = script[pipe].pop_front();
        default: ;
      endcase
      pipe_events[pipe] <= pipe_next;

      hits = decode(pipe_next);
      for (int field = 0; field < PIPE_USED; field++)
        if (hits[field]) begin
          credit(pipe_counter(pipe, field), field == CNT_PIPE_INTERNAL ? int'(pipe_next.internal_errors) : 1);
          if (recording) history.push_back('{pipe_counter(pipe, field), cycle});
        end
    end
  end

  // BUS MONITOR
  // Every ack must answer a request within 16 cycles, once, and read data
  // must be zero without an ack.
  int since_request = 1000;
  int acks_pending = 0;

  always @(posedge clk) begin
    if (!bus_ack && bus_rdata != 32'd0) fail($sformatf("bus_rdata %h without an ack", bus_rdata));
    if (bus_ack) begin
      if (acks_pending == 0) fail("bus_ack without a request");
      acks_pending = 0;
    end
    if (bus_req) begin
      since_request = 0;
      acks_pending = 1;
    end else since_request++;
  end

  // BUS MASTER
  // Requests change half a cycle after the edge, and answers are taken from the
  // monitor's view of the edge.
  logic        answered;
  logic [31:0] answer;
  int          request_cycle;

  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data);
    @(posedge clk);
    #(2.0);
    bus_req   = 1'b1;
    request_cycle = cycle;
    bus_write = write;
    bus_addr  = address;
    bus_wdata = data;
    @(posedge clk);
    #(2.0);
    bus_req   = 1'b0;
    bus_write = 1'b0;
    bus_wdata = '0;
    answered  = 1'b0;
    answer    = '0;
    for (int wait_cycles = 0; wait_cycles < 20 && !answered; wait_cycles++) begin
      if (bus_ack) begin
        answered = 1'b1;
        answer = bus_rdata;
      end else begin
        @(posedge clk);
        #(2.0);
      end
    end
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] data);
    access(1'b0, address, 32'd0);
    if (!answered) fail($sformatf("read of %h not answered", address));
    data = answer;
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data);
    access(1'b1, address, data);
    if (!answered) fail($sformatf("write of %h not answered", address));
  endtask

  task automatic read_counter(input int index, output logic [63:0] value);
    logic [31:0] low;
    logic [31:0] high;
    read(STATS_BASE + 16'(8 * index), low);
    read(STATS_BASE + 16'(8 * index + 4), high);
    value = {high, low};
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge clk);
    #(2.0);
  endtask

  task automatic check_all(input string when);
    logic [63:0] value;
    int wrong = 0;
    for (int index = 0; index < COUNTERS; index++) begin
      read_counter(index, value);
      if (value !== (event_counter(index) ? expected[index] : 64'd0)) begin
        wrong++;
        fail($sformatf("%s: counter %0d reads %0d, expected %0d", when, index, value,
                       event_counter(index) ? expected[index] : 64'd0));
      end
    end
    $display("%s: %s, %0d of %0d counters right", test_name, when, COUNTERS - wrong, COUNTERS);
  endtask

  task automatic clear_all();
    write(STATS_BASE + 16'(STATS_CLEAR), 32'd1);
    foreach (expected[i]) expected[i] = '0;
  endtask

  // SCENARIOS
  // Each counter with events takes its own number of single events, in the
  // order of the round. A slot that drains into the word of another counter,
  // or is never drained, shows in the counts. The slots from 128 up need the
  // full width of the slot number and the counter lookup.
  function automatic int counter_of_slot(input int slot);
    if (slot < 8 * PORT_USED) return port_counter(slot / PORT_USED, slot % PORT_USED);
    return pipe_counter((slot - 8 * PORT_USED) / PIPE_USED, (slot - 8 * PORT_USED) % PIPE_USED);
  endfunction

  task automatic test_slots();
    for (int slot = 0; slot < ROUND; slot++) begin
      single_counter = counter_of_slot(slot);
      repeat (1 + slot % 5) begin
        traffic = SINGLE;
        idle(1);
        traffic = QUIET;
        idle(1);
      end
    end
    idle(LAG_CYCLES + 10);
    check_all("a count of its own in each slot");
    clear_all();
    idle(LAG_CYCLES + 10);
  endtask

  // Every counter from reset, one count per slot, then random frame events on
  // every port every nine cycles, then every event field on every cycle.
  task automatic test_counters();
    check_all("after reset");
    test_slots();
    traffic = FRAMES;
    period = 9;
    idle(30000);
    traffic = QUIET;
    idle(LAG_CYCLES + 10);
    check_all("frame events every 9 cycles");
    traffic = DENSE;
    idle(5000);
    traffic = QUIET;
    idle(LAG_CYCLES + 10);
    check_all("every event field every cycle");
  endtask

  // Reads while the counters run, each checked against the counts at the time
  // of the low-word read.
  task automatic reads_under_traffic(input int count, input int index);
    logic [63:0] value;
    logic [63:0] count_before;
    logic [63:0] count_after;
    logic [63:0] previous = 0;
    int lag_frames = LAG_CYCLES / period + 2;
    logic [63:0] lag_bytes = 64'(2 * 2047 * lag_frames);
    for (int i = 0; i < count; i++) begin
      count_before = expected[index];
      read_counter(index, value);
      count_after = expected[index];
      if (value > count_after || count_after - value > lag_bytes + count_after - count_before)
        fail($sformatf("counter %0d read %h while the count went from %h to %h", index, value, count_before, count_after));
      if (value < previous) fail($sformatf("counter %0d went back from %h to %h", index, previous, value));
      previous = value;
      idle($urandom_range(40));
    end
  endtask

  // Byte counters pass 2^32, with 64-bit reads during the carry. Bytes come at
  // 8 a cycle, the most a port can credit, so the run takes about 540 million
  // cycles and is kept out of the regular set.
  task automatic test_wide();
    logic [63:0] value;
    logic [31:0] word;
    int index = port_counter(3, CNT_RX_BYTES);
    traffic = BYTES;
    period = 256;
    while (expected[index] < 64'h0000_0000_FFF0_0000) idle(100000);
    reads_under_traffic(2000, index);
    if (expected[index] < 64'h1_0000_0000) fail("byte count did not pass 2^32 during the reads");
    reads_under_traffic(200, port_counter(6, CNT_TX_BYTES));
    traffic = QUIET;
    idle(LAG_CYCLES + 10);
    check_all("after the carry");

    // snapshot replaced by a later low-word read
    read(STATS_BASE + 16'(8 * port_counter(0, CNT_RX_BYTES)), word);
    read(STATS_BASE + 16'(8 * port_counter(0, CNT_RX_FRAMES)), word);
    read(STATS_BASE + 16'(8 * port_counter(0, CNT_RX_BYTES) + 4), word);
    if (word !== 32'd0) fail($sformatf("high word %h after a low-word read of a small counter", word));

    // snapshot zeroed by a clear
    read(STATS_BASE + 16'(8 * port_counter(2, CNT_TX_BYTES)), word);
    clear_all();
    idle(LAG_CYCLES + 10);
    read(STATS_BASE + 16'(8 * port_counter(2, CNT_TX_BYTES) + 4), word);
    if (word !== 32'd0) fail($sformatf("snapshot %h survives a clear", word));
    check_all("after the clear");

    // counter writes are acknowledged and ignored
    traffic = FRAMES;
    period = 9;
    idle(2000);
    traffic = QUIET;
    idle(LAG_CYCLES + 10);
    write(STATS_BASE + 16'(8 * port_counter(1, CNT_RX_FRAMES)), 32'h1234_5678);
    write(STATS_BASE + 16'(8 * port_counter(1, CNT_RX_FRAMES) + 4), 32'h1234_5678);
    read_counter(port_counter(1, CNT_RX_FRAMES), value);
    if (value !== expected[port_counter(1, CNT_RX_FRAMES)]) fail("a counter write changed the counter");
  endtask

  // CARRY PAST 2^32
  // The count field of a RAM word is set from here, because reaching 2^32 at a
  // legal rate takes about 540 million cycles. It is written every cycle for
  // two drain rounds with no traffic, so that a visit already in flight cannot
  // put the old count back, and the accumulator copy is left as it is.
  /* verilator lint_off UNUSEDSIGNAL */
  task automatic preload(input int index, input logic [63:0] count);
    repeat (2 * LAG_CYCLES) begin
      dut.counter_ram[index][63:0] = count;
      idle(1);
    end
    expected[index] = count;
  endtask
  /* verilator lint_on UNUSEDSIGNAL */

  // A byte counter starts 6,000 below 2^32 and a frame counter 20 below 2^33.
  // One 64-bit read takes its low word before the byte counter carries and its
  // high word after, which must still come from the snapshot.
  task automatic test_carry();
    int          bytes_index = port_counter(3, CNT_RX_BYTES);
    int          frames_index = port_counter(3, CNT_RX_FRAMES);
    logic [63:0] count_before;
    logic [63:0] count_after;
    logic [63:0] value;
    logic [31:0] low;
    logic [31:0] high;

    preload(bytes_index, 64'h0000_0000_FFFF_E890);
    preload(frames_index, 64'h0000_0001_FFFF_FFEC);
    check_all("preloaded");
    traffic = BYTES;
    period = 256;

    // read across the carry
    while (expected[bytes_index] < 64'h0000_0000_FFFF_F000) idle(1);
    count_before = expected[bytes_index];
    read(STATS_BASE + 16'(8 * bytes_index), low);
    count_after = expected[bytes_index];
    while (expected[bytes_index] < 64'h0000_0001_0000_2000) idle(1);
    read(STATS_BASE + 16'(8 * bytes_index + 4), high);
    value = {high, low};
    if (high !== 32'd0)
      fail($sformatf("high word %h read after the carry, the snapshot of the low-word read was 0", high));
    if (value > count_after || count_before - value > 64'(2 * 2047))
      fail($sformatf("counter %0d read %h across the carry, count %h to %h at the low word", bytes_index, value,
                     count_before, count_after));
    read_counter(bytes_index, value);
    if (value[63:32] !== 32'd1 || value > expected[bytes_index])
      fail($sformatf("counter %0d reads %h after the carry, count %h", bytes_index, value, expected[bytes_index]));
    $display("%s: counter %0d read %h across the carry and %h after it", test_name, bytes_index, {high, low}, value);

    reads_under_traffic(200, frames_index);
    if (expected[frames_index] < 64'h0000_0002_0000_0000) fail("frame count did not pass 2^33 during the reads");
    traffic = QUIET;
    idle(LAG_CYCLES + 10);
    check_all("after the carry");
  endtask

  // Every field fires on every cycle across a clear. Counter n keeps the events
  // from the cycle the sweep reached it, so the sweep cycles follow from the
  // final counts. They must rise by one per slot of the fixed round, starting
  // at the first counter. One pipe outcome cannot hit every pipe counter, so
  // the clear is repeated with each pipe on every pattern, and each run checks
  // the pipe counters that its patterns hit on every cycle.
  function automatic int slot_of(input int index);
    if (index < CNT_PIPE_BASE) return PORT_USED * (index / CNT_PORT_STRIDE) + index % CNT_PORT_STRIDE;
    return 8 * PORT_USED + PIPE_USED * ((index - CNT_PIPE_BASE) / CNT_PIPE_STRIDE)
           + (index - CNT_PIPE_BASE) % CNT_PIPE_STRIDE;
  endfunction

  // One clear under DENSE traffic with the given pipe patterns. With a read of
  // the last counter right after the write, the round may step one cycle later
  // at the slot of the read, and never more.
  bit pattern_seen [COUNTERS];                  // pipe counters hit by a clear run

  task automatic clear_run(input int run, input bit read_during);
    logic [63:0]          value;
    logic [31:0]          word;
    logic [PIPE_USED-1:0] hits [2];
    int                   clear_cycle;
    int                   end_cycle;
    int                   sweep;
    int                   phase;
    int                   first_phase = -1;
    int                   stepped = 0;
    int                   wrapped = 0;
    int                   wrap_slot = ROUND;
    int                   checked = 0;
    int                   latest = 0;

    for (int pipe = 0; pipe < 2; pipe++) begin
      hits[pipe] = decode(pattern_outcome(dense_pattern[pipe]));
      hits[pipe][CNT_PIPE_INTERNAL] = 1'b1;   // one a cycle under DENSE
    end
    clear_all();
    idle(LAG_CYCLES + 10);
    traffic = DENSE;
    idle(1000);
    write(STATS_BASE + 16'(STATS_CLEAR), 32'd1);
    clear_cycle = request_cycle;
    if (read_during) begin
      read(STATS_BASE + 16'(8 * pipe_counter(1, CNT_PIPE_INTERNAL)), word);
      if (word !== 32'd0) fail($sformatf("run %0d: last counter reads %h before the sweep reached it", run, word));
    end
    idle(CLEAR_CYCLES + 200);
    traffic = QUIET;
    end_cycle = cycle;
    idle(LAG_CYCLES + 10);

    for (int index = 0; index < COUNTERS; index++) begin
      read_counter(index, value);
      if (!event_counter(index)) begin
        if (value !== 64'd0) fail($sformatf("unused counter %0d reads %0d", index, value));
        continue;
      end
      if (index < CNT_PIPE_BASE && index % CNT_PORT_STRIDE inside {CNT_RX_FRAMES, CNT_RX_BYTES, CNT_TX_FRAMES, CNT_TX_BYTES})
        continue;
      if (index >= CNT_PIPE_BASE) begin
        if (!hits[(index - CNT_PIPE_BASE) / CNT_PIPE_STRIDE][(index - CNT_PIPE_BASE) % CNT_PIPE_STRIDE]) begin
          if (value !== 64'd0)
            fail($sformatf("run %0d: counter %0d reads %0d with no event after the clear", run, index, value));
          continue;
        end
        pattern_seen[index] = 1'b1;
      end
      sweep = end_cycle - int'(value);
      if (sweep - clear_cycle > latest) latest = sweep - clear_cycle;
      if (sweep < clear_cycle || sweep > clear_cycle + CLEAR_CYCLES)
        fail($sformatf("run %0d: counter %0d cleared %0d cycles after the clear write, bound %0d", run, index,
                       sweep - clear_cycle, CLEAR_CYCLES));
      phase = sweep - slot_of(index);
      if (first_phase < 0) first_phase = phase;
      if (phase == first_phase - ROUND) begin
        wrapped++;
        if (wrap_slot == ROUND) wrap_slot = slot_of(index);
      end else if (read_during && phase == first_phase + 1 && stepped >= 0) begin
        stepped = 1;
      end else if (phase != first_phase + stepped)
        fail($sformatf("run %0d: counter %0d cleared %0d cycles off the round", run, index, phase - first_phase));
      checked++;
    end
    if (wrapped > 0)
      fail($sformatf("run %0d: clear sweep started at slot %0d of the round, not at the first counter", run,
                     wrap_slot));
    $display("%s: run %0d, %0d counters cleared, round phase %0d cycles after the write, last counter at %0d",
             test_name, run, checked, first_phase - clear_cycle, latest);
  endtask

  task automatic test_clear();
    logic [31:0] status;
    bit          busy_seen = 1'b0;

    write(STATS_BASE + 16'(STATS_CLEAR), 32'd1);
    for (int i = 0; i < 8; i++) begin
      read(STATS_BASE + 16'(STATS_STATUS), status);
      if (status == 32'd1) busy_seen = 1'b1;
      else if (status != 32'd0) fail($sformatf("STATS_STATUS reads %h", status));
    end
    if (!busy_seen) fail("STATS_STATUS bit 0 never seen during a clear");
    idle(400);
    read(STATS_BASE + 16'(STATS_STATUS), status);
    if (status != 32'd0) fail($sformatf("STATS_STATUS reads %h 400 cycles after a clear", status));

    foreach (pattern_seen[i]) pattern_seen[i] = 1'b0;
    for (int run = 0; run < PATTERNS; run++) begin
      dense_pattern[0] = run;
      dense_pattern[1] = (run + PATTERNS / 2) % PATTERNS;
      clear_run(run, 1'b0);
    end
    dense_pattern = '{-1, -1};
    for (int index = CNT_PIPE_BASE; index < COUNTERS; index++)
      if (event_counter(index) && !pattern_seen[index]) fail($sformatf("no clear run hit counter %0d", index));
  endtask

  // A low-word read during the sweep takes the one cycle that the bound allows
  // for, so the sweep must still reach every counter within the bound.
  task automatic test_clear_read();
    for (int run = 0; run < 4; run++) begin
      dense_pattern[0] = 2 * run;
      dense_pattern[1] = 2 * run + 1;
      clear_run(run, 1'b1);
    end
    dense_pattern = '{-1, -1};
  endtask

  // One event at a chosen offset from the clear write, for the first counter
  // of the round, the last port counter, counters on either side of slot 128
  // and the last counter. The event must be lost before one offset, counted
  // once from it on, and counted from the sweep bound at the latest.
  task automatic test_clear_scan();
    int counters[6];
    int steps[6];
    logic [63:0] value;
    counters[0] = port_counter(0, CNT_RX_FRAMES);
    counters[1] = port_counter(5, CNT_TX_ERRORS);
    counters[2] = port_counter(7, CNT_INTERNAL);
    counters[3] = pipe_counter(0, CNT_NEXT_DROPPED);
    counters[4] = pipe_counter(1, CNT_PASSED);
    counters[5] = pipe_counter(1, CNT_PIPE_INTERNAL);
    foreach (counters[k]) begin
      int step = -1;
      for (int offset = 0; offset < CLEAR_CYCLES + 4; offset++) begin
        clear_all();
        idle(LAG_CYCLES + 10);
        @(posedge clk);
        #(2.0);
        bus_req = 1'b1;
        bus_write = 1'b1;
        bus_addr = STATS_BASE + 16'(STATS_CLEAR);
        bus_wdata = 32'd1;
        @(posedge clk);
        #(2.0);
        bus_req = 1'b0;
        bus_write = 1'b0;
        bus_wdata = '0;
        repeat (offset) @(posedge clk);
        single_counter = counters[k];
        traffic = SINGLE;
        @(posedge clk);
        traffic = QUIET;
        idle(LAG_CYCLES + 10);
        read_counter(counters[k], value);
        if (value > 1) fail($sformatf("counter %0d counts one event as %0d", counters[k], value));
        if (value == 1 && step < 0) step = offset;
        if (value == 0 && step >= 0) fail($sformatf("counter %0d lost an event at offset %0d after counting at %0d",
                                                     counters[k], offset, step));
      end
      if (step < 0) fail($sformatf("counter %0d never counted an event after a clear", counters[k]));
      else if (step > CLEAR_CYCLES)
        fail($sformatf("counter %0d lost an event %0d cycles after the clear write, bound %0d", counters[k], step - 1,
                       CLEAR_CYCLES));
      steps[k] = step;
      if (k > 0 && steps[0] >= 0 && step >= 0 && step - steps[0] != slot_of(counters[k]) - slot_of(counters[0]))
        fail($sformatf("counter %0d cleared %0d cycles after counter %0d, %0d slots apart in the round", counters[k],
                       step - steps[0], counters[0], slot_of(counters[k]) - slot_of(counters[0])));
      $display("%s: counter %0d counts events from %0d cycles after the clear write", test_name, counters[k], step);
    end
  endtask

  // DECODE OF THE PIPE OUTCOMES
  // Each phase sends one kind of outcome on both pipes, back to back and with
  // gaps of frame-less outcomes, and counts by hand what each counter must read.
  int tally [2][PIPE_USED];

  /* verilator lint_off UNUSEDSIGNAL */
  task automatic queue_outcome(input int pipe, input pipe_events_t value, input bit ecc);
    pipe_events_t gap;
    if ($urandom_range(1) == 0)
      repeat ($urandom_range(1, 3)) begin
        gap = outcome(IDLE, CAUSE_NONE, 1'b0, 1'b0, 1'b0);
        gap.ecc_corrected = 1'b0;
        script[pipe].push_back(gap);
      end
    value.ecc_corrected = ecc;
    script[pipe].push_back(value);
    if (ecc) tally[pipe][CNT_ECC_CORRECTED]++;
  endtask
  /* verilator lint_on UNUSEDSIGNAL */

  task automatic run_phase(input string phase);
    logic [63:0] value;
    traffic = SCRIPT;
    while (script[0].size() > 0 || script[1].size() > 0) idle(1);
    traffic = QUIET;
    idle(LAG_CYCLES + 10);
    for (int pipe = 0; pipe < 2; pipe++)
      for (int field = 0; field < PIPE_USED; field++) begin
        read_counter(pipe_counter(pipe, field), value);
        if (value !== 64'(tally[pipe][field]))
          fail($sformatf("%s: pipe %0d counter k = %0d reads %0d, expected %0d", phase, pipe, field, value,
                         tally[pipe][field]));
      end
    $display("%s: %s, pipe 0 k = 13 to 17 read %0d %0d %0d %0d %0d", test_name, phase, tally[0][CNT_EXC_FORWARDED],
             tally[0][CNT_EXC_DROPPED], tally[0][CNT_NEXT_DROPPED], tally[0][CNT_REPLACE_DROPPED],
             tally[0][CNT_PIPE_INTERNAL]);
    check_all(phase);
    clear_all();
    idle(LAG_CYCLES + 10);
    foreach (tally[pipe, field]) tally[pipe][field] = 0;
  endtask

  task automatic test_decode();
    cause_t flavor_causes[] = '{CAUSE_SL_ZERO, CAUSE_TRUNCATED, CAUSE_INDEX_BEYOND, CAUSE_HOP_LIMIT,
                                CAUSE_BEYOND_WINDOW, CAUSE_PAYLOAD_LENGTH};
    cause_t cause;
    bit flavor;
    bit psp;
    bit ecc;
    int flush_sizes[] = '{FLUSH_FRAMES, 3, 511, 100};
    foreach (tally[pipe, field]) tally[pipe][field] = 0;

    // flavor drops, flavor known
    for (int pipe = 0; pipe < 2; pipe++)
      for (int i = 0; i < 60; i++) begin
        cause = flavor_causes[$urandom_range(flavor_causes.size() - 1)];
        flavor = 1'($urandom);
        queue_outcome(pipe, outcome(DROPPED, cause, 1'b1, flavor, 1'b0), 1'b0);
        tally[pipe][int'(cause)]++;
        tally[pipe][CNT_EXC_DROPPED]++;
        tally[pipe][flavor == FLAVOR_REPLACE ? CNT_REPLACE_DROPPED : CNT_NEXT_DROPPED]++;
      end
    run_phase("drops with the flavor known");

    // drops before the flavor is known, flavor field random
    for (int pipe = 0; pipe < 2; pipe++)
      for (int i = 0; i < 60; i++) begin
        cause = cause_t'($urandom_range(CAUSES - 1, 1));
        queue_outcome(pipe, outcome(DROPPED, cause, 1'b0, 1'b0, 1'b0), 1'b0);
        tally[pipe][int'(cause)]++;
        tally[pipe][CNT_EXC_DROPPED]++;
      end
    run_phase("drops with the flavor unknown");

    // forwarded exceptions of both flavors
    for (int pipe = 0; pipe < 2; pipe++)
      for (int i = 0; i < 60; i++) begin
        cause = cause_t'($urandom_range(CAUSES - 1, 1));
        queue_outcome(pipe, outcome(FORWARDED, cause, 1'b1, 1'($urandom), 1'b0), 1'b0);
        tally[pipe][int'(cause)]++;
        tally[pipe][CNT_EXC_FORWARDED]++;
      end
    run_phase("forwarded exceptions");

    // rewritten frames that fail the last-beat length check
    for (int pipe = 0; pipe < 2; pipe++)
      for (int i = 0; i < 60; i++) begin
        flavor = 1'($urandom);
        psp = 1'($urandom);
        queue_outcome(pipe, outcome(LATE_FAULT, CAUSE_NONE, 1'b1, flavor, psp), 1'b0);
        tally[pipe][int'(CAUSE_PAYLOAD_LENGTH)]++;
        tally[pipe][flavor == FLAVOR_REPLACE ? CNT_REPLACE_CSID : CNT_NEXT_CSID]++;
        tally[pipe][CNT_EXC_DROPPED]++;
        tally[pipe][flavor == FLAVOR_REPLACE ? CNT_REPLACE_DROPPED : CNT_NEXT_DROPPED]++;
        if (psp) tally[pipe][CNT_PSP]++;
      end
    run_phase("late length faults");

    // rewrites, passed frames, corrected table errors without a frame
    for (int pipe = 0; pipe < 2; pipe++)
      for (int i = 0; i < 90; i++) begin
        flavor = 1'($urandom);
        psp = 1'($urandom);
        ecc = 1'($urandom);
        case (i % 3)
          0: begin
            queue_outcome(pipe, outcome(REWRITTEN, CAUSE_NONE, 1'b1, flavor, psp), ecc);
            tally[pipe][flavor == FLAVOR_REPLACE ? CNT_REPLACE_CSID : CNT_NEXT_CSID]++;
            if (psp) tally[pipe][CNT_PSP]++;
          end
          1: begin
            queue_outcome(pipe, outcome(PASSED, CAUSE_NONE, 1'b0, 1'b0, 1'b0), ecc);
            tally[pipe][CNT_PASSED]++;
          end
          default: queue_outcome(pipe, outcome(IDLE, CAUSE_NONE, 1'b0, 1'b0, 1'b0), ecc);
        endcase
      end
    run_phase("rewrites, passed frames and idle cycles");

    // Internal errors, single ones beside frames and header flushes that land
    // many frames in one cycle, on both pipes at once. A flush is followed by
    // more than a round of quiet, as the port buffer must refill before another.
    for (int pipe = 0; pipe < 2; pipe++) begin
      pipe_events_t value;
      for (int i = 0; i < 30; i++) begin
        value = outcome(i % 2 == 0 ? PASSED : IDLE, CAUSE_NONE, 1'b0, 1'b0, 1'b0);
        value.internal_errors = 9'($urandom_range(1, 2));
        queue_outcome(pipe, value, 1'b0);
        tally[pipe][CNT_PIPE_INTERNAL] += int'(value.internal_errors);
        if (i % 2 == 0) tally[pipe][CNT_PASSED]++;
      end
      foreach (flush_sizes[i]) begin
        value = outcome(IDLE, CAUSE_NONE, 1'b0, 1'b0, 1'b0);
        value.internal_errors = 9'(flush_sizes[i]);
        value.ecc_corrected = 1'b0;
        script[pipe].push_back(value);
        tally[pipe][CNT_PIPE_INTERNAL] += flush_sizes[i];
        value.internal_errors = '0;
        repeat (VISIT_CYCLES + 10) script[pipe].push_back(value);
      end
    end
    run_phase("internal errors and header flushes");
  endtask

  // CLEAR UNDER FLAVOR TRAFFIC
  // Rewrites and flavor drops arrive on a third of the cycles while the
  // counters are cleared. Each pipe counter must read its events from one
  // cycle on, that cycle no later than the sweep bound and in step with the
  // round.
  function automatic int count_from(input int index, input int first);
    int count = 0;
    foreach (history[i]) if (history[i].index == index && history[i].cycle >= first) count++;
    return count;
  endfunction

  task automatic test_clear_flavor();
    logic [63:0] value;
    int          clear_cycle;
    int          since_write;
    int          after_bound;
    int          earliest;
    int          latest;
    int          phase_low;
    int          phase_high;
    int          slot_cycle;

    traffic = FLAVOR;
    recording = 1'b1;
    idle(500);
    for (int round = 0; round < 8; round++) begin
      history.delete();
      write(STATS_BASE + 16'(STATS_CLEAR), 32'd1);
      clear_cycle = request_cycle;
      idle($urandom_range(300, 1500));
      traffic = QUIET;
      idle(LAG_CYCLES + 10);

      // phases of the round that fit every counter so far
      phase_low = -2 * ROUND;
      phase_high = 2 * ROUND;
      for (int index = CNT_PIPE_BASE; index < COUNTERS; index++) begin
        if (!event_counter(index)) continue;
        read_counter(index, value);
        since_write = count_from(index, clear_cycle + 1);
        after_bound = count_from(index, clear_cycle + CLEAR_CYCLES + 1);
        if (value > 64'(since_write))
          fail($sformatf("round %0d: counter %0d reads %0d, only %0d events since the clear write", round, index,
                         value, since_write));
        else if (value < 64'(after_bound))
          fail($sformatf("round %0d: counter %0d reads %0d, %0d events after the sweep bound", round, index, value,
                         after_bound));
        earliest = -1;
        latest = -1;
        for (int first = clear_cycle + 1; first <= clear_cycle + 2 * ROUND; first++)
          if (64'(count_from(index, first)) == value) begin
            if (earliest < 0) earliest = first;
            latest = first;
          end
        if (earliest < 0) begin
          fail($sformatf("round %0d: counter %0d reads %0d, not the events from any one cycle on", round, index,
                         value));
          continue;
        end
        slot_cycle = clear_cycle + 1 + slot_of(index);
        if (earliest - slot_cycle > phase_low) phase_low = earliest - slot_cycle;
        if (latest - slot_cycle < phase_high) phase_high = latest - slot_cycle;
      end
      if (phase_low > phase_high)
        fail($sformatf("round %0d: the pipe counters were not cleared in one round", round));
      $display("%s: round %0d, %0d cycles of traffic, round phase %0d to %0d cycles after the write", test_name,
               round, cycle - clear_cycle, phase_low, phase_high);
      traffic = FLAVOR;
    end
    traffic = QUIET;
    recording = 1'b0;
    idle(LAG_CYCLES + 10);
    clear_all();
    idle(LAG_CYCLES + 10);
    check_all("clear after flavor traffic");
  endtask

  // Addresses that the unit must not answer, and a reset of the unit alone.
  task automatic test_bus_and_reset();
    logic [63:0] early [COUNTERS];
    int          release_cycle;
    logic [15:0] silent[] = '{16'h3600, 16'h3EFC, 16'h3F08, 16'h3FFC, 16'h1000, 16'h2000, 16'h4000, 16'h0008};
    foreach (silent[i]) begin
      access(1'b0, silent[i], 32'd0);
      if (answered) fail($sformatf("read of %h answered", silent[i]));
    end

    traffic = FRAMES;
    period = 9;
    idle(3000);

    // The access is issued in the first cycle after the release. Events of
    // counter n before the sweep reaches it are discarded, so events up to the
    // sweep bound after the release may or may not count.
    rst_n = 1'b0;
    counting = 1'b0;
    idle(50);
    access(1'b0, STATS_BASE, 32'd0);
    if (answered) fail("read answered during the statistics reset");
    @(posedge clk);
    #(2.0);
    foreach (expected[i]) expected[i] = '0;
    counting = 1'b1;
    rst_n = 1'b1;
    release_cycle = cycle;
    bus_req = 1'b1;
    bus_addr = STATS_BASE + 16'(8 * port_counter(4, CNT_RX_FRAMES));
    @(posedge clk);
    #(2.0);
    bus_req = 1'b0;
    answered = 1'b0;
    for (int wait_cycles = 0; wait_cycles < 20 && !answered; wait_cycles++) begin
      if (bus_ack) begin
        answered = 1'b1;
        if (bus_rdata !== 32'd0) fail($sformatf("read after the reset returns %h", bus_rdata));
      end else begin
        @(posedge clk);
        #(2.0);
      end
    end
    if (!answered) fail("read in the first cycle after the reset not answered");
    while (cycle < release_cycle + CLEAR_CYCLES) idle(1);
    early = expected;
    idle(2000);
    traffic = QUIET;
    idle(LAG_CYCLES + 10);
    for (int index = 0; index < COUNTERS; index++) begin
      logic [63:0] value;
      read_counter(index, value);
      if (value > expected[index] || value < expected[index] - early[index])
        fail($sformatf("counter %0d reads %0d after the reset, expected %0d to %0d", index, value,
                       expected[index] - early[index], expected[index]));
    end
    clear_all();
    idle(LAG_CYCLES + 10);
    check_all("clear after a statistics reset");
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "counters";
    foreach (port_events[i]) port_events[i] = '0;
    foreach (test_events[i]) test_events[i] = '0;
    tx_internal = '0;
    foreach (pipe_events[i]) pipe_events[i] = '0;
    foreach (expected[i]) expected[i] = '0;
    idle(20);
    rst_n = 1'b1;
    idle(LAG_CYCLES + 10);
    case (test_name)
      "counters":       test_counters();
      "slots":          test_slots();
      "wide":           test_wide();
      "carry":          test_carry();
      "clear":          test_clear();
      "clear_scan":     test_clear_scan();
      "decode":         test_decode();
      "clear_flavor":   test_clear_flavor();
      "clear_read":     test_clear_read();
      "bus_and_reset":  test_bus_and_reset();
      default:          fail($sformatf("unknown test %s", test_name));
    endcase
    $display("%s: %0d errors", test_name, errors);
    $display("%s: %s", test_name, errors == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
