`timescale 1ns / 1ps

// 16 MiB SPI configuration flash (mode 0, 3-byte addresses) and the configuration
// engine's choice of image on PROGRAMN. Each slot's BOOTADDR is a parameter, since
// the model does not parse bitstreams; +flash_pulse_fails makes the pulse image fail.
module flash_model #(
  parameter string NAME = "flash",
  parameter int    SIZE_LOG2 = 24,
  parameter int    WAVEFORM_BASE = 'h000000,
  parameter int    GOLDEN_BASE = 'h200000,
  parameter int    PULSE_BASE = 'h400000,
  parameter int    WAVEFORM_BOOT = 'h400000,
  parameter int    GOLDEN_BOOT = 'h400000,
  parameter int    PULSE_BOOT = 'h000000,
  parameter real   PROGRAMN_MIN_NS = 50.0
) (
  input  wire  clk,
  input  wire  cs_n,
  input  wire  mosi,
  output logic miso,
  input  wire  wp_n,
  input  wire  programn
);

  // memory, kept inverted so that the array starts erased without a fill; a plain array
  // because Icarus Verilog takes no associative array with an integer key
  bit   [7:0] inverted [1 << SIZE_LOG2];
  bit         write_enable = 1'b0;
  int         programs = 0;
  int         erases = 0;
  int         commands = 0;
  int         log_file = 0;

  function automatic logic [7:0] read_byte(input int unsigned address);
    address = address & ((1 << SIZE_LOG2) - 1);
    return ~inverted[address];
  endfunction

  // spi engine
  logic [7:0]  shift = '0;
  int          bit_count = 0;
  int          byte_count = 0;
  logic [7:0]  opcode = '0;
  logic [23:0] address = '0;
  logic [7:0]  out_byte = 8'hFF;

  initial miso = 1'b0;

  always @(negedge cs_n) begin
    bit_count = 0;
    byte_count = 0;
    out_byte = 8'hFF;
  end

  always @(posedge cs_n) begin
    if (byte_count > 0) begin
      commands++;
      if (write_enable && (opcode == 8'h20 || opcode == 8'h52 || opcode == 8'hD8) && byte_count == 4) begin
        int unsigned size;
        int unsigned base;
        size = opcode == 8'h20 ? 4096 : opcode == 8'h52 ? 32768 : 65536;
        base = address & ~(size - 1);
        for (int unsigned a = base; a < base + size; a++) inverted[a] = 8'h00;
        erases++;
        $fdisplay(log_file, "flash erase %02x %06x %0d", opcode, base, longint'($realtime));
        write_enable = 1'b0;
      end else if (opcode == 8'h02 && byte_count > 4) begin
        programs++;
        $fdisplay(log_file, "flash program %06x %0d %0d", address, byte_count - 4, longint'($realtime));
        write_enable = 1'b0;
      end else if (opcode == 8'h06) write_enable = 1'b1;
      else if (opcode == 8'h04) write_enable = 1'b0;
    end
    miso = 1'b0;
  end

  bit trace = 1'b0;

  initial trace = $test$plusargs("flash_trace");

  always @(posedge clk) begin
    if (trace) $fdisplay(log_file, "flash rise %0d %b %b %0d %0d", longint'($realtime), cs_n, mosi, bit_count, byte_count);
    if (!cs_n) begin
      shift = {shift[6:0], mosi === 1'b1};
      bit_count++;
      if (bit_count == 8) begin
        bit_count = 0;
        take_byte(shift);
        byte_count++;
      end
    end
  end

  always @(negedge clk) begin
    if (trace) $fdisplay(log_file, "flash fall %0d %b %0d", longint'($realtime), cs_n, bit_count);
    if (!cs_n) miso = out_byte[7 - bit_count];
  end

  function automatic void take_byte(input logic [7:0] value);
    if (byte_count == 0) opcode = value;
    else if (byte_count <= 3 && (opcode == 8'h03 || opcode == 8'h0B || opcode == 8'h02 || opcode == 8'h20
                                 || opcode == 8'h52 || opcode == 8'hD8))
      address = {address[15:0], value};
    else if (opcode == 8'h02 && write_enable) begin
      int unsigned where = {address[23:8], 8'(address[7:0] + byte_count - 4)};
      inverted[where] = ~(read_byte(where) & value);
    end

    // next byte out
    case (opcode)
      8'h03:   out_byte = byte_count >= 3 ? read_byte(address + byte_count - 3) : 8'hFF;
      8'h0B:   out_byte = byte_count >= 4 ? read_byte(address + byte_count - 4) : 8'hFF;
      8'h9F:   out_byte = byte_count == 0 ? 8'hEF : byte_count == 1 ? 8'h40 : 8'h18;
      8'h05:   out_byte = {6'd0, write_enable, 1'b0};
      default: out_byte = 8'hFF;
    endcase
  endfunction

  // configuration engine on PROGRAMN
  int      running = WAVEFORM_BASE;
  bit      pulse_fails = 1'b0;

  initial pulse_fails = $test$plusargs("flash_pulse_fails");
  int      reboots = 0;
  realtime programn_fall = 0;

  function automatic int boot_of(input int slot);
    return slot == PULSE_BASE ? PULSE_BOOT : slot == GOLDEN_BASE ? GOLDEN_BOOT : WAVEFORM_BOOT;
  endfunction

  always @(negedge programn) programn_fall = $realtime;

  always @(posedge programn) begin
    int target;
    int loaded;
    realtime width;
    width = $realtime - programn_fall;
    if (width < PROGRAMN_MIN_NS) begin
      $fdisplay(log_file, "reboot short %0d %0d", longint'(programn_fall), longint'(width));
    end else begin
      target = boot_of(running);
      loaded = target == PULSE_BASE && pulse_fails ? GOLDEN_BASE : target;
      reboots++;
      $fdisplay(log_file, "reboot %0d %0d %06x %06x %06x", longint'(programn_fall), longint'(width), running,
                target, loaded);
      running = loaded;
    end
  end

endmodule
