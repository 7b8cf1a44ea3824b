// Unit testbench of the locator match against commands and results from the model.
module tb_locator_match;
  import csid_pkg::*;

  localparam int MAX_LATENCY = 20;
  localparam int BUS_TIMEOUT = 16;
  localparam int SCRUB_LIMIT = 4096 + 256;

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic          card_rst_n = 1'b0;
  logic          lookup_valid = 1'b0;
  logic          lookup_ipv6 = 1'b0;
  logic [127:0]  lookup_da = '0;
  logic          result_valid;
  match_result_t result;
  logic          table_ready;
  logic          bus_req = 1'b0;
  logic          bus_write = 1'b0;
  logic [15:0]   bus_addr = '0;
  logic [31:0]   bus_wdata = '0;
  logic          bus_ack;
  logic [31:0]   bus_rdata;

  locator_match #(.INDEX(0)) dut (.*);

  always #5 clk = ~clk;

  int    errors = 0;
  int    checked = 0;
  int    cycle = 0;
  string directory;

  task automatic fail(input string message);
    errors++;
    if (errors <= 200) $display("cycle %0d: %s", cycle, message);
  endtask

  always @(posedge clk) cycle++;

  // RESULT CHECK
  logic [$bits(match_result_t)-1:0] expected_result [$];
  logic [$bits(match_result_t)-1:0] expected_mask [$];
  int          issued_cycle [$];
  logic [127:0] issued_da [$];

  always @(posedge clk) begin
    if (rst_n && result_valid) begin
      if (expected_result.size() == 0) begin
        fail("result without a lookup");
      end else begin
        logic [$bits(match_result_t)-1:0]  want;
        logic [$bits(match_result_t)-1:0]  care;
        logic [127:0] da;
        int           latency;
        want    = expected_result.pop_front();
        care    = expected_mask.pop_front();
        da      = issued_da.pop_front();
        latency = cycle - issued_cycle.pop_front();
        checked++;
        if (((result ^ want) & care) != 0)
          fail($sformatf("DA %h: result %h, expected %h (mask %h)", da, result, want, care));
        if (latency > MAX_LATENCY) fail($sformatf("DA %h: latency %0d", da, latency));
      end
    end
    if (rst_n && !bus_ack && bus_rdata != 0) fail("bus_rdata not zero without bus_ack");
  end

  // BUS AND RESET
  task automatic bus_access(input logic [15:0] address, input logic [31:0] data,
                            input bit answered);
    int waited;
    bus_req   <= 1'b1;
    bus_write <= 1'b1;
    bus_addr  <= address;
    bus_wdata <= data;
    @(posedge clk);
    bus_req <= 1'b0;
    waited = 0;
    while (!bus_ack && waited <= BUS_TIMEOUT) begin
      @(posedge clk);
      waited++;
    end
    if (answered && !bus_ack) fail($sformatf("write %h to %h: no bus_ack", data, address));
    if (!answered && bus_ack) fail($sformatf("write %h to %h answered by the wrong pipe", data, address));
    @(posedge clk);
  endtask

  task automatic card_reset();
    int waited;
    rst_n      <= 1'b0;
    card_rst_n <= 1'b0;
    repeat (5) @(posedge clk);
    rst_n      <= 1'b1;
    card_rst_n <= 1'b1;
    @(posedge clk);
    @(posedge clk);
    if (table_ready) fail("table_ready high right after a card reset");
    waited = 0;
    while (!table_ready && waited < SCRUB_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (!table_ready) fail("table_ready never rose after a card reset");
  endtask

  task automatic drain();
    int waited;
    waited = 0;
    while (expected_result.size() != 0 && waited < 4 * MAX_LATENCY) begin
      @(posedge clk);
      waited++;
    end
    if (expected_result.size() != 0) fail($sformatf("%0d lookups never answered", expected_result.size()));
    expected_result.delete();
    expected_mask.delete();
    issued_cycle.delete();
    issued_da.delete();
  endtask

  // COMMANDS
  initial begin
    int           fd;
    string        command;
    logic [15:0]  address;
    logic [31:0]  data;
    int           ipv6;
    logic [127:0] da;
    logic [$bits(match_result_t)-1:0]  want;
    logic [$bits(match_result_t)-1:0]  care;
    int           gap;
    if (!$value$plusargs("dir=%s", directory)) $fatal(1, "no +dir=");
    fd = $fopen({directory, "/commands.txt"}, "r");
    if (fd == 0) $fatal(1, "cannot open commands.txt");
    repeat (3) @(posedge clk);
    card_reset();
    while ($fscanf(fd, "%s", command) == 1) begin
      if (command == "W" || command == "N") begin
        if ($fscanf(fd, "%h %h\n", address, data) != 2) $fatal(1, "bad W line");
        drain();
        bus_access(address, data, command == "W");
      end else if (command == "L") begin
        if ($fscanf(fd, "%d %h %h %h %d\n", ipv6, da, want, care, gap) != 5) $fatal(1, "bad L line");
        repeat (gap) @(posedge clk);
        lookup_valid <= 1'b1;
        lookup_ipv6  <= ipv6 != 0;
        lookup_da    <= da;
        expected_result.push_back(want);
        expected_mask.push_back(care);
        issued_cycle.push_back(cycle + 1);
        issued_da.push_back(da);
        @(posedge clk);
        lookup_valid <= 1'b0;
      end else if (command == "C") begin
        drain();
        card_reset();
      end else begin
        $fatal(1, "unknown command %s", command);
      end
    end
    $fclose(fd);
    drain();
    $display("locator_match: %0d lookups checked, %0d mismatches", checked, errors);
    if (errors != 0 || checked == 0) $fatal(1, "locator_match: FAIL");
    $display("locator_match: PASS");
    $finish;
  end

endmodule
