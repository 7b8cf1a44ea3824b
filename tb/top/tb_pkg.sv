// Shared state, frame objects and case-file readers of the top-level testbench.
`timescale 1ps / 1ps
package tb_pkg;

  // FRAMES
  typedef enum int { FCS_GOOD = 0, FCS_INVERTED = 1, FCS_BAD = 2 } fcs_state_t;

  class eth_frame;
    byte unsigned bytes[$];        // wire order, no preamble or FCS
    byte          kind = "G";      // G, B, E or S as in a case file
    int           gap = 12;        // idle bytes before it
    int           port;
    int           serial;
    bit           cut;             // cut by a pulled PHY clock
    bit           optional;        // may or may not leave, depending on the grant time
    fcs_state_t   fcs_state = FCS_GOOD;
    bit           tx_error;        // TX_ER seen while sending
    int           preamble_bytes;
    longint       first_bit_ps = -1;  // first DA bit on the pins
    longint       last_bit_ps = -1;   // last FCS bit on the pins
    longint       egress_first_bit_ps = -1;  // first DA bit of its egress frame

    function string summary();
      string text;
      text = $sformatf("%0d bytes", bytes.size());
      for (int i = 0; i < 16 && i < bytes.size(); i++)
        text = {text, $sformatf(" %02x", bytes[i])};
      return text;
    endfunction
  endclass

  // FCS
  function automatic logic [31:0] crc32(const ref byte unsigned data[$]);
    logic [31:0] crc = 32'hFFFF_FFFF;
    foreach (data[i]) begin
      crc ^= 32'(data[i]);
      for (int bit_index = 0; bit_index < 8; bit_index++)
        crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    return ~crc;
  endfunction

  function automatic bit same_bytes(const ref byte unsigned a[$], const ref byte unsigned b[$]);
    if (a.size() != b.size())
      return 0;
    foreach (a[i])
      if (a[i] != b[i])
        return 0;
    return 1;
  endfunction

  // PHY CONTROL AND TRAFFIC
  eth_frame offer_queue[8][$];     // frames still to be sent by each PHY
  eth_frame sent_log[8][$];        // frames sent, with pin times
  eth_frame received[8][$];        // frames seen on each transmit port
  bit       phy_enable[8];
  int       ppm_start[8];          // receive-clock offset
  bit       wander = 1;
  longint   traffic_start_ps;
  int       pull_frame[8] = '{default: -1};  // frame index to cut
  int       pull_byte[8];          // byte of that frame where RXC stops
  longint   pull_at_ps[8];         // or an absolute time, 0 for none
  longint   pull_length_ps[8];
  longint   pull_end_ps[8];        // filled in by the PHY
  int       ifg_short[8];          // transmit gaps under 12 bytes
  int       tx_idle_errors[8];
  int       preamble_cuts[8];   // bare preambles left by a reset
  int       loop_corrupt_frames[8];  // next looped frames to corrupt
  int       loop_corrupt_every[8];   // every n-th looped frame corrupted, 0 for none

  // ERRORS
  int errors;
  int error_limit = 20;

  function automatic void fail(string text);
    errors++;
    if (errors <= error_limit)
      $display("ERROR %0t: %s", $time, text);
  endfunction

  function automatic void note(string text);
    $display("NOTE  %0t: %s", $time, text);
  endfunction

  // CASE FILES
  typedef struct {
    logic [15:0] address;
    logic [31:0] data;
  } register_write_t;

  typedef struct {
    int   pipe;
    int   cause;
    int   ingress;
    byte  action;
  } exception_t;

  typedef struct {
    int          index;
    logic [63:0] value;
  } counter_t;

  typedef struct {
    int   port;
    byte  kind;
    int   stop;
    int   back;
    int   line;
  } outage_t;

  typedef struct {
    int          pipe;
    int          entry;
    logic [31:0] packets;
    logic [39:0] bytes;
  } sid_count_t;

  localparam int RECOVER_BYTES = 1250;   // RXC returns 10 us before a lost port is released

  class case_file;
    string            name;
    register_write_t  writes[$];
    eth_frame         frames[8][$];
    eth_frame         expected[8][$];
    exception_t       exceptions[$];
    counter_t         counters[$];
    outage_t          outages[$];
    sid_count_t       sid_counts[$];    // sorted by pipe, then entry
    int               frame_count;
  endclass

  function automatic int hex_value(string text);
    int value = 0;
    for (int i = 0; i < text.len(); i++) begin
      byte c = text[i];
      value <<= 4;
      if (c >= "0" && c <= "9")
        value |= c - "0";
      else if (c >= "a" && c <= "f")
        value |= c - "a" + 10;
      else if (c >= "A" && c <= "F")
        value |= c - "A" + 10;
      else
        return -1;
    end
    return value;
  endfunction

  // Each word is cut out once, because growing a string by one character copies it.
  function automatic void split_words(string line, ref string words[$]);
    int start = -1;
    int length = line.len();
    words.delete();
    for (int i = 0; i <= length; i++) begin
      byte c = i < length ? line[i] : " ";
      bit  space = c == " " || c == "\t" || c == "\n" || c == "\r" || c == "#";
      if (space && start >= 0) begin
        words.push_back(line.substr(start, i - 1));
        start = -1;
      end else if (!space && start < 0) begin
        start = i;
      end
      if (c == "#")
        break;
    end
  endfunction

  function automatic int hex_digit(byte c);
    if (c >= "0" && c <= "9")
      return c - "0";
    if (c >= "a" && c <= "f")
      return c - "a" + 10;
    if (c >= "A" && c <= "F")
      return c - "A" + 10;
    return -1;
  endfunction

  // Up to 16 digits, for values that do not fit an int.
  function automatic bit hex_wide(string text, int digits, output logic [63:0] value);
    value = '0;
    if (text.len() == 0 || text.len() > digits)
      return 0;
    for (int i = 0; i < text.len(); i++) begin
      int digit = hex_digit(text[i]);
      if (digit < 0)
        return 0;
      value = {value[59:0], 4'(digit)};
    end
    return 1;
  endfunction

  function automatic bit parse_bytes(string text, ref byte unsigned bytes[$]);
    bytes.delete();
    if (text.len() % 2 != 0)
      return 0;
    for (int i = 0; i < text.len(); i += 2) begin
      int high = hex_digit(text[i]);
      int low = hex_digit(text[i + 1]);
      if (high < 0 || low < 0)
        return 0;
      bytes.push_back(byte'(16 * high + low));
    end
    return 1;
  endfunction

  // An outage line arms the PHY of its port, which stops RXC inside the frame that holds
  // the stop byte. The PHY has one pull a port and cannot place an rx reset.
  function automatic void arm_outage(string path, case_file test, outage_t outage);
    int start;
    int clock = 0;
    foreach (test.outages[i])
      if (test.outages[i].port == outage.port) begin
        fail($sformatf("%s:%0d: a second outage on port %0d", path, outage.line, outage.port));
        return;
      end
    test.outages.push_back(outage);
    if (outage.kind != "L") begin
      fail($sformatf("%s:%0d: the top-level testbench takes only a lost RXC", path, outage.line));
      return;
    end
    foreach (test.frames[outage.port][i]) begin
      eth_frame frame = test.frames[outage.port][i];
      start = clock + frame.gap + 8;
      clock = start + frame.bytes.size() + 4;
      if (outage.stop >= start && outage.stop < clock) begin
        pull_frame[outage.port] = i;
        pull_byte[outage.port] = outage.stop - start;
        pull_length_ps[outage.port] = 64'(outage.back - RECOVER_BYTES - outage.stop) * 64'd8000;
        return;
      end
    end
    fail($sformatf("%s:%0d: RXC does not stop inside a frame", path, outage.line));
  endfunction

  // Every line must parse, so that a damaged file fails instead of running short.
  function automatic bit read_case(string path, case_file result);
    int      file;
    string   line;
    string   words[$];
    int      line_number = 0;
    outage_t outages[$];
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return 0;
    end
    while ($fgets(line, file) > 0) begin
      line_number++;
      split_words(line, words);
      if (words.size() == 0)
        continue;
      if (words[0] == "W" && words.size() == 3) begin
        register_write_t write;
        int address = hex_value(words[1]);
        int data = hex_value(words[2]);
        if (address < 0 || words[2].len() > 8 || words[2].len() == 0) begin
          fail($sformatf("%s:%0d: bad register write", path, line_number));
          continue;
        end
        write.address = 16'(address);
        write.data = 32'(data);
        result.writes.push_back(write);
      end else if (words[0] == "F" && words.size() == 5) begin
        eth_frame frame = new;
        int port = hex_value(words[1]);
        frame.gap = hex_value(words[2]);
        frame.kind = words[3][0];
        if (port < 0 || port > 7 || frame.gap < 1 || words[3].len() != 1
            || !(frame.kind inside {"G", "B", "E", "S"}) || !parse_bytes(words[4], frame.bytes)) begin
          fail($sformatf("%s:%0d: bad frame line", path, line_number));
          continue;
        end
        frame.port = port;
        frame.serial = result.frame_count++;
        result.frames[port].push_back(frame);
      end else if (words[0] == "E" && words.size() == 4) begin
        eth_frame frame = new;
        int port = hex_value(words[1]);
        if (port < 0 || port > 7 || !(words[2] inside {"G", "B"}) || !parse_bytes(words[3], frame.bytes)) begin
          fail($sformatf("%s:%0d: bad expected frame", path, line_number));
          continue;
        end
        frame.port = port;
        frame.fcs_state = words[2] == "G" ? FCS_GOOD : FCS_INVERTED;
        result.expected[port].push_back(frame);
      end else if (words[0] == "X" && words.size() == 5) begin
        exception_t exception;
        exception.pipe = hex_value(words[1]);
        exception.cause = hex_value(words[2]);
        exception.ingress = hex_value(words[3]);
        exception.action = words[4][0];
        if (exception.pipe < 0 || exception.pipe > 1 || exception.cause < 1 || exception.cause > 8
            || exception.ingress < 0 || exception.ingress > 7 || !(words[4] inside {"D", "F"})) begin
          fail($sformatf("%s:%0d: bad exception line", path, line_number));
          continue;
        end
        result.exceptions.push_back(exception);
      end else if (words[0] == "C" && words.size() == 3) begin
        counter_t counter;
        int index;
        if ($sscanf(words[1], "%d", index) != 1 || index < 0 || index > 191
            || words[2].len() > 16 || words[2].len() == 0) begin
          fail($sformatf("%s:%0d: bad counter line", path, line_number));
          continue;
        end
        counter.index = index;
        counter.value = '0;
        for (int i = 0; i < words[2].len(); i++) begin
          int digit = hex_value(words[2].substr(i, i));
          if (digit < 0)
            fail($sformatf("%s:%0d: bad counter value", path, line_number));
          counter.value = {counter.value[59:0], 4'(digit)};
        end
        result.counters.push_back(counter);
      end else if (words[0] == "S" && words.size() == 5) begin
        sid_count_t  count;
        logic [63:0] pipe;
        logic [63:0] entry;
        logic [63:0] packets;
        logic [63:0] bytes;
        if (!hex_wide(words[1], 1, pipe) || !hex_wide(words[2], 3, entry) || !hex_wide(words[3], 8, packets)
            || !hex_wide(words[4], 10, bytes) || pipe > 1 || packets == 0) begin
          fail($sformatf("%s:%0d: bad SID count line", path, line_number));
          continue;
        end
        count = '{int'(pipe), int'(entry), packets[31:0], bytes[39:0]};
        if (result.sid_counts.size() > 0 && 4096 * count.pipe + count.entry
            <= 4096 * result.sid_counts[$].pipe + result.sid_counts[$].entry) begin
          fail($sformatf("%s:%0d: SID count line out of order", path, line_number));
          continue;
        end
        result.sid_counts.push_back(count);
      end else if (words[0] == "O" && words.size() == 5) begin
        outage_t outage;
        outage.port = hex_value(words[1]);
        outage.kind = words[2][0];
        outage.stop = hex_value(words[3]);
        outage.back = hex_value(words[4]);
        outage.line = line_number;
        if (outage.port < 0 || outage.port > 7 || words[2].len() != 1 || !(outage.kind inside {"L", "R"})
            || words[3].len() > 7 || words[4].len() > 7 || outage.stop < 0 || outage.back <= outage.stop) begin
          fail($sformatf("%s:%0d: bad outage line", path, line_number));
          continue;
        end
        outages.push_back(outage);
      end else begin
        fail($sformatf("%s:%0d: unparsed line: %s", path, line_number, line));
      end
    end
    $fclose(file);
    foreach (outages[i])
      arm_outage(path, result, outages[i]);
    return 1;
  endfunction

endpackage
