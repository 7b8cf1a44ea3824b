// Receive-delay stepper that moves the DELAYF taps of the eight ports one pulse at a time.
module delay_stepper
  import csid_pkg::*;
(
  input  logic       clk,             // 25 MHz register clock
  input  logic       rst_n,

  input  logic       write,
  input  logic [2:0] write_port,
  input  logic       write_load,      // return the port to the default tap through LOADN
  input  logic [6:0] write_tap,
  output logic [6:0] tap [8],         // tap applied
  output logic [7:0] busy,
  output logic [7:0] cflag,

  output logic [7:0] delay_loadn,
  output logic [7:0] delay_move,
  output logic [7:0] delay_direction,
  input  logic [7:0] delay_cflag
);

  // Pulse widths in register cycles. Both are assumed figures, not taken from the ECP5
  // high-speed I/O guide, and so is the order of DIRECTION around MOVE below.
  localparam int MOVE_CYCLES = 2;
  localparam int LOAD_CYCLES = 2;

  localparam logic [6:0] DEFAULT_TAP = 7'(DELAY_DEFAULT);

  typedef enum logic [2:0] {IDLE, SETUP, PULSE, LOAD, HOLD} state_t;

  state_t     state;
  logic [2:0] port;                   // port in service
  logic [2:0] last;                   // last port served
  logic [1:0] count;
  logic       starting;
  logic [6:0] target [8];
  logic [7:0] load_pending;
  logic [7:0] move_pending;

  // CFLAG SYNCHRONIZER
  sync_bits #(.WIDTH(8)) sync_cflag (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (delay_cflag),
    .q     (cflag)
  );

  // WORK AND STATUS
  always_comb
    for (int p = 0; p < PORTS; p++) begin
      move_pending[p] = tap[p] != target[p];
      busy[p]         = load_pending[p] || move_pending[p] || (state != IDLE && port == 3'(p));
    end

  // ROUND ROBIN
  // A pending LOADN goes ahead of every move, so it follows its write after at most the
  // pulse in progress. A pulse is chosen only while the tap differs from a target inside
  // 0 to 127, so the count saturates at both ends without a limit of its own.
  logic [7:0] request;
  logic       found;
  logic [2:0] next;

  always_comb begin
    request = |load_pending ? load_pending : move_pending;
    found   = 1'b0;
    next    = last;
    for (int step = 1; step <= PORTS; step++)
      if (!found && request[3'(last + 3'(step))]) begin
        found = 1'b1;
        next  = 3'(last + 3'(step));
      end
  end

  // SEQUENCE
  // LOADN is held low through the register reset and one cycle after it, so a card reset
  // returns every cell to the default tap together with its counter.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state           <= IDLE;
      port            <= '0;
      last            <= 3'(PORTS - 1);
      count           <= '0;
      starting        <= 1'b1;
      load_pending    <= '0;
      delay_loadn     <= '0;
      delay_move      <= '0;
      delay_direction <= '0;
      for (int p = 0; p < PORTS; p++) begin
        tap[p]    <= DEFAULT_TAP;
        target[p] <= DEFAULT_TAP;
      end
    end else begin
      starting <= 1'b0;
      if (starting)
        delay_loadn <= '1;

      case (state)
        IDLE:
          if (found && !starting) begin
            port <= next;
            last <= next;
            if (load_pending[next]) begin
              load_pending[next] <= 1'b0;
              delay_loadn[next]  <= 1'b0;
              count              <= 2'(LOAD_CYCLES - 1);
              state              <= LOAD;
            end else begin
              delay_direction[next] <= tap[next] > target[next];
              state                 <= SETUP;
            end
          end

        // DIRECTION settles one cycle before MOVE rises
        SETUP: begin
          delay_move[port] <= 1'b1;
          count            <= 2'(MOVE_CYCLES - 1);
          state            <= PULSE;
        end

        PULSE:
          if (count != '0)
            count <= count - 2'd1;
          else begin
            delay_move[port] <= 1'b0;
            tap[port]        <= delay_direction[port] ? tap[port] - 7'd1 : tap[port] + 7'd1;
            state            <= HOLD;
          end

        LOAD:
          if (count != '0)
            count <= count - 2'd1;
          else begin
            delay_loadn[port] <= 1'b1;
            tap[port]         <= DEFAULT_TAP;
            state             <= HOLD;
          end

        // one quiet cycle, with DIRECTION held, before the next choice
        HOLD:
          state <= IDLE;

        default:
          state <= IDLE;
      endcase

      // register writes, a LOADN write wins over the clear at its own start
      if (write) begin
        if (write_load) begin
          load_pending[write_port] <= 1'b1;
          target[write_port]       <= DEFAULT_TAP;
        end else
          target[write_port] <= write_tap;
      end
    end

endmodule
