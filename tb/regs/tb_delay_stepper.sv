`timescale 1ns / 1ps

module tb_delay_stepper #(
  parameter int DEL_VALUE = 0         // tap that the cells load
);
  import csid_pkg::*;

  // Control timing of the stepper in register cycles
  localparam int MOVE_HIGH  = 2;
  localparam int MOVE_GAP   = 3;      // low between pulses of a port, at least
  localparam int LOAD_LOW   = 2;
  localparam int PULSE_SPAN = 5;      // register cycles from one pulse to the next
  localparam int LAST_TAP   = 127;
  localparam int CLIMB_CYCLES = PORTS * DELAY_DEFAULT * PULSE_SPAN;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #20.0 clk = ~clk;

  // DEVICE UNDER TEST
  // The cells take DIRECTION from the stepper if it still drives one, and 0 otherwise as on
  // the card.
  logic       write = 1'b0;
  logic [2:0] write_port = '0;
  logic       write_load = 1'b0;
  logic [6:0] write_tap = '0;
  logic [6:0] tap [8];
  logic [7:0] busy;
  logic [7:0] cflag;
  logic [7:0] delay_loadn;
  logic [7:0] delay_move;
  tri0  [7:0] delay_direction;
  logic [7:0] delay_cflag;

  delay_stepper dut (.*);

  // One cell of each port stands for its five, which share the controls.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0] cell_out;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar p = 0; p < PORTS; p++) begin : g_cell
    DELAYF #(
      .DEL_MODE  ("USER_DEFINED"),
      .DEL_VALUE (DEL_VALUE)
    ) delay_cell (
      .A         (clk),
      .LOADN     (delay_loadn[p]),
      .MOVE      (delay_move[p]),
      .DIRECTION (delay_direction[p]),
      .Z         (cell_out[p]),
      .CFLAG     (delay_cflag[p])
    );
  end

  function automatic int cell_tap(input int p);
    case (p)
      0: return g_cell[0].delay_cell.tap;
      1: return g_cell[1].delay_cell.tap;
      2: return g_cell[2].delay_cell.tap;
      3: return g_cell[3].delay_cell.tap;
      4: return g_cell[4].delay_cell.tap;
      5: return g_cell[5].delay_cell.tap;
      6: return g_cell[6].delay_cell.tap;
      default: return g_cell[7].delay_cell.tap;
    endcase
  endfunction

  function automatic logic cell_latch(input int p);
    case (p)
      0: return g_cell[0].delay_cell.direction_latch;
      1: return g_cell[1].delay_cell.direction_latch;
      2: return g_cell[2].delay_cell.direction_latch;
      3: return g_cell[3].delay_cell.direction_latch;
      4: return g_cell[4].delay_cell.direction_latch;
      5: return g_cell[5].delay_cell.direction_latch;
      6: return g_cell[6].delay_cell.direction_latch;
      default: return g_cell[7].delay_cell.direction_latch;
    endcase
  endfunction

  string test_name;
  int    errors = 0;
  int    lag = 1;
  int    min_move_ns = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 30) $display("%.0f ns ERROR %s", $realtime, message);
  endtask

  // CONTROL MONITOR
  // Sampled at the falling edge, half a cycle after the flops move. The count must equal the
  // cell's tap whenever the port is not busy, and the synchronized CFLAG the cell's flag once
  // the port has been quiet for three cycles.
  int  high_count [8];
  int  low_count [8];
  int  load_count [8];
  int  quiet_count [8];
  int  pulses [8];
  int  loads [8];
  int  waited [8][8];                 // pulses to the second port while the first waited
  bit  moved_once [8];
  int  served [$];
  int  total_pulses = 0;
  bit  tap_check = 1'b1;
  bit  in_reset_load = 1'b1;
  int  cycles_since_reset = 0;
  bit  tap_reported [8];
  bit  flag_reported [8];
  bit  latch_reported [8];
  logic [7:0] last_move = '0;
  logic [7:0] last_loadn = '0;
  logic [7:0] last_direction = '0;

  initial
    for (int p = 0; p < PORTS; p++) begin
      high_count[p]  = 0;
      low_count[p]   = 0;
      load_count[p]  = 0;
      quiet_count[p] = 0;
      pulses[p]      = 0;
      loads[p]       = 0;
      moved_once[p]  = 1'b0;
      tap_reported[p]   = 1'b0;
      flag_reported[p]  = 1'b0;
      latch_reported[p] = 1'b0;
      for (int q = 0; q < PORTS; q++) waited[p][q] = 0;
    end

  always @(negedge clk) begin
    int active;
    active = 0;
    cycles_since_reset = rst_n ? cycles_since_reset + 1 : 0;

    // every LOADN is low while the register reset is
    if (!rst_n && delay_loadn !== '0)
      fail($sformatf("LOADN %b during the register reset", delay_loadn));

    for (int p = 0; p < PORTS; p++) begin
      if (delay_move[p] || !delay_loadn[p]) active++;

      // DIRECTION
      if (delay_direction[p] !== 1'b0 && last_direction[p] === 1'b0)
        fail($sformatf("port %0d: DIRECTION went to %b", p, delay_direction[p]));
      if (cell_latch(p) !== 1'b0 && !latch_reported[p])
        fail($sformatf("port %0d: the cell latched a downward step", p));
      latch_reported[p] = cell_latch(p) !== 1'b0;

      // MOVE
      if (delay_move[p] && !last_move[p]) begin
        if (moved_once[p] && low_count[p] < MOVE_GAP)
          fail($sformatf("port %0d: MOVE low for %0d cycles between pulses", p, low_count[p]));
        if (!delay_loadn[p])
          fail($sformatf("port %0d: MOVE rose with LOADN low", p));
        if (cell_tap(p) == LAST_TAP)
          fail($sformatf("port %0d: MOVE rose with the cell at tap %0d", p, LAST_TAP));
        high_count[p] = 0;
        pulses[p]++;
        total_pulses++;
        served.push_back(p);
        for (int q = 0; q < PORTS; q++) begin
          waited[q][p]++;
          if (q != p && busy[q] && waited[q][p] > 1)
            fail($sformatf("port %0d got %0d pulses while port %0d waited", p, waited[q][p], q));
        end
        for (int q = 0; q < PORTS; q++) waited[p][q] = 0;
      end
      if (delay_move[p]) high_count[p]++;
      if (!delay_move[p] && last_move[p]) begin
        if (high_count[p] != MOVE_HIGH)
          fail($sformatf("port %0d: MOVE high for %0d cycles", p, high_count[p]));
        low_count[p]  = 0;
        moved_once[p] = 1'b1;
      end
      if (!delay_move[p]) low_count[p]++;
      if (!busy[p])
        for (int q = 0; q < PORTS; q++) waited[p][q] = 0;

      // LOADN
      if (!delay_loadn[p]) load_count[p]++;
      if (delay_loadn[p] && !last_loadn[p]) begin
        if (in_reset_load) begin
          if (cycles_since_reset < 2)
            fail($sformatf("port %0d: LOADN rose %0d cycles after the register reset", p, cycles_since_reset - 1));
        end else begin
          if (load_count[p] != LOAD_LOW)
            fail($sformatf("port %0d: LOADN low for %0d cycles", p, load_count[p]));
          loads[p]++;
          for (int q = 0; q < PORTS; q++) waited[p][q] = 0;
        end
        load_count[p] = 0;
      end

      // count against the cell at quiet points
      // Each mismatch is reported once, when it starts.
      quiet_count[p] = (rst_n && !busy[p]) ? quiet_count[p] + 1 : 0;
      if (tap_check && quiet_count[p] > 0 && 32'(tap[p]) != cell_tap(p)) begin
        if (!tap_reported[p])
          fail($sformatf("port %0d: the register count is %0d and the cell sits at tap %0d", p, tap[p],
                         cell_tap(p)));
        tap_reported[p] = 1'b1;
      end else
        tap_reported[p] = 1'b0;
      if (tap_check && quiet_count[p] > 3 && cflag[p] !== delay_cflag[p]) begin
        if (!flag_reported[p])
          fail($sformatf("port %0d: CFLAG reads %b and the cell's flag is %b", p, cflag[p], delay_cflag[p]));
        flag_reported[p] = 1'b1;
      end else
        flag_reported[p] = 1'b0;
    end
    if (&delay_loadn) in_reset_load = 1'b0;
    if (active > 1 && !in_reset_load)
      fail($sformatf("%0d ports have MOVE high or LOADN low together", active));
    last_move      = delay_move;
    last_loadn     = delay_loadn;
    last_direction = delay_direction;
  end

  // REGISTER-SIDE ACCESS
  task automatic set_tap(input logic [2:0] p, input logic [6:0] value);
    @(posedge clk);
    #1;
    write      = 1'b1;
    write_port = p;
    write_load = 1'b0;
    write_tap  = value;
    @(posedge clk);
    #1;
    write = 1'b0;
  endtask

  task automatic load(input logic [2:0] p);
    @(posedge clk);
    #1;
    write      = 1'b1;
    write_port = p;
    write_load = 1'b1;
    write_tap  = 7'h15;      // ignored with LOADN
    @(posedge clk);
    #1;
    write      = 1'b0;
    write_load = 1'b0;
  endtask

  int idle_cycles;                    // taken by the last settle

  task automatic settle(input int limit_cycles);
    idle_cycles = 0;
    while (busy != '0 && idle_cycles < limit_cycles) begin
      @(posedge clk);
      idle_cycles++;
    end
    if (busy != '0) fail($sformatf("stepper still busy (%b) after %0d cycles", busy, limit_cycles));
    repeat (5) @(posedge clk);
  endtask

  task automatic expect_tap(input int p, input int want, input string what);
    if (tap[p] !== 7'(want)) fail($sformatf("%s: port %0d reads tap %0d, expected %0d", what, p, tap[p], want));
    if (tap_check && cell_tap(p) != want)
      fail($sformatf("%s: port %0d cell is at tap %0d, expected %0d", what, p, cell_tap(p), want));
  endtask

  task automatic expect_flag(input int p, input bit want, input string what);
    if (cflag[p] !== want) fail($sformatf("%s: port %0d CFLAG reads %b, expected %b", what, p, cflag[p], want));
  endtask

  task automatic expect_moves(input int p, input int want_pulses, input int want_loads, input string what);
    if (pulses[p] != want_pulses || loads[p] != want_loads)
      fail($sformatf("%s: port %0d took %0d MOVE and %0d LOADN pulses, expected %0d and %0d", what, p, pulses[p],
                     loads[p], want_pulses, want_loads));
  endtask

  task automatic clear_counts();
    for (int p = 0; p < PORTS; p++) begin
      pulses[p] = 0;
      loads[p]  = 0;
    end
    total_pulses = 0;
    served.delete();
  endtask

  task automatic reset_stepper(input int cycles);
    @(posedge clk);
    #1;
    rst_n = 1'b0;
    in_reset_load = 1'b1;
    clear_counts();
    repeat (cycles) @(posedge clk);
    #1;
    rst_n = 1'b1;
  endtask

  // The climb after a reset, which every test waits out before its own steps
  task automatic climb_after_reset(input string what);
    settle(CLIMB_CYCLES + 40);
    for (int p = 0; p < PORTS; p++) expect_tap(p, DELAY_DEFAULT, what);
    for (int p = 0; p < PORTS; p++) expect_moves(p, DELAY_DEFAULT - DEL_VALUE, 0, what);
    if (idle_cycles > CLIMB_CYCLES + 8)
      fail($sformatf("%s: the climb took %0d register cycles", what, idle_cycles));
    clear_counts();
  endtask

  // SCENARIOS
  // Reset climb of every port from tap 0 to the default, round robin.
  task automatic test_reset_climb();
    for (int p = 0; p < PORTS; p++)
      if (tap[p] !== 7'(DEL_VALUE) || !busy[p])
        fail($sformatf("port %0d reads tap %0d, busy %b at the reset release", p, tap[p], busy[p]));
    settle(CLIMB_CYCLES + 40);
    for (int p = 0; p < PORTS; p++) begin
      expect_tap(p, DELAY_DEFAULT, "after the reset climb");
      expect_moves(p, DELAY_DEFAULT - DEL_VALUE, 0, "reset climb");
      expect_flag(p, 1'b0, "after the reset climb");
    end
    if (idle_cycles < CLIMB_CYCLES - PULSE_SPAN || idle_cycles > CLIMB_CYCLES + 8)
      fail($sformatf("the reset climb took %0d register cycles, expected about %0d", idle_cycles, CLIMB_CYCLES));
    $display("%s: every port at tap %0d after %0d register cycles (%.1f us)", test_name, DELAY_DEFAULT, idle_cycles,
             idle_cycles * 0.04);
    foreach (served[i])
      if (i >= PORTS && served[i] != served[i - PORTS])
        fail($sformatf("pulse %0d of the climb went to port %0d, not in turn", i, served[i]));
  endtask

  // A higher target by a climb, a lower one through LOADN and a climb.
  task automatic test_lower();
    climb_after_reset("reset climb");

    set_tap(0, 60);
    if (!busy[0]) fail("port 0 not busy after a write");
    settle(10 * PULSE_SPAN);
    expect_tap(0, 60, "56 to 60");
    expect_moves(0, 4, 0, "56 to 60");

    set_tap(0, 40);
    settle(45 * PULSE_SPAN);
    expect_tap(0, 40, "60 to 40");
    expect_moves(0, 44, 1, "60 to 40");
    $display("%s: 60 to 40 in %0d register cycles", test_name, idle_cycles);

    set_tap(0, 40);
    repeat (20) @(posedge clk);
    if (busy[0]) fail("a write of the tap applied left the port busy");
    expect_moves(0, 44, 1, "a write of the tap applied");
    for (int p = 1; p < PORTS; p++) expect_moves(p, 0, 0, "beside port 0");
  endtask

  // The first move of a calibration scan, from the default to tap 0, and the next steps.
  task automatic test_calibration();
    climb_after_reset("reset climb");

    set_tap(3, 0);
    settle(60 * PULSE_SPAN);
    expect_tap(3, 0, "56 to 0");
    expect_moves(3, 0, 1, "56 to 0");
    expect_flag(3, 1'b0, "at tap 0");

    for (int target = 4; target <= 12; target += 4) begin
      set_tap(3, 7'(target));
      settle(10 * PULSE_SPAN);
      expect_tap(3, target, "scan step");
    end
    expect_moves(3, 12, 1, "scan to 12");
  endtask

  // The card's CFLAG check: climb to 126 with the flag clear, one more step sets it. A move
  // off 127 then goes through LOADN. With MOVE pulses shorter than the cell needs, the check
  // must find the cell short of 127.
  task automatic test_flag_check();
    bit short_pulses;
    short_pulses = real'(min_move_ns) > MOVE_HIGH * 40.0;
    if (short_pulses) tap_check = 1'b0;
    climb_after_reset("reset climb");

    set_tap(5, 10);
    settle(15 * PULSE_SPAN);
    set_tap(5, 126);
    settle(130 * PULSE_SPAN);
    if (tap[5] !== 7'd126) fail($sformatf("port 5 reads tap %0d, expected 126", tap[5]));
    expect_flag(5, 1'b0, "at tap 126");

    set_tap(5, 127);
    settle(4 * PULSE_SPAN);
    if (tap[5] !== 7'd127) fail($sformatf("port 5 reads tap %0d, expected 127", tap[5]));
    if (short_pulses) begin
      if (cflag[5] !== 1'b0 || cell_tap(5) == LAST_TAP)
        fail($sformatf("MOVE pulses of %0d ns against %0d ns: CFLAG reads %b with the cell at tap %0d", MOVE_HIGH * 40,
                       min_move_ns, cflag[5], cell_tap(5)));
      $display("%s: the check finds the cell at tap %0d with CFLAG clear", test_name, cell_tap(5));
      return;
    end
    expect_tap(5, 127, "126 to 127");
    expect_flag(5, 1'b1, "at tap 127");
    if (cflag != 8'h20) fail($sformatf("CFLAG %b with only port 5 at tap 127", cflag));

    set_tap(5, 127);
    repeat (20) @(posedge clk);
    if (busy[5]) fail("a write of 127 at 127 left the port busy");

    set_tap(5, 100);
    settle(110 * PULSE_SPAN);
    expect_tap(5, 100, "127 to 100");
    expect_flag(5, 1'b0, "at tap 100");
    expect_moves(5, 127 - DEL_VALUE + 100 - DEL_VALUE, 2, "the whole check");
  endtask

  // Bit 31 returns a port to the default from above and from below through LOADN.
  task automatic test_load();
    climb_after_reset("reset climb");

    set_tap(4, 80);
    settle(30 * PULSE_SPAN);
    load(4);
    if (!busy[4]) fail("port 4 not busy after a LOADN write");
    settle(60 * PULSE_SPAN);
    expect_tap(4, DELAY_DEFAULT, "LOADN from 80");
    expect_moves(4, 24 + DELAY_DEFAULT - DEL_VALUE, 1, "LOADN from 80");

    set_tap(4, 30);
    settle(40 * PULSE_SPAN);
    clear_counts();
    load(4);
    settle(60 * PULSE_SPAN);
    expect_tap(4, DELAY_DEFAULT, "LOADN from 30");
    expect_moves(4, DELAY_DEFAULT - DEL_VALUE, 1, "LOADN from 30");
  endtask

  // Ports that wait together are served one pulse each in turn.
  task automatic test_round_robin();
    climb_after_reset("reset climb");

    set_tap(6, 60);
    set_tap(1, 59);
    set_tap(3, 52);
    settle(80 * PULSE_SPAN);
    expect_tap(6, 60, "port 6");
    expect_tap(1, 59, "port 1");
    expect_tap(3, 52, "port 3");
    expect_moves(6, 4, 0, "port 6");
    expect_moves(1, 3, 0, "port 1");
    expect_moves(3, 52 - DEL_VALUE, 1, "port 3");
  endtask

  // A new target during a climb replaces the old one, and a lower one goes through LOADN.
  task automatic test_write_busy();
    int reached;
    bit loaded;
    climb_after_reset("reset climb");

    set_tap(2, 100);
    set_tap(7, 58);
    repeat (12 * PULSE_SPAN) @(posedge clk);
    set_tap(2, 110);
    reached = pulses[2];
    if (reached < 8 || reached > 14) fail($sformatf("%0d pulses before the second write", reached));
    settle(60 * PULSE_SPAN);
    expect_tap(2, 110, "higher target in mid-climb");
    expect_tap(7, 58, "other port");
    expect_moves(2, 54, 0, "higher target in mid-climb");

    clear_counts();
    set_tap(2, 100);
    loaded = 1'b0;
    for (int cycle = 0; cycle < 100 * PULSE_SPAN && !(loaded && tap[2] >= 7'd60); cycle++) begin
      @(posedge clk);
      if (tap[2] < 7'd60) loaded = 1'b1;
    end
    if (!loaded || tap[2] < 7'd60) fail($sformatf("port 2 at tap %0d, not back at 60 through LOADN", tap[2]));
    set_tap(2, 50);
    for (int cycle = 0; cycle < 20 * PULSE_SPAN && delay_loadn[2]; cycle++) @(negedge clk);
    if (delay_loadn[2]) fail("no LOADN after a lower target in mid-climb");
    reached = pulses[2];
    settle(120 * PULSE_SPAN);
    expect_tap(2, 50, "lower target in mid-climb");
    expect_moves(2, reached + 50 - DEL_VALUE, 2, "lower target in mid-climb");
  endtask

  // LOADN during a climb follows the pulse in progress, then the port climbs to the default.
  task automatic test_load_busy();
    int port_pulses;
    climb_after_reset("reset climb");

    set_tap(4, 120);
    for (int p = 0; p < 4; p++) set_tap(3'(p), 70);
    repeat (3) @(posedge delay_move[4]);
    load(4);
    port_pulses = pulses[4];
    while (delay_loadn[4]) @(negedge clk);
    if (pulses[4] > port_pulses + 1)
      fail($sformatf("port 4 took %0d MOVE pulses between the LOADN write and LOADN", pulses[4] - port_pulses));
    settle(120 * PULSE_SPAN);
    expect_tap(4, DELAY_DEFAULT, "LOADN in mid-climb");
    for (int p = 0; p < 4; p++) expect_tap(p, 70, "beside the LOADN");
    if (loads[4] != 1) fail($sformatf("%0d LOADN pulses on port 4", loads[4]));

    // a target written right after LOADN
    load(4);
    set_tap(4, 53);
    settle(80 * PULSE_SPAN);
    expect_tap(4, 53, "target after LOADN");
  endtask

  // A register reset, one cycle and in mid-climb, returns every port to the default through
  // LOADN, including a port calibrated above it.
  task automatic test_reset();
    climb_after_reset("first reset climb");

    set_tap(1, 80);
    set_tap(6, 30);
    settle(100 * PULSE_SPAN);
    expect_tap(1, 80, "before the reset");
    reset_stepper(1);
    climb_after_reset("after a one-cycle reset");

    set_tap(2, 120);
    repeat (30 * PULSE_SPAN) @(posedge clk);
    reset_stepper(3);
    climb_after_reset("after a reset in mid-climb");

    repeat (5 * PULSE_SPAN) @(posedge clk);
    reset_stepper(2);
    repeat (400 * PULSE_SPAN) @(posedge clk);
    reset_stepper(1);
    climb_after_reset("after a reset in the reset climb");
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "reset_climb";
    if (!$value$plusargs("delayf_lag=%d", lag)) lag = 1;
    if (!$value$plusargs("delayf_min_move_ns=%d", min_move_ns)) min_move_ns = 0;
    $display("%s: cells with lag %0d, loading tap %0d, shortest MOVE %0d ns", test_name, lag, DEL_VALUE, min_move_ns);
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    @(posedge clk);
    #1;
    case (test_name)
      "reset_climb": test_reset_climb();
      "lower":       test_lower();
      "calibration": test_calibration();
      "flag_check":  test_flag_check();
      "load":        test_load();
      "round_robin": test_round_robin();
      "write_busy":  test_write_busy();
      "load_busy":   test_load_busy();
      "reset":       test_reset();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
    $display("%s: %0d errors", test_name, errors);
    $display("%s: %s", test_name, errors == 0 ? "PASS" : "FAIL");
    $finish;
  end

  initial begin
    #(4_000_000.0);
    fail("time limit of 4 ms reached");
    $display("%s: FAIL", test_name);
    $finish;
  end

endmodule
