// TEST MODE, RECEIVE CALIBRATION AND BRING-UP

localparam logic [15:0] REG_IRQ_STATUS  = 16'h0018;
localparam logic [15:0] REG_IRQ_ENABLE  = 16'h001C;
localparam logic [15:0] REG_TEST_MODE   = 16'h0024;
localparam logic [15:0] REG_PHY_STATUS  = 16'h0034;
localparam logic [15:0] REG_RX_DELAY    = 16'h0080;   // port p at + 4 p
localparam logic [15:0] REG_TEST_SOURCE = 16'h00A0;   // port p at + 4 p
localparam logic [15:0] COUNTER_BASE    = 16'h3000;
localparam int          CNT_TEST_GOOD   = 11;
localparam int          CNT_TEST_BAD    = 12;
localparam int          CNT_TEST_DROPS  = 13;
localparam int          DELAY_DEFAULT   = 56;
localparam int          CAL_LENGTH      = 1518;
localparam longint      CAL_FRAME_PS    = 64'd12_304_000;   // 1,518 bytes, preamble and gap

localparam logic [15:0] PHY_CONTROL_LOOPBACK = 16'h4140;   // loopback, auto-negotiation off, 1000 Mb/s full
localparam logic [15:0] PHY_CONTROL_RESTART  = 16'h1340;   // auto-negotiation on and restarted, 1000 Mb/s full

// Figures of the PHY, DELAYF and IDDRX1F models from which the scenario works out
// the eye it must find: data valid 1.0 ns either side of RXC at the pins, RXC
// insertion 1.6 ns, pad routing 0.15 ns, setup 0.305 ns, hold 0.197 ns, 25 ps a tap.
localparam int EYE_VALID_PS     = 1000;
localparam int EYE_INSERTION_PS = 1600;
localparam int EYE_ROUTING_PS   = 150;
localparam int EYE_SETUP_PS     = 305;
localparam int EYE_HOLD_PS      = 197;
localparam int EYE_TAP_PS       = 25;
localparam int EYE_TOLERANCE    = 4;            // chosen tap against the centre of the eye

// REGISTER HELPERS
logic [31:0] last_count [8][3];        // low words of counters 11 to 13 at their last read

function automatic logic [15:0] mdio_command(int port);
  return port < 4 ? REG_MDIO_FRONT : REG_MDIO_HOST;
endfunction

function automatic logic [4:0] phy_address(int port);
  return 5'(port + 1);
endfunction

task automatic mdio_write(int port, logic [4:0] register, logic [15:0] data);
  logic [31:0] status;
  cpu.write(mdio_command(port), {2'b00, 2'b01, 2'b00, phy_address(port), register, data});
  mdio_wait(mdio_command(port), status);
endtask

task automatic mdio_read(int port, logic [4:0] register, output logic [15:0] data);
  logic [31:0] status;
  cpu.write(mdio_command(port), {2'b00, 2'b10, 2'b00, phy_address(port), register, 16'd0});
  mdio_wait(mdio_command(port), status);
  data = status[15:0];
endtask

task automatic kick();
  cpu.write(REG_WDOG_KICK, WDOG_KEY);
endtask

task automatic set_test_bit(int port, bit value);
  logic [31:0] mode;
  cpu.read(REG_TEST_MODE, mode);
  mode[port] = value;
  cpu.write(REG_TEST_MODE, mode);
endtask

// Low word only, as the difference from the previous read of the same counter.
task automatic read_test_count(int port, int k, output int rise);
  logic [31:0] value;
  cpu.read(COUNTER_BASE + 16'(8 * (16 * port + k)), value);
  rise = int'(value - last_count[port][k - CNT_TEST_GOOD]);
  last_count[port][k - CNT_TEST_GOOD] = value;
endtask

task automatic wait_delay(int port, int tap, string what);
  logic [31:0] value;
  int          reads = 0;
  do begin
    cpu.read(REG_RX_DELAY + 16'(4 * port), value);
    reads++;
  end while (value[16] && reads < 50);
  if (value[16] || value[6:0] != 7'(tap))
    fail($sformatf("port %0d %s: REG_RX_DELAY reads %08x, expected tap %0d and not busy", port, what, value, tap));
endtask

task automatic wait_source_done(int port, string what, output logic [31:0] value);
  int reads = 0;
  do begin
    cpu.read(REG_TEST_SOURCE + 16'(4 * port), value);
    reads++;
  end while (!value[30] && reads < 100);
  if (!value[30] || value[31])
    fail($sformatf("port %0d %s: REG_TEST_SOURCE reads %08x, not done", port, what, value));
endtask

// One source run of n frames of the calibration length, and the counts it moved.
task automatic source_run(int port, int frames, string what, output int good, output int bad);
  logic [31:0] value;
  cpu.write(REG_TEST_SOURCE + 16'(4 * port), {1'b1, 4'd0, 11'(CAL_LENGTH), 16'(frames)});
  #(frames * CAL_FRAME_PS * 1ps);
  wait_source_done(port, what, value);
  read_test_count(port, CNT_TEST_GOOD, good);
  read_test_count(port, CNT_TEST_BAD, bad);
endtask

// PHY MODEL CONTROL
task automatic set_phy_eye(int port, int offset_ps, bit noise);
  case (port)
    0: begin g_phy[0].phy.set_data_offset(offset_ps); g_phy[0].phy.eye_noise = noise; end
    1: begin g_phy[1].phy.set_data_offset(offset_ps); g_phy[1].phy.eye_noise = noise; end
    2: begin g_phy[2].phy.set_data_offset(offset_ps); g_phy[2].phy.eye_noise = noise; end
    3: begin g_phy[3].phy.set_data_offset(offset_ps); g_phy[3].phy.eye_noise = noise; end
    4: begin g_phy[4].phy.set_data_offset(offset_ps); g_phy[4].phy.eye_noise = noise; end
    5: begin g_phy[5].phy.set_data_offset(offset_ps); g_phy[5].phy.eye_noise = noise; end
    6: begin g_phy[6].phy.set_data_offset(offset_ps); g_phy[6].phy.eye_noise = noise; end
    default: begin g_phy[7].phy.set_data_offset(offset_ps); g_phy[7].phy.eye_noise = noise; end
  endcase
endtask

function automatic bit phy_loopback(int port);
  return port < 4 ? front_phy.loopback[port % 4] : host_phy.loopback[port % 4];
endfunction

function automatic bit phy_link(int port);
  return port < 4 ? front_phy.link[port % 4] : host_phy.link[port % 4];
endfunction

// Passing taps of the model for data moved by offset_ps, clipped to 0 to 127:
// setup needs tap x 25 <= insertion - setup + valid - routing - offset, and hold
// needs tap x 25 >= insertion + hold - valid - routing - offset.
function automatic void model_eye(int offset_ps, output int first, output int last);
  int low_ps = EYE_INSERTION_PS + EYE_HOLD_PS - EYE_VALID_PS - EYE_ROUTING_PS - offset_ps;
  int high_ps = EYE_INSERTION_PS - EYE_SETUP_PS + EYE_VALID_PS - EYE_ROUTING_PS - offset_ps;
  first = low_ps <= 0 ? 0 : (low_ps + EYE_TAP_PS - 1) / EYE_TAP_PS;
  last = high_ps < 0 ? -1 : high_ps / EYE_TAP_PS;
  if (last > 127)
    last = 127;
endfunction

// RECEIVE CALIBRATION
// The steps of the interface document, with the tap step and the frame counts
// of steps 5 and 7 and the link poll interval as plusargs, so that a short run
// can scale them.
int cal_step = 4;                      // taps between two scanned settings
int cal_frames = 32;                   // per tap
int cal_confirm = 1000;
int cal_link_poll_us = 100_000;

task automatic calibrate(int port, output int chosen, output bit passed[128], output bit confirmed);
  int          good;
  int          bad;
  int          run_first = -1;
  int          best_first = -1;
  int          best_length = 0;
  logic [15:0] status;
  int          polls = 0;

  // steps 1 to 4
  set_test_bit(port, 1'b1);
  #250us;
  mdio_write(port, 5'd0, PHY_CONTROL_LOOPBACK);
  read_test_count(port, CNT_TEST_GOOD, good);
  read_test_count(port, CNT_TEST_BAD, bad);
  if (!phy_loopback(port))
    fail($sformatf("port %0d: the PHY is not in loopback after register 0 = %04x", port, PHY_CONTROL_LOOPBACK));

  // step 5
  for (int tap = 0; tap < 128; tap += cal_step) begin
    cpu.write(REG_RX_DELAY + 16'(4 * port), 32'(tap));
    wait_delay(port, tap, "scan");
    source_run(port, cal_frames, $sformatf("tap %0d", tap), good, bad);
    passed[tap] = good == cal_frames && bad == 0;
    note($sformatf("port %0d tap %0d: %0d good, %0d bad, %s", port, tap, good, bad, passed[tap] ? "pass" : "fail"));
    kick();
    if (passed[tap] && run_first < 0)
      run_first = tap;
    if (run_first >= 0 && (!passed[tap] || tap + cal_step >= 128)) begin
      int run_last = passed[tap] ? tap : tap - cal_step;
      if (run_last - run_first + cal_step > best_length) begin
        best_first = run_first;
        best_length = run_last - run_first + cal_step;
      end
      run_first = -1;
    end
  end

  // step 6
  if (best_length == 0) begin
    cpu.write(REG_RX_DELAY + 16'(4 * port), 32'h8000_0000);
    wait_delay(port, DELAY_DEFAULT, "LOADN");
    chosen = DELAY_DEFAULT;
    fail($sformatf("port %0d: no tap passes", port));
  end else begin
    chosen = (2 * best_first + best_length - cal_step) / 2;
    cpu.write(REG_RX_DELAY + 16'(4 * port), 32'(chosen));
    wait_delay(port, chosen, "chosen");
  end

  // step 7
  kick();
  source_run(port, cal_confirm, "confirmation", good, bad);
  confirmed = good == cal_confirm && bad == 0;
  note($sformatf("port %0d: tap %0d chosen from the run of taps %0d to %0d, confirmation %0d good and %0d bad",
                 port, chosen, best_first, best_first + best_length - cal_step, good, bad));

  // steps 8 and 9
  mdio_write(port, 5'd0, PHY_CONTROL_RESTART);
  do begin
    #(cal_link_poll_us * 1us);
    mdio_read(port, 5'd1, status);
    kick();
    polls++;
  end while (!status[2] && polls < 50);
  if (!status[2])
    fail($sformatf("port %0d: no link after the auto-negotiation restart", port));
  set_test_bit(port, 1'b0);
endtask

// A front or host port whose PHY moves the data by offset_ps is calibrated while
// disabled. Tap 56 must fail there, every scanned tap must pass or fail as the
// model's eye says, and the tap chosen must lie within a scan step of the
// centre of the eye that the range reaches. The port then carries a case.
task automatic run_calibration(int port, int offset_ps);
  string       path;
  int          chosen;
  bit          passed[128];
  bit          confirmed;
  int          first;
  int          last;
  int          centre_twice;
  int          mismatches = 0;
  logic [31:0] enable;
  logic [31:0] status;

  void'($value$plusargs("cal_step=%d", cal_step));
  void'($value$plusargs("cal_frames=%d", cal_frames));
  void'($value$plusargs("cal_confirm=%d", cal_confirm));
  void'($value$plusargs("cal_link_poll_us=%d", cal_link_poll_us));
  model_eye(offset_ps, first, last);
  centre_twice = first + last;
  note($sformatf("port %0d: data moved by %0d ps, the model passes taps %0d to %0d", port, offset_ps, first, last));

  set_phy_eye(port, offset_ps, 1'b1);
  cpu.read(REG_PORT_ENABLE, enable);
  enable[port] = 1'b0;
  cpu.write(REG_PORT_ENABLE, enable);

  calibrate(port, chosen, passed, confirmed);

  if (DELAY_DEFAULT % cal_step != 0)
    fail($sformatf("tap %0d is not scanned in steps of %0d", DELAY_DEFAULT, cal_step));
  if (passed[DELAY_DEFAULT])
    fail($sformatf("port %0d: tap %0d passes with the data moved by %0d ps", port, DELAY_DEFAULT, offset_ps));
  for (int tap = 0; tap < 128; tap += cal_step) begin
    bit in_eye = tap >= first && tap <= last;
    bit at_border = tap == first - 1 || tap == first || tap == last || tap == last + 1;
    if (!at_border && passed[tap] && !in_eye) begin
      mismatches++;
      fail($sformatf("port %0d: tap %0d passes outside the model's eye, taps %0d to %0d", port, tap, first, last));
    end
    if (!at_border && !passed[tap] && in_eye) begin
      mismatches++;
      fail($sformatf("port %0d: tap %0d fails inside the model's eye, taps %0d to %0d", port, tap, first, last));
    end
  end
  if (2 * chosen > centre_twice + 2 * EYE_TOLERANCE || 2 * chosen < centre_twice - 2 * EYE_TOLERANCE)
    fail($sformatf("port %0d: tap %0d chosen, the centre of the eye is %0.1f", port, chosen, centre_twice / 2.0));
  if (!confirmed)
    fail($sformatf("port %0d: the confirmation at tap %0d failed", port, chosen));
  if (phy_loopback(port) || !phy_link(port))
    fail($sformatf("port %0d: PHY left with loopback %0d and link %0d", port, phy_loopback(port), phy_link(port)));
  note($sformatf("port %0d: tap %0d chosen, eye centre %0.1f, %0d scanned taps against the model", port, chosen,
                 centre_twice / 2.0, 128 / cal_step - mismatches));

  // a case through the calibrated port, counted from a cleared statistics unit
  enable[port] = 1'b1;
  cpu.write(REG_PORT_ENABLE, enable);
  cpu.write(STATS_CLEAR, 32'h1);
  do
    cpu.read(STATS_STATUS, status);
  while (status[0]);
  if (!$value$plusargs("case=%s", path))
    fail("no +case given for the run through the calibrated port");
  else
    run_case(path);
endtask

// DELAY WRITES AND RESETS DURING A TEST
function automatic int cell_tap(int port, int pin);
  case (port * 8 + pin)
    8 * 0 + 0: return dut.g_port[0].io.g_rx[0].delay.tap;
    8 * 0 + 4: return dut.g_port[0].io.g_rx[4].delay.tap;
    8 * 1 + 0: return dut.g_port[1].io.g_rx[0].delay.tap;
    8 * 1 + 4: return dut.g_port[1].io.g_rx[4].delay.tap;
    8 * 2 + 0: return dut.g_port[2].io.g_rx[0].delay.tap;
    8 * 2 + 4: return dut.g_port[2].io.g_rx[4].delay.tap;
    default: return -1;
  endcase
endfunction

task automatic expect_delay(int port, int tap, bit flag, string what);
  logic [31:0] value;
  cpu.read(REG_RX_DELAY + 16'(4 * port), value);
  if (value != {14'd0, flag, 1'b0, 9'd0, 7'(tap)})
    fail($sformatf("%s: REG_RX_DELAY(%0d) reads %08x, expected tap %0d, CFLAG %0d, not busy", what, port, value, tap,
                   flag));
  if (cell_tap(port, 0) != tap || cell_tap(port, 4) != tap)
    fail($sformatf("%s: the DELAYF cells of port %0d sit at taps %0d and %0d, the register at %0d", what, port,
                   cell_tap(port, 0), cell_tap(port, 4), tap));
endtask

// Three ports move at once, so that each takes a step only every third pulse and
// is still busy when the next write comes. Port 1 gets a new target in mid-move
// and port 2 a LOADN. Then port 1 runs a test in loopback while both pipes are
// reset and its paired port 5 offers frames, which are dropped and counted.
// The expected counts are those of the frames that the scenario sent.
task automatic run_test_edges();
  logic [31:0] value;
  logic [31:0] enable;
  int          good;
  int          bad;
  int          drops;
  int          dropped_frames = 6;
  logic [63:0] frames_before;
  logic [63:0] frames_after;

  // target write and LOADN while the stepper is busy
  cpu.write(REG_RX_DELAY + 16'(4 * 0), 32'd127);
  cpu.write(REG_RX_DELAY + 16'(4 * 1), 32'd127);
  cpu.write(REG_RX_DELAY + 16'(4 * 2), 32'd127);
  cpu.write(REG_RX_DELAY + 16'(4 * 1), 32'd70);
  cpu.read(REG_RX_DELAY + 16'(4 * 1), value);
  if (!value[16] || value[6:0] == 7'd70)
    fail($sformatf("REG_RX_DELAY(1) reads %08x after a new target in mid-move", value));
  cpu.write(REG_RX_DELAY + 16'(4 * 2), 32'h8000_0000);
  cpu.read(REG_RX_DELAY + 16'(4 * 2), value);
  if (value[6:0] != 7'(DELAY_DEFAULT))
    fail($sformatf("REG_RX_DELAY(2) reads %08x after LOADN in mid-move", value));
  #60us;
  expect_delay(0, 127, 1'b1, "move to the last tap");
  expect_delay(1, 70, 1'b0, "new target in mid-move");
  expect_delay(2, DELAY_DEFAULT, 1'b0, "LOADN in mid-move");
  for (int port = 0; port < 2; port++)
    cpu.write(REG_RX_DELAY + 16'(4 * port), 32'h8000_0000);
  #2us;
  for (int port = 0; port < 3; port++)
    expect_delay(port, DELAY_DEFAULT, 1'b0, "LOADN");

  // a looped test of port 1 through resets of both pipes
  set_phy_eye(1, 0, 1'b1);
  set_test_bit(1, 1'b1);
  mdio_write(1, 5'd0, PHY_CONTROL_LOOPBACK);
  read_test_count(1, CNT_TEST_GOOD, good);
  read_test_count(1, CNT_TEST_BAD, bad);
  read_test_count(5, CNT_TEST_DROPS, drops);
  cpu.read_counter(16 * 5 + CNT_RX_FRAMES, frames_before);
  for (int i = 0; i < dropped_frames; i++)
    offer_queue[5].push_back(make_frame(5, 200 + 100 * i, 0));
  start_traffic(8'h20);
  cpu.write(REG_TEST_SOURCE + 16'(4 * 1), {1'b1, 4'd0, 11'(CAL_LENGTH), 16'd8});
  #20us;
  cpu.write(REG_SOFT_RESET, 32'h3);
  #20us;
  cpu.write(REG_SOFT_RESET, 32'h0);
  #40us;
  wait_source_done(1, "through the pipe resets", value);
  read_test_count(1, CNT_TEST_GOOD, good);
  read_test_count(1, CNT_TEST_BAD, bad);
  read_test_count(5, CNT_TEST_DROPS, drops);
  cpu.read_counter(16 * 5 + CNT_RX_FRAMES, frames_after);
  if (good != 8 || bad != 0)
    fail($sformatf("port 1: %0d good and %0d bad test frames through the pipe resets, 8 sent", good, bad));
  if (drops != dropped_frames)
    fail($sformatf("port 5: %0d test drops, %0d frames offered", drops, dropped_frames));
  if (frames_after != frames_before)
    fail($sformatf("port 5: received frames moved from %0d to %0d by dropped frames", frames_before, frames_after));

  // back in service
  mdio_write(1, 5'd0, PHY_CONTROL_RESTART);
  set_test_bit(1, 1'b0);
  #200us;
  offer(make_frame(1, 300, 0));
  offer(make_frame(5, 300, 0));
  start_traffic(8'h22);
  drain();
  cpu.read(REG_PORT_ENABLE, enable);
  if (enable[7:0] != 8'hFF)
    fail($sformatf("REG_PORT_ENABLE reads %08x", enable));
endtask

// TEST-MODE VECTORS
// The model writes these files in the order of the SFDs on the pins. Every record
// is played only after the one before it has taken effect: a frame after its
// SFD, a write after every earlier frame has ended. A D write starts at the SFD
// of the next frame of its port and lands 11.4 us later, inside that frame,
// which the model gives at least 1,518 bytes. An outage cuts the next looped
// frame of its port.
class vector_record;
  byte          kind;
  int           port;
  logic [15:0]  address;
  logic [31:0]  data;
  int           number;                // sequence of a T record, gap of an F record
  byte          frame_kind;
  byte unsigned bytes[$];
  int           line;
endclass

localparam longint VECTOR_WAIT_PS = 64'd3_000_000_000;   // longest wait for one record

function automatic bit read_vectors(string path, ref vector_record records[$]);
  int    file;
  string text;
  string words[$];
  int    line = 0;
  file = $fopen(path, "r");
  if (file == 0) begin
    fail($sformatf("cannot open %s", path));
    return 0;
  end
  while ($fgets(text, file) > 0) begin
    vector_record record = new;
    bit           good = 1'b1;
    line++;
    split_words(text, words);
    if (words.size() == 0)
      continue;
    record.kind = words[0][0];
    record.line = line;
    if (words[0].len() != 1)
      good = 1'b0;
    else case (record.kind)
      "W", "Q": begin
        good = words.size() == 3;
        if (good) begin
          record.address = 16'(hex_value(words[1]));
          record.data = 32'(hex_value(words[2]));
        end
      end
      "D": begin
        good = words.size() == 4;
        if (good) begin
          record.port = hex_value(words[1]);
          record.address = 16'(hex_value(words[2]));
          record.data = 32'(hex_value(words[3]));
        end
      end
      "K", "O": begin
        good = words.size() == 3;
        if (good) begin
          record.port = hex_value(words[1]);
          record.frame_kind = words[2][0];
        end
      end
      "T": begin
        good = words.size() == 5 && parse_bytes(words[4], record.bytes);
        if (good) begin
          record.port = hex_value(words[1]);
          record.number = hex_value(words[2]);
          good = hex_value(words[3]) == record.bytes.size();
        end
      end
      "F": begin
        good = words.size() == 5 && words[3].len() == 1 && parse_bytes(words[4], record.bytes);
        if (good) begin
          record.port = hex_value(words[1]);
          record.number = hex_value(words[2]);
          record.frame_kind = words[3][0];
          good = record.frame_kind inside {"G", "B", "E"};
        end
      end
      "E": begin
        good = words.size() == 4 && words[2] inside {"G", "B"} && parse_bytes(words[3], record.bytes);
        if (good) begin
          record.port = hex_value(words[1]);
          record.frame_kind = words[2][0];
        end
      end
      "X": good = words.size() == 5;
      "C": begin
        good = words.size() == 3 && $sscanf(words[1], "%d", record.number) == 1 && words[2].len() <= 8;
        if (good)
          record.data = 32'(hex_value(words[2]));
      end
      default: good = 1'b0;
    endcase
    if (good && record.kind inside {"D", "K", "O", "T", "F", "E"} && (record.port < 0 || record.port > 7))
      good = 1'b0;
    if (!good)
      fail($sformatf("%s:%0d: unparsed line: %s", path, line, text));
    else
      records.push_back(record);
  end
  $fclose(file);
  return 1;
endfunction

function automatic int phy_line_sfds(int port);
  case (port)
    0: return g_phy[0].phy.line_sfds;
    1: return g_phy[1].phy.line_sfds;
    2: return g_phy[2].phy.line_sfds;
    3: return g_phy[3].phy.line_sfds;
    4: return g_phy[4].phy.line_sfds;
    5: return g_phy[5].phy.line_sfds;
    6: return g_phy[6].phy.line_sfds;
    default: return g_phy[7].phy.line_sfds;
  endcase
endfunction

function automatic int phy_tx_sfds(int port);
  case (port)
    0: return g_phy[0].phy.tx_sfds;
    1: return g_phy[1].phy.tx_sfds;
    2: return g_phy[2].phy.tx_sfds;
    3: return g_phy[3].phy.tx_sfds;
    4: return g_phy[4].phy.tx_sfds;
    5: return g_phy[5].phy.tx_sfds;
    6: return g_phy[6].phy.tx_sfds;
    default: return g_phy[7].phy.tx_sfds;
  endcase
endfunction

function automatic void phy_test_frames(int port, bit expected, ref eth_frame frames[$]);
  case (port)
    0: begin g_phy[0].phy.test_frames_expected = expected; frames = g_phy[0].phy.test_frames; end
    1: begin g_phy[1].phy.test_frames_expected = expected; frames = g_phy[1].phy.test_frames; end
    2: begin g_phy[2].phy.test_frames_expected = expected; frames = g_phy[2].phy.test_frames; end
    3: begin g_phy[3].phy.test_frames_expected = expected; frames = g_phy[3].phy.test_frames; end
    4: begin g_phy[4].phy.test_frames_expected = expected; frames = g_phy[4].phy.test_frames; end
    5: begin g_phy[5].phy.test_frames_expected = expected; frames = g_phy[5].phy.test_frames; end
    6: begin g_phy[6].phy.test_frames_expected = expected; frames = g_phy[6].phy.test_frames; end
    default: begin g_phy[7].phy.test_frames_expected = expected; frames = g_phy[7].phy.test_frames; end
  endcase
endfunction

function automatic void arm_loop_pull(int port, int byte_index);
  pull_length_ps[port] = 64'd3_000_000;
  case (port)
    0: g_phy[0].phy.loop_pull_byte = byte_index;
    1: g_phy[1].phy.loop_pull_byte = byte_index;
    2: g_phy[2].phy.loop_pull_byte = byte_index;
    3: g_phy[3].phy.loop_pull_byte = byte_index;
    4: g_phy[4].phy.loop_pull_byte = byte_index;
    5: g_phy[5].phy.loop_pull_byte = byte_index;
    6: g_phy[6].phy.loop_pull_byte = byte_index;
    default: g_phy[7].phy.loop_pull_byte = byte_index;
  endcase
endfunction

task automatic wait_count(string what, int line, bit tx, int port, int count);
  longint limit_ps = $time + VECTOR_WAIT_PS;
  while ((tx ? phy_tx_sfds(port) : phy_line_sfds(port)) < count && $time < limit_ps)
    #100ns;
  if ($time >= limit_ps)
    fail($sformatf("vector line %0d: %s of port %0d never came", line, what, port));
endtask

// Every frame offered so far has ended, every test frame expected so far has been
// seen, and ports cut by an outage are out of reset again.
task automatic wait_vectors_quiet(int line, int offered[8], int tested[8], bit [7:0] recovering);
  longint      limit_ps = $time + VECTOR_WAIT_PS;
  eth_frame    frames[$];
  bit          quiet;
  logic [31:0] status;
  do begin
    quiet = 1'b1;
    for (int port = 0; port < 8; port++) begin
      phy_test_frames(port, 1'b1, frames);
      if (sent_log[port].size() < offered[port] || frames.size() < tested[port])
        quiet = 1'b0;
    end
    if (!quiet)
      #200ns;
  end while (!quiet && $time < limit_ps);
  if (!quiet)
    fail($sformatf("vector line %0d: earlier frames never ended", line));
  #3us;
  if (recovering != 0) begin
    int reads = 0;
    do begin
      cpu.read(REG_STATUS, status);
      reads++;
    end while (((status[23:16] | status[15:8]) & recovering) != 0 && reads < 20);
    if (((status[23:16] | status[15:8]) & recovering) != 0)
      fail($sformatf("vector line %0d: ports %08b still lost or in reset, REG_STATUS %08x", line, recovering, status));
  end
endtask

task automatic run_vectors(string path);
  vector_record records[$];
  vector_record pending[8];
  byte          outage[8];
  int           offered[8];
  int           tested[8];
  int           line_seen[8];
  int           tx_seen[8];
  bit [7:0]     recovering = '0;
  bit [7:0]     testing = '0;
  bit           listed[192];
  int           checked = 0;

  if (!read_vectors(path, records))
    return;
  note($sformatf("%s: %0d records", path, records.size()));
  foreach (records[i]) begin
    if (records[i].kind == "E") begin
      eth_frame frame = new;
      frame.bytes = records[i].bytes;
      frame.port = records[i].port;
      frame.fcs_state = records[i].frame_kind == "G" ? FCS_GOOD : FCS_INVERTED;
      expected[records[i].port].push_back(frame);
    end
    if (records[i].kind == "T")
      testing[records[i].port] = 1'b1;
  end
  for (int port = 0; port < 8; port++) begin
    eth_frame frames[$];
    phy_test_frames(port, testing[port], frames);
    offered[port] = sent_log[port].size();
    line_seen[port] = phy_line_sfds(port);
    tx_seen[port] = phy_tx_sfds(port);
    outage[port] = " ";
  end
  start_traffic();

  foreach (records[i]) begin
    vector_record record = records[i];
    int           port = record.port;
    case (record.kind)
      "W", "Q", "K": begin
        wait_vectors_quiet(record.line, offered, tested, recovering);
        recovering = '0;
        if (record.kind == "K")
          mdio_write(port, 5'd0, record.frame_kind == "1" ? PHY_CONTROL_LOOPBACK : PHY_CONTROL_RESTART);
        else if (record.kind == "W")
          cpu.write(record.address, record.data);
        else begin
          logic [31:0] value;
          int          reads = 0;
          do begin
            cpu.read(record.address, value);
            reads++;
          end while (record.address[15:5] == REG_TEST_SOURCE[15:5] && value[31] && reads < 20);
          if (value !== record.data)
            fail($sformatf("vector line %0d: register %04x reads %08x, expected %08x", record.line,
                           record.address, value, record.data));
        end
      end
      "D": begin
        if (pending[port] != null)
          fail($sformatf("vector line %0d: a second write waits for port %0d", record.line, port));
        pending[port] = record;
      end
      "O": outage[port] = record.frame_kind;
      "F", "T": begin
        if (record.kind == "F") begin
          eth_frame frame = new;
          frame.bytes = record.bytes;
          frame.port = port;
          frame.kind = record.frame_kind;
          frame.gap = record.number;
          offer_queue[port].push_back(frame);
          offered[port]++;
          wait_count("the SFD of an offered frame", record.line, 1'b0, port, ++line_seen[port]);
        end else begin
          tested[port]++;
          wait_count("the SFD of a test frame", record.line, 1'b1, port, ++tx_seen[port]);
        end
        if (outage[port] == "L") begin
          arm_loop_pull(port, 700);
          recovering[port] = 1'b1;
        end
        if (outage[port] == "R") begin
          cpu.write(REG_SOFT_RESET, 32'h100 << port);
          cpu.write(REG_SOFT_RESET, 32'h0);
          recovering[port] = 1'b1;
        end
        outage[port] = " ";
        if (pending[port] != null) begin
          cpu.write(pending[port].address, pending[port].data);
          pending[port] = null;
        end
      end
      default: ;
    endcase
  end
  wait_vectors_quiet(0, offered, tested, recovering);
  drain();

  // test frames against the model, byte for byte
  for (int port = 0; port < 8; port++) begin
    eth_frame frames[$];
    int       index = 0;
    phy_test_frames(port, testing[port], frames);
    foreach (records[i]) begin
      vector_record record = records[i];
      eth_frame     frame;
      byte unsigned data[$];
      if (record.kind != "T" || record.port != port)
        continue;
      if (index >= frames.size()) begin
        fail($sformatf("vector line %0d: test frame %04x of port %0d never left", record.line, record.number, port));
        break;
      end
      frame = frames[index++];
      data = record.bytes[0:record.bytes.size() - 5];
      if (!same_bytes(frame.bytes, data) || frame.fcs_state != FCS_GOOD)
        fail($sformatf("vector line %0d: test frame %04x of port %0d differs: %s", record.line, record.number, port,
                       frame.summary()));
      checked++;
    end
    if (index < frames.size())
      fail($sformatf("port %0d: %0d test frames more than the model sent", port, frames.size() - index));
  end
  note($sformatf("%0d test frames checked byte for byte", checked));

  // counters that the model moves, and the test counters of every port
  foreach (records[i]) begin
    int index = records[i].number;
    if (records[i].kind != "C")
      continue;
    if (index < 0 || index > 191 || listed[index])
      fail($sformatf("vector line %0d: counter %0d listed twice or out of range", records[i].line, index));
    else
      listed[index] = 1'b1;
    if (records[i].data != 0 || (index < 128 && index % 16 >= CNT_TEST_GOOD && index % 16 <= CNT_TEST_DROPS))
      expect_counter(index, 64'(records[i].data), "vectors");
  end
  foreach (listed[index])
    if (!listed[index])
      fail($sformatf("vectors: counter %0d missing from the expected counts", index));
endtask

// BRING-UP
// The register sequence of the interface document, from CARD_RESET_N to traffic
// and a field update. Every PHY drives noise outside its data window and four of
// them move the data against RXC, so that traffic passes only on calibrated
// taps. The production build has no golden image, so the update ends at the
// RELOAD_N pulse of its step 4.
localparam logic [15:0] EXC_ACTION  = 16'h0008;   // PIPE_EXC_ACTION
localparam int     BRINGUP_OFFSETS[8] = '{0, 1000, 0, -500, 500, 0, -1000, 0};
localparam longint PHY_HOLD_PS        = 64'd10_000_000_000;
localparam int     UPDATE_PAGES       = 2;

task automatic clear_errors(string what);
  logic [31:0] value;
  cpu.read(REG_ERROR, value);
  if (value != 0)
    fail($sformatf("%s: REG_ERROR reads %08x", what, value));
  cpu.write(REG_ERROR, value);
endtask

task automatic run_bringup();
  logic [31:0] value;
  logic [15:0] data;
  logic [2:0]  outcome[3];
  logic [31:0] block_words[4] = '{32'h2001_0DB8, 32'h0100_0000, 32'hAC20_2C04, 32'h000C_0000};
  logic [63:0] formats[2] = '{64'h8000_0000_0000_0101, 64'hC000_0000_0000_0103};
  logic [11:0] format_entries[2] = '{12'h001, 12'h003};
  int          reads;
  int          chosen;
  bit          passed[128];
  bit          confirmed;
  bit          refused;
  int          offered[2][2];
  longint      reset_ps;

  void'($value$plusargs("cal_step=%d", cal_step));
  void'($value$plusargs("cal_frames=%d", cal_frames));
  void'($value$plusargs("cal_confirm=%d", cal_confirm));
  void'($value$plusargs("cal_link_poll_us=%d", cal_link_poll_us));
  for (int port = 0; port < 8; port++)
    set_phy_eye(port, BRINGUP_OFFSETS[port], 1'b1);

  // 1 and 2: reset, clocks, identity
  card_reset_n = 1'b0;
  #2us;
  card_reset_n = 1'b1;
  reset_ps = $time;
  reads = 0;
  do begin
    cpu.read(REG_STATUS, value);
    reads++;
  end while ((value[1:0] != 2'b11 || value[15:4] != 0) && reads < 100);
  if (value[1:0] != 2'b11 || value[15:4] != 0)
    fail($sformatf("REG_STATUS reads %08x after the card reset", value));
  expect_register(REG_ID, ID_VALUE, "bring-up");
  expect_register(REG_VERSION, 32'h0000_0002, "bring-up");

  // 3 and 4
  kick();
  cpu.write(REG_PORT_ENABLE, 32'h0);

  // 5: PHYs out of their power-on hold, identifiers and setup
  if (phy_reset_front_n !== 1'b0 || phy_reset_host_n !== 1'b0)
    fail("the PHY resets are not asserted during the power-on hold");
  do begin
    #100us;
    cpu.read(REG_PHY_STATUS, value);
  end while (value[2] && $time < reset_ps + 2 * PHY_HOLD_PS);
  if (value[2] || $time < reset_ps + PHY_HOLD_PS)
    fail($sformatf("REG_PHY_STATUS reads %08x %0.2f ms after the card reset", value, ($time - reset_ps) / 1.0e9));
  if (phy_reset_front_n !== 1'b1 || phy_reset_host_n !== 1'b1)
    fail("the PHY resets stay asserted after the power-on hold");
  kick();
  for (int port = 0; port < 8; port++) begin
    logic [15:0] identifier[2];
    mdio_read(port, 5'd2, identifier[0]);
    mdio_read(port, 5'd3, identifier[1]);
    for (int k = 0; k < 2; k++) begin
      logic [15:0] model = port < 4 ? front_phy.files[port % 4][2 + k] : host_phy.files[port % 4][2 + k];
      if (identifier[k] != model)
        fail($sformatf("PHY %0d: register %0d reads %04x, the model holds %04x", phy_address(port), 2 + k,
                       identifier[k], model));
    end
    mdio_write(port, 5'd9, 16'h0200);
    mdio_read(port, 5'd0, data);
    if (data != 16'h1140)
      fail($sformatf("PHY %0d: register 0 reads %04x", phy_address(port), data));
  end

  // 6 and 7: tables through the broadcast space, control word last
  reads = 0;
  do begin
    cpu.read(REG_STATUS, value);
    reads++;
  end while (value[3:2] != 2'b11 && reads < 20);
  if (value[3:2] != 2'b11)
    fail($sformatf("REG_STATUS reads %08x, the tables are not ready", value));
  foreach (block_words[k])
    if (k != 2)
      cpu.write(BROADCAST_BASE + PIPE_BLOCK_TABLE + 16'(4 * k), block_words[k]);
  cpu.write(BROADCAST_BASE + PIPE_BLOCK_TABLE + 16'd8, block_words[2]);
  #2us;
  clear_errors("block table");
  foreach (formats[i]) begin
    write_entry(BROADCAST_BASE, format_entries[i], formats[i], outcome);
    if (outcome[0] != 3'b000 || outcome[1] != 3'b000)
      fail($sformatf("format entry %0d not accepted", format_entries[i]));
  end
  clear_errors("format table");
  cpu.write(BROADCAST_BASE + EXC_ACTION, 32'h0);
  cpu.write(BROADCAST_BASE + PIPE_CUT_THROUGH, 32'd1280);
  #2us;
  clear_errors("exception action and cut-through");
  foreach (formats[i]) begin
    expect_entry(PIPE_A_BASE, format_entries[i], formats[i], "bring-up, pipe A");
    expect_entry(PIPE_B_BASE, format_entries[i], formats[i], "bring-up, pipe B");
  end

  // 8: every port in turn
  for (int port = 0; port < 8; port++) begin
    int first;
    int last;
    calibrate(port, chosen, passed, confirmed);
    model_eye(BRINGUP_OFFSETS[port], first, last);
    if (!confirmed || 2 * chosen > first + last + 2 * EYE_TOLERANCE || 2 * chosen < first + last - 2 * EYE_TOLERANCE)
      fail($sformatf("port %0d: tap %0d chosen, confirmed %0d, the model's eye is taps %0d to %0d", port, chosen,
                     confirmed, first, last));
  end

  // 9 and 10
  cpu.write(STATS_CLEAR, 32'h1);
  do
    cpu.read(STATS_STATUS, value);
  while (value[0]);
  cpu.write(REG_ERROR, 32'hFFFF_FFFF);
  cpu.write(REG_IRQ_STATUS, 32'hFFFF_FFFF);
  cpu.write(REG_IRQ_ENABLE, 32'h0000_001F);
  #1us;
  if (irq_n !== 1'b1)
    fail("IRQ_N asserted after the bring-up cleared REG_IRQ_STATUS");
  cpu.write(REG_PORT_ENABLE, 32'h0000_00FF);

  // traffic on every port, and drops under both flavors on both pipes
  for (int port = 0; port < 8; port++)
    for (int i = 0; i < 4; i++)
      offer(make_frame(port, random_length(), 0));
  offer_drops(8'b0100_0010, 3, offered);
  start_traffic();
  drain();
  for (int pipe = 0; pipe < 2; pipe++) begin
    expect_counter(CNT_PIPE_BASE + CNT_PIPE_STRIDE * pipe + CNT_NEXT_DROPPED, 64'(offered[pipe][0]), "bring-up");
    expect_counter(CNT_PIPE_BASE + CNT_PIPE_STRIDE * pipe + CNT_REPLACE_DROPPED, 64'(offered[pipe][1]), "bring-up");
  end
  check_port_counters(8'hFF, '{CNT_RX_FRAMES});

  // field update of one 64 KiB block, scaled to its first pages
  flash.erase_busy_ps = 64'd100_000_000;
  cpu.write(REG_FLASH_ADDR, 32'h0);
  flash_write_enable();
  flash_command(8'hD8, 24'h00_0000, 1, refused, value);
  if (refused)
    fail("block erase at 000000 refused");
  kick();
  flash_wait_idle();
  for (int page = 0; page < UPDATE_PAGES; page++) begin
    for (int k = 0; k < 64; k++)
      cpu.write(REG_FLASH_BUFFER + 16'(4 * k), 32'hC51D_0000 + 32'(page * 64 + k));
    flash_write_enable();
    flash_command(8'h02, 24'(256 * page), 256, refused, value);
    if (refused)
      fail($sformatf("page program at %06x refused", 256 * page));
    flash_wait_idle();
    kick();
  end
  for (int page = 0; page < UPDATE_PAGES; page++) begin
    flash_command(8'h03, 24'(256 * page), 256, refused, value);
    for (int k = 0; k < 64; k++) begin
      cpu.read(REG_FLASH_BUFFER + 16'(4 * k), value);
      if (value != 32'hC51D_0000 + 32'(page * 64 + k))
        fail($sformatf("page %06x word %0d reads %08x", 256 * page, k, value));
    end
  end
  cpu.read(REG_FLASH_STATUS, value);
  if (value[30])
    fail($sformatf("REG_FLASH_STATUS reads %08x after the update", value));
  cpu.read(REG_ERROR, value);
  if (value[2])
    fail($sformatf("REG_ERROR reads %08x after the update", value));
  reload_allowed = 1'b1;
  cpu.write(REG_RELOAD, RELOAD_KEY);
  wait_reload_fall($time + 64'd20_000_000);
  if (reload_fall_ps < 0)
    fail("RELOAD_N never fell after the reload key");
  else begin
    wait (reload_rise_ps >= 0);
    if (reload_rise_ps - reload_fall_ps < 64'd9_900_000 || reload_rise_ps - reload_fall_ps > 64'd10_100_000)
      fail($sformatf("RELOAD_N low for %0d ns", (reload_rise_ps - reload_fall_ps) / 1000));
  end
endtask

// SELECTION
function automatic bit test_mode_scenario(string scenario);
  return scenario inside {"calibrate_front", "calibrate_host", "test_vectors", "test_edges", "bringup"};
endfunction

task automatic run_test_mode_scenario(string scenario);
  case (scenario)
    "calibrate_front": fork run_calibration(1, 1000); join
    "calibrate_host":  fork run_calibration(6, -1000); join
    "test_edges":      fork run_test_edges(); join
    "bringup":         fork run_bringup(); join
    "test_vectors": begin
      string path;
      if (!$value$plusargs("vectors=%s", path))
        fail("no +vectors given");
      else
        fork run_vectors(path); join
    end
    default:           fail($sformatf("unknown test-mode scenario %s", scenario));
  endcase
endtask
