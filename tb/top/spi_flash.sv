// Configuration flash model that records every command it receives.
`timescale 1ps / 1ps

module spi_flash (
  input  logic sck,
  input  logic cs_n,
  input  logic mosi,
  output logic miso
);

  import tb_pkg::*;

  typedef struct {
    byte unsigned opcode;
    int           address;
    int           bytes;       // bytes after the opcode
    bit           busy;        // arrived while an erase or program ran
    longint       start_ps;
    longint       end_ps;
  } command_t;

  command_t     log[$];
  byte unsigned memory[int];   // erased bytes read 0xFF
  longint       erase_busy_ps = 64'd50_000_000;
  longint       program_busy_ps = 64'd1_000_000;
  longint       busy_until_ps;
  bit           write_enabled;
  logic [7:0]   status_register;
  longint       status_idle_ps = -1;  // first idle status reply after the last program or erase

  // COMMAND SHIFT
  byte unsigned incoming[$];
  logic [7:0]   shift_in;
  int           bit_count;
  logic [7:0]   shift_out;
  longint       select_ps;

  initial begin
    miso = 1'b0;
    bit_count = 0;
    busy_until_ps = 0;
    write_enabled = 1'b0;
    status_register = 8'h00;
  end

  function automatic bit busy();
    return $time < busy_until_ps;
  endfunction

  function automatic logic [7:0] status_byte();
    return {status_register[7:2], write_enabled, busy()};
  endfunction

  always @(negedge cs_n) begin
    incoming.delete();
    bit_count = 0;
    select_ps = $time;
    shift_out = 8'h00;
    miso = 1'b0;
  end

  always @(posedge sck) begin
    if (!cs_n) begin
      shift_in = {shift_in[6:0], mosi};
      bit_count++;
      if (bit_count == 8) begin
        incoming.push_back(shift_in);
        bit_count = 0;
        shift_out = reply_byte();
      end
    end
  end

  always @(negedge sck) begin
    if (!cs_n) begin
      miso = shift_out[7];
      shift_out = {shift_out[6:0], 1'b0};
    end
  end

  function automatic logic [7:0] reply_byte();
    int address;
    if (incoming.size() == 0)
      return 8'h00;
    case (incoming[0])
      8'h05: begin
        if (!busy() && status_idle_ps < busy_until_ps)
          status_idle_ps = $time;
        return status_byte();
      end
      8'h9F: return incoming.size() == 1 ? 8'hEF : incoming.size() == 2 ? 8'h40 : 8'h18;
      8'h03: begin
        if (incoming.size() < 4)
          return 8'h00;
        address = {incoming[1], incoming[2], incoming[3]} + incoming.size() - 4;
        return memory.exists(address) ? memory[address] : 8'hFF;
      end
      default: return 8'h00;
    endcase
  endfunction

  // COMMAND EXECUTION
  always @(posedge cs_n) begin
    if (incoming.size() > 0)
      execute();
  end

  function automatic void execute();
    command_t command;
    int       address = 0;
    int       span = 0;
    command.opcode = incoming[0];
    command.bytes = incoming.size() - 1;
    command.busy = busy();
    command.start_ps = select_ps;
    command.end_ps = $time;
    if (incoming.size() >= 4)
      address = {incoming[1], incoming[2], incoming[3]};
    command.address = address;
    log.push_back(command);

    if (command.busy && command.opcode != 8'h05) begin
      note($sformatf("flash: command %02x ignored while busy", command.opcode));
      return;
    end

    case (command.opcode)
      8'h06: write_enabled = 1'b1;
      8'h04: write_enabled = 1'b0;
      8'h02: if (write_enabled && incoming.size() > 4) begin
        for (int i = 4; i < incoming.size(); i++) begin
          int target = (address & ~32'hFF) | ((address + i - 4) & 32'hFF);
          memory[target] = (memory.exists(target) ? memory[target] : 8'hFF) & incoming[i];
        end
        busy_until_ps = $time + program_busy_ps;
        write_enabled = 1'b0;
      end
      8'h20, 8'h52, 8'hD8: if (write_enabled && incoming.size() >= 4) begin
        span = command.opcode == 8'h20 ? 4096 : command.opcode == 8'h52 ? 32768 : 65536;
        address &= ~(span - 1);
        for (int i = 0; i < span; i++)
          if (memory.exists(address + i))
            memory.delete(address + i);
        busy_until_ps = $time + erase_busy_ps;
        write_enabled = 1'b0;
      end
      8'hC7, 8'h60: if (write_enabled) begin
        memory.delete();
        busy_until_ps = $time + erase_busy_ps;
        write_enabled = 1'b0;
      end
      8'h01: if (write_enabled && incoming.size() >= 2) begin
        status_register = incoming[1] & 8'hFC;
        write_enabled = 1'b0;
      end
      default: ;
    endcase
  endfunction

  function automatic int count_commands(byte unsigned opcode);
    int count = 0;
    foreach (log[i])
      if (log[i].opcode == opcode)
        count++;
    return count;
  endfunction

endmodule
