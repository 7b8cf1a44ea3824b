`timescale 1ns / 1ps

module tb_pipe_regs;
  import csid_pkg::*;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #(1000.0 / 87.5 / 2.0) clk = ~clk;

  // DEVICES UNDER TEST
  // Pipe A and pipe B share the bus as in the image, so broadcast writes reach both.
  logic        bus_req = 1'b0;
  logic        bus_write = 1'b0;
  logic [15:0] bus_addr = '0;
  logic [31:0] bus_wdata = '0;
  logic        bus_ack [2];
  logic [31:0] bus_rdata [2];

  logic [3:0]  rx_fifo_error [2];
  logic [3:0]  buffer_error [2];
  logic [3:0]  header_corrected [2];
  logic [3:0]  header_double [2];
  logic        walker_error [2];
  logic [2:0]  walker_port [2];
  logic [3:0]  tx_fifo_error [2];
  inject_t     inject [2];
  logic        inject_done [2];
  logic        integrity_alarm [2];

  for (genvar pipe = 0; pipe < 2; pipe++) begin : g_pipe
    /* verilator lint_off UNUSEDSIGNAL */
    logic              cut_through_enable;
    logic [8:0]        cut_through_words;
    logic [CAUSES-1:0] exc_forward;
    /* verilator lint_on UNUSEDSIGNAL */

    pipe_regs #(.INDEX(pipe)) dut (
      .clk                (clk),
      .rst_n              (rst_n),
      .bus_req            (bus_req),
      .bus_write          (bus_write),
      .bus_addr           (bus_addr),
      .bus_wdata          (bus_wdata),
      .bus_ack            (bus_ack[pipe]),
      .bus_rdata          (bus_rdata[pipe]),
      .table_ready        (1'b1),
      .rx_lost            (4'd0),
      .tx_ready           (4'hF),
      .cut_through_enable (cut_through_enable),
      .cut_through_words  (cut_through_words),
      .exc_forward        (exc_forward),
      .rx_fifo_error      (rx_fifo_error[pipe]),
      .buffer_error       (buffer_error[pipe]),
      .header_corrected   (header_corrected[pipe]),
      .header_double      (header_double[pipe]),
      .walker_error       (walker_error[pipe]),
      .walker_port        (walker_port[pipe]),
      .tx_fifo_error      (tx_fifo_error[pipe]),
      .inject             (inject[pipe]),
      .inject_done        (inject_done[pipe]),
      .integrity_alarm    (integrity_alarm[pipe])
    );
  end

  string test_name;
  int    errors = 0;
  int    cycle = 0;

  always @(posedge clk) cycle++;

  task automatic fail(input string message);
    errors++;
    if (errors <= 30) $display("cycle %0d ERROR %s", cycle, message);
  endtask

  // STIMULUS
  // Pulses are driven half a cycle after the edge and last one cycle.
  task automatic idle(input int cycles);
    repeat (cycles) @(posedge clk);
    #(2.0);
  endtask

  task automatic clear_inputs();
    for (int pipe = 0; pipe < 2; pipe++) begin
      rx_fifo_error[pipe]    = '0;
      buffer_error[pipe]     = '0;
      header_corrected[pipe] = '0;
      header_double[pipe]    = '0;
      walker_error[pipe]     = 1'b0;
      walker_port[pipe]      = '0;
      tx_fifo_error[pipe]    = '0;
      inject_done[pipe]      = 1'b0;
    end
  endtask

  // BUS MASTER
  // Each pipe must answer its own accesses once within 16 cycles, and stay
  // silent on the other's.
  logic        answered [2];
  logic [31:0] answer [2];

  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data);
    @(posedge clk);
    #(2.0);
    bus_req   = 1'b1;
    bus_write = write;
    bus_addr  = address;
    bus_wdata = data;
    @(posedge clk);
    #(2.0);
    bus_req   = 1'b0;
    bus_write = 1'b0;
    bus_wdata = '0;
    answered  = '{1'b0, 1'b0};
    answer    = '{32'd0, 32'd0};
    for (int wait_cycles = 0; wait_cycles < 16; wait_cycles++) begin
      for (int pipe = 0; pipe < 2; pipe++)
        if (bus_ack[pipe]) begin
          if (answered[pipe]) fail($sformatf("pipe %0d answered %h twice", pipe, address));
          answered[pipe] = 1'b1;
          answer[pipe] = bus_rdata[pipe];
        end else if (bus_rdata[pipe] !== 32'd0)
          fail($sformatf("pipe %0d drives read data %h without an ack", pipe, bus_rdata[pipe]));
      @(posedge clk);
      #(2.0);
    end
  endtask

  function automatic logic [15:0] pipe_address(input int pipe, input logic [11:0] offset);
    return (pipe == 0 ? PIPE_A_BASE : PIPE_B_BASE) + 16'(offset);
  endfunction

  task automatic read(input int pipe, input logic [11:0] offset, output logic [31:0] data);
    access(1'b0, pipe_address(pipe, offset), 32'd0);
    if (!answered[pipe]) fail($sformatf("pipe %0d: read of %h not answered", pipe, offset));
    if (answered[1 - pipe]) fail($sformatf("pipe %0d answered a read of the other pipe", 1 - pipe));
    data = answer[pipe];
  endtask

  task automatic write(input int pipe, input logic [11:0] offset, input logic [31:0] data);
    access(1'b1, pipe_address(pipe, offset), data);
    if (!answered[pipe]) fail($sformatf("pipe %0d: write of %h not answered", pipe, offset));
    if (answered[1 - pipe]) fail($sformatf("pipe %0d answered a write of the other pipe", 1 - pipe));
  endtask

  task automatic expect_read(input int pipe, input logic [11:0] offset, input logic [31:0] value,
                             input string what);
    logic [31:0] data;
    read(pipe, offset, data);
    if (data !== value) fail($sformatf("pipe %0d: %s reads %h, expected %h", pipe, what, data, value));
  endtask

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [31:0] status_value(input logic [4:0] bits, input logic [2:0] point, input int port);
    return bits == '0 ? 32'd0 : {16'd0, 1'b1, 3'(port), 1'b0, point, 3'd0, bits};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // SCENARIOS
  // Every point of both pipes in turn, with the card port that each reports.
  // Later errors only set their bits, and only a write that leaves no bit set
  // lets the next error become the first.
  task automatic test_integrity();
    for (int pipe = 0; pipe < 2; pipe++) begin
      int ingress = 4 * pipe;
      int egress  = 4 * (1 - pipe);

      expect_read(pipe, PIPE_INTEGRITY, 32'd0, "PIPE_INTEGRITY after reset");
      if (integrity_alarm[pipe] !== 1'b0) fail($sformatf("pipe %0d: alarm after reset", pipe));

      rx_fifo_error[pipe] = 4'b0100;
      idle(1);
      clear_inputs();
      idle(1);
      if (integrity_alarm[pipe] !== 1'b1) fail($sformatf("pipe %0d: no alarm after a receive FIFO error", pipe));
      expect_read(pipe, PIPE_INTEGRITY, status_value(5'b00001, POINT_RX_FIFO, ingress + 2), "receive FIFO error");

      buffer_error[pipe] = 4'b1000;
      idle(1);
      clear_inputs();
      expect_read(pipe, PIPE_INTEGRITY, status_value(5'b00011, POINT_RX_FIFO, ingress + 2), "second error");

      write(pipe, PIPE_INTEGRITY, 32'h0000_FFE1);
      expect_read(pipe, PIPE_INTEGRITY, status_value(5'b00010, POINT_RX_FIFO, ingress + 2), "bit 0 cleared");
      write(pipe, PIPE_INTEGRITY, 32'h0000_0002);
      expect_read(pipe, PIPE_INTEGRITY, 32'd0, "all bits cleared");
      if (integrity_alarm[pipe] !== 1'b0) fail($sformatf("pipe %0d: alarm after the status was cleared", pipe));

      // three points in one cycle, the lowest point wins
      walker_error[pipe]  = 1'b1;
      walker_port[pipe]   = 3'd6;
      tx_fifo_error[pipe] = 4'b0001;
      header_double[pipe] = 4'b1010;
      idle(1);
      clear_inputs();
      expect_read(pipe, PIPE_INTEGRITY, status_value(5'b11100, POINT_HEADER, ingress + 1), "three points at once");
      write(pipe, PIPE_INTEGRITY, 32'h0000_001F);

      foreach (tx_fifo_error[, port]) begin
        tx_fifo_error[pipe] = 4'(1 << port);
        idle(1);
        clear_inputs();
        expect_read(pipe, PIPE_INTEGRITY, status_value(5'b10000, POINT_TX_FIFO, egress + port), "TX FIFO error");
        write(pipe, PIPE_INTEGRITY, 32'h0000_0010);
      end

      walker_error[pipe] = 1'b1;
      walker_port[pipe]  = 3'(7 - pipe);
      idle(1);
      clear_inputs();
      expect_read(pipe, PIPE_INTEGRITY, status_value(5'b01000, POINT_WALKER, 7 - pipe), "walker error");

      // An error in the cycle of the clearing write is kept and becomes the first.
      @(posedge clk);
      #(2.0);
      bus_req   = 1'b1;
      bus_write = 1'b1;
      bus_addr  = pipe_address(pipe, PIPE_INTEGRITY);
      bus_wdata = 32'h0000_001F;
      @(posedge clk);
      #(2.0);
      bus_req   = 1'b0;
      bus_write = 1'b0;
      rx_fifo_error[pipe] = 4'b0001;
      idle(1);
      clear_inputs();
      idle(3);
      expect_read(pipe, PIPE_INTEGRITY, status_value(5'b00001, POINT_RX_FIFO, ingress), "error during the clear");
      write(pipe, PIPE_INTEGRITY, 32'h0000_001F);
    end

    // The other pipe was left alone while each was tested.
    for (int pipe = 0; pipe < 2; pipe++) expect_read(pipe, PIPE_INTEGRITY, 32'd0, "at the end");
  endtask

  // Corrected header errors, several in one cycle, a clearing write and the wrap.
  task automatic test_corrected();
    for (int pipe = 0; pipe < 2; pipe++) begin
      expect_read(pipe, PIPE_HEADER_CORRECTED, 32'd0, "PIPE_HEADER_CORRECTED after reset");
      header_corrected[pipe] = 4'b1011;
      idle(1);
      header_corrected[pipe] = 4'b0100;
      idle(1);
      clear_inputs();
      expect_read(pipe, PIPE_HEADER_CORRECTED, 32'd4, "four corrections");
      expect_read(pipe, PIPE_INTEGRITY, 32'd0, "status after corrections");
      if (integrity_alarm[pipe] !== 1'b0) fail($sformatf("pipe %0d: alarm for a corrected error", pipe));
      write(pipe, PIPE_HEADER_CORRECTED, 32'h1234_5678);
      expect_read(pipe, PIPE_HEADER_CORRECTED, 32'd0, "after a write");
    end

    force g_pipe[0].dut.corrected_count = 32'hFFFF_FFFE;
    idle(1);
    release g_pipe[0].dut.corrected_count;
    header_corrected[0] = 4'b0111;
    idle(1);
    clear_inputs();
    expect_read(0, PIPE_HEADER_CORRECTED, 32'd1, "after the wrap");
  endtask

  // The register as written, the arm cleared by a done pulse, a disarming
  // write, a write in the cycle of a done pulse, and broadcast writes.
  task automatic test_inject();
    inject_t value;
    logic [31:0] data;

    for (int pipe = 0; pipe < 2; pipe++) begin
      expect_read(pipe, PIPE_INJECT, 32'd0, "PIPE_INJECT after reset");
      write(pipe, PIPE_INJECT, 32'hFFFF_FFFF);
      expect_read(pipe, PIPE_INJECT, 32'h83FF_FFF7, "all ones written");
      if (32'(inject[pipe]) !== 32'h83FF_FFF7) fail($sformatf("pipe %0d: inject output %h", pipe, inject[pipe]));
      if (inject[1 - pipe].armed) fail($sformatf("pipe %0d armed by a write of the other pipe", 1 - pipe));

      value = '0;
      value.armed      = 1'b1;
      value.point      = POINT_WALKER;
      value.port       = 2'd2;
      value.word       = WORD_INDEX;
      value.index      = 8'd17;
      value.kind       = KIND_COPY;
      value.bit_number = 6'd5;
      write(pipe, PIPE_INJECT, 32'(value));

      // the arm drops in the cycle after the done pulse, the fields stay
      @(posedge clk);
      #(2.0);
      inject_done[pipe] = 1'b1;
      #(2.0);
      if (!inject[pipe].armed) fail($sformatf("pipe %0d: arm dropped in the cycle of the done pulse", pipe));
      @(posedge clk);
      #(2.0);
      inject_done[pipe] = 1'b0;
      if (inject[pipe].armed) fail($sformatf("pipe %0d: still armed in the cycle after the done pulse", pipe));
      value.armed = 1'b0;
      expect_read(pipe, PIPE_INJECT, 32'(value), "after the flip");

      // a write with bit 31 clear disarms
      value.armed = 1'b1;
      write(pipe, PIPE_INJECT, 32'(value));
      value.armed = 1'b0;
      value.kind  = KIND_SOP;
      write(pipe, PIPE_INJECT, 32'(value));
      if (inject[pipe].armed) fail($sformatf("pipe %0d: armed after a write with bit 31 clear", pipe));
      expect_read(pipe, PIPE_INJECT, 32'(value), "after disarming");

      // a new arm written in the cycle of a done pulse wins
      value.armed = 1'b1;
      @(posedge clk);
      #(2.0);
      bus_req   = 1'b1;
      bus_write = 1'b1;
      bus_addr  = pipe_address(pipe, PIPE_INJECT);
      bus_wdata = 32'(value);
      @(posedge clk);
      #(2.0);
      bus_req   = 1'b0;
      bus_write = 1'b0;
      inject_done[pipe] = 1'b1;
      idle(1);
      inject_done[pipe] = 1'b0;
      idle(2);
      if (!inject[pipe].armed) fail($sformatf("pipe %0d: a write in the cycle of a done pulse was lost", pipe));
      write(pipe, PIPE_INJECT, 32'd0);
    end

    // Broadcast writes reach both pipes, and a broadcast read is answered by pipe A.
    access(1'b1, BROADCAST_BASE + 16'(PIPE_INJECT), 32'h8000_0044);
    if (!answered[0] || !answered[1]) fail("broadcast write of PIPE_INJECT not answered by both pipes");
    for (int pipe = 0; pipe < 2; pipe++)
      if (32'(inject[pipe]) !== 32'h8000_0044) fail($sformatf("pipe %0d: inject %h after a broadcast", pipe,
                                                             inject[pipe]));
    access(1'b0, BROADCAST_BASE + 16'(PIPE_INJECT), 32'd0);
    if (!answered[0] || answered[1]) fail("broadcast read not answered by pipe A alone");
    if (answer[0] !== 32'h8000_0044) fail($sformatf("broadcast read returns %h", answer[0]));

    header_corrected = '{4'b0001, 4'b0011};
    rx_fifo_error    = '{4'b0001, 4'b0001};
    idle(1);
    clear_inputs();
    access(1'b1, BROADCAST_BASE + 16'(PIPE_INTEGRITY), 32'h0000_001F);
    access(1'b1, BROADCAST_BASE + 16'(PIPE_HEADER_CORRECTED), 32'd0);
    for (int pipe = 0; pipe < 2; pipe++) begin
      expect_read(pipe, PIPE_INTEGRITY, 32'd0, "after a broadcast clear");
      expect_read(pipe, PIPE_HEADER_CORRECTED, 32'd0, "after a broadcast clear");
    end

    // A pipe reset clears the status, the count and the injection register.
    access(1'b1, BROADCAST_BASE + 16'(PIPE_INJECT), 32'h8000_0022);
    buffer_error     = '{4'b0010, 4'b0010};
    header_corrected = '{4'b0010, 4'b0010};
    idle(1);
    clear_inputs();
    idle(2);
    rst_n = 1'b0;
    idle(3);
    rst_n = 1'b1;
    for (int pipe = 0; pipe < 2; pipe++) begin
      if (32'(inject[pipe]) !== 32'd0 || integrity_alarm[pipe] !== 1'b0)
        fail($sformatf("pipe %0d: inject or alarm not cleared by the reset", pipe));
      expect_read(pipe, PIPE_INTEGRITY, 32'd0, "after a reset");
      expect_read(pipe, PIPE_HEADER_CORRECTED, 32'd0, "after a reset");
      read(pipe, PIPE_INJECT, data);
      if (data !== 32'd0) fail($sformatf("pipe %0d: PIPE_INJECT %h after a reset", pipe, data));
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "integrity";
    clear_inputs();
    idle(5);
    rst_n = 1'b1;
    idle(5);
    case (test_name)
      "integrity": test_integrity();
      "corrected": test_corrected();
      "inject":    test_inject();
      default:     fail($sformatf("unknown test %s", test_name));
    endcase
    $display("%s: %0d errors", test_name, errors);
    $display("%s: %s", test_name, errors == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
