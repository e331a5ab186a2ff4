`timescale 1ns / 1ps

// The register addresses and reset values are the assumed ones of the capture
// page description and must be checked against the fitted part.
module adc_model #(
  parameter string NAME = "adc",
  parameter string SAMPLE_FILE = "",
  parameter int    FILE_SAMPLES = 4096,
  parameter int    PATTERN = 0,
  parameter real   PERIOD_NS = 12.5,
  parameter int    PIPELINE = 16,
  parameter real   OUTPUT_NS = 2.0,
  parameter int    JITTER_PS = 100,
  parameter int    SEED = 1
) (
  input  wire        clk_sample,
  input  wire        pdwn,

  input  wire        sclk,
  input  wire        csb,
  inout  wire        sdio,

  output logic       dco,
  output logic       fco,
  output logic [15:0] lanes
);

  localparam int LANE_COUNT = 17;
  localparam int FRAME = 16;
  localparam int RING = 4096;
  localparam logic [6:0] FRAME_WORD = 7'b1111000;
  localparam real BIT_NS = PERIOD_NS / 7.0;

  // registers, written to a shadow and applied by the transfer register
  logic [7:0] shadow [0:255];
  logic [7:0] active [0:255];
  logic [3:0] test_mode [8];
  logic [3:0] test_shadow [8];

  function automatic void reset_registers();
    for (int a = 0; a < 256; a++) begin
      shadow[a] = 8'h00;
      active[a] = 8'h00;
    end
    shadow[8'h00] = 8'h18;
    shadow[8'h01] = 8'hA5;
    shadow[8'h04] = 8'h0F;
    shadow[8'h05] = 8'h3F;
    shadow[8'h21] = 8'h30;
    for (int a = 0; a < 256; a++) active[a] = shadow[a];
    for (int c = 0; c < 8; c++) begin
      test_mode[c] = 4'd0;
      test_shadow[c] = 4'd0;
    end
  endfunction

  initial reset_registers();

  function automatic logic selected(input int channel);
    return channel < 4 ? shadow[8'h05][channel] : shadow[8'h04][channel - 4];
  endfunction

  function automatic void write_register(input logic [12:0] address, input logic [7:0] data);
    if (address == 13'h0FF) begin
      if (data[0]) begin
        for (int a = 0; a < 256; a++) active[a] = shadow[a];
        for (int c = 0; c < 8; c++) test_mode[c] = test_shadow[c];
        if (active[8'h21] != 8'h30)
          $display("note %s: serial output control 0x%02x is not modelled, two lanes of 7 bits are kept",
                   NAME, active[8'h21]);
      end
    end else if (address == 13'h00D) begin
      for (int c = 0; c < 8; c++)
        if (selected(c)) test_shadow[c] = data[3:0];
      shadow[8'h0D] = data;
    end else if (address < 13'h100) begin
      shadow[address[7:0]] = data;
    end
  endfunction

  function automatic logic [7:0] read_register(input logic [12:0] address);
    if (address == 13'h00D) begin
      for (int c = 0; c < 8; c++)
        if (selected(c)) return {4'd0, test_shadow[c]};
      return 8'h00;
    end
    return address < 13'h100 ? shadow[address[7:0]] : 8'h00;
  endfunction

  // three-wire spi, sampled on the rising edge, read data after the falling edge
  logic [23:0] shift_in = '0;
  int          spi_bits = 0;
  logic        spi_drive = 1'b0;
  logic        spi_out = 1'b0;
  logic [7:0]  spi_answer = '0;
  logic        spi_read = 1'b0;
  int          spi_transfers = 0;

  assign sdio = spi_drive ? spi_out : 1'bz;

  always @(posedge csb) begin
    if (spi_bits != 0 && spi_bits != 24)
      $display("note %s: transfer cut after %0d bits", NAME, spi_bits);
    spi_bits = 0;
    spi_drive = 1'b0;
    spi_read = 1'b0;
  end

  always @(posedge sclk) begin
    if (!csb) begin
      shift_in = {shift_in[22:0], sdio === 1'b1};
      spi_bits++;
      if (spi_bits == 16) begin
        spi_read = shift_in[15];
        if (spi_read) spi_answer = read_register(shift_in[12:0]);
      end
      if (spi_bits == 24) spi_transfers++;
      if (spi_bits == 24 && !spi_read) begin
        if (shift_in[22:21] != 2'b00)
          $display("note %s: transfer of %0d bytes, only one is taken", NAME, shift_in[22:21] + 1);
        write_register(shift_in[20:8], shift_in[7:0]);
      end
    end
  end

  always @(negedge sclk) begin
    if (!csb && spi_read && spi_bits >= 16 && spi_bits < 24) begin
      spi_drive = 1'b1;
      spi_out = spi_answer[23 - spi_bits];
    end else begin
      spi_drive = 1'b0;
    end
  end

  // sample sources
  logic signed [13:0] file_samples [8][FILE_SAMPLES];
  bit                 from_file = 1'b0;
  int                 pattern = PATTERN;
  int                 jitter_ps = JITTER_PS;

  int                 file_length = FILE_SAMPLES;

  // the channel number replaces %0d in a file name pattern
  function automatic string channel_file(input string file_pattern, input int channel);
    for (int i = 0; i + 2 < file_pattern.len(); i++)
      if (file_pattern.substr(i, i + 2) == "%0d")
        return {file_pattern.substr(0, i - 1), $sformatf("%0d", channel), file_pattern.substr(i + 3, file_pattern.len() - 1)};
    return file_pattern;
  endfunction

  // one file per channel, count lines of 14-bit codes in hex, count at most FILE_SAMPLES
  function automatic void load_samples(input string file_pattern, input int count);
    logic [13:0] words [FILE_SAMPLES];
    for (int c = 0; c < 8; c++) begin
      string name = channel_file(file_pattern, c);
      int handle = $fopen(name, "r");
      if (handle == 0) $display("ERROR %s: cannot read %s", NAME, name);
      else $fclose(handle);
      $readmemh(name, words);
      for (int n = 0; n < FILE_SAMPLES; n++) file_samples[c][n] = words[n];
    end
    file_length = count;
    from_file = 1'b1;
  endfunction

  initial if (SAMPLE_FILE != "") load_samples(SAMPLE_FILE, FILE_SAMPLES);

  // built-in sources, a ramp with a channel offset or a sine
  function automatic logic signed [13:0] source(input int channel, input longint index);
    if (from_file)
      return file_samples[channel][int'(index % longint'(file_length))];
    if (pattern == 1)
      return 14'($rtoi(6000.0 * $sin(6.283185307 * real'(index) / real'(97 + 13 * channel))));
    return 14'(index + 1237 * channel);
  endfunction

  // Every sample keeps the output settings that were active at its sampling edge,
  // so a transfer reaches the pins with the sample taken after it, PIPELINE
  // sample periods later, and the samples already in the pipeline keep the old mode.
  logic [3:0]  mode_taken [RING][8];
  logic        twos_taken [RING];
  logic [15:0] user_taken [RING];

  // code on the wire for a channel, test patterns are sent as they are
  function automatic logic [13:0] wire_code(input int channel, input longint index);
    int          slot;
    logic [15:0] user;
    slot = int'(index % longint'(RING));
    user = user_taken[slot];
    case (mode_taken[slot][channel])
      4'h0:    return twos_taken[slot] ? 14'(source(channel, index)) : 14'(source(channel, index)) ^ 14'h2000;
      4'h1:    return 14'h2000;
      4'h2:    return 14'h3FFF;
      4'h3:    return 14'h0000;
      4'h4:    return index[0] ? 14'h1555 : 14'h2AAA;
      4'h7:    return index[0] ? 14'h0000 : 14'h3FFF;
      4'h8:    return user[15:2];
      4'h9:    return 14'h2AAA;
      4'hF:    return 14'(index);
      default: return 14'h0000;
    endcase
  endfunction

  function automatic logic lane_bit(input int lane, input longint position);
    longint index = position / 7;
    int     bit_index = 6 - int'(position % 7);
    logic [13:0] code;
    if (lane == FRAME) return FRAME_WORD[bit_index];
    code = wire_code(lane / 2, index);
    return lane % 2 ? code[bit_index] : code[7 + bit_index];
  endfunction

  // sample clock edges, sample n leaves the pipeline at edge n + PIPELINE
  realtime edge_time [RING];
  longint  edges = 0;
  realtime skew_ps [LANE_COUNT + 1];
  longint  offset [LANE_COUNT];

  initial begin
    for (int i = 0; i <= LANE_COUNT; i++) skew_ps[i] = 0.0;
    for (int i = 0; i < LANE_COUNT; i++) offset[i] = 0;
  end

  // a lost clock ignores the sample clock, and the outputs come back later by phase_ns
  bit      clock_lost = 1'b0;
  realtime phase_ns = 0.0;

  always @(posedge clk_sample) begin
    if (!clock_lost) begin
      edge_time[edges % RING] = $realtime + phase_ns;
      for (int c = 0; c < 8; c++) mode_taken[edges % RING][c] = test_mode[c];
      twos_taken[edges % RING] = active[8'h14][0];
      user_taken[edges % RING] = {active[8'h1A], active[8'h19]};
      edges++;
    end
  end

  function automatic realtime frame_start(input longint index);
    return edge_time[(index + PIPELINE) % RING] + OUTPUT_NS;
  endfunction

  // time at which the first bit of sample index leaves the pins of lane 0
  function automatic realtime first_bit_time(input longint index);
    return frame_start(index) + skew_ps[0] / 1000.0;
  endfunction

  // sample index that is on the pins at time now, -1 before the first
  function automatic longint sample_at(input realtime now);
    for (longint index = edges - PIPELINE - 2; index < edges - PIPELINE; index++)
      if (index >= 0 && frame_start(index) <= now && now < frame_start(index) + PERIOD_NS)
        return index;
    return -1;
  endfunction

  function automatic logic signed [13:0] sample_code(input int channel, input longint index);
    return 14'(wire_code(channel, index));
  endfunction

  // lane serializers
  logic [LANE_COUNT-1:0] pads = '0;

  assign lanes = pads[15:0];
  assign fco = pads[FRAME];

  for (genvar i = 0; i < LANE_COUNT; i++) begin : serializer
    int unsigned random = SEED * 7919 + i * 104729;

    initial begin
      longint index;
      realtime target;
      int jitter;
      index = 0;
      forever begin
        wait (edges > index + PIPELINE);
        for (int k = 0; k < 7; k++) begin
          random = random * 1103515245 + 12345;
          jitter = jitter_ps == 0 ? 0 : int'(random >> 8) % (2 * jitter_ps + 1) - jitter_ps;
          target = frame_start(index) + k * BIT_NS + (skew_ps[i] + jitter) / 1000.0;
          if (target > $realtime) #(target - $realtime);
          if (pdwn) pads[i] = 1'b0;
          else pads[i] = lane_bit(i, 7 * index + k + offset[i]);
        end
        index++;
      end
    end
  end

  // bit clock, one edge in the middle of every bit
  initial begin
    longint index;
    realtime target;
    index = 0;
    dco = 1'b0;
    forever begin
      wait (edges > index + PIPELINE);
      for (int k = 0; k < 7; k++) begin
        target = frame_start(index) + (k + 0.5) * BIT_NS + skew_ps[LANE_COUNT] / 1000.0;
        if (target > $realtime) #(target - $realtime);
        if (!pdwn) dco = !dco;
      end
      index++;
    end
  end

  // testbench controls
  function automatic void set_skew(input int lane, input real picoseconds);
    skew_ps[lane] = picoseconds;
  endfunction

  // one bit dropped (+1) or repeated (-1) on a lane, lane -1 for every lane and the frame lane
  function automatic void slip(input int lane, input int bits);
    for (int i = 0; i < LANE_COUNT; i++)
      if (lane < 0 || lane == i) offset[i] += bits;
  endfunction

  function automatic void lose_clock();
    clock_lost = 1'b1;
  endfunction

  function automatic void restore_clock(input real shift_ns);
    phase_ns += shift_ns;
    clock_lost = 1'b0;
  endfunction

  function automatic void select_pattern(input int value);
    pattern = value;
    from_file = 1'b0;
  endfunction

endmodule
