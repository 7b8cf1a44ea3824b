// FRAME INTEGRITY

localparam int IRQ_INTEGRITY = 5;

localparam int FATE_ABSENT   = 0;
localparam int FATE_GOOD     = 1;
localparam int FATE_INVERTED = 2;

localparam int INJECT_LENGTH = 203;        // 26 words, three bytes in the last
localparam int INJECT_WORD   = 3;
localparam int INJECT_BIT    = 21;         // lane 5 of word 3, frame byte 29 bit 5

typedef struct {
  logic [2:0] point;
  logic [1:0] word;
  logic [3:0] kind;
  string      name;
} injection_t;

// Counts that an integrity run expects, by card port and by pipe
int integrity_rx[8];                       // port counter 14 from the receive FIFO
int integrity_tx[8];                       // port counter 14 from the TX FIFO
int integrity_pipe[2];                     // pipe counter 17
int inverted_by_pipe[8];                   // egress frames ended with err by the pipe
int good_ends[8];                          // egress frames written with a good end
int dropped_in[8];                         // ingress frames lost at the receive FIFO
int offered_in[8];

function automatic logic [31:0] inject_value(logic [2:0] point, int port, logic [1:0] word, int index,
                                             logic [3:0] kind, int bit_number);
  return {1'b1, 5'd0, 6'(bit_number), kind, 8'(index), word, 2'(port % 4), 1'b0, point};
endfunction

function automatic int status_bit(logic [2:0] point);
  case (point)
    csid_pkg::POINT_RX_FIFO: return 0;
    csid_pkg::POINT_BUFFER:  return 1;
    csid_pkg::POINT_HEADER:  return 2;
    csid_pkg::POINT_WALKER:  return 3;
    default:                 return 4;
  endcase
endfunction

// END OF EVERY RUN
// With no injection every integrity count and status bit must read zero. Only
// the low words of the counters are read, to save 13 us of SPI a counter.
task automatic check_integrity_idle(string scenario);
  logic [31:0] value;
  for (int pipe = 0; pipe < 2; pipe++) begin
    cpu.read(pipe_base(pipe) + PIPE_INTEGRITY, value);
    if (value !== 32'd0)
      fail($sformatf("%s: PIPE_INTEGRITY of pipe %0d reads %08x with no injection", scenario, pipe, value));
    cpu.read(pipe_base(pipe) + PIPE_HEADER_CORRECTED, value);
    if (value !== 32'd0)
      fail($sformatf("%s: PIPE_HEADER_CORRECTED of pipe %0d reads %0d with no injection", scenario, pipe, value));
    cpu.read(16'h3000 + 16'(8 * (CNT_PIPE_BASE + CNT_PIPE_STRIDE * pipe + CNT_PIPE_INTERNAL)), value);
    if (value !== 32'd0)
      fail($sformatf("%s: internal errors of pipe %0d count %0d with no injection", scenario, pipe, value));
  end
  for (int port = 0; port < 8; port++) begin
    cpu.read(16'h3000 + 16'(8 * (16 * port + CNT_INTERNAL)), value);
    if (value !== 32'd0)
      fail($sformatf("%s: internal errors of port %0d count %0d with no injection", scenario, port, value));
  end
  cpu.read(REG_IRQ_STATUS, value);
  if (value[IRQ_INTEGRITY] !== 1'b0)
    fail($sformatf("%s: REG_IRQ_STATUS reads %08x, integrity bit set with no injection", scenario, value));
  note("integrity counts and status all zero");
endtask

function automatic bit integrity_idle_checked(string scenario);
  return scenario != "integrity";
endfunction

// ONE INJECTION
// The port is idle when the register is armed, so the injection takes the next
// frame of the port. A clean frame follows it and must leave unchanged.
task automatic wait_port_empty(int port, string what);
  int egress = (port + 4) % 8;
  longint limit = $time + 64'd300_000_000;
  while ((offer_queue[port].size() > 0 || expected[egress].size() > 0 || received[egress].size() > 0)
         && $time < limit)
    #1us;
  if ($time >= limit)
    fail($sformatf("port %0d: %s, %0d frames still expected on port %0d", port, what, expected[egress].size(),
                   egress));
  #2us;
endtask

task automatic inject_one(int port, injection_t injection, int index, int bit_number);
  int          pipe = port / 4;
  int          egress = (port + 4) % 8;
  logic [15:0] base = pipe_base(pipe);
  eth_frame    target = make_frame(port, INJECT_LENGTH, 1'b0);
  eth_frame    want = new;
  eth_frame    after = make_frame(port, 60 + $urandom_range(140), 1'b0);
  bit          flips_data = injection.kind == csid_pkg::KIND_DATA && injection.point != csid_pkg::POINT_RX_FIFO;
  int          fate = injection.point == csid_pkg::POINT_RX_FIFO ? FATE_ABSENT : FATE_INVERTED;
  int          error_port = injection.point == csid_pkg::POINT_TX_FIFO ? egress : port;
  logic [31:0] status;
  logic [31:0] armed;
  logic [31:0] status_want;
  string       what = $sformatf("%s flipped at port %0d", injection.name, port);

  cpu.write(base + PIPE_INJECT, inject_value(injection.point, port, injection.word, index, injection.kind,
                                             bit_number));

  // target and the clean frame after it
  want.bytes = target.bytes;
  want.port = port;
  want.fcs_state = FCS_INVERTED;
  if (flips_data)
    want.bytes[8 * index + 7 - bit_number / 8] ^= 8'(1 << (bit_number % 8));
  offer_queue[port].push_back(target);
  if (fate != FATE_ABSENT)
    expected[egress].push_back(want);
  offer(after);
  offered_in[port] += 2;
  case (injection.point)
    csid_pkg::POINT_RX_FIFO: begin
      integrity_rx[port]++;
      dropped_in[port]++;
      good_ends[egress]++;
    end
    csid_pkg::POINT_TX_FIFO: begin
      integrity_tx[egress]++;
      good_ends[egress] += 2;
    end
    default: begin
      integrity_pipe[pipe]++;
      inverted_by_pipe[egress]++;
      good_ends[egress]++;
    end
  endcase
  wait_port_empty(port, what);

  cpu.read(base + PIPE_INJECT, armed);
  if (armed[31])
    fail($sformatf("%s: PIPE_INJECT still armed (%08x)", what, armed));
  if (irq_n !== 1'b0)
    fail($sformatf("%s: IRQ_N high with the integrity interrupt enabled", what));

  status_want = (32'd1 << status_bit(injection.point)) | (32'(injection.point) << 8) | (32'(error_port) << 12)
                | 32'h8000;
  cpu.read(base + PIPE_INTEGRITY, status);
  if (status !== status_want)
    fail($sformatf("%s: PIPE_INTEGRITY reads %08x, expected %08x", what, status, status_want));
  cpu.write(base + PIPE_INTEGRITY, 32'h0000_001F);
  #1us;
  if (irq_n !== 1'b1)
    fail($sformatf("%s: IRQ_N still low after PIPE_INTEGRITY was cleared", what));
  note($sformatf("%s: PIPE_INTEGRITY %08x", what, status));
endtask

// HEADER SLOT
// The first frame becomes the head straight from its commit and its slot is
// never read, so the flip is armed after it is in and lands on the second
// frame's slot. A third frame's slot is read clean. The transmit side is held
// in reset meanwhile, so that no frame is granted before the last one commits.
task automatic inject_header(int bit_first, int bit_second);
  eth_frame    first[2];
  eth_frame    second[2];
  eth_frame    third[2];
  int          ports[2] = '{1, 6};
  logic [31:0] value;

  cpu.write(REG_SOFT_RESET, 32'h0000_0004);
  for (int i = 0; i < 2; i++) begin
    first[i] = make_frame(ports[i], 120, 1'b0);
    offer(first[i]);
  end
  #5us;
  cpu.write(PIPE_A_BASE + PIPE_INJECT, inject_value(csid_pkg::POINT_HEADER, ports[0], 2'd0, 0,
                                                    csid_pkg::KIND_HEADER_ONE, bit_first));
  cpu.write(PIPE_B_BASE + PIPE_INJECT, inject_value(csid_pkg::POINT_HEADER, ports[1], 2'd0, 0,
                                                    csid_pkg::KIND_HEADER_ONE, bit_second));
  for (int i = 0; i < 2; i++) begin
    second[i] = make_frame(ports[i], 1000, 1'b0);
    third[i] = make_frame(ports[i], 300, 1'b0);
    offer(second[i]);
    offer(third[i]);
    offered_in[ports[i]] += 3;
    good_ends[(ports[i] + 4) % 8] += 3;
  end
  #15us;
  cpu.write(REG_SOFT_RESET, 32'h0000_0000);
  for (int i = 0; i < 2; i++)
    wait_port_empty(ports[i], "header bit flipped");
  for (int pipe = 0; pipe < 2; pipe++) begin
    cpu.read(pipe_base(pipe) + PIPE_INJECT, value);
    if (value[31])
      fail($sformatf("pipe %0d: PIPE_INJECT still armed after the header flip (%08x)", pipe, value));
    cpu.read(pipe_base(pipe) + PIPE_HEADER_CORRECTED, value);
    if (value !== 32'd1)
      fail($sformatf("pipe %0d: PIPE_HEADER_CORRECTED reads %0d after one header bit flipped, expected 1", pipe,
                     value));
    cpu.read(pipe_base(pipe) + PIPE_INTEGRITY, value);
    if (value !== 32'd0)
      fail($sformatf("pipe %0d: PIPE_INTEGRITY reads %08x after a corrected header bit", pipe, value));
  end
  if (irq_n !== 1'b1)
    fail("IRQ_N low after a corrected header bit");

  // A write clears the count.
  cpu.write(PIPE_A_BASE + PIPE_HEADER_CORRECTED, 32'd0);
  expect_register(PIPE_A_BASE + PIPE_HEADER_CORRECTED, 32'd0, "pipe 0 corrected count after its clear");
  expect_register(PIPE_B_BASE + PIPE_HEADER_CORRECTED, 32'd1, "pipe 1 corrected count, not cleared");
  cpu.write(PIPE_B_BASE + PIPE_HEADER_CORRECTED, 32'd0);
endtask

// FIRST ERROR
// Two errors in one pipe: the first one's point and port stay until bits 4:0 are
// all clear, and the register reads zero once they are.
task automatic check_first_error(int port);
  int          pipe = port / 4;
  int          egress = (port + 4) % 8;
  logic [15:0] base = pipe_base(pipe);
  eth_frame    frame;
  logic [31:0] value;
  logic [31:0] first_fields = (32'(csid_pkg::POINT_RX_FIFO) << 8) | (32'(port) << 12) | 32'h8000;

  cpu.write(base + PIPE_INJECT, inject_value(csid_pkg::POINT_RX_FIFO, port, csid_pkg::WORD_LAST, 0,
                                             csid_pkg::KIND_ERR, 0));
  frame = make_frame(port, 90, 1'b0);
  offer_queue[port].push_back(frame);
  offered_in[port]++;
  dropped_in[port]++;
  integrity_rx[port]++;
  wait_port_empty(port, "first of two errors");

  cpu.write(base + PIPE_INJECT, inject_value(csid_pkg::POINT_TX_FIFO, port, csid_pkg::WORD_FIRST, 0,
                                             csid_pkg::KIND_PARITY_ODD, 0));
  frame = make_frame(port, 90, 1'b0);
  offer(frame);
  expected[egress][$].fcs_state = FCS_INVERTED;
  offered_in[port]++;
  good_ends[egress]++;
  integrity_tx[egress]++;
  wait_port_empty(port, "second of two errors");

  expect_register(base + PIPE_INTEGRITY, 32'h11 | first_fields, "two errors");
  cpu.read(REG_IRQ_STATUS, value);
  if (!value[IRQ_INTEGRITY])
    fail($sformatf("REG_IRQ_STATUS reads %08x with two integrity errors", value));
  cpu.write(base + PIPE_INTEGRITY, 32'h0000_0001);
  expect_register(base + PIPE_INTEGRITY, 32'h10 | first_fields, "the first error cleared");
  if (irq_n !== 1'b0)
    fail("IRQ_N high with one integrity bit still set");
  cpu.write(base + PIPE_INTEGRITY, 32'h0000_0010);
  expect_register(base + PIPE_INTEGRITY, 32'd0, "both errors cleared");
  cpu.read(REG_IRQ_STATUS, value);
  if (value[IRQ_INTEGRITY])
    fail($sformatf("REG_IRQ_STATUS reads %08x with both integrity errors cleared", value));
  if (irq_n !== 1'b1)
    fail("IRQ_N low with both integrity bits cleared");
endtask

// SCENARIO
// Every point on a front port (1) and a host port (6), one data bit and each
// framing bit, with traffic on the other six ports that must pass unchanged.
// The frames are not addressed to this node, so the pipe passes them untouched.
task automatic run_integrity();
  injection_t injections[$];
  int         ports[2] = '{1, 6};
  int         background[6] = '{0, 2, 3, 4, 5, 7};

  injections.push_back('{csid_pkg::POINT_RX_FIFO, csid_pkg::WORD_INDEX, csid_pkg::KIND_DATA, "receive FIFO data"});
  injections.push_back('{csid_pkg::POINT_RX_FIFO, csid_pkg::WORD_FIRST, csid_pkg::KIND_SOP, "receive FIFO sop"});
  injections.push_back('{csid_pkg::POINT_RX_FIFO, csid_pkg::WORD_LAST, csid_pkg::KIND_EOP, "receive FIFO eop"});
  injections.push_back('{csid_pkg::POINT_RX_FIFO, csid_pkg::WORD_LAST, csid_pkg::KIND_EMPTY,
                         "receive FIFO empty[0]"});
  injections.push_back('{csid_pkg::POINT_BUFFER, csid_pkg::WORD_INDEX, csid_pkg::KIND_DATA, "buffer data"});
  injections.push_back('{csid_pkg::POINT_BUFFER, csid_pkg::WORD_FIRST, csid_pkg::KIND_SOP, "buffer sop"});
  injections.push_back('{csid_pkg::POINT_BUFFER, csid_pkg::WORD_LAST, csid_pkg::KIND_EOP, "buffer eop"});
  injections.push_back('{csid_pkg::POINT_BUFFER, csid_pkg::WORD_LAST, csid_pkg::KIND_EMPTY, "buffer empty[0]"});
  injections.push_back('{csid_pkg::POINT_WALKER, csid_pkg::WORD_INDEX, csid_pkg::KIND_DATA, "walker data"});
  injections.push_back('{csid_pkg::POINT_WALKER, csid_pkg::WORD_FIRST, csid_pkg::KIND_SOP, "walker sop"});
  injections.push_back('{csid_pkg::POINT_WALKER, csid_pkg::WORD_LAST, csid_pkg::KIND_EOP, "walker eop"});
  injections.push_back('{csid_pkg::POINT_WALKER, csid_pkg::WORD_LAST, csid_pkg::KIND_EMPTY, "walker empty[0]"});
  injections.push_back('{csid_pkg::POINT_WALKER, csid_pkg::WORD_NEXT, csid_pkg::KIND_VALID,
                         "walker valid of the descriptor"});
  injections.push_back('{csid_pkg::POINT_WALKER, csid_pkg::WORD_NEXT, csid_pkg::KIND_DESC,
                         "walker desc of the descriptor"});
  injections.push_back('{csid_pkg::POINT_TX_FIFO, csid_pkg::WORD_INDEX, csid_pkg::KIND_DATA, "TX FIFO data"});
  injections.push_back('{csid_pkg::POINT_TX_FIFO, csid_pkg::WORD_FIRST, csid_pkg::KIND_SOP, "TX FIFO sop"});
  injections.push_back('{csid_pkg::POINT_TX_FIFO, csid_pkg::WORD_LAST, csid_pkg::KIND_EOP, "TX FIFO eop"});
  injections.push_back('{csid_pkg::POINT_TX_FIFO, csid_pkg::WORD_LAST, csid_pkg::KIND_EMPTY, "TX FIFO empty[0]"});

  cpu.write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
  cpu.write(REG_IRQ_ENABLE, 32'(1 << IRQ_INTEGRITY));
  #1us;
  if (irq_n !== 1'b1)
    fail("IRQ_N low before the first injection");

  // The header step holds the transmit side in reset, so it runs before the
  // background traffic starts.
  start_traffic(8'b0100_0010);
  inject_header(5, 45);

  foreach (background[i])
    for (int frame = 0; frame < 30; frame++)
      offer(make_frame(background[i], 60 + $urandom_range(400), 1'b0), "G", 12 + $urandom_range(8000));
  start_traffic();
  foreach (ports[p])
    foreach (injections[i])
      inject_one(ports[p], injections[i], INJECT_WORD, INJECT_BIT);
  foreach (ports[p])
    check_first_error(ports[p]);
  drain();

  // counters of the two ports, their egress ports and both pipes
  foreach (ports[p]) begin
    int port = ports[p];
    int egress = (port + 4) % 8;
    expect_counter(16 * port + CNT_INTERNAL, 64'(integrity_rx[port]), $sformatf("port %0d internal errors", port));
    expect_counter(16 * port + CNT_RX_FRAMES, 64'(offered_in[port] - dropped_in[port]),
                   $sformatf("port %0d received frames", port));
    expect_counter(16 * port + CNT_RX_FCS_ERRORS, 64'd0, $sformatf("port %0d FCS errors", port));
    expect_counter(16 * egress + CNT_INTERNAL, 64'(integrity_tx[egress]),
                   $sformatf("port %0d internal errors", egress));
    expect_counter(16 * egress + CNT_TX_FRAMES, 64'(good_ends[egress]),
                   $sformatf("port %0d transmitted frames", egress));
    expect_counter(16 * egress + CNT_TX_ERRORS, 64'(inverted_by_pipe[egress]),
                   $sformatf("port %0d transmit errors", egress));
  end
  for (int pipe = 0; pipe < 2; pipe++)
    expect_counter(CNT_PIPE_BASE + CNT_PIPE_STRIDE * pipe + CNT_PIPE_INTERNAL, 64'(integrity_pipe[pipe]),
                   $sformatf("pipe %0d internal errors", pipe));

  // the other ports saw nothing
  foreach (background[i])
    if (background[i] != 5 && background[i] != 2)
      expect_counter(16 * background[i] + CNT_INTERNAL, 64'd0, $sformatf("port %0d internal errors", background[i]));
  for (int pipe = 0; pipe < 2; pipe++) begin
    expect_register(pipe_base(pipe) + PIPE_INTEGRITY, 32'd0, $sformatf("pipe %0d integrity at the end", pipe));
    expect_register(pipe_base(pipe) + PIPE_HEADER_CORRECTED, 32'd0, $sformatf("pipe %0d corrected count at the end", pipe));
  end
endtask
