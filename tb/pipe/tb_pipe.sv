// Beat-level testbench of one pipe against the model's expected frames, exceptions and counters.
module tb_pipe;
  import csid_pkg::*;

  parameter int INDEX = 0;

  // One pipe cycle (80/7 ns) is 10 ticks and one byte time at 125 MHz is 7 ticks.
  localparam int PIPE_TICKS       = 10;
  localparam int BYTE_TICKS       = 7;
  localparam int PREAMBLE_BYTES   = 8;
  localparam int FCS_BYTES        = 4;
  localparam int GAP_BYTES        = 12;
  localparam int RX_FIFO_WORDS    = 16;
  localparam int MAC_TICKS        = 2 * PIPE_TICKS;   // receive MAC and FIFO crossing
  localparam int CROSSING_TICKS   = 3 * BYTE_TICKS;   // pipe to tx: Gray pointer or token count
  localparam int FREE_DELAY       = 3;                // pipe cycles before a pop shows in tx_free
  localparam int MAX_PIPE_LATENCY = 56;
  localparam int GRANT_SLACK      = 12;               // eligible to descriptor, see the verification notes
  localparam int REWIND_CYCLES    = 6;
  localparam int QUIET_CYCLES     = 400;
  localparam int SCRUB_LIMIT      = 6000;

  localparam logic [15:0] OWN_BASE = INDEX == 0 ? PIPE_A_BASE : PIPE_B_BASE;
  localparam int FIRST_PORT        = PIPE_PORTS * INDEX;
  localparam int FIRST_EGRESS      = INDEX == 0 ? PIPE_PORTS : 0;
  localparam int PIPE_COUNTERS     = CNT_PIPE_BASE + CNT_PIPE_STRIDE * INDEX;

  // CLOCK AND DUT
  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         card_rst_n = 1'b1;
  logic [3:0]   rx_ready;
  logic [3:0]   rx_valid;
  logic [3:0]   rx_lost;
  logic [3:0]   rx_read;
  rx_word_t     rx_word [PIPE_PORTS];
  logic [3:0]   tx_wr_en;
  tx_word_t     tx_word [PIPE_PORTS];
  logic [9:0]   tx_free [PIPE_PORTS];
  logic [3:0]   tx_ready;
  logic [3:0]   tx_token;
  logic         bus_req = 1'b0;
  logic         bus_write = 1'b0;
  logic [15:0]  bus_addr = '0;
  logic [31:0]  bus_wdata = '0;
  logic         bus_ack;
  logic [31:0]  bus_rdata;
  port_events_t rx_events [PIPE_PORTS];
  port_events_t tx_events [PIPE_PORTS];
  pipe_events_t events;
  logic         table_ready;   // connected only where the pipe brings it out
  logic         counter_sweep;
  logic [3:0]   tx_fifo_error = '0;
  logic         integrity_alarm;

  pipe #(.INDEX(INDEX)) dut (.*);

  always #5 clk = ~clk;

  // The resets fall after time 0, before the first clock edge. A reset that is low from the
  // start has no edge, and flops with an asynchronous reset would show their random start
  // values to the checks at the first clock edge.
  initial #1 {rst_n, card_rst_n} = 2'b00;

  beat_t walker_in, patch_out, shifter_out;
  assign walker_in   = dut.walker.in_beat;
  assign patch_out   = dut.patch.out_beat;
  assign shifter_out = dut.shifter.out_beat;

  // BOOKKEEPING
  class offered_frame;
    int         port;
    int         number;        // position among the frames of its port
    int         gap;
    byte        kind;
    logic [7:0] data [$];
    int         start_tick;    // first preamble byte on the wire
    bit         fault;
    bit         early;         // the model takes it as granted before its end
    int         popped;
    int         eop_cycle = -1;
    int         closed_cycle = -1;
    bit         granted;
    bit         granted_early;
    bit         lost;          // cut or discarded by a pulled clock or port reset
  endclass

  class expected_frame;
    logic [7:0]   data [$];
    bit           bad;
    offered_frame source;      // set only on a port that is cut
  endclass

  offered_frame  frames [PIPE_PORTS][$];
  expected_frame expected [PIPE_PORTS][$];
  int            expected_cause [PIPE_PORTS][$];
  byte           expected_action [PIPE_PORTS][$];
  longint        expected_counter [COUNTERS];
  bit            counter_given [COUNTERS];
  longint        observed_counter [COUNTERS];
  longint        sid_packets [int];         // S lines of this pipe by entry
  longint        sid_bytes [int];
  logic [15:0]   write_address [$];
  logic [31:0]   write_data [$];

  string case_path, expect_path, case_name;
  int    cycle = 0;
  int    errors = 0;
  int    notes = 0;
  bit    traffic_on = 1'b0;
  int    traffic_start = 0;
  int    cut_through = CUT_THROUGH_MIN;
  logic [31:0] exc_action = '0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 200) $display("%s pipe %0d cycle %0d: %s", case_name, INDEX, cycle, message);
  endtask

  task automatic note(input string message);
    notes++;
    if (notes <= 20) $display("%s pipe %0d cycle %0d: note: %s", case_name, INDEX, cycle, message);
  endtask

  function automatic string bytes_text(input logic [7:0] data [$]);
    string text;
    text = $sformatf("%0d bytes", data.size());
    for (int i = 0; i < 20 && i < data.size(); i++) text = {text, $sformatf(" %02x", data[i])};
    return text;
  endfunction

  // CASE FILES
  function automatic int hex_digit(byte character);
    if (character >= "0" && character <= "9") return int'(character) - int'("0");
    if (character >= "a" && character <= "f") return int'(character) - int'("a") + 10;
    if (character >= "A" && character <= "F") return int'(character) - int'("A") + 10;
    return -1;
  endfunction

  function automatic void split(input string line, ref string words [$]);
    string word;
    words.delete();
    word = "";
    for (int i = 0; i < line.len(); i++) begin
      byte character;
      character = line.getc(i);
      if (character == "#" && words.size() == 0 && word.len() == 0) return;
      if (character == " " || character == "\t" || character == "\n" || character == "\r") begin
        if (word.len() != 0) words.push_back(word);
        word = "";
      end else begin
        word = {word, string'(character)};
      end
    end
    if (word.len() != 0) words.push_back(word);
  endfunction

  function automatic bit parse_hex(input string text, output longint value);
    value = 0;
    if (text.len() == 0 || text.len() > 15) return 1'b0;
    for (int i = 0; i < text.len(); i++) begin
      int digit;
      digit = hex_digit(text.getc(i));
      if (digit < 0) return 1'b0;
      value = value * 16 + longint'(digit);
    end
    return 1'b1;
  endfunction

  function automatic bit parse_bytes(input string text, ref logic [7:0] data [$]);
    data.delete();
    if (text.len() % 2 != 0) return 1'b0;
    for (int i = 0; i < text.len(); i += 2) begin
      int high, low;
      high = hex_digit(text.getc(i));
      low  = hex_digit(text.getc(i + 1));
      if (high < 0 || low < 0) return 1'b0;
      data.push_back(8'(high * 16 + low));
    end
    return 1'b1;
  endfunction

  function automatic bit own_address(input logic [15:0] address);
    return address[15:12] == OWN_BASE[15:12] || address[15:12] == BROADCAST_BASE[15:12];
  endfunction

  // An O line takes its port down from the stop byte to the back byte, at most once a port.
  byte outage_kind [PIPE_PORTS];     // L or R, zero for none
  int  outage_stop [PIPE_PORTS];
  int  outage_back [PIPE_PORTS];

  task automatic read_case();
    int      fd, number;
    string   line;
    string   words [$];
    longint  value [3];
    int      clock [PIPE_PORTS];
    clock = '{default: 0};
    fd = $fopen(case_path, "r");
    if (fd == 0) $fatal(1, "cannot open %s", case_path);
    number = 0;
    while ($fgets(line, fd) != 0) begin
      number++;
      split(line, words);
      if (words.size() == 0) continue;
      if (words[0] == "W" && words.size() == 3 && parse_hex(words[1], value[0]) && parse_hex(words[2], value[1])) begin
        if (own_address(16'(value[0]))) begin
          write_address.push_back(16'(value[0]));
          write_data.push_back(32'(value[1]));
          if (16'(value[0]) == {OWN_BASE[15:12], PIPE_CUT_THROUGH} || 16'(value[0]) == {BROADCAST_BASE[15:12], PIPE_CUT_THROUGH})
            cut_through = int'(value[1][15:0]) < CUT_THROUGH_MIN ? CUT_THROUGH_MIN : int'(value[1][15:0]);
          if (16'(value[0]) == {OWN_BASE[15:12], PIPE_EXC_ACTION} || 16'(value[0]) == {BROADCAST_BASE[15:12], PIPE_EXC_ACTION})
            exc_action = 32'(value[1]) & 32'h1FE;
        end
      end else if (words[0] == "F" && words.size() == 5 && parse_hex(words[1], value[0]) && parse_hex(words[2], value[1])
                   && words[3].len() == 1 && int'(value[0]) < PORTS) begin
        offered_frame frame;
        frame = new;
        if (!parse_bytes(words[4], frame.data) || frame.data.size() < BEAT_BYTES)
          $fatal(1, "%s:%0d: bad frame bytes", case_path, number);
        frame.kind = words[3].getc(0);
        if (!(frame.kind inside {"G", "B", "E", "S"})) $fatal(1, "%s:%0d: bad kind", case_path, number);
        if (int'(value[0]) / PIPE_PORTS != INDEX) continue;
        frame.port = int'(value[0]) - FIRST_PORT;
        frame.gap  = int'(value[1]);
        frame.fault = frame.kind inside {"B", "E"} || frame.data.size() < MIN_FRAME || frame.data.size() > MAX_FRAME;
        frame.number = frames[frame.port].size();
        frame.start_tick = (clock[frame.port] + frame.gap) * BYTE_TICKS;
        clock[frame.port] += frame.gap + PREAMBLE_BYTES + frame.data.size() + FCS_BYTES;
        frames[frame.port].push_back(frame);
      end else if (words[0] == "O" && words.size() == 5 && parse_hex(words[1], value[0]) && int'(value[0]) < PORTS
                   && (words[2] == "L" || words[2] == "R") && parse_hex(words[3], value[1]) && parse_hex(words[4], value[2])
                   && value[2] > value[1]) begin
        int p;
        if (int'(value[0]) / PIPE_PORTS != INDEX) continue;
        p = int'(value[0]) - FIRST_PORT;
        if (outage_kind[p] != 0) $fatal(1, "%s:%0d: a second outage on port %0d", case_path, number, value[0]);
        outage_kind[p] = words[2].getc(0);
        outage_stop[p] = int'(value[1]);
        outage_back[p] = int'(value[2]);
      end else begin
        $fatal(1, "%s:%0d: cannot parse %s", case_path, number, line);
      end
    end
    $fclose(fd);
    check_outages();
    foreach (frames[p, i])
      frames[p][i].early = frames[p][i].kind != "S" && cut_through < 2047 && frames[p][i].data.size() > cut_through;
  endtask

  task automatic read_expect();
    int      fd, number;
    string   line;
    string   words [$];
    longint  value [4];
    fd = $fopen(expect_path, "r");
    if (fd == 0) $fatal(1, "cannot open %s", expect_path);
    number = 0;
    while ($fgets(line, fd) != 0) begin
      number++;
      split(line, words);
      if (words.size() == 0) continue;
      if (words[0] == "E" && words.size() == 4 && parse_hex(words[1], value[0]) && (words[2] == "G" || words[2] == "B")) begin
        expected_frame frame;
        frame = new;
        if (!parse_bytes(words[3], frame.data)) $fatal(1, "%s:%0d: bad frame bytes", expect_path, number);
        frame.bad = words[2] == "B";
        if (int'(value[0]) >= FIRST_EGRESS && int'(value[0]) < FIRST_EGRESS + PIPE_PORTS)
          expected[int'(value[0]) - FIRST_EGRESS].push_back(frame);
      end else if (words[0] == "X" && words.size() == 5 && parse_hex(words[1], value[0]) && parse_hex(words[2], value[1])
                   && parse_hex(words[3], value[2]) && (words[4] == "D" || words[4] == "F")) begin
        if (int'(value[0]) == INDEX) begin
          if (int'(value[2]) / PIPE_PORTS != INDEX) $fatal(1, "%s:%0d: ingress of another pipe", expect_path, number);
          expected_cause[int'(value[2]) - FIRST_PORT].push_back(int'(value[1]));
          expected_action[int'(value[2]) - FIRST_PORT].push_back(words[4].getc(0));
        end
      end else if (words[0] == "I" && words.size() == 5 && parse_hex(words[1], value[0]) && parse_hex(words[2], value[1])
                   && parse_hex(words[3], value[2]) && parse_hex(words[4], value[3]) && value[0] < 2) begin
        if (int'(value[0]) == INDEX) begin
          integrity_value    = 16'(value[1]);
          integrity_care     = 16'(value[2]);
          corrected_expected = value[3];
        end
      end else if (words[0] == "C" && words.size() == 3 && words[1].atoi() < COUNTERS && parse_hex(words[2], value[1])) begin
        expected_counter[words[1].atoi()] = value[1];
        counter_given[words[1].atoi()] = 1'b1;
      end else if (words[0] == "S" && words.size() == 5 && parse_hex(words[1], value[0]) && parse_hex(words[2], value[1])
                   && parse_hex(words[3], value[2]) && parse_hex(words[4], value[3]) && value[0] < 2
                   && value[1] < longint'(FORMAT_ENTRIES) && value[2] != 0) begin
        if (int'(value[0]) == INDEX) begin
          if (sid_packets.exists(int'(value[1]))) $fatal(1, "%s:%0d: entry %0h given twice", expect_path, number, value[1]);
          sid_packets[int'(value[1])] = value[2];
          sid_bytes[int'(value[1])]   = value[3];
        end
      end else begin
        $fatal(1, "%s:%0d: cannot parse %s", expect_path, number, line);
      end
    end
    $fclose(fd);
  endtask

  // DIRECTED OPTIONS
  // +cut_port, +cut_frame, +cut_word, +cut_mode (lost or ready), +cut_cycles: one port goes down mid-frame.
  // +stop_port, +stop_cycles: one egress does not start frames for a while and fills up.
  // +stop_mask: these egress ports (hex, bit per port) stop for +stop_cycles as +stop_port does.
  // +break_port, +break_frame, +break_mode (sop or long): one frame cannot be continued. With sop it stops
  // after +break_word words and the next frame starts inside it, with long it runs to +break_words words.
  // +store_and_forward: the testbench turns cut-through off.
  // +dead_port, +dead_resets: before the traffic one port loses RXC and the pipe is reset that many times
  // while rx_lost stays high.
  // +overlong_rx_err: the MAC's cut of every overlong frame also carries rx_err, which changes no count.
  // +uncut_mask: the MACs of these ports (hex, bit per port) pass overlong frames whole, with a good eop.
  // +stall_mask, +stall_bytes: these egress ports (hex) start no frame before that byte time of the case.
  // +paths: port buffer paths (cut_close, long_close, underrun, full_drop, drop_long, header_at_grant,
  // header_idle, underrun_write) that must be taken.
  // +inject=POINT,PORT,FRAME,WORD,INDEX,KIND,BIT: PIPE_INJECT flips a bit in frame FRAME of card ingress
  // port PORT, as the model's --inject does. Several injections are separated by slashes.
  // +tx_not_ready=PORT,FRAME: the egress of that frame is not ready while the frame reaches it.
  // +fcs_rx_err: every B frame also carries rx_err, which counts one receive error more.
  // +pause_port, +pause_frame, +pause_word, +pause_cycles: the MAC of one port stops before a word of
  // a frame for a while, so that a frame granted early can underrun.
  int    cut_port = -1;
  int    cut_frame = 0;
  int    cut_word = 4;
  int    cut_cycles = 200;
  string cut_mode = "lost";
  int    cut_release = -1;
  int    stop_port = -1;
  int    stop_cycles = 0;
  logic [7:0] stop_mask = '0;
  int    break_port = -1;
  int    break_frame = 0;
  int    break_word = 4;
  int    break_words = 200;
  string break_mode = "sop";
  int    dead_port = -1;
  int    dead_resets = 3;
  logic [7:0] uncut_mask = '0;
  logic [7:0] stall_mask = '0;
  int    stall_bytes = 0;
  string required_paths = "";
  string inject_text = "";
  int    pause_port = -1;
  int    pause_frame = 0;
  int    pause_word = 170;
  int    pause_cycles = 0;
  string not_ready_text = "";

  // Absolute tick before which an egress of this pipe starts no frame.
  function automatic int stalled_until(input int p);
    int release_tick;
    release_tick = 0;
    if (FIRST_EGRESS + p == stop_port || stop_mask[FIRST_EGRESS + p])
      release_tick = (traffic_start + stop_cycles) * PIPE_TICKS;
    if (stall_mask[FIRST_EGRESS + p]) release_tick = traffic_start * PIPE_TICKS + stall_bytes * BYTE_TICKS;
    return release_tick;
  endfunction

  // INJECTIONS
  // An injection is armed once its point has passed the frame before on the same port, its first
  // word for a first word or a word index and its last word otherwise. The header point follows
  // the buffer's last word, whose commit writes the slot.
  localparam int POINTS      = 6;
  localparam int REFUSE_TAIL = 4;            // cycles from the shifter's eop to the egress write

  class injection;
    int point;
    int port;                                // card ingress port of the frame
    int frame;
    int word;
    int index;
    int kind;
    int bit_number;
    int state;                               // 0 waiting, 1 armed, 2 made
    int armed_cycle;
    int made_cycle;
  endclass

  injection injections [$];
  int       injection_current = 0;
  int       inject_pulses = 0;
  int       point_first [POINTS][PIPE_PORTS];
  int       point_last [POINTS][PIPE_PORTS];
  int       buffer_sops [PIPE_PORTS][$];
  int       buffer_frame [PIPE_PORTS] = '{default: -1};
  int       walker_port = -1;
  int       walker_frame = -1;
  int       shifted_frames [$];              // 4 frame + port of each descriptor in the walker
  int       egress_frames [PIPE_PORTS][$];   // frames the egress will write, by ingress frame number
  int       egress_frame [PIPE_PORTS] = '{default: -1};
  bit       tx_injection [PIPE_PORTS];
  bit       tx_copy_injection [PIPE_PORTS];
  logic [15:0] integrity_value = '0;
  logic [15:0] integrity_care = 16'hFFFF;
  longint   corrected_expected = 0;

  // transmit ports held not ready for one frame each
  int       not_ready_port [$];
  int       not_ready_frame [$];
  bit       refusing [PIPE_PORTS];
  int       refuse_until [PIPE_PORTS];
  int       refused_port = -1;
  int       refused_frames = 0;

  function automatic void split_list(input string text, input byte separator, ref string items [$]);
    string item;
    items.delete();
    item = "";
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text.getc(i) == separator) begin
        if (item.len() != 0) items.push_back(item);
        item = "";
      end else begin
        item = {item, string'(text.getc(i))};
      end
    end
  endfunction

  task automatic read_injections();
    string items [$];
    string fields [$];
    foreach (point_first[k, p]) begin
      point_first[k][p] = -1;
      point_last[k][p]  = -1;
    end
    split_list(inject_text, "/", items);
    foreach (items[k]) begin
      injection item;
      int       p;
      split_list(items[k], ",", fields);
      if (fields.size() != 7 && fields.size() != 8)
        $fatal(1, "+inject item %s is not POINT,PORT,FRAME,WORD,INDEX,KIND,BIT", items[k]);
      item = new;
      item.point      = fields[0].atoi();
      item.port       = fields[1].atoi();
      item.frame      = fields[2].atoi();
      item.word       = fields[3].atoi();
      item.index      = fields[4].atoi();
      item.kind       = fields[5].atoi();
      item.bit_number = fields[6].atoi();
      p = item.port - FIRST_PORT;
      if (item.point < int'(POINT_RX_FIFO) || item.point > int'(POINT_TX_FIFO) || p < 0 || p >= PIPE_PORTS)
        $fatal(1, "+inject item %s: no point or no ingress port of pipe %0d", items[k], INDEX);
      if (item.frame >= frames[p].size() || (item.frame == 0 && k != 0))
        $fatal(1, "+inject item %s: port %0d has no such frame, or frame 0 after the first injection", items[k],
               item.port);
      if (item.point == int'(POINT_TX_FIFO) && item.kind == int'(KIND_COPY)) tx_copy_injection[p] = 1'b1;
      else if (item.point == int'(POINT_TX_FIFO) && item.kind <= int'(KIND_PARITY_ODD)) tx_injection[p] = 1'b1;
      injections.push_back(item);
    end

    split_list(not_ready_text, "/", items);
    foreach (items[k]) begin
      split_list(items[k], ",", fields);
      if (fields.size() != 2 || fields[0].atoi() / PIPE_PORTS != INDEX
          || fields[1].atoi() >= frames[fields[0].atoi() - FIRST_PORT].size())
        $fatal(1, "+tx_not_ready item %s is not PORT,FRAME of a frame of pipe %0d", items[k], INDEX);
      not_ready_port.push_back(fields[0].atoi() - FIRST_PORT);
      not_ready_frame.push_back(fields[1].atoi());
    end
  endtask

  function automatic logic [31:0] inject_value(input injection item);
    inject_t value;
    value            = '0;
    value.armed      = 1'b1;
    value.point      = 3'(item.point);
    value.port       = 2'(item.port - FIRST_PORT);
    value.word       = 2'(item.word);
    value.index      = 8'(item.index);
    value.kind       = 4'(item.kind);
    value.bit_number = 6'(item.bit_number);
    return 32'(value);
  endfunction

  function automatic bit injection_due();
    injection item;
    int       p, point;
    if (injection_current >= injections.size()) return 1'b0;
    item = injections[injection_current];
    if (item.state != 0) return 1'b0;
    if (item.frame == 0) return 1'b1;
    p = item.port - FIRST_PORT;
    point = item.point == int'(POINT_HEADER) ? int'(POINT_BUFFER) : item.point;
    if (item.point != int'(POINT_HEADER) && (item.word == int'(WORD_FIRST) || item.word == int'(WORD_INDEX)))
      return point_first[point][p] >= item.frame - 1;
    return point_last[point][p] >= item.frame - 1;
  endfunction

  // A frame leaving the shifter goes to the egress unless it was dropped or its port is held.
  function automatic void shifted_frame(input descriptor_t descriptor);
    int code, p, frame;
    code = shifted_frames.size() != 0 ? shifted_frames.pop_front() : -1;
    if (code < 0 || descriptor.dropped) return;
    p = code % PIPE_PORTS;
    frame = code / PIPE_PORTS;
    foreach (not_ready_port[k]) begin
      if (not_ready_port[k] == p && not_ready_frame[k] == frame) begin
        refusing[p]     = 1'b1;
        refuse_until[p] = cycle + MAX_BEATS + REFUSE_TAIL;
        refused_port    = p;
        refused_frames++;
        return;
      end
    end
    egress_frames[p].push_back(frame);
  endfunction

  // INGRESS PORT MODELS
  rx_word_t timeline_word [PIPE_PORTS][$];
  int       timeline_tick [PIPE_PORTS][$];
  int       timeline_frame [PIPE_PORTS][$];
  rx_word_t rx_fifo [PIPE_PORTS][$];
  int       rx_fifo_frame [PIPE_PORTS][$];
  int       port_delay [PIPE_PORTS];        // ticks added by holds for S frames
  bit       hold_request [PIPE_PORTS];
  bit       hold_active [PIPE_PORTS];
  int       hold_frame [PIPE_PORTS];
  bit       port_down [PIPE_PORTS];
  bit       port_dead [PIPE_PORTS];
  int       sop_frames [PIPE_PORTS][$];     // frames whose sop went to the pipe, in order

  // OUTAGES FROM THE CASE
  // The MAC writes no word after the stop byte less the bytes that a stopped RXC leaves in its
  // input registers, as the model counts them, and no word of a frame that starts before the
  // port is back. rx_lost rises 91 cycles after the stop (1,042 ns measured at the MAC), or
  // fifo_ready falls 6 cycles after an rx reset, and the port stays down until the back byte.
  localparam int STOP_LAG_BYTES      = 6;
  localparam int LOSS_DETECT_CYCLES  = 91;
  localparam int RESET_DETECT_CYCLES = 6;
  bit outage_stopped [PIPE_PORTS];
  bit outage_down [PIPE_PORTS];

  function automatic void check_outages();
    foreach (frames[p]) begin
      if (outage_kind[p] == 0) continue;
      if (FIRST_PORT + p inside {cut_port, break_port, dead_port})
        $fatal(1, "port %0d: an outage from the case and a directed cut", FIRST_PORT + p);
      foreach (frames[p][i])
        if (frames[p][i].kind == "S") $fatal(1, "port %0d: an outage and an S frame", FIRST_PORT + p);
    end
  endfunction

  task automatic outage_step(input int p, input int now);
    int stop_tick, down_tick;
    if (outage_kind[p] == 0) return;
    stop_tick = (outage_stop[p] - STOP_LAG_BYTES) * BYTE_TICKS + MAC_TICKS;
    down_tick = outage_stop[p] * BYTE_TICKS + MAC_TICKS
                + PIPE_TICKS * (outage_kind[p] == "L" ? LOSS_DETECT_CYCLES : RESET_DETECT_CYCLES);
    if (!outage_stopped[p] && now >= stop_tick) begin
      outage_stopped[p] = 1'b1;
      note($sformatf("port %0d %s at byte %0d, back at byte %0d", FIRST_PORT + p,
                     outage_kind[p] == "L" ? string'("loses RXC") : string'("goes into rx reset"), outage_stop[p],
                     outage_back[p]));
      while (timeline_word[p].size() != 0 && frames[p][timeline_frame[p][0]].start_tick < outage_back[p] * BYTE_TICKS) begin
        offered_frame gone;
        gone = frames[p][timeline_frame[p][0]];
        if (!gone.lost) begin
          gone.lost = 1'b1;
          gone.closed_cycle = cycle;
        end
        void'(timeline_word[p].pop_front());
        void'(timeline_tick[p].pop_front());
        void'(timeline_frame[p].pop_front());
      end
    end
    if (!outage_down[p] && now >= down_tick && now < outage_back[p] * BYTE_TICKS) begin
      outage_down[p] = 1'b1;
      while (rx_fifo[p].size() != 0) begin
        void'(rx_fifo[p].pop_front());
        void'(rx_fifo_frame[p].pop_front());
      end
    end
    if (outage_down[p] && now >= outage_back[p] * BYTE_TICKS) outage_down[p] = 1'b0;
  endtask

  task automatic build_timeline(input int p);
    int shift;
    shift = 0;
    foreach (frames[p][i]) begin
      offered_frame frame;
      int           length, delivered, words, sent, start;
      bit           broken, cut;
      frame = frames[p][i];
      frame.start_tick += shift * BYTE_TICKS;
      length = frame.data.size();
      cut = length > MAX_FRAME && !uncut_mask[FIRST_PORT + p];
      delivered = cut ? MAX_FRAME : length;
      words = (delivered + BEAT_BYTES - 1) / BEAT_BYTES;
      start = frame.start_tick / BYTE_TICKS;
      broken = FIRST_PORT + p == break_port && i == break_frame;
      sent = words;
      if (broken && break_mode == "sop") sent = break_word;

      // An overlong frame carries filler after its data and ends with a good eop word.
      if (broken && break_mode == "long") begin
        words = break_words;
        sent  = break_words;
        delivered = BEAT_BYTES * break_words;
        shift += delivered - length;
      end

      for (int k = 0; k < sent; k++) begin
        rx_word_t word;
        int       known;
        word = '0;
        for (int lane = 0; lane < BEAT_BYTES; lane++)
          if (BEAT_BYTES * k + lane < (broken ? length : delivered))
            word.data[63 - 8 * lane -: 8] = frame.data[BEAT_BYTES * k + lane];
          else if (BEAT_BYTES * k + lane < delivered)
            word.data[63 - 8 * lane -: 8] = 8'(k + lane);
        word.sop = k == 0;
        word.eop = k == words - 1;
        if (word.eop) begin
          word.empty   = 3'(BEAT_BYTES * words - delivered);
          word.fcs_err = frame.kind == "B";
          word.rx_err  = frame.kind == "E" || (cut && $test$plusargs("overlong_rx_err"))
                         || (frame.kind == "B" && $test$plusargs("fcs_rx_err"));
          word.len_err = (length < MIN_FRAME || cut) && !broken;
          known = start + PREAMBLE_BYTES + (cut ? MAX_FRAME + 1 : delivered) + FCS_BYTES;
        end else begin
          known = start + PREAMBLE_BYTES + BEAT_BYTES * (k + 1) + FCS_BYTES;
        end
        if (FIRST_PORT + p == pause_port && i == pause_frame && k >= pause_word) known += pause_bytes();
        word.parity = parity_fold(128'(word));
        timeline_word[p].push_back(word);
        timeline_tick[p].push_back(known * BYTE_TICKS + MAC_TICKS);
        timeline_frame[p].push_back(i);
      end
      if (FIRST_PORT + p == pause_port && i == pause_frame) shift += pause_bytes();
    end
  endtask

  function automatic int pause_bytes();
    return (pause_cycles * PIPE_TICKS + BYTE_TICKS - 1) / BYTE_TICKS;
  endfunction

  function automatic bit all_resolved_before(input int p, input int number);
    for (int i = 0; i < number; i++) begin
      offered_frame frame;
      frame = frames[p][i];
      if (!frame.granted && !(frame.closed_cycle >= 0 && frame.closed_cycle + REWIND_CYCLES < cycle)) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic take_down(input int p);
    int release_tick;
    offered_frame frame;
    frame = frames[p][timeline_frame[p][0]];
    cut_release = cycle + cut_cycles;
    release_tick = (cut_release - traffic_start) * PIPE_TICKS;
    port_down[p] = 1'b1;
    note($sformatf("port %0d %s during frame %0d, back at cycle %0d", FIRST_PORT + p, cut_mode == "lost" ? "loses RXC" : "goes down", frame.number, cut_release));
    while (rx_fifo[p].size() != 0) begin
      void'(rx_fifo[p].pop_front());
      void'(rx_fifo_frame[p].pop_front());
    end
    while (timeline_word[p].size() != 0) begin
      offered_frame gone;
      gone = frames[p][timeline_frame[p][0]];
      if (gone.start_tick + port_delay[p] >= release_tick) break;
      if (!gone.lost) begin
        gone.lost = 1'b1;
        gone.closed_cycle = cycle;
      end
      void'(timeline_word[p].pop_front());
      void'(timeline_tick[p].pop_front());
      void'(timeline_frame[p].pop_front());
    end
  endtask

  always @(posedge clk) begin
    int now;
    now = (cycle - traffic_start) * PIPE_TICKS;
    for (int p = 0; p < PIPE_PORTS; p++) begin
      // pops, as seen before this edge
      if (rx_read[p] && rx_valid[p] && rx_ready[p]) begin
        if (rx_fifo[p].size() == 0) begin
          fail($sformatf("port %0d: read from an empty receive FIFO", FIRST_PORT + p));
        end else begin
          rx_word_t     word;
          offered_frame frame;
          word  = rx_fifo[p].pop_front();
          frame = frames[p][rx_fifo_frame[p].pop_front()];
          frame.popped++;
          if (word.eop) begin
            frame.eop_cycle = cycle;
            if (word.fcs_err || word.len_err || word.rx_err) frame.closed_cycle = cycle;
          end

          // The buffer takes the word that breaks a frame only after the rewind.
          if (FIRST_PORT + p == break_port && break_mode == "sop" && word.sop && frame.number == break_frame + 1)
            frames[p][break_frame].closed_cycle = cycle;
          if (FIRST_PORT + p == break_port && break_mode == "long" && frame.number == break_frame
              && frame.popped == MAX_BEATS)
            frame.closed_cycle = cycle;
          if (uncut_mask[FIRST_PORT + p] && frame.data.size() > BEAT_BYTES * MAX_BEATS && frame.popped == MAX_BEATS)
            frame.closed_cycle = cycle;
          if (word.sop) begin
            sop_frames[p].push_back(frame.number);
            buffer_sops[p].push_back(frame.number);
            point_first[POINT_RX_FIFO][p] = frame.number;
          end
          if (word.eop) point_last[POINT_RX_FIFO][p] = frame.number;
        end
      end

      // port back after a cut
      if (port_down[p] && cycle >= cut_release) port_down[p] = 1'b0;

      // hold for an S frame ends once it is committed
      if (hold_active[p]) begin
        offered_frame held;
        held = frames[p][hold_frame[p]];
        if (held.eop_cycle >= 0 && cycle > held.eop_cycle + 8) begin
          hold_active[p]  = 1'b0;
          hold_request[p] = 1'b0;
        end
      end

      // words arriving from the MAC
      while (traffic_on && !port_down[p] && timeline_word[p].size() != 0 && timeline_tick[p][0] + port_delay[p] <= now) begin
        offered_frame frame;
        frame = frames[p][timeline_frame[p][0]];
        if (timeline_word[p][0].sop && frame.kind == "S" && !(hold_active[p] && hold_frame[p] == frame.number)) begin
          hold_request[p] = 1'b1;
          hold_frame[p]   = frame.number;
          break;
        end
        if (hold_active[p] && hold_frame[p] == frame.number && timeline_word[p][0].sop)
          port_delay[p] += now - (timeline_tick[p][0] + port_delay[p]);
        if (FIRST_PORT + p == cut_port && frame.number == cut_frame && frame.popped + rx_fifo[p].size() == cut_word
            && cut_release < 0) begin
          take_down(p);
          break;
        end
        if (rx_fifo[p].size() == RX_FIFO_WORDS) fail($sformatf("port %0d: receive FIFO overflow", FIRST_PORT + p));
        else begin
          rx_fifo[p].push_back(timeline_word[p][0]);
          rx_fifo_frame[p].push_back(timeline_frame[p][0]);
        end
        void'(timeline_word[p].pop_front());
        void'(timeline_tick[p].pop_front());
        void'(timeline_frame[p].pop_front());
      end
      if (traffic_on) outage_step(p, now);

      rx_ready[p] <= !port_down[p] && !port_dead[p] && !outage_down[p];
      rx_lost[p]  <= (port_down[p] && cut_mode == "lost") || port_dead[p] || (outage_down[p] && outage_kind[p] == "L");
      rx_valid[p] <= rx_fifo[p].size() != 0;
      rx_word[p]  <= rx_fifo[p].size() != 0 ? rx_fifo[p][0] : '0;
    end
  end

  // PORT BUFFER PATHS
  // Each port buffer takes every sop in order, so the frame that a buffer-full drop
  // refuses is the next one whose sop went in. The other counts show which paths a
  // run takes.
  localparam int PATHS = 8;
  localparam string PATH_NAMES [PATHS] = '{"cut_close", "long_close", "underrun", "full_drop", "drop_long",
                                           "header_at_grant", "header_idle", "underrun_write"};
  int path_count [PIPE_PORTS][PATHS];

  for (genvar g = 0; g < PIPE_PORTS; g++) begin : path_probes
    always @(posedge clk) begin
      bit closing, overlong, abort;
      if (rst_n) begin
        closing  = dut.buffers[g].buffer.write_enable && dut.buffers[g].buffer.write_data == dut.buffers[g].buffer.CLOSE_WORD;
        overlong = dut.buffers[g].buffer.event_long;
        abort    = dut.buffers[g].buffer.event_abort;
        if (closing && !overlong) path_count[g][0]++;
        if (closing && overlong) path_count[g][1]++;
        if (dut.buffers[g].buffer.underrun) path_count[g][2]++;
        if (overlong && !abort && dut.buffers[g].buffer.withdraw != 2'd2) path_count[g][4]++;
        if (dut.buffers[g].buffer.grant_header) path_count[g][5]++;
        if (dut.buffers[g].buffer.prefetch) path_count[g][6]++;
        if (dut.buffers[g].buffer.underrun && dut.buffers[g].buffer.granted_now && dut.buffers[g].buffer.word_ready)
          path_count[g][7]++;
        if (dut.buffers[g].buffer.rx_read && dut.buffers[g].buffer.rx_word.sop) begin
          int i;
          i = sop_frames[g].size() != 0 ? sop_frames[g].pop_front() : -1;
          if (dut.buffers[g].buffer.event_full_drop) begin
            path_count[g][3]++;
            if (i < 0) fail($sformatf("port %0d: buffer-full drop of a frame the testbench never sent", FIRST_PORT + g));
            else frames[g][i].closed_cycle = cycle;
          end
        end
      end
    end
  end

  // Buffer input as the injection sees it, and the accounts that must be settled at the end
  int buffer_held [PIPE_PORTS];
  int buffer_committed [PIPE_PORTS];
  int words_reserved [PIPE_PORTS];

  for (genvar g = 0; g < PIPE_PORTS; g++) begin : account_probes
    always @(posedge clk) begin
      if (rst_n && dut.buffers[g].buffer.rx_read) begin
        if (dut.buffers[g].buffer.rx_word.sop) begin
          buffer_frame[g] = buffer_sops[g].size() != 0 ? buffer_sops[g].pop_front() : -1;
          point_first[POINT_BUFFER][g] = buffer_frame[g];
        end
        if (dut.buffers[g].buffer.rx_word.eop) point_last[POINT_BUFFER][g] = buffer_frame[g];
      end
      if (rst_n && dut.buffers[g].buffer.header_double) flush_frames(g, int'(dut.buffers[g].buffer.frames_lost));
      buffer_held[g]      = int'(12'(dut.buffers[g].buffer.write_pointer - dut.buffers[g].buffer.free_pointer));
      buffer_committed[g] = int'(dut.buffers[g].buffer.committed_frames);
      words_reserved[g]   = int'(dut.arbiter.reserved[g]);
    end
  end

  // A header double error loses the committed frames of the port that wait for their grant.
  task automatic flush_frames(input int p, input int lost);
    int flushed;
    flushed = 0;
    note($sformatf("port %0d: header double error, %0d frames lost", FIRST_PORT + p, lost));
    for (int i = grant_pointer[p]; i < frames[p].size() && flushed < lost; i++) begin
      offered_frame frame;
      frame = frames[p][i];
      if (frame.granted || frame.closed_cycle >= 0 || frame.eop_cycle < 0) continue;
      frame.closed_cycle = cycle;
      flushed++;
    end
    if (flushed != lost) fail($sformatf("port %0d: %0d frames lost to a header error, %0d waiting", FIRST_PORT + p, lost,
                                        flushed));
  endtask

  function automatic bit path_required(input string name);
    string item;
    item = "";
    for (int i = 0; i <= required_paths.len(); i++) begin
      if (i == required_paths.len() || required_paths.getc(i) == ",") begin
        if (item == name) return 1'b1;
        item = "";
      end else begin
        item = {item, string'(required_paths.getc(i))};
      end
    end
    return 1'b0;
  endfunction

  task automatic check_paths();
    for (int k = 0; k < PATHS; k++) begin
      int total;
      string counts;
      total = 0;
      counts = "";
      for (int p = 0; p < PIPE_PORTS; p++) begin
        total += path_count[p][k];
        counts = {counts, $sformatf(" %0d", path_count[p][k])};
      end
      $display("%s pipe %0d: port buffer path %s taken%s times by ports %0d to %0d", case_name, INDEX,
               PATH_NAMES[k], counts, FIRST_PORT, FIRST_PORT + PIPE_PORTS - 1);
      if (path_required(PATH_NAMES[k]) && total == 0) fail($sformatf("port buffer path %s never taken", PATH_NAMES[k]));
    end
    for (int i = 0; i < required_paths.len(); ) begin
      string item;
      bit    known;
      item = "";
      while (i < required_paths.len() && required_paths.getc(i) != ",") begin
        item = {item, string'(required_paths.getc(i))};
        i++;
      end
      i++;
      known = 1'b0;
      foreach (PATH_NAMES[k]) if (PATH_NAMES[k] == item) known = 1'b1;
      if (!known) $fatal(1, "+paths names %s, which is not a port buffer path", item);
    end
  endtask

  // EGRESS TX FIFO MODELS
  tx_word_t     tx_fifo [PIPE_PORTS][$];
  int           tx_visible [PIPE_PORTS][$];
  int           token_visible [PIPE_PORTS][$];
  int           words_written [PIPE_PORTS];
  int           words_popped [PIPE_PORTS];
  int           popped_history [PIPE_PORTS][FREE_DELAY];
  int           tokens_issued [PIPE_PORTS];
  int           sops_written [PIPE_PORTS];
  int           eops_written [PIPE_PORTS];
  int           inflight [PIPE_PORTS];
  int           most_words [PIPE_PORTS];
  bit           mac_busy [PIPE_PORTS];
  int           mac_start [PIPE_PORTS];
  int           mac_word [PIPE_PORTS];
  int           mac_idle_from [PIPE_PORTS];
  bit           mac_underrun [PIPE_PORTS];
  bit           frame_open [PIPE_PORTS];
  logic [7:0]   frame_bytes [PIPE_PORTS][$];
  int           frames_absent [PIPE_PORTS];
  int           frames_cut [PIPE_PORTS];
  int           frames_checked = 0;

  // The transmit MAC votes the framing bits with their two copies and checks the parity over
  // bits 71:0. Outside an injection at the TX FIFO, a failing word or a copy that differs is
  // a fault of the pipe.
  bit tx_frame_failed [PIPE_PORTS];
  bit tx_fail_queue [PIPE_PORTS][$];
  int tx_internal_pending [PIPE_PORTS];

  task automatic take_tx_word(input int p, inout tx_word_t word, output bit failing);
    tx_copy_t framing;
    framing = '{sop: word.sop, eop: word.eop, empty: word.empty};
    failing = parity_fold(128'(word[71:0])) != 2'b00;
    if (failing && !tx_injection[p])
      fail($sformatf("egress %0d: TX FIFO word %0d with parity %b over %h", FIRST_EGRESS + p, words_written[p],
                     parity_fold(128'(word[71:0])), word[71:0]));
    if ((word.copy1 != framing || word.copy2 != framing) && !tx_copy_injection[p] && !tx_injection[p])
      fail($sformatf("egress %0d: TX FIFO word %0d framing %b with copies %b %b", FIRST_EGRESS + p, words_written[p],
                     framing, word.copy1, word.copy2));
    framing = (framing & word.copy1) | (framing & word.copy2) | (word.copy1 & word.copy2);
    word.sop   = framing.sop;
    word.eop   = framing.eop;
    word.empty = framing.empty;
  endtask

  function automatic bit same_frame(input logic [7:0] a [$], input logic [7:0] b [$]);
    if (a.size() != b.size()) return 1'b0;
    foreach (a[i]) if (a[i] != b[i]) return 1'b0;
    return 1'b1;
  endfunction

  // A frame lost to a cut may be absent, and the one in progress may leave with err.
  task automatic check_frame(input int p, input bit err);
    logic [7:0] padded [$];
    padded = frame_bytes[p];
    while (padded.size() < MIN_FRAME) padded.push_back(8'h00);
    forever begin
      expected_frame want;
      if (expected[p].size() == 0) begin
        fail($sformatf("egress %0d: unexpected frame %s%s", FIRST_EGRESS + p, err ? "B " : "G ", bytes_text(padded)));
        return;
      end
      want = expected[p].pop_front();
      if (same_frame(want.data, padded) && want.bad == err) begin
        frames_checked++;
        return;
      end
      if (want.source != null) begin
        if (want.source.lost && want.source.popped != 0 && err) begin
          frames_cut[p]++;
          return;
        end
        if (want.source.lost) begin
          frames_absent[p]++;
          continue;
        end
      end
      fail($sformatf("egress %0d: observed %s %s", FIRST_EGRESS + p, err ? "B" : "G", bytes_text(padded)));
      fail($sformatf("egress %0d: expected %s %s", FIRST_EGRESS + p, want.bad ? "B" : "G", bytes_text(want.data)));
      return;
    end
  endtask

  always @(posedge clk) begin
    int now;
    now = cycle * PIPE_TICKS;
    for (int p = 0; p < PIPE_PORTS; p++) begin
      // a token must come no later than its frame's last word
      if (tokens_issued[p] < eops_written[p])
        fail($sformatf("egress %0d: frame %0d ended without its start token", FIRST_EGRESS + p, eops_written[p]));

      // writes
      if (tx_wr_en[p]) begin
        tx_word_t word;
        bit       failing;
        word = tx_word[p];
        if (!tx_ready[p]) fail($sformatf("egress %0d: write while tx_ready is low", FIRST_EGRESS + p));
        take_tx_word(p, word, failing);
        if (tx_fifo[p].size() == TX_FIFO_WORDS) begin
          fail($sformatf("egress %0d: TX FIFO overflow", FIRST_EGRESS + p));
        end else begin
          tx_fifo[p].push_back(word);
          tx_fail_queue[p].push_back(failing);
          tx_visible[p].push_back(now + CROSSING_TICKS);
          words_written[p]++;
          if (tx_fifo[p].size() > most_words[p]) most_words[p] = tx_fifo[p].size();
        end
        if (word.sop) begin
          if (frame_open[p]) fail($sformatf("egress %0d: sop inside a frame", FIRST_EGRESS + p));
          frame_open[p] = 1'b1;
          frame_bytes[p].delete();
          sops_written[p]++;
          tx_frame_failed[p] = 1'b0;
          egress_frame[p] = egress_frames[p].size() != 0 ? egress_frames[p].pop_front() : -1;
          point_first[POINT_TX_FIFO][p] = egress_frame[p];
        end else if (!frame_open[p]) begin
          fail($sformatf("egress %0d: word outside a frame", FIRST_EGRESS + p));
        end
        for (int lane = 0; lane < (word.eop ? BEAT_BYTES - int'(word.empty) : BEAT_BYTES); lane++)
          frame_bytes[p].push_back(word.data[63 - 8 * lane -: 8]);
        tx_frame_failed[p] |= failing;
        if (word.eop && frame_open[p]) begin
          frame_open[p] = 1'b0;
          eops_written[p]++;
          inflight[p]--;
          point_last[POINT_TX_FIFO][p] = egress_frame[p];
          check_frame(p, word.err || tx_frame_failed[p]);
        end
      end

      // start tokens
      if (tx_token[p]) begin
        tokens_issued[p]++;
        token_visible[p].push_back(now + CROSSING_TICKS);
        if (tokens_issued[p] > sops_written[p])
          fail($sformatf("egress %0d: start token ahead of its frame", FIRST_EGRESS + p));
      end

      // transmit MAC at line rate
      forever begin
        if (!mac_busy[p]) begin
          int start;
          if (tx_fifo[p].size() == 0 || token_visible[p].size() == 0) break;
          if (now < stalled_until(p)) break;
          if (!tx_fifo[p][0].sop) begin
            fail($sformatf("egress %0d: TX FIFO head is not a frame start", FIRST_EGRESS + p));
            void'(tx_fifo[p].pop_front());
            void'(tx_visible[p].pop_front());
            if (tx_fail_queue[p].pop_front()) tx_internal_pending[p]++;
            words_popped[p]++;
            continue;
          end
          if (!tx_fifo[p][0].eop && tx_fifo[p].size() < 2) break;
          start = mac_idle_from[p];
          if (token_visible[p][0] > start) start = token_visible[p][0];
          if (tx_visible[p][0] > start) start = tx_visible[p][0];
          if (!tx_fifo[p][0].eop && tx_visible[p][1] > start) start = tx_visible[p][1];
          if (start < stalled_until(p)) start = stalled_until(p);
          start = (start + BYTE_TICKS - 1) / BYTE_TICKS * BYTE_TICKS;
          if (start > now) break;
          void'(token_visible[p].pop_front());
          mac_busy[p]     = 1'b1;
          mac_start[p]    = start;
          mac_word[p]     = 0;
          mac_underrun[p] = 1'b0;
        end else begin
          int       need;
          tx_word_t word;
          need = mac_word[p] == 0 ? mac_start[p]
                 : mac_start[p] + BYTE_TICKS * (PREAMBLE_BYTES + BEAT_BYTES * mac_word[p] - 1);
          if (need > now) break;
          if (tx_fifo[p].size() == 0 || tx_visible[p][0] > need) begin
            if (!mac_underrun[p])
              fail($sformatf("egress %0d: underrun at word %0d of frame %0d", FIRST_EGRESS + p, mac_word[p], eops_written[p]));
            mac_underrun[p] = 1'b1;
            if (tx_fifo[p].size() == 0) break;
            mac_start[p] += tx_visible[p][0] - need;
            continue;
          end
          word = tx_fifo[p].pop_front();
          void'(tx_visible[p].pop_front());
          words_popped[p]++;
          if (tx_fail_queue[p].pop_front()) tx_internal_pending[p]++;
          if (word.eop) begin
            int length;
            length = BEAT_BYTES * (mac_word[p] + 1) - int'(word.empty);
            if (length < MIN_FRAME) length = MIN_FRAME;
            mac_idle_from[p] = mac_start[p] + BYTE_TICKS * (PREAMBLE_BYTES + length + FCS_BYTES + GAP_BYTES);
            mac_busy[p] = 1'b0;
          end else begin
            mac_word[p]++;
          end
        end
      end

      // free words as the write side sees them
      for (int i = FREE_DELAY - 1; i > 0; i--) popped_history[p][i] = popped_history[p][i - 1];
      popped_history[p][0] = words_popped[p];
      tx_free[p]  <= 10'(TX_FIFO_WORDS - (words_written[p] - popped_history[p][FREE_DELAY - 1]));
      tx_ready[p] <= !hold_active[p] && !refusing[p];

      // the MAC's failed checks, one pipe-domain pulse each
      tx_fifo_error[p] <= tx_internal_pending[p] != 0;
      if (tx_internal_pending[p] != 0) begin
        tx_internal_pending[p]--;
        observed_counter[CNT_PORT_STRIDE * (FIRST_EGRESS + p) + CNT_INTERNAL]++;
      end
    end
  end

  // HOLD FOR S FRAMES
  // An S frame must not be granted before its end. Its egress is taken out of
  // reset only after its eop, and it goes into reset only when nothing is queued
  // or in flight for it, so no other frame is touched.
  always @(posedge clk) begin
    for (int p = 0; p < PIPE_PORTS; p++)
      if (hold_request[p] && !hold_active[p] && rx_fifo[p].size() == 0 && all_resolved_before(p, hold_frame[p])
          && inflight[p] == 0 && tx_fifo[p].size() == 0 && !mac_busy[p])
        hold_active[p] = 1'b1;
  end

  // WALKER INPUT: GRANTS, GAPS AND IDLE CYCLES
  int  descriptor_cycle [$];
  int  patch_ingress = 0;
  bit  walker_busy = 1'b0;
  int  last_eop = 0;
  bit  gap_reported = 1'b0;
  int  eligible_since [PIPE_PORTS];
  int  grant_pointer [PIPE_PORTS];
  int  most_latency = 0;
  int  early_differs = 0;

  function automatic int head_frame(input int p);
    for (int i = grant_pointer[p]; i < frames[p].size(); i++) begin
      offered_frame frame;
      frame = frames[p][i];
      if (frame.granted) continue;
      if (frame.closed_cycle >= 0 && frame.closed_cycle + REWIND_CYCLES < cycle) continue;
      return i;
    end
    return -1;
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      // descriptor into the walker
      if (walker_in.valid && walker_in.desc) begin
        descriptor_t  descriptor;
        int           p, i;
        descriptor = walker_in.data;
        p = int'(descriptor.ingress) - FIRST_PORT;
        walker_frame = -1;
        if (walker_busy) fail("descriptor inside a frame at the walker");
        if (p < 0 || p >= PIPE_PORTS) begin
          fail($sformatf("descriptor with ingress %0d", descriptor.ingress));
        end else begin
          if (int'(descriptor.egress) != FIRST_EGRESS + p) fail($sformatf("descriptor with egress %0d", descriptor.egress));
          i = head_frame(p);
          if (i < 0) begin
            fail($sformatf("grant on port %0d with no frame offered", FIRST_PORT + p));
          end else begin
            offered_frame frame;
            frame = frames[p][i];
            walker_frame = i;
            frame.granted = 1'b1;
            frame.granted_early = descriptor.early;
            grant_pointer[p] = i + 1;
            if (!descriptor.early && (!descriptor.length_valid
                || int'(descriptor.length) != (frame.data.size() > MAX_FRAME ? MAX_FRAME : frame.data.size())))
              fail($sformatf("port %0d frame %0d: descriptor length %0d", FIRST_PORT + p, frame.number, descriptor.length));
          end
          inflight[p]++;
        end
        walker_port = p >= 0 && p < PIPE_PORTS ? p : -1;
        shifted_frames.push_back(walker_port >= 0 && walker_frame >= 0 ? PIPE_PORTS * walker_frame + walker_port : -1);
        descriptor_cycle.push_back(cycle);
        walker_busy  = 1'b1;
        gap_reported = 1'b0;
      end else if (walker_in.valid) begin
        if (!walker_busy) fail("data beat outside a frame at the walker");
        if (walker_port >= 0 && walker_in.sop) point_first[POINT_WALKER][walker_port] = walker_frame;
        if (walker_port >= 0 && walker_in.eop) point_last[POINT_WALKER][walker_port] = walker_frame;
        if (walker_in.eop) begin
          walker_busy = 1'b0;
          last_eop = cycle;
        end
      end else if (walker_busy) begin
        fail("bubble inside a frame at the walker");
      end

      // at most one idle cycle per grant while a frame waits
      for (int p = 0; p < PIPE_PORTS; p++) begin
        int  i;
        bit  eligible;
        i = head_frame(p);
        eligible = 1'b0;
        if (i >= 0) begin
          offered_frame frame;
          frame = frames[p][i];
          eligible = frame.closed_cycle < 0 && !frame.lost
                     && ((frame.eop_cycle >= 0)
                         || (cut_through < 2047 && frame.kind != "S" && frame.popped * BEAT_BYTES >= cut_through))
                     && tx_ready[p] && !hold_active[p]
                     && int'(tx_free[p]) - TX_RESERVE * inflight[p] >= TX_RESERVE;
        end
        if (!eligible) eligible_since[p] = -1;
        else if (eligible_since[p] < 0) eligible_since[p] = cycle;
        if (traffic_on && !walker_busy && !walker_in.valid && cycle >= last_eop + 2 && !gap_reported
            && eligible_since[p] >= 0 && cycle - eligible_since[p] >= GRANT_SLACK) begin
          fail($sformatf("walker idle while port %0d has waited since cycle %0d", FIRST_PORT + p, eligible_since[p]));
          gap_reported = 1'b1;
        end
      end

      // latency from the walker input to the shifter output
      if (shifter_out.valid && shifter_out.desc) begin
        descriptor_t descriptor;
        descriptor = shifter_out.data;
        if (descriptor_cycle.size() == 0) begin
          fail("descriptor out of the shifter that never entered the walker");
        end else begin
          int latency;
          latency = cycle - descriptor_cycle.pop_front();
          if (latency > most_latency) most_latency = latency;
          if (latency > MAX_PIPE_LATENCY)
            fail($sformatf("port %0d: %0d cycles from the walker to the shifter", descriptor.ingress, latency));
        end
        if (descriptor.dropped && int'(descriptor.egress) >= FIRST_EGRESS && int'(descriptor.egress) < FIRST_EGRESS + PIPE_PORTS)
          inflight[int'(descriptor.egress) - FIRST_EGRESS]--;
        shifted_frame(descriptor);
      end else if (shifter_out.valid && shifter_out.eop && refused_port >= 0) begin
        refuse_until[refused_port] = cycle + REFUSE_TAIL;
        inflight[refused_port]--;
        refused_port = -1;
      end
      for (int p = 0; p < PIPE_PORTS; p++)
        if (refusing[p] && refused_port != p && cycle >= refuse_until[p]) refusing[p] = 1'b0;

      // exceptions, attributed to the frame leaving the patch stage
      if (patch_out.valid && patch_out.desc) begin
        descriptor_t descriptor;
        descriptor = patch_out.data;
        patch_ingress = int'(descriptor.ingress) - FIRST_PORT;
      end
      if (events.frame && events.cause != CAUSE_NONE) begin
        int  cause;
        byte action;
        cause = int'(events.cause);
        if (cause >= CAUSES) fail($sformatf("outcome with cause %0d", cause));
        action = events.dropped ? "D" : "F";
        if (patch_ingress < 0 || patch_ingress >= PIPE_PORTS) begin
          fail($sformatf("exception %0d for ingress %0d", cause, patch_ingress));
        end else if (expected_cause[patch_ingress].size() == 0) begin
          fail($sformatf("port %0d: unexpected exception %0d %s", FIRST_PORT + patch_ingress, cause, action));
        end else begin
          int  want_cause;
          byte want_action;
          want_cause  = expected_cause[patch_ingress].pop_front();
          want_action = expected_action[patch_ingress].pop_front();
          if (want_cause != cause || want_action != action)
            fail($sformatf("port %0d: exception %0d %s, expected %0d %s", FIRST_PORT + patch_ingress, cause, action,
                           want_cause, want_action));
        end
      end else if (events.frame && events.dropped) begin
        fail("dropped without a cause");
      end
      if (!events.frame && (events.rewritten || events.dropped || events.cause != CAUSE_NONE || events.psp))
        fail("outcome fields without a frame");
    end
  end

  // STATISTICS EVENTS
  task automatic count(input int index, input bit event_bit, input longint amount = 1);
    if (event_bit) observed_counter[index] += amount;
  endtask

  always @(posedge clk) begin
    if (rst_n) begin
      for (int p = 0; p < PIPE_PORTS; p++) begin
        int rx_base, tx_base;
        rx_base = CNT_PORT_STRIDE * (FIRST_PORT + p);
        tx_base = CNT_PORT_STRIDE * (FIRST_EGRESS + p);
        count(rx_base + CNT_RX_FRAMES,     rx_events[p].rx_frame);
        count(rx_base + CNT_RX_BYTES,      rx_events[p].rx_frame, longint'(rx_events[p].rx_bytes));
        count(rx_base + CNT_RX_FCS_ERRORS, rx_events[p].rx_fcs_error);
        count(rx_base + CNT_RX_LEN_ERRORS, rx_events[p].rx_length_error);
        count(rx_base + CNT_RX_ERRORS,     rx_events[p].rx_error);
        count(rx_base + CNT_RX_FULL_DROPS, rx_events[p].rx_full_drop);
        count(rx_base + CNT_RX_CLOCK_LOSS, rx_events[p].rx_clock_loss);
        count(rx_base + CNT_RX_ABORTED,    rx_events[p].rx_aborted);
        count(rx_base + CNT_INTERNAL,      rx_events[p].internal_error);
        count(tx_base + CNT_TX_FRAMES,     tx_events[p].tx_frame);
        count(tx_base + CNT_TX_BYTES,      tx_events[p].tx_frame, longint'(tx_events[p].tx_bytes));
        count(tx_base + CNT_TX_ERRORS,     tx_events[p].tx_error);
      end
      // pipe counters by the counter table of the interface
      count(PIPE_COUNTERS + CNT_PASSED,          events.frame && !events.rewritten && events.cause == CAUSE_NONE);
      for (int c = 1; c < CAUSES; c++) count(PIPE_COUNTERS + c, events.frame && int'(events.cause) == c);
      count(PIPE_COUNTERS + CNT_NEXT_CSID,       events.frame && events.rewritten && events.flavor == FLAVOR_NEXT);
      count(PIPE_COUNTERS + CNT_REPLACE_CSID,    events.frame && events.rewritten && events.flavor == FLAVOR_REPLACE);
      count(PIPE_COUNTERS + CNT_PSP,             events.frame && events.psp);
      count(PIPE_COUNTERS + CNT_ECC_CORRECTED,   events.ecc_corrected);
      count(PIPE_COUNTERS + CNT_PIPE_INTERNAL,   events.internal_errors != '0, longint'(events.internal_errors));
      count(PIPE_COUNTERS + CNT_EXC_FORWARDED,   events.frame && !events.dropped && events.cause != CAUSE_NONE);
      count(PIPE_COUNTERS + CNT_EXC_DROPPED,     events.frame && events.dropped);
      count(PIPE_COUNTERS + CNT_NEXT_DROPPED,    events.frame && events.dropped && events.flavor_known
                                                 && events.flavor == FLAVOR_NEXT);
      count(PIPE_COUNTERS + CNT_REPLACE_DROPPED, events.frame && events.dropped && events.flavor_known
                                                 && events.flavor == FLAVOR_REPLACE);
    end
  end

  // UPDATE RECORD SPACING
  int update_edge = 0;
  int last_update = 0;
  int updates_seen = 0;
  int closest_update = 0;

  always @(posedge clk) begin
    int since;
    update_edge++;
    if (dut.count_update.valid) begin
      since = update_edge - last_update;
      if (updates_seen != 0 && since < UPDATE_SPACING)
        fail($sformatf("update record of entry %03h %0d cycles after the one before, the minimum is %0d",
                       dut.count_update.entry, since, UPDATE_SPACING));
      if (updates_seen != 0 && (closest_update == 0 || since < closest_update)) closest_update = since;
      last_update = update_edge;
      updates_seen++;
    end
  end

  // COUNTS PER LOCAL SID
  localparam int SAMPLE_ENTRIES = 16;
  int sid_checked = 0;
  int sid_untouched = 0;

  task automatic read_sid_count(input int entry, input logic [1:0] operation, output longint packets,
                                output longint octets);
    logic [31:0] command, value, low, high;
    command = {14'd0, operation, 4'd0, 12'(entry)};
    bus_access(1'b1, {OWN_BASE[15:12], PIPE_CNT_COMMAND}, command, value);
    bus_access(1'b0, {OWN_BASE[15:12], PIPE_CNT_COMMAND}, '0, value);
    if (value != command) fail($sformatf("PIPE_CNT_COMMAND reads %h after writing %h", value, command));
    bus_access(1'b0, {OWN_BASE[15:12], PIPE_CNT_PACKETS}, '0, value);
    bus_access(1'b0, {OWN_BASE[15:12], PIPE_CNT_BYTES}, '0, low);
    bus_access(1'b0, {OWN_BASE[15:12], PIPE_CNT_BYTES_HIGH}, '0, high);
    if (high[31:8] != '0) fail($sformatf("PIPE_CNT_BYTES_HIGH reads %h for entry %03h", high, entry));
    packets = longint'(value);
    octets  = longint'({high[7:0], low});
  endtask

  // Each entry of the S lines is read with read-and-clear and then read again, which must give
  // zero. The untouched sample takes the neighbours of those entries, to catch a wrong address,
  // and entries spread over the table.
  task automatic check_sid_counts();
    int     sample [$];
    longint packets, octets, total;
    total = 0;
    foreach (sid_packets[entry]) begin
      total += sid_packets[entry];
      for (int side = -1; side <= 1; side += 2)
        if (entry + side >= 0 && entry + side < FORMAT_ENTRIES && !sid_packets.exists(entry + side)
            && !(entry + side inside {sample}))
          sample.push_back(entry + side);
    end
    for (int k = 0, spread = 0; spread < SAMPLE_ENTRIES; k++) begin
      int entry;
      entry = (k * 257 + FORMAT_ENTRIES - 1) % FORMAT_ENTRIES;
      if (sid_packets.exists(entry) || entry inside {sample}) continue;
      sample.push_back(entry);
      spread++;
    end
    if (longint'(updates_seen) != total)
      fail($sformatf("%0d update records, expected %0d counted frames", updates_seen, total));

    foreach (sid_packets[entry]) begin
      read_sid_count(entry, CNT_OP_READ_CLEAR, packets, octets);
      if (packets != sid_packets[entry] || octets != sid_bytes[entry])
        fail($sformatf("entry %03h: observed %0d packets %0d bytes, expected %0d packets %0d bytes", entry,
                       packets, octets, sid_packets[entry], sid_bytes[entry]));
      read_sid_count(entry, CNT_OP_READ, packets, octets);
      if (packets != 0 || octets != 0)
        fail($sformatf("entry %03h: %0d packets %0d bytes left after read-and-clear", entry, packets, octets));
      sid_checked++;
    end
    foreach (sample[i]) begin
      read_sid_count(sample[i], CNT_OP_READ_CLEAR, packets, octets);
      if (packets != 0 || octets != 0)
        fail($sformatf("untouched entry %03h: observed %0d packets %0d bytes", sample[i], packets, octets));
      sid_untouched++;
    end
    $display("%s pipe %0d: %0d entries counted as the model and %0d untouched entries zero, %0d update records, closest %0d cycles apart",
             case_name, INDEX, sid_checked, sid_untouched, updates_seen, closest_update);
  endtask

  // REGISTER BUS
  int bus_pending = 0;

  always @(posedge clk) begin
    if (bus_ack && bus_pending == 0) fail("bus_ack without a request");
    if (!bus_ack && bus_rdata != '0) fail("bus_rdata not zero without bus_ack");
  end

  task automatic bus_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] value);
    bit acked;
    bus_req   = 1'b1;
    bus_write = write;
    bus_addr  = address;
    bus_wdata = data;
    bus_pending++;
    @(negedge clk);
    bus_req = 1'b0;
    acked   = 1'b0;
    value   = '0;
    for (int i = 0; i < 16 && !acked; i++) begin
      if (bus_ack) begin
        acked = 1'b1;
        value = bus_rdata;
      end
      @(negedge clk);
    end
    @(negedge clk);
    if (bus_ack) fail($sformatf("bus_ack longer than one cycle at %h", address));
    bus_pending--;
    if (!acked) fail($sformatf("no bus_ack for %s at %h", write ? "write" : "read", address));
  endtask

  task automatic expect_register(input logic [11:0] offset, input logic [31:0] mask, input logic [31:0] want,
                                 input string what);
    logic [31:0] value;
    bus_access(1'b0, {OWN_BASE[15:12], offset}, '0, value);
    if ((value & mask) != want) fail($sformatf("%s reads %h, expected %h", what, value & mask, want));
  endtask

  // INJECTION REGISTER AND INTEGRITY STATUS
  // The injection counts as armed before the write, since the flip can come in the cycles
  // that the bus access takes to return.
  task automatic arm_injection();
    injection    item;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0] value;
    /* verilator lint_on UNUSEDSIGNAL */
    item = injections[injection_current];
    item.state = 1;
    item.armed_cycle = cycle;
    bus_access(1'b1, {OWN_BASE[15:12], PIPE_INJECT}, inject_value(item), value);
  endtask

  always @(posedge clk) begin
    if (rst_n && dut.inject_done) begin
      inject_pulses++;
      if (injection_current < injections.size() && injections[injection_current].state == 1) begin
        injection_made(injections[injection_current]);
        injections[injection_current].state = 2;
        injections[injection_current].made_cycle = cycle;
        injection_current++;
      end else begin
        fail("inject_done with no injection armed");
      end
    end
  end

  // A failing receive FIFO word ends its frame in the buffer, as a bad end does.
  function automatic void injection_made(input injection item);
    offered_frame frame;
    if (item.point != int'(POINT_RX_FIFO) || item.kind inside {int'(KIND_VALID), int'(KIND_DESC)} || item.kind > int'(KIND_PARITY_ODD))
      return;
    frame = frames[item.port - FIRST_PORT][item.frame];
    if (frame.closed_cycle < 0) frame.closed_cycle = cycle;
  endfunction

  task automatic check_injections();
    logic [31:0] value;
    bus_access(1'b0, {OWN_BASE[15:12], PIPE_INJECT}, '0, value);
    if (value[31]) fail($sformatf("PIPE_INJECT still armed at the end: %h", value));
    foreach (injections[k]) begin
      injection item;
      item = injections[k];
      if (item.state != 2)
        fail($sformatf("injection %0d at point %0d, port %0d frame %0d was never made", k, item.point, item.port,
                       item.frame));
      else
        $display("%s pipe %0d: injection %0d at point %0d, port %0d frame %0d word %0d kind %0d bit %0d armed at cycle %0d, made at cycle %0d",
                 case_name, INDEX, k, item.point, item.port, item.frame, item.word, item.kind, item.bit_number,
                 item.armed_cycle, item.made_cycle);
    end
    if (inject_pulses != injections.size())
      fail($sformatf("%0d inject_done pulses for %0d injections", inject_pulses, injections.size()));
    if (refused_frames != not_ready_port.size())
      fail($sformatf("%0d of %0d frames met a transmit port that was not ready", refused_frames, not_ready_port.size()));
  endtask

  task automatic check_integrity();
    logic [31:0] value, corrected;
    bus_access(1'b0, {OWN_BASE[15:12], PIPE_INTEGRITY}, '0, value);
    bus_access(1'b0, {OWN_BASE[15:12], PIPE_HEADER_CORRECTED}, '0, corrected);
    $display("%s pipe %0d: PIPE_INTEGRITY %h, PIPE_HEADER_CORRECTED %0d, expected %h under %h and %0d", case_name, INDEX,
             value, corrected, integrity_value, integrity_care, corrected_expected);
    if (((value[15:0] ^ integrity_value) & integrity_care) != '0 || value[31:16] != '0)
      fail($sformatf("PIPE_INTEGRITY reads %h, expected %h under %h", value, integrity_value, integrity_care));
    if (longint'(corrected) != corrected_expected)
      fail($sformatf("PIPE_HEADER_CORRECTED reads %0d, expected %0d", corrected, corrected_expected));
    if (integrity_alarm != |value[4:0]) fail($sformatf("integrity_alarm %b with PIPE_INTEGRITY %h", integrity_alarm, value));

    // write one to clear
    if (value[4:0] != '0) begin
      bus_access(1'b1, {OWN_BASE[15:12], PIPE_INTEGRITY}, 32'h1F, value);
      bus_access(1'b0, {OWN_BASE[15:12], PIPE_INTEGRITY}, '0, value);
      if (value != '0) fail($sformatf("PIPE_INTEGRITY reads %h after writing ones", value));
      if (integrity_alarm) fail("integrity_alarm high after PIPE_INTEGRITY was cleared");
    end
    if (corrected != '0) begin
      bus_access(1'b1, {OWN_BASE[15:12], PIPE_HEADER_CORRECTED}, '0, value);
      bus_access(1'b0, {OWN_BASE[15:12], PIPE_HEADER_CORRECTED}, '0, value);
      if (value != '0) fail($sformatf("PIPE_HEADER_CORRECTED reads %0d after a write", value));
    end
  endtask

  // With the traffic drained, every port's buffer is empty and its reservation and start tokens
  // are settled, whatever was injected.
  task automatic check_accounts();
    for (int p = 0; p < PIPE_PORTS; p++) begin
      if (buffer_held[p] != 0 || buffer_committed[p] != 0)
        fail($sformatf("port %0d: %0d buffer words and %0d committed frames left", FIRST_PORT + p, buffer_held[p],
                       buffer_committed[p]));
      if (words_reserved[p] != 0)
        fail($sformatf("egress %0d: %0d TX FIFO words still reserved", FIRST_EGRESS + p, words_reserved[p]));
      if (token_visible[p].size() != 0 || tokens_issued[p] != sops_written[p])
        fail($sformatf("egress %0d: %0d start tokens for %0d frames, %0d not taken", FIRST_EGRESS + p,
                       tokens_issued[p], sops_written[p], token_visible[p].size()));
    end
  endtask

  // SEQUENCE
  int activity = 0;

  always @(posedge clk) begin
    if (rst_n) cycle++;
    if ((walker_in.valid || tx_wr_en != '0 || (rx_read & rx_valid) != '0) && traffic_on) activity = cycle;
  end

  function automatic bit all_done();
    for (int p = 0; p < PIPE_PORTS; p++)
      if (timeline_word[p].size() != 0 || rx_fifo[p].size() != 0 || tx_fifo[p].size() != 0 || mac_busy[p]
          || hold_request[p] || head_frame(p) >= 0)
        return 1'b0;
    return cycle > activity + QUIET_CYCLES;
  endfunction

  task automatic adjust_for_cut();
    int     p, egress_counters;
    longint lost, lost_bytes, rewound;
    p = cut_port - FIRST_PORT;
    egress_counters = CNT_PORT_STRIDE * (FIRST_EGRESS + p);
    lost = 0;
    lost_bytes = 0;
    rewound = 0;
    foreach (frames[p][i])
      if (frames[p][i].lost) begin
        lost++;
        lost_bytes += longint'(frames[p][i].data.size());
        if (frames[p][i].popped != 0 && !frames[p][i].granted) rewound++;
      end
    expected_counter[CNT_PORT_STRIDE * cut_port + CNT_RX_FRAMES] -= lost;
    expected_counter[CNT_PORT_STRIDE * cut_port + CNT_RX_BYTES]  -= lost_bytes;
    expected_counter[CNT_PORT_STRIDE * cut_port + CNT_RX_CLOCK_LOSS] += cut_mode == "lost" ? 64'd1 : 64'd0;
    expected_counter[CNT_PORT_STRIDE * cut_port + CNT_RX_ERRORS]  += rewound;
    expected_counter[CNT_PORT_STRIDE * cut_port + CNT_RX_ABORTED] += longint'(frames_cut[p]);
    expected_counter[egress_counters + CNT_TX_FRAMES] -= lost;
    expected_counter[egress_counters + CNT_TX_BYTES]  -= lost_bytes;
    expected_counter[egress_counters + CNT_TX_ERRORS] += longint'(frames_cut[p]);
    expected_counter[PIPE_COUNTERS + CNT_PASSED]      -= longint'(frames_absent[p]);
    $display("%s pipe %0d: port %0d lost %0d frames, %0d absent, %0d rewound, %0d cut with err", case_name, INDEX,
             cut_port, lost, frames_absent[p], rewound, frames_cut[p]);
    if (lost == 0) fail("the cut never happened");
  endtask

  // The broken frame is rewound under one count, a receive error when a sop word
  // cuts it and a length error when it runs past its 191st word. The rest of an
  // overlong frame moves no counter, whatever its eop word says.
  task automatic adjust_for_break();
    int           p, rx_counters, egress_counters;
    offered_frame frame, next;
    longint       length;
    p = break_port - FIRST_PORT;
    rx_counters = CNT_PORT_STRIDE * break_port;
    egress_counters = CNT_PORT_STRIDE * (FIRST_EGRESS + p);
    frame = frames[p][break_frame];
    next = frames[p][break_frame + 1];
    length = longint'(frame.data.size());
    expected_counter[rx_counters + CNT_RX_FRAMES] -= 1;
    expected_counter[rx_counters + CNT_RX_BYTES]  -= length;
    if (break_mode == "long") expected_counter[rx_counters + CNT_RX_LEN_ERRORS] += 1;
    else                      expected_counter[rx_counters + CNT_RX_ERRORS] += 1;
    expected_counter[egress_counters + CNT_TX_FRAMES] -= 1;
    expected_counter[egress_counters + CNT_TX_BYTES]  -= length;
    expected_counter[PIPE_COUNTERS + CNT_PASSED]      -= 1;
    $display("%s pipe %0d: port %0d frame %0d broken (%s) after %0d words, %0d absent, next frame granted %0b",
             case_name, INDEX, break_port, break_frame, break_mode, frame.popped, frames_absent[p], next.granted);
    if (frame.granted) fail($sformatf("port %0d: broken frame %0d was granted", break_port, break_frame));
    if (frame.closed_cycle < 0) fail($sformatf("port %0d: broken frame %0d never reached its break", break_port, break_frame));
    if (frames_absent[p] != 1 || frames_cut[p] != 0)
      fail($sformatf("egress %0d: %0d frames absent and %0d cut, the broken frame alone expected absent",
                     FIRST_EGRESS + p, frames_absent[p], frames_cut[p]));
    if (!next.granted) fail($sformatf("port %0d: frame %0d after the broken one was never granted", break_port,
                                      break_frame + 1));
  endtask

  // A paused frame that underruns leaves with its close beat and counts as aborted on its
  // port and as a transmit error on its egress. Its eop, when it comes, still counts it as
  // received.
  task automatic adjust_for_pause();
    int     p, egress_counters;
    longint length;
    p = pause_port - FIRST_PORT;
    egress_counters = CNT_PORT_STRIDE * (FIRST_EGRESS + p);
    length = longint'(frames[p][pause_frame].data.size());
    $display("%s pipe %0d: port %0d frame %0d paused %0d cycles before word %0d, %0d underruns, %0d left with err",
             case_name, INDEX, pause_port, pause_frame, pause_cycles, pause_word, path_count[p][2], frames_cut[p]);
    if (frames_cut[p] != (path_count[p][2] != 0 ? 1 : 0) || frames_absent[p] != 0)
      fail($sformatf("egress %0d: %0d frames cut and %0d absent after %0d underruns", FIRST_EGRESS + p, frames_cut[p],
                     frames_absent[p], path_count[p][2]));
    if (frames_cut[p] == 0) return;
    expected_counter[CNT_PORT_STRIDE * pause_port + CNT_RX_ABORTED] += 1;
    expected_counter[egress_counters + CNT_TX_FRAMES] -= 1;
    expected_counter[egress_counters + CNT_TX_BYTES]  -= length;
    expected_counter[egress_counters + CNT_TX_ERRORS] += 1;
  endtask

  // The loss counts once when rx_lost rises. Each pipe reset after it, with
  // rx_lost still high, must count nothing.
  task automatic reset_dead_port();
    int          p, counter;
    longint      counted;
    logic [31:0] value;
    p = dead_port - FIRST_PORT;
    counter = CNT_PORT_STRIDE * dead_port + CNT_RX_CLOCK_LOSS;
    port_dead[p] = 1'b1;
    repeat (16) @(negedge clk);
    if (observed_counter[counter] != 1)
      fail($sformatf("port %0d: %0d clock losses counted when RXC stopped, expected 1", dead_port,
                     observed_counter[counter]));

    for (int i = 0; i < dead_resets; i++) begin
      counted = observed_counter[counter];
      rst_n = 1'b0;
      repeat (4) @(negedge clk);
      rst_n = 1'b1;
      bus_access(1'b0, {OWN_BASE[15:12], PIPE_STATUS}, '0, value);
      if (!value[4 + p]) fail($sformatf("PIPE_STATUS %h after pipe reset %0d does not show rx_lost", value, i + 1));
      repeat (16) @(negedge clk);
      if (observed_counter[counter] != counted)
        fail($sformatf("port %0d: pipe reset %0d with rx_lost high counted %0d clock losses", dead_port, i + 1,
                       observed_counter[counter] - counted));
    end

    port_dead[p] = 1'b0;
    repeat (16) @(negedge clk);
    expected_counter[counter] += 1;
    $display("%s pipe %0d: port %0d dead through %0d pipe resets, %0d clock losses counted", case_name, INDEX,
             dead_port, dead_resets, observed_counter[counter]);
  endtask

  initial begin
    int          limit;
    logic [31:0] value;
    string       outcome;

    if (!$value$plusargs("case=%s", case_path)) $fatal(1, "no +case=");
    if (!$value$plusargs("expect=%s", expect_path)) $fatal(1, "no +expect=");
    case_name = case_path;
    for (int i = case_path.len() - 1; i >= 0; i--)
      if (case_path.getc(i) == "/") begin
        case_name = case_path.substr(i + 1, case_path.len() - 1);
        break;
      end
    void'($value$plusargs("cut_port=%d", cut_port));
    void'($value$plusargs("cut_frame=%d", cut_frame));
    void'($value$plusargs("cut_word=%d", cut_word));
    void'($value$plusargs("cut_cycles=%d", cut_cycles));
    void'($value$plusargs("cut_mode=%s", cut_mode));
    void'($value$plusargs("stop_port=%d", stop_port));
    void'($value$plusargs("stop_cycles=%d", stop_cycles));
    void'($value$plusargs("stop_mask=%h", stop_mask));
    void'($value$plusargs("break_port=%d", break_port));
    void'($value$plusargs("break_frame=%d", break_frame));
    void'($value$plusargs("break_word=%d", break_word));
    void'($value$plusargs("break_words=%d", break_words));
    void'($value$plusargs("break_mode=%s", break_mode));
    void'($value$plusargs("dead_port=%d", dead_port));
    void'($value$plusargs("dead_resets=%d", dead_resets));
    void'($value$plusargs("uncut_mask=%h", uncut_mask));
    void'($value$plusargs("stall_mask=%h", stall_mask));
    void'($value$plusargs("stall_bytes=%d", stall_bytes));
    void'($value$plusargs("paths=%s", required_paths));
    void'($value$plusargs("inject=%s", inject_text));
    void'($value$plusargs("tx_not_ready=%s", not_ready_text));
    void'($value$plusargs("pause_port=%d", pause_port));
    void'($value$plusargs("pause_frame=%d", pause_frame));
    void'($value$plusargs("pause_word=%d", pause_word));
    void'($value$plusargs("pause_cycles=%d", pause_cycles));
    if (stall_mask != '0 && (stall_bytes <= 0 || stop_port >= 0 || stop_mask != '0))
      $fatal(1, "+stall_mask needs +stall_bytes and no +stop_port or +stop_mask");
    if (stop_mask != '0 && (stop_cycles <= 0 || stop_mask[FIRST_EGRESS +: PIPE_PORTS] == '0))
      $fatal(1, "+stop_mask needs +stop_cycles and an egress port of pipe %0d", INDEX);
    if (cut_mode != "lost" && cut_mode != "ready") $fatal(1, "+cut_mode is lost or ready");
    if (break_mode != "sop" && break_mode != "long") $fatal(1, "+break_mode is sop or long");
    if (break_port >= 0 && cut_port >= 0) $fatal(1, "+break_port and +cut_port do not go together");
    if (dead_port >= 0 && (dead_port < FIRST_PORT || dead_port >= FIRST_PORT + PIPE_PORTS || dead_resets < 1))
      $fatal(1, "+dead_port %0d is not a port of pipe %0d, or +dead_resets is under 1", dead_port, INDEX);
    if (break_mode == "long" && (break_words <= MAX_BEATS || break_words > 2 * MAX_BEATS))
      $fatal(1, "+break_words must be from %0d to %0d", MAX_BEATS + 1, 2 * MAX_BEATS);

    read_case();
    read_expect();

    // turning cut-through off leaves the expected frames and counters of a passthrough case as they are
    if ($test$plusargs("store_and_forward")) begin
      write_address.push_back({OWN_BASE[15:12], PIPE_CUT_THROUGH});
      write_data.push_back(32'd2047);
      cut_through = 2047;
      foreach (frames[p, i]) frames[p][i].early = 1'b0;
    end

    if (pause_port >= 0) begin
      int p;
      p = pause_port - FIRST_PORT;
      if (p < 0 || p >= PIPE_PORTS || pause_frame >= frames[p].size() || cut_port >= 0 || break_port >= 0)
        $fatal(1, "+pause_port %0d has no frame %0d in pipe %0d, or meets a cut or break", pause_port, pause_frame, INDEX);
    end
    if ((cut_port >= 0 || break_port >= 0 || pause_port >= 0) && sid_packets.num() != 0)
      $fatal(1, "a cut or broken frame needs a case that counts in no entry of pipe %0d", INDEX);

    // a cut or broken port must carry only frames that leave whole, so that each maps to one expected frame
    foreach (frames[p]) begin
      string what;
      if (FIRST_PORT + p == cut_port) what = "a cut";
      else if (FIRST_PORT + p == break_port) what = "a broken frame";
      else if (FIRST_PORT + p == pause_port) what = "a pause";
      else continue;
      if (expected[p].size() != frames[p].size())
        $fatal(1, "port %0d: %s needs one expected frame per offered frame", FIRST_PORT + p, what);
      foreach (frames[p][i]) begin
        if (frames[p][i].fault || frames[p][i].kind == "S") $fatal(1, "port %0d: %s needs good frames only", FIRST_PORT + p, what);
        expected[p][i].source = frames[p][i];
      end
    end
    if (cut_port >= 0) begin
      int p;
      p = cut_port - FIRST_PORT;
      if (p < 0 || p >= PIPE_PORTS) $fatal(1, "+cut_port %0d is not a port of pipe %0d", cut_port, INDEX);
      if (cut_frame >= frames[p].size()) $fatal(1, "port %0d has no frame %0d", cut_port, cut_frame);
    end
    if (break_port >= 0) begin
      int p;
      p = break_port - FIRST_PORT;
      if (p < 0 || p >= PIPE_PORTS) $fatal(1, "+break_port %0d is not a port of pipe %0d", break_port, INDEX);
      if (break_frame + 1 >= frames[p].size()) $fatal(1, "port %0d has no frame after frame %0d", break_port, break_frame);
      if (break_mode == "sop" && (break_word < 1 || break_word * BEAT_BYTES >= frames[p][break_frame].data.size()))
        $fatal(1, "+break_word %0d does not end frame %0d early", break_word, break_frame);
      if (break_mode == "sop" && break_word * BEAT_BYTES >= cut_through)
        $fatal(1, "+break_word %0d reaches the cut-through threshold", break_word);
      if (break_mode == "long" && cut_through < 2047) $fatal(1, "+break_mode=long needs +store_and_forward");
      frames[p][break_frame].lost = 1'b1;
    end
    if (pause_port >= 0) frames[pause_port - FIRST_PORT][pause_frame].lost = 1'b1;
    for (int p = 0; p < PIPE_PORTS; p++) build_timeline(p);
    read_injections();
    if ((injections.size() != 0 || not_ready_port.size() != 0) && (cut_port >= 0 || break_port >= 0 || dead_port >= 0))
      $fatal(1, "+inject and +tx_not_ready do not go with a cut, broken or dead port");

    // reset, with an access in the first cycle after it
    repeat (8) @(negedge clk);
    rst_n      = 1'b1;
    card_rst_n = 1'b1;
    bus_access(1'b0, {OWN_BASE[15:12], PIPE_STATUS}, '0, value);
    if (dead_port >= 0) reset_dead_port();

    // format-table scrub
    limit = cycle + SCRUB_LIMIT;
    do begin
      bus_access(1'b0, {OWN_BASE[15:12], PIPE_STATUS}, '0, value);
      repeat (16) @(negedge clk);
    end while (!value[0] && cycle < limit);
    if (!value[0]) fail("table_ready never rose");
    if (counter_sweep) fail("counter sweep still running after table_ready rose");
    expect_register(PIPE_STATUS, 32'h0000_0FF0, 32'h0000_0F00, "PIPE_STATUS");

    // register writes of the case
    foreach (write_address[i]) bus_access(1'b1, write_address[i], write_data[i], value);
    expect_register(PIPE_CUT_THROUGH, 32'hFFFF_FFFF, 32'(cut_through > 2047 ? 2047 : cut_through), "PIPE_CUT_THROUGH");
    expect_register(PIPE_EXC_ACTION, 32'hFFFF_FFFF, exc_action, "PIPE_EXC_ACTION");
    if (injection_due()) arm_injection();

    // traffic
    limit = 0;
    foreach (timeline_tick[p]) if (timeline_tick[p].size() != 0 && timeline_tick[p][$] > limit) limit = timeline_tick[p][$];
    @(posedge clk);
    traffic_start = cycle;
    traffic_on    = 1'b1;
    activity      = cycle;
    limit = traffic_start + limit / PIPE_TICKS + stop_cycles + stall_bytes * BYTE_TICKS / PIPE_TICKS + cut_cycles + 40000;
    @(negedge clk);
    while (!all_done() && cycle < limit) begin
      if (injection_due()) arm_injection();
      @(negedge clk);
    end
    if (!all_done()) fail("time-out with traffic still in the pipe");
    traffic_on = 1'b0;
    expect_register(PIPE_STATUS, 32'h0000_0FF1, 32'h0000_0F01, "PIPE_STATUS after the traffic");
    check_injections();
    check_integrity();
    check_accounts();

    // leftovers
    for (int p = 0; p < PIPE_PORTS; p++) begin
      while (expected[p].size() != 0) begin
        expected_frame want;
        want = expected[p][0];
        if (want.source == null) break;
        if (!want.source.lost) break;
        frames_absent[p]++;
        void'(expected[p].pop_front());
      end
      if (expected[p].size() != 0)
        fail($sformatf("egress %0d: %0d expected frames never came, first %s", FIRST_EGRESS + p, expected[p].size(),
                       bytes_text(expected[p][0].data)));
      if (expected_cause[p].size() != 0)
        fail($sformatf("port %0d: %0d expected exceptions never came, first cause %0d", FIRST_PORT + p,
                       expected_cause[p].size(), expected_cause[p][0]));
      if (frame_open[p]) fail($sformatf("egress %0d: frame never ended", FIRST_EGRESS + p));
      if (tokens_issued[p] != eops_written[p])
        fail($sformatf("egress %0d: %0d start tokens for %0d frames", FIRST_EGRESS + p, tokens_issued[p], eops_written[p]));
    end
    foreach (frames[p, i]) begin
      offered_frame frame;
      frame = frames[p][i];
      // Behind a stalled egress the model itself tells early grants from late ones.
      if (frame.lost || frame.early == (frame.granted && frame.granted_early) || stall_mask[FIRST_EGRESS + p]) continue;
      early_differs++;
      outcome = "was granted after its end";
      if (!frame.granted) outcome = "was never granted";
      else if (frame.granted_early) outcome = "was granted early";
      if (frame.early) outcome = {"early in the model and ", outcome};
      else outcome = {"not early in the model and ", outcome};
      note($sformatf("port %0d frame %0d (%s, %0d bytes) is %s", FIRST_PORT + p, frame.number, string'(frame.kind),
                     frame.data.size(), outcome));
    end
    if (descriptor_cycle.size() != 0) fail($sformatf("%0d frames entered the walker and never left the shifter", descriptor_cycle.size()));
    if (cut_port >= 0) adjust_for_cut();
    if (break_port >= 0) adjust_for_break();
    if (pause_port >= 0) adjust_for_pause();
    if ($test$plusargs("fcs_rx_err"))
      foreach (frames[p, i])
        if (frames[p][i].kind == "B" && frames[p][i].data.size() >= MIN_FRAME && frames[p][i].data.size() <= MAX_FRAME
            && !frames[p][i].lost)
          expected_counter[CNT_PORT_STRIDE * (FIRST_PORT + p) + CNT_RX_ERRORS]++;

    // counters of this pipe's ports and of the pipe itself
    for (int p = 0; p < PIPE_PORTS; p++) begin
      for (int k = CNT_RX_FRAMES; k <= CNT_RX_ABORTED; k++) check_counter(CNT_PORT_STRIDE * (FIRST_PORT + p) + k);
      for (int k = CNT_TX_FRAMES; k <= CNT_TX_ERRORS; k++) check_counter(CNT_PORT_STRIDE * (FIRST_EGRESS + p) + k);
      check_counter(CNT_PORT_STRIDE * (FIRST_PORT + p) + CNT_INTERNAL);
      check_counter(CNT_PORT_STRIDE * (FIRST_EGRESS + p) + CNT_INTERNAL);
    end
    for (int k = CNT_PASSED; k <= CNT_PIPE_INTERNAL; k++) check_counter(PIPE_COUNTERS + k);
    check_paths();
    check_sid_counts();

    $display("%s pipe %0d: %0d frames checked, latency at most %0d cycles, TX FIFO peak %0d %0d %0d %0d words, %0d frames off the model's cut-through assumption",
             case_name, INDEX, frames_checked, most_latency, most_words[0], most_words[1], most_words[2], most_words[3],
             early_differs);
    if (frames_offered() == 0) $display("%s pipe %0d: no frames offered to this pipe", case_name, INDEX);
    if (errors != 0) begin
      $display("%s pipe %0d: FAIL, %0d mismatches", case_name, INDEX, errors);
      $fatal(1);
    end
    $display("%s pipe %0d: PASS", case_name, INDEX);
    $finish;
  end

  function automatic int frames_offered();
    int total;
    total = 0;
    foreach (frames[p]) total += frames[p].size();
    return total;
  endfunction

  task automatic check_counter(input int index);
    if (!counter_given[index]) fail($sformatf("counter %0d missing from the expect file", index));
    else if (expected_counter[index] != observed_counter[index])
      fail($sformatf("counter %0d: observed %0d, expected %0d", index, observed_counter[index], expected_counter[index]));
  endtask

endmodule
