// Frame buffer of one ingress port with commit, rewind, cut-through, close in place and word checks.
module port_buffer
  import csid_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic         clk,
  input  logic         rst_n,

  // RECEIVE FIFO
  input  logic         rx_ready,
  input  logic         rx_valid,
  input  logic         rx_lost,
  output logic         rx_read,
  input  rx_word_t     rx_word,
  input  logic         rx_fail,           // rx_word failed its check

  // CONFIGURATION
  input  logic         cut_through_enable,
  input  logic [8:0]   cut_through_words,
  input  logic [31:0]  cycle_count,
  input  logic [6:0]   cycle_check,       // header check bits of cycle_count as an age

  // ARBITER
  output logic         eligible,
  output logic [31:0]  head_age,
  input  logic         grant,
  output logic         granted_early,     // valid the cycle after grant
  output logic [10:0]  granted_length,
  output logic         ending,            // last word of the frame is read this cycle

  output beat_t        out_beat,
  output port_events_t events,

  // INTEGRITY
  /* verilator lint_off UNUSEDSIGNAL */
  input  inject_t      inject,            // reserved bits unused
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         inject_done,
  output logic         read_error,        // a streamed word failed its check
  output logic         header_corrected,
  output logic         header_double,
  output logic [7:0]   frames_lost,       // valid with header_double
  input  logic [71:0]  inject_mask        // bits that the armed point and kind flip
);

  // A frame takes one header slot ahead of its words. The slot is written at
  // commit with the frame's first-word cycle and length.
  localparam int FRAME_SLOTS = TX_RESERVE;
  localparam int LAST_OPEN_WORD = MAX_BEATS - 1;
  // eop and err sit at even bits 70 and 66, so the close word's parity is zero
  localparam buffer_word_t CLOSE_WORD = {1'b0, 1'b1, 3'd0, 1'b1, 2'b00, 64'd0};

  typedef logic [11:0] pointer_t;           // 2,048 words and a wrap bit

  typedef enum logic [1:0] {
    WRITE_IDLE,
    WRITE_OPEN,
    WRITE_DISCARD,                          // to the eop, which counts by its status
    WRITE_SKIP                              // to the eop, counted already
  } write_state_t;

  function automatic logic [7:0] words_of(input logic [10:0] bytes);
    return bytes[10:3] + 8'(|bytes[2:0]);
  endfunction

  // MEMORY
  // No read meets the write of its own word. The writer writes nothing in an
  // underrun cycle, whose read is of the word not yet written, and the header
  // reads wait for the header write to end (the assertion at the end of the
  // module checks this in every bench that runs a pipe). no_rw_check
  // tells synthesis that such a collision may return either word, so the
  // block RAM's own ports serve it. Without it, synthesis keeps the old word by
  // delaying every write one cycle and bypassing reads of the delayed word:
  // 72 flops before the RAM and 72 after it, clock-enabled by read_enable, in
  // the strip that the buffers share with the rest of the pipe.
  (* no_rw_check *) logic [71:0] memory [BUFFER_WORDS];
  logic        write_enable;
  logic [10:0] write_address;
  logic [71:0] write_data;
  logic        read_enable;
  logic [10:0] read_address;
  logic [71:0] read_data;

  logic [71:0] read_word;                          // read_data one cycle later, in the fabric
  logic        flip_enable;

  always_ff @(posedge clk)
    if (write_enable)
      memory[write_address] <= write_data ^ (flip_enable ? inject_mask : '0);

  always_ff @(posedge clk)
    if (read_enable)
      read_data <= memory[read_address];

  always_ff @(posedge clk)
    read_word <= read_data;

  // STATE
  write_state_t write_state, write_state_next;
  pointer_t     write_pointer, write_pointer_next;
  pointer_t     frame_start, frame_start_next;     // header slot of the open frame
  pointer_t     free_pointer;                      // oldest word the reader still holds
  logic [7:0]   frame_words, frame_words_next;
  logic [31:0]  frame_age, frame_age_next;
  logic         granted_open, granted_open_next;   // the open frame is being read
  logic         end_known, end_known_next;         // last word of the read frame is written
  pointer_t     end_address, end_address_next;
  logic [2:0]   end_empty, end_empty_next;
  logic         header_pending, header_pending_next;
  logic [6:0]   frame_check, frame_check_next;     // check bits of frame_age alone
  logic [10:0]  header_length, header_length_next;
  pointer_t     header_address, header_address_next;
  logic [1:0]   withdraw, withdraw_next;
  logic [7:0]   committed_frames;                  // committed and not yet granted

  logic         streaming;
  logic         stream_open;                       // reading the frame still being written
  logic         stream_first;
  logic [2:0]   stream_empty;                      // of the last word of a committed frame
  pointer_t     read_pointer;
  logic [7:0]   words_left;
  logic         head_valid;
  logic [10:0]  head_length;
  logic [31:0]  head_age_value;
  pointer_t     head_address;                      // header slot of the next frame to grant
  pointer_t     following_address;                 // header slot of the frame after it
  logic         head_address_known;
  logic         header_fetch;
  logic         header_fetched;                    // header slot in read_word
  logic         flush_wait;
  logic         flush;
  pointer_t     boundary;                          // header slot of the first frame not committed
  logic         data_fetch;
  logic         data_close;
  logic         data_first;
  logic         data_last;
  logic [2:0]   data_empty;
  logic         beat_fetch;
  logic         beat_close;
  logic         beat_first;
  logic         beat_last;
  logic [2:0]   beat_empty;
  logic         frame_bad;                         // a word of the streamed frame failed
  logic         rx_lost_seen;
  logic         rx_lost_known;                     // rx_lost shows the FIFO's own level
  logic         space_ok;

  // WRITER
  logic        word_ready;
  logic        word_bad;
  logic        word_failed;
  buffer_word_t stored;
  logic [71:0] header_word;
  logic        input_cut;
  logic        overlong;                           // the 191st word of a frame is not its eop
  logic        open_head;
  logic        grant_open;
  logic        granted_now;
  logic        underrun;
  logic        commit;
  logic        shortcut;
  logic [10:0] commit_length;
  logic [31:0] commit_age;
  pointer_t    commit_slot;
  logic        event_eop;
  logic [7:0]  event_words;
  logic        event_full_drop;
  logic        event_abort;
  logic        event_cut;
  logic        event_long;

  // an overlong frame still has words to drop after the cut
  write_state_t cut_state;

  always_comb
    if (input_cut || rx_word.sop || rx_fail)
      cut_state = WRITE_IDLE;
    else
      cut_state = WRITE_SKIP;

  assign word_ready  = rx_valid && rx_ready && !rx_lost;
  assign word_bad    = rx_word.fcs_err || rx_word.len_err || rx_word.rx_err;
  assign word_failed = word_ready && rx_fail;
  assign input_cut   = rx_lost || !rx_ready;
  assign overlong    = word_ready && !rx_fail && !rx_word.sop && !rx_word.eop &&
                       frame_words == 8'(LAST_OPEN_WORD);

  // STORED WORD
  // The new parity is derived from the FIFO word's own. It equals the parity
  // of the stored word whenever the FIFO word passed its check, and a word
  // that failed is never stored. This keeps a 70-input tree out of the path
  // into the RAM.
  always_comb begin
    stored        = '0;
    stored.sop    = rx_word.sop;
    stored.eop    = rx_word.eop;
    stored.empty  = rx_word.empty;
    stored.err    = word_bad;
    stored.parity = rx_word.parity ^ {rx_word.len_err, rx_word.fcs_err ^ rx_word.rx_err ^ word_bad};
    stored.data   = rx_word.data;
  end

  // The code is linear, so the slot's check bits are those of the age, made
  // once per pipe, XOR those of the length. The writer waits out the slot's
  // write, so frame_age still holds the committed frame's age.
  assign header_word = {22'd0, frame_check ^ header_check(43'(header_length)), frame_age, header_length};

  // INJECTION
  // The flip is made after the parity or check bits, at the RAM write. The
  // first word is the one written from idle and the last an eop or close
  // word. The selection is made from the writer's state and the word alone,
  // not from its decision, which is already the longest path into the RAM.
  // A close word can only be written from an open frame that is cut, fails
  // or reaches its last word. The selection stays blocked from the flip until
  // the register disarms. inject_mask comes decoded from the pipe and is zero
  // for a kind that the armed point's word does not hold.
  logic        armed;
  logic        data_armed;
  logic        header_armed;
  logic        index_selected;
  logic        word_selected;
  logic        data_selected;
  logic        header_selected;
  logic        index_started;
  logic        done_hold;

  assign armed          = inject.armed && inject.port == 2'(PORT) && !done_hold;
  assign data_armed     = armed && inject.point == POINT_BUFFER;
  assign header_armed   = armed && inject.point == POINT_HEADER;
  assign index_selected = write_state == WRITE_IDLE ? inject.index == 8'd0
                                                    : index_started && frame_words == inject.index;

  always_comb
    case (inject.word)
      WORD_FIRST: word_selected = write_state == WRITE_IDLE;
      WORD_LAST:  word_selected = rx_word.eop ||
                                  (write_state == WRITE_OPEN &&
                                   (input_cut || rx_word.sop || rx_fail ||
                                    frame_words == 8'(LAST_OPEN_WORD)));
      WORD_NEXT:  word_selected = 1'b1;
      default:    word_selected = index_selected;
    endcase

  assign flip_enable = header_pending ? header_armed : data_armed && word_selected;

  assign open_head  = !streaming && !head_valid && committed_frames == 8'd0 &&
                      write_state == WRITE_OPEN && !granted_open && withdraw == 2'd0;
  assign grant_open  = grant && !head_valid;
  assign granted_now = granted_open || grant_open;

  always_comb begin
    write_state_next    = write_state;
    write_pointer_next  = write_pointer;
    frame_start_next    = frame_start;
    frame_words_next    = frame_words;
    frame_age_next      = frame_age;
    frame_check_next    = frame_check;
    granted_open_next   = granted_open || grant_open;
    end_known_next      = end_known && !ending && !grant;
    end_address_next    = end_address;
    end_empty_next      = end_empty;
    header_pending_next = 1'b0;
    header_length_next  = header_length;
    header_address_next = header_address;
    withdraw_next       = 2'd0;
    rx_read             = 1'b0;
    write_enable        = 1'b0;
    write_address       = write_pointer[10:0];
    write_data          = stored;
    commit              = 1'b0;
    commit_length       = '0;
    commit_age          = frame_age;
    commit_slot         = frame_start;
    event_eop           = 1'b0;
    event_words         = frame_words + 8'd1;
    event_full_drop     = 1'b0;
    event_abort         = 1'b0;
    event_cut           = 1'b0;
    event_long          = 1'b0;

    if (header_pending) begin
      write_enable  = 1'b1;
      write_address = header_address[10:0];
      write_data    = header_word;
    end else begin
      case (write_state)

        WRITE_IDLE: begin
          // stray words outside a frame are dropped
          if (word_ready) begin
            rx_read     = 1'b1;
            event_words = 8'd1;
            if (rx_fail) begin
              // dropped, and only counted as an internal error
            end else if (rx_word.sop && rx_word.eop) begin
              // Words shorter than a minimum frame always carry len_err, so a
              // one-word frame is counted and never stored.
              event_eop = 1'b1;
            end else if (rx_word.sop && space_ok) begin
              write_enable       = 1'b1;
              write_address      = write_pointer[10:0] + 11'd1;
              write_pointer_next = write_pointer + 12'd2;
              frame_start_next   = write_pointer;
              frame_words_next   = 8'd1;
              frame_age_next     = cycle_count;
              frame_check_next   = cycle_check;
              granted_open_next  = 1'b0;
              write_state_next   = WRITE_OPEN;
            end else if (rx_word.sop) begin
              event_full_drop  = 1'b1;
              frame_words_next = 8'd1;
              write_state_next = WRITE_DISCARD;
            end
          end
        end

        WRITE_OPEN: begin
          if (granted_now && underrun) begin
            // The reader has already closed the frame at write_pointer, so
            // nothing more of it is written.
            granted_open_next = 1'b0;
            write_state_next  = WRITE_DISCARD;
            if (word_ready && !rx_word.sop && !rx_fail) begin
              rx_read          = 1'b1;
              frame_words_next = frame_words + 8'd1;
              if (rx_word.eop) begin
                event_eop        = 1'b1;
                write_state_next = WRITE_IDLE;
              end else if (overlong) begin
                event_long       = 1'b1;
                write_state_next = WRITE_SKIP;
              end
            end else if (input_cut || word_ready) begin
              write_state_next = WRITE_IDLE;
            end

          end else if (input_cut || (word_ready && (rx_word.sop || rx_fail)) || overlong) begin
            // frame cut short
            // An overlong frame counts one length error, as the MAC's own cut
            // does, and the rest of it up to its eop counts nothing. A failing
            // word is taken and ends the frame, which then counts nothing.
            if (granted_now) begin
              write_enable       = 1'b1;
              write_data         = CLOSE_WORD;
              write_pointer_next = write_pointer + 12'd1;
              end_known_next     = 1'b1;
              end_address_next   = write_pointer;
              end_empty_next     = 3'd0;
              granted_open_next  = 1'b0;
              rx_read            = word_failed;
              event_abort        = !word_failed;
              event_long         = overlong;
              write_state_next   = cut_state;
            end else if (withdraw == 2'd2) begin
              write_pointer_next = frame_start;
              write_state_next   = cut_state;
              rx_read            = word_failed;
              event_long         = overlong;
              event_cut          = !overlong && !word_failed;
            end else begin
              withdraw_next = withdraw + 2'd1;
            end

          end else if (word_ready) begin
            if (rx_word.eop && word_bad && !granted_now && withdraw != 2'd2) begin
              // Hold a bad end for two cycles so that a grant already on its
              // way finds the frame, then rewind.
              withdraw_next = withdraw + 2'd1;
            end else begin
              rx_read          = 1'b1;
              frame_words_next = frame_words + 8'd1;
              if (!rx_word.eop) begin
                write_enable       = 1'b1;
                write_pointer_next = write_pointer + 12'd1;
              end else begin
                event_eop        = 1'b1;
                write_state_next = WRITE_IDLE;
                if (granted_now) begin
                  write_enable       = 1'b1;
                  write_pointer_next = write_pointer + 12'd1;
                  end_known_next     = 1'b1;
                  end_address_next   = write_pointer;
                  end_empty_next     = rx_word.empty;
                  granted_open_next  = 1'b0;
                  event_abort        = word_bad;
                end else if (word_bad) begin
                  write_pointer_next = frame_start;
                end else begin
                  write_enable        = 1'b1;
                  write_pointer_next  = write_pointer + 12'd1;
                  commit              = 1'b1;
                  commit_length       = {frame_words + 8'd1, 3'd0} - 11'(rx_word.empty);
                  header_pending_next = 1'b1;
                  header_length_next  = commit_length;
                  header_address_next = frame_start;
                end
              end
            end
          end
        end

        // A failing word goes back to idle, which drops it.
        WRITE_DISCARD: begin
          if (input_cut || (word_ready && (rx_word.sop || rx_fail))) begin
            write_state_next = WRITE_IDLE;
          end else if (word_ready) begin
            rx_read          = 1'b1;
            frame_words_next = frame_words + 8'd1;
            if (rx_word.eop) begin
              event_eop        = 1'b1;
              write_state_next = WRITE_IDLE;
            end else if (overlong) begin
              event_long       = 1'b1;
              write_state_next = WRITE_SKIP;
            end
          end
        end

        default: begin
          if (input_cut || (word_ready && (rx_word.sop || rx_fail))) begin
            write_state_next = WRITE_IDLE;
          end else if (word_ready) begin
            rx_read = 1'b1;
            if (rx_word.eop)
              write_state_next = WRITE_IDLE;
          end
        end
      endcase
    end
  end

  // DONE PULSE
  assign data_selected   = data_armed && write_enable && !header_pending && word_selected;
  assign header_selected = header_armed && header_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inject_done   <= 1'b0;
      done_hold     <= 1'b0;
      index_started <= 1'b0;
    end else begin
      inject_done <= data_selected || header_selected;
      done_hold   <= data_selected || header_selected || (done_hold && inject.armed);
      if (!data_armed)
        index_started <= 1'b0;
      else if (write_enable && !header_pending && write_state == WRITE_IDLE)
        index_started <= 1'b1;
    end
  end

  // The frame just committed becomes the head at once when nothing else is
  // waiting, because a grant can follow in the next cycle.
  assign shortcut = commit && (committed_frames == 8'd0 ||
                               (committed_frames == 8'd1 && grant && head_valid));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_state      <= WRITE_IDLE;
      write_pointer    <= '0;
      frame_start      <= '0;
      frame_words      <= '0;
      frame_age        <= '0;
      frame_check      <= '0;
      granted_open     <= 1'b0;
      end_known        <= 1'b0;
      end_address      <= '0;
      end_empty        <= '0;
      header_pending   <= 1'b0;
      header_length    <= '0;
      header_address   <= '0;
      withdraw         <= 2'd0;
      committed_frames <= '0;
    end else begin
      write_state    <= write_state_next;
      write_pointer  <= write_pointer_next;
      frame_start    <= frame_start_next;
      frame_words    <= frame_words_next;
      frame_age      <= frame_age_next;
      frame_check    <= frame_check_next;
      granted_open   <= granted_open_next;
      end_known      <= end_known_next;
      end_address    <= end_address_next;
      end_empty      <= end_empty_next;
      header_pending <= header_pending_next;
      header_length  <= header_length_next;
      header_address <= header_address_next;
      withdraw       <= withdraw_next;
      if (flush)
        committed_frames <= '0;
      else
        committed_frames <= committed_frames + 8'(header_pending) - 8'(grant && head_valid);
    end
  end

  // HEADER CHECK
  // A double error loses every committed frame of the port that is not yet
  // granted. The flush waits out a commit in its cycle, so that the frame's
  // header write comes first and is counted with the others.
  logic [HEADER_BITS+1:0] decoded;
  logic                   decoded_double;
  logic                   decoded_single;
  logic [HEADER_BITS-1:0] decoded_info;

  assign decoded        = header_decode(read_word[42:0], read_word[49:43]);
  assign decoded_double = decoded[HEADER_BITS+1];
  assign decoded_single = decoded[HEADER_BITS];
  assign decoded_info   = decoded[HEADER_BITS-1:0];

  assign flush    = flush_wait && !commit;
  assign boundary = write_state == WRITE_OPEN ? frame_start : write_pointer;

  // READER
  logic grant_header;
  logic prefetch;
  logic last_word;

  assign underrun  = streaming && stream_open && !end_known && read_pointer == write_pointer;
  assign last_word = stream_open ? (underrun || (end_known && read_pointer == end_address))
                                 : words_left == 8'd1;
  assign ending    = streaming && last_word;

  assign grant_header = grant && head_valid && committed_frames > 8'd1 && !header_pending;
  assign prefetch     = !streaming && !grant && !head_valid && !header_fetch && !header_fetched &&
                        !flush_wait && !header_pending && head_address_known && committed_frames != 8'd0;

  assign read_enable  = streaming || grant_header || prefetch;
  assign read_address = streaming    ? read_pointer[10:0] :
                        grant_header ? following_address[10:0] : head_address[10:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      streaming          <= 1'b0;
      stream_open        <= 1'b0;
      stream_first       <= 1'b0;
      stream_empty       <= '0;
      read_pointer       <= '0;
      words_left         <= '0;
      free_pointer       <= '0;
      head_valid         <= 1'b0;
      head_length        <= '0;
      head_age_value     <= '0;
      head_address       <= '0;
      following_address  <= '0;
      head_address_known <= 1'b1;
      header_fetch       <= 1'b0;
      header_fetched     <= 1'b0;
      flush_wait         <= 1'b0;
      data_fetch         <= 1'b0;
      data_close         <= 1'b0;
      data_first         <= 1'b0;
      data_last          <= 1'b0;
      data_empty         <= '0;
      beat_fetch         <= 1'b0;
      beat_close         <= 1'b0;
      beat_first         <= 1'b0;
      beat_last          <= 1'b0;
      beat_empty         <= '0;
      granted_early      <= 1'b0;
      granted_length     <= '0;
      header_corrected   <= 1'b0;
      header_double      <= 1'b0;
      frames_lost        <= '0;
    end else begin
      header_fetch      <= grant_header || prefetch;
      header_fetched    <= header_fetch;
      flush_wait        <= (header_fetched && decoded_double) || (flush_wait && commit);
      data_fetch        <= streaming;
      data_close        <= underrun;
      data_first        <= stream_first;
      data_last         <= last_word;
      data_empty        <= stream_open ? end_empty : stream_empty;
      beat_fetch        <= data_fetch;
      beat_close        <= data_close;
      beat_first        <= data_first;
      beat_last         <= data_last;
      beat_empty        <= data_empty;
      following_address <= head_address + 12'd1 + 12'(words_of(head_length));
      header_corrected  <= header_fetched && decoded_single;
      header_double     <= flush;
      frames_lost       <= committed_frames + 8'(header_pending);

      if (streaming) begin
        read_pointer <= read_pointer + 12'd1;
        words_left   <= words_left - 8'd1;
        stream_first <= 1'b0;
        if (ending) begin
          streaming <= 1'b0;
          if (stream_open) begin
            head_address       <= underrun ? read_pointer : read_pointer + 12'd1;
            head_address_known <= 1'b1;
            free_pointer       <= underrun ? read_pointer : read_pointer + 12'd1;
          end else begin
            // The head's slot follows a committed frame, unless a flush
            // during the stream has moved it past the frames lost.
            free_pointer       <= flush ? boundary : head_address;
          end
        end
      end

      if (header_fetched && !decoded_double) begin
        head_valid     <= 1'b1;
        head_length    <= decoded_info[10:0];
        head_age_value <= decoded_info[42:11];
      end

      // flush up to the open frame
      if (flush) begin
        head_address <= boundary;
        if (!streaming)
          free_pointer <= boundary;
      end

      if (grant) begin
        streaming    <= 1'b1;
        stream_first <= 1'b1;
        if (head_valid) begin
          stream_open    <= 1'b0;
          read_pointer   <= head_address + 12'd1;
          words_left     <= words_of(head_length);
          head_valid     <= 1'b0;
          head_address   <= following_address;
          stream_empty   <= 3'd0 - head_length[2:0];
          granted_early  <= 1'b0;
          granted_length <= head_length;
        end else begin
          stream_open        <= 1'b1;
          read_pointer       <= frame_start + 12'd1;
          head_address_known <= 1'b0;
          granted_early      <= 1'b1;
          granted_length     <= '0;
        end
      end

      if (shortcut) begin
        head_valid         <= 1'b1;
        head_length        <= commit_length;
        head_age_value     <= commit_age;
        head_address       <= commit_slot;
        head_address_known <= 1'b1;
      end
    end
  end

  // FREE SPACE
  // The check is registered for timing and can miss one word written in the
  // cycle before, so it asks for one word more than a frame can take.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      space_ok <= 1'b1;
    else
      space_ok <= (write_pointer - free_pointer) <= pointer_t'(BUFFER_WORDS - FRAME_SLOTS - 1);

  // ARBITER VIEW
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eligible <= 1'b0;
      head_age <= '0;
    end else begin
      eligible <= !grant &&
                  ((head_valid && (!streaming || ending)) ||
                   (open_head && cut_through_enable && {1'b0, frame_words} >= cut_through_words));
      head_age <= head_valid ? head_age_value : frame_age;
    end
  end

  // OUTPUT BEAT
  // sop, eop and empty come from the reader's own count, never from the
  // stored bits. The beat's parity is made from the word that was checked.
  buffer_word_t word;
  beat_t        beat;
  logic [1:0]   data_fold;
  logic         word_fail;
  logic         bad;

  assign word      = read_word;
  assign data_fold = parity_fold(128'(word.data));
  assign word_fail = beat_fetch && !beat_close && (data_fold ^ parity_fold(128'(word[71:64]))) != 2'b00;
  assign bad       = word_fail || (frame_bad && !beat_first);

  always_comb begin
    beat = '0;
    if (beat_fetch) begin
      beat.valid = 1'b1;
      beat.sop   = beat_first;
      beat.eop   = beat_last;
      if (beat_close) begin
        beat.err = 1'b1;
      end else begin
        beat.empty = beat_last ? beat_empty : 3'd0;
        beat.err   = beat_last && (bad || word.err);
        beat.data  = word.data;
      end
    end
    beat.parity = parity_fold(128'(beat[71:64])) ^ (beat_fetch && !beat_close ? data_fold : 2'b00);
  end

  // Kept as two registers, because abc9 maps the single struct register with
  // about 80 more LUTs for the same logic.
  logic [63:0] out_data;
  logic [9:0]  out_control;

  assign out_beat = {out_control, out_data};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_control <= '0;
      out_data    <= '0;
      frame_bad   <= 1'b0;
      read_error  <= 1'b0;
    end else begin
      out_control <= beat[73:64];
      out_data    <= beat.data;
      read_error  <= word_fail;
      if (beat_fetch && !beat_close)
        frame_bad <= bad;
    end
  end

  // STATISTICS EVENTS
  // The receive stage shows rx_lost low for one cycle after a reset, so the
  // edge detector starts as if rx_lost were high and follows it from the second
  // cycle. A loss that began before a pipe reset is then not counted again.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      events        <= '0;
      rx_lost_seen  <= 1'b1;
      rx_lost_known <= 1'b0;
    end else begin
      rx_lost_known          <= 1'b1;
      rx_lost_seen           <= rx_lost || !rx_lost_known;
      events                 <= '0;
      events.rx_frame        <= event_eop && !word_bad;
      events.rx_bytes        <= (event_eop && !word_bad) ? {event_words, 3'd0} - 11'(rx_word.empty) : 11'd0;

      // An end with len_err (a runt or the MAC's cut of an overlong frame)
      // counts the length error alone, whatever else it carries.
      events.rx_fcs_error    <= event_eop && rx_word.fcs_err && !rx_word.len_err;
      events.rx_length_error <= (event_eop && rx_word.len_err) || event_long;
      events.rx_error        <= (event_eop && rx_word.rx_err && !rx_word.len_err) || event_cut;
      events.rx_full_drop    <= event_full_drop;
      events.rx_clock_loss   <= rx_lost && !rx_lost_seen;
      events.rx_aborted      <= event_abort || underrun;
      events.internal_error  <= rx_read && rx_fail;
    end
  end

`ifndef SYNTHESIS
  // READ OF THE WORD BEING WRITTEN
  // no_rw_check above leaves its data undefined. The check starts with the
  // first reset, in which the reader is idle.
  logic rw_check_armed;
  initial rw_check_armed = 1'b0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      rw_check_armed <= 1'b1;

  always_ff @(posedge clk) begin
    if (rw_check_armed && write_enable && read_enable && write_address == read_address)
      $error("port_buffer: read of word %0d meets the write of the same cycle", read_address);
  end
`endif

endmodule
