// Unit testbench of the register bridge across the release of the pipe card reset.
module tb_reg_bridge;
  import csid_pkg::*;

  localparam int WINDOW_CYCLES  = 300;    // register cycles from the register release to the pipe release
  localparam int RELEASE_CYCLES = 12;     // register cycles from the sweep's start to the pipe release
  localparam int SETTLE_CYCLES  = 80;
  localparam int DONE_CYCLES    = 60;
  localparam logic [15:0] TARGET = {PIPE_A_BASE[15:12], PIPE_CUT_THROUGH};

  // CLOCKS AND DUT
  logic        clk = 1'b0;
  logic        pipe_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        pipe_card_rst_n = 1'b0;
  logic        start = 1'b0;
  logic        write = 1'b0;
  logic [15:0] addr = '0;
  logic [31:0] wdata = '0;
  logic        busy;
  logic        done;
  logic [31:0] rdata;
  logic        timeout;
  logic        bus_req;
  logic        bus_write;
  logic [15:0] bus_addr;
  logic [31:0] bus_wdata;
  logic        bus_ack;
  logic [31:0] bus_rdata;
  logic        pipe_reset;

  reg_bridge dut (.*);

  // The register unit's view of the pipe card reset rises before the pipe side enters reset,
  // and falls once the pipe release has crossed two flops.
  logic       reset_asserted = 1'b1;
  logic [1:0] release_sync = '0;

  always @(posedge clk) release_sync <= {release_sync[0], pipe_card_rst_n};
  assign pipe_reset = reset_asserted || !release_sync[1];

  always #20 clk = ~clk;              // 25 MHz
  always #5.714 pipe_clk = ~pipe_clk; // 87.5 MHz

  int    errors = 0;
  int    cycle = 0;
  string test_name = "";

  always @(posedge clk) cycle++;

  task automatic fail(input string message);
    errors++;
    if (errors <= 30) $display("%s cycle %0d: %s", test_name, cycle, message);
  endtask

  // PIPE TARGET
  // One register that acks two pipe cycles after its request, and a record of
  // every write that lands.
  logic [31:0] target_value;
  logic        target_pending;
  logic [31:0] landed [$];
  bit          target_silent = 1'b0;   // requests are neither performed nor answered

  always @(posedge pipe_clk or negedge pipe_card_rst_n) begin
    if (!pipe_card_rst_n) begin
      target_value   <= '0;
      target_pending <= 1'b0;
      bus_ack        <= 1'b0;
      bus_rdata      <= '0;
    end else begin
      bus_ack   <= 1'b0;
      bus_rdata <= '0;
      if (bus_req && !target_silent) begin
        if (bus_addr != TARGET) fail($sformatf("request to %h", bus_addr));
        if (bus_write) begin
          landed.push_back(bus_wdata);
          target_value <= bus_wdata;
        end
        target_pending <= 1'b1;
      end
      if (target_pending) begin
        bus_ack        <= 1'b1;
        bus_rdata      <= target_value;
        target_pending <= 1'b0;
      end
    end
  end

  // CPU SIDE
  // The inputs change at every negative edge after a start, as the register
  // unit's own do, so only the held copies may reach the pipe.
  task automatic access(input bit write_access, input logic [31:0] data, output bit timed_out,
                        output logic [31:0] value);
    bit finished;
    launch(write_access, data);
    finished = 1'b0;
    for (int i = 0; i < DONE_CYCLES && !finished; i++) begin
      write = 1'($urandom);
      addr  = 16'($urandom);
      wdata = $urandom;
      if (done) begin
        finished  = 1'b1;
        timed_out = timeout;
        value     = rdata;
      end else begin
        @(negedge clk);
      end
    end
    if (!finished) begin
      fail($sformatf("no done within %0d cycles", DONE_CYCLES));
      timed_out = 1'b1;
      value     = '0;
    end
    if (timed_out && value != 32'hFFFF_FFFF) fail($sformatf("timed-out access returns %h", value));
    @(negedge clk);
  endtask

  // Every write must land exactly once when it is reported done, and never when
  // it is reported timed out.
  task automatic check_write(input logic [31:0] data, input bit timed_out, input string what);
    int copies;
    copies = 0;
    foreach (landed[i]) if (landed[i] == data) copies++;
    if (timed_out && copies != 0)
      fail($sformatf("%s: write %h reported timed out, landed %0d times", what, data, copies));
    if (!timed_out && copies != 1)
      fail($sformatf("%s: write %h reported done, landed %0d times", what, data, copies));
  endtask

  task automatic pipe_release();
    @(negedge pipe_clk);
    pipe_card_rst_n = 1'b1;
    reset_asserted  = 1'b0;
  endtask

  task automatic card_reset();
    rst_n           = 1'b0;
    reset_asserted  = 1'b1;
    pipe_card_rst_n = 1'b0;
    repeat (4) @(negedge clk);
    landed.delete();
    rst_n = 1'b1;
  endtask

  // Accesses in the window, with writes and reads in turn. Each must time out.
  int serial = 0;

  task automatic window_accesses(input int count, ref logic [31:0] written [$], ref bit outcome [$]);
    bit          timed_out;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0] value;                     // checked inside the access
    /* verilator lint_on UNUSEDSIGNAL */
    for (int i = 0; i < count; i++) begin
      serial++;
      access(i % 2 == 0, {8'hA5, 24'(serial)}, timed_out, value);
      if (!timed_out) fail($sformatf("access %0d in the window reported done", i));
      if (i % 2 == 0) begin
        written.push_back({8'hA5, 24'(serial)});
        outcome.push_back(timed_out);
      end
    end
  endtask

  // After the release, a write and its read-back must go through.
  task automatic check_running(input string what);
    bit          timed_out;
    logic [31:0] value;
    serial++;
    access(1'b1, {8'h5A, 24'(serial)}, timed_out, value);
    if (timed_out) fail($sformatf("%s: write after the release timed out", what));
    access(1'b0, '0, timed_out, value);
    if (timed_out) fail($sformatf("%s: read after the release timed out", what));
    else if (value != {8'h5A, 24'(serial)}) fail($sformatf("%s: read %h after writing %h", what, value, {8'h5A, 24'(serial)}));
  endtask

  // TESTS
  // window: a write of PIPE_CUT_THROUGH while the pipe side is in card reset,
  // then the release and a quiet wait. The write must not land.
  task automatic test_window();
    logic [31:0] written [$];
    bit          outcome [$];
    card_reset();
    window_accesses(1, written, outcome);
    repeat (WINDOW_CYCLES) @(negedge clk);
    pipe_release();
    repeat (SETTLE_CYCLES) @(negedge clk);
    check_write(written[0], outcome[0], "window");
    check_running("window");
  endtask

  // release: 0 to 4 accesses in the window, then an access started from 8
  // register cycles before the pipe release to 8 after it, at four pipe phases.
  // Each access either lands and is done, or never lands and times out.
  int performed = 0;
  int refused = 0;

  task automatic test_release();
    for (int count = 0; count <= 4; count++)
      for (int offset = -8; offset <= 8; offset++)
        for (int phase = 0; phase < 4; phase++) begin
          logic [31:0] written [$];
          bit          outcome [$];
          bit          timed_out;
          /* verilator lint_off UNUSEDSIGNAL */
          logic [31:0] value;               // checked inside the access
          /* verilator lint_on UNUSEDSIGNAL */
          string       what;
          what = $sformatf("%0d in the window, start %0d from the release, phase %0d", count, offset, phase);
          card_reset();
          window_accesses(count, written, outcome);
          repeat (WINDOW_CYCLES - 40 * count) @(negedge clk);
          serial++;
          fork
            begin
              repeat (RELEASE_CYCLES) @(negedge clk);
              repeat (phase) @(negedge pipe_clk);
              pipe_release();
            end
            begin
              repeat (RELEASE_CYCLES + offset) @(negedge clk);
              access(1'b1, {8'hC3, 24'(serial)}, timed_out, value);
              written.push_back({8'hC3, 24'(serial)});
              outcome.push_back(timed_out);
              if (timed_out) refused++;
              else performed++;
            end
          join
          repeat (SETTLE_CYCLES) @(negedge clk);
          foreach (written[i]) check_write(written[i], outcome[i], what);
          if (landed.size() != 0 && landed.size() != 1)
            fail($sformatf("%s: %0d writes landed", what, landed.size()));
          check_running(what);
        end
  endtask

  // card_reset: a read (even leads) or a write (odd leads) in flight when the register unit
  // asserts the pipe card reset, 0 to 3 register cycles after its start. A write in flight must
  // never land after the release, because the pipe side steps over the request it missed. The asynchronous reset clears both bits of the response
  // sequence, and the half-cleared 10 is held with the old answer for three register cycles.
  // The read must time out at once, and no access may take an answer before the release.
  localparam int AT_ONCE_CYCLES = 1;

  bit in_pipe_reset = 1'b0;

  always @(negedge clk)
    if (in_pipe_reset && done && !timeout)
      fail($sformatf("an access took an answer (%h) while the pipe side was in card reset", rdata));

  task automatic launch(input bit write_access, input logic [31:0] data);
    if (busy) fail("busy before a start");
    start = 1'b1;
    write = write_access;
    addr  = TARGET;
    wdata = data;
    @(negedge clk);
    start = 1'b0;
  endtask

  task automatic expect_timeout(input string what, input int limit_cycles);
    int cycles;
    cycles = 0;
    while (!done && cycles < DONE_CYCLES) begin
      @(negedge clk);
      cycles++;
    end
    if (!done)
      fail($sformatf("%s: no done within %0d cycles", what, DONE_CYCLES));
    else if (!timeout)
      fail($sformatf("%s: answered with %h instead of a time-out", what, rdata));
    else if (cycles > limit_cycles)
      fail($sformatf("%s: took %0d cycles to time out", what, cycles));
    if (done && timeout && rdata != 32'hFFFF_FFFF) fail($sformatf("%s: timed-out access returns %h", what, rdata));
    @(negedge clk);
  endtask

  task automatic test_card_reset();
    for (int lead = 0; lead < 4; lead++) begin
      string what;
      what = $sformatf("card reset %0d cycles after the start", lead);
      card_reset();
      pipe_release();
      repeat (SETTLE_CYCLES) @(negedge clk);
      check_running(what);

      target_silent = 1'b1;
      launch(1'(lead % 2), 32'hE0E0_0000 + lead);
      repeat (lead) @(negedge clk);
      if (done) fail($sformatf("%s: done before the reset from a silent target", what));
      reset_asserted = 1'b1;
      @(posedge clk);
      #1;
      in_pipe_reset   = 1'b1;
      pipe_card_rst_n = 1'b0;
      force dut.response_seq      = 2'b10;
      force dut.response_answered = 1'b1;
      force dut.response_rdata    = 32'hBAD0_0000 + lead;
      fork
        begin
          repeat (3) @(posedge clk);
          #1;
          release dut.response_seq;
          release dut.response_answered;
          release dut.response_rdata;
        end
        begin
          expect_timeout({what, ": the access in flight"}, AT_ONCE_CYCLES);
          launch(1'b0, '0);
          expect_timeout({what, ": a read during the transient"}, DONE_CYCLES);
        end
      join
      repeat (10) @(negedge clk);
      launch(1'b1, 32'hD00D_0000 + lead);
      expect_timeout({what, ": a write in the pipe reset"}, DONE_CYCLES);

      target_silent = 1'b0;
      pipe_release();
      in_pipe_reset = 1'b0;
      repeat (SETTLE_CYCLES) @(negedge clk);
      if (landed.size() != 1) fail($sformatf("%s: %0d writes landed, only the one before the reset", what, landed.size()));
      check_running(what);
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) $fatal(1, "no +test=");
    repeat (2) @(negedge clk);
    case (test_name)
      "window":  test_window();
      "release": test_release();
      "card_reset": test_card_reset();
      default:   $fatal(1, "no test %s", test_name);
    endcase
    if (test_name == "release")
      $display("%s: %0d accesses around the release performed, %0d timed out", test_name, performed, refused);
    if (errors != 0) begin
      $display("%s: FAIL, %0d errors", test_name, errors);
      $fatal(1);
    end
    $display("%s: PASS", test_name);
    $finish;
  end

endmodule
