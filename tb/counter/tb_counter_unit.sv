`timescale 1ns / 1ps

module tb_counter_unit;
  import csid_pkg::*;

  // CLOCK AND RESETS
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic card_rst_n = 1'b0;
  always #(1000.0 / 87.5 / 2.0) clk = ~clk;

  // DEVICES UNDER TEST
  // Both pipes' units share the bus as in the image, and each ack line is
  // checked on its own.
  count_record_t update [2];
  logic          bus_req = 1'b0;
  logic          bus_write = 1'b0;
  logic [15:0]   bus_addr = '0;
  logic [31:0]   bus_wdata = '0;
  logic          bus_ack [2];
  logic [31:0]   bus_rdata [2];
  logic          sweep_active [2];

  counter_unit #(.INDEX(0)) unit_a (
    .clk          (clk),
    .rst_n        (rst_n),
    .card_rst_n   (card_rst_n),
    .update       (update[0]),
    .bus_req      (bus_req),
    .bus_write    (bus_write),
    .bus_addr     (bus_addr),
    .bus_wdata    (bus_wdata),
    .bus_ack      (bus_ack[0]),
    .bus_rdata    (bus_rdata[0]),
    .sweep_active (sweep_active[0])
  );

  counter_unit #(.INDEX(1)) unit_b (
    .clk          (clk),
    .rst_n        (rst_n),
    .card_rst_n   (card_rst_n),
    .update       (update[1]),
    .bus_req      (bus_req),
    .bus_write    (bus_write),
    .bus_addr     (bus_addr),
    .bus_wdata    (bus_wdata),
    .bus_ack      (bus_ack[1]),
    .bus_rdata    (bus_rdata[1]),
    .sweep_active (sweep_active[1])
  );

  localparam int WORDS         = FORMAT_ENTRIES;
  localparam int ACK_LIMIT     = 16;     // bus_req to bus_ack
  localparam int BRIDGE_WINDOW = 20;
  localparam int AT_ONCE       = 3;      // input register, decode and ack register
  localparam int WINDOW        = 9;      // offsets at which an update and a command may go either way
  localparam int SWEEP_CYCLES  = 4096;
  localparam int SWEEP_LIMIT   = 4552;
  localparam int SWEEP_MARGIN  = 20;     // words between a sweep bound and a certain outcome

  typedef struct packed {
    logic [39:0] bytes;
    logic [31:0] packets;
  } word_t;

  typedef struct packed {
    int          at;
    logic [10:0] bytes;
  } update_t;

  string test_name;
  int    errors = 0;
  int    cycle = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 30) $display("cycle %0d ERROR %s", cycle, message);
  endfunction

  function automatic logic [15:0] page(input int unit);
    return unit == 0 ? PIPE_A_BASE : PIPE_B_BASE;
  endfunction

  function automatic int key(input int unit, input int entry);
    return unit * WORDS + entry;
  endfunction

  // Which unit must answer an access, from the address map alone
  function automatic bit answers(input int unit, input bit write, input logic [15:0] address);
    logic [11:0] offset = address[11:0];
    if (!(offset inside {PIPE_CNT_COMMAND, PIPE_CNT_PACKETS, PIPE_CNT_BYTES, PIPE_CNT_BYTES_HIGH})) return 1'b0;
    if ({address[15:12], 12'd0} == page(unit)) return 1'b1;
    if ({address[15:12], 12'd0} == BROADCAST_BASE) return write || unit == 0;
    return 1'b0;
  endfunction

  // BUS AND UPDATE MONITOR
  // Every access is checked against the address map, so an ack from a unit
  // that must stay silent, a late or second ack, an ack in reset and read data
  // without an ack fail in every test. The update records of the driver are
  // checked for their spacing here as well.
  int          request_cycle = -1000;
  logic [15:0] request_address = '0;
  bit          pending [2];
  bit          expected [2];
  bit          acked [2];
  int          ack_cycle [2];
  logic [31:0] answer [2];
  bit          previous_req = 1'b0;
  int          longest_ack = 0;
  int          last_update [2] = '{-1000, -1000};
  int          sweep_rises [2];
  int          sweep_falls [2];
  int          sweep_rise [2];
  int          sweep_fall [2];
  logic        sweep_previous [2] = '{1'b0, 1'b0};

  always @(posedge clk) begin
    for (int unit = 0; unit < 2; unit++) begin
      if (!bus_ack[unit] && bus_rdata[unit] != 32'd0)
        fail($sformatf("unit %0d: bus_rdata %h without an ack", unit, bus_rdata[unit]));
      if (bus_ack[unit]) begin
        if (!rst_n) fail($sformatf("unit %0d: bus_ack during the pipe reset", unit));
        else if (!pending[unit]) fail($sformatf("unit %0d: bus_ack without a request", unit));
        else if (!expected[unit]) fail($sformatf("unit %0d answered an access to %h", unit, request_address));
        pending[unit]   = 1'b0;
        acked[unit]     = 1'b1;
        ack_cycle[unit] = cycle;
        if (cycle - request_cycle > longest_ack) longest_ack = cycle - request_cycle;
        answer[unit]    = bus_rdata[unit];
      end else if (pending[unit] && expected[unit] && cycle - request_cycle >= ACK_LIMIT) begin
        fail($sformatf("unit %0d: no ack within %0d cycles of the access to %h", unit, ACK_LIMIT, request_address));
        pending[unit] = 1'b0;
      end
      if (!rst_n) pending[unit] = 1'b0;

      if (update[unit].valid) begin
        if (cycle - last_update[unit] < UPDATE_SPACING)
          fail($sformatf("driver: unit %0d records %0d cycles apart", unit, cycle - last_update[unit]));
        if (!rst_n || !card_rst_n) fail($sformatf("driver: unit %0d record during a reset", unit));
        last_update[unit] = cycle;
      end

      if (sweep_active[unit] && !sweep_previous[unit]) begin
        sweep_rises[unit]++;
        sweep_rise[unit] = cycle;
      end
      if (!sweep_active[unit] && sweep_previous[unit]) begin
        sweep_falls[unit]++;
        sweep_fall[unit] = cycle;
      end
      sweep_previous[unit] = sweep_active[unit];
    end

    if (bus_req) begin
      if (previous_req) fail("driver: bus_req longer than one cycle");
      request_cycle   = cycle;
      request_address = bus_addr;
      for (int unit = 0; unit < 2; unit++) begin
        pending[unit]  = 1'b1;
        acked[unit]    = 1'b0;
        expected[unit] = rst_n && answers(unit, bus_write, bus_addr);
      end
    end
    previous_req = bus_req;
    cycle++;
  end

  // UPDATE DRIVER
  // Tests plan records by cycle. Each record driven is logged with its cycle
  // under its word, after the word's last known value in base.
  count_record_t planned [int];          // key 2 * cycle + unit
  update_t       history [int][$];       // key unit * WORDS + entry
  word_t         base [int];
  int            update_cycles [2][$];
  int            planned_until [2] = '{0, 0};

  always @(posedge clk) begin
    count_record_t record;
    #(2.0);
    for (int unit = 0; unit < 2; unit++) begin
      record = count_record_t'($urandom);
      record.valid = 1'b0;
      if (planned.exists(2 * cycle + unit)) begin
        record = planned[2 * cycle + unit];
        planned.delete(2 * cycle + unit);
      end
      if (record.valid) begin
        history[key(unit, int'(record.entry))].push_back('{at: cycle, bytes: record.bytes});
        update_cycles[unit].push_back(cycle);
      end
      update[unit] = record;
    end
  end

  function automatic int slot_after(input int at);
    return (at + UPDATE_SPACING - 1) / UPDATE_SPACING * UPDATE_SPACING;
  endfunction

  function automatic logic [10:0] random_bytes();
    case ($urandom_range(7))
      0:       return 11'd60;
      1:       return 11'd2047;
      default: return 11'($urandom_range(2047, 60));
    endcase
  endfunction

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic void plan(input int unit, input int at, input int entry, input logic [10:0] bytes);
    count_record_t record;
    if (at <= cycle + 1) fail($sformatf("driver: record for cycle %0d planned too late", at));
    record.valid = 1'b1;
    record.entry = 12'(entry);
    record.bytes = bytes;
    planned[2 * at + unit] = record;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // Fills the free slots of the 10-cycle grid up to a cycle
  function automatic void plan_background(input int unit, input int through, input int pool [$]);
    int from = planned_until[unit] > cycle + 2 ? planned_until[unit] : cycle + 2;
    for (int slot = slot_after(from); slot <= through; slot += UPDATE_SPACING)
      if (!planned.exists(2 * slot + unit)) plan(unit, slot, pool[$urandom_range(pool.size() - 1)], random_bytes());
    if (through + 1 > planned_until[unit]) planned_until[unit] = through + 1;
  endfunction

  // EXPECTED COUNTS
  function automatic word_t base_of(input int index);
    word_t value = '0;
    if (base.exists(index)) value = base[index];
    return value;
  endfunction

  function automatic int updates_of(input int index);
    return history.exists(index) ? history[index].size() : 0;
  endfunction

  function automatic word_t plus(input word_t value, input logic [10:0] bytes);
    word_t result;
    result.packets = value.packets + 32'd1;
    result.bytes   = value.bytes + 40'(bytes);
    return result;
  endfunction

  function automatic word_t expected_word(input int index);
    word_t value = base_of(index);
    for (int i = 0; i < updates_of(index); i++) value = plus(value, history[index][i].bytes);
    return value;
  endfunction

  function automatic string show(input word_t value);
    return $sformatf("%0d packets %0d bytes", value.packets, value.bytes);
  endfunction

  // The word holds its base and the first taken updates, less what was cleared
  function automatic void advance(input int index, input int taken, input bit cleared);
    word_t value = base_of(index);
    update_t rest [$];
    for (int i = 0; i < updates_of(index); i++)
      if (i < taken) value = plus(value, history[index][i].bytes);
      else rest.push_back(history[index][i]);
    if (cleared) value = '0;
    base[index] = value;
    history[index] = rest;
  endfunction

  function automatic void forget_all();
    base.delete();
    history.delete();
  endfunction

  // A snapshot must hold the base and a whole prefix of the word's updates:
  // every update made more than WINDOW cycles before the command's request
  // and none made in or after its ack cycle. Returns the prefix length.
  function automatic int snapshot_split(input int unit, input int entry, input word_t snapshot, input int request,
                                        input int acknowledged);
    int    index = key(unit, entry);
    int    count = updates_of(index);
    int    taken = int'(snapshot.packets - base_of(index).packets);
    int    required = 0;
    int    allowed = 0;
    word_t value = base_of(index);
    for (int i = 0; i < count; i++) begin
      if (history[index][i].at < request - WINDOW) required++;
      if (history[index][i].at < acknowledged) allowed++;
    end
    if (taken < 0 || taken > count) begin
      fail($sformatf("unit %0d entry %0d: snapshot %s, base %s and %0d updates", unit, entry, show(snapshot),
                     show(base_of(index)), count));
      return taken < 0 ? 0 : count;
    end
    for (int i = 0; i < taken; i++) value = plus(value, history[index][i].bytes);
    if (snapshot !== value)
      fail($sformatf("unit %0d entry %0d: snapshot %s, expected %s for %0d updates", unit, entry, show(snapshot),
                     show(value), taken));
    if (taken < required)
      fail($sformatf("unit %0d entry %0d: snapshot without the update made %0d cycles before the command", unit,
                     entry, request - history[index][taken].at));
    if (taken > allowed)
      fail($sformatf("unit %0d entry %0d: snapshot with the update made %0d cycles after the ack", unit, entry,
                     history[index][allowed].at - acknowledged));
    return taken;
  endfunction

  // BUS MASTER
  // Requests change 2 ns after the edge, and answers are taken from the
  // monitor's view of the edge. launch starts an access in the current cycle.
  int command_request;
  int command_ack;

  function automatic bit answers_complete();
    return (expected[0] || expected[1]) && (!expected[0] || acked[0]) && (!expected[1] || acked[1]);
  endfunction

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge clk);
    #(2.0);
  endtask

  task automatic wait_until(input int target);
    if (cycle > target) fail($sformatf("driver: cycle %0d already passed", target));
    while (cycle < target) idle(1);
  endtask

  // One process makes every access, so that the many calls stay small.
  bit          access_write;
  logic [15:0] access_address;
  logic [31:0] access_data;
  bit          access_now;
  event        access_start;
  event        access_done;

  initial forever begin
    @(access_start);
    if (!access_now) idle(1);
    bus_req   = 1'b1;
    bus_write = access_write;
    bus_addr  = access_address;
    bus_wdata = access_data;
    idle(1);
    bus_req   = 1'b0;
    bus_write = 1'b0;
    bus_wdata = '0;
    for (int waited = 1; waited < BRIDGE_WINDOW && !answers_complete(); waited++) idle(1);
    ->access_done;
  end

  task automatic launch(input bit write, input logic [15:0] address, input logic [31:0] data);
    access_write   = write;
    access_address = address;
    access_data    = data;
    access_now     = 1'b1;
    ->access_start;
    @(access_done);
  endtask

  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data);
    access_write   = write;
    access_address = address;
    access_data    = data;
    access_now     = 1'b0;
    ->access_start;
    @(access_done);
  endtask

  task automatic read_register(input int unit, input logic [11:0] offset, output logic [31:0] data);
    access(1'b0, page(unit) + 16'(offset), '0);
    if (!acked[unit]) fail($sformatf("read of %h not answered", page(unit) + 16'(offset)));
    data = answer[unit];
  endtask

  task automatic read_snapshot(input int unit, output word_t value);
    logic [31:0] packets;
    logic [31:0] bytes;
    logic [31:0] high;
    read_register(unit, PIPE_CNT_PACKETS, packets);
    read_register(unit, PIPE_CNT_BYTES, bytes);
    read_register(unit, PIPE_CNT_BYTES_HIGH, high);
    if (high[31:8] != 24'd0) fail($sformatf("unit %0d: PIPE_CNT_BYTES_HIGH reads %h", unit, high));
    value.packets = packets;
    value.bytes   = {high[7:0], bytes};
  endtask

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [31:0] command_word(input logic [1:0] operation, input int entry, input bit sweep);
    return {sweep, 13'd0, operation, 4'd0, 12'(entry)};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // Unused bits of the command carry random values, which must be ignored
  task automatic command(input int unit, input logic [1:0] operation, input int entry);
    logic [31:0] data = $urandom;
    data[17:16] = operation;
    data[11:0]  = 12'(entry);
    access(1'b1, page(unit) + 16'(PIPE_CNT_COMMAND), data);
    command_request = request_cycle;
    command_ack     = ack_cycle[unit];
    if (!acked[unit]) fail($sformatf("unit %0d: command %0d for entry %0d not answered", unit, operation, entry));
  endtask

  task automatic check_command(input int unit, input logic [31:0] value, input string when);
    logic [31:0] data;
    read_register(unit, PIPE_CNT_COMMAND, data);
    if (data !== value) fail($sformatf("unit %0d: PIPE_CNT_COMMAND reads %h %s, expected %h", unit, data, when, value));
  endtask

  task automatic take(input int unit, input logic [1:0] operation, input int entry, output word_t snapshot);
    command(unit, operation, entry);
    read_snapshot(unit, snapshot);
    check_command(unit, command_word(operation, entry, 1'b0), "after a command");
  endtask

  // A plain read of a word with no update in flight must be exact
  task automatic check_entry(input int unit, input int entry);
    word_t snapshot;
    take(unit, CNT_OP_READ, entry, snapshot);
    advance(key(unit, entry), snapshot_split(unit, entry, snapshot, command_request, command_ack), 1'b0);
  endtask

  task automatic sweep_end(input int unit, input int limit);
    int start = cycle;
    while (sweep_active[unit] && cycle < start + limit) idle(1);
    if (sweep_active[unit]) fail($sformatf("unit %0d: sweep still running after %0d cycles", unit, limit));
    idle(1);
  endtask

  task automatic card_reset(input int cycles);
    rst_n      = 1'b0;
    card_rst_n = 1'b0;
    idle(cycles);
    rst_n      = 1'b1;
    card_rst_n = 1'b1;
    forget_all();
  endtask

  // Quiet updates, one per slot, so that each entry of a list holds a count
  task automatic fill(input int unit, input int entries [$], input int each);
    int slot = slot_after(cycle + 4);
    for (int round = 0; round < each; round++)
      foreach (entries[i]) begin
        plan(unit, slot, entries[i], random_bytes());
        slot += UPDATE_SPACING;
      end
    wait_until(slot + 20);
  endtask

  // SPACING
  // One entry at every slot for 25,000 updates with reads under way, then
  // entries one bit apart in random order with gaps of 10 to 13 cycles.
  task automatic test_spacing();
    int    start = slot_after(cycle + 20);
    int    stop = start + 25000 * UPDATE_SPACING;
    int    reads = 0;
    int    neighbours [$] = '{'h000, 'h001, 'h800, 'hFFF, 'h7FF, 'h555, 'hAAA, 'h554};
    int    slot;
    word_t snapshot;

    for (slot = start; slot < stop; slot += UPDATE_SPACING) begin
      plan(0, slot, 1234, random_bytes());
      plan(1, slot + 4, 3001, random_bytes());
    end
    while (cycle < stop - 1000) begin
      idle($urandom_range(200, 700));
      command(0, CNT_OP_READ, 1234);
      read_snapshot(0, snapshot);
      void'(snapshot_split(0, 1234, snapshot, command_request, command_ack));
      reads++;
    end
    wait_until(stop + 20);
    check_entry(0, 1234);
    check_entry(1, 3001);
    $display("%s: entry 1234 of unit 0 and entry 3001 of unit 1 at every slot for %0d updates, %0d reads under way",
             test_name, (stop - start) / UPDATE_SPACING, reads);

    for (int unit = 0; unit < 2; unit++) begin
      slot = slot_after(cycle + 4);
      for (int i = 0; i < 10000; i++) begin
        plan(unit, slot, neighbours[$urandom_range(neighbours.size() - 1)], random_bytes());
        slot += $urandom_range(3) == 0 ? $urandom_range(13, 11) : UPDATE_SPACING;
      end
      wait_until(slot + 20);
      foreach (neighbours[i]) check_entry(unit, neighbours[i]);
    end
    $display("%s: 10,000 updates over %0d neighbouring entries on each unit", test_name, neighbours.size());
  endtask

  // READ-AND-CLEAR AGAINST AN UPDATE
  // A command meets an update of its entry at every offset from -WINDOW to
  // WINDOW, with the other slots of the grid taken by other entries. In the
  // dense runs the entry takes three slots either side as well. The letter
  // for each offset tells where the update went (S snapshot, W word).
  task automatic test_clear_offsets();
    int targets [$] = '{'hAAA, 'h000, 'hFFF};
    string spread [2] = '{"single", "dense"};
    string kind [2] = '{"read", "read and clear"};
    int pool [$] = '{'hAAB, 'hAA8, 'hA2A, 'h2AA, 'hEAA, 'hAAE, 'hBAA, 'h001, 'h002, 'hFFE,
                     'h800, 'h7FF, 'h555};

    foreach (targets[t])
      for (int dense = 0; dense < 2; dense++)
        for (int clearing = 1; clearing >= 0; clearing--) begin
          string pattern = "";
          for (int offset = -WINDOW; offset <= WINDOW; offset++) begin
            int          entry = targets[t];
            int          index = key(0, entry);
            int          slot = slot_after(cycle + 60);
            int          position = -1;
            int          taken;
            word_t       snapshot;
            logic [1:0]  operation = clearing != 0 ? CNT_OP_READ_CLEAR : CNT_OP_READ;

            plan_background(0, slot + 300, pool);
            plan(0, slot, entry, random_bytes());
            if (dense != 0)
              for (int step = -3; step <= 3; step++)
                if (step != 0) plan(0, slot + step * UPDATE_SPACING, entry, random_bytes());

            wait_until(slot - offset - 1);
            command(0, operation, entry);
            if (command_request != slot - offset) fail($sformatf("driver: command at offset %0d", slot - command_request));
            read_snapshot(0, snapshot);
            check_command(0, command_word(operation, entry, 1'b0), "after a command");
            wait_until(slot + 4 * UPDATE_SPACING);

            for (int i = 0; i < updates_of(index); i++)
              if (history[index][i].at == slot) position = i;
            taken = snapshot_split(0, entry, snapshot, command_request, command_ack);
            pattern = {pattern, taken > position ? "S" : "W"};
            advance(index, taken, clearing != 0);
            check_entry(0, entry);
          end
          $display("%s: entry %0d, %s, %s: %s", test_name, targets[t], spread[dense], kind[clearing], pattern);
        end

    wait_until(planned_until[0] + 20);
    foreach (pool[i]) check_entry(0, pool[i]);
    foreach (targets[i]) check_entry(0, targets[i]);
  endtask

  // CLEAR-ALL UNDER TRAFFIC
  // Bounds on the sweep front: it writes at most one word a cycle from the
  // request, and at least one a cycle from just after the ack, less a cycle
  // for every update since the request.
  int kept_low;
  int dropped_high;
  int front_kept;
  int front_dropped;

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic int updates_between(input int unit, input int from, input int to);
    int count = 0;
    foreach (update_cycles[unit][i])
      if (update_cycles[unit][i] >= from && update_cycles[unit][i] <= to) count++;
    return count;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic bit surely_unreached(input int entry, input int at, input int request);
    return entry >= at - request + SWEEP_MARGIN;
  endfunction

  function automatic bit surely_swept(input int unit, input int entry, input int at, input int request,
                                      input int acknowledged);
    return entry + SWEEP_MARGIN <= at - acknowledged - updates_between(unit, request - UPDATE_SPACING, at);
  endfunction

  // A swept word must hold zero or the whole sum of a suffix of its updates
  function automatic void sweep_split(input int unit, input int entry, input word_t value, input int request,
                                      input int acknowledged);
    int    index = key(unit, entry);
    int    count = updates_of(index);
    int    kept = int'(value.packets);
    int    first;
    word_t suffix = '0;
    if (kept < 0 || kept > count) begin
      fail($sformatf("unit %0d entry %0d: %s after a clear-all, %0d updates since the last check", unit, entry,
                     show(value), count));
      history.delete(index);
      base[index] = value;
      return;
    end
    first = count - kept;
    for (int i = first; i < count; i++) suffix = plus(suffix, history[index][i].bytes);
    if (value !== suffix)
      fail($sformatf("unit %0d entry %0d: %s after a clear-all, the last %0d updates make %s", unit, entry,
                     show(value), kept, show(suffix)));
    for (int i = 0; i < count; i++) begin
      int at = history[index][i].at;
      if (at < request - WINDOW && i >= first)
        fail($sformatf("unit %0d entry %0d: update made %0d cycles before the clear-all kept", unit, entry,
                       request - at));
      if (at >= request && surely_swept(unit, entry, at, request, acknowledged)) begin
        if (i < first)
          fail($sformatf("unit %0d entry %0d: update %0d cycles after the clear-all, behind the sweep, dropped",
                         unit, entry, at - request));
        if (entry < 4) kept_low++;
        else if (entry < 4000) front_kept++;
      end
      if (at >= request && surely_unreached(entry, at, request)) begin
        if (i >= first)
          fail($sformatf("unit %0d entry %0d: update %0d cycles after the clear-all, ahead of the sweep, kept",
                         unit, entry, at - request));
        if (entry >= 4000) dropped_high++;
        else front_dropped++;
      end
    end
    advance(index, first, 1'b1);
  endfunction

  // One clear-all on unit 0. The entry-0 update is made phase cycles after the
  // request, entry 1 ten cycles later and entry 2 ten cycles earlier. Commands
  // go in during the sweep, and a pipe reset when reset_at is nonzero.
  localparam int RESET_CYCLES = 40;

  // The register is read in the first cycle after the release, and a
  // command then still does nothing.
  task automatic reset_in_sweep(input int start, input logic [31:0] during, input word_t snapshot_before);
    word_t snapshot;
    wait_until(start);
    rst_n = 1'b0;
    idle(RESET_CYCLES);
    rst_n = 1'b1;
    launch(1'b0, page(0) + 16'(PIPE_CNT_COMMAND), '0);
    if (!acked[0]) fail("read in the first cycle after a pipe reset not answered");
    else if (answer[0] !== during)
      fail($sformatf("PIPE_CNT_COMMAND reads %h after a pipe reset in the sweep", answer[0]));
    command(0, CNT_OP_READ_CLEAR, 0);
    if (command_ack - command_request > AT_ONCE) fail("read-and-clear after the pipe reset not answered at once");
    read_snapshot(0, snapshot);
    if (snapshot !== snapshot_before) fail("pipe reset in the sweep changed the snapshot");
    if (!sweep_active[0]) fail("sweep bit low after a pipe reset in the sweep");
  endtask

  task automatic clear_round(input int phase, input bit every_word, input int reset_at);
    int          low [$] = '{0, 1, 2, 3};
    int          high [$] = '{4095, 4094, 4093, 4000};
    int          first_slot = slot_after(cycle + 40);
    int          request = first_slot + 2000 - phase;
    int          last_slot = request + SWEEP_LIMIT + 300;
    int          reset_start = reset_at == 0 ? 0 : slot_after(request + reset_at) + 1;
    int          entries [$];
    int          acknowledged;
    int          rises;
    int          falls;
    bit          reset_done = 1'b0;
    word_t       snapshot_before;
    word_t       snapshot;
    word_t       value;
    int          clear_entry = $urandom_range(4095);
    logic [31:0] during = command_word(CNT_OP_CLEAR_ALL, clear_entry, 1'b1);

    check_entry(0, 5);
    snapshot_before = base_of(key(0, 5));
    update_cycles[0].delete();

    // TRAFFIC
    for (int slot = first_slot; slot <= last_slot; slot += UPDATE_SPACING) begin
      int entry;
      int offset = slot - request;
      if (reset_at != 0 && slot >= reset_start && slot < reset_start + RESET_CYCLES) continue;
      if (slot == request + phase) entry = 0;
      else if (slot == request + phase + UPDATE_SPACING) entry = 1;
      else if (slot == request + phase - UPDATE_SPACING) entry = 2;
      else if (reset_at != 0 && slot == reset_start - 1) entry = 0;
      else if (offset < 0)
        entry = $urandom_range(3) == 0 ? $urandom_range(4095, 3800) : $urandom_range(4095);
      else
        case ($urandom_range(9))
          0, 1, 2: entry = low[$urandom_range(3)];
          3, 4:    entry = high[$urandom_range(3)];
          9:       entry = $urandom_range(4095);
          default: begin
            entry = offset * 9 / 10 + int'($urandom_range(48)) - 24;
            entry = entry < 0 ? 0 : entry > 4095 ? 4095 : entry;
          end
        endcase
      plan(0, slot, entry, random_bytes());
    end

    // CLEAR-ALL
    rises = sweep_rises[0];
    falls = sweep_falls[0];
    wait_until(request - 1);
    if (sweep_active[0]) fail("sweep bit set before the clear-all");
    command(0, CNT_OP_CLEAR_ALL, clear_entry);
    acknowledged = command_ack;
    if (command_request != request) fail("driver: clear-all late");
    if (sweep_rises[0] != rises + 1 || sweep_rise[0] != acknowledged)
      fail($sformatf("sweep bit rose at cycle %0d, clear-all acknowledged at %0d", sweep_rise[0], acknowledged));

    // COMMANDS DURING THE SWEEP
    // Each is answered at once and leaves the snapshot, the command register
    // and every word as they were. The pipe reset goes in between them.
    for (int step = 0; step < 4; step++) begin
      int          at = request + 1000 + 700 * step;
      logic [1:0]  operation;
      int          entry;
      case (step)
        0:       begin operation = CNT_OP_READ_CLEAR; entry = 0; end
        1:       begin operation = CNT_OP_READ;       entry = 1; end
        2:       begin operation = CNT_OP_CLEAR_ALL;  entry = 0; end
        default: begin operation = 2'd3;              entry = 2; end
      endcase
      if (reset_at != 0 && !reset_done && at > reset_start) begin
        reset_in_sweep(reset_start, during, snapshot_before);
        reset_done = 1'b1;
        if (at < cycle + 100) at = cycle + 100;
      end
      wait_until(at - 1);
      command(0, operation, entry);
      if (command_ack - command_request > AT_ONCE)
        fail($sformatf("command %0d during the sweep answered after %0d cycles", operation,
                       command_ack - command_request));
      read_snapshot(0, snapshot);
      if (snapshot !== snapshot_before)
        fail($sformatf("command %0d during the sweep changed the snapshot to %s", operation, show(snapshot)));
      check_command(0, during, "during the sweep");
    end
    if (reset_at != 0 && !reset_done) reset_in_sweep(reset_start, during, snapshot_before);

    // END OF THE SWEEP
    sweep_end(0, SWEEP_LIMIT + 100);
    if (sweep_falls[0] != falls + 1 || sweep_rises[0] != rises + 1)
      fail($sformatf("sweep bit rose %0d and fell %0d times in one sweep", sweep_rises[0] - rises,
                     sweep_falls[0] - falls));
    if (sweep_fall[0] - acknowledged > SWEEP_LIMIT || sweep_fall[0] - acknowledged < SWEEP_CYCLES)
      fail($sformatf("sweep bit fell %0d cycles after the ack", sweep_fall[0] - acknowledged));
    check_command(0, command_word(CNT_OP_CLEAR_ALL, clear_entry, 1'b0), "after the sweep");
    $display("%s: clear-all at offset %0d of the entry-0 update, %0d updates, sweep %0d cycles", test_name, phase,
             updates_between(0, request, sweep_fall[0]), sweep_fall[0] - acknowledged);

    // EVERY WORD
    wait_until(last_slot + 20);
    if (every_word)
      for (int entry = 0; entry < WORDS; entry++) entries.push_back(entry);
    else begin
      foreach (history[index]) if (index < WORDS) entries.push_back(index);
      foreach (base[index]) if (index < WORDS && base[index] != '0 && !history.exists(index)) entries.push_back(index);
      repeat (64) entries.push_back($urandom_range(4095));
    end
    foreach (entries[i]) begin
      take(0, CNT_OP_READ, entries[i], value);
      sweep_split(0, entries[i], value, request, acknowledged);
    end
  endtask

  task automatic test_clear_all_traffic();
    kept_low = 0;
    dropped_high = 0;
    front_kept = 0;
    front_dropped = 0;
    for (int phase = -WINDOW; phase <= WINDOW; phase++)
      clear_round(phase, phase == -WINDOW || phase == WINDOW, 0);
    $display("%s: updates certainly kept %0d of entries 0 to 3 and %0d near the front, certainly dropped %0d of the top entries and %0d near the front",
             test_name, kept_low, front_kept, dropped_high, front_dropped);
    if (kept_low == 0 || dropped_high == 0 || front_kept == 0 || front_dropped == 0)
      fail("traffic did not reach every kind of update");
  endtask

  // PIPE RESET DURING A SWEEP
  // The words near the end of the table hold counts when the sweep starts,
  // and the reset comes 1,500 cycles into it, just after an entry-0 update.
  task automatic test_reset_mid_sweep();
    int top [$];
    for (int entry = 3800; entry < WORDS; entry++) top.push_back(entry);
    fill(0, top, 1);
    kept_low = 0;
    dropped_high = 0;
    clear_round(3, 1'b1, 1500);
    if (kept_low == 0 || dropped_high == 0) fail("traffic did not reach every kind of update");
  endtask

  // WRAP
  // Reaching 2^32 packets at the legal rate takes over 40 million slots, so
  // the words are preloaded near the wrap through a hierarchical write into
  // the counter RAM while no operation is in flight.
  task automatic preload(input int unit, input int entry, input word_t value);
    if (unit == 0) unit_a.counter_memory[entry] = value;
    else           unit_b.counter_memory[entry] = value;
    history.delete(key(unit, entry));
    base[key(unit, entry)] = value;
  endtask

  task automatic wrap_updates(input int unit, input int entry, input int count, input logic [10:0] bytes);
    int slot = slot_after(cycle + 4);
    for (int i = 0; i < count; i++) plan(unit, slot + i * UPDATE_SPACING, entry, bytes);
    wait_until(slot + count * UPDATE_SPACING + 20);
  endtask

  task automatic test_wrap();
    word_t value;
    word_t wrapped = '{bytes: 40'h00_0000_0F40, packets: 32'h18};
    int    words [$];
    idle(20);
    preload(0, 77, '{bytes: 40'hFF_FFFF_F000, packets: 32'hFFFF_FFF0});
    preload(0, 78, '{bytes: 40'h12_3456_7800, packets: 32'hFFFF_FFFE});
    preload(0, 79, '{bytes: 40'h00_FFFF_FF00, packets: 32'h0000_1000});
    preload(0, 80, '{bytes: 40'hFF_FFFF_FFFF, packets: 32'h7FFF_FFFF});
    preload(1, 77, '{bytes: 40'hFF_FFFF_FFFF, packets: 32'hFFFF_FFFF});
    idle(5);
    foreach (base[index]) words.push_back(index);
    foreach (words[i]) check_entry(words[i] / WORDS, words[i] % WORDS);

    wrap_updates(0, 77, 40, 11'd200);
    wrap_updates(0, 78, 5, 11'd1500);
    wrap_updates(0, 79, 3, 11'd2047);
    wrap_updates(0, 80, 1, 11'd1);
    wrap_updates(1, 77, 2, 11'd64);
    foreach (words[i]) check_entry(words[i] / WORDS, words[i] % WORDS);
    $display("%s: entry 77 %s, 78 %s, 79 %s, 80 %s, unit 1 entry 77 %s", test_name, show(base[77]), show(base[78]),
             show(base[79]), show(base[80]), show(base[WORDS + 77]));
    if (base[77] !== wrapped) fail("entry 77 did not wrap both counts");

    take(0, CNT_OP_READ_CLEAR, 77, value);
    advance(key(0, 77), snapshot_split(0, 77, value, command_request, command_ack), 1'b1);
    check_entry(0, 77);
  endtask

  // ACCESS AROUND A PIPE RESET
  task automatic test_after_reset();
    word_t       value;
    word_t       kept;
    logic [31:0] data;
    int          cut [$] = '{100, 101, 102, 103, 104, 105, 106, 107, 108};
    int          pool [$] = '{20, 21, 22, 23, 24};
    string       done = "";
    int          start;
    int          stop;

    fill(0, '{5}, 3);
    fill(0, '{6}, 7);
    fill(0, cut, 2);
    check_entry(0, 6);
    kept = base_of(key(0, 6));

    // IN RESET
    rst_n = 1'b0;
    idle(5);
    access(1'b1, page(0) + 16'(PIPE_CNT_COMMAND), command_word(CNT_OP_READ_CLEAR, 5, 1'b0));
    if (acked[0] || acked[1]) fail("command during a pipe reset answered");
    access(1'b0, page(0) + 16'(PIPE_CNT_PACKETS), '0);
    if (acked[0] || acked[1]) fail("read during a pipe reset answered");

    // FIRST CYCLE AFTER THE RELEASE
    idle(5);
    rst_n = 1'b1;
    launch(1'b1, page(0) + 16'(PIPE_CNT_COMMAND), command_word(CNT_OP_READ_CLEAR, 5, 1'b0));
    if (!acked[0]) fail("command in the first cycle after a pipe reset not answered");
    read_snapshot(0, value);
    if (value !== expected_word(key(0, 5)))
      fail($sformatf("read-and-clear after a pipe reset: snapshot %s, expected %s", show(value),
                     show(expected_word(key(0, 5)))));
    check_command(0, command_word(CNT_OP_READ_CLEAR, 5, 1'b0), "after a pipe reset");
    advance(key(0, 5), updates_of(key(0, 5)), 1'b1);
    check_entry(0, 5);

    // SNAPSHOT KEPT THROUGH A PIPE RESET
    check_entry(0, 6);
    idle(1);
    rst_n = 1'b0;
    idle(30);
    rst_n = 1'b1;
    launch(1'b0, page(0) + 16'(PIPE_CNT_PACKETS), '0);
    if (!acked[0]) fail("snapshot read in the first cycle after a pipe reset not answered");
    else if (answer[0] !== kept.packets) fail($sformatf("snapshot packets read %0d after a pipe reset", answer[0]));
    read_snapshot(0, value);
    if (value !== kept) fail($sformatf("snapshot %s after a pipe reset, expected %s", show(value), show(kept)));
    check_command(0, command_word(CNT_OP_READ, 6, 1'b0), "after a pipe reset");

    // COMMAND WHEN THE RESET ASSERTS
    // The reset falls lag cycles after the request. The command is either
    // done whole (D) or not at all (-).
    foreach (cut[lag]) begin
      int    index = key(0, cut[lag]);
      word_t word;
      check_entry(0, 6);
      fork
        access(1'b1, page(0) + 16'(PIPE_CNT_COMMAND), command_word(CNT_OP_READ_CLEAR, cut[lag], 1'b0));
        begin
          idle(1 + lag);
          rst_n = 1'b0;
        end
      join
      idle(20);
      rst_n = 1'b1;
      idle(2);
      read_snapshot(0, value);
      read_register(0, PIPE_CNT_COMMAND, data);
      take(0, CNT_OP_READ, cut[lag], word);
      if (value === expected_word(index) && data === command_word(CNT_OP_READ_CLEAR, cut[lag], 1'b0) &&
          word === '0) begin
        done = {done, "D"};
        advance(index, updates_of(index), 1'b1);
      end else if (value === kept && data === command_word(CNT_OP_READ, 6, 1'b0) && word === expected_word(index))
        done = {done, "-"};
      else begin
        done = {done, "X"};
        fail($sformatf("command cut by a pipe reset %0d cycles after its request: snapshot %s, command %h, word %s",
                       lag, show(value), data, show(word)));
        settle_to(index, word);
      end
    end
    $display("%s: read-and-clear with the pipe reset 0 to 8 cycles after the request: %s", test_name, done);

    // PIPE RESET IN MID-TRAFFIC
    // An update in the cycle before the reset and one in the first cycle after
    // it both count.
    start = slot_after(cycle + 10);
    stop = start + 3000;
    plan_background(0, start + 1000, pool);
    plan(0, start + 1000, 20, random_bytes());
    plan(0, start + 1031, 21, random_bytes());
    for (int slot = start + 1050; slot <= stop; slot += UPDATE_SPACING)
      plan(0, slot, pool[$urandom_range(pool.size() - 1)], random_bytes());
    planned_until[0] = stop + 1;
    wait_until(start + 1001);
    rst_n = 1'b0;
    idle(30);
    rst_n = 1'b1;
    wait_until(stop + 20);
    foreach (pool[i]) check_entry(0, pool[i]);

    // CARD RESET
    // A command during the card reset gets no answer, one during the sweep
    // does nothing, and one in the first cycle after the sweep is served.
    idle(1);
    card_rst_n = 1'b0;
    rst_n = 1'b0;
    idle(5);
    access(1'b1, page(0) + 16'(PIPE_CNT_COMMAND), command_word(CNT_OP_READ_CLEAR, 6, 1'b0));
    if (acked[0] || acked[1]) fail("command during a card reset answered");
    idle(5);
    card_rst_n = 1'b1;
    rst_n = 1'b1;
    forget_all();
    idle(100);
    command(0, CNT_OP_READ_CLEAR, 'h123);
    if (command_ack - command_request > AT_ONCE) fail("command during the card reset sweep not answered at once");
    check_command(0, command_word(2'd0, 0, 1'b1), "during the card reset sweep");
    while (sweep_active[0] && cycle < 5000 + command_request) idle(1);
    launch(1'b1, page(0) + 16'(PIPE_CNT_COMMAND), command_word(CNT_OP_READ_CLEAR, 'h9AB, 1'b0));
    if (!acked[0]) fail("command in the first cycle after the card reset sweep not answered");
    read_snapshot(0, value);
    if (value !== '0) fail($sformatf("snapshot %s after the card reset", show(value)));
    check_command(0, command_word(CNT_OP_READ_CLEAR, 'h9AB, 1'b0), "in the first cycle after the sweep");
  endtask

  function automatic void settle_to(input int index, input word_t value);
    history.delete(index);
    base[index] = value;
  endfunction

  // BROADCAST AND DECODE
  task automatic test_broadcast();
    word_t       value;
    word_t       snapshot_a;
    word_t       snapshot_b;
    logic [15:0] silent [] = '{16'h1000, 16'h102C, 16'h1030, 16'h103C, 16'h1050, 16'h1140, 16'h1440, 16'h1840,
                               16'h3040, 16'h0040, 16'h5040, 16'h9040, 16'hC040, 16'h4050, 16'h4140, 16'h4000};
    int          entries [$] = '{10, 11, 12, 13};
    int          request;
    int          acks [2];

    fill(0, entries, 3);
    fill(1, entries, 5);

    // BROADCAST READ
    access(1'b1, BROADCAST_BASE + 16'(PIPE_CNT_COMMAND), command_word(CNT_OP_READ, 10, 1'b0));
    if (!acked[0] || !acked[1]) fail("broadcast read command not answered by both units");
    request = request_cycle;
    acks = ack_cycle;
    for (int unit = 0; unit < 2; unit++) begin
      read_snapshot(unit, value);
      advance(key(unit, 10), snapshot_split(unit, 10, value, request, acks[unit]), 1'b0);
    end
    snapshot_a = base_of(key(0, 10));
    access(1'b0, BROADCAST_BASE + 16'(PIPE_CNT_PACKETS), '0);
    if (answer[0] !== snapshot_a.packets || acked[1]) fail("broadcast read of PIPE_CNT_PACKETS");
    access(1'b0, BROADCAST_BASE + 16'(PIPE_CNT_BYTES), '0);
    if (answer[0] !== snapshot_a.bytes[31:0] || acked[1]) fail("broadcast read of PIPE_CNT_BYTES");
    access(1'b0, BROADCAST_BASE + 16'(PIPE_CNT_BYTES_HIGH), '0);
    if (answer[0] !== 32'(snapshot_a.bytes[39:32]) || acked[1]) fail("broadcast read of PIPE_CNT_BYTES_HIGH");
    access(1'b0, BROADCAST_BASE + 16'(PIPE_CNT_COMMAND), '0);
    if (answer[0] !== command_word(CNT_OP_READ, 10, 1'b0) || acked[1]) fail("broadcast read of PIPE_CNT_COMMAND");

    // BROADCAST READ-AND-CLEAR
    access(1'b1, BROADCAST_BASE + 16'(PIPE_CNT_COMMAND), command_word(CNT_OP_READ_CLEAR, 11, 1'b0));
    if (!acked[0] || !acked[1]) fail("broadcast read-and-clear not answered by both units");
    request = request_cycle;
    acks = ack_cycle;
    for (int unit = 0; unit < 2; unit++) begin
      read_snapshot(unit, value);
      advance(key(unit, 11), snapshot_split(unit, 11, value, request, acks[unit]), 1'b1);
      check_command(unit, command_word(CNT_OP_READ_CLEAR, 11, 1'b0), "after a broadcast read-and-clear");
      check_entry(unit, 11);
    end

    // OWN PAGE ONLY
    // Unit 1 clears its entry 12 and takes a snapshot of it, unit 0 keeps both.
    check_entry(0, 13);
    snapshot_a = base_of(key(0, 13));
    take(1, CNT_OP_READ_CLEAR, 12, value);
    advance(key(1, 12), snapshot_split(1, 12, value, command_request, command_ack), 1'b1);
    read_snapshot(0, value);
    if (value !== snapshot_a) fail("a command to the page of unit 1 changed the snapshot of unit 0");
    check_command(0, command_word(CNT_OP_READ, 13, 1'b0), "after a command to the other page");
    check_entry(0, 12);
    check_entry(1, 12);

    // ADDRESSES OF OTHER TARGETS
    // Each is read and written with a read-and-clear of entry 10, and no unit
    // may answer or act on it.
    check_entry(0, 10);
    check_entry(1, 10);
    snapshot_a = base_of(key(0, 10));
    snapshot_b = base_of(key(1, 10));
    foreach (silent[i]) begin
      access(1'b0, silent[i], '0);
      if (acked[0] || acked[1]) fail($sformatf("read of %h answered", silent[i]));
      access(1'b1, silent[i], command_word(CNT_OP_READ_CLEAR, 10, 1'b0));
      if (acked[0] || acked[1]) fail($sformatf("write of %h answered", silent[i]));
    end
    read_snapshot(0, value);
    if (value !== snapshot_a) fail("unit 0 snapshot changed by an access to another target");
    read_snapshot(1, value);
    if (value !== snapshot_b) fail("unit 1 snapshot changed by an access to another target");
    check_entry(0, 10);
    check_entry(1, 10);

    // WRITES TO THE SNAPSHOT REGISTERS AND THE RESERVED OPERATION
    snapshot_a = base_of(key(0, 10));
    snapshot_b = base_of(key(1, 10));
    access(1'b1, page(0) + 16'(PIPE_CNT_PACKETS), 32'hFFFF_FFFF);
    if (!acked[0]) fail("write to PIPE_CNT_PACKETS not answered");
    access(1'b1, BROADCAST_BASE + 16'(PIPE_CNT_BYTES), 32'hFFFF_FFFF);
    if (!acked[0] || !acked[1]) fail("broadcast write to PIPE_CNT_BYTES not answered by both units");
    access(1'b1, page(1) + 16'(PIPE_CNT_BYTES_HIGH), 32'hFFFF_FFFF);
    if (!acked[1]) fail("write to PIPE_CNT_BYTES_HIGH not answered");
    command(0, 2'd3, 10);
    if (command_ack - command_request > AT_ONCE) fail("reserved operation not answered at once");
    access(1'b1, BROADCAST_BASE + 16'(PIPE_CNT_COMMAND), command_word(2'd3, 10, 1'b0) | 32'hFFFC_F000);
    if (!acked[0] || !acked[1]) fail("broadcast reserved operation not answered by both units");
    read_snapshot(0, value);
    if (value !== snapshot_a) fail($sformatf("unit 0 snapshot %s after writes it must ignore", show(value)));
    read_snapshot(1, value);
    if (value !== snapshot_b) fail($sformatf("unit 1 snapshot %s after writes it must ignore", show(value)));
    check_command(0, command_word(CNT_OP_READ, 10, 1'b0), "after the reserved operation");
    check_entry(0, 10);
    check_entry(1, 10);

    // BROADCAST CLEAR-ALL
    fill(0, '{0, 2048, 4095}, 2);
    fill(1, '{0, 2048, 4095}, 2);
    begin
      int rises [2] = '{sweep_rises[0], sweep_rises[1]};
      access(1'b1, BROADCAST_BASE + 16'(PIPE_CNT_COMMAND), command_word(CNT_OP_CLEAR_ALL, 'h5A5, 1'b0));
      if (!acked[0] || !acked[1]) fail("broadcast clear-all not answered by both units");
      acks = ack_cycle;
      for (int unit = 0; unit < 2; unit++)
        if (sweep_rises[unit] != rises[unit] + 1 || sweep_rise[unit] != acks[unit])
          fail($sformatf("unit %0d: sweep bit rose at %0d, ack at %0d", unit, sweep_rise[unit], acks[unit]));
      for (int unit = 0; unit < 2; unit++) begin
        sweep_end(unit, SWEEP_LIMIT + 100);
        if (sweep_fall[unit] - acks[unit] > SWEEP_LIMIT || sweep_fall[unit] - acks[unit] < SWEEP_CYCLES)
          fail($sformatf("unit %0d: sweep took %0d cycles", unit, sweep_fall[unit] - acks[unit]));
        check_command(unit, command_word(CNT_OP_CLEAR_ALL, 'h5A5, 1'b0), "after a broadcast clear-all");
      end
    end
    forget_all();
    for (int unit = 0; unit < 2; unit++)
      foreach (entries[i]) check_entry(unit, entries[i]);
    for (int unit = 0; unit < 2; unit++) begin
      check_entry(unit, 0);
      check_entry(unit, 2048);
      check_entry(unit, 4095);
    end
  endtask

  // CARD RESET
  task automatic test_card_reset();
    int          start;
    int          stop;
    int          release_cycle;
    int          falls [2];
    int          pool [$] = '{1, 500, 2222, 4095};
    word_t       value;

    // first sweep over the random RAM contents
    repeat (64) check_entry(0, $urandom_range(4095));
    repeat (16) check_entry(1, $urandom_range(4095));

    // every word of unit 0 and every fourth word of unit 1 hold a count
    start = slot_after(cycle + 10);
    for (int entry = 0; entry < WORDS; entry++) begin
      plan(0, start + entry * UPDATE_SPACING, entry, random_bytes());
      if (entry % 4 == 0) plan(1, start + entry * UPDATE_SPACING + 5, entry, random_bytes());
    end
    wait_until(start + WORDS * UPDATE_SPACING + 20);
    repeat (64) check_entry(0, $urandom_range(4095));
    repeat (16) check_entry(1, $urandom_range(1023) * 4);
    check_entry(0, 77);

    // RESET IN MID-TRAFFIC
    // Updates run up to the cycle before the reset, and a read-and-clear is
    // on its way.
    start = slot_after(cycle + 10);
    stop = start + 500;
    plan_background(0, stop, pool);
    plan_background(1, stop, pool);
    fork
      begin
        wait_until(stop - 4);
        access(1'b1, page(0) + 16'(PIPE_CNT_COMMAND), command_word(CNT_OP_READ_CLEAR, 77, 1'b0));
      end
      begin
        wait_until(stop + 1);
        rst_n = 1'b0;
        card_rst_n = 1'b0;
      end
    join
    idle(20);
    falls = '{sweep_falls[0], sweep_falls[1]};
    rst_n = 1'b1;
    card_rst_n = 1'b1;
    release_cycle = cycle;
    forget_all();

    // SWEEP
    idle(1);
    if (!sweep_active[0] || !sweep_active[1]) fail("sweep bit low just after the card reset");
    for (int unit = 0; unit < 2; unit++) begin
      read_snapshot(unit, value);
      if (value !== '0) fail($sformatf("unit %0d: snapshot %s after the card reset", unit, show(value)));
      check_command(unit, command_word(2'd0, 0, 1'b1), "during the card reset sweep");
    end
    for (int unit = 0; unit < 2; unit++) begin
      sweep_end(unit, SWEEP_CYCLES + 100);
      if (sweep_falls[unit] != falls[unit] + 1 || sweep_fall[unit] - release_cycle < SWEEP_CYCLES ||
          sweep_fall[unit] - release_cycle > SWEEP_CYCLES + 2)
        fail($sformatf("unit %0d: sweep bit fell %0d times, last %0d cycles after the release", unit,
                       sweep_falls[unit] - falls[unit], sweep_fall[unit] - release_cycle));
    end
    $display("%s: sweep bit fell %0d and %0d cycles after the card reset release", test_name,
             sweep_fall[0] - release_cycle, sweep_fall[1] - release_cycle);

    // EVERY WORD ZERO
    for (int entry = 0; entry < WORDS; entry++) check_entry(0, entry);
    for (int entry = 0; entry < WORDS; entry += 4) check_entry(1, entry);
  endtask

  // TIME-OUT
  initial begin
    int limit;
    if (!$value$plusargs("limit=%d", limit)) limit = 5_000_000;
    repeat (limit) @(posedge clk);
    fail($sformatf("time-out after %0d cycles", limit));
    $display("%s: FAIL", test_name);
    $finish;
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "spacing";
    idle(20);
    rst_n = 1'b1;
    card_rst_n = 1'b1;
    idle(2);
    sweep_end(0, SWEEP_LIMIT);
    sweep_end(1, SWEEP_LIMIT);
    idle(10);
    case (test_name)
      "spacing":           test_spacing();
      "clear_offsets":     test_clear_offsets();
      "clear_all_traffic": test_clear_all_traffic();
      "reset_mid_sweep":   test_reset_mid_sweep();
      "wrap":              test_wrap();
      "after_reset":       test_after_reset();
      "broadcast":         test_broadcast();
      "card_reset":        test_card_reset();
      default:             fail($sformatf("unknown test %s", test_name));
    endcase
    idle(30);
    $display("%s: longest ack %0d cycles after bus_req", test_name, longest_ack);
    $display("%s: %0d errors", test_name, errors);
    $display("%s: %s", test_name, errors == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
