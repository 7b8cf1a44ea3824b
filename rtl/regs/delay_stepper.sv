// Receive-delay stepper that climbs the DELAYF taps of the eight ports one pulse at a time.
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
  input  logic [7:0] delay_cflag
);

  // Pulse widths in register cycles. Both are assumed figures, not taken from the ECP5
  // high-speed I/O guide.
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
  logic [7:0] climb_pending;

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
      climb_pending[p] = tap[p] != target[p];
      busy[p]          = load_pending[p] || climb_pending[p] || (state != IDLE && port == 3'(p));
    end

  // ROUND ROBIN
  // A pending LOADN write goes ahead of every climb, so it follows its write after at most
  // the pulse in progress.
  logic [7:0] request;
  logic       found;
  logic [2:0] next;

  always_comb begin
    request = |load_pending ? load_pending : climb_pending;
    found   = 1'b0;
    next    = last;
    for (int step = 1; step <= PORTS; step++)
      if (!found && request[3'(last + 3'(step))]) begin
        found = 1'b1;
        next  = 3'(last + 3'(step));
      end
  end

  // LOADN OR CLIMB
  // The cells only ever add taps, so a port above its target is sent through LOADN to 0 and
  // climbs from there. Deciding this when the port is served, not when the target is
  // written, also covers a write that lands while its port is in mid-pulse.
  wire load_port = load_pending[port] || tap[port] > target[port];

  // SEQUENCE
  // LOADN is held low through the register reset and one cycle after it, because a card
  // reset does not reconfigure the cells. Every count then starts at 0 and climbs to 56.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state        <= IDLE;
      port         <= '0;
      last         <= 3'(PORTS - 1);
      count        <= '0;
      starting     <= 1'b1;
      load_pending <= '0;
      delay_loadn  <= '0;
      delay_move   <= '0;
      for (int p = 0; p < PORTS; p++) begin
        tap[p]    <= '0;
        target[p] <= DEFAULT_TAP;
      end
    end else begin
      starting <= 1'b0;
      if (starting)
        delay_loadn <= '1;

      case (state)
        IDLE:
          if (found && !starting) begin
            port  <= next;
            last  <= next;
            state <= SETUP;
          end

        // a cycle for the choice, which also keeps MOVE low for three cycles between pulses
        SETUP:
          if (load_port) begin
            load_pending[port] <= 1'b0;
            delay_loadn[port]  <= 1'b0;
            tap[port]          <= '0;
            count              <= 2'(LOAD_CYCLES - 1);
            state              <= LOAD;
          end else if (climb_pending[port]) begin
            delay_move[port] <= 1'b1;
            count            <= 2'(MOVE_CYCLES - 1);
            state            <= PULSE;
          end else
            state <= IDLE;

        // the cell steps as MOVE falls
        PULSE:
          if (count != '0)
            count <= count - 2'd1;
          else begin
            delay_move[port] <= 1'b0;
            tap[port]        <= tap[port] + 7'd1;
            state            <= HOLD;
          end

        LOAD:
          if (count != '0)
            count <= count - 2'd1;
          else begin
            delay_loadn[port] <= 1'b1;
            state             <= HOLD;
          end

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
