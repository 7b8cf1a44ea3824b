`timescale 1ns / 1ps

module tb_statistics;
  import csid_pkg::*;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #(1000.0 / 87.5 / 2.0) clk = ~clk;

  // DEVICE UNDER TEST
  port_events_t port_events [8];
  pipe_events_t pipe_events [2];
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
  localparam int LAG_CYCLES = 124;         // drain round and pipeline bound

  typedef enum int {QUIET, FRAMES, DENSE, BYTES, SINGLE} traffic_t;

  traffic_t    traffic = QUIET;
  int          period = 9;
  int          single_counter = 0;
  logic [63:0] expected [COUNTERS];
  bit          counting = 1'b1;            // events during a statistics reset are lost

  function automatic int port_counter(input int port, input int field);
    return CNT_PORT_STRIDE * port + field;
  endfunction

  function automatic int pipe_counter(input int pipe, input int field);
    return CNT_PIPE_BASE + CNT_PIPE_STRIDE * pipe + field;
  endfunction

  function automatic bit event_counter(input int index);
    if (index < CNT_PIPE_BASE) return index % CNT_PORT_STRIDE <= CNT_TX_ERRORS;
    return (index - CNT_PIPE_BASE) % CNT_PIPE_STRIDE <= CNT_EXC_DROPPED;
  endfunction

  /* verilator lint_off UNUSEDSIGNAL */
  task automatic credit(input int index, input int amount);
    if (counting) expected[index] += 64'(amount);
  endtask
  /* verilator lint_on UNUSEDSIGNAL */

  always @(posedge clk) begin
    port_events_t port_next;
    pipe_events_t pipe_next;
    cycle++;

    for (int port = 0; port < 8; port++) begin
      port_next = '0;
      case (traffic)
        FRAMES: if ((cycle + port) % period == 0) begin
          port_next = port_events_t'({$urandom, $urandom});
          port_next.rx_bytes = 11'(60 + $urandom_range(12));
          port_next.tx_bytes = 11'(60 + $urandom_range(12));
        end
        DENSE: begin
          port_next = '1;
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
        SINGLE: begin
          if (single_counter == port_counter(port, CNT_RX_FRAMES)) port_next.rx_frame = 1'b1;
          if (single_counter == port_counter(port, CNT_TX_ERRORS)) port_next.tx_error = 1'b1;
        end
        default: ;
      endcase
      port_events[port] <= port_next;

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
    end

    for (int pipe = 0; pipe < 2; pipe++) begin
      pipe_next = '0;
      case (traffic)
        FRAMES: if ((cycle + 3 * pipe) % period == 0) pipe_next = pipe_events_t'($urandom);
        DENSE:  pipe_next = '1;
        SINGLE: if (single_counter == pipe_counter(pipe, CNT_EXC_DROPPED)) pipe_next.exc_dropped = 1'b1;
        default: ;
      endcase
      pipe_next.exception[0] = 1'b0;
      pipe_events[pipe] <= pipe_next;

      if (pipe_next.passed) credit(pipe_counter(pipe, CNT_PASSED), 1);
      for (int cause = 1; cause < CAUSES; cause++)
        if (pipe_next.exception[cause]) credit(pipe_counter(pipe, cause), 1);
      if (pipe_next.next_csid)     credit(pipe_counter(pipe, CNT_NEXT_CSID), 1);
      if (pipe_next.replace_csid)  credit(pipe_counter(pipe, CNT_REPLACE_CSID), 1);
      if (pipe_next.psp)           credit(pipe_counter(pipe, CNT_PSP), 1);
      if (pipe_next.ecc_corrected) credit(pipe_counter(pipe, CNT_ECC_CORRECTED), 1);
      if (pipe_next.exc_forwarded) credit(pipe_counter(pipe, CNT_EXC_FORWARDED), 1);
      if (pipe_next.exc_dropped)   credit(pipe_counter(pipe, CNT_EXC_DROPPED), 1);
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
  // Every counter from reset, then random frame events on every port every
  // nine cycles, then every event field on every cycle.
  task automatic test_counters();
    check_all("after reset");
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
  // final counts. They must rise by one per slot of the fixed round of 118,
  // starting at the first counter.
  localparam int ROUND = 8 * (CNT_TX_ERRORS + 1) + 2 * (CNT_EXC_DROPPED + 1);
  function automatic int slot_of(input int index);
    if (index < CNT_PIPE_BASE) return (CNT_TX_ERRORS + 1) * (index / CNT_PORT_STRIDE) + index % CNT_PORT_STRIDE;
    return 8 * (CNT_TX_ERRORS + 1) + (CNT_EXC_DROPPED + 1) * ((index - CNT_PIPE_BASE) / CNT_PIPE_STRIDE)
           + (index - CNT_PIPE_BASE) % CNT_PIPE_STRIDE;
  endfunction

  task automatic test_clear();
    logic [63:0] value;
    int clear_cycle;
    int end_cycle;
    int sweep;
    int phase;
    int first_phase = -1;
    int wrapped = 0;
    int wrap_slot = ROUND;
    int checked = 0;
    logic [31:0] status;
    bit busy_seen = 1'b0;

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

    traffic = DENSE;
    idle(1000);
    write(STATS_BASE + 16'(STATS_CLEAR), 32'd1);
    clear_cycle = request_cycle;
    idle(300);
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
      sweep = end_cycle - int'(value);
      if (sweep < clear_cycle || sweep > clear_cycle + LAG_CYCLES)
        fail($sformatf("counter %0d cleared %0d cycles after the clear write", index, sweep - clear_cycle));
      phase = sweep - slot_of(index);
      if (first_phase < 0) first_phase = phase;
      if (phase == first_phase - ROUND) begin
        wrapped++;
        if (wrap_slot == ROUND) wrap_slot = slot_of(index);
      end else if (phase != first_phase)
        fail($sformatf("counter %0d cleared %0d cycles off the round", index, phase - first_phase));
      checked++;
    end
    if (wrapped > 0)
      fail($sformatf("clear sweep started at slot %0d of the round, not at the first counter", wrap_slot));
    $display("%s: %0d counters cleared, round phase %0d cycles after the write, %0d counters in the wrapped part",
             test_name, checked, first_phase - clear_cycle, wrapped);
  endtask

  // One event at a chosen offset from the clear write, for the first, a middle
  // and the last counter of the round. The event must be lost before one
  // offset and counted once from it on.
  task automatic test_clear_scan();
    int counters[3];
    logic [63:0] value;
    counters[0] = port_counter(0, CNT_RX_FRAMES);
    counters[1] = port_counter(5, CNT_TX_ERRORS);
    counters[2] = pipe_counter(1, CNT_EXC_DROPPED);
    foreach (counters[k]) begin
      int step = -1;
      for (int offset = 0; offset < LAG_CYCLES + 4; offset++) begin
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
      $display("%s: counter %0d counts events from %0d cycles after the clear write", test_name, counters[k], step);
    end
  endtask

  // Addresses that the unit must not answer, and a reset of the unit alone.
  task automatic test_bus_and_reset();
    logic [63:0] early [COUNTERS];
    logic [15:0] silent[] = '{16'h3600, 16'h3EFC, 16'h3F08, 16'h3FFC, 16'h1000, 16'h2000, 16'h4000, 16'h0008};
    foreach (silent[i]) begin
      access(1'b0, silent[i], 32'd0);
      if (answered) fail($sformatf("read of %h answered", silent[i]));
    end

    traffic = FRAMES;
    period = 9;
    idle(3000);

    // The access is issued in the first cycle after the release. Events of
    // counter n before the sweep reaches it are discarded, so the first 124
    // cycles of events after the release may or may not count.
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
    idle(LAG_CYCLES + 5);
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
    foreach (pipe_events[i]) pipe_events[i] = '0;
    foreach (expected[i]) expected[i] = '0;
    idle(20);
    rst_n = 1'b1;
    idle(LAG_CYCLES + 10);
    case (test_name)
      "counters":       test_counters();
      "wide":           test_wide();
      "carry":          test_carry();
      "clear":          test_clear();
      "clear_scan":     test_clear_scan();
      "bus_and_reset":  test_bus_and_reset();
      default:          fail($sformatf("unknown test %s", test_name));
    endcase
    $display("%s: %0d errors", test_name, errors);
    $display("%s: %s", test_name, errors == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
