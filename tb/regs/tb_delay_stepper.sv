`timescale 1ns / 1ps

module tb_delay_stepper;
  import csid_pkg::*;

  // Control timing of the stepper in register cycles
  localparam int MOVE_HIGH  = 2;
  localparam int MOVE_GAP   = 2;     // low between pulses, at least
  localparam int DIR_SETUP  = 1;     // DIRECTION stable before MOVE rises
  localparam int DIR_HOLD   = 1;     // and after it falls
  localparam int LOAD_LOW   = 2;
  localparam int PULSE_SPAN = 5;     // register cycles from one pulse of the stepper to the next

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #20.0 clk = ~clk;

  // DEVICE UNDER TEST
  logic       write = 1'b0;
  logic [2:0] write_port = '0;
  logic       write_load = 1'b0;
  logic [6:0] write_tap = '0;
  logic [6:0] tap [8];
  logic [7:0] busy;
  logic [7:0] cflag;
  logic [7:0] delay_loadn;
  logic [7:0] delay_move;
  logic [7:0] delay_direction;
  logic [7:0] delay_cflag;

  delay_stepper dut (
    .clk, .rst_n,
    .write, .write_port, .write_load, .write_tap,
    .tap, .busy, .cflag,
    .delay_loadn, .delay_move, .delay_direction, .delay_cflag
  );

  // One cell of each port stands for its five, which share the controls. Only its tap
  // is looked at.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0] cell_out;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar p = 0; p < PORTS; p++) begin : g_cell
    DELAYF #(
      .DEL_MODE  ("USER_DEFINED"),
      .DEL_VALUE (DELAY_DEFAULT)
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

  string test_name;
  int    errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 30) $display("%.0f ns ERROR %s", $realtime, message);
  endtask

  // CONTROL MONITOR
  // Sampled at the falling edge, half a cycle after the flops move. LOADN is counted
  // through a reset too, because the stepper holds it low there.
  int  high_count [8];
  int  low_count [8];
  int  load_count [8];
  int  direction_age [8];
  int  pulses [8];
  int  pulses_up [8];
  int  loads [8];
  bit  moved_once [8];
  int  served [$];
  bit  in_reset_load = 1'b0;
  logic [7:0] last_move = '0;
  logic [7:0] last_loadn = '1;
  logic [7:0] last_direction = '0;

  initial
    for (int p = 0; p < PORTS; p++) begin
      high_count[p]    = 0;
      low_count[p]     = 0;
      load_count[p]    = 0;
      direction_age[p] = 0;
      pulses[p]        = 0;
      pulses_up[p]     = 0;
      loads[p]         = 0;
      moved_once[p]    = 1'b0;
    end

  int total_pulses = 0;

  always @(negedge clk) begin
    int active;
    active = 0;
    for (int p = 0; p < PORTS; p++) begin
      if (delay_move[p] || !delay_loadn[p]) active++;

      // DIRECTION
      if (delay_direction[p] !== last_direction[p]) begin
        if (delay_move[p] || last_move[p] || low_count[p] < DIR_HOLD)
          fail($sformatf("port %0d: DIRECTION moved while MOVE was high or less than %0d cycles after it fell",
                         p, DIR_HOLD));
        direction_age[p] = 0;
      end else
        direction_age[p]++;

      // MOVE
      if (delay_move[p] && !last_move[p]) begin
        if (direction_age[p] < DIR_SETUP)
          fail($sformatf("port %0d: MOVE rose %0d cycles after DIRECTION settled", p, direction_age[p]));
        if (moved_once[p] && low_count[p] < MOVE_GAP)
          fail($sformatf("port %0d: MOVE low for %0d cycles between pulses", p, low_count[p]));
        if (!delay_loadn[p])
          fail($sformatf("port %0d: MOVE rose with LOADN low", p));
        high_count[p] = 0;
        pulses[p]++;
        total_pulses++;
        if (!delay_direction[p]) pulses_up[p]++;
        served.push_back(p);
      end
      if (delay_move[p]) high_count[p]++;
      if (!delay_move[p] && last_move[p]) begin
        if (high_count[p] != MOVE_HIGH)
          fail($sformatf("port %0d: MOVE high for %0d cycles", p, high_count[p]));
        low_count[p]  = 0;
        moved_once[p] = 1'b1;
      end
      if (!delay_move[p]) low_count[p]++;

      // LOADN
      if (!delay_loadn[p]) load_count[p]++;
      if (delay_loadn[p] && !last_loadn[p]) begin
        if (in_reset_load ? load_count[p] < LOAD_LOW : load_count[p] != LOAD_LOW)
          fail($sformatf("port %0d: LOADN low for %0d cycles", p, load_count[p]));
        if (!in_reset_load) begin
          loads[p]++;
          served.push_back(p);
        end
        load_count[p] = 0;
      end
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
    write_tap  = 7'h55;      // ignored with LOADN
    @(posedge clk);
    #1;
    write      = 1'b0;
    write_load = 1'b0;
  endtask

  task automatic wait_idle(input int limit_cycles);
    int cycles;
    cycles = 0;
    while (busy != '0 && cycles < limit_cycles) begin
      @(posedge clk);
      cycles++;
    end
    if (busy != '0) fail($sformatf("stepper still busy (%b) after %0d cycles", busy, limit_cycles));
    repeat (4) @(posedge clk);
  endtask

  task automatic expect_tap(input int p, input int want, input string what);
    if (tap[p] !== 7'(want)) fail($sformatf("%s: port %0d reads tap %0d, expected %0d", what, p, tap[p], want));
    if (cell_tap(p) != want)
      fail($sformatf("%s: port %0d cell is at tap %0d, expected %0d", what, p, cell_tap(p), want));
  endtask

  task automatic expect_all_default(input string what);
    for (int p = 0; p < PORTS; p++) expect_tap(p, DELAY_DEFAULT, what);
  endtask

  task automatic reset_stepper(input int cycles);
    @(posedge clk);
    #1;
    rst_n = 1'b0;
    in_reset_load = 1'b1;
    repeat (cycles) @(posedge clk);
    #1;
    rst_n = 1'b1;
  endtask

  // SCENARIOS
  // Up and down on one port, with the time each move takes.
  task automatic test_steps();
    realtime started;
    int      cycles;
    expect_all_default("after reset");
    if (busy !== '0) fail($sformatf("busy %b after reset", busy));

    started = $realtime;
    set_tap(0, 60);
    if (!busy[0]) fail("port 0 not busy after a write");
    wait_idle(200);
    expect_tap(0, 60, "up 4");
    if (pulses[0] != 4 || pulses_up[0] != 4) fail($sformatf("%0d pulses, %0d up for 56 to 60", pulses[0], pulses_up[0]));

    started = $realtime;
    set_tap(0, 40);
    while (busy[0]) @(posedge clk);
    cycles = int'(($realtime - started) / 40.0);
    expect_tap(0, 40, "down 20");
    if (pulses[0] != 24 || pulses_up[0] != 4) fail($sformatf("%0d pulses, %0d up after 60 to 40", pulses[0], pulses_up[0]));
    if (cycles > 20 * PULSE_SPAN + 4) fail($sformatf("20 taps took %0d register cycles", cycles));
    $display("%s: 20 taps in %0d register cycles", test_name, cycles);

    set_tap(0, 40);
    repeat (20) @(posedge clk);
    if (busy[0] || pulses[0] != 24) fail("a write of the tap already applied moved the cell");
    for (int p = 1; p < PORTS; p++)
      if (pulses[p] != 0 || loads[p] != 0) fail($sformatf("port %0d moved", p));
  endtask

  // Both ends of the range, with CFLAG.
  task automatic test_saturation();
    set_tap(5, 127);
    wait_idle(100 * PULSE_SPAN);
    expect_tap(5, 127, "top");
    if (pulses[5] != 71) fail($sformatf("%0d pulses from 56 to 127", pulses[5]));
    if (cflag[5] !== 1'b1) fail("CFLAG not set at tap 127");
    if (cflag != 8'h20) fail($sformatf("CFLAG %b with only port 5 at the top", cflag));

    set_tap(5, 126);
    wait_idle(4 * PULSE_SPAN);
    if (cflag[5] !== 1'b0) fail("CFLAG still set at tap 126");

    set_tap(5, 0);
    wait_idle(140 * PULSE_SPAN);
    expect_tap(5, 0, "bottom");
    if (cflag[5] !== 1'b1) fail("CFLAG not set at tap 0");

    load(5);
    wait_idle(20);
    expect_tap(5, DELAY_DEFAULT, "LOADN from the bottom");
    if (cflag[5] !== 1'b0) fail("CFLAG still set after LOADN");
  endtask

  // Ports that wait together are served one pulse each in turn.
  task automatic test_round_robin();
    int expected [$];
    set_tap(6, 60);
    set_tap(1, 59);
    set_tap(3, 52);
    wait_idle(40 * PULSE_SPAN);
    expect_tap(6, 60, "port 6");
    expect_tap(1, 59, "port 1");
    expect_tap(3, 52, "port 3");

    // Port 6 starts alone, ports 1 and 3 join it from the next turn on.
    expected = '{6, 1, 3, 6, 1, 3, 6, 1, 3, 6, 3};
    if (served.size() != expected.size())
      fail($sformatf("%0d pulses served, expected %0d", served.size(), expected.size()));
    foreach (served[i])
      if (i < expected.size() && served[i] != expected[i])
        fail($sformatf("pulse %0d went to port %0d, expected %0d", i, served[i], expected[i]));
  endtask

  // A new target during a move replaces the old one and the move turns from the tap reached.
  task automatic test_write_busy();
    int reached;
    set_tap(2, 100);
    repeat (10 * PULSE_SPAN) @(posedge clk);
    set_tap(7, 58);
    set_tap(2, 50);
    reached = pulses_up[2];
    if (reached < 8 || reached > 12) fail($sformatf("%0d pulses up before the second write", reached));
    wait_idle(60 * PULSE_SPAN);
    expect_tap(2, 50, "after the new target");
    expect_tap(7, 58, "other port");
    if (pulses[2] != pulses_up[2] + (DELAY_DEFAULT + pulses_up[2] - 50))
      fail($sformatf("port 2: %0d pulses, %0d up, ending at 50", pulses[2], pulses_up[2]));
  endtask

  // LOADN during a move goes out after the pulse in progress and cancels the rest, ahead of
  // the other ports that wait.
  task automatic test_load_busy();
    int loads_before;
    int pulses_before;
    int port_pulses;
    set_tap(4, 120);
    for (int p = 0; p < 4; p++) set_tap(3'(p), 70);
    repeat (3) @(posedge delay_move[4]);
    loads_before = loads[4];
    load(4);
    pulses_before = total_pulses;
    while (delay_loadn[4]) @(negedge clk);
    if (total_pulses - pulses_before > 1)
      fail($sformatf("%0d MOVE pulses went out between the LOADN write and LOADN", total_pulses - pulses_before));
    if (!busy[4]) fail("port 4 not busy during its LOADN");
    port_pulses = pulses[4];
    wait_idle(60 * PULSE_SPAN);
    if (loads[4] != loads_before + 1) fail($sformatf("%0d LOADN pulses on port 4", loads[4] - loads_before));
    expect_tap(4, DELAY_DEFAULT, "after LOADN");
    for (int p = 0; p < 4; p++) expect_tap(p, 70, "beside the LOADN");
    if (pulses[4] != port_pulses) fail("port 4 moved after its LOADN, the move was not cancelled");

    // a target written right after LOADN is reached from the default tap
    load(4);
    set_tap(4, 53);
    wait_idle(20 * PULSE_SPAN);
    expect_tap(4, 53, "target after LOADN");
  endtask

  // A reset of the register domain returns every cell to the default through LOADN.
  task automatic test_reset();
    set_tap(1, 80);
    set_tap(6, 30);
    wait_idle(60 * PULSE_SPAN);
    expect_tap(1, 80, "before the reset");
    reset_stepper(1);
    @(posedge clk);
    if (busy !== '0) fail($sformatf("busy %b after the reset", busy));
    repeat (4) @(posedge clk);
    expect_all_default("after a one-cycle reset");
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "steps";
    in_reset_load = 1'b1;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    case (test_name)
      "steps":       test_steps();
      "saturation":  test_saturation();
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
    #(2_000_000.0);
    fail("time limit of 2 ms reached");
    $display("%s: FAIL", test_name);
    $finish;
  end

endmodule
