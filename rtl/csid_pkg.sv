// Shared types, constants and register offsets of the C-SID endpoint image.
package csid_pkg;

  // SIZES
  localparam int PORTS          = 8;
  localparam int PIPE_PORTS     = 4;
  localparam int BEAT_BYTES     = 8;
  localparam int WINDOW_BYTES   = 256;
  localparam int MAX_FRAME      = 1522;          // bytes without FCS, two tags
  localparam int MIN_FRAME      = 60;            // bytes without FCS
  localparam int MAX_BEATS      = 191;
  localparam int CUT_THROUGH_MIN = 1280;         // bytes
  localparam int BUFFER_WORDS   = 2048;          // port buffer, 72-bit words
  localparam int TX_FIFO_WORDS  = 512;
  localparam int TX_RESERVE     = MAX_BEATS + 1; // room asked of a TX FIFO at grant
  localparam int FORMAT_ENTRIES = 4096;
  localparam int BLOCK_ENTRIES  = 16;
  localparam int SHIFTER_LATENCY = 5;            // deletion shifter, cycles
  localparam int UPDATE_SPACING = 10;            // minimum cycles between counter updates

  // BEAT ON THE PIPE
  // Lane 0 is the first byte on the wire and sits in data[63:56].
  typedef struct packed {
    logic [1:0]  parity;     // odd (bit 73) and even (bit 72)
    logic        valid;
    logic        desc;       // descriptor beat, precedes every frame
    logic        sop;        // first data beat
    logic        eop;        // last data beat
    logic [2:0]  empty;      // unused lanes at the end of the eop beat
    logic        err;        // frame leaves with an inverted FCS
    logic [63:0] data;
  } beat_t;

  // DESCRIPTOR BEAT DATA
  typedef struct packed {
    logic [31:0] timestamp;  // pipe cycle count at grant
    logic [4:0]  reserved;
    logic [10:0] length;     // bytes without FCS, valid when length_valid
    logic [5:0]  reserved2;
    logic        length_valid;
    logic        early;      // granted before the frame was committed
    logic        dropped;    // set by the patch stage, data beats follow as bubbles
    logic [2:0]  egress;
    logic        reserved4;
    logic [2:0]  ingress;
  } descriptor_t;

  // RECEIVE FIFO WORD (rx[i] to pipe)
  typedef struct packed {
    logic [1:0]  parity;     // odd (bit 73) and even (bit 72)
    logic        sop;
    logic        eop;
    logic [2:0]  empty;
    logic        fcs_err;    // on eop only
    logic        len_err;    // runt or oversize, on eop only
    logic        rx_err;     // RX_ER seen, or cut by clock loss, on eop only
    logic [63:0] data;
  } rx_word_t;

  // PORT BUFFER DATA WORD
  typedef struct packed {
    logic        sop;
    logic        eop;
    logic [2:0]  empty;
    logic        err;        // fcs_err, len_err or rx_err, on eop only
    logic [1:0]  parity;     // odd (bit 65) and even (bit 64)
    logic [63:0] data;
  } buffer_word_t;

  // TRANSMIT FIFO WORD (pipe to tx)
  // The copies sit outside the parity and are voted with the bits of the word.
  typedef struct packed {
    logic        sop;
    logic        eop;
    logic [2:0]  empty;
  } tx_copy_t;

  typedef struct packed {
    tx_copy_t    copy2;
    tx_copy_t    copy1;
    logic        parity_odd;
    logic        sop;
    logic        eop;
    logic [2:0]  empty;
    logic        err;
    logic        parity_even;
    logic [63:0] data;
  } tx_word_t;

  // WALKER DELAY-LINE COPIES, egress is data[6:4] of a descriptor beat
  typedef struct packed {
    logic        valid;
    logic        desc;
    logic        sop;
    logic        eop;
    logic [2:0]  empty;
    logic [2:0]  egress;
  } line_copy_t;

  // PARITY
  // Bit 1 is the XOR of the odd-numbered bits and bit 0 that of the even-numbered
  // bits. A word is good when both are zero, and a generator sets the word's two
  // parity bits, at an odd and an even position, to the fold of the rest.
  function automatic logic [1:0] parity_fold(input logic [127:0] word);
    logic [1:0] fold;
    fold = '0;
    for (int i = 0; i < 128; i++) fold[i % 2] ^= word[i];
    return fold;
  endfunction

  // HEADER SLOT CODE
  // Extended Hamming code over the 43 bits {age, length}: data bit i at the i-th
  // codeword position from 1 that is not a power of two, six check bits and an
  // overall parity bit.
  localparam int HEADER_BITS = 43;

  function automatic logic [5:0] header_position(input int i);
    int found;
    header_position = '0;
    found = 0;
    for (int p = 3; p < 64; p++) begin
      if ((p & (p - 1)) != 0) begin
        if (found == i) header_position = 6'(p);
        found++;
      end
    end
  endfunction

  function automatic logic [5:0] header_hamming(input logic [HEADER_BITS-1:0] data);
    logic [5:0] check;
    check = '0;
    for (int i = 0; i < HEADER_BITS; i++)
      if (data[i]) check ^= header_position(i);
    return check;
  endfunction

  function automatic logic [6:0] header_check(input logic [HEADER_BITS-1:0] data);
    logic [5:0] hamming;
    hamming = header_hamming(data);
    return {^{data, hamming}, hamming};
  endfunction

  // {double, single, corrected data}
  function automatic logic [HEADER_BITS+1:0] header_decode(input logic [HEADER_BITS-1:0] data,
                                                         input logic [6:0] check);
    logic [5:0]             syndrome;
    logic                   odd;
    logic [HEADER_BITS-1:0] fixed;
    syndrome = header_hamming(data) ^ check[5:0];
    odd      = ^{data, check};
    fixed    = data;
    for (int i = 0; i < HEADER_BITS; i++)
      if (odd && syndrome == header_position(i)) fixed[i] = !fixed[i];
    return {!odd && syndrome != 6'd0, odd, fixed};
  endfunction

  // ERROR INJECTION (PIPE_INJECT)
  localparam logic [2:0] POINT_NONE    = 3'd0;
  localparam logic [2:0] POINT_RX_FIFO = 3'd1;
  localparam logic [2:0] POINT_BUFFER  = 3'd2;
  localparam logic [2:0] POINT_HEADER  = 3'd3;
  localparam logic [2:0] POINT_WALKER  = 3'd4;
  localparam logic [2:0] POINT_TX_FIFO = 3'd5;

  localparam logic [1:0] WORD_FIRST = 2'd0;
  localparam logic [1:0] WORD_LAST  = 2'd1;
  localparam logic [1:0] WORD_NEXT  = 2'd2;
  localparam logic [1:0] WORD_INDEX = 2'd3;

  localparam logic [3:0] KIND_DATA        = 4'd0;
  localparam logic [3:0] KIND_VALID       = 4'd1;
  localparam logic [3:0] KIND_DESC        = 4'd2;
  localparam logic [3:0] KIND_SOP         = 4'd3;
  localparam logic [3:0] KIND_EOP         = 4'd4;
  localparam logic [3:0] KIND_EMPTY       = 4'd5;
  localparam logic [3:0] KIND_ERR         = 4'd6;
  localparam logic [3:0] KIND_PARITY_EVEN = 4'd7;
  localparam logic [3:0] KIND_PARITY_ODD  = 4'd8;
  localparam logic [3:0] KIND_COPY        = 4'd9;
  localparam logic [3:0] KIND_HEADER_ONE  = 4'd10;
  localparam logic [3:0] KIND_HEADER_TWO  = 4'd11;

  typedef struct packed {
    logic        armed;      // 31
    logic [4:0]  reserved2;
    logic [5:0]  bit_number; // 25:20
    logic [3:0]  kind;       // 19:16
    logic [7:0]  index;      // 15:8
    logic [1:0]  word;       // 7:6
    logic [1:0]  port;       // 5:4
    logic        reserved;
    logic [2:0]  point;      // 2:0
  } inject_t;

  // EXCEPTION CAUSES
  typedef enum logic [3:0] {
    CAUSE_NONE           = 4'd0,
    CAUSE_SL_ZERO        = 4'd1,  // segments left at zero, argument exhausted
    CAUSE_TRUNCATED      = 4'd2,  // list longer than the header or the packet
    CAUSE_INDEX_BEYOND   = 4'd3,  // container or C-SID index beyond the list
    CAUSE_UNKNOWN_LOC    = 4'd4,  // local locator, no valid format entry
    CAUSE_HOP_LIMIT      = 4'd5,  // hop limit of one or less
    CAUSE_BEYOND_WINDOW  = 4'd6,  // needed field past the 256-byte window
    CAUSE_TABLE_ECC      = 4'd7,  // uncorrectable format-table entry
    CAUSE_PAYLOAD_LENGTH = 4'd8   // IPv6 payload length against frame length
  } cause_t;
  localparam int CAUSES = 9;

  // HEADER RECORD (walker to engine)
  // Byte offsets count from the first byte of the frame (destination MAC).
  typedef struct packed {
    logic [2:0]   ingress;
    logic [2:0]   egress;
    logic         early;
    logic         length_valid;
    logic [10:0]  length;
    logic [31:0]  timestamp;
    logic         ipv6;            // EtherType 0x86DD and version 6
    logic [1:0]   tags;            // VLAN tags in front of the EtherType, 0 to 2
    logic [127:0] da;
    logic [7:0]   hop_limit;
    logic [15:0]  payload_length;
    logic         srh;             // routing header of type 4 found
    logic         chain_beyond;    // chain left the window before an SRH or upper layer
    logic [7:0]   nh_offset;       // Next Header field that precedes the SRH
    logic [7:0]   srh_offset;      // first byte of the SRH
    logic [7:0]   srh_next_header;
    logic [7:0]   srh_hdr_ext_len;
    logic [7:0]   srh_segments_left;
    logic [7:0]   srh_last_entry;
    logic         sl_valid;        // container Segments Left lies in the window
    logic [127:0] sl_container;
    logic         slm1_valid;      // container Segments Left - 1 lies in the window
    logic [127:0] slm1_container;
  } header_record_t;

  // MATCH RESULT (locator match to engine)
  typedef struct packed {
    logic         local_hit;       // DA inside a local locator
    logic         entry_hit;       // valid entry with equal C-SID
    logic         ecc_corrected;
    logic         ecc_fatal;
    logic [3:0]   block;           // block-table entry that hit
    logic [6:0]   block_length;    // locator-block length in bits
    logic         flavor;          // 0 NEXT-C-SID, 1 REPLACE-C-SID
    logic         csid32;          // C-SID length 32, else 16
    logic         psp;
    logic [11:0]  entry;           // format-table entry read, 0 outside the table
  } match_result_t;

  localparam logic FLAVOR_NEXT    = 1'b0;
  localparam logic FLAVOR_REPLACE = 1'b1;

  // ENGINE RESULT (engine to patch and shifter)
  typedef enum logic [1:0] {
    ACTION_PASS    = 2'd0,  // leaves untouched
    ACTION_REWRITE = 2'd1,  // fields below are written
    ACTION_DROP    = 2'd2   // exception, dropped
  } action_t;

  typedef struct packed {
    action_t      action;
    cause_t       cause;
    logic         flavor;
    logic         flavor_known;   // format entry read, valid and matched
    logic         psp_done;       // SRH deleted
    logic         length_check;   // payload length is checked at the last beat
    logic [10:0]  expect_length;  // frame length implied by the payload length
    logic [7:0]   l3_offset;      // 14, 18 or 22 by tag count
    logic [127:0] new_da;
    logic [7:0]   new_hop_limit;
    logic [15:0]  new_payload_length;
    logic         write_sl;
    logic [7:0]   srh_offset;
    logic [7:0]   new_segments_left;
    logic         write_nh;
    logic [7:0]   nh_offset;
    logic [7:0]   new_next_header;
    logic [11:0]  delete_length;  // bytes from srh_offset, zero for none
    logic [11:0]  entry;          // format-table entry of the match
  } engine_result_t;

  // PER-SID COUNTER UPDATE (patch to egress to counter unit)
  typedef struct packed {
    logic        valid;
    logic [11:0] entry;
    logic [10:0] bytes;          // received length without FCS
  } count_record_t;

  localparam logic [1:0] CNT_OP_READ       = 2'd0;
  localparam logic [1:0] CNT_OP_READ_CLEAR = 2'd1;
  localparam logic [1:0] CNT_OP_CLEAR_ALL  = 2'd2;


  // BLOCK-TABLE ENTRY, four words at PIPE_BLOCK_TABLE + 16 n
  //   +0 prefix, address bits 127:96
  //   +4 prefix, address bits 95:64
  //   +8 control: [31] valid, [30:24] prefix length 0..64, [22:16] block length,
  //      [14:8] index msb 0..127, [3:0] index width 0..12
  //   +C slice: [11:0] base, [28:16] size 0..4096
  typedef struct packed {
    logic        valid;
    logic [63:0] prefix;
    logic [6:0]  prefix_length;
    logic [6:0]  block_length;
    logic [6:0]  index_msb;
    logic [3:0]  index_width;
    logic [11:0] base;
    logic [12:0] size;
  } block_entry_t;

  // FORMAT-TABLE ENTRY BITS
  localparam int FMT_VALID   = 63;
  localparam int FMT_FLAVOR  = 62;
  localparam int FMT_CSID32  = 61;
  localparam int FMT_PSP     = 60;

  // STATISTICS COUNTERS, 64 bits at STATS_BASE + 8 n, low word first
  localparam int CNT_PORT_STRIDE    = 16;       // port p at 16 p
  localparam int CNT_RX_FRAMES      = 0;
  localparam int CNT_RX_BYTES       = 1;
  localparam int CNT_RX_FCS_ERRORS  = 2;
  localparam int CNT_RX_LEN_ERRORS  = 3;
  localparam int CNT_RX_ERRORS      = 4;
  localparam int CNT_RX_FULL_DROPS  = 5;
  localparam int CNT_RX_CLOCK_LOSS  = 6;
  localparam int CNT_RX_ABORTED     = 7;
  localparam int CNT_TX_FRAMES      = 8;
  localparam int CNT_TX_BYTES       = 9;
  localparam int CNT_TX_ERRORS      = 10;
  localparam int CNT_TEST_GOOD      = 11;       // test frames received good
  localparam int CNT_TEST_BAD       = 12;       // other frames received in test mode
  localparam int CNT_TEST_DROPS     = 13;       // dropped for the paired port's test mode
  localparam int CNT_INTERNAL       = 14;       // failed checks at the RX FIFO and TX FIFO reads
  localparam int CNT_PIPE_BASE      = 128;      // pipe q at 128 + 32 q
  localparam int CNT_PIPE_STRIDE    = 32;
  localparam int CNT_PASSED         = 0;        // not for this node
  // 1..8 exceptions by cause code
  localparam int CNT_NEXT_CSID      = 9;
  localparam int CNT_REPLACE_CSID   = 10;
  localparam int CNT_PSP            = 11;
  localparam int CNT_ECC_CORRECTED  = 12;
  localparam int CNT_EXC_FORWARDED  = 13;
  localparam int CNT_EXC_DROPPED    = 14;
  localparam int CNT_NEXT_DROPPED   = 15;       // dropped under NEXT-C-SID
  localparam int CNT_REPLACE_DROPPED = 16;      // dropped under REPLACE-C-SID
  localparam int CNT_PIPE_INTERNAL  = 17;       // failed buffer and walker checks, frames lost to header errors
  localparam int COUNTERS           = 192;
  localparam logic [11:0] STATS_CLEAR  = 12'hF00;  // write 1 clears every counter
  localparam logic [11:0] STATS_STATUS = 12'hF04;


  // STATISTICS EVENTS, pipe-domain pulses
  typedef struct packed {
    logic        rx_frame;        // good frame received (also when dropped for a full buffer)
    logic [10:0] rx_bytes;        // its length without FCS, with rx_frame
    logic        rx_fcs_error;
    logic        rx_length_error;
    logic        rx_error;
    logic        rx_full_drop;
    logic        rx_clock_loss;
    logic        rx_aborted;      // granted frame closed in place
    logic        tx_frame;        // frame written to the TX FIFO with a good end
    logic [10:0] tx_bytes;
    logic        tx_error;        // frame written with err
    logic        internal_error;  // RX FIFO word failed its check
  } port_events_t;

  // Test-mode events of a port, pipe-domain pulses from the receive port itself
  typedef struct packed {
    logic        good;            // test frame received good
    logic        bad;             // any other frame received in test mode
    logic        drop;            // dropped for the paired port's test mode
  } test_events_t;

  // One outcome per frame at the patch stage, decoded by the statistics unit
  typedef struct packed {
    logic        frame;           // a frame ended, the fields up to psp belong to it
    logic        rewritten;
    logic        dropped;         // dropped, or ended with err by the last-beat length check
    cause_t      cause;           // final cause
    logic        flavor_known;
    logic        flavor;
    logic        psp;             // SRH deleted
    logic        ecc_corrected;   // pulse of its own from the match
    logic [8:0]  internal_errors; // failed buffer and walker checks and frames lost, this cycle
  } pipe_events_t;

  // PIPE-DOMAIN REGISTER BUS
  // A target answers an access to its own addresses with bus_ack within 16
  // cycles of bus_req, and drives bus_rdata to zero when it does not answer.

  // REGISTER MAP
  localparam logic [15:0] REG_ID            = 16'h0000;
  localparam logic [15:0] REG_VERSION       = 16'h0004;
  localparam logic [15:0] REG_SCRATCH       = 16'h0008;
  localparam logic [15:0] REG_STATUS        = 16'h000C;
  localparam logic [15:0] REG_ERROR         = 16'h0010;
  localparam logic [15:0] REG_SOFT_RESET    = 16'h0014;
  localparam logic [15:0] REG_IRQ_STATUS    = 16'h0018;
  localparam logic [15:0] REG_IRQ_ENABLE    = 16'h001C;
  localparam logic [15:0] REG_PORT_ENABLE   = 16'h0020;
  localparam logic [15:0] REG_TEST_MODE     = 16'h0024;
  localparam logic [15:0] REG_PHY_CONTROL   = 16'h0030;
  localparam logic [15:0] REG_PHY_STATUS    = 16'h0034;
  localparam logic [15:0] REG_MDIO_FRONT    = 16'h0040;
  localparam logic [15:0] REG_MDIO_HOST     = 16'h0048;
  localparam logic [15:0] REG_WDOG_KICK     = 16'h0050;
  localparam logic [15:0] REG_WDOG_STATUS   = 16'h0054;
  localparam logic [15:0] REG_RELOAD        = 16'h0058;
  localparam logic [15:0] REG_FLASH_CMD     = 16'h0060;
  localparam logic [15:0] REG_FLASH_ADDR    = 16'h0064;
  localparam logic [15:0] REG_FLASH_STATUS  = 16'h0068;
  localparam logic [15:0] REG_RX_DELAY      = 16'h0080;  // port p at + 4 p
  localparam logic [15:0] REG_TEST_SOURCE   = 16'h00A0;  // port p at + 4 p
  localparam logic [15:0] REG_FLASH_BUFFER  = 16'h0100;  // 64 words, 256 bytes

  localparam logic [15:0] PIPE_A_BASE       = 16'h1000;
  localparam logic [15:0] PIPE_B_BASE       = 16'h2000;
  localparam logic [15:0] STATS_BASE        = 16'h3000;
  localparam logic [15:0] BROADCAST_BASE    = 16'h4000;  // writes reach both pipes

  // offsets inside a pipe
  localparam logic [11:0] PIPE_STATUS       = 12'h000;
  localparam logic [11:0] PIPE_CUT_THROUGH  = 12'h004;
  localparam logic [11:0] PIPE_EXC_ACTION   = 12'h008;
  localparam logic [11:0] PIPE_ECC_INJECT0  = 12'h010;
  localparam logic [11:0] PIPE_ECC_INJECT1  = 12'h014;
  localparam logic [11:0] PIPE_ECC_INJECT2  = 12'h018;
  localparam logic [11:0] PIPE_FMT_DATA0    = 12'h020;
  localparam logic [11:0] PIPE_FMT_DATA1    = 12'h024;
  localparam logic [11:0] PIPE_FMT_CHECK    = 12'h028;
  localparam logic [11:0] PIPE_FMT_CMD      = 12'h02C;
  localparam logic [11:0] PIPE_ECC_STATUS   = 12'h030;
  localparam logic [11:0] PIPE_CNT_COMMAND  = 12'h040;
  localparam logic [11:0] PIPE_CNT_PACKETS  = 12'h044;
  localparam logic [11:0] PIPE_CNT_BYTES    = 12'h048;
  localparam logic [11:0] PIPE_CNT_BYTES_HIGH = 12'h04C;
  localparam logic [11:0] PIPE_INTEGRITY    = 12'h050;
  localparam logic [11:0] PIPE_HEADER_CORRECTED = 12'h054;
  localparam logic [11:0] PIPE_INJECT       = 12'h058;
  localparam logic [11:0] PIPE_BLOCK_TABLE  = 12'h100;  // 16 entries of 16 bytes
  localparam logic [11:0] PIPE_CAPTURE      = 12'h200;
  localparam logic [11:0] PIPE_CAPTURE_DATA = 12'h280;  // 32 words, 128 bytes

  localparam logic [31:0] ID_VALUE          = 32'hC51D_0008;
  localparam logic [31:0] WDOG_KEY          = 32'h5A17_C0DE;
  localparam logic [31:0] RELOAD_KEY        = 32'hB007_60D0;

  // RECEIVE DELAY AND PORT TEST MODE
  localparam int          DELAY_DEFAULT     = 56;        // DELAYF taps after configuration and LOADN
  localparam int          DELAY_TAPS        = 128;
  localparam logic [15:0] TEST_ETHERTYPE    = 16'h88B5;
  localparam int          TEST_MIN_LENGTH   = 64;        // bytes with FCS
  localparam int          TEST_MAX_LENGTH   = 1518;

  // Eight steps of the PRBS-31 generator x^31 + x^28 + 1, one payload byte
  function automatic logic [30:0] prbs_step(input logic [30:0] state);
    logic [30:0] value;
    value = state;
    for (int i = 0; i < 8; i++) value = {value[29:0], value[30] ^ value[27]};
    return value;
  endfunction

  localparam logic [30:0] PRBS_FIRST = prbs_step('1);   // state after the first payload byte

  // SPI OPCODES
  localparam logic [7:0] SPI_WRITE = 8'h02;
  localparam logic [7:0] SPI_READ  = 8'h03;

endpackage
