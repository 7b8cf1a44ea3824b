// Unit testbench of the receive stage between a behavioural receive FIFO and port buffer.
module tb_rx_stage;
  import csid_pkg::*;

  localparam int STREAM_CYCLES = 300;
  localparam int STREAM_WARMUP = 3;
  localparam int STALL_CYCLES  = 80;
  localparam int RANDOM_CYCLES = 60000;
  localparam int PHASE_CYCLES  = 500;
  localparam int MIN_DELIVERED = 20000;

  // CLOCK AND DUT
  logic     clk = 1'b0;
  logic     rst_n = 1'b0;
  logic     fifo_ready = 1'b0;
  logic     fifo_valid = 1'b0;
  logic     fifo_lost = 1'b0;
  logic     fifo_pop;
  rx_word_t fifo_word = '0;
  logic     rx_ready;
  logic     rx_valid;
  logic     rx_lost;
  logic     rx_read;
  rx_word_t rx_word;
  logic     rx_fail;
  inject_t  inject = '0;
  /* verilator lint_off UNUSEDSIGNAL */
  logic     inject_done;                 // never armed here
  /* verilator lint_on UNUSEDSIGNAL */

  rx_stage dut (.*);

  always #5 clk = ~clk;

  // PORT BUFFER
  logic read_enable = 1'b0;

  assign rx_read = read_enable && rx_valid && rx_ready && !rx_lost;

  // CONTROLS
  int valid_percent  = 0;      // chance that an empty FIFO output fills in a cycle
  int read_percent   = 0;
  bit reader_stalled = 1'b0;
  bit ready_target   = 1'b0;
  bit lost_target    = 1'b0;
  bit hold_reset     = 1'b1;

  // FIFO MODEL
  bit       shown = 1'b0;      // FIFO output word valid
  rx_word_t shown_word;
  bit       ready_seen = 1'b0;   // fifo_ready at the last edge
  int       serial = 0;

  // STAGE MODEL
  rx_word_t held [$];          // words inside the stage, oldest first
  bit       expect_ready = 1'b0;
  bit       expect_lost = 1'b0;
  bit       pop_checked = 1'b0;
  bit       delivered_now = 1'b0;

  // COUNTS
  int cycle = 0;
  int taken = 0;
  int delivered = 0;
  int dropped = 0;
  int full_cycles = 0;
  int flushes = 0;             // stops that found words in the stage
  int resets = 0;
  int held_resets = 0;         // resets that found words in the stage
  int stale_pops = 0;          // pops of the word a stopping FIFO clears

  // OUTPUTS SEEN AFTER THE EDGE
  logic     settled_pop;
  logic     settled_valid;
  logic     settled_ready;
  logic     settled_lost;
  rx_word_t settled_word;

  task automatic fail(input string message);
    $fatal(1, "cycle %0d: %s", cycle, message);
  endtask

  function automatic bit chance(input int percent);
    return int'($urandom_range(99)) < percent;
  endfunction

  function automatic rx_word_t random_word();
    rx_word_t word;
    word = rx_word_t'(74'({$urandom, $urandom, $urandom}));
    return word;
  endfunction

  // Serial numbers in the upper data half make every offered word unique.
  function automatic rx_word_t next_word();
    rx_word_t word;
    word             = random_word();
    word.data[63:32] = 32'(serial);
    serial++;
    return word;
  endfunction

  // CHECKS
  task automatic settle();
    settled_pop   = fifo_pop;
    settled_valid = rx_valid;
    settled_ready = rx_ready;
    settled_lost  = rx_lost;
    settled_word  = rx_word;
  endtask

  task automatic check_stable(input string moment);
    if (fifo_pop !== settled_pop)
      fail($sformatf("fifo_pop moved from %b to %b %s", settled_pop, fifo_pop, moment));
    if (rx_valid !== settled_valid || rx_ready !== settled_ready || rx_lost !== settled_lost)
      fail($sformatf("rx_valid, rx_ready, rx_lost moved from %b%b%b to %b%b%b %s",
                     settled_valid, settled_ready, settled_lost, rx_valid, rx_ready, rx_lost, moment));
    if (rx_valid && rx_word !== settled_word)
      fail($sformatf("rx_word moved from %h to %h %s", settled_word, rx_word, moment));
  endtask

  task automatic check_reset_outputs();
    if (fifo_pop !== 1'b0 || rx_valid !== 1'b0 || rx_ready !== 1'b0 || rx_lost !== 1'b0)
      fail($sformatf("reset state: fifo_pop %b rx_valid %b rx_ready %b rx_lost %b",
                     fifo_pop, rx_valid, rx_ready, rx_lost));
  endtask

  task automatic check_edge();
    if (!rst_n) begin
      check_reset_outputs();
      return;
    end

    if (rx_ready !== expect_ready) fail($sformatf("rx_ready %b, fifo_ready was %b", rx_ready, expect_ready));
    if (rx_lost !== expect_lost) fail($sformatf("rx_lost %b, fifo_lost was %b", rx_lost, expect_lost));
    if (rx_valid === 1'b1 && rx_ready !== 1'b1) fail("rx_valid while rx_ready is low");
    if (rx_valid !== (held.size() != 0)) fail($sformatf("rx_valid %b with %0d words held", rx_valid, held.size()));
    if (held.size() != 0 && rx_word !== held[0])
      fail($sformatf("rx_word %h, expected %h", rx_word, held[0]));
    if (held.size() != 0 && rx_fail !== (parity_fold(128'(held[0])) != 2'b00))
      fail($sformatf("rx_fail %b for word %h", rx_fail, held[0]));

    // The pop is only defined while the FIFO runs.
    if (pop_checked && fifo_pop !== (held.size() < 2))
      fail($sformatf("fifo_pop %b with %0d words held", fifo_pop, held.size()));
  endtask

  // HANDSHAKE AT THE EDGE
  task automatic capture();
    bit take;
    bit give;

    if (!rst_n) begin
      if (held.size() != 0) held_resets++;
      dropped += held.size();
      held.delete();
      delivered_now = 1'b0;
      pop_checked   = 1'b0;
      expect_ready  = 1'b0;
      expect_lost   = 1'b0;
      ready_seen    = fifo_ready;
      if (!fifo_ready) shown = 1'b0;
      return;
    end

    take          = fifo_pop && fifo_valid;
    give          = rx_read && rx_valid;
    delivered_now = give;

    // delivery
    if (give) begin
      if (held.size() == 0) fail("word read from an empty stage");
      if (rx_word !== held[0]) fail($sformatf("read %h, expected %h", rx_word, held[0]));
      void'(held.pop_front());
      delivered++;
    end

    // A stopped FIFO has cleared the word it showed, so a pop in that cycle takes nothing.
    if (take) taken++;
    if (take && !fifo_ready) stale_pops++;
    if (!fifo_ready) begin
      if (held.size() != 0) flushes++;
      dropped += held.size() + int'(take);
      held.delete();
    end else if (take) begin
      held.push_back(fifo_word);
    end

    if (held.size() > 2) fail($sformatf("%0d words in a two-entry stage", held.size()));
    if (held.size() == 2) full_cycles++;

    if (take || !fifo_ready) shown = 1'b0;
    ready_seen   = fifo_ready;
    expect_ready = fifo_ready;
    expect_lost  = fifo_lost;
    pop_checked  = fifo_ready;
  endtask

  // STIMULUS FOR THE CYCLE
  task automatic drive();
    fifo_ready = ready_target;
    fifo_lost  = lost_target;
    if (!shown && ready_seen && fifo_ready && chance(valid_percent)) begin
      shown      = 1'b1;
      shown_word = next_word();
    end
    fifo_valid  = shown;
    fifo_word   = shown ? shown_word : random_word();
    read_enable = !reader_stalled && chance(read_percent);
  endtask

  // One cycle. Inputs change 2 ticks after the rising edge, and reset moves
  // at 3 ticks, away from both edges. Outputs are checked at 1 tick, held
  // to the falling edge and to 9 ticks, and the handshake is taken at 9 ticks.
  task automatic step();
    @(posedge clk);
    cycle++;
    #1;
    check_edge();
    settle();
    #1;
    drive();

    if (hold_reset == rst_n) begin
      #1;
      rst_n = !hold_reset;
      if (hold_reset) resets++;
      #1;
      check_reset_outputs();
      settle();
    end

    @(negedge clk);
    check_stable("before the falling edge");
    #4;
    check_stable("before the rising edge");
    capture();
  endtask

  // SCENARIOS
  task automatic stream(input int cycles, input int warmup);
    valid_percent  = 100;
    read_percent   = 100;
    reader_stalled = 1'b0;
    for (int i = 0; i < cycles; i++) begin
      step();
      if (i >= warmup && !delivered_now) fail($sformatf("no word read in cycle %0d of a full-rate stream", i));
    end
  endtask

  task automatic drain();
    valid_percent  = 0;
    read_percent   = 100;
    reader_stalled = 1'b0;
    for (int i = 0; i < 8 && (held.size() != 0 || shown); i++) step();
    if (held.size() != 0 || shown) fail("stage does not drain");
  endtask

  task automatic fill(input int words);
    valid_percent = 100;
    read_percent  = 0;
    for (int i = 0; i < 8 && held.size() < words; i++) step();
    if (held.size() != words) fail($sformatf("stage does not fill to %0d words", words));
  endtask

  // Stops the FIFO for a few cycles with some words in the stage. The reader
  // may still take a word in the first cycle, while rx_ready shows high.
  task automatic stop(input int words, input bit read_first, input int cycles);
    drain();
    fill(words);
    valid_percent = 100;
    ready_target  = 1'b0;
    read_percent  = read_first ? 100 : 0;
    step();
    read_percent = 100;
    repeat (cycles - 1) step();
    if (held.size() != 0) fail("words held through a stop");
    ready_target = 1'b1;
    stream(20, STREAM_WARMUP + 1);
  endtask

  task automatic random_traffic(input int cycles);
    int stop_left   = 0;
    int lost_left   = 0;
    int reset_left  = 0;
    int stall_left  = 0;
    for (int i = 0; i < cycles; i++) begin
      if (i % PHASE_CYCLES == 0) begin
        valid_percent = $urandom_range(3) == 0 ? 100 : $urandom_range(5, 95);
        read_percent  = $urandom_range(3) == 0 ? 100 : $urandom_range(5, 95);
      end

      if (stop_left != 0) stop_left--;
      else if ($urandom_range(999) < 6) stop_left = $urandom_range(1, 8);
      if (lost_left != 0) lost_left--;
      else if ($urandom_range(999) < 4) lost_left = $urandom_range(1, 6);
      if (reset_left != 0) reset_left--;
      else if ($urandom_range(1999) == 0) reset_left = $urandom_range(1, 3);
      if (stall_left != 0) stall_left--;
      else if ($urandom_range(999) < 3) stall_left = $urandom_range(10, 60);

      ready_target   = stop_left == 0;
      lost_target    = lost_left != 0;
      hold_reset     = reset_left != 0;
      reader_stalled = stall_left != 0;
      step();
    end
    ready_target   = 1'b1;
    lost_target    = 1'b0;
    hold_reset     = 1'b0;
    reader_stalled = 1'b0;
  endtask

  initial begin
    // RESET WITH A WORD WAITING
    ready_target  = 1'b1;
    valid_percent = 100;
    read_percent  = 100;
    repeat (4) step();
    if (!shown) fail("FIFO model shows no word in reset");

    // FULL RATE OUT OF RESET
    hold_reset = 1'b0;
    stream(STREAM_CYCLES, STREAM_WARMUP);

    // LONG READER STALL
    read_percent = 0;
    repeat (STALL_CYCLES) step();
    if (held.size() != 2) fail("stage not full after a stall");
    stream(40, 0);

    // STOPS
    for (int words = 0; words <= 2; words++) begin
      stop(words, 1'b0, 1);
      stop(words, 1'b1, 1);
      stop(words, 1'b0, 5);
      stop(words, 1'b1, 5);
    end

    // LOST CLOCK
    stream(10, 0);
    lost_target = 1'b1;
    repeat (6) step();
    if (held.size() != 2) fail("stage not full while rx_lost holds the reader");
    lost_target = 1'b0;
    stream(30, 1);

    // RESET IN MID-TRAFFIC
    fill(2);
    hold_reset = 1'b1;
    repeat (3) step();
    hold_reset = 1'b0;
    stream(30, STREAM_WARMUP);

    // RANDOM TRAFFIC
    random_traffic(RANDOM_CYCLES);
    stream(STREAM_CYCLES, STREAM_WARMUP + 1);
    drain();

    if (delivered < MIN_DELIVERED) fail($sformatf("only %0d words delivered", delivered));
    if (full_cycles == 0 || flushes == 0 || held_resets == 0 || stale_pops == 0) fail("a stage state was never reached");
    $display("%0d words taken, %0d delivered, %0d dropped by %0d stops and %0d of %0d resets",
             taken, delivered, dropped, flushes, held_resets, resets);
    $display("%0d cycles full, %0d pops in the first cycle of a stop", full_cycles, stale_pops);
    $display("rx_stage: PASS");
    $finish;
  end

endmodule
