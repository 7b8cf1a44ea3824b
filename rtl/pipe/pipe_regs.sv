// Status, cut-through, exception-action and integrity registers of one pipe.
module pipe_regs
  import csid_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              bus_req,
  input  logic              bus_write,
  input  logic [15:0]       bus_addr,
  input  logic [31:0]       bus_wdata,
  output logic              bus_ack,
  output logic [31:0]       bus_rdata,

  input  logic              table_ready,
  input  logic [3:0]        rx_lost,
  input  logic [3:0]        tx_ready,

  output logic              cut_through_enable,
  output logic [8:0]        cut_through_words,
  output logic [CAUSES-1:0] exc_forward,

  // INTEGRITY
  input  logic [3:0]        rx_fifo_error,
  input  logic [3:0]        buffer_error,
  input  logic [3:0]        header_corrected,
  input  logic [3:0]        header_double,
  input  logic              walker_error,
  input  logic [2:0]        walker_port,
  input  logic [3:0]        tx_fifo_error,
  output inject_t           inject,
  input  logic              inject_done,
  output logic              integrity_alarm
);

  // BUS INPUT STAGE
  logic        request_q, write_q;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] address_q;  // not every target decodes every bit
  logic [31:0] wdata_q;
  /* verilator lint_on UNUSEDSIGNAL */

  bus_stage bus_input (
    .clk       (clk),
    .rst_n     (rst_n),
    .bus_req   (bus_req),
    .bus_write (bus_write),
    .bus_addr  (bus_addr),
    .bus_wdata (bus_wdata),
    .request   (request_q),
    .write     (write_q),
    .address   (address_q),
    .wdata     (wdata_q)
  );

  localparam logic [15:0] OWN_BASE = (INDEX == 0) ? PIPE_A_BASE : PIPE_B_BASE;
  localparam int STORE_AND_FORWARD = 2047;

  // DECODE
  logic        own;
  logic        broadcast;
  logic        reachable;
  logic [11:0] offset;
  logic        hit;

  assign own       = address_q[15:12] == OWN_BASE[15:12];
  assign broadcast = address_q[15:12] == BROADCAST_BASE[15:12];
  assign reachable = own || (broadcast && (write_q || INDEX == 0));
  assign offset    = address_q[11:0];
  assign hit       = reachable &&
                     (offset == PIPE_STATUS || offset == PIPE_CUT_THROUGH || offset == PIPE_EXC_ACTION ||
                      offset == PIPE_INTEGRITY || offset == PIPE_HEADER_CORRECTED || offset == PIPE_INJECT);

  wire write_hit = request_q && hit && write_q;

  // REGISTERS
  logic [10:0] cut_through;
  logic [8:1]  exc_action;
  logic [31:0] status;
  logic [10:0] cut_through_written;

  assign status = {20'd0, tx_ready, rx_lost, 3'd0, table_ready};

  always_comb begin
    if (wdata_q >= 32'(STORE_AND_FORWARD))
      cut_through_written = 11'(STORE_AND_FORWARD);
    else if (wdata_q < 32'(CUT_THROUGH_MIN))
      cut_through_written = 11'(CUT_THROUGH_MIN);
    else
      cut_through_written = wdata_q[10:0];
  end

  // INTEGRITY STATUS
  localparam logic [2:0] INGRESS_BASE = 3'(PIPE_PORTS * INDEX);
  localparam logic [2:0] EGRESS_BASE  = 3'(PIPE_PORTS * (1 - INDEX));

  logic [4:0]  integrity;       // sticky bit per point, bit 0 for point 1
  logic [2:0]  first_point;
  logic [2:0]  first_port;
  logic [4:0]  point_error;
  logic [2:0]  point_port [5];
  logic [4:0]  integrity_kept;
  logic [2:0]  error_point;
  logic [2:0]  error_port;
  logic [31:0] corrected_count;
  logic [2:0]  corrected_now;

  function automatic logic [2:0] lowest_port(input logic [3:0] failing, input logic [2:0] base);
    logic [2:0] port;
    port = base;
    for (int p = PIPE_PORTS - 1; p >= 0; p--)
      if (failing[p]) port = base + 3'(p);
    return port;
  endfunction

  always_comb begin
    point_error = {|tx_fifo_error, walker_error, |header_double, |buffer_error, |rx_fifo_error};
    point_port[0] = lowest_port(rx_fifo_error, INGRESS_BASE);
    point_port[1] = lowest_port(buffer_error, INGRESS_BASE);
    point_port[2] = lowest_port(header_double, INGRESS_BASE);
    point_port[3] = walker_port;
    point_port[4] = lowest_port(tx_fifo_error, EGRESS_BASE);

    error_point = '0;
    error_port  = '0;
    for (int i = 4; i >= 0; i--)
      if (point_error[i]) begin
        error_point = 3'(i + 1);
        error_port  = point_port[i];
      end

    integrity_kept = integrity;
    if (write_hit && offset == PIPE_INTEGRITY)
      integrity_kept = integrity & ~wdata_q[4:0];

    corrected_now = '0;
    for (int p = 0; p < PIPE_PORTS; p++)
      corrected_now += 3'(header_corrected[p]);
  end

  // An error in the cycle of a clearing write is kept, and it becomes the first
  // error when the write leaves no bit set.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      integrity       <= '0;
      first_point     <= '0;
      first_port      <= '0;
      integrity_alarm <= 1'b0;
      corrected_count <= '0;
    end else begin
      integrity       <= integrity_kept | point_error;
      integrity_alarm <= |(integrity_kept | point_error);
      if (integrity_kept == '0 && point_error != '0) begin
        first_point <= error_point;
        first_port  <= error_port;
      end
      if (write_hit && offset == PIPE_HEADER_CORRECTED)
        corrected_count <= 32'(corrected_now);
      else
        corrected_count <= corrected_count + 32'(corrected_now);
    end
  end

  // INJECTION
  // The arm is dropped in the cycle after a unit reports its flip. A write in that
  // same cycle is newer, so it wins.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      inject <= '0;
    else if (write_hit && offset == PIPE_INJECT) begin
      inject            <= inject_t'(wdata_q);
      inject.reserved   <= 1'b0;
      inject.reserved2  <= '0;
    end else if (inject_done)
      inject.armed <= 1'b0;
  end

  // CONTROL REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cut_through <= 11'(CUT_THROUGH_MIN);
      exc_action  <= '0;
      bus_ack     <= 1'b0;
      bus_rdata   <= '0;
    end else begin
      bus_ack   <= request_q && hit;
      bus_rdata <= '0;
      if (write_hit) begin
        if (offset == PIPE_CUT_THROUGH)
          cut_through <= cut_through_written;
        if (offset == PIPE_EXC_ACTION)
          exc_action <= wdata_q[8:1];
      end
      if (request_q && hit && !write_q) begin
        case (offset)
          PIPE_STATUS:           bus_rdata <= status;
          PIPE_CUT_THROUGH:      bus_rdata <= {21'd0, cut_through};
          PIPE_EXC_ACTION:       bus_rdata <= {23'd0, exc_action, 1'b0};
          PIPE_INTEGRITY:        bus_rdata <= integrity == '0 ? 32'd0
                                              : {16'd0, 1'b1, first_port, 1'b0, first_point, 3'd0, integrity};
          PIPE_HEADER_CORRECTED: bus_rdata <= corrected_count;
          default:               bus_rdata <= 32'(inject);
        endcase
      end
    end
  end

  // SETTINGS FOR THE DATA PATH
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cut_through_enable <= 1'b1;
      cut_through_words  <= 9'(CUT_THROUGH_MIN / BEAT_BYTES);
      exc_forward        <= '0;
    end else begin
      cut_through_enable <= cut_through != 11'(STORE_AND_FORWARD);
      cut_through_words  <= 9'((12'(cut_through) + 12'd7) >> 3);
      exc_forward        <= {exc_action, 1'b0};
    end
  end

endmodule
