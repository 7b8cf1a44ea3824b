// Unit testbench of the header walker against records from the model.
module tb_header_walker;
  import csid_pkg::*;

  localparam int DELAY = 44;
  localparam int LOOKUP_LIMIT = 12;
  localparam int RECORD_LIMIT = 36;
  localparam int RECORD_BITS = $bits(header_record_t);

  logic           clk = 1'b0;
  logic           rst_n = 1'b0;
  beat_t          in_beat;
  beat_t          out_beat;
  logic           lookup_valid;
  logic           lookup_ipv6;
  logic [127:0]   lookup_da;
  logic           record_valid;
  header_record_t record;
  inject_t        inject;
  logic           inject_done;
  logic           line_error;
  logic [2:0]     line_error_port;

  header_walker #(.DELAY(DELAY)) dut (.*);

  always #5 clk = ~clk;

  int    errors = 0;
  int    lookups_checked = 0;
  int    records_checked = 0;
  int    beats_checked = 0;
  int    cycle = 0;
  bit    done = 1'b0;
  string directory;

  task automatic fail(input string message);
    errors++;
    if (errors <= 200) $display("cycle %0d: %s", cycle, message);
  endtask

  // EXPECTED LOOKUPS AND RECORDS
  bit                     expected_ipv6 [$];
  logic [127:0]           expected_da [$];
  logic [RECORD_BITS-1:0] expected_record [$];
  logic [RECORD_BITS-1:0] expected_mask [$];

  initial begin
    int                     fd;
    int                     ipv6;
    logic [127:0]           da;
    logic [RECORD_BITS-1:0] value;
    logic [RECORD_BITS-1:0] care;
    if (!$value$plusargs("dir=%s", directory)) $fatal(1, "no +dir=");
    fd = $fopen({directory, "/lookups.hex"}, "r");
    if (fd == 0) $fatal(1, "cannot open lookups.hex");
    while ($fscanf(fd, "%d %h\n", ipv6, da) == 2) begin
      expected_ipv6.push_back(ipv6 != 0);
      expected_da.push_back(da);
    end
    $fclose(fd);
    fd = $fopen({directory, "/records.hex"}, "r");
    if (fd == 0) $fatal(1, "cannot open records.hex");
    while ($fscanf(fd, "%h %h\n", value, care) == 2) begin
      expected_record.push_back(value);
      expected_mask.push_back(care);
    end
    $fclose(fd);
  end

  // Good parity in bits 73:72, whatever the vectors carry there
  function automatic beat_t with_parity(input logic [71:0] bits);
    return beat_t'({parity_fold(128'(bits)), bits});
  endfunction

  // STIMULUS
  initial begin
    int          fd;
    logic [71:0] beat;
    in_beat = '0;
    inject  = '0;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);
    fd = $fopen({directory, "/stimulus.hex"}, "r");
    if (fd == 0) $fatal(1, "cannot open stimulus.hex");
    while ($fscanf(fd, "%h\n", beat) == 1) begin
      in_beat <= with_parity(beat);
      @(posedge clk);
    end
    $fclose(fd);
    in_beat <= '0;
    repeat (DELAY + 50) @(posedge clk);
    done = 1'b1;
  end

  // CHECKS
  beat_t history [DELAY+1];
  int    desc_cycle [$];
  int    lookup_index = 0;
  int    record_index = 0;

  always @(posedge clk) begin
    /* verilator lint_off UNUSEDSIGNAL */
    header_record_t want;
    /* verilator lint_on UNUSEDSIGNAL */
    if (rst_n) begin
      cycle++;
      for (int k = DELAY; k > 0; k--) history[k] = history[k-1];
      history[0] = in_beat;
      if (in_beat.valid && in_beat.desc) desc_cycle.push_back(cycle);

      // delay line
      if (cycle > DELAY) begin
        if (out_beat.valid != history[DELAY].valid ||
            (out_beat.valid && out_beat != history[DELAY])) begin
          fail($sformatf("out_beat %h, expected %h", out_beat, history[DELAY]));
        end
        if (out_beat.valid) beats_checked++;
      end
      if (line_error || inject_done)
        fail($sformatf("line_error %0d on port %0d, inject_done %0d, with no injection", line_error,
                       line_error_port, inject_done));

      // lookups
      if (lookup_valid) begin
        if (lookup_index >= expected_ipv6.size()) begin
          fail("lookup without a frame");
        end else begin
          if (cycle - desc_cycle[lookup_index] > LOOKUP_LIMIT)
            fail($sformatf("frame %0d: lookup %0d cycles after its descriptor", lookup_index,
                           cycle - desc_cycle[lookup_index]));
          if (lookup_ipv6 != expected_ipv6[lookup_index])
            fail($sformatf("frame %0d: lookup_ipv6 %0d", lookup_index, lookup_ipv6));
          if (expected_ipv6[lookup_index] && lookup_da != expected_da[lookup_index])
            fail($sformatf("frame %0d: lookup_da %h, expected %h", lookup_index, lookup_da,
                           expected_da[lookup_index]));
          if (!expected_ipv6[lookup_index] && lookup_da != '0)
            fail($sformatf("frame %0d: lookup_da %h without lookup_ipv6", lookup_index, lookup_da));
          lookups_checked++;
        end
        lookup_index++;
      end

      // records
      if (record_valid) begin
        if (record_index >= expected_record.size()) begin
          fail("record without a frame");
        end else begin
          if (cycle - desc_cycle[record_index] > RECORD_LIMIT)
            fail($sformatf("frame %0d: record %0d cycles after its descriptor", record_index,
                           cycle - desc_cycle[record_index]));
          want = expected_record[record_index];
          if (record.tags != want.tags || record.ipv6 != want.ipv6)
            fail($sformatf("frame %0d: tags %0d ipv6 %0d, expected tags %0d ipv6 %0d", record_index,
                           record.tags, record.ipv6, want.tags, want.ipv6));
          if (((record ^ expected_record[record_index]) & expected_mask[record_index]) != 0)
            fail($sformatf("frame %0d: record differs in %h", record_index,
                           (record ^ expected_record[record_index]) & expected_mask[record_index]));
          records_checked++;
        end
        record_index++;
      end
    end
  end

  // SUMMARY
  initial begin
    wait (done);
    if (lookup_index != expected_ipv6.size())
      fail($sformatf("%0d lookups for %0d frames", lookup_index, expected_ipv6.size()));
    if (record_index != expected_record.size())
      fail($sformatf("%0d records for %0d frames", record_index, expected_record.size()));
    $display("header_walker: %0d beats, %0d lookups, %0d records checked, %0d mismatches",
             beats_checked, lookups_checked, records_checked, errors);
    if (errors != 0 || records_checked == 0) $fatal(1, "header_walker: FAIL");
    $display("header_walker: PASS");
    $finish;
  end

endmodule
