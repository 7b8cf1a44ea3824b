// Oldest-first grant of the pipe's port buffers, with the TX FIFO reservation and the descriptor beat.
module pipe_arbiter
  import csid_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic        clk,
  input  logic        rst_n,

  // PORT BUFFERS
  input  logic [3:0]  eligible,
  input  logic [31:0] head_age [PIPE_PORTS],
  input  logic [3:0]  ending,
  output logic [3:0]  grant,
  input  logic [3:0]  granted_early,
  input  logic [10:0] granted_length [PIPE_PORTS],
  input  beat_t       port_beat [PIPE_PORTS],

  // EGRESS
  input  logic [9:0]  tx_free [PIPE_PORTS],
  input  logic [3:0]  tx_ready,
  input  logic [7:0]  release_words [PIPE_PORTS],

  output beat_t       out_beat,
  output logic [31:0] cycle_count
);

  // CYCLE COUNTER
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      cycle_count <= '0;
    else
      cycle_count <= cycle_count + 32'd1;

  // TX FIFO RESERVATION
  // reserved counts words granted to an egress port and not yet written
  logic [10:0] reserved [PIPE_PORTS];
  logic [7:0]  released [PIPE_PORTS];
  logic [3:0]  room_ok;
  logic [3:0]  ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      room_ok <= '0;
      ready   <= '0;
      for (int port = 0; port < PIPE_PORTS; port++) begin
        reserved[port] <= '0;
        released[port] <= '0;
      end
    end else begin
      ready <= tx_ready;
      for (int port = 0; port < PIPE_PORTS; port++) begin
        released[port] <= release_words[port];
        reserved[port] <= reserved[port] + (grant[port] ? 11'(TX_RESERVE) : 11'd0)
                          - 11'(released[port]);
        room_ok[port]  <= $signed({2'b00, tx_free[port]}) - $signed({1'b0, reserved[port]})
                          >= 12'sd192;
      end
    end
  end

  // OLDEST ELIGIBLE FRAME
  // A head that has waited 2^31 cycles (24.5 s) or more is late and beats every
  // other head, because ages compared modulo 2^32 alone can form a cycle when a
  // held transmit domain spreads three heads that far, and then no port wins.
  // Between two late or two other heads the modulo comparison is exact. Equal
  // ages go to the lower port.
  logic [3:0]  candidate;
  logic [3:0]  winner;
  logic [31:0] waiting [PIPE_PORTS];
  logic [3:0]  late;
  logic        beats [PIPE_PORTS][PIPE_PORTS];

  always_comb begin
    candidate = eligible & room_ok & ready;
    for (int port = 0; port < PIPE_PORTS; port++) begin
      waiting[port] = cycle_count - head_age[port];
      late[port]    = waiting[port][31];
    end
    for (int first = 0; first < PIPE_PORTS; first++)
      for (int second = 0; second < PIPE_PORTS; second++)
        if (late[first] != late[second])
          beats[first][second] = late[first];
        else if (second > first)
          beats[first][second] = !(head_age[second] - head_age[first] >= 32'h8000_0000);
        else if (second < first)
          beats[first][second] = head_age[first] - head_age[second] >= 32'h8000_0000;
        else
          beats[first][second] = 1'b1;
    for (int port = 0; port < PIPE_PORTS; port++) begin
      winner[port] = candidate[port];
      for (int other = 0; other < PIPE_PORTS; other++)
        if (other != port && candidate[other] && !beats[port][other])
          winner[port] = 1'b0;
    end
  end

  // GRANT
  // The channel frees when the last word of the current frame is read, which
  // leaves one idle beat between frames.
  logic channel_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant        <= '0;
      channel_free <= 1'b1;
    end else begin
      grant <= channel_free ? winner : 4'd0;
      if (channel_free && winner != 4'd0)
        channel_free <= 1'b0;
      else if (ending != 4'd0)
        channel_free <= 1'b1;
    end
  end

  // DESCRIPTOR
  // The buffers register their RAM output once more for the word check, so
  // the descriptor waits one cycle more to stay just ahead of the first beat.
  logic        described;
  logic [1:0]  granted_port;
  logic [31:0] grant_time;
  logic        descriptor_valid;
  logic        descriptor_ready;
  beat_t       descriptor_beat;
  beat_t       descriptor_out;
  descriptor_t descriptor;

  always_comb begin
    descriptor              = '0;
    descriptor.ingress      = 3'(INDEX * PIPE_PORTS) + 3'(granted_port);
    descriptor.egress       = 3'((1 - INDEX) * PIPE_PORTS) + 3'(granted_port);
    descriptor.early        = granted_early[granted_port];
    descriptor.length_valid = !granted_early[granted_port];
    descriptor.length       = granted_length[granted_port];
    descriptor.timestamp    = grant_time;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      described        <= 1'b0;
      granted_port     <= '0;
      grant_time       <= '0;
      descriptor_valid <= 1'b0;
      descriptor_ready <= 1'b0;
      descriptor_beat  <= '0;
      descriptor_out   <= '0;
    end else begin
      described <= grant != 4'd0;
      if (grant != 4'd0) begin
        granted_port <= grant[3] ? 2'd3 : grant[2] ? 2'd2 : grant[1] ? 2'd1 : 2'd0;
        grant_time   <= cycle_count;
      end
      descriptor_valid      <= described;
      descriptor_beat       <= '0;
      descriptor_beat.valid <= 1'b1;
      descriptor_beat.desc  <= 1'b1;
      descriptor_beat.data  <= descriptor;
      descriptor_ready      <= descriptor_valid;
      descriptor_out        <= descriptor_beat;
      descriptor_out.parity <= parity_fold(128'(descriptor_beat[71:0]));
    end
  end

  // PIPE OUTPUT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      out_beat <= '0;
    else if (descriptor_ready)
      out_beat <= descriptor_out;
    else
      out_beat <= port_beat[0] | port_beat[1] | port_beat[2] | port_beat[3];
  end

endmodule
