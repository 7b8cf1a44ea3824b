// RGMII PHY model with a drifting receive clock and a frame checker on the transmit side.
`timescale 1ps / 1ps

module rgmii_phy #(
  parameter int PORT = 0
) (
  output logic       rxc,
  output logic       rx_ctl,
  output logic [3:0] rxd,
  input  logic       txc,
  input  logic       tx_ctl,
  input  logic [3:0] txd
);

  import tb_pkg::*;

  localparam longint BYTE_PS = 8000;   // one byte time on the transmit clock
  localparam longint SKEW_PS = 2000;   // RXC delay added in the PHY
  localparam longint VALID_PS = 1000;  // data valid either side of each RXC edge
  localparam longint OFFSET_LIMIT_PS = 1000;

  // DATA WINDOW
  // Each nibble is driven from VALID_PS before its RXC edge, and with
  // eye_noise set the lines carry noise from VALID_PS after it inside a frame,
  // so that a receiver sampling outside that window takes wrong data. Idle
  // bytes carry no noise, because a constant line cannot be misread and the
  // noise events cost simulation time. data_offset_ps moves the window against
  // RXC. The noise doubles the events on the receive pins, so a scenario sets
  // it on the ports whose eye it tests, and +eye_noise sets it on every port.
  int          data_offset_ps;
  bit          eye_noise;
  int unsigned noise_state = 32'h2545_F491 ^ 32'(PORT);

  // RXC INSERTION
  // The IDDRX1F model folds a fixed insertion of CAPTURE_INSERTION_PS into
  // its capture instant. Another insertion is modelled here by moving both
  // RXC edges against the data by the difference, which the capture cannot
  // tell from a longer clock path.
  localparam int CAPTURE_INSERTION_PS = 1600;
  localparam int INSERTION_MIN_PS     = 200;
  localparam int INSERTION_MAX_PS     = 3400;

  int clock_shift_ps;

  function automatic logic [4:0] noise();
    noise_state ^= noise_state << 13;
    noise_state ^= noise_state >> 17;
    noise_state ^= noise_state << 5;
    return noise_state[4:0];
  endfunction

  task automatic set_data_offset(int offset_ps);
    if (offset_ps > OFFSET_LIMIT_PS || offset_ps < -OFFSET_LIMIT_PS) begin
      fail($sformatf("port %0d: data offset of %0d ps is outside +/-%0d ps", PORT, offset_ps, OFFSET_LIMIT_PS));
      return;
    end
    data_offset_ps = offset_ps;
    note($sformatf("port %0d: receive data moved by %0d ps against RXC", PORT, offset_ps));
  endtask

  task automatic set_insertion(int insertion_ps);
    if (insertion_ps < INSERTION_MIN_PS || insertion_ps > INSERTION_MAX_PS) begin
      fail($sformatf("port %0d: RXC insertion of %0d ps is outside %0d to %0d ps", PORT, insertion_ps,
                     INSERTION_MIN_PS, INSERTION_MAX_PS));
      return;
    end
    clock_shift_ps = insertion_ps - CAPTURE_INSERTION_PS;
    note($sformatf("port %0d: RXC insertion of %0d ps", PORT, insertion_ps));
  endtask

  initial begin
    int offset_ps;
    int insertion_ps;
    eye_noise = $test$plusargs("eye_noise");
    if ($value$plusargs($sformatf("data_offset_ps%0d=%%d", PORT), offset_ps))
      set_data_offset(offset_ps);
    if ($value$plusargs($sformatf("insertion_ps%0d=%%d", PORT), insertion_ps))
      set_insertion(insertion_ps);
  end

  task automatic wait_until(longint at_ps);
    if (at_ps > $time)
      #((at_ps - $time) * 1ps);
  endtask

  // RECEIVE CLOCK
  // The period is kept in femtoseconds and issued in whole picoseconds, so a
  // drift of a few ppm appears as single 1 ps steps.
  int     ppm;
  longint carry_fs;
  int     wander_count;

  function automatic longint next_period_ps();
    longint period_fs = 64'd8_000_000 + 64'(ppm) * 8;
    longint period_ps;
    carry_fs += period_fs;
    period_ps = carry_fs / 1000;
    carry_fs -= period_ps * 1000;
    wander_count++;
    if (wander && wander_count >= 4096) begin
      wander_count = 0;
      ppm += ($urandom_range(1) == 1) ? 1 : -1;
      if (ppm > 100) ppm = 100;
      if (ppm < -100) ppm = -100;
    end
    return period_ps;
  endfunction

  // The six events of a byte are issued in time order, because an offset and
  // an insertion shift together can move a data change past its RXC edge.
  // With both inside their limits every event stays inside the byte period.
  task automatic send_byte(input logic valid, input logic error, input byte unsigned value,
                           output longint rise_ps, output longint fall_ps);
    longint period_ps = next_period_ps();
    longint start_ps = $time;
    longint rise_at = start_ps + SKEW_PS;
    longint fall_at = start_ps + period_ps / 2 + SKEW_PS;
    longint event_ps[6];
    bit     done[6];
    bit     noisy = eye_noise && valid;

    event_ps[0] = rise_at - VALID_PS + data_offset_ps;
    event_ps[1] = rise_at + clock_shift_ps;
    event_ps[2] = rise_at + VALID_PS + data_offset_ps;
    event_ps[3] = fall_at - VALID_PS + data_offset_ps;
    event_ps[4] = fall_at + clock_shift_ps;
    event_ps[5] = fall_at + VALID_PS + data_offset_ps;
    for (int step = 0; step < 6; step++) begin
      int next = -1;
      for (int k = 0; k < 6; k++)
        if (!done[k] && (next < 0 || event_ps[k] < event_ps[next]))
          next = k;
      done[next] = 1'b1;
      wait_until(event_ps[next]);
      case (next)
        0: begin rxd = value[3:0]; rx_ctl = valid; end
        1: begin rxc = 1'b1; rise_ps = $time; end
        3: begin rxd = value[7:4]; rx_ctl = valid ^ error; end
        4: begin rxc = 1'b0; fall_ps = $time; end
        default: if (noisy) {rx_ctl, rxd} = noise();
      endcase
    end

    wait_until(start_ps + period_ps);
  endtask

  // A pulled clock leaves RXC low and the data lines as they were.
  task automatic pull_clock();
    note($sformatf("port %0d: RXC stopped for %0d ns", PORT, pull_length_ps[PORT] / 1000));
    #(pull_length_ps[PORT] * 1ps);
    pull_end_ps[PORT] = $time;
    note($sformatf("port %0d: RXC running again", PORT));
  endtask

  // TEST FRAMES
  // Frames of the port's test source, looped back or sent to the line, go to
  // their own list while a scenario expects them. Otherwise a frame for the
  // line goes to the scoreboard, where a test frame fails as unexpected.
  bit       test_frames_expected;
  eth_frame test_frames[$];
  int       line_sfds;                   // SFDs sent to the image from the line
  int       tx_sfds;                     // SFDs received from the image

  function automatic bit is_test_frame(eth_frame frame);
    byte unsigned header[14] = '{8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'hFF, 8'hFF,
                                 8'h02, 8'h00, 8'h00, 8'h00, 8'h00, 8'(PORT), 8'h88, 8'hB5};
    if (frame.bytes.size() < 16)
      return 0;
    foreach (header[i])
      if (frame.bytes[i] != header[i])
        return 0;
    return 1;
  endfunction

  // LOOPBACK
  // The MDIO model decides when MAC-side loopback is on. Every byte that the
  // image transmits is then sent back on RXC, RXD and RX_CTL, preamble and FCS
  // as received, LOOP_BYTES behind, and nothing goes to the line in either
  // direction. The margin covers the drift between TXC and this PHY's RXC over
  // a maximum frame.
  localparam int LOOP_BYTES = 8;

  typedef struct {
    byte unsigned value;
    bit           valid;                 // clear for the gap after a frame
    bit           error;
  } loop_symbol_t;

  loop_symbol_t loop_symbols[$];
  bit           loop_in_frame;
  int           looped_frames;
  int           loop_pull_byte = -1;     // byte of the next looped frame where RXC stops

  function automatic bit loopback();
    if (PORT < 4)
      return tb_top.front_phy.loopback[PORT % 4];
    return tb_top.host_phy.loopback[PORT % 4];
  endfunction

  function automatic void loop_byte(byte unsigned value, logic enable, logic error);
    if (enable)
      loop_symbols.push_back('{value, 1'b1, error});
    else if (loop_in_frame)
      loop_symbols.push_back('{8'h00, 1'b0, 1'b0});
    loop_in_frame = enable;
  endfunction

  function automatic bit loop_ready();
    foreach (loop_symbols[i])
      if (i >= LOOP_BYTES - 1 || !loop_symbols[i].valid)
        return 1;
    return 0;
  endfunction

  // A pull inside a looped frame cuts it, and the rest of it is dropped. A
  // corrupted frame comes back with one payload bit flipped, so that it fails
  // its FCS.
  localparam int CORRUPT_BYTE = 30;

  task automatic send_looped();
    longint rise_ps;
    longint fall_ps;
    int     index = 0;
    bit     cut = 0;
    bit     corrupt = 0;

    if (loop_corrupt_frames[PORT] > 0) begin
      loop_corrupt_frames[PORT]--;
      corrupt = 1;
    end
    if (loop_corrupt_every[PORT] > 0 && looped_frames % loop_corrupt_every[PORT] == loop_corrupt_every[PORT] - 1)
      corrupt = 1;
    forever begin
      loop_symbol_t symbol;
      if (loop_symbols.size() == 0) begin
        if (!cut)
          fail($sformatf("port %0d: loopback ran out of bytes inside a frame", PORT));
        send_byte(1'b0, 1'b0, 8'h00, rise_ps, fall_ps);
        continue;
      end
      symbol = loop_symbols.pop_front();
      if (!symbol.valid)
        break;
      if (cut)
        continue;
      if (index == loop_pull_byte) begin
        loop_pull_byte = -1;
        pull_clock();
        cut = 1;
        continue;
      end
      if (corrupt && index == CORRUPT_BYTE)
        symbol.value ^= 8'h10;
      send_byte(1'b1, symbol.error, symbol.value, rise_ps, fall_ps);
      index++;
    end
    looped_frames++;
  endtask

  // TRANSMIT TO THE DUT
  initial begin : transmit
    longint next_start_ps;
    longint rise_ps;
    longint fall_ps;
    int     idle_bytes;
    int     frame_index;
    eth_frame     frame;
    byte unsigned on_wire[$];
    logic [31:0]  fcs;
    int           error_byte;
    int           stop_byte;

    rxc = 1'b0;
    rx_ctl = 1'b0;
    rxd = 4'h0;
    ppm = ppm_start[PORT];
    carry_fs = 0;
    wander_count = $urandom_range(4095);
    frame_index = 0;
    idle_bytes = 0;
    next_start_ps = -1;

    forever begin
      if (pull_at_ps[PORT] != 0 && $time >= pull_at_ps[PORT]) begin
        pull_at_ps[PORT] = 0;
        pull_clock();
        idle_bytes = 0;
      end

      while (loop_symbols.size() > 0 && !loop_symbols[0].valid)
        void'(loop_symbols.pop_front());
      if (loop_ready()) begin
        send_looped();
        idle_bytes = 0;
        continue;
      end

      if (!loopback() && phy_enable[PORT] && offer_queue[PORT].size() > 0) begin
        frame = offer_queue[PORT][0];
        if (next_start_ps < 0)
          next_start_ps = traffic_start_ps + frame.gap * BYTE_PS;
        if (idle_bytes >= 1 && $time + BYTE_PS / 2 >= next_start_ps) begin
          fcs = crc32(frame.bytes);
          error_byte = frame.bytes.size() / 2;
          stop_byte = (pull_frame[PORT] == frame_index) ? pull_byte[PORT] : -1;
          void'(offer_queue[PORT].pop_front());

          if (frame.kind == "B")
            fcs = fcs ^ 32'h0000_00FF;
          on_wire = frame.bytes;
          for (int i = 0; i < 4; i++)
            on_wire.push_back(fcs[8 * i +: 8]);

          repeat (7) send_byte(1'b1, 1'b0, 8'h55, rise_ps, fall_ps);
          send_byte(1'b1, 1'b0, 8'hD5, rise_ps, fall_ps);
          line_sfds++;
          foreach (on_wire[i]) begin
            if (i == stop_byte || (pull_at_ps[PORT] != 0 && $time >= pull_at_ps[PORT])) begin
              frame.cut = 1'b1;
              pull_frame[PORT] = -1;
              pull_at_ps[PORT] = 0;
              pull_clock();
              break;
            end
            send_byte(1'b1, frame.kind == "E" && i == error_byte, on_wire[i], rise_ps, fall_ps);
            if (i == 0)
              frame.first_bit_ps = rise_ps;
            frame.last_bit_ps = fall_ps;
          end
          sent_log[PORT].push_back(frame);

          // Line rate is counted on the transmit clock, so the next start is
          // fixed in time and the idle gap absorbs this clock's drift.
          next_start_ps += (8 + on_wire.size()) * BYTE_PS;
          if (offer_queue[PORT].size() > 0)
            next_start_ps += offer_queue[PORT][0].gap * BYTE_PS;
          if (frame.cut && next_start_ps < $time + 12 * BYTE_PS)
            next_start_ps = $time + 12 * BYTE_PS;
          frame_index++;
          idle_bytes = 0;
          continue;
        end
      end else if (offer_queue[PORT].size() == 0) begin
        next_start_ps = -1;
      end

      send_byte(1'b0, 1'b0, 8'h00, rise_ps, fall_ps);
      idle_bytes++;
    end
  end

  // RECEIVE FROM THE DUT
  // TXC leaves the DUT edge aligned, so the PHY samples 2 ns after each edge.
  logic [3:0] rise_nibble;
  logic       rise_control;
  longint     rise_time_ps;
  byte unsigned collected[$];
  longint     frame_first_ps;
  longint     frame_last_ps;
  bit         in_frame;
  bit         saw_error;
  bit         frame_looped;
  int         idle_count;

  initial begin
    in_frame = 1'b0;
    idle_count = 100;
  end

  always @(posedge txc) begin
    #(SKEW_PS * 1ps);
    rise_nibble = txd;
    rise_control = tx_ctl;
    rise_time_ps = $time - SKEW_PS;
  end

  always @(negedge txc) begin
    #(SKEW_PS * 1ps);
    receive_byte({txd, rise_nibble}, rise_control, rise_control ^ tx_ctl, rise_time_ps, $time - SKEW_PS);
  end

  // The pins are not checked in the first microsecond. A run with random initial
  // values can start the MAC inside a frame, which its reset then finishes, while
  // the device starts every flop at its configuration value.
  localparam longint POWER_UP_PS = 64'd1_000_000;

  function automatic void receive_byte(byte unsigned value, logic enable, logic error,
                                       longint rise_ps, longint fall_ps);
    if ($time < POWER_UP_PS)
      return;
    if (loopback() || loop_in_frame)
      loop_byte(value, enable, error);
    if (enable) begin
      if (!in_frame) begin
        if (idle_count < 12)
          ifg_short[PORT]++;
        in_frame = 1'b1;
        saw_error = 1'b0;
        frame_looped = loopback();
        collected.delete();
        frame_first_ps = rise_ps;
      end
      if (value == 8'hD5 && collected.size() == 7)
        tx_sfds++;
      if (collected.size() == 8)
        frame_first_ps = rise_ps;
      collected.push_back(value);
      frame_last_ps = fall_ps;
      saw_error |= error;
      return;
    end

    if (error)
      tx_idle_errors[PORT]++;
    if (in_frame) begin
      in_frame = 1'b0;
      finish_frame();
      idle_count = 0;
    end
    if (idle_count < 1000)
      idle_count++;
  endfunction

  function automatic void finish_frame();
    eth_frame frame = new;
    int preamble = 0;
    logic [31:0] fcs;
    logic [31:0] computed;

    while (preamble < collected.size() && collected[preamble] == 8'h55)
      preamble++;

    // A reset that cuts a frame before its SFD leaves a bare preamble, which no
    // receiver takes for a frame. It is accepted only where the run expects cut frames.
    if (preamble == collected.size() && preamble <= 7 && tb_top.tolerant[PORT]) begin
      preamble_cuts[PORT]++;
      return;
    end

    if (preamble != 7 || preamble >= collected.size() || collected[preamble] != 8'hD5
        || collected.size() < preamble + 1 + 4) begin
      fail($sformatf("port %0d: transmit frame without a proper preamble and SFD (%0d bytes)",
                     PORT, collected.size()));
      return;
    end

    for (int i = preamble + 1; i < collected.size() - 4; i++)
      frame.bytes.push_back(collected[i]);
    for (int i = 0; i < 4; i++)
      fcs[8 * i +: 8] = collected[collected.size() - 4 + i];
    computed = crc32(frame.bytes);
    frame.fcs_state = fcs == computed ? FCS_GOOD : fcs == ~computed ? FCS_INVERTED : FCS_BAD;
    frame.tx_error = saw_error;
    frame.port = PORT;
    frame.preamble_bytes = preamble;
    frame.first_bit_ps = frame_first_ps;
    frame.last_bit_ps = frame_last_ps;
    if (test_frames_expected && is_test_frame(frame))
      test_frames.push_back(frame);
    else if (!frame_looped)
      received[PORT].push_back(frame);
  endfunction

endmodule
