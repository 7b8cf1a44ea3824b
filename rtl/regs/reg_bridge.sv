// Bridge from the register domain to the pipe register bus.
module reg_bridge #(
  parameter int TIMEOUT_CYCLES = 32,  // register clocks, inside the turnaround byte
  parameter int WINDOW_CYCLES  = 20   // pipe clocks a target has to answer
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        write,
  input  logic [15:0] addr,
  input  logic [31:0] wdata,
  output logic        busy,
  output logic        done,
  output logic [31:0] rdata,
  output logic        timeout,
  input  logic        pipe_reset,         // pipe side held in card reset, register domain

  input  logic        pipe_clk,
  input  logic        pipe_card_rst_n,
  output logic        bus_req,
  output logic        bus_write,
  output logic [15:0] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        bus_ack,
  input  logic [31:0] bus_rdata
);
  import csid_pkg::*;

  function automatic logic [1:0] gray_next(input logic [1:0] value);
    case (value)
      2'b00:   return 2'b01;
      2'b01:   return 2'b11;
      2'b11:   return 2'b10;
      default: return 2'b00;
    endcase
  endfunction

  // REGISTER SIDE
  logic [15:0] hold_addr;
  logic [31:0] hold_wdata;
  logic        hold_write;
  logic [1:0]  request_seq;
  logic [1:0]  response_seq;              // pipe side
  logic [1:0]  response_sync [2];
  logic [31:0] response_rdata;            // pipe side, stable while response_seq is
  logic        response_answered;         // pipe side
  logic        launch;
  logic [5:0]  wait_count;
  logic [31:0] answer;                    // loaded only from a synchronized answer
  logic        answered;
  logic        gave_up;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      response_sync[0] <= 2'b00;
      response_sync[1] <= 2'b00;
    end else begin
      response_sync[0] <= response_seq;
      response_sync[1] <= response_sync[0];
    end

  // The sequence number moves one cycle after the held address and data, so
  // the pipe side never samples them while they change. An access is launched
  // only when the pipe side has answered the one before, and otherwise times
  // out at once. The request sequence is then never more than one step ahead,
  // so it cannot wrap onto an old answer, and the held address and data stay
  // put while a stopped or reset pipe side still owes an answer.
  //
  // The card reset clears both bits of the response sequence at once, so a synchronizer can
  // pass a transient 10 from 11 to 00. While the pipe side is in card reset, the access in
  // flight therefore times out at once and no answer is taken.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      hold_addr   <= '0;
      hold_wdata  <= '0;
      hold_write  <= 1'b0;
      request_seq <= 2'b00;
      launch      <= 1'b0;
      busy        <= 1'b0;
      wait_count  <= '0;
      done        <= 1'b0;
      answer      <= '0;
      answered    <= 1'b0;
      gave_up     <= 1'b0;
    end else begin
      done   <= 1'b0;
      launch <= 1'b0;

      if (start && !busy && (pipe_reset || response_sync[1] != request_seq)) begin
        done    <= 1'b1;
        gave_up <= 1'b1;
      end else if (start && !busy) begin
        hold_addr  <= addr;
        hold_wdata <= wdata;
        hold_write <= write;
        busy       <= 1'b1;
        launch     <= 1'b1;
        wait_count <= '0;
      end

      if (launch)
        request_seq <= gray_next(request_seq);

      if (busy && pipe_reset) begin
        busy    <= 1'b0;
        done    <= 1'b1;
        gave_up <= 1'b1;
      end else if (busy && !launch) begin
        wait_count <= wait_count + 6'd1;
        if (response_sync[1] == request_seq) begin
          busy     <= 1'b0;
          done     <= 1'b1;
          gave_up  <= 1'b0;
          answer   <= response_rdata;
          answered <= response_answered;
        end else if (wait_count == 6'(TIMEOUT_CYCLES - 1)) begin
          busy    <= 1'b0;
          done    <= 1'b1;
          gave_up <= 1'b1;
        end
      end
    end

  // The answer flops take pipe-domain data under one enable from the response
  // synchronizer alone, so the crossing stays held data. A time-out is applied
  // after them.
  assign timeout = gave_up || !answered;
  assign rdata   = timeout ? 32'hFFFF_FFFF : answer;

  // PIPE SIDE
  // An access made while the pipe side is in card reset times out but moves the
  // request sequence on. After the release the pipe side therefore steps its
  // response sequence up to the request sequence without serving, one Gray step
  // a cycle, so that no timed-out access is performed later.
  typedef enum logic [1:0] {START, IDLE, WAIT, ANSWER} pipe_state_t;

  pipe_state_t pipe_state;
  logic [1:0]  request_sync [2];
  logic [1:0]  request_filled;           // synchronizer stages loaded since the release
  logic [1:0]  serving_seq;
  logic [4:0]  window_count;
  logic        broadcast_write;
  logic        ack_seen;

  always_ff @(posedge pipe_clk or negedge pipe_card_rst_n)
    if (!pipe_card_rst_n) begin
      request_sync[0]   <= 2'b00;
      request_sync[1]   <= 2'b00;
      request_filled    <= 2'b00;
      pipe_state        <= START;
      serving_seq       <= 2'b00;
      response_seq      <= 2'b00;
      response_rdata    <= '0;
      response_answered <= 1'b0;
      window_count      <= '0;
      broadcast_write   <= 1'b0;
      ack_seen          <= 1'b0;
      bus_req           <= 1'b0;
      bus_write         <= 1'b0;
      bus_addr          <= '0;
      bus_wdata         <= '0;
    end else begin
      request_sync[0] <= request_seq;
      request_sync[1] <= request_sync[0];
      request_filled  <= {request_filled[0], 1'b1};
      bus_req         <= 1'b0;

      case (pipe_state)
        START:
          if (request_filled[1]) begin
            if (request_sync[1] != response_seq)
              response_seq <= gray_next(response_seq);
            else
              pipe_state <= IDLE;
          end

        IDLE:
          if (request_sync[1] != response_seq) begin
            serving_seq     <= request_sync[1];
            bus_req         <= 1'b1;
            bus_write       <= hold_write;
            bus_addr        <= hold_addr;
            bus_wdata       <= hold_wdata;
            broadcast_write <= hold_write && hold_addr[15:12] == BROADCAST_BASE[15:12];
            window_count    <= '0;
            ack_seen        <= 1'b0;
            pipe_state      <= WAIT;
          end

        // Both pipes answer a broadcast write on the one ack line, so the
        // whole window is waited out to keep a late second ack off the next access.
        WAIT: begin
          window_count <= window_count + 5'd1;
          if (bus_ack) begin
            ack_seen       <= 1'b1;
            response_rdata <= bus_rdata;
          end
          if ((bus_ack && !broadcast_write) || window_count == 5'(WINDOW_CYCLES - 1)) begin
            response_answered <= bus_ack | ack_seen;
            pipe_state        <= ANSWER;
          end
        end

        default: begin
          response_seq <= serving_seq;
          pipe_state   <= IDLE;
        end
      endcase
    end

endmodule
