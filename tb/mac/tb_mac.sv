`timescale 1ns / 1fs

module tb_mac;
  import csid_pkg::*;

  // CLOCKS
  localparam real PIPE_HALF = 1000.0 / 87.5 / 2.0;
  localparam real TX_HALF   = 4.0;

  logic pipe_clk = 1'b0;
  logic tx_clk   = 1'b0;
  logic rx_clk   = 1'b0;

  always #(PIPE_HALF) pipe_clk = ~pipe_clk;
  always #(TX_HALF) tx_clk = ~tx_clk;

  real     rx_ppm = 0.0;          // positive runs RXC fast
  bit      rx_drift = 1'b0;
  real     rx_pause = 0.0;        // ns, taken after the next falling edge
  realtime rx_last_edge = 0.0;
  realtime rx_stop_time = 0.0;
  realtime rx_resume_time = 0.0;

  initial forever begin
    #(4.0 / (1.0 + rx_ppm * 1.0e-6));
    rx_clk = 1'b1;
    rx_last_edge = $realtime;
    #(4.0 / (1.0 + rx_ppm * 1.0e-6));
    rx_clk = 1'b0;
    if (rx_pause > 0.0) begin
      rx_stop_time = rx_last_edge;
      #(rx_pause);
      rx_pause = 0.0;
      rx_resume_time = $realtime + 4.0 / (1.0 + rx_ppm * 1.0e-6);
    end
  end

  // Sweep the receive clock between -100 and +100 ppm every 40 us.
  initial forever begin
    longint phase;
    #(100.0);
    phase = longint'($realtime) % 40000;
    if (rx_drift) rx_ppm = phase < 20000 ? 100.0 - real'(phase) / 100.0 : real'(phase) / 100.0 - 300.0;
  end

  // RESETS
  // Every reset falls just after time zero, because an asynchronous reset that
  // starts low has no edge to act on and the flops keep their random start values.
  // The checks wait out the synchronizers that have no reset of their own.
  logic rx_arst_n     = 1'b1;
  logic rx_pipe_rst_n = 1'b1;
  logic tx_pipe_rst_n = 1'b1;
  logic tx_rst_n      = 1'b1;
  logic monitor_rst_n = 1'b1;
  bit   powered       = 1'b0;

  initial begin
    #(0.1);
    {rx_arst_n, rx_pipe_rst_n, tx_pipe_rst_n, tx_rst_n, monitor_rst_n} = '0;
    #(100.0);
    powered = 1'b1;
  end

  // DEVICES UNDER TEST
  logic [3:0] rxd_rise = '0;
  logic [3:0] rxd_fall = '0;
  logic       rx_ctl_rise = 1'b0;
  logic       rx_ctl_fall = 1'b0;
  logic       rx_lost;
  logic       fifo_ready;
  logic       fifo_valid;
  logic       fifo_read;
  rx_word_t   fifo_word;

  logic       wr_en;
  tx_word_t   wr_word;
  logic [9:0] wr_free;
  logic       wr_ready;
  logic       token;
  logic [3:0] txd_rise;
  logic [3:0] txd_fall;
  logic       tx_ctl_rise;
  logic       tx_ctl_fall;
  logic       integrity_error;
  int         integrity_pulses = 0;     // pipe_clk cycles with integrity_error high
  int         integrity_expected = 0;   // failing words written

  always @(posedge pipe_clk) if (powered && integrity_error) integrity_pulses++;

  // register-domain levels and toggles of the test mode
  localparam int SOURCE_PORT = 5;
  logic        rx_enable      = 1'b1;
  logic        rx_test_mode   = 1'b0;
  logic        rx_drop_mode   = 1'b0;
  logic [10:0] rx_test_length = '0;
  logic        rx_test_start  = 1'b0;
  logic        good_pulse;
  logic        bad_pulse;
  logic        drop_pulse;
  logic        tx_test_mode   = 1'b0;
  logic [10:0] tx_test_length = '0;
  logic [15:0] tx_test_count  = '0;
  logic        tx_test_start  = 1'b0;
  logic        tx_test_done;

  rx_port receive (
    .rx_clk        (rx_clk),
    .rx_arst_n     (rx_arst_n),
    .rxd_rise      (rxd_rise),
    .rxd_fall      (rxd_fall),
    .rx_ctl_rise   (rx_ctl_rise),
    .rx_ctl_fall   (rx_ctl_fall),
    .rx_enable     (rx_enable),
    .test_mode     (rx_test_mode),
    .drop_mode     (rx_drop_mode),
    .test_length   (rx_test_length),
    .test_start    (rx_test_start),
    .pipe_clk      (pipe_clk),
    .pipe_rst_n    (rx_pipe_rst_n),
    .monitor_rst_n (monitor_rst_n),
    .rx_lost       (rx_lost),
    .fifo_ready    (fifo_ready),
    .fifo_valid    (fifo_valid),
    .fifo_read     (fifo_read),
    .fifo_word     (fifo_word),
    .test_good     (good_pulse),
    .test_bad      (bad_pulse),
    .test_drop     (drop_pulse)
  );

  tx_port #(.PORT(SOURCE_PORT)) transmit (
    .pipe_clk    (pipe_clk),
    .pipe_rst_n  (tx_pipe_rst_n),
    .wr_en       (wr_en),
    .wr_word     (wr_word),
    .wr_free     (wr_free),
    .wr_ready    (wr_ready),
    .token       (token),
    .test_mode   (tx_test_mode),
    .test_length (tx_test_length),
    .test_count  (tx_test_count),
    .test_start  (tx_test_start),
    .test_done   (tx_test_done),
    .tx_clk      (tx_clk),
    .tx_rst_n    (tx_rst_n),
    .txd_rise    (txd_rise),
    .txd_fall    (txd_fall),
    .tx_ctl_rise (tx_ctl_rise),
    .tx_ctl_fall (tx_ctl_fall),
    .integrity_error (integrity_error)
  );

  // FRAMES AND CHECKING
  /* verilator lint_off UNUSEDSIGNAL */
  class frame_record;
    int         id;
    logic [7:0] bytes[$];      // as the pipe must see it, without FCS
    bit         optional;      // may be lost to a reset or a clock loss
    bit         fcs_err;
    bit         fcs_any;       // fcs_err not checked
    bit         len_err;
    bit         rx_err;
    bit         err;           // transmit with an inverted FCS
    bit         token_with_first;
  endclass
  /* verilator lint_on UNUSEDSIGNAL */

  frame_record rx_expected[$];
  frame_record tx_expected[$];
  frame_record tx_pending[$];

  string test_name;
  int    errors = 0;
  int    next_id = 0;
  int    rx_delivered = 0;
  int    rx_cut = 0;
  int    tx_seen = 0;
  int    tx_seen_bad = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 30) $display("%.1f ns ERROR %s", $realtime, message);
  endtask

  function automatic logic [31:0] fcs_of(input logic [7:0] bytes[$]);
    logic [31:0] crc = 32'hFFFF_FFFF;
    foreach (bytes[i]) begin
      crc ^= {24'd0, bytes[i]};
      for (int bit_index = 0; bit_index < 8; bit_index++)
        crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    return ~crc;
  endfunction

  function automatic frame_record make_frame(input int length);
    frame_record frame = new();
    frame.id = next_id++;
    for (int i = 0; i < length; i++) begin
      case (i)
        0, 1, 2, 3, 4:  frame.bytes.push_back(8'h02);
        5:              frame.bytes.push_back(8'h07);
        12:             frame.bytes.push_back(8'h08);
        13:             frame.bytes.push_back(8'h00);
        14:             frame.bytes.push_back(8'(frame.id >> 8));
        15:             frame.bytes.push_back(8'(frame.id));
        default:        frame.bytes.push_back(8'($urandom));
      endcase
    end
    return frame;
  endfunction

  function automatic bit is_prefix(input logic [7:0] part[$], input logic [7:0] whole[$]);
    if (part.size() > whole.size()) return 1'b0;
    foreach (part[i]) if (part[i] !== whole[i]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit same(input logic [7:0] left[$], input logic [7:0] right[$]);
    if (left.size() != right.size()) return 1'b0;
    foreach (left[i]) if (left[i] !== right[i]) return 1'b0;
    return 1'b1;
  endfunction

  // A frame cut short on the wire may carry zero padding up to 60 bytes.
  function automatic bit is_cut_of(input logic [7:0] part[$], input logic [7:0] whole[$]);
    int first = part.size();
    foreach (part[i]) if (first == part.size() && (i >= whole.size() || part[i] !== whole[i])) first = i;
    if (first == part.size()) return 1'b1;
    if (part.size() > MIN_FRAME) return 1'b0;
    for (int i = first; i < part.size(); i++) if (part[i] !== 8'h00) return 1'b0;
    return 1'b1;
  endfunction

  // An overflowed frame ends in a close word of eight zero bytes.
  function automatic bit is_overflow_of(input logic [7:0] part[$], input logic [7:0] whole[$]);
    logic [7:0] head[$];
    if (part.size() < 8) return 1'b0;
    for (int i = part.size() - 8; i < part.size(); i++) if (part[i] !== 8'h00) return 1'b0;
    for (int i = 0; i < part.size() - 8; i++) head.push_back(part[i]);
    return is_prefix(head, whole);
  endfunction

  function automatic string describe(input logic [7:0] got[$], input logic [7:0] want[$]);
    int first = -1;
    foreach (got[i]) if (first < 0 && (i >= want.size() || got[i] !== want[i])) first = i;
    if (first < 0 && got.size() != want.size()) first = got.size();
    return $sformatf("%0d bytes against %0d, first difference at byte %0d", got.size(), want.size(), first);
  endfunction

  // RECEIVE PHY
  bit rx_window = 1'b0;         // frames sent now may be lost
  int rx_mark_byte = -1;        // byte of the current frame at which rx_mark rises
  bit rx_mark = 1'b0;

  // Stimulus from tasks changes shortly after the clock edge, never on it,
  // because Verilator may resume a task before other processes sample the edge.
  task automatic rx_drive(input logic dv, input logic er, input logic [7:0] value);
    @(posedge rx_clk);
    #(0.2);
    rxd_rise    = value[3:0];
    rxd_fall    = value[7:4];
    rx_ctl_rise = dv;
    rx_ctl_fall = dv ^ er;
  endtask

  task automatic rx_idle(input int count);
    repeat (count) rx_drive(1'b0, 1'b0, 8'h00);
  endtask

  // kind: "G" good, "B" bad FCS, "E" RX_ER on one byte in the middle
  task automatic rx_send(input frame_record frame, input byte kind, input int gap, input int preamble,
                         input int pause_at = -1, input real pause_ns = 0.0, input bit release_reset = 1'b0,
                         input bit deliver = 1'b1);
    logic [7:0] wire_bytes[$];
    logic [31:0] fcs;
    int length = frame.bytes.size();

    fcs = fcs_of(frame.bytes);
    if (kind == "B") fcs ^= 32'h0000_0100;
    wire_bytes = frame.bytes;
    for (int i = 0; i < 4; i++) wire_bytes.push_back(fcs[8 * i +: 8]);

    frame.fcs_err = kind == "B";
    frame.rx_err  = kind == "E";
    frame.fcs_any = kind == "E" || length > MAX_FRAME;
    frame.len_err = length + 4 < 64 || length > MAX_FRAME;
    frame.err     = frame.fcs_err || frame.len_err || frame.rx_err;
    while (frame.bytes.size() > MAX_FRAME) void'(frame.bytes.pop_back());

    rx_idle(gap);
    if (rx_window) frame.optional = 1'b1;
    if (deliver) rx_expected.push_back(frame);
    for (int i = 0; i < preamble; i++) begin
      rx_drive(1'b1, 1'b0, 8'h55);
      if (i == 0 && release_reset) begin
        #(0.3);
        rx_arst_n = 1'b1;
      end
    end
    rx_drive(1'b1, 1'b0, 8'hD5);
    foreach (wire_bytes[i]) begin
      if (i == pause_at) rx_pause = pause_ns;
      if (i == rx_mark_byte) rx_mark = 1'b1;
      rx_drive(1'b1, kind == "E" && i == length / 2, wire_bytes[i]);
    end
    if (rx_window) frame.optional = 1'b1;
  endtask

  // Mark every frame that is still on its way as one that may be lost.
  task automatic rx_open_window();
    rx_window = 1'b1;
    foreach (rx_expected[i]) rx_expected[i].optional = 1'b1;
  endtask

  // PIPE SIDE: RECEIVE
  logic         read_allow = 1'b1;
  int           read_percent = 100;
  logic         force_read = 1'b0;
  bit           loop = 1'b1;
  bit           open = 1'b0;
  logic [7:0]   open_bytes[$];
  bit           after_cut = 1'b0;

  assign fifo_read = force_read || (fifo_valid && fifo_ready && !rx_lost && read_allow);

  always @(posedge pipe_clk) read_allow <= $urandom_range(99) < read_percent;

  task automatic rx_deliver(input logic [7:0] bytes[$], input logic fcs_err, input logic len_err, input logic rx_err);
    frame_record head;
    bit any_err = fcs_err || len_err || rx_err;

    rx_delivered++;
    while (rx_expected.size() > 0) begin
      head = rx_expected[0];
      if (same(bytes, head.bytes) && len_err == head.len_err && rx_err == head.rx_err &&
          (head.fcs_any || fcs_err == head.fcs_err)) begin
        void'(rx_expected.pop_front());
        if (loop) begin
          frame_record forward = new();
          forward.id = head.id;
          forward.bytes = bytes;
          forward.err = any_err;
          forward.token_with_first = 1'b1;
          tx_pending.push_back(forward);
        end
        return;
      end
      if (head.optional && any_err && is_prefix(bytes, head.bytes)) begin
        void'(rx_expected.pop_front());
        rx_cut++;
        return;
      end
      if (head.optional && rx_err && is_overflow_of(bytes, head.bytes)) begin
        void'(rx_expected.pop_front());
        rx_cut++;
        return;
      end
      if (!head.optional) begin
        fail($sformatf("rx: frame %0d delivered wrong (%s, status fcs %0b len %0b rx %0b, want %0b %0b %0b)",
                       head.id, describe(bytes, head.bytes), fcs_err, len_err, rx_err,
                       head.fcs_err, head.len_err, head.rx_err));
        foreach (rx_expected[i]) if (same(bytes, rx_expected[i].bytes)) begin
          $display("rx: it is frame %0d, the frames before it are taken as lost", rx_expected[i].id);
          for (int lost = 0; lost <= i; lost++) void'(rx_expected.pop_front());
          break;
        end
        return;
      end
      void'(rx_expected.pop_front());
    end
    fail($sformatf("rx: %0d-byte frame delivered that was never sent or is a duplicate", bytes.size()));
  endtask

  task automatic rx_take(input rx_word_t word);
    int count;
    if (!open) begin
      if (!word.sop) begin
        fail($sformatf("rx: word outside a frame%s", after_cut ? " after a cut (stale word)" : ""));
        return;
      end
      open = 1'b1;
      open_bytes.delete();
    end else if (word.sop) begin
      fail("rx: sop inside an open frame with no cut seen");
      open_bytes.delete();
    end
    count = word.eop ? 8 - int'(word.empty) : 8;
    for (int lane = 0; lane < count; lane++) open_bytes.push_back(word.data[63 - 8 * lane -: 8]);
    if (word.eop) begin
      open = 1'b0;
      after_cut = 1'b0;
      rx_deliver(open_bytes, word.fcs_err, word.len_err, word.rx_err);
    end
  endtask

  always @(posedge pipe_clk) begin
    if (!rx_pipe_rst_n || !fifo_ready || rx_lost) begin
      if (open) begin
        open = 1'b0;
        after_cut = 1'b1;
      end
    end else if (fifo_read && fifo_valid) begin
      rx_take(fifo_word);
    end
  end

  // RECEIVE WORD PARITY
  // Every word that the pipe side takes must pass the check, whatever its kind.
  // The owed close word of an overflow is the eop word with rx_err and no data.
  localparam int KINDS = 7;
  string word_kind_name[KINDS] = '{"first", "middle", "eop", "fcs_err", "len_err", "rx_err", "close"};
  int    word_kind_count[KINDS];

  function automatic int word_kind(input rx_word_t word);
    if (!word.eop) return word.sop ? 0 : 1;
    if (word.rx_err && word.data == '0 && word.empty == 3'd0 && !word.fcs_err && !word.len_err) return 6;
    if (word.len_err) return 4;
    if (word.rx_err) return 5;
    if (word.fcs_err) return 3;
    return 2;
  endfunction

  always @(posedge pipe_clk) begin
    if (rx_pipe_rst_n && fifo_ready && fifo_read && fifo_valid) begin
      word_kind_count[word_kind(fifo_word)]++;
      if (parity_fold(128'(fifo_word)) != 2'b00)
        fail($sformatf("rx: %s word %019x fails its parity check (fold %02b)", word_kind_name[word_kind(fifo_word)],
                       fifo_word, parity_fold(128'(fifo_word))));
    end
  end

  // PORT BUFFER VIEW
  // The port buffer rewinds its open frame once rx_lost or a low fifo_ready has
  // held for three pipe cycles, or when a sop word arrives inside it, and counts
  // a receive error. An eop word with rx_err counts one as well, unless it also
  // carries len_err, which then counts alone. A pipe reset clears the buffer
  // without a count.
  localparam int REWIND_HOLD = 3;
  bit   buffer_open = 1'b0;
  int   buffer_words = 0;
  int   buffer_id = -1;             // frame id from bytes 14 and 15, once the second word is in
  int   cut_hold = 0;
  int   short_cuts = 0;
  int   receive_errors = 0;
  int   clock_losses = 0;
  int   good_frames = 0;
  int   good_bytes = 0;
  int   fcs_errors = 0;
  int   length_errors = 0;
  int   cut_ids[$];
  int   error_ids[$];
  logic lost_before = 1'b0;
  int   marked_id = -1;             // frame that the scenario cuts
  bit   marked_loss = 1'b0;

  task automatic buffer_cut();
    receive_errors++;
    cut_ids.push_back(buffer_id);
    buffer_open = 1'b0;
    cut_hold = 0;
  endtask

  always @(posedge pipe_clk) begin
    if (!rx_pipe_rst_n) begin
      buffer_open = 1'b0;
      cut_hold = 0;
    end else begin
      if (rx_lost && !lost_before) clock_losses++;
      if (rx_lost || !fifo_ready) begin
        if (buffer_open) begin
          cut_hold++;
          if (cut_hold == REWIND_HOLD) buffer_cut();
        end
      end else begin
        if (buffer_open && cut_hold != 0) short_cuts++;
        cut_hold = 0;
        if (fifo_read && fifo_valid) begin
          if (fifo_word.sop && buffer_open) buffer_cut();
          if (fifo_word.sop) begin
            buffer_open  = 1'b1;
            buffer_words = 0;
            buffer_id    = -1;
          end
          if (buffer_open) begin
            buffer_words++;
            if (buffer_words == 2) buffer_id = int'({fifo_word.data[15:8], fifo_word.data[7:0]});
            if (fifo_word.eop) begin
              if (fifo_word.rx_err && !fifo_word.len_err) begin
                receive_errors++;
                error_ids.push_back(buffer_id);
              end
              if (!fifo_word.fcs_err && !fifo_word.len_err && !fifo_word.rx_err) begin
                good_frames++;
                good_bytes += 8 * buffer_words - int'(fifo_word.empty);
              end
              if (fifo_word.fcs_err && !fifo_word.len_err) fcs_errors++;
              if (fifo_word.len_err) length_errors++;
              buffer_open = 1'b0;
            end
          end
        end
      end
    end
    lost_before = rx_lost;
  end

  // The marked frame must reach the buffer as an open frame and end there in
  // exactly one receive error, either by the cut or by an eop word with rx_err.
  task automatic check_marked_count();
    int counted = 0;
    foreach (cut_ids[i]) if (cut_ids[i] == marked_id) counted++;
    foreach (error_ids[i]) if (error_ids[i] == marked_id) counted++;
    $display("%s: port buffer counts %0d receive errors (%0d cuts, %0d eop words with rx_err), %0d clock losses",
             test_name, receive_errors, cut_ids.size(), error_ids.size(), clock_losses);
    if (counted != 1)
      fail($sformatf("rx: cut frame %0d counts %0d receive errors in the port buffer, 1 expected", marked_id, counted));
    if (receive_errors != counted)
      fail($sformatf("rx: %0d receive errors in the port buffer besides the cut frame", receive_errors - counted));
    if (clock_losses != (marked_loss ? 1 : 0))
      fail($sformatf("rx: %0d clock losses in the port buffer, %0d expected", clock_losses, marked_loss ? 1 : 0));
  endtask

  // PIPE SIDE: TRANSMIT
  bit          write_hold = 1'b0;
  bit          tx_reset_pending = 1'b0;
  bit          fill_check = 1'b0;
  localparam int PREFETCH_WORDS = 4;   // words the MAC may hold outside the FIFO
  frame_record writing;
  int          word_index = 0;
  int          words_accepted = 0;
  logic        auto_en = 1'b0;       // from the frame writer
  tx_word_t    auto_word = '0;
  logic        auto_token = 1'b0;
  logic        direct_en = 1'b0;     // from a scenario
  tx_word_t    direct_word = '0;
  logic        direct_token = 1'b0;

  assign wr_en   = auto_en || direct_en;
  assign wr_word = direct_en ? direct_word : auto_word;
  assign token   = auto_token || direct_token;

  // Parity and copies as the pipe egress writes them
  function automatic tx_word_t seal_word(input tx_word_t word);
    logic [1:0] fold;
    word.parity_odd  = 1'b0;
    word.parity_even = 1'b0;
    fold = parity_fold(128'(word[71:0]));
    word.parity_odd  = fold[1];
    word.parity_even = fold[0];
    word.copy1 = '{sop: word.sop, eop: word.eop, empty: word.empty};
    word.copy2 = word.copy1;
    return word;
  endfunction

  function automatic tx_word_t make_word(input frame_record frame, input int index);
    tx_word_t word = '0;
    int count = (frame.bytes.size() + 7) / 8;
    word.sop = index == 0;
    word.eop = index == count - 1;
    word.empty = word.eop ? 3'(count * 8 - frame.bytes.size()) : 3'd0;
    word.err = word.eop && frame.err;
    for (int lane = 0; lane < 8; lane++)
      word.data[63 - 8 * lane -: 8] = 8 * index + lane < frame.bytes.size() ? frame.bytes[8 * index + lane] : 8'h00;
    return seal_word(word);
  endfunction

  always @(posedge pipe_clk) begin
    int free_words;

    if (fill_check && int'(wr_free) + words_accepted > TX_FIFO_WORDS + PREFETCH_WORDS)
      fail($sformatf("tx: wr_free %0d with %0d words written", wr_free, words_accepted));
    if (wr_en && wr_ready && tx_pipe_rst_n) words_accepted++;
    if (!wr_ready) tx_reset_pending = 1'b0;

    if (writing != null && (!tx_pipe_rst_n || (auto_en && !wr_ready))) begin
      writing.optional = 1'b1;
      writing = null;
    end

    auto_en    <= 1'b0;
    auto_token <= 1'b0;
    free_words = int'(wr_free) - (wr_en ? 1 : 0);
    if (tx_pipe_rst_n && wr_ready && !write_hold && free_words > 0) begin
      if (writing == null && tx_pending.size() > 0) begin
        writing = tx_pending.pop_front();
        word_index = 0;
        if (tx_reset_pending) writing.optional = 1'b1;
        tx_expected.push_back(writing);
      end
      if (writing != null) begin
        auto_en   <= 1'b1;
        auto_word <= make_word(writing, word_index);
        if (word_index == 0 && writing.token_with_first) auto_token <= 1'b1;
        word_index++;
        if (word_index == (writing.bytes.size() + 7) / 8) writing = null;
      end
    end
  end

  task automatic give_token();
    @(posedge pipe_clk);
    #(0.5);
    direct_token = 1'b1;
    @(posedge pipe_clk);
    #(0.5);
    direct_token = 1'b0;
  endtask

  // Write words of a frame directly, for the token and underrun checks.
  task automatic write_words(input frame_record frame, input int first, input int last, input bit with_token);
    for (int index = first; index <= last; index++) begin
      @(posedge pipe_clk);
      #(0.5);
      while (!(wr_ready && wr_free > 1)) begin
        @(posedge pipe_clk);
        #(0.5);
      end
      direct_en    = 1'b1;
      direct_word  = make_word(frame, index);
      direct_token = with_token && index == first;
      @(posedge pipe_clk);
      #(0.5);
      direct_en    = 1'b0;
      direct_token = 1'b0;
    end
  endtask

  // TRANSMIT MONITOR
  bit         in_frame = 1'b0;
  int         idle_count = 1000;
  int         min_gap = 1000;
  int         max_gap = 0;
  bit         gap_window = 1'b0;    // record the gap range
  logic [7:0] wire_bytes[$];
  int         wire_count = 0;       // bytes of the frame on the wire so far
  int         wire_frames = 0;
  string      wire_kinds = "";      // F for a FIFO frame, T for a test frame, in wire order

  task automatic tx_frame_done(input logic [7:0] bytes[$]);
    int preamble = 0;
    logic [7:0] data[$];
    logic [31:0] fcs;
    logic [31:0] want;
    bit inverted;
    frame_record head;
    logic [7:0] padded[$];

    wire_frames++;
    while (preamble < bytes.size() && bytes[preamble] == 8'h55) preamble++;
    if (preamble != 7 || preamble >= bytes.size() || bytes[preamble] != 8'hD5) begin
      fail($sformatf("tx: preamble of %0d bytes without a proper SFD", preamble));
      return;
    end
    if (bytes.size() < preamble + 5) begin
      fail("tx: frame shorter than its FCS");
      return;
    end
    for (int i = preamble + 1; i < bytes.size() - 4; i++) data.push_back(bytes[i]);
    for (int i = 0; i < 4; i++) fcs[8 * i +: 8] = bytes[bytes.size() - 4 + i];
    want = fcs_of(data);
    if (fcs == want) inverted = 1'b0;
    else if (fcs == ~want) inverted = 1'b1;
    else begin
      fail($sformatf("tx: %0d-byte frame with an FCS neither good nor inverted", data.size()));
      return;
    end
    tx_seen++;
    if (inverted) tx_seen_bad++;
    if (data.size() >= 14 && data[12] == TEST_ETHERTYPE[15:8] && data[13] == TEST_ETHERTYPE[7:0]) begin
      wire_kinds = {wire_kinds, "T"};
      source_frame_done(data, fcs, inverted);
      return;
    end
    wire_kinds = {wire_kinds, "F"};

    while (tx_expected.size() > 0) begin
      head = tx_expected[0];
      padded = head.bytes;
      while (padded.size() < MIN_FRAME) padded.push_back(8'h00);
      if (same(data, padded) && inverted == head.err) begin
        void'(tx_expected.pop_front());
        return;
      end
      if (head.optional && inverted && is_cut_of(data, padded)) begin
        void'(tx_expected.pop_front());
        return;
      end
      if (!head.optional) begin
        fail($sformatf("tx: frame %0d sent wrong (%s, FCS %s, want %s)", head.id, describe(data, padded),
                       inverted ? "inverted" : "good", head.err ? "inverted" : "good"));
        foreach (tx_expected[i]) begin
          logic [7:0] later[$] = tx_expected[i].bytes;
          while (later.size() < MIN_FRAME) later.push_back(8'h00);
          if (same(data, later)) begin
            $display("tx: it is frame %0d, the frames before it are taken as lost", tx_expected[i].id);
            for (int lost = 0; lost <= i; lost++) void'(tx_expected.pop_front());
            break;
          end
        end
        return;
      end
      void'(tx_expected.pop_front());
    end
    fail($sformatf("tx: %0d-byte frame sent that was never written or is a duplicate", data.size()));
  endtask

  always @(posedge tx_clk) if (powered) begin
    if (!tx_ctl_rise && tx_ctl_fall) fail("tx: TX_ER asserted while idle");
    if (tx_ctl_rise) begin
      if (!in_frame) begin
        if (idle_count < 12) fail($sformatf("tx: gap of %0d bytes", idle_count));
        if (gap_window) begin
          if (idle_count < min_gap) min_gap = idle_count;
          if (idle_count > max_gap) max_gap = idle_count;
        end
        in_frame = 1'b1;
        wire_bytes.delete();
      end
      wire_bytes.push_back({txd_fall, txd_rise});
      wire_count = wire_bytes.size();
    end else begin
      if (in_frame) begin
        in_frame = 1'b0;
        wire_count = 0;
        idle_count = 0;
        tx_frame_done(wire_bytes);
      end
      idle_count++;
    end
  end


  // TEST MODE: MODEL FRAMES
  // Test frames are built from the payload of the longest frame in the model's
  // test_frames.vec, and every frame of that file must come out of the same
  // construction byte for byte.
  string      vector_dir = "../../tests/cases";
  logic [7:0] model_payload[$];
  int         model_frames = 0;

  function automatic void hex_bytes(input string text, output logic [7:0] bytes[$]);
    int value;
    bytes.delete();
    for (int i = 0; i + 1 < text.len(); i += 2) begin
      void'($sscanf(text.substr(i, i + 1), "%h", value));
      bytes.push_back(8'(value));
    end
  endfunction

  // Frame without its FCS, as the MAC bench handles frames.
  function automatic void test_frame_data(input int port, input int sequence_number, input int length,
                                          output logic [7:0] bytes[$]);
    bytes.delete();
    repeat (6) bytes.push_back(8'hFF);
    bytes.push_back(8'h02);
    repeat (4) bytes.push_back(8'h00);
    bytes.push_back(8'(port));
    bytes.push_back(TEST_ETHERTYPE[15:8]);
    bytes.push_back(TEST_ETHERTYPE[7:0]);
    bytes.push_back(8'(sequence_number >> 8));
    bytes.push_back(8'(sequence_number));
    for (int i = 0; i < length - 20; i++) bytes.push_back(model_payload[i]);
  endfunction

  task automatic load_model_frames();
    int         file;
    string      line;
    string      text;
    int         port, sequence_number, length;
    logic [7:0] bytes[$];
    logic [7:0] built[$];
    logic [31:0] fcs;
    int         ports[$];
    int         sequences[$];
    int         frame_lengths[$];
    string      texts[$];

    file = $fopen({vector_dir, "/test_frames.vec"}, "r");
    if (file == 0) begin
      fail({"cannot open ", vector_dir, "/test_frames.vec"});
      return;
    end
    while ($fgets(line, file)) begin
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n") continue;
      if ($sscanf(line, "T %h %h %h %s", port, sequence_number, length, text) != 4) begin
        fail({"test_frames.vec: line not understood: ", line});
        continue;
      end
      ports.push_back(port);
      sequences.push_back(sequence_number);
      frame_lengths.push_back(length);
      texts.push_back(text);
      if (length == TEST_MAX_LENGTH) begin
        hex_bytes(text, bytes);
        model_payload.delete();
        for (int i = 16; i < TEST_MAX_LENGTH - 4; i++) model_payload.push_back(bytes[i]);
      end
    end
    $fclose(file);
    if (model_payload.size() != TEST_MAX_LENGTH - 20) begin
      fail("test_frames.vec holds no frame of the largest length");
      return;
    end
    foreach (texts[i]) begin
      hex_bytes(texts[i], bytes);
      test_frame_data(ports[i], sequences[i], frame_lengths[i], built);
      fcs = fcs_of(built);
      for (int k = 0; k < 4; k++) built.push_back(fcs[8 * k +: 8]);
      if (!same(bytes, built))
        fail($sformatf("test_frames.vec: port %0d sequence %0d length %0d differs from the bench (%s)",
                       ports[i], sequences[i], frame_lengths[i], describe(built, bytes)));
      model_frames++;
    end
    $display("%s: %0d model test frames read and matched", test_name, model_frames);
  endtask

  // TEST MODE: EVENTS IN THE PIPE DOMAIN
  int good_count = 0;
  int bad_count  = 0;
  int drop_count = 0;

  always @(posedge pipe_clk) if (powered) begin
    if (good_pulse) good_count++;
    if (bad_pulse)  bad_count++;
    if (drop_pulse) drop_count++;
  end

  task automatic expect_counts(input int good, input int bad, input int drops, input string what);
    if (good_count != good || bad_count != bad || drop_count != drops)
      fail($sformatf("%s: good %0d bad %0d drops %0d, expected %0d %0d %0d", what,
                     good_count, bad_count, drop_count, good, bad, drops));
  endtask

  // Send a frame that must stay out of the receive FIFO.
  task automatic rx_send_held(input logic [7:0] bytes[$], input byte kind, input int gap = 12,
                              input int pause_at = -1, input real pause_ns = 0.0);
    frame_record frame = new();
    frame.id = next_id++;
    frame.bytes = bytes;
    rx_send(frame, kind, gap, 7, pause_at, pause_ns, 1'b0, 1'b0);
  endtask

  task automatic rx_send_plain(input int length, input byte kind = "G", input int gap = 12);
    frame_record frame = make_frame(length);
    rx_send_held(frame.bytes, kind, gap);
  endtask

  task automatic rx_send_test(input int sequence_number, input int length, input byte kind = "G");
    logic [7:0] bytes[$];
    test_frame_data(SOURCE_PORT, sequence_number, length, bytes);
    rx_send_held(bytes, kind);
  endtask

  // Wait for the last event to cross and compare.
  task automatic settle_counts(input int good, input int bad, input int drops, input string what);
    rx_idle(40);
    expect_counts(good, bad, drops, what);
  endtask

  // TEST MODE: SOURCE
  // The register side is modelled by levels and a start toggle. The count and
  // length settle one register cycle before the toggle moves.
  int  source_sequence = 0;       // sequence of the next test frame on the wire
  int  source_lengths[$];         // lengths of the test frames still to come
  int  source_frames = 0;
  int  source_cuts = 0;
  bit  source_cut_allowed = 1'b0;
  bit  source_loop = 1'b0;        // return test frames to the receive side
  byte loop_kind = "G";           // kind of the returned frames
  int  done_flips = 0;
  int  run_base = 0;              // frames seen before the current run
  logic [7:0] loop_frames[$][$];

  always @(tx_test_done) if ($realtime > 0.0) done_flips++;

  function automatic bit source_busy();
    return tx_test_start != tx_test_done;
  endfunction

  // The receive side loads the length when its start toggle moves, one
  // register cycle after the length, as the register unit does it.
  task automatic rx_load_length(input int length);
    rx_test_length = 11'(length);
    #(40.0);
    rx_test_start = !rx_test_start;
    #(40.0);
  endtask

  task automatic source_start(input int count, input int length);
    if (source_busy()) fail("source: start while busy");
    tx_test_count  = 16'(count);
    tx_test_length = 11'(length);
    #(40.0);
    tx_test_start = !tx_test_start;
    run_base = source_frames + source_cuts;
    source_sequence = 0;
    repeat (count) source_lengths.push_back(length);
  endtask

  // Wait for done, then give up the frames of the run that never left.
  task automatic source_wait(input real limit_us, output int sent);
    realtime stop = $realtime + limit_us * 1000.0;
    while (source_busy() && $realtime < stop) #(10.0);
    if (source_busy()) fail("source: done never came");
    wait_us(2.0);
    sent = source_frames + source_cuts - run_base;
    source_lengths.delete();
  endtask

  task automatic source_frame_done(input logic [7:0] data[$], input logic [31:0] fcs, input bit inverted);
    logic [7:0] want[$];
    if (source_lengths.size() == 0) begin
      fail($sformatf("tx: %0d-byte test frame that no run asked for", data.size()));
      return;
    end
    test_frame_data(SOURCE_PORT, source_sequence, source_lengths[0], want);
    if (!inverted && same(data, want)) begin
      source_frames++;
      if (source_loop) begin
        for (int k = 0; k < 4; k++) data.push_back(fcs[8 * k +: 8]);
        loop_frames.push_back(data);
      end
    end else if (inverted && source_cut_allowed && is_prefix(data, want)) begin
      source_cuts++;
    end else begin
      fail($sformatf("tx: test frame %0d of %0d bytes sent wrong (%s, FCS %s)", source_sequence,
                     source_lengths[0] - 4, describe(data, want), inverted ? string'("inverted") : string'("good")));
    end
    void'(source_lengths.pop_front());
    source_sequence = (source_sequence + 1) % 65536;
  endtask

  // Looped frames go out on the receive PHY with their own FCS. Nothing else
  // may drive the PHY until loop_wait returns.
  bit loop_busy = 1'b0;

  initial forever begin
    logic [7:0] bytes[$];
    while (loop_frames.size() == 0) #(10.0);
    loop_busy = 1'b1;
    bytes = loop_frames.pop_front();
    repeat (4) void'(bytes.pop_back());
    rx_send_held(bytes, loop_kind);
    rx_idle(1);
    if (loop_frames.size() == 0) loop_busy = 1'b0;
  end

  task automatic loop_wait();
    while (loop_frames.size() > 0 || loop_busy) #(10.0);
  endtask

  // RESET AND LOSS CHECKS
  realtime lost_rise = 0.0;
  realtime lost_fall = 0.0;
  int      lost_rises = 0;
  int      ready_while_lost = 0;
  int      ready_in_rx_reset = 0;
  int      wr_ready_in_tx_reset = 0;
  int      rx_reset_cycles = 0;
  int      tx_reset_cycles = 0;

  always @(posedge pipe_clk) if (powered) begin
    if (rx_lost && lost_rise <= lost_fall) begin
      lost_rise = $realtime;
      lost_rises++;
    end
    if (!rx_lost && lost_rise > lost_fall) lost_fall = $realtime;
    if (rx_lost && $realtime - lost_rise > 50.0 && fifo_ready) ready_while_lost++;

    rx_reset_cycles = rx_arst_n ? 0 : rx_reset_cycles + 1;
    if (rx_reset_cycles > 6 && fifo_ready) ready_in_rx_reset++;
    if (!rx_pipe_rst_n && fifo_ready) ready_in_rx_reset++;

    tx_reset_cycles = tx_rst_n ? 0 : tx_reset_cycles + 1;
    if (tx_reset_cycles > 6 && wr_ready) wr_ready_in_tx_reset++;
    if (!tx_pipe_rst_n && wr_ready) wr_ready_in_tx_reset++;
  end

  // SCENARIO TASKS
  task automatic wait_us(input real microseconds);
    #(microseconds * 1000.0);
  endtask

  task automatic start_up();
    rx_idle(1);
    #(200.0);
    monitor_rst_n = 1'b1;
    rx_arst_n = 1'b1;
    @(posedge pipe_clk);
    #(1.0);
    rx_pipe_rst_n = 1'b1;
    tx_pipe_rst_n = 1'b1;
    @(posedge tx_clk);
    #(1.0);
    tx_rst_n = 1'b1;
  endtask

  // Idle for 16 us so that the receive clock is taken as steady.
  task automatic settle();
    rx_idle(2000);
    if (!fifo_ready || !wr_ready || rx_lost) fail("ports not ready after start-up");
    lost_rises = 0;
    lost_rise = 0.0;
    lost_fall = 0.0;
  endtask

  function automatic int mixed_length();
    int pick = $urandom_range(9);
    if (pick < 4) return MIN_FRAME + $urandom_range(7);
    if (pick < 8) return 61 + $urandom_range(400);
    return 1400 + $urandom_range(MAX_FRAME - 1400);
  endfunction

  task automatic send_mixed(input int count, input int gap_max);
    repeat (count) rx_send(make_frame(mixed_length()), "G", 1 + $urandom_range(gap_max - 1), 1 + $urandom_range(6));
  endtask

  // Wait until every frame has left, or the limit passes.
  task automatic drain(input real limit_us);
    realtime stop = $realtime + limit_us * 1000.0;
    int mandatory;
    do begin
      rx_idle(100);
      mandatory = 0;
      foreach (rx_expected[i]) if (!rx_expected[i].optional) mandatory++;
      foreach (tx_expected[i]) if (!tx_expected[i].optional) mandatory++;
      mandatory += tx_pending.size() + (writing != null ? 1 : 0);
    end while (mandatory > 0 && $realtime < stop);
    rx_idle(500);
  endtask

  task automatic report_and_finish();
    foreach (rx_expected[i])
      if (!rx_expected[i].optional) fail($sformatf("rx: frame %0d never delivered", rx_expected[i].id));
    foreach (tx_expected[i])
      if (!tx_expected[i].optional) fail($sformatf("tx: frame %0d never sent", tx_expected[i].id));
    if (tx_pending.size() > 0 || writing != null) fail("tx: frames still waiting to be written");
    if (source_lengths.size() > 0) fail($sformatf("tx: %0d test frames never sent", source_lengths.size()));
    if (ready_while_lost > 0) fail($sformatf("rx: fifo_ready high in %0d cycles of a clock loss", ready_while_lost));
    if (ready_in_rx_reset > 0) fail($sformatf("rx: fifo_ready high in %0d cycles of a reset", ready_in_rx_reset));
    if (wr_ready_in_tx_reset > 0) fail($sformatf("tx: wr_ready high in %0d cycles of a reset", wr_ready_in_tx_reset));
    if (short_cuts > 0) fail($sformatf("rx: %0d cut signals shorter than %0d cycles left a frame open", short_cuts, REWIND_HOLD));
    if (marked_id >= 0) check_marked_count();
    if (integrity_pulses != integrity_expected)
      fail($sformatf("tx: integrity_error pulsed %0d times, %0d failing words written", integrity_pulses,
                     integrity_expected));
    $display("%s: %0d frames delivered (%0d cut), %0d sent (%0d with an inverted FCS), %0d errors",
             test_name, rx_delivered, rx_cut, tx_seen, tx_seen_bad, errors);
    if (errors == 0) $display("%s: PASS", test_name);
    else $display("%s: FAIL", test_name);
    $finish;
  endtask

  // CASE FILES
  // +test=case drives the frames and the outage of one port of a case file (+case, +port, by
  // default the first port with an outage) and checks the port buffer view against the receive
  // counters of that port in the expect file beside it. Byte times count from the start of the
  // port's first gap.
  localparam longint RECOVER_BYTES  = 1250;   // RXC returns 10 us before a lost port is back
  localparam longint OUTAGE_MARGIN  = 32;     // frames this close to an outage may be lost
  localparam longint RELEASE_SPREAD = 157;    // the monitor may release a lost port this much after back

  /* verilator lint_off UNUSEDSIGNAL */
  class case_frame;
    longint     gap;
    byte        kind;
    logic [7:0] bytes[$];
  endclass
  /* verilator lint_on UNUSEDSIGNAL */

  case_frame   case_frames[8][$];
  byte         case_outage_kind[8];       // L or R, zero for none
  longint      case_outage_stop[8];
  longint      case_outage_back[8];
  logic [63:0] case_counter[8];           // receive counters 0 to 7 of the port
  bit          case_counter_given[8];
  int          case_port = -1;
  longint      case_now = 0;

  function automatic void case_split(input string line, ref string words[$]);
    int start = -1;
    words.delete();
    for (int i = 0; i <= line.len(); i++) begin
      byte c = i < line.len() ? line.getc(i) : " ";
      bit  space = c == " " || c == "\t" || c == "\n" || c == "\r" || c == "#";
      if (space && start >= 0) begin
        words.push_back(line.substr(start, i - 1));
        start = -1;
      end else if (!space && start < 0) begin
        start = i;
      end
      if (c == "#") break;
    end
  endfunction

  function automatic bit case_hex(input string text, output longint value);
    value = 0;
    if (text.len() == 0 || text.len() > 15) return 1'b0;
    for (int i = 0; i < text.len(); i++) begin
      byte c = text.getc(i);
      if (c >= "0" && c <= "9") value = value * 16 + longint'(c) - longint'("0");
      else if (c >= "a" && c <= "f") value = value * 16 + longint'(c) - longint'("a") + 10;
      else return 1'b0;
    end
    return 1'b1;
  endfunction

  // Every line must parse, so that a damaged file fails instead of running short.
  task automatic read_case_file(input string path, input bit expect_file);
    int     file;
    int     number = 0;
    string  line;
    string  words[$];
    longint value[3];
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while ($fgets(line, file) > 0) begin
      number++;
      case_split(line, words);
      if (words.size() == 0) continue;
      if (!expect_file && words[0] == "W" && words.size() == 3) continue;
      if (!expect_file && words[0] == "F" && words.size() == 5 && case_hex(words[1], value[0]) && value[0] < 8
          && case_hex(words[2], value[1]) && words[3].len() == 1 && words[3].getc(0) inside {"G", "B", "E", "S"}
          && words[4].len() % 2 == 0) begin
        case_frame frame = new();
        frame.gap = value[1];
        frame.kind = words[3].getc(0);
        for (int i = 0; i < words[4].len(); i += 2) begin
          if (!case_hex(words[4].substr(i, i + 1), value[2])) fail($sformatf("%s:%0d: bad frame bytes", path, number));
          frame.bytes.push_back(8'(value[2]));
        end
        case_frames[int'(value[0])].push_back(frame);
      end else if (!expect_file && words[0] == "O" && words.size() == 5 && case_hex(words[1], value[0]) && value[0] < 8
                   && (words[2] == "L" || words[2] == "R") && case_hex(words[3], value[1]) && case_hex(words[4], value[2])
                   && value[2] > value[1]) begin
        int port = int'(value[0]);
        if (case_outage_kind[port] != 0) fail($sformatf("%s:%0d: a second outage on port %0d", path, number, port));
        case_outage_kind[port] = words[2].getc(0);
        case_outage_stop[port] = value[1];
        case_outage_back[port] = value[2];
      end else if (expect_file && words[0] inside {"E", "X"}) begin
        continue;
      end else if (expect_file && words[0] == "C" && words.size() == 3 && case_hex(words[2], value[1])) begin
        int index = words[1].atoi();
        if (index >= 16 * case_port && index < 16 * case_port + 8) begin
          case_counter[index - 16 * case_port] = 64'(value[1]);
          case_counter_given[index - 16 * case_port] = 1'b1;
        end
      end else begin
        fail($sformatf("%s:%0d: cannot parse %s", path, number, line));
      end
    end
    $fclose(file);
  endtask

  // One byte time on the wire. A lost RXC stops after the byte driven at the stop time, so
  // that byte and the rest of its frame are never received.
  task automatic case_byte(input logic dv, input logic er, input logic [7:0] value, output bit stopped);
    byte    kind = case_outage_kind[case_port];
    longint rxc_off = case_outage_back[case_port] - RECOVER_BYTES - case_outage_stop[case_port];
    stopped = kind == "L" && case_now == case_outage_stop[case_port];
    if (stopped) rx_pause = 8.0 * real'(rxc_off);
    rx_drive(dv, er, value);
    case_now += stopped ? 1 + rxc_off : 1;
    if (kind == "R" && case_now == case_outage_stop[case_port]) rx_arst_n = 1'b0;
    if (kind == "R" && case_now == case_outage_back[case_port]) rx_arst_n = 1'b1;
  endtask

  task automatic case_check(input int index, input int observed, input string what);
    if (!case_counter_given[index]) fail($sformatf("case: counter %0d missing from the expect file", 16 * case_port + index));
    else if (case_counter[index] != 64'(observed))
      fail($sformatf("case: port %0d %s: %0d in the port buffer view, %0d in the model", case_port, what, observed,
                     case_counter[index]));
  endtask

  task automatic test_case();
    string  path;
    longint clock = 0;
    longint start;
    bit     stopped;
    if (!$value$plusargs("case=%s", path)) begin
      fail("no +case given");
      return;
    end
    read_case_file(path, 1'b0);
    if (!$value$plusargs("port=%d", case_port))
      for (int port = 7; port >= 0; port--) if (case_outage_kind[port] != 0) case_port = port;
    if (case_port < 0 || case_port > 7) begin
      fail("no port with an outage in the case and no +port given");
      return;
    end
    read_case_file({path.substr(0, path.len() - 6), ".expect"}, 1'b1);
    $display("%s: port %0d, %0d frames, outage %s from byte %0d to %0d", test_name, case_port,
             case_frames[case_port].size(), case_outage_kind[case_port] == 0 ? string'("none") : string'(case_outage_kind[case_port]),
             case_outage_stop[case_port], case_outage_back[case_port]);
    rx_drift = 1'b1;
    loop = 1'b0;

    foreach (case_frames[case_port][i]) begin
      case_frame   frame = case_frames[case_port][i];
      frame_record record = new();
      logic [7:0]  on_wire[$];
      logic [31:0] fcs;
      int          length = frame.bytes.size();

      // expected delivery, optional where the outage may reach the frame
      start = clock + frame.gap;
      clock = start + 12 + longint'(length);
      record.id = next_id++;
      record.bytes = frame.bytes;
      while (record.bytes.size() > MAX_FRAME) void'(record.bytes.pop_back());
      record.fcs_err = frame.kind == "B";
      record.rx_err = frame.kind == "E";
      record.fcs_any = frame.kind == "E" || length > MAX_FRAME;
      record.len_err = length + 4 < 64 || length > MAX_FRAME;
      record.optional = case_outage_kind[case_port] != 0
                        && start < case_outage_back[case_port] + RELEASE_SPREAD
                        && clock > case_outage_stop[case_port] - OUTAGE_MARGIN;
      if (case_now > start) fail($sformatf("case: frame %0d of port %0d starts before RXC is back", i, case_port));
      rx_expected.push_back(record);

      // wire
      fcs = fcs_of(frame.bytes);
      if (frame.kind == "B") fcs ^= 32'h0000_0100;
      on_wire = frame.bytes;
      for (int k = 0; k < 4; k++) on_wire.push_back(fcs[8 * k +: 8]);
      while (case_now < start) case_byte(1'b0, 1'b0, 8'h00, stopped);
      stopped = 1'b0;
      for (int k = 0; k < 8 && !stopped; k++) case_byte(1'b1, 1'b0, k == 7 ? 8'hD5 : 8'h55, stopped);
      foreach (on_wire[k]) begin
        if (stopped) break;
        case_byte(1'b1, frame.kind == "E" && k == length / 2, on_wire[k], stopped);
      end
    end
    while (case_now < clock + 2000) case_byte(1'b0, 1'b0, 8'h00, stopped);
    drain(400.0);

    $display("%s: port buffer view: %0d frames of %0d bytes, %0d FCS, %0d length and %0d receive errors, %0d clock losses",
             test_name, good_frames, good_bytes, fcs_errors, length_errors, receive_errors, clock_losses);
    case_check(0, good_frames, "received frames");
    case_check(1, good_bytes, "received bytes");
    case_check(2, fcs_errors, "FCS errors");
    case_check(3, length_errors, "length errors");
    case_check(4, receive_errors, "receive errors");
    case_check(6, clock_losses, "clock losses");
  endtask

  // SCENARIOS
  task automatic test_frames();
    int lengths[] = '{60, 61, 62, 63, 64, 65, 66, 67, 68, 100, 127, 128, 129, 512, 1000, 1514, 1518, 1521, 1522};
    rx_drift = 1'b1;
    foreach (lengths[i]) rx_send(make_frame(lengths[i]), "G", 12, 7);
    for (int preamble = 1; preamble <= 7; preamble++) rx_send(make_frame(60 + preamble), "G", 1, preamble);
    send_mixed(60, 20);
  endtask

  task automatic test_errors();
    rx_drift = 1'b1;
    rx_send(make_frame(100), "B", 12, 7);
    rx_send(make_frame(60), "G", 1, 7);
    rx_send(make_frame(59), "G", 12, 7);
    rx_send(make_frame(20), "G", 1, 3);
    rx_send(make_frame(64), "B", 1, 1);
    rx_send(make_frame(1523), "G", 12, 7);
    rx_send(make_frame(80), "G", 1, 7);
    rx_send(make_frame(2000), "G", 1, 7);
    rx_send(make_frame(300), "E", 12, 7);
    rx_send(make_frame(61), "G", 1, 7);
    rx_send(make_frame(1522), "B", 1, 2);
    rx_send(make_frame(1522), "E", 1, 2);
    rx_send(make_frame(62), "G", 12, 7);
    repeat (20) begin
      int pick = $urandom_range(4);
      rx_send(make_frame(pick == 0 ? 30 + $urandom_range(29) : pick == 1 ? 1523 + $urandom_range(200) : mixed_length()),
              pick == 2 ? "B" : pick == 3 ? "E" : "G", 1 + $urandom_range(11), 1 + $urandom_range(6));
    end
  endtask

  // Minimum frames back to back, first at line rate with RXC 100 ppm fast and a
  // slow reader, then with one-byte gaps and preambles, faster than line rate.
  task automatic test_line_rate();
    read_percent = 40;
    rx_ppm = 100.0;
    repeat (600) rx_send(make_frame(MIN_FRAME), "G", 12, 7);
    rx_ppm = -100.0;
    repeat (300) rx_send(make_frame(MIN_FRAME), "G", 1, 1);
    rx_ppm = 100.0;
    repeat (100) rx_send(make_frame(MIN_FRAME), "G", 1, 1);
  endtask

  // RXC stops in the middle of a long frame and the PHY resumes with the rest
  // of it. After the 3 us stop the rest outlasts the hold-off, so the MAC must
  // wait for idle after the release.
  task automatic test_clock_loss(input real stop_us, input int stop_byte);
    frame_record marked;
    rx_drift = 1'b1;
    send_mixed(10, 12);
    rx_idle(20);
    rx_open_window();
    marked = make_frame(1500);
    marked_id = marked.id;
    marked_loss = 1'b1;
    rx_send(marked, "G", 12, 7, stop_byte, stop_us * 1000.0);
    while (lost_rises == 0 || rx_lost) rx_send(make_frame(mixed_length()), "G", 12, 7);
    repeat (20) rx_send(make_frame(mixed_length()), "G", 12, 7);
    rx_window = 1'b0;
    send_mixed(40, 12);

    if (lost_rises != 1) fail($sformatf("rx_lost rose %0d times, once expected", lost_rises));
    else begin
      if (lost_rise - rx_stop_time < 900.0 || lost_rise - rx_stop_time > 1500.0)
        fail($sformatf("rx_lost rose %.0f ns after the last RXC edge", lost_rise - rx_stop_time));
      if (lost_fall - rx_resume_time < 9900.0 || lost_fall - rx_resume_time > 11000.0)
        fail($sformatf("rx_lost fell %.0f ns after RXC returned", lost_fall - rx_resume_time));
      $display("%s: rx_lost rose %.0f ns after the last edge and fell %.0f ns after RXC returned",
               test_name, lost_rise - rx_stop_time, lost_fall - rx_resume_time);
    end
  endtask

  // Receive reset in mid-frame, released so that the first preamble byte of the
  // next frame is sampled in the first receive cycle after the release.
  task automatic test_rx_reset();
    frame_record marked;
    rx_drift = 1'b1;
    send_mixed(10, 12);
    rx_open_window();
    rx_mark_byte = 400;
    marked = make_frame(1000);
    marked_id = marked.id;
    fork
      rx_send(marked, "G", 12, 7);
      begin
        wait (rx_mark);
        #(1.7);
        rx_arst_n = 1'b0;
      end
    join
    rx_mark_byte = -1;
    rx_idle(150);
    rx_send(make_frame(200), "G", 0, 7, -1, 0.0, 1'b1);
    repeat (10) rx_send(make_frame(mixed_length()), "G", 12, 7);
    rx_window = 1'b0;
    send_mixed(30, 12);
  endtask

  // Pipe-side reset of the receive port in mid-frame, with a read forced in the
  // first pipe cycle after the release.
  task automatic test_rx_pipe_reset();
    rx_drift = 1'b1;
    send_mixed(10, 12);
    rx_open_window();
    rx_mark_byte = 400;
    fork
      rx_send(make_frame(1000), "G", 12, 7);
      begin
        wait (rx_mark);
        #(2.3);
        rx_pipe_rst_n = 1'b0;
        wait_us(1.0);
        @(posedge pipe_clk);
        #(0.5);
        rx_pipe_rst_n = 1'b1;
        force_read = 1'b1;
        #(0.5);
        if (fifo_ready) fail("rx: fifo_ready high in the first pipe cycle after the pipe reset");
        @(posedge pipe_clk);
        #(0.5);
        force_read = 1'b0;
      end
    join
    rx_mark_byte = -1;
    repeat (10) rx_send(make_frame(mixed_length()), "G", 12, 7);
    rx_window = 1'b0;
    send_mixed(30, 12);
  endtask

  // Mark every frame written or on its way to the wire as one that may be lost,
  // and give up the frame being written.
  task automatic tx_open_window();
    tx_reset_pending = 1'b1;
    foreach (tx_expected[i]) tx_expected[i].optional = 1'b1;
    if (writing != null) begin
      writing.optional = 1'b1;
      writing = null;
    end
  endtask

  // A word and a token offered in the first pipe cycle after a reset ends must
  // be ignored. Called in the time step of the release.
  task automatic poison_first_cycle();
    frame_record poison = make_frame(200);
    direct_en    = 1'b1;
    direct_word  = make_word(poison, 0);
    direct_token = 1'b1;
    #(0.5);
    if (wr_ready) fail("tx: wr_ready high in the first pipe cycle after the reset");
    @(posedge pipe_clk);
    #(0.5);
    direct_en    = 1'b0;
    direct_token = 1'b0;
    write_hold = 1'b0;
  endtask

  // A frame written without a token after the reset must stay put, so no token
  // was taken during the reset.
  task automatic probe_token();
    frame_record probe = make_frame(120);
    int frames_before;
    drain(300.0);
    write_hold = 1'b1;
    frames_before = wire_frames;
    tx_expected.push_back(probe);
    write_words(probe, 0, (probe.bytes.size() + 7) / 8 - 1, 1'b0);
    wait_us(3.0);
    if (wire_frames != frames_before) fail("tx: a frame left without its token after the reset");
    give_token();
    wait_us(3.0);
    write_hold = 1'b0;
  endtask

  task automatic test_tx_reset(input bit pipe_side);
    rx_drift = 1'b1;
    fork
      repeat (8) rx_send(make_frame(1200 + $urandom_range(300)), "G", 12, 7);
      begin
        wait (wire_frames == 3);
        wait (wire_count == 500);
        #(2.9);
        tx_open_window();
        write_hold = 1'b1;
        if (pipe_side) tx_pipe_rst_n = 1'b0;
        else tx_rst_n = 1'b0;
        wait_us(1.0);
        if (pipe_side) begin
          @(posedge pipe_clk);
          #(0.5);
          tx_pipe_rst_n = 1'b1;
        end else begin
          @(posedge tx_clk);
          #(0.5);
          tx_rst_n = 1'b1;
        end
        poison_first_cycle();
      end
    join
    probe_token();
    send_mixed(20, 12);
  endtask

  task automatic expect_quiet(input real microseconds, input string what);
    int frames_before = wire_frames;
    wait_us(microseconds);
    if (wire_frames != frames_before || in_frame) fail($sformatf("tx: frame started %s", what));
  endtask

  task automatic test_token();
    frame_record frame;
    frame_record second;
    int words;

    loop = 1'b0;
    write_hold = 1'b1;

    // whole frame, no token
    frame = make_frame(160);
    words = (frame.bytes.size() + 7) / 8;
    tx_expected.push_back(frame);
    write_words(frame, 0, words - 1, 1'b0);
    expect_quiet(3.0, "without a token");
    give_token();
    wait_us(3.0);

    // token with the first word, second word late
    frame = make_frame(160);
    tx_expected.push_back(frame);
    write_words(frame, 0, 0, 1'b1);
    expect_quiet(3.0, "with a single word in the FIFO");
    write_words(frame, 1, words - 1, 1'b0);
    wait_us(3.0);

    // token ahead of the frame
    frame = make_frame(160);
    tx_expected.push_back(frame);
    give_token();
    expect_quiet(1.0, "with a token and no words");
    write_words(frame, 0, words - 1, 1'b0);
    wait_us(3.0);

    // two frames, one token each
    frame = make_frame(100);
    second = make_frame(100);
    tx_expected.push_back(frame);
    tx_expected.push_back(second);
    write_words(frame, 0, 12, 1'b1);
    write_words(second, 0, 12, 1'b0);
    wait_us(3.0);
    if (tx_expected.size() != 1) fail("tx: second frame left on the first frame's token");
    give_token();
    wait_us(3.0);
  endtask

  // Three words are written with the token, and the rest come 3 us later.
  task automatic test_underrun();
    frame_record frame = make_frame(400);
    frame_record late = make_frame(400);
    frame_record next = make_frame(90);
    int words = (frame.bytes.size() + 7) / 8;

    loop = 1'b0;
    write_hold = 1'b1;
    frame.optional = 1'b1;
    tx_expected.push_back(frame);
    write_words(frame, 0, 2, 1'b1);
    wait_us(3.0);
    if (tx_seen_bad != 1) fail("tx: underrun did not end the frame with an inverted FCS");
    tx_expected.delete();
    write_words(frame, 3, words - 1, 1'b0);
    wait_us(2.0);
    tx_expected.push_back(next);
    write_words(next, 0, (next.bytes.size() + 7) / 8 - 1, 1'b1);
    wait_us(3.0);
    tx_expected.push_back(late);
    write_words(late, 0, words - 1, 1'b1);
    wait_us(5.0);
  endtask

  task automatic test_pad();
    int lengths[] = '{9, 16, 17, 40, 41, 42, 43, 44, 45, 46, 47, 52, 59, 60, 61, 64, 67};
    loop = 1'b0;
    foreach (lengths[i]) begin
      frame_record frame = make_frame(lengths[i]);
      frame.token_with_first = 1'b1;
      frame.err = i % 3 == 2;
      tx_pending.push_back(frame);
    end
  endtask

  // Minimum and maximum frames queued with their tokens must leave with gaps of
  // exactly 12 bytes.
  task automatic test_back_to_back();
    loop = 1'b0;
    write_hold = 1'b1;
    repeat (40) begin
      frame_record frame = make_frame(MIN_FRAME);
      frame.token_with_first = 1'b1;
      tx_pending.push_back(frame);
    end
    repeat (3) begin
      frame_record frame = make_frame(MAX_FRAME);
      frame.token_with_first = 1'b1;
      tx_pending.push_back(frame);
    end
    write_hold = 1'b0;
    wait (wire_frames == 1);
    gap_window = 1'b1;
    wait (wire_frames == 43);
    gap_window = 1'b0;
    if (min_gap != 12 || max_gap != 12) fail($sformatf("tx: gaps from %0d to %0d bytes at line rate", min_gap, max_gap));
  endtask

  // Fill the TX FIFO without tokens, check wr_free against the words written,
  // then release the frames one token each.
  task automatic test_fill();
    int frames = 0;
    loop = 1'b0;
    write_hold = 1'b1;
    fill_check = 1'b1;
    while (wr_free > 8) begin
      frame_record frame = make_frame(64);
      tx_expected.push_back(frame);
      write_words(frame, 0, 7, 1'b0);
      frames++;
    end
    repeat (20) @(posedge pipe_clk);
    if (int'(wr_free) + words_accepted < TX_FIFO_WORDS - 1)
      fail($sformatf("tx: wr_free settles at %0d with %0d words written", wr_free, words_accepted));
    $display("%s: %0d words written, wr_free %0d", test_name, words_accepted, wr_free);
    fill_check = 1'b0;
    repeat (frames) give_token();
    wait_us(60.0);
  endtask


  // RECEIVE PARITY
  // Frames ending in every status, then two overflows with the reader stopped:
  // one in the middle of a long frame, and one at the first word of a frame that
  // finds the FIFO full.
  task automatic stop_reader(input bit stop);
    read_percent = stop ? 0 : 100;
    repeat (3) @(posedge pipe_clk);
  endtask

  task automatic test_rx_parity();
    int lengths[] = '{60, 61, 63, 64, 67, 68, 100, 1000, 1522};
    rx_drift = 1'b1;
    foreach (lengths[i]) rx_send(make_frame(lengths[i]), "G", 12, 7);
    rx_send(make_frame(100), "B", 12, 7);
    rx_send(make_frame(40), "G", 12, 7);
    rx_send(make_frame(50), "B", 12, 7);
    rx_send(make_frame(1600), "G", 12, 7);
    rx_send(make_frame(300), "E", 12, 7);
    rx_send(make_frame(1522), "E", 12, 7);
    rx_idle(200);

    stop_reader(1'b1);
    rx_window = 1'b1;
    rx_send(make_frame(400), "G", 12, 7);
    rx_idle(50);
    stop_reader(1'b0);
    rx_idle(200);

    stop_reader(1'b1);
    rx_send(make_frame(128), "G", 12, 7);
    rx_send(make_frame(100), "G", 12, 7);
    rx_idle(50);
    stop_reader(1'b0);
    rx_window = 1'b0;
    rx_idle(200);

    send_mixed(10, 12);
    drain(400.0);
    for (int kind = 0; kind < KINDS; kind++) begin
      $display("%s: %0d %s words checked", test_name, word_kind_count[kind], word_kind_name[kind]);
      if (word_kind_count[kind] == 0) fail($sformatf("rx: no %s word reached the pipe side", word_kind_name[kind]));
    end
    if (word_kind_count[6] < 2) fail($sformatf("rx: %0d close words after the two overflows", word_kind_count[6]));
  endtask

  // TRANSMIT INJECTION
  // The bench flips one bit of a word in its own TX FIFO write, as an upset
  // in the FIFO would. A copy flip is outvoted and changes nothing. Any other
  // flip fails the word's check, so its frame leaves with an inverted FCS and
  // integrity_error pulses once in pipe_clk.
  function automatic tx_word_t flip_word(input tx_word_t word, input logic [3:0] kind, input int number);
    case (kind)
      KIND_DATA:        word.data[number] = !word.data[number];
      KIND_SOP:         word.sop = !word.sop;
      KIND_EOP:         word.eop = !word.eop;
      KIND_EMPTY:       word.empty[0] = !word.empty[0];
      KIND_ERR:         word.err = !word.err;
      KIND_PARITY_EVEN: word.parity_even = !word.parity_even;
      KIND_PARITY_ODD:  word.parity_odd = !word.parity_odd;
      KIND_COPY: begin
        // number: copy (1 or 2) times 10 plus the bit, 2 sop, 3 eop, 4 empty[0]
        tx_copy_t copy = number / 10 == 1 ? word.copy1 : word.copy2;
        case (number % 10)
          2: copy.sop = !copy.sop;
          3: copy.eop = !copy.eop;
          default: copy.empty[0] = !copy.empty[0];
        endcase
        if (number / 10 == 1) word.copy1 = copy;
        else word.copy2 = copy;
      end
      default: ;
    endcase
    return word;
  endfunction

  function automatic string kind_name(input logic [3:0] kind, input int number);
    case (kind)
      KIND_DATA:        return $sformatf("data[%0d]", number);
      KIND_SOP:         return "sop";
      KIND_EOP:         return "eop";
      KIND_EMPTY:       return "empty[0]";
      KIND_ERR:         return "err";
      KIND_PARITY_EVEN: return "parity_even";
      KIND_PARITY_ODD:  return "parity_odd";
      KIND_COPY: begin
        string name = "empty[0]";
        if (number % 10 == 2) name = "sop";
        if (number % 10 == 3) name = "eop";
        return $sformatf("copy %0d %s", number / 10, name);
      end
      default:          return "nothing";
    endcase
  endfunction

  function automatic string word_list(input int words[$]);
    string text = "word";
    if (words.size() > 1) text = "words";
    foreach (words[i]) text = $sformatf("%s %0d", text, words[i]);
    return text;
  endfunction

  // Writes the frame with its token and the flipped words, and returns the
  // record that the wire must show.
  task automatic write_flipped(input frame_record frame, input int flip_at[$], input logic [3:0] kind,
                               input int number);
    int words = (frame.bytes.size() + 7) / 8;
    frame_record want = new();
    bit fails = kind != KIND_COPY;
    want.id = frame.id;
    want.bytes = frame.bytes;
    want.err = frame.err || (fails && flip_at.size() > 0);
    foreach (flip_at[i]) begin
      int lane = 7 - number / 8;
      int at = 8 * flip_at[i] + lane;
      if (kind == KIND_DATA && at < want.bytes.size()) want.bytes[at] ^= 8'(1 << (number % 8));
    end
    if (fails) integrity_expected += flip_at.size();
    tx_expected.push_back(want);

    for (int index = 0; index < words; index++) begin
      tx_word_t word = make_word(frame, index);
      foreach (flip_at[i]) if (flip_at[i] == index) word = flip_word(word, kind, number);
      @(posedge pipe_clk);
      #(0.5);
      while (!(wr_ready && wr_free > 1)) begin
        @(posedge pipe_clk);
        #(0.5);
      end
      direct_en    = 1'b1;
      direct_word  = word;
      direct_token = index == 0;
      @(posedge pipe_clk);
      #(0.5);
      direct_en    = 1'b0;
      direct_token = 1'b0;
    end
  endtask

  // One flipped frame, then a clean one of the same port, which must leave
  // unchanged. The pulses are counted once both have left.
  task automatic inject_case(input int length, input int flip_at[$], input logic [3:0] kind, input int number);
    frame_record frame = make_frame(length);
    frame_record after = make_frame(MIN_FRAME + $urandom_range(40));
    int pulses_before = integrity_pulses;
    int frames_before = wire_frames;
    int expected_before = integrity_expected;
    int empty_words[$];
    realtime limit;

    write_flipped(frame, flip_at, kind, number);
    write_flipped(after, empty_words, KIND_DATA, 0);
    limit = $realtime + 40000.0;
    while (tx_expected.size() > 0 && $realtime < limit) @(posedge pipe_clk);
    wait_us(1.0);
    if (wire_frames - frames_before != 2)
      fail($sformatf("tx: %s flipped in %s of a %0d-byte frame, %0d frames started for 2 tokens",
                     kind_name(kind, number), word_list(flip_at), length, wire_frames - frames_before));
    if (integrity_pulses - pulses_before != integrity_expected - expected_before)
      fail($sformatf("tx: %s flipped in %s of a %0d-byte frame, integrity_error pulsed %0d times, %0d expected",
                     kind_name(kind, number), word_list(flip_at), length, integrity_pulses - pulses_before,
                     integrity_expected - expected_before));
    if (tx_expected.size() > 0) begin
      fail($sformatf("tx: %s flipped in %s of a %0d-byte frame, %0d frames not seen", kind_name(kind, number),
                     word_list(flip_at), length, tx_expected.size()));
      tx_expected.delete();
    end
  endtask

  task automatic test_tx_inject();
    // 100 bytes in 13 words, the last holding lanes 0 to 3
    int length = 100;
    int last = 12;
    logic [3:0] framing[] = '{KIND_SOP, KIND_EOP, KIND_EMPTY, KIND_ERR, KIND_PARITY_EVEN, KIND_PARITY_ODD};
    int places[] = '{0, 5, last};

    loop = 1'b0;
    write_hold = 1'b1;

    // data bits, one on the wire in each kind of word and one in an empty lane
    inject_case(length, '{0}, KIND_DATA, 13);
    inject_case(length, '{5}, KIND_DATA, 63);
    inject_case(length, '{last}, KIND_DATA, 35);
    inject_case(length, '{last}, KIND_DATA, 2);
    inject_case(MIN_FRAME, '{7}, KIND_DATA, 40);
    inject_case(MAX_FRAME, '{190}, KIND_DATA, 60);

    // framing, err and parity bits in the first, a middle and the last word
    foreach (framing[k]) foreach (places[i]) inject_case(length, '{places[i]}, framing[k], 0);
    inject_case(MIN_FRAME, '{7}, KIND_EOP, 0);
    inject_case(MIN_FRAME, '{0}, KIND_SOP, 0);

    // each copy of each framing bit, outvoted
    for (int copy = 1; copy <= 2; copy++)
      for (int number = 2; number <= 4; number++)
        foreach (places[i]) inject_case(length, '{places[i]}, KIND_COPY, 10 * copy + number);

    // several failing words in one frame
    inject_case(length, '{3, 4}, KIND_DATA, 20);
    inject_case(length, '{0, last}, KIND_EOP, 0);
    inject_case(MAX_FRAME, '{1, 2, 3}, KIND_PARITY_ODD, 0);

    $display("%s: %0d failing words written, integrity_error pulsed %0d times", test_name, integrity_expected,
             integrity_pulses);
  endtask

  // TEST MODE SCENARIOS
  // Runs of the source are looped back to the receive side, whose checker
  // must count every frame good. Gaps inside the first run must be 12 bytes.
  // Runs 4 and 5 come back with a bad FCS, as at a failing calibration tap,
  // and the runs after them must still count good from their first frame.
  task automatic test_source();
    int counts[]  = '{5, 3, 2, 4, 3, 2, 6};
    int lengths[] = '{64, 65, 1518, 127, 64, 64, 64};
    int sent;
    int good = 0;
    int bad = 0;
    loop = 1'b0;
    load_model_frames();
    source_loop  = 1'b1;
    rx_test_mode = 1'b1;
    tx_test_mode = 1'b1;
    foreach (counts[i]) begin
      rx_load_length(lengths[i]);
      wait_us(0.2);
      source_start(counts[i], lengths[i]);
      if (i == 0) begin
        wait (source_frames == 1);
        gap_window = 1'b1;
      end
      source_wait(50.0, sent);
      gap_window = 1'b0;
      if (sent != counts[i]) fail($sformatf("source: run %0d sent %0d frames, %0d asked", i, sent, counts[i]));
      loop_wait();
      if (loop_kind == "B") bad += counts[i];
      else good += counts[i];
      settle_counts(good, bad, 0, $sformatf("checker after run %0d", i));
      loop_kind = i == 3 || i == 4 ? "B" : "G";
    end
    if (min_gap != 12 || max_gap != 12) fail($sformatf("source: gaps from %0d to %0d bytes in a run", min_gap, max_gap));
    if (done_flips != counts.size()) fail($sformatf("source: done moved %0d times for %0d runs", done_flips, counts.size()));
    $display("%s: %0d test frames sent, %0d counted good, sequence now %0d", test_name, source_frames, good_count,
             source_sequence);
  endtask

  // Eight FIFO frames with their tokens and a run of twelve test frames must
  // alternate until the FIFO is empty.
  task automatic test_interleave();
    string want = "";
    int sent;
    loop = 1'b0;
    write_hold = 1'b1;
    load_model_frames();
    for (int i = 0; i < 8; i++) begin
      frame_record frame = make_frame(60 + 40 * i);
      tx_expected.push_back(frame);
      write_words(frame, 0, (frame.bytes.size() + 7) / 8 - 1, 1'b0);
    end
    tx_test_mode = 1'b1;
    wait_us(0.2);
    repeat (8) give_token();
    source_start(12, 64);
    source_wait(100.0, sent);
    if (sent != 12) fail($sformatf("source: %0d frames sent, 12 asked", sent));
    repeat (8) want = {want, "FT"};
    want = {want, "TTTT"};
    if (wire_kinds != want) fail($sformatf("tx: frames left as %s, %s expected", wire_kinds, want));
    $display("%s: wire order %s", test_name, wire_kinds);
    write_hold = 1'b0;
  endtask

  // The test bit changes in mid-frame on the transmit side, a start comes with
  // the bit clear, and both tx resets hit a test frame.
  task automatic test_tx_mode();
    frame_record frame;
    int sent;
    int runs = 0;
    loop = 1'b0;
    load_model_frames();

    // set during a FIFO frame
    frame = make_frame(1500);
    frame.token_with_first = 1'b1;
    tx_pending.push_back(frame);
    wait (in_frame && wire_count == 300);
    tx_test_mode = 1'b1;
    source_start(3, 100);
    source_wait(30.0, sent);
    runs++;
    if (sent != 3 || wire_kinds != "FTTT")
      fail($sformatf("tx: %0d test frames after the FIFO frame, wire order %s", sent, wire_kinds));

    // cleared during the second frame of a run
    source_start(10, 1518);
    wait (source_frames == 4);
    wait (in_frame && wire_count == 600);
    tx_test_mode = 1'b0;
    source_wait(50.0, sent);
    runs++;
    if (sent != 2) fail($sformatf("source: %0d frames after the test bit was cleared in the second, 2 expected", sent));

    // started with the bit clear
    source_start(4, 64);
    source_wait(5.0, sent);
    runs++;
    if (sent != 0) fail($sformatf("source: %0d frames sent with the test bit clear", sent));

    // pipe-side reset of the TX FIFO
    tx_test_mode = 1'b1;
    source_start(3, 1518);
    wait (in_frame && wire_count == 500);
    tx_pipe_rst_n = 1'b0;
    wait_us(1.0);
    @(posedge pipe_clk);
    #(0.5);
    tx_pipe_rst_n = 1'b1;
    source_wait(60.0, sent);
    runs++;
    if (sent != 3 || source_cuts != 0) fail($sformatf("source: %0d frames, %0d cut, around a pipe-side reset", sent, source_cuts));

    // tx reset in mid-run
    source_cut_allowed = 1'b1;
    source_start(5, 1518);
    wait (source_frames == 9);
    wait (in_frame && wire_count == 500);
    tx_rst_n = 1'b0;
    wait_us(1.0);
    @(posedge tx_clk);
    #(0.5);
    tx_rst_n = 1'b1;
    source_wait(60.0, sent);
    runs++;
    if (sent != 2 || source_cuts != 1) fail($sformatf("source: %0d frames, %0d cut, around a tx reset", sent, source_cuts));
    source_cut_allowed = 1'b0;
    wait_us(2.0);
    source_start(2, 64);
    source_wait(10.0, sent);
    runs++;
    if (sent != 2) fail($sformatf("source: %0d frames after the tx reset, 2 expected", sent));

    if (done_flips != runs) fail($sformatf("source: done moved %0d times for %0d runs", done_flips, runs));
    $display("%s: %0d test frames, %0d cut, %0d runs, wire order %s", test_name, source_frames, source_cuts, runs,
             wire_kinds);
  endtask

  // Frames and outcomes of the model's test_checker.vec, one at a time.
  task automatic test_vectors();
    int    file;
    string line;
    string text;
    string kind;
    string outcome;
    int    test, drop, length, gap;
    int    good, bad, drops;
    int    frames = 0;
    bit    totals = 1'b0;
    logic [7:0] bytes[$];

    loop = 1'b0;
    file = $fopen({vector_dir, "/test_checker.vec"}, "r");
    if (file == 0) begin
      fail({"cannot open ", vector_dir, "/test_checker.vec"});
      return;
    end
    while ($fgets(line, file)) begin
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n") continue;
      if (line[0] == "M" && $sscanf(line, "M %h %h %h", test, drop, length) == 3) begin
        rx_test_mode   = test[0];
        rx_drop_mode   = drop[0];
        rx_load_length(length);
        rx_idle(8);
      end else if (line[0] == "R" && $sscanf(line, "R %h %s %s %s", gap, kind, outcome, text) == 4) begin
        good  = good_count + (outcome == "G" ? 1 : 0);
        bad   = bad_count + (outcome == "B" ? 1 : 0);
        drops = drop_count + (outcome == "D" ? 1 : 0);
        hex_bytes(text, bytes);
        if (outcome == "P") begin
          frame_record frame = new();
          frame.id = next_id++;
          frame.bytes = bytes;
          rx_send(frame, kind[0], gap, 7);
        end else begin
          rx_send_held(bytes, kind[0], gap);
        end
        frames++;
        settle_counts(good, bad, drops, $sformatf("vector frame %0d (kind %s, outcome %s)", frames, kind, outcome));
      end else if (line[0] == "C" && $sscanf(line, "C %h %h %h", good, bad, drops) == 3) begin
        expect_counts(good, bad, drops, "totals of test_checker.vec");
        totals = 1'b1;
      end else begin
        fail({"test_checker.vec: line not understood: ", line});
      end
    end
    $fclose(file);
    if (!totals) fail("test_checker.vec has no totals");
    $display("%s: %0d vector frames, good %0d bad %0d drops %0d", test_name, frames, good_count, bad_count, drop_count);
  endtask

  // The checker and the drop while the port is disabled and while the pipe
  // side of its FIFO is held in reset.
  task automatic test_idle();
    loop = 1'b0;
    load_model_frames();
    rx_enable      = 1'b0;
    rx_test_mode   = 1'b1;
    rx_load_length(64);
    rx_idle(8);
    for (int i = 0; i < 4; i++) rx_send_test(i, 64);
    rx_send_test(4, 64, "B");
    settle_counts(4, 1, 0, "disabled port");

    rx_pipe_rst_n = 1'b0;
    rx_enable = 1'b1;
    for (int i = 4; i < 8; i++) rx_send_test(i, 64);
    rx_send_test(8, 64, "E");
    settle_counts(8, 2, 0, "pipe side in reset");

    rx_test_mode = 1'b0;
    rx_drop_mode = 1'b1;
    rx_idle(8);
    repeat (3) rx_send_plain(mixed_length());
    rx_enable = 1'b0;
    repeat (2) rx_send_plain(mixed_length());
    settle_counts(8, 2, 5, "drops with the pipe side in reset");

    @(posedge pipe_clk);
    #(0.5);
    rx_pipe_rst_n = 1'b1;
    rx_drop_mode = 1'b0;
    rx_enable = 1'b1;
    rx_idle(20);
    send_mixed(10, 12);
    settle_counts(8, 2, 5, "after the pipe-side reset");
  endtask

  // Every frame of the port counts one drop while the paired port tests,
  // whatever its kind and whether or not the port is enabled.
  task automatic test_drop();
    int drops = 0;
    loop = 1'b0;
    load_model_frames();
    rx_drop_mode = 1'b1;
    rx_idle(8);
    repeat (20) begin
      int pick = $urandom_range(4);
      rx_send_plain(pick == 0 ? 30 + $urandom_range(29) : pick == 1 ? 1523 + $urandom_range(200) : mixed_length(),
                    pick == 2 ? "B" : pick == 3 ? "E" : "G", 1 + $urandom_range(11));
      drops++;
    end
    settle_counts(0, 0, drops, "enabled port");
    rx_enable = 1'b0;
    repeat (5) begin
      rx_send_plain(mixed_length());
      drops++;
    end
    settle_counts(0, 0, drops, "disabled port");

    rx_enable = 1'b1;
    rx_drop_mode = 1'b0;
    rx_idle(8);
    send_mixed(10, 12);
    settle_counts(0, 0, drops, "after the drop");

    // the port's own test mode comes first
    rx_test_mode   = 1'b1;
    rx_drop_mode   = 1'b1;
    rx_load_length(64);
    rx_idle(8);
    for (int i = 0; i < 3; i++) rx_send_test(i, 64);
    settle_counts(3, 0, drops, "test and drop modes together");
    rx_test_mode = 1'b0;
    rx_drop_mode = 1'b0;
    rx_idle(8);
    send_mixed(5, 12);
  endtask

  // Test and drop bits set and cleared while a frame arrives. The frame in
  // flight keeps the mode of its SFD.
  task automatic change_at(input int at_byte, input bit drop, input logic value, input frame_record frame,
                           input bit deliver);
    rx_mark = 1'b0;
    rx_mark_byte = at_byte;
    fork
      rx_send(frame, "G", 12, 7, -1, 0.0, 1'b0, deliver);
      begin
        wait (rx_mark);
        if (drop) rx_drop_mode = value;
        else rx_test_mode = value;
      end
    join
    rx_mark_byte = -1;
    rx_mark = 1'b0;
  endtask

  task automatic test_rx_mode();
    frame_record frame;
    loop = 1'b0;
    load_model_frames();
    rx_load_length(1518);

    // set while an ordinary frame arrives
    change_at(400, 1'b0, 1'b1, make_frame(1000), 1'b1);
    for (int i = 0; i < 2; i++) rx_send_test(i, 1518);
    settle_counts(2, 0, 0, "test bit set in mid-frame");

    // cleared while a test frame arrives
    frame = new();
    frame.id = next_id++;
    test_frame_data(SOURCE_PORT, 2, 1518, frame.bytes);
    change_at(400, 1'b0, 1'b0, frame, 1'b0);
    send_mixed(2, 12);
    settle_counts(3, 0, 0, "test bit cleared in mid-frame");

    // drop bit cleared, then set, in mid-frame
    rx_drop_mode = 1'b1;
    rx_idle(8);
    change_at(400, 1'b1, 1'b0, make_frame(1000), 1'b0);
    send_mixed(2, 12);
    settle_counts(3, 0, 1, "drop bit cleared in mid-frame");
    change_at(400, 1'b1, 1'b1, make_frame(1000), 1'b1);
    rx_send_plain(200);
    settle_counts(3, 0, 2, "drop bit set in mid-frame");
    rx_drop_mode = 1'b0;
    rx_idle(8);
    send_mixed(5, 12);
  endtask

  // A length written at the SFD of a test frame. The frame keeps the length
  // that the checker took at its SFD, and the next frames are judged against
  // the new one.
  task automatic test_length_sfd();
    logic [7:0] bytes[$];
    loop = 1'b0;
    load_model_frames();
    rx_test_mode = 1'b1;
    rx_load_length(64);
    rx_idle(8);
    rx_send_test(0, 64);

    test_frame_data(SOURCE_PORT, 1, 64, bytes);
    rx_mark = 1'b0;
    rx_mark_byte = 0;
    fork
      rx_send_held(bytes, "G");
      begin
        wait (rx_mark);
        rx_load_length(1518);
      end
    join
    rx_mark_byte = -1;
    rx_mark = 1'b0;

    rx_send_test(2, 1518);
    rx_send_test(3, 64);
    settle_counts(3, 1, 0, "length written at an SFD");
  endtask

  // A test frame cut by a receive-clock loss, and another by an rx reset,
  // counts nothing.
  task automatic test_rx_loss();
    loop = 1'b0;
    load_model_frames();
    rx_test_mode   = 1'b1;
    rx_load_length(1518);
    rx_idle(8);
    for (int i = 0; i < 2; i++) rx_send_test(i, 1518);
    settle_counts(2, 0, 0, "before the clock loss");

    begin
      logic [7:0] bytes[$];
      test_frame_data(SOURCE_PORT, 2, 1518, bytes);
      rx_send_held(bytes, "G", 12, 600, 3000.0);
    end
    while (lost_rises == 0 || rx_lost) rx_idle(100);
    rx_idle(100);
    settle_counts(2, 0, 0, "test frame cut by a clock loss");
    if (lost_rises != 1) fail($sformatf("rx_lost rose %0d times, once expected", lost_rises));

    // the checker restarts after an rx reset, so the cut sequence can come again
    for (int i = 2; i < 4; i++) rx_send_test(i, 1518);
    settle_counts(4, 0, 0, "after the clock loss");

    begin
      frame_record frame = new();
      frame.id = next_id++;
      test_frame_data(SOURCE_PORT, 4, 1518, frame.bytes);
      rx_mark = 1'b0;
      rx_mark_byte = 400;
      fork
        rx_send(frame, "G", 12, 7, -1, 0.0, 1'b0, 1'b0);
        begin
          wait (rx_mark);
          #(1.7);
          rx_arst_n = 1'b0;
        end
      join
      rx_mark_byte = -1;
      rx_idle(20);
      rx_arst_n = 1'b1;
      rx_idle(20);
    end
    settle_counts(4, 0, 0, "test frame cut by an rx reset");
    for (int i = 4; i < 6; i++) rx_send_test(i, 1518);
    settle_counts(6, 0, 0, "after the rx reset");
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name)) test_name = "frames";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    void'($value$plusargs("vectors=%s", vector_dir));
    start_up();
    settle();
    case (test_name)
      "frames":         test_frames();
      "errors":         test_errors();
      "line_rate":      test_line_rate();
      "clock_loss_3us": test_clock_loss(3.0, 200);
      "clock_loss_20us": test_clock_loss(20.0, 1000);
      "rx_reset":       test_rx_reset();
      "rx_pipe_reset":  test_rx_pipe_reset();
      "tx_reset":       test_tx_reset(1'b0);
      "tx_pipe_reset":  test_tx_reset(1'b1);
      "token":          test_token();
      "underrun":       test_underrun();
      "pad":            test_pad();
      "back_to_back":   test_back_to_back();
      "fill":           test_fill();
      "test_source":    test_source();
      "test_interleave": test_interleave();
      "test_tx_mode":   test_tx_mode();
      "test_vectors":   test_vectors();
      "test_idle":      test_idle();
      "test_drop":      test_drop();
      "test_rx_mode":   test_rx_mode();
      "test_rx_loss":   test_rx_loss();
      "test_length_sfd": test_length_sfd();
      "rx_parity":      test_rx_parity();
      "tx_inject":      test_tx_inject();
      "case":           test_case();
      default:          fail($sformatf("unknown test %s", test_name));
    endcase
    drain(400.0);
    report_and_finish();
  end

  initial begin
    #(5.0e6);
    fail("time limit of 5 ms reached");
    report_and_finish();
  end

endmodule
