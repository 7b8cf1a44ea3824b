// Header walker with the fixed delay line that carries every beat past it.
module header_walker
  import csid_pkg::*;
#(
  parameter int DELAY = 44,
  parameter int INDEX = 0
) (
  input  logic           clk,
  input  logic           rst_n,
  input  beat_t          in_beat,
  output beat_t          out_beat,
  output logic           lookup_valid,
  output logic           lookup_ipv6,
  output logic [127:0]   lookup_da,
  output logic           record_valid,
  output header_record_t record,

  /* verilator lint_off UNUSEDSIGNAL */
  input  inject_t        inject,           // reserved bits unused
  /* verilator lint_on UNUSEDSIGNAL */
  output logic           inject_done,
  output logic           line_error,       // a beat failed its check at the line output
  output logic [2:0]     line_error_port   // card ingress port of that beat's frame
);

  // DELAY LINE
  // The input register, the RAM, the read register, the check register and
  // the output register take five of the DELAY cycles.
  localparam int DISTANCE = DELAY - 5;

  typedef struct packed {
    line_copy_t copy2;
    line_copy_t copy1;
    beat_t      beat;
  } line_word_t;

  localparam int LINE_BITS = $bits(line_word_t);

  line_word_t            entering;
  line_word_t            line_in;
  logic [LINE_BITS-1:0]  line_out;
  logic [8:0]            write_address;
  logic [8:0]            read_address;
  logic [5:0]            fill;
  logic                  read_good;

  assign entering.beat  = in_beat;
  assign entering.copy1 = {in_beat.valid, in_beat.desc, in_beat.sop, in_beat.eop, in_beat.empty,
                           in_beat.data[6:4]};
  assign entering.copy2 = entering.copy1;

  // INJECTION AT THE LINE WRITE
  logic [2:0]  frame_ingress;      // of the frame entering the line
  logic [7:0]  data_number;        // its data beats so far
  logic        frame_armed;        // armed when its descriptor entered
  logic [2:0]  beat_ingress;
  logic        word_picked;
  logic        inject_now;
  line_word_t  flip;

  assign beat_ingress = in_beat.desc ? in_beat.data[2:0] : frame_ingress;

  always_comb begin
    case (inject.word)
      WORD_FIRST: word_picked = in_beat.sop;
      WORD_LAST:  word_picked = in_beat.eop;
      WORD_NEXT:  word_picked = 1'b1;
      default:    word_picked = !in_beat.desc && frame_armed && data_number == inject.index;
    endcase
  end

  // The copy of the register that reaches the walker disarms two cycles after
  // the flip, so the guard holds until it does.
  logic done_hold;

  assign inject_now = inject.armed && !done_hold && inject.point == POINT_WALKER
                   && in_beat.valid && beat_ingress == {1'(INDEX), inject.port} && word_picked;

  always_comb begin
    flip = '0;
    case (inject.kind)
      KIND_DATA:        flip.beat.data[inject.bit_number] = 1'b1;
      KIND_VALID:       flip.beat.valid = 1'b1;
      KIND_DESC:        flip.beat.desc = 1'b1;
      KIND_SOP:         flip.beat.sop = 1'b1;
      KIND_EOP:         flip.beat.eop = 1'b1;
      KIND_EMPTY:       flip.beat.empty[0] = 1'b1;
      KIND_ERR:         flip.beat.err = 1'b1;
      KIND_PARITY_EVEN: flip.beat.parity[0] = 1'b1;
      KIND_PARITY_ODD:  flip.beat.parity[1] = 1'b1;
      KIND_COPY:
        case (inject.bit_number)
          6'd0:    flip.copy1.valid = 1'b1;
          6'd1:    flip.copy1.desc = 1'b1;
          6'd2:    flip.copy1.sop = 1'b1;
          6'd3:    flip.copy1.eop = 1'b1;
          6'd4:    flip.copy1.empty[0] = 1'b1;
          6'd5:    flip.copy1.egress[0] = 1'b1;
          default: ;
        endcase
      default: ;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_ingress <= '0;
      data_number   <= '0;
      frame_armed   <= 1'b0;
      inject_done   <= 1'b0;
      done_hold     <= 1'b0;
    end else begin
      inject_done <= inject_now;
      done_hold   <= inject_now || (done_hold && inject.armed);
      frame_armed <= frame_armed && inject.armed;
      if (in_beat.valid && in_beat.desc) begin
        frame_ingress <= in_beat.data[2:0];
        data_number   <= '0;
        frame_armed   <= inject.armed;
      end else if (in_beat.valid && data_number != 8'hFF) begin
        data_number <= data_number + 8'd1;
      end
    end
  end

  // LINE WRITE AND READ
  // The read address trails the write address by DISTANCE, so a read never
  // meets the write of its cycle, and no_rw_check spares the logic that
  // synthesis would otherwise add to order the two (an assertion below).
  (* ram_style = "block", no_rw_check *) logic [LINE_BITS-1:0] line_ram [512];

  // Until the line has been refilled after a reset, reads return words from
  // before the reset, so they are masked and not checked.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_in       <= '0;
      write_address <= '0;
      read_address  <= 9'(-DISTANCE);
      fill          <= '0;
      read_good     <= 1'b0;
    end else begin
      line_in       <= entering ^ (inject_now ? flip : '0);
      write_address <= write_address + 9'd1;
      read_address  <= read_address + 9'd1;
      if (fill != 6'(DISTANCE))
        fill <= fill + 6'd1;
      read_good     <= fill == 6'(DISTANCE);
    end
  end

  always_ff @(posedge clk)
    line_ram[write_address] <= line_in;

  always_ff @(posedge clk)
    line_out <= line_ram[read_address];

`ifndef SYNTHESIS
  // The check starts with the first reset, which sets the distance.
  logic rw_check_armed;
  initial rw_check_armed = 1'b0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      rw_check_armed <= 1'b1;

  always_ff @(posedge clk) begin
    if (rw_check_armed && read_address == write_address)
      $error("header_walker: delay line reads the word it writes, %0d", read_address);
  end
`endif

  // VOTE AND CHECK
  // The RAM output is registered once before the parity tree, because the
  // block RAM's clock-to-output time leaves too little of the cycle for it.
  line_word_t read_word;
  logic       word_good;
  beat_t      vote;
  beat_t      voted;
  logic       voted_fail;

  function automatic logic majority(input logic first, input logic second, input logic third);
    return (first && second) || (first && third) || (second && third);
  endfunction

  always_ff @(posedge clk)
    read_word <= line_word_t'(line_out);

  always_comb begin
    vote       = read_word.beat;
    vote.valid = majority(read_word.beat.valid, read_word.copy1.valid, read_word.copy2.valid);
    vote.desc  = majority(read_word.beat.desc, read_word.copy1.desc, read_word.copy2.desc);
    vote.sop   = majority(read_word.beat.sop, read_word.copy1.sop, read_word.copy2.sop);
    vote.eop   = majority(read_word.beat.eop, read_word.copy1.eop, read_word.copy2.eop);
    for (int i = 0; i < 3; i++)
      vote.empty[i] = majority(read_word.beat.empty[i], read_word.copy1.empty[i],
                               read_word.copy2.empty[i]);
    if (vote.desc)
      for (int i = 0; i < 3; i++)
        vote.data[4 + i] = majority(read_word.beat.data[4 + i], read_word.copy1.egress[i],
                                    read_word.copy2.egress[i]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_good  <= 1'b0;
      voted      <= '0;
      voted_fail <= 1'b0;
    end else begin
      word_good  <= read_good;
      voted      <= word_good ? vote : '0;
      voted_fail <= word_good && parity_fold(128'(read_word.beat)) != 2'b00;
    end
  end

  // FRAME MARK
  // The error port comes from the voted egress field, since egress port p of a
  // pipe always carries ingress port p, and the ingress bits have no copies.
  logic       frame_bad;           // a beat of the frame at the output failed
  logic [1:0] frame_port;
  logic       beat_bad;
  logic [1:0] beat_port;

  assign beat_bad  = frame_bad || voted_fail;
  assign beat_port = voted.desc ? voted.data[5:4] : frame_port;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_bad       <= 1'b0;
      frame_port      <= '0;
      out_beat        <= '0;
      line_error      <= 1'b0;
      line_error_port <= '0;
    end else begin
      out_beat     <= voted;
      out_beat.err <= voted.eop && (voted.err || beat_bad);

      if (voted.valid && voted.desc) begin
        frame_bad  <= voted_fail;
        frame_port <= voted.data[5:4];
      end else if (voted.valid && voted.eop) begin
        frame_bad <= 1'b0;
      end else if (voted_fail) begin
        frame_bad <= 1'b1;
      end

      line_error <= voted_fail;
      if (voted_fail)
        line_error_port <= {1'(INDEX), beat_port};
    end
  end

  // BEAT UNDER DECODE
  /* verilator lint_off UNUSEDSIGNAL */
  beat_t      word;                // sop and err are not needed here
  /* verilator lint_on UNUSEDSIGNAL */
  logic [4:0] word_index;
  logic [7:1] word_at;             // one-hot for data beats 1 to 7
  logic       word_last;           // last beat of the window
  logic       lanes_to_1, lanes_to_3, lanes_to_5, lanes_to_7;  // lane lies inside the frame
  logic [5:0] next_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word       <= '0;
      word_index <= '0;
      word_at    <= '0;
      word_last  <= 1'b0;
      lanes_to_1 <= 1'b0;
      lanes_to_3 <= 1'b0;
      lanes_to_5 <= 1'b0;
      lanes_to_7 <= 1'b0;
      next_index <= '0;
    end else begin
      word       <= in_beat;
      word_index <= next_index[4:0];
      word_at    <= (next_index < 6'd8) ? 7'(8'(1 << next_index[2:0]) >> 1) : 7'd0;
      word_last  <= next_index == 6'd31;
      lanes_to_1 <= !in_beat.eop || in_beat.empty <= 3'd6;
      lanes_to_3 <= !in_beat.eop || in_beat.empty <= 3'd4;
      lanes_to_5 <= !in_beat.eop || in_beat.empty <= 3'd2;
      lanes_to_7 <= !in_beat.eop || in_beat.empty == 3'd0;
      if (in_beat.valid) begin
        if (in_beat.desc)
          next_index <= '0;
        else if (!next_index[5])
          next_index <= next_index + 6'd1;
      end
    end
  end

  function automatic logic [7:0] lane(input logic [63:0] data, input int index);
    return data[63 - 8 * index -: 8];
  endfunction

  function automatic logic chain_type(input logic [7:0] next_header);
    return next_header == 8'd0 || next_header == 8'd60 || next_header == 8'd43;
  endfunction

  /* verilator lint_off UNUSEDSIGNAL */
  // Entry bytes 0 to 15 from lane 2 (one tag) or lane 6 (none or two) of the first beat
  function automatic logic [127:0] first_part(input logic [127:0] entry, input logic [63:0] data,
                                              input logic one_tag);
    logic [127:0] result = entry;
    if (one_tag) result[127:80]  = data[47:0];
    else        result[127:112] = data[15:0];
    return result;
  endfunction

  function automatic logic [127:0] middle_part(input logic [127:0] entry, input logic [63:0] data,
                                               input logic one_tag);
    logic [127:0] result = entry;
    if (one_tag) result[79:16]  = data;
    else        result[111:48] = data;
    return result;
  endfunction

  function automatic logic [127:0] last_part(input logic [127:0] entry, input logic [63:0] data,
                                             input logic one_tag);
    logic [127:0] result = entry;
    if (one_tag) result[15:0] = data[63:48];
    else        result[47:0] = data[63:16];
    return result;
  endfunction

  /* verilator lint_on UNUSEDSIGNAL */

  // FRAME STATE
  /* verilator lint_off UNUSEDSIGNAL */
  descriptor_t word_descriptor;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        data_word;
  logic        frame_open;
  logic        lookup_done;
  logic        lookup_fire;
  logic        close_fire;

  assign word_descriptor = word.data;
  assign data_word       = word.valid && !word.desc && frame_open;

  /* verilator lint_off UNUSEDSIGNAL */
  descriptor_t     descriptor;     // reserved and dropped bits unused
  /* verilator lint_on UNUSEDSIGNAL */
  logic            outer_tag, inner_tag, lane2, ipv6, da_done;
  logic [127:0]    da;
  logic [7:0]      hop_limit;
  logic [15:0]     payload_length;

  // chain walk
  logic            walking;        // chain not yet ended by an SRH or another header
  logic [7:0]      header_type;    // Next Header value of the header still to come
  logic [7:0]      beats_left;     // beats before that header starts
  logic            start_now;      // this beat starts that header
  logic [7:0]      last_nh_offset;
  logic            routing_tail;   // this beat ends the fixed part of a routing header

  // SRH fields
  logic            srh;
  logic [7:0]      nh_offset, srh_offset;
  logic [7:0]      srh_next_header, srh_hdr_ext_len, srh_segments_left, srh_last_entry;
  logic [7:0]      routing_type;

  // segment list capture
  logic            capturing;
  logic signed [9:0] sl_distance;  // 2 x Segments Left less the beats since entry 0 began
  logic            take_m1_first, take_m1_middle, take_shared, take_sl_middle, take_sl_last;
  logic            sl_valid, slm1_valid;
  logic [127:0]    sl_container, slm1_container;

  // Chain header lanes, from lane 2 with one tag, else lane 6
  logic [7:0] byte_p0, byte_p1, byte_p2, byte_p3, byte_p4;
  logic [7:0] segments_left_now;
  logic       hop_by_hop_ok, routing_head_ok, fixed_tail_ok;
  logic       is_srh_now;

  assign byte_p0 = lane2 ? lane(word.data, 2) : lane(word.data, 6);
  assign byte_p1 = lane2 ? lane(word.data, 3) : lane(word.data, 7);
  assign byte_p2 = lane(word.data, 4);
  assign byte_p3 = lane(word.data, 5);
  assign byte_p4 = lane(word.data, 6);

  assign hop_by_hop_ok     = lane2 ? lanes_to_3 : lanes_to_7;
  assign routing_head_ok   = lane2 ? lanes_to_5 : lanes_to_7;
  assign fixed_tail_ok     = lane2 ? lanes_to_1 : lanes_to_5;
  assign segments_left_now = lane2 ? srh_segments_left : lane(word.data, 1);
  assign is_srh_now        = routing_tail && fixed_tail_ok
                           && (lane2 ? routing_type : lane(word.data, 0)) == 8'd4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_open        <= 1'b0;
      lookup_done       <= 1'b0;
      lookup_fire       <= 1'b0;
      close_fire        <= 1'b0;
      descriptor        <= '0;
      outer_tag         <= 1'b0;
      inner_tag         <= 1'b0;
      lane2             <= 1'b0;
      ipv6              <= 1'b0;
      da_done           <= 1'b0;
      hop_limit         <= '0;
      payload_length    <= '0;
      walking           <= 1'b0;
      header_type       <= '0;
      beats_left        <= '0;
      start_now         <= 1'b0;
      last_nh_offset    <= '0;
      routing_tail      <= 1'b0;
      srh               <= 1'b0;
      nh_offset         <= '0;
      srh_offset        <= '0;
      srh_next_header   <= '0;
      srh_hdr_ext_len   <= '0;
      srh_segments_left <= '0;
      srh_last_entry    <= '0;
      routing_type      <= '0;
      capturing         <= 1'b0;
      sl_distance       <= '0;
      take_m1_first     <= 1'b0;
      take_m1_middle    <= 1'b0;
      take_shared       <= 1'b0;
      take_sl_middle    <= 1'b0;
      take_sl_last      <= 1'b0;
      sl_valid          <= 1'b0;
      slm1_valid        <= 1'b0;
    end else begin
      lookup_fire <= 1'b0;
      close_fire  <= 1'b0;

      // New frame. A frame still open here lost its end, so it is closed now
      // to keep one lookup and one record per descriptor.
      if (word.valid && word.desc) begin
        if (frame_open) begin
          close_fire  <= 1'b1;
          lookup_fire <= !lookup_done;
        end
        frame_open     <= 1'b1;
        lookup_done    <= 1'b0;
        descriptor     <= word_descriptor;
        outer_tag      <= 1'b0;
        inner_tag      <= 1'b0;
        lane2          <= 1'b0;
        ipv6           <= 1'b0;
        da_done        <= 1'b0;
        walking        <= 1'b0;
        start_now      <= 1'b0;
        routing_tail   <= 1'b0;
        srh            <= 1'b0;
        capturing      <= 1'b0;
        take_m1_first  <= 1'b0;
        take_m1_middle <= 1'b0;
        take_shared    <= 1'b0;
        take_sl_middle <= 1'b0;
        take_sl_last   <= 1'b0;
        sl_valid       <= 1'b0;
        slm1_valid     <= 1'b0;
      end

      if (data_word) begin
        // Tag stack and IPv6 header at fixed beats. Two tags put the IPv6
        // header in the untagged lanes one beat later.
        if (word_at[1]) begin
          outer_tag <= word.data[31:16] == 16'h8100 || word.data[31:16] == 16'h88A8;
          ipv6      <= word.data[31:16] == 16'h86DD && word.data[15:12] == 4'd6;
        end

        if (word_at[2] && outer_tag) begin
          inner_tag      <= word.data[63:48] == 16'h8100;
          lane2          <= word.data[63:48] != 16'h8100;
          ipv6           <= word.data[63:48] == 16'h8100
                          ? word.data[31:16] == 16'h86DD && word.data[15:12] == 4'd6
                          : word.data[63:48] == 16'h86DD && word.data[47:44] == 4'd6;
          payload_length <= {lane(word.data, 6), lane(word.data, 7)};
        end

        if (outer_tag ? word_at[3] && inner_tag : word_at[2]) begin
          payload_length <= {lane(word.data, 2), lane(word.data, 3)};
          hop_limit      <= lane(word.data, 5);
          header_type    <= lane(word.data, 4);
          walking        <= ipv6 && chain_type(lane(word.data, 4));
          last_nh_offset <= inner_tag ? 8'd28 : 8'd20;
          beats_left     <= 8'd3;
          start_now      <= 1'b0;
        end

        if (word_at[3] && lane2) begin
          hop_limit      <= lane(word.data, 1);
          header_type    <= lane(word.data, 0);
          walking        <= ipv6 && chain_type(lane(word.data, 0));
          last_nh_offset <= 8'd24;
          beats_left     <= 8'd3;
          start_now      <= 1'b0;
        end

        // Destination address, bytes 38 to 53, 42 to 57 or 46 to 61
        if (lane2) begin
          if (word_at[5]) da[127:80] <= word.data[47:0];
          if (word_at[6]) da[79:16]  <= word.data;
          if (word_at[7]) begin
            da[15:0] <= word.data[63:48];
            da_done  <= lanes_to_1;
          end
        end else begin
          if (outer_tag ? word_at[5] : word_at[4]) da[127:112] <= word.data[15:0];
          if (outer_tag ? word_at[6] : word_at[5]) da[111:48]  <= word.data;
          if (outer_tag ? word_at[7] : word_at[6]) begin
            da[47:0] <= word.data[63:16];
            da_done  <= lanes_to_5;
          end
        end

        if (!lookup_done && (word_at[7] || word.eop)) begin
          lookup_fire <= 1'b1;
          lookup_done <= 1'b1;
        end

        // Extension header chain
        if (walking) begin
          if (routing_tail) begin
            routing_tail <= 1'b0;
            if (is_srh_now) begin
              walking           <= 1'b0;
              srh               <= 1'b1;
              srh_segments_left <= segments_left_now;
              if (!lane2) srh_last_entry <= lane(word.data, 2);
            end else if (!lane2 && lanes_to_1 && lane(word.data, 0) != 8'd4) begin
              walking <= 1'b0;
            end
          end else if (start_now) begin
            start_now <= 1'b0;
            if (header_type == 8'd43) begin
              srh_offset      <= {word_index, lane2 ? 3'd2 : 3'd6};
              nh_offset       <= last_nh_offset;
              srh_next_header <= byte_p0;
              srh_hdr_ext_len <= byte_p1;
              if (lane2) begin
                routing_type      <= byte_p2;
                srh_segments_left <= byte_p3;
                srh_last_entry    <= byte_p4;
              end
              // A routing header of another type ends the walk once its
              // four fixed bytes are seen, which can happen in the last beat.
              if (routing_head_ok) begin
                if (lane2 && byte_p2 != 8'd4)
                  walking <= 1'b0;
                else
                  routing_tail <= 1'b1;
              end
            end else if (hop_by_hop_ok) begin
              last_nh_offset <= {word_index, lane2 ? 3'd2 : 3'd6};
              header_type    <= byte_p0;
              walking        <= chain_type(byte_p0);
              beats_left     <= byte_p1;
              start_now      <= byte_p1 == 8'd0;
            end
          end else begin
            beats_left <= beats_left - 8'd1;
            start_now  <= beats_left == 8'd1;
          end
        end

        // Segment list. Entry i starts 2 i beats after the beat that ends the
        // fixed header, in the same lane, and spans three beats. In lane 6
        // Segments Left arrives in that same beat, so it is compared
        // directly for the first beat and counted down from the next.
        take_m1_first  <= 1'b0;
        take_m1_middle <= 1'b0;
        take_shared    <= 1'b0;
        take_sl_middle <= 1'b0;
        take_sl_last   <= 1'b0;
        if (is_srh_now && walking) begin
          capturing      <= 1'b1;
          sl_distance    <= signed'({1'b0, segments_left_now, 1'b0}) - 10'sd1;
          take_m1_middle <= segments_left_now == 8'd1;
          take_sl_middle <= segments_left_now == 8'd0;
          if (segments_left_now == 8'd0) sl_container <= first_part(sl_container, word.data, lane2);
          if (segments_left_now == 8'd1) slm1_container      <= first_part(slm1_container, word.data, lane2);
        end else if (capturing) begin
          sl_distance    <= sl_distance - 10'sd1;
          take_m1_first  <= sl_distance == 10'sd3;
          take_m1_middle <= sl_distance == 10'sd2;
          take_shared    <= sl_distance == 10'sd1;
          take_sl_middle <= sl_distance == 10'sd0;
          take_sl_last   <= sl_distance == -10'sd1;
          if (take_m1_first)  slm1_container <= first_part(slm1_container, word.data, lane2);
          if (take_m1_middle) slm1_container <= middle_part(slm1_container, word.data, lane2);
          if (take_shared) begin
            slm1_container <= last_part(slm1_container, word.data, lane2);
            slm1_valid     <= fixed_tail_ok;
            sl_container   <= first_part(sl_container, word.data, lane2);
          end
          if (take_sl_middle) sl_container <= middle_part(sl_container, word.data, lane2);
          if (take_sl_last) begin
            sl_container <= last_part(sl_container, word.data, lane2);
            sl_valid     <= fixed_tail_ok;
            capturing    <= 1'b0;
          end
        end

        // End of the window or of the frame
        if (word.eop || word_last) begin
          frame_open <= 1'b0;
          close_fire <= 1'b1;
        end
      end
    end
  end

  // LOOKUP
  logic ipv6_found;

  assign ipv6_found = ipv6 && da_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      lookup_ipv6  <= 1'b0;
      lookup_da    <= '0;
    end else begin
      lookup_valid <= lookup_fire;
      if (lookup_fire) begin
        lookup_ipv6 <= ipv6_found;
        lookup_da   <= ipv6_found ? da : '0;
      end
    end
  end

  // RECORD
  // Fields that do not apply to the frame are zero.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
      record       <= '0;
    end else begin
      record_valid <= close_fire;
      if (close_fire) begin
        record                   <= '0;
        record.ingress           <= descriptor.ingress;
        record.egress            <= descriptor.egress;
        record.early             <= descriptor.early;
        record.length_valid      <= descriptor.length_valid;
        record.length            <= descriptor.length;
        record.timestamp         <= descriptor.timestamp;
        record.tags              <= {inner_tag, outer_tag && !inner_tag};
        if (ipv6_found) begin
          record.ipv6            <= 1'b1;
          record.da              <= da;
          record.hop_limit       <= hop_limit;
          record.payload_length  <= payload_length;
          record.chain_beyond    <= walking;
          if (srh) begin
            record.srh               <= 1'b1;
            record.nh_offset         <= nh_offset;
            record.srh_offset        <= srh_offset;
            record.srh_next_header   <= srh_next_header;
            record.srh_hdr_ext_len   <= srh_hdr_ext_len;
            record.srh_segments_left <= srh_segments_left;
            record.srh_last_entry    <= srh_last_entry;
            record.sl_valid          <= sl_valid;
            record.slm1_valid        <= slm1_valid;
            if (sl_valid)   record.sl_container   <= sl_container;
            if (slm1_valid) record.slm1_container <= slm1_container;
          end
        end
      end
    end
  end

endmodule
