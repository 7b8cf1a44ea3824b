// Unit testbench of the deletion shifter against vectors from the model.
module tb_deletion_shifter;
  import csid_pkg::*;

  localparam int MAX_LATENCY = 8;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  beat_t       in_beat;
  logic [7:0]  span_offset;
  logic [11:0] span_length;
  beat_t       out_beat;
  logic [8:0]  bubbles_left;

  deletion_shifter dut (.*);

  always #5 clk = ~clk;

  // EXPECTED BEATS
  // Parity is left out of the compare and checked on its own on every output beat.
  logic [71:0] expected_beat [$];
  logic [71:0] expected_mask [$];
  bit          expected_span [$];
  int          desc_in_cycle [$];
  string       directory;
  int          errors = 0;
  int          checked = 0;
  int          parity_checked = 0;
  int          cycle = 0;
  int          frame = -1;
  bit          done = 1'b0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 500) $display("cycle %0d: %s", cycle, message);
  endtask

  initial begin
    int          fd;
    logic [71:0] beat;
    logic [71:0] care;
    int          span;
    if (!$value$plusargs("dir=%s", directory)) $fatal(1, "no +dir=");
    fd = $fopen({directory, "/expected.hex"}, "r");
    if (fd == 0) $fatal(1, "cannot open expected.hex");
    while ($fscanf(fd, "%h %h %d\n", beat, care, span) == 3) begin
      expected_beat.push_back(beat);
      expected_mask.push_back(care);
      expected_span.push_back(span != 0);
    end
    $fclose(fd);
  end

  // STIMULUS
  initial begin
    int          fd;
    logic [71:0] beat;
    logic [7:0]  offset;
    logic [11:0] length;
    in_beat     = '0;
    span_offset = '0;
    span_length = '0;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);
    fd = $fopen({directory, "/stimulus.hex"}, "r");
    if (fd == 0) $fatal(1, "cannot open stimulus.hex");
    while ($fscanf(fd, "%h %h %h\n", beat, offset, length) == 3) begin
      in_beat     <= beat_t'({parity_fold(128'(beat)), beat});
      span_offset <= offset;
      span_length <= length;
      @(posedge clk);
    end
    $fclose(fd);
    in_beat <= '0;
    repeat (20) @(posedge clk);
    done = 1'b1;
  end

  // OUTPUT CHECK
  // Bubble counts are checked at the frame's eop, once the real number of bubbles is known.
  bit tracking = 1'b0;
  int frame_bubbles;
  int seen_bubbles [$];
  int reported [$];

  always @(posedge clk) begin
    if (rst_n) begin
      cycle++;
      if (in_beat.valid && in_beat.desc) desc_in_cycle.push_back(cycle);

      if (parity_fold(128'(out_beat)) != 2'b00)
        fail($sformatf("frame %0d: bad parity on %h", frame, out_beat));
      parity_checked++;

      if (out_beat.valid) begin
        // resynchronize at every descriptor so that one bad frame does not hide the rest
        if (out_beat.desc) begin
          int missing;
          missing = 0;
          while (expected_beat.size() != 0 && !expected_beat[0][70]) begin
            void'(expected_beat.pop_front());
            void'(expected_mask.pop_front());
            void'(expected_span.pop_front());
            missing++;
          end
          if (missing != 0) fail($sformatf("frame %0d: %0d beats missing", frame, missing));
          frame = int'(out_beat.data[63:32]);
        end
        if (expected_beat.size() == 0) begin
          fail($sformatf("unexpected beat %h", out_beat));
        end else if (!out_beat.desc && expected_beat[0][70]) begin
          fail($sformatf("frame %0d: extra beat %h", frame, out_beat));
        end else begin
          logic [71:0] want;
          logic [71:0] care;
          bit          span;
          want = expected_beat.pop_front();
          care = expected_mask.pop_front();
          span = expected_span.pop_front();
          checked++;
          if (((out_beat[71:0] ^ want) & care) != 0)
            fail($sformatf("frame %0d: got %h, expected %h", frame, out_beat, want));
          if (out_beat.desc) begin
            int latency;
            latency = desc_in_cycle.size() != 0 ? cycle - desc_in_cycle.pop_front() : -1;
            if (latency < 0 || latency > MAX_LATENCY)
              fail($sformatf("frame %0d: descriptor latency %0d", frame, latency));
            tracking = span;
            frame_bubbles = 0;
            seen_bubbles.delete();
            reported.delete();
          end
          if (tracking) begin
            seen_bubbles.push_back(frame_bubbles);
            reported.push_back(int'(bubbles_left));
          end
          if (tracking && out_beat.eop) begin
            foreach (reported[k])
              if (reported[k] != frame_bubbles - seen_bubbles[k])
                fail($sformatf("frame %0d: bubbles_left %0d, expected %0d", frame,
                               reported[k], frame_bubbles - seen_bubbles[k]));
            tracking = 1'b0;
          end
        end
      end else if (tracking) begin
        frame_bubbles++;
      end
    end
  end

  // SUMMARY
  initial begin
    wait (done);
    if (expected_beat.size() != 0) fail($sformatf("%0d expected beats never came", expected_beat.size()));
    $display("deletion_shifter: %0d beats checked, parity of %0d cycles checked, %0d mismatches",
             checked, parity_checked, errors);
    if (errors != 0 || checked == 0) $fatal(1, "deletion_shifter: FAIL");
    $display("deletion_shifter: PASS");
    $finish;
  end

endmodule
