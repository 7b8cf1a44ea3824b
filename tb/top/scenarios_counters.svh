// COUNTERS PER LOCAL SID

localparam logic [1:0] CNT_OP_READ       = 2'd0;
localparam logic [1:0] CNT_OP_READ_CLEAR = 2'd1;
localparam logic [1:0] CNT_OP_CLEAR_ALL  = 2'd2;

// SPI_CS_N stays high for 1.6 us after every counter transfer, as the interface asks, so a
// posted command has loaded the snapshot before the next read. The CPU model itself
// leaves only DESELECT_NS.
localparam int SPI_GAP_NS = 1600;

// One poll is a command write and three reads, 13.0 + 3 x 14.6 us at the interface timing.
// The CPU model holds SPI_CS_N low for one SCK half period more in every transfer, so it
// needs 57.2 us, which the tolerance of 1 % covers.
localparam real POLL_US           = 56.8;
localparam real POLL_TOLERANCE_US = 0.568;

task automatic counter_write(logic [15:0] address, logic [31:0] data);
  cpu.write(address, data);
  #((SPI_GAP_NS - cpu.DESELECT_NS) * 1ns);
endtask

task automatic counter_read(logic [15:0] address, output logic [31:0] data);
  cpu.read(address, data);
  #((SPI_GAP_NS - cpu.DESELECT_NS) * 1ns);
endtask

function automatic logic [15:0] pipe_base(int pipe);
  return pipe == 0 ? PIPE_A_BASE : PIPE_B_BASE;
endfunction

function automatic string entry_name(int pipe, int entry);
  return $sformatf("pipe %s entry 0x%03x", pipe == 0 ? "A" : "B", entry);
endfunction

function automatic logic [31:0] count_command(logic [1:0] operation, int entry);
  return {14'd0, operation, 4'd0, 12'(entry)};
endfunction

// The status byte of the first snapshot read reports the command write.
task automatic count_access(logic [15:0] base, logic [1:0] operation, int entry, output logic [31:0] packets,
                            output logic [63:0] bytes, output logic [2:0] outcome);
  logic [31:0] low;
  logic [31:0] high;
  counter_write(base + PIPE_CNT_COMMAND, count_command(operation, entry));
  counter_read(base + PIPE_CNT_PACKETS, packets);
  outcome = cpu.last_status[2:0];
  counter_read(base + PIPE_CNT_BYTES, low);
  counter_read(base + PIPE_CNT_BYTES_HIGH, high);
  bytes = {high, low};
endtask

task automatic expect_count(int pipe, logic [1:0] operation, int entry, logic [31:0] packets, logic [39:0] bytes,
                            string what, output logic [31:0] packets_read);
  logic [63:0] bytes_read;
  logic [2:0]  outcome;
  count_access(pipe_base(pipe), operation, entry, packets_read, bytes_read, outcome);
  if (outcome != 3'b000)
    fail($sformatf("%s: command on %s has status %03b", what, entry_name(pipe, entry), outcome));
  else if (packets_read !== packets || bytes_read !== 64'(bytes))
    fail($sformatf("%s: %s reads %0d packets and %0d bytes, expected %0d and %0d", what, entry_name(pipe, entry),
                   packets_read, bytes_read, packets, bytes));
endtask

// A counter that the case has just compared is not read again.
task automatic counter_value(int index, output logic [63:0] value);
  if (counter_reads.exists(index))
    value = counter_reads[index];
  else
    cpu.read_counter(index, value);
endtask

// EXPECTED COUNTS OF A CASE
// Every entry of the model's S lines is read and cleared, and so is a sample of entries that no
// frame hit. Entry 0 comes first in the sample, because a lookup that misses the table reads it.
// The short set samples one entry a pipe and the full-length runs 16.
task automatic check_sid_counts(case_file test, int untouched);
  bit          listed[int];
  logic [63:0] entry_sums[2];
  logic [63:0] model_sums[2];
  logic [63:0] processed[2];
  logic [63:0] model_processed[2];
  logic [31:0] packets;
  int          entries[2];
  string       names[2] = '{"A", "B"};

  foreach (test.sid_counts[i]) begin
    sid_count_t count = test.sid_counts[i];
    entries[count.pipe]++;
    listed[4096 * count.pipe + count.entry] = 1'b1;
    expect_count(count.pipe, CNT_OP_READ_CLEAR, count.entry, count.packets, count.bytes, "SID count", packets);
    entry_sums[count.pipe] += 64'(packets);
    model_sums[count.pipe] += 64'(count.packets);
  end

  for (int pipe = 0; pipe < 2; pipe++) begin
    int sampled = 0;
    for (int attempt = 0; sampled < untouched && attempt < 100; attempt++) begin
      int entry = attempt == 0 ? 0 : attempt == 1 ? 4095 : $urandom_range(4095);
      if (listed.exists(4096 * pipe + entry))
        continue;
      listed[4096 * pipe + entry] = 1'b1;
      expect_count(pipe, CNT_OP_READ_CLEAR, entry, '0, '0, "untouched entry", packets);
      sampled++;
    end
  end

  // Entries against NEXT-C-SID and REPLACE-C-SID processed. They differ only by rewritten
  // frames that end with an inverted FCS, which the model shows by the same difference.
  foreach (test.counters[i])
    for (int pipe = 0; pipe < 2; pipe++) begin
      int k = test.counters[i].index - CNT_PIPE_BASE - CNT_PIPE_STRIDE * pipe;
      if (k == CNT_NEXT_CSID || k == CNT_REPLACE_CSID)
        model_processed[pipe] += test.counters[i].value;
    end
  for (int pipe = 0; pipe < 2; pipe++) begin
    logic [63:0] next_csid;
    logic [63:0] replace_csid;
    counter_value(CNT_PIPE_BASE + CNT_PIPE_STRIDE * pipe + CNT_NEXT_CSID, next_csid);
    counter_value(CNT_PIPE_BASE + CNT_PIPE_STRIDE * pipe + CNT_REPLACE_CSID, replace_csid);
    processed[pipe] = next_csid + replace_csid;
    note($sformatf("pipe %s: %0d entries hit, %0d packets in all, %0d NEXT-C-SID and %0d REPLACE-C-SID processed (model %0d and %0d)",
                   names[pipe], entries[pipe], entry_sums[pipe], next_csid, replace_csid, model_sums[pipe],
                   model_processed[pipe]));
    if (processed[pipe] - entry_sums[pipe] != model_processed[pipe] - model_sums[pipe])
      fail($sformatf("pipe %s: entries sum to %0d packets and %0d frames were processed, the model has %0d and %0d",
                     names[pipe], entry_sums[pipe], processed[pipe], model_sums[pipe], model_processed[pipe]));
  end
endtask

// SID COUNTER SCENARIO
case_file last_case;

// The case runs as every case does, which reads and clears every entry that it hits. Its
// frames are then offered once more, so the counts stand at the S lines again, and the
// commands, resets and sweeps below work on counts that are known.
task automatic replay_case(case_file test);
  for (int port = 0; port < 8; port++) begin
    foreach (test.frames[port][i])
      offer_queue[port].push_back(test.frames[port][i]);
    foreach (test.expected[port][i])
      expected[port].push_back(test.expected[port][i]);
  end
  start_traffic();
  drain();
endtask

function automatic sid_count_t hit_entry(case_file test, int pipe, int rank);
  int found = 0;
  foreach (test.sid_counts[i])
    if (test.sid_counts[i].pipe == pipe) begin
      if (found == rank)
        return test.sid_counts[i];
      found++;
    end
  fail($sformatf("the case hits fewer than %0d entries of pipe %s", rank + 1, pipe == 0 ? "A" : "B"));
  return '{pipe, 4095, '0, '0};
endfunction

task automatic expect_status(logic [31:0] mask, logic [31:0] value, string what);
  logic [31:0] status;
  counter_read(REG_STATUS, status);
  if ((status & mask) != value)
    fail($sformatf("%s: REG_STATUS reads %08x, expected %08x under mask %08x", what, status, value, mask));
endtask

// REG_ERROR is read right after the transfer that it reports, and then cleared.
task automatic expect_error(logic [2:0] bits, string what);
  logic [31:0] error_bits;
  counter_read(REG_ERROR, error_bits);
  if (cpu.last_status[2:0] != bits || error_bits[2:0] != bits)
    fail($sformatf("%s: status %03b and REG_ERROR %08x, expected %03b", what, cpu.last_status[2:0], error_bits,
                   bits));
  counter_write(REG_ERROR, 32'h7);
endtask

task automatic expect_refused(string what);
  logic [31:0] error_bits;
  counter_read(REG_ERROR, error_bits);
  if (!error_bits[2])
    fail($sformatf("%s: REG_ERROR reads %08x, bit 2 not set", what, error_bits));
  counter_write(REG_ERROR, 32'h7);
endtask

task automatic wait_sweeps_end(logic [1:0] pipes, logic [31:0] reset_bits, string what);
  logic [31:0] status;
  int          polls = 0;
  do begin
    counter_read(REG_STATUS, status);
    polls++;
  end while ((status[25:24] & pipes) != 0 && polls < 10);
  if ((status[25:24] & pipes) != 0)
    fail($sformatf("%s: the sweep bits stay set, REG_STATUS %08x", what, status));
  if ((status & reset_bits) != reset_bits)
    fail($sformatf("%s: REG_STATUS %08x when the sweep ended, expected reset bits %08x", what, status, reset_bits));
endtask

task automatic run_sid_counters();
  case_file    test;
  sid_count_t  a_first;
  sid_count_t  a_second;
  sid_count_t  b_first;
  sid_count_t  b_second;
  logic [31:0] packets;
  logic [63:0] bytes;
  logic [31:0] value;
  logic [31:0] clear_all;
  logic [2:0]  outcome;
  longint      start_ps;
  real         poll_us;
  longint      release_cycle;
  bit          held;
  bit          taken;
  string       path;

  if (!$value$plusargs("case=%s", path)) begin
    fail("no +case given");
    return;
  end
  run_case(path);
  test = last_case;
  if (test == null)
    return;
  a_first = hit_entry(test, 0, 0);
  a_second = hit_entry(test, 0, 1);
  b_first = hit_entry(test, 1, 0);
  b_second = hit_entry(test, 1, 1);
  replay_case(test);

  // read, timed at the interface's SPI timing
  start_ps = $time;
  expect_count(0, CNT_OP_READ, a_first.entry, a_first.packets, a_first.bytes, "read", packets);
  poll_us = ($time - start_ps) / 1.0e6;
  $display("poll of one entry: %0.3f us against %0.1f us, so 8,192 entries take %0.3f s", poll_us, POLL_US,
           poll_us * 8192 / 1.0e6);
  if (poll_us < POLL_US - POLL_TOLERANCE_US || poll_us > POLL_US + POLL_TOLERANCE_US)
    fail($sformatf("poll of one entry took %0.3f us, expected %0.1f +/- %0.3f us", poll_us, POLL_US,
                   POLL_TOLERANCE_US));
  counter_read(PIPE_A_BASE + PIPE_CNT_COMMAND, value);
  if (value != count_command(CNT_OP_READ, a_first.entry))
    fail($sformatf("PIPE_CNT_COMMAND reads %08x after the read", value));

  // command while pipe A is in reset
  counter_write(REG_SOFT_RESET, 32'h1);
  counter_write(PIPE_A_BASE + PIPE_CNT_COMMAND, count_command(CNT_OP_READ_CLEAR, a_second.entry));
  expect_error(3'b001, "command while pipe A is in reset");

  // The reset is held by a force past the clear of its bit and let go in the cycle in which
  // the register stage raises the pipe's bus_req, so the command reaches the pipe in the
  // first cycle after the reset ends. Over SPI alone it would come about 13 us later.
  force dut.pipe_a_rst_n = 1'b0;
  counter_write(REG_SOFT_RESET, 32'h0);
  fork
    begin
      @(posedge dut.pipe_a.bus_req);
      held = dut.pipe_a.counters.rst_n === 1'b0;
      release dut.pipe_a_rst_n;
      release_cycle = pipe_cycle[0];
      @(posedge dut.pipe_a.clk);
      #1ps;
      taken = held && dut.pipe_a.counters.rst_n === 1'b1 && dut.pipe_a.counters.request_q === 1'b1;
    end
    count_access(PIPE_A_BASE, CNT_OP_READ_CLEAR, a_second.entry, packets, bytes, outcome);
  join
  if (taken)
    note($sformatf("pipe A left reset in cycle %0d and the command reached the counter unit in the next cycle",
                   release_cycle));
  else
    fail("the command did not reach the counter unit in the first cycle after the pipe A reset");
  if (outcome != 3'b000 || packets != a_second.packets || bytes != 64'(a_second.bytes))
    fail($sformatf("read-and-clear in the first cycle after the reset: status %03b, %s reads %0d packets and %0d bytes, expected %0d and %0d",
                   outcome, entry_name(0, a_second.entry), packets, bytes, a_second.packets, a_second.bytes));

  // read-and-clear left zero, and the pipe reset kept the other counts
  expect_count(0, CNT_OP_READ, a_second.entry, '0, '0, "read after the read-and-clear", packets);
  expect_count(0, CNT_OP_READ, a_first.entry, a_first.packets, a_first.bytes, "after the pipe A reset", packets);

  // Clear-all of pipe A, a command during its sweep. Every check of the sweep is made within
  // 35 us of the clear-all write, and the sweep takes 46.8 us.
  clear_all = count_command(CNT_OP_CLEAR_ALL, 0);
  counter_write(PIPE_A_BASE + PIPE_CNT_COMMAND, clear_all);
  counter_write(PIPE_A_BASE + PIPE_CNT_COMMAND, count_command(CNT_OP_READ, b_first.entry));
  expect_status(32'h0300_0000, 32'h0100_0000, "sweep of pipe A");
  if (cpu.last_status[2:0] != 3'b100)
    fail($sformatf("command during the sweep of pipe A has status %03b", cpu.last_status[2:0]));
  counter_read(PIPE_A_BASE + PIPE_CNT_COMMAND, value);
  if (value != {1'b1, clear_all[30:0]})
    fail($sformatf("PIPE_CNT_COMMAND of pipe A reads %08x during its sweep", value));
  expect_refused("command during the sweep of pipe A");
  wait_sweeps_end(2'b01, 32'h0, "clear-all of pipe A");
  note($sformatf("pipe A swept in %0d cycles", last_sweep_cycles[0]));
  counter_read(PIPE_A_BASE + PIPE_CNT_COMMAND, value);
  if (value != clear_all)
    fail($sformatf("PIPE_CNT_COMMAND reads %08x after the sweep, the refused command must not show", value));
  expect_count(0, CNT_OP_READ, a_first.entry, '0, '0, "after the clear-all of pipe A", packets);
  expect_count(1, CNT_OP_READ, b_first.entry, b_first.packets, b_first.bytes, "pipe B after the clear-all of pipe A",
               packets);

  // broadcast clear-all, a broadcast command during the sweeps, pipe B reset in mid-sweep
  counter_write(BROADCAST_BASE + PIPE_CNT_COMMAND, clear_all);
  counter_write(BROADCAST_BASE + PIPE_CNT_COMMAND, count_command(CNT_OP_READ, b_second.entry));
  counter_write(REG_SOFT_RESET, 32'h2);
  if (cpu.last_status[2:0] != 3'b100)
    fail($sformatf("broadcast command during the sweeps has status %03b", cpu.last_status[2:0]));
  expect_status(32'h0300_0030, 32'h0300_0020, "pipe B reset in mid-sweep");
  expect_refused("broadcast command during the sweeps");
  wait_sweeps_end(2'b11, 32'h0000_0020, "broadcast clear-all");
  note($sformatf("pipe A swept in %0d cycles, pipe B in %0d and in reset when its sweep ended", last_sweep_cycles[0],
                 last_sweep_cycles[1]));
  counter_write(REG_SOFT_RESET, 32'h0);
  expect_count(1, CNT_OP_READ, b_first.entry, '0, '0, "after the broadcast clear-all", packets);
  expect_count(1, CNT_OP_READ, b_second.entry, '0, '0, "after the broadcast clear-all", packets);
  counter_read(PIPE_B_BASE + PIPE_CNT_COMMAND, value);
  if (value != count_command(CNT_OP_READ, b_second.entry))
    fail($sformatf("PIPE_CNT_COMMAND of pipe B reads %08x at the end", value));
endtask
