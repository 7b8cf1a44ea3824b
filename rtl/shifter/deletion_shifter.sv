// Removes one byte span per frame from the beat stream without stalling.
module deletion_shifter
  import csid_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  beat_t       in_beat,
  input  logic [7:0]  span_offset,
  input  logic [11:0] span_length,
  output beat_t       out_beat,
  output logic [8:0]  bubbles_left
);

  // Per-beat control, worked out one stage before the byte select
  typedef struct packed {
    logic       pass;              // lanes go straight through
    logic       head_only;         // head beat of a span of eight bytes or more
    logic       gap;               // beat lies wholly inside the span
    logic       merge;             // first output beat after the span
    logic       load_head;
    logic [2:0] shift;
    logic [7:0] head_mask;         // lanes taken from the held head beat
    logic       own_void;          // as the last beat, it adds nothing
    logic [2:0] own_empty;         // empty when this beat is the last one
    logic       tail_short;        // as the beat after, it ends the frame one beat early
    logic [2:0] tail_empty_shift;
    logic [2:0] tail_empty_merge;
    logic [8:0] bubbles;           // descriptor only
  } control_t;

  // INPUT REGISTER
  beat_t       in_q;
  logic [7:0]  offset_q;
  logic [11:0] length_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_q     <= '0;
      offset_q <= '0;
      length_q <= '0;
    end else begin
      in_q <= in_beat;
      if (in_beat.valid && in_beat.desc) begin
        offset_q <= span_offset;
        length_q <= span_length;
      end
    end
  end

  // FRAME DECODE
  /* verilator lint_off UNUSEDSIGNAL */
  descriptor_t in_descriptor;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        span_now;
  logic [7:0]  offset_minus_one;

  assign in_descriptor    = in_q.data;
  assign span_now         = (length_q != 0) && !in_descriptor.dropped;
  assign offset_minus_one = offset_q - 8'd1;

  logic       has_span;
  logic       head_none;           // span starts at byte 0
  logic [4:0] head_beat;           // beat holding the byte before the span
  logic [3:0] head_lanes;          // 1 to 8 lanes kept from it
  logic [8:0] merge_beat;          // input beat that completes the head beat
  logic [2:0] shift;
  logic [8:0] beat_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      has_span   <= 1'b0;
      head_none  <= 1'b0;
      head_beat  <= '0;
      head_lanes <= '0;
      merge_beat <= '0;
      shift      <= '0;
      beat_index <= '0;
    end else if (in_q.valid) begin
      if (in_q.desc) begin
        has_span   <= span_now;
        head_none  <= offset_q == 8'd0;
        head_beat  <= offset_minus_one[7:3];
        head_lanes <= {1'b0, offset_minus_one[2:0]} + 4'd1;
        merge_beat <= (offset_q == 8'd0) ? length_q[11:3]
                                         : 9'(offset_minus_one[7:3]) + length_q[11:3];
        shift      <= length_q[2:0];
        beat_index <= '0;
      end else begin
        beat_index <= beat_index + 9'd1;
      end
    end
  end

  // BEAT CONTROL
  logic       before_head, at_head, at_merge, after_merge;
  logic [3:0] valid_lanes;
  logic [3:0] empty_plus_shift;
  logic [2:0] head_empty;          // 8 - head_lanes, modulo 8
  logic [7:0] head_mask;
  control_t   control;

  // With no head beat, merge_beat is the first beat after the span
  assign before_head      = !head_none && beat_index < 9'(head_beat);
  assign at_head          = !head_none && beat_index == 9'(head_beat);
  assign at_merge         = !head_none && beat_index == merge_beat;
  assign after_merge      = head_none ? beat_index >= merge_beat : beat_index > merge_beat;
  assign valid_lanes      = 4'd8 - {1'b0, in_q.empty};
  assign empty_plus_shift = {1'b0, in_q.empty} + {1'b0, shift};
  assign head_empty       = 3'(4'd8 - head_lanes);
  assign head_mask        = 8'hFF << (4'd8 - head_lanes);

  always_comb begin
    control = '0;
    control.bubbles = span_now ? length_q[11:3] : 9'd0;

    if (!has_span || before_head) begin
      control.pass      = 1'b1;
      control.own_empty = in_q.empty;
    end else if (at_merge) begin
      control.merge     = 1'b1;
      control.load_head = at_head;
      control.shift     = shift;
      control.head_mask = head_mask;
      if (at_head)
        control.own_empty = (valid_lanes <= head_lanes)
                          ? in_q.empty
                          : ((empty_plus_shift < {1'b0, head_empty}) ? empty_plus_shift[2:0] : head_empty);
      else
        control.own_empty = (empty_plus_shift < {1'b0, head_empty}) ? empty_plus_shift[2:0] : head_empty;
    end else if (at_head) begin
      control.head_only = 1'b1;
      control.load_head = 1'b1;
      control.own_empty = (in_q.empty > head_empty) ? in_q.empty : head_empty;
    end else if (!after_merge) begin
      control.gap       = 1'b1;
      control.own_empty = head_empty;
    end else begin
      control.shift     = shift;
      control.own_void  = empty_plus_shift[3];
      control.own_empty = empty_plus_shift[2:0];
    end

    // Used only by the beat before this one, so it ignores this beat's phase
    control.tail_short       = empty_plus_shift[3];
    control.tail_empty_shift = empty_plus_shift[2:0];
    control.tail_empty_merge = (empty_plus_shift[2:0] < head_empty) ? empty_plus_shift[2:0] : head_empty;
  end

  // The beat after the current one. The current beat waits here until its
  // successor arrives, because the shifted lanes need both.
  beat_t    ahead;
  control_t ahead_control;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ahead         <= '0;
      ahead_control <= '0;
    end else begin
      ahead         <= in_q;
      ahead_control <= control;
    end
  end

  // CURRENT BEAT
  beat_t    current;
  /* verilator lint_off UNUSEDSIGNAL */
  control_t current_control;       // tail fields are read from the beat ahead only
  /* verilator lint_on UNUSEDSIGNAL */
  logic     fire;

  assign fire = current.valid && (ahead.valid || current.desc || current.eop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current         <= '0;
      current_control <= '0;
    end else if (ahead.valid) begin
      current         <= ahead;
      current_control <= ahead_control;
    end else if (fire) begin
      current.valid <= 1'b0;
    end
  end

  // BYTE SELECT
  logic [127:0] pair;
  logic [63:0]  shifted;

  assign pair    = {current.data, ahead.data};
  assign shifted = pair[127 - 8 * current_control.shift -: 64];

  // OUTPUT BEAT ASSEMBLY
  beat_t       select_beat;
  logic [7:0]  select_mask;
  logic [8:0]  select_bubbles;
  logic        select_first;
  beat_t       stage_beat;
  logic [7:0]  stage_mask;
  logic [8:0]  stage_bubbles;
  logic        first_pending;      // next data beat out carries sop
  logic [63:0] head_data;

  always_comb begin
    select_beat    = '0;
    select_mask    = '0;
    select_bubbles = stage_bubbles;
    select_first   = first_pending;

    if (fire) begin
      if (current.desc) begin
        select_beat    = current;
        select_bubbles = current_control.bubbles;
        select_first   = 1'b1;
      end else begin
        select_beat.data = shifted;

        if (current_control.pass) begin
          select_beat.valid = 1'b1;
          select_beat.eop   = current.eop;
          select_beat.empty = current.empty;
          select_beat.err   = current.err;
        end else if (current_control.head_only || current_control.gap) begin
          if (current.eop) begin
            select_beat.valid = 1'b1;
            select_beat.eop   = 1'b1;
            select_beat.empty = current_control.own_empty;
            select_beat.err   = current.err;
            select_mask       = current_control.gap ? 8'hFF : 8'h00;
          end else begin
            select_bubbles = stage_bubbles - 9'd1;
          end
        end else begin
          select_mask       = current_control.merge ? current_control.head_mask : 8'h00;
          select_beat.valid = 1'b1;
          if (current.eop) begin
            select_beat.valid = !current_control.own_void;
            select_beat.eop   = 1'b1;
            select_beat.empty = current_control.own_empty;
            select_beat.err   = current.err;
          end else if (ahead.eop && ahead_control.tail_short) begin
            select_beat.eop   = 1'b1;
            select_beat.empty = current_control.merge ? ahead_control.tail_empty_merge
                                                      : ahead_control.tail_empty_shift;
            select_beat.err   = ahead.err;
          end
        end

        if (select_beat.valid) begin
          select_beat.sop = first_pending;
          select_first    = 1'b0;
        end
        if (current.eop)
          select_bubbles = '0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_beat    <= '0;
      stage_mask    <= '0;
      stage_bubbles <= '0;
      first_pending <= 1'b0;
    end else begin
      stage_beat    <= select_beat;
      stage_mask    <= select_mask;
      stage_bubbles <= select_bubbles;
      first_pending <= select_first;
    end
  end

  // The head register is read one cycle after it is written, by the merge
  // beat in the output stage.
  always_ff @(posedge clk)
    if (fire && current_control.load_head)
      head_data <= current.data;

  // HEAD MERGE
  logic [63:0] stage_data;
  logic [63:0] merged_data;

  assign stage_data = stage_beat.data;

  for (genvar lane = 0; lane < 8; lane++) begin : merge_lane
    assign merged_data[63 - 8 * lane -: 8] = stage_mask[7 - lane] ? head_data[63 - 8 * lane -: 8]
                                                                   : stage_data[63 - 8 * lane -: 8];
  end

  // OUTPUT PARITY
  beat_t merged_beat;

  always_comb begin
    merged_beat        = stage_beat;
    merged_beat.data   = merged_data;
    merged_beat.parity = '0;
    merged_beat.parity = parity_fold(128'(merged_beat));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_beat     <= '0;
      bubbles_left <= '0;
    end else begin
      out_beat     <= merged_beat;
      bubbles_left <= stage_bubbles;
    end
  end

endmodule
