// One pipe: four ingress port buffers through the C-SID stages to four egress TX FIFOs.
module pipe
  import csid_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         card_rst_n,

  // INGRESS PORTS
  input  logic [3:0]   rx_ready,
  input  logic [3:0]   rx_valid,
  input  logic [3:0]   rx_lost,
  output logic [3:0]   rx_read,
  input  rx_word_t     rx_word [PIPE_PORTS],

  // EGRESS PORTS
  output logic [3:0]   tx_wr_en,
  output tx_word_t     tx_word [PIPE_PORTS],
  input  logic [9:0]   tx_free [PIPE_PORTS],
  input  logic [3:0]   tx_ready,
  output logic [3:0]   tx_token,
  input  logic [3:0]   tx_fifo_error,   // failed TX FIFO reads, from the transmit MACs

  // REGISTER BUS
  input  logic         bus_req,
  input  logic         bus_write,
  input  logic [15:0]  bus_addr,
  input  logic [31:0]  bus_wdata,
  output logic         bus_ack,
  output logic [31:0]  bus_rdata,

  // STATISTICS
  output port_events_t rx_events [PIPE_PORTS],
  output port_events_t tx_events [PIPE_PORTS],
  output pipe_events_t events,
  output logic         table_ready,
  output logic         counter_sweep,
  output logic         integrity_alarm
);

  // SETTINGS
  logic              cut_through_enable;
  logic [8:0]        cut_through_words;
  logic [CAUSES-1:0] exc_forward;
  logic              regs_ack, match_ack, patch_ack, counters_ack;
  logic [31:0]       regs_rdata, match_rdata, patch_rdata, counters_rdata;

  // INTEGRITY AND INJECTION
  inject_t    inject;
  logic       inject_done;
  logic [3:0] stage_done;
  logic [3:0] buffer_done;
  logic       walker_done;
  logic       egress_done;
  logic [3:0] rx_fifo_error;
  logic [3:0] buffer_error;
  logic [3:0] header_corrected;
  logic [3:0] header_double;
  logic [7:0] frames_lost [PIPE_PORTS];
  logic       walker_error;
  logic [2:0] walker_port;

  logic       front_done;
  logic [3:0] rx_fifo_reported;
  logic [3:0] buffer_reported;
  logic [3:0] corrected_reported;
  logic [3:0] double_reported;
  logic       walker_reported;
  logic [2:0] walker_port_reported;
  logic [8:0] internal_errors;

  assign inject_done = front_done || egress_done;

  pipe_regs #(.INDEX(INDEX)) regs (
    .clk                (clk),
    .rst_n              (rst_n),
    .bus_req            (bus_req),
    .bus_write          (bus_write),
    .bus_addr           (bus_addr),
    .bus_wdata          (bus_wdata),
    .bus_ack            (regs_ack),
    .bus_rdata          (regs_rdata),
    .table_ready        (table_ready),
    .rx_lost            (rx_lost),
    .tx_ready           (tx_ready),
    .cut_through_enable (cut_through_enable),
    .cut_through_words  (cut_through_words),
    .exc_forward        (exc_forward),
    .rx_fifo_error      (rx_fifo_reported),
    .buffer_error       (buffer_reported),
    .header_corrected   (corrected_reported),
    .header_double      (double_reported),
    .walker_error       (walker_reported),
    .walker_port        (walker_port_reported),
    .tx_fifo_error      (tx_fifo_error),
    .inject             (inject),
    .inject_done        (inject_done),
    .integrity_alarm    (integrity_alarm)
  );

  // PORT BUFFERS
  logic [31:0] cycle_count;
  logic [6:0]  cycle_check;
  logic [71:0] inject_mask;
  logic [3:0]  eligible;
  logic [31:0] head_age [PIPE_PORTS];
  logic [3:0]  grant;
  logic [3:0]  granted_early;
  logic [10:0] granted_length [PIPE_PORTS];
  logic [3:0]  ending;
  beat_t       port_beat [PIPE_PORTS];

  // SHARED BUFFER DECODE
  // Made once for the four buffers and placed with them. Only one port is
  // ever armed, and the slot code is linear, so each buffer adds the check
  // bits of its frame's length to those of the age.
  inject_t inject_local;

  buffer_integrity buffers_integrity (
    .clk                  (clk),
    .rst_n                (rst_n),
    .inject               (inject),
    .cycle_count          (cycle_count),
    .inject_local         (inject_local),
    .inject_mask          (inject_mask),
    .cycle_check          (cycle_check),
    .stage_done           (stage_done),
    .buffer_done          (buffer_done),
    .walker_done          (walker_done),
    .rx_fifo_error        (rx_fifo_error),
    .buffer_error         (buffer_error),
    .header_corrected     (header_corrected),
    .header_double        (header_double),
    .frames_lost          (frames_lost),
    .walker_error         (walker_error),
    .walker_port          (walker_port),
    .done_out             (front_done),
    .rx_fifo_error_out    (rx_fifo_reported),
    .buffer_error_out     (buffer_reported),
    .header_corrected_out (corrected_reported),
    .header_double_out    (double_reported),
    .walker_error_out     (walker_reported),
    .walker_port_out      (walker_port_reported),
    .internal_errors      (internal_errors)
  );

  for (genvar port = 0; port < PIPE_PORTS; port++) begin : buffers
    logic     stage_ready;
    logic     stage_valid;
    logic     stage_lost;
    logic     stage_read;
    rx_word_t stage_word;
    logic     stage_fail;

    rx_stage #(.PORT(port)) stage (
      .clk        (clk),
      .rst_n      (rst_n),
      .fifo_ready (rx_ready[port]),
      .fifo_valid (rx_valid[port]),
      .fifo_lost  (rx_lost[port]),
      .fifo_pop   (rx_read[port]),
      .fifo_word  (rx_word[port]),
      .rx_ready   (stage_ready),
      .rx_valid   (stage_valid),
      .rx_lost    (stage_lost),
      .rx_read    (stage_read),
      .rx_word    (stage_word),
      .rx_fail    (stage_fail),
      .inject     (inject_local),
      .inject_done (stage_done[port])
    );

    port_buffer #(.PORT(port)) buffer (
      .clk                (clk),
      .rst_n              (rst_n),
      .rx_ready           (stage_ready),
      .rx_valid           (stage_valid),
      .rx_lost            (stage_lost),
      .rx_read            (stage_read),
      .rx_word            (stage_word),
      .rx_fail            (stage_fail),
      .cut_through_enable (cut_through_enable),
      .cut_through_words  (cut_through_words),
      .cycle_count        (cycle_count),
      .cycle_check        (cycle_check),
      .eligible           (eligible[port]),
      .head_age           (head_age[port]),
      .grant              (grant[port]),
      .granted_early      (granted_early[port]),
      .granted_length     (granted_length[port]),
      .ending             (ending[port]),
      .out_beat           (port_beat[port]),
      .events             (rx_events[port]),
      .inject             (inject_local),
      .inject_done        (buffer_done[port]),
      .read_error         (buffer_error[port]),
      .header_corrected   (header_corrected[port]),
      .header_double      (header_double[port]),
      .frames_lost        (frames_lost[port]),
      .inject_mask        (inject_mask)
    );

    assign rx_fifo_error[port] = rx_events[port].internal_error;
  end

  // ARBITER
  logic [7:0] release_words [PIPE_PORTS];
  beat_t      walker_in;

  pipe_arbiter #(.INDEX(INDEX)) arbiter (
    .clk            (clk),
    .rst_n          (rst_n),
    .eligible       (eligible),
    .head_age       (head_age),
    .ending         (ending),
    .grant          (grant),
    .granted_early  (granted_early),
    .granted_length (granted_length),
    .port_beat      (port_beat),
    .tx_free        (tx_free),
    .tx_ready       (tx_ready),
    .release_words  (release_words),
    .out_beat       (walker_in),
    .cycle_count    (cycle_count)
  );

  // HEADER WALKER AND LOCATOR MATCH
  beat_t          walker_out;
  logic           lookup_valid;
  logic           lookup_ipv6;
  logic [127:0]   lookup_da;
  logic           record_valid;
  header_record_t record;
  logic           match_valid;
  match_result_t  match;

  header_walker #(.INDEX(INDEX)) walker (
    .clk          (clk),
    .rst_n        (rst_n),
    .inject       (inject_local),
    .inject_done  (walker_done),
    .line_error   (walker_error),
    .line_error_port (walker_port),
    .in_beat      (walker_in),
    .out_beat     (walker_out),
    .lookup_valid (lookup_valid),
    .lookup_ipv6  (lookup_ipv6),
    .lookup_da    (lookup_da),
    .record_valid (record_valid),
    .record       (record)
  );

  locator_match #(.INDEX(INDEX)) matcher (
    .clk          (clk),
    .rst_n        (rst_n),
    .card_rst_n   (card_rst_n),
    .lookup_valid (lookup_valid),
    .lookup_ipv6  (lookup_ipv6),
    .lookup_da    (lookup_da),
    .result_valid (match_valid),
    .result       (match),
    .table_ready  (table_ready),
    .bus_req      (bus_req),
    .bus_write    (bus_write),
    .bus_addr     (bus_addr),
    .bus_wdata    (bus_wdata),
    .bus_ack      (match_ack),
    .bus_rdata    (match_rdata)
  );

  // ENGINE AND PATCH
  logic           engine_valid;
  engine_result_t engine_result;
  beat_t          patch_out;
  count_record_t  count_out;
  logic [7:0]     span_offset;
  logic [11:0]    span_length;

  csid_engine engine (
    .clk          (clk),
    .rst_n        (rst_n),
    .record_valid (record_valid),
    .record       (record),
    .match_valid  (match_valid),
    .match        (match),
    .exc_forward  (exc_forward),
    .result_valid (engine_valid),
    .result       (engine_result)
  );

  // The engine result carries no ECC flag, so corrected entries are counted at the match.
  pipe_events_t patch_events;

  always_comb begin
    events                 = patch_events;
    events.ecc_corrected   = match_valid && match.ecc_corrected;
    events.internal_errors = internal_errors;
  end

  header_patch #(.INDEX(INDEX)) patch (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_beat      (walker_out),
    .result_valid (engine_valid),
    .result       (engine_result),
    .out_beat     (patch_out),
    .span_offset  (span_offset),
    .span_length  (span_length),
    .events       (patch_events),
    .count_out    (count_out),
    .bus_req      (bus_req),
    .bus_write    (bus_write),
    .bus_addr     (bus_addr),
    .bus_wdata    (bus_wdata),
    .bus_ack      (patch_ack),
    .bus_rdata    (patch_rdata)
  );

  // DELETION SHIFTER AND EGRESS
  beat_t         shifter_out;
  logic [8:0]    bubbles_left;
  logic [SHIFTER_LATENCY-1:0] count_valid_delay;
  logic [11:0]   count_entry_held;
  logic [10:0]   count_bytes_held;
  count_record_t count_delayed;
  count_record_t count_update;

  deletion_shifter shifter (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_beat      (patch_out),
    .span_offset  (span_offset),
    .span_length  (span_length),
    .out_beat     (shifter_out),
    .bubbles_left (bubbles_left)
  );

  // The count record travels beside the frame's last beat through the shifter. The
  // shifter ends a frame one beat early only for a span that is not a whole number
  // of words, and the engine's spans are whole SRHs, so the two always meet.
  // Records leave the patch at least 10 cycles apart, so the entry and length wait
  // in one register and only the valid bit walks the shifter's latency. This keeps
  // 91 flops out of the crowded egress strip.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) count_valid_delay <= '0;
    else        count_valid_delay <= {count_valid_delay[SHIFTER_LATENCY-2:0], count_out.valid};
  end

  always_ff @(posedge clk) begin
    if (count_out.valid) begin
      count_entry_held <= count_out.entry;
      count_bytes_held <= count_out.bytes;
    end
  end

  always_comb begin
    count_delayed.valid = count_valid_delay[SHIFTER_LATENCY-1];
    count_delayed.entry = count_entry_held;
    count_delayed.bytes = count_bytes_held;
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (rst_n && count_out.valid && |count_valid_delay)
      $error("pipe %0d: count record of entry %0d less than %0d cycles after the one before",
             INDEX, count_out.entry, SHIFTER_LATENCY + 1);
  end
`endif

  pipe_egress egress (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_beat       (shifter_out),
    .bubbles_left  (bubbles_left),
    .count_in      (count_delayed),
    .update        (count_update),
    .tx_wr_en      (tx_wr_en),
    .tx_word       (tx_word),
    .tx_ready      (tx_ready),
    .tx_token      (tx_token),
    .release_words (release_words),
    .events        (tx_events),
    .inject        (inject),
    .inject_done   (egress_done)
  );

  // PER-SID COUNTERS
  counter_unit #(.INDEX(INDEX)) counters (
    .clk          (clk),
    .rst_n        (rst_n),
    .card_rst_n   (card_rst_n),
    .update       (count_update),
    .bus_req      (bus_req),
    .bus_write    (bus_write),
    .bus_addr     (bus_addr),
    .bus_wdata    (bus_wdata),
    .bus_ack      (counters_ack),
    .bus_rdata    (counters_rdata),
    .sweep_active (counter_sweep)
  );

  // BUS ANSWER
  assign bus_ack   = regs_ack | match_ack | patch_ack | counters_ack;
  assign bus_rdata = regs_rdata | match_rdata | patch_rdata | counters_rdata;

endmodule
