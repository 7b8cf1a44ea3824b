// Unit testbench of the pipe arbiter's oldest-first grant, with ages across the wrap of the cycle count.
module tb_pipe_arbiter;
  import csid_pkg::*;

  localparam int  GRANT_CYCLES  = 6;
  localparam int  RANDOM_TRIALS = 4000;
  localparam longint SECOND     = 87_500_000;   // pipe cycles

  // CLOCK AND DUT
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [3:0]  eligible = '0;
  logic [31:0] head_age [PIPE_PORTS];
  logic [3:0]  ending = '0;
  logic [3:0]  grant;
  logic [3:0]  granted_early = '0;
  logic [10:0] granted_length [PIPE_PORTS];
  beat_t       port_beat [PIPE_PORTS];
  logic [9:0]  tx_free [PIPE_PORTS];
  logic [3:0]  tx_ready = '1;
  logic [7:0]  release_words [PIPE_PORTS];
  beat_t       out_beat;
  logic [31:0] cycle_count;

  pipe_arbiter #(.INDEX(0)) dut (.*);

  always #5 clk = ~clk;

  initial begin
    head_age       = '{default: '0};
    granted_length = '{default: '0};
    port_beat      = '{default: '0};
    tx_free        = '{default: 10'd500};
    release_words  = '{default: '0};
  end

  int errors = 0;
  int trials = 0;
  string test_name = "all";

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("tb_pipe_arbiter %s trial %0d: %s", test_name, trials, message);
  endtask

  // ONE ARBITRATION
  // Ages are set back from the cycle count by the waiting times, wrapping below
  // zero. Every wait then grows by the same amount until the grant.
  task automatic arbitrate(input logic [3:0] offered, input logic [31:0] waiting [PIPE_PORTS], input string what);
    int          expected, granted;
    logic [31:0] longest;
    trials++;
    expected = -1;
    longest  = '0;
    for (int port = 0; port < PIPE_PORTS; port++) begin
      head_age[port] = cycle_count - waiting[port];
      if (offered[port] && (expected < 0 || waiting[port] > longest)) begin
        expected = port;
        longest  = waiting[port];
      end
    end
    eligible = offered;

    granted = -1;
    for (int i = 0; i < GRANT_CYCLES && granted < 0; i++) begin
      @(negedge clk);
      if (grant != '0) begin
        if (!$onehot(grant)) fail($sformatf("%s: grant %b", what, grant));
        for (int port = 0; port < PIPE_PORTS; port++) if (grant[port]) granted = port;
      end
    end
    eligible = '0;
    if (granted < 0)
      fail($sformatf("%s: no grant within %0d cycles, eligible %b", what, GRANT_CYCLES, offered));
    else if (granted != expected)
      fail($sformatf("%s: grant to port %0d, expected port %0d (waits %0d %0d %0d %0d)", what, granted, expected,
                     waiting[0], waiting[1], waiting[2], waiting[3]));

    // descriptor, then the frame read out and its TX FIFO room given back
    if (granted >= 0) begin
      /* verilator lint_off UNUSEDSIGNAL */
      descriptor_t descriptor;
      /* verilator lint_on UNUSEDSIGNAL */
      bit          described;
      described = 1'b0;
      for (int i = 0; i < 4 && !described; i++) begin
        @(negedge clk);
        if (out_beat.valid && out_beat.desc) begin
          described  = 1'b1;
          descriptor = out_beat.data;
          if (parity_fold(128'(out_beat)) != 2'b00)
            fail($sformatf("%s: descriptor beat %h with bad parity", what, out_beat));
          if (int'(descriptor.ingress) != granted)
            fail($sformatf("%s: descriptor with ingress %0d after a grant to port %0d", what, descriptor.ingress, granted));
        end
      end
      if (!described) fail($sformatf("%s: no descriptor after the grant to port %0d", what, granted));
      ending[granted]        = 1'b1;
      release_words[granted] = 8'(TX_RESERVE);
      @(negedge clk);
      ending        = '0;
      release_words = '{default: '0};
    end
    repeat (4) @(negedge clk);
  endtask

  // TESTS
  // wrap: heads that arrived 0 s, 13 s and 26 s after the first, 30 s later, on
  // every choice of three ports and every order. Each pair is less than 2^31
  // cycles apart, so a comparison modulo 2^32 finds them in a cycle.
  task automatic test_wrap();
    logic [31:0] waiting [PIPE_PORTS];
    int          orders [6][3] = '{'{0, 1, 2}, '{0, 2, 1}, '{1, 0, 2}, '{1, 2, 0}, '{2, 0, 1}, '{2, 1, 0}};
    longint      arrival [3] = '{30 * SECOND, 17 * SECOND, 4 * SECOND};
    for (int idle = 0; idle < PIPE_PORTS; idle++)
      foreach (orders[order]) begin
        int slot;
        slot = 0;
        waiting = '{default: '0};
        for (int port = 0; port < PIPE_PORTS; port++)
          if (port != idle) begin
            waiting[port] = 32'(arrival[orders[order][slot]]);
            slot++;
          end
        arbitrate(~(4'b0001 << idle), waiting, $sformatf("ports other than %0d, order %0d", idle, order));
      end
  endtask

  // random: waits on both sides of 2^31 cycles, many of them equal
  task automatic test_random();
    logic [31:0] waiting [PIPE_PORTS];
    logic [3:0]  offered;
    for (int trial = 0; trial < RANDOM_TRIALS; trial++) begin
      do offered = 4'($urandom); while (offered == '0);
      for (int port = 0; port < PIPE_PORTS; port++)
        case ($urandom_range(3))
          0:       waiting[port] = $urandom_range(8);
          1:       waiting[port] = 32'h7FFF_FFF0 + $urandom_range(32);
          default: waiting[port] = $urandom_range(32'hF000_0000);
        endcase
      arbitrate(offered, waiting, "random");
    end
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    if (test_name == "wrap" || test_name == "all") test_wrap();
    if (test_name == "random" || test_name == "all") test_random();
    if (trials == 0) begin
      $display("tb_pipe_arbiter: no test %s", test_name);
      $fatal(1);
    end

    if (errors != 0) begin
      $display("tb_pipe_arbiter %s: FAIL, %0d of %0d trials", test_name, errors, trials);
      $fatal(1);
    end
    $display("tb_pipe_arbiter %s: PASS, %0d trials", test_name, trials);
    $finish;
  end

endmodule
