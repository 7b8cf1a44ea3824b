// Unit testbench of the C-SID engine against results from the model.
module tb_csid_engine;
  import csid_pkg::*;

  localparam int RECORD_BITS = $bits(header_record_t);
  localparam int RESULT_BITS = $bits(engine_result_t);
  localparam int MATCH_BITS = $bits(match_result_t);
  localparam int SPACING = 9;       // minimum frame, one descriptor and eight data beats
  localparam int DRAIN = 60;
  localparam int MAX_VECTORS = 16384;

  logic           clk = 1'b0;
  logic           rst_n = 1'b0;
  logic           record_valid = 1'b0;
  header_record_t record = '0;
  logic           match_valid = 1'b0;
  match_result_t  match = '0;
  logic [CAUSES-1:0] exc_forward = '0;
  logic           result_valid;
  engine_result_t result;

  csid_engine dut (.*);

  always #5 clk = ~clk;

  int    errors = 0;
  int    checked = 0;
  int    cycle = 0;
  int    count = 0;
  string directory;

  task automatic fail(input string message);
    errors++;
    if (errors <= 200) $display("cycle %0d: %s", cycle, message);
  endtask

  // VECTORS
  header_record_t          vector_record [MAX_VECTORS];
  match_result_t           vector_match [MAX_VECTORS];
  logic [CAUSES-1:0]       vector_forward [MAX_VECTORS];
  logic [RESULT_BITS-1:0]  vector_result [MAX_VECTORS];
  logic [RESULT_BITS-1:0]  vector_mask [MAX_VECTORS];
  bit                      vector_keep [MAX_VECTORS];
  int                      record_cycle [MAX_VECTORS];
  int                      match_cycle [MAX_VECTORS];

  initial begin
    int                     fd;
    logic [RECORD_BITS-1:0] rec;
    logic [MATCH_BITS-1:0]  hit;
    logic [8:0]             forward;
    logic [RESULT_BITS-1:0] want;
    logic [RESULT_BITS-1:0] care;
    int                     keep;
    logic [3:0]             skew;
    int                     base;
    if (!$value$plusargs("dir=%s", directory)) $fatal(1, "no +dir=");
    fd = $fopen({directory, "/vectors.hex"}, "r");
    if (fd == 0) $fatal(1, "cannot open vectors.hex");
    base = 20;
    while (count < MAX_VECTORS &&
           $fscanf(fd, "%h %h %h %h %h %d %h\n", rec, hit, forward, want, care, keep, skew) == 7) begin
      vector_record[count]  = rec;
      vector_match[count]   = hit;
      vector_forward[count] = forward;
      vector_result[count]  = want;
      vector_mask[count]    = care;
      vector_keep[count]    = keep != 0;
      // the action bits are quasi-static, so the pipe drains before they change
      if (count > 0 && forward != vector_forward[count-1]) base += DRAIN;
      record_cycle[count] = base + ($signed(skew) > 0 ? int'($signed(skew)) : 0);
      match_cycle[count]  = base + ($signed(skew) < 0 ? -int'($signed(skew)) : 0);
      base += SPACING;
      count++;
    end
    $fclose(fd);
  end

  // STIMULUS
  int next_record = 0;
  int next_match = 0;
  int next_result = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      cycle <= cycle + 1;
      record_valid <= 1'b0;
      match_valid  <= 1'b0;
      if (next_record < count && record_cycle[next_record] == cycle + 1) begin
        record_valid <= 1'b1;
        record       <= vector_record[next_record];
        exc_forward  <= vector_forward[next_record];
        next_record  <= next_record + 1;
      end
      if (next_match < count && match_cycle[next_match] == cycle + 1) begin
        match_valid <= 1'b1;
        match       <= vector_match[next_match];
        next_match  <= next_match + 1;
      end
    end
  end

  // RESULT CHECK
  // The deadline follows from the caps: a record 36 and a match 32 cycles after the
  // descriptor at the latest, and a result 42 cycles after it.
  always @(posedge clk) begin
    if (rst_n && result_valid) begin
      if (next_result >= count) begin
        fail("result without a vector");
      end else begin
        int             k;
        int             deadline;
        /* verilator lint_off UNUSEDSIGNAL */
        engine_result_t want;
        /* verilator lint_on UNUSEDSIGNAL */
        k = next_result;
        want = vector_result[k];
        if (result.flavor_known != want.flavor_known ||
            (want.flavor_known && result.flavor != want.flavor))
          fail($sformatf("vector %0d: flavor_known %0d flavor %0d, expected flavor_known %0d flavor %0d", k,
                         result.flavor_known, result.flavor, want.flavor_known, want.flavor));
        deadline = record_cycle[k] + 6 > match_cycle[k] + 10 ? record_cycle[k] + 6
                                                               : match_cycle[k] + 10;
        if (((result ^ vector_result[k]) & vector_mask[k]) != 0)
          fail($sformatf("vector %0d: result %h, expected %h, differs in %h", k, result,
                         vector_result[k], (result ^ vector_result[k]) & vector_mask[k]));
        if (vector_keep[k] && result.write_sl &&
            (result.new_segments_left != vector_record[k].srh_segments_left ||
             result.srh_offset != vector_record[k].srh_offset))
          fail($sformatf("vector %0d: Segments Left rewritten to %0d", k, result.new_segments_left));
        if (cycle > deadline) fail($sformatf("vector %0d: result %0d cycles late", k, cycle - deadline));
        checked++;
      end
      next_result <= next_result + 1;
    end
  end

  // SUMMARY
  initial begin
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    wait (count > 0 && next_record == count && next_match == count);
    repeat (DRAIN) @(posedge clk);
    if (next_result != count) fail($sformatf("%0d results for %0d vectors", next_result, count));
    $display("csid_engine: %0d results checked, %0d mismatches", checked, errors);
    if (errors != 0 || checked == 0) $fatal(1, "csid_engine: FAIL");
    $display("csid_engine: PASS");
    $finish;
  end

endmodule
