`timescale 1ns / 1ps

module DP16KD #(
    parameter DATA_WIDTH_A = 18,
    parameter DATA_WIDTH_B = 18,
    parameter REGMODE_A = "NOREG",
    parameter REGMODE_B = "NOREG",
    parameter RESETMODE = "SYNC",
    parameter ASYNC_RESET_RELEASE = "SYNC",
    parameter CSDECODE_A = "0b000",
    parameter CSDECODE_B = "0b000",
    parameter WRITEMODE_A = "NORMAL",
    parameter WRITEMODE_B = "NORMAL",
    parameter CLKAMUX = "CLKA",
    parameter CLKBMUX = "CLKB",
    parameter GSR = "ENABLED",
    parameter INITVAL_00 = 320'h0,
    parameter INITVAL_01 = 320'h0,
    parameter INITVAL_02 = 320'h0,
    parameter INITVAL_03 = 320'h0,
    parameter INITVAL_04 = 320'h0,
    parameter INITVAL_05 = 320'h0,
    parameter INITVAL_06 = 320'h0,
    parameter INITVAL_07 = 320'h0,
    parameter INITVAL_08 = 320'h0,
    parameter INITVAL_09 = 320'h0,
    parameter INITVAL_0A = 320'h0,
    parameter INITVAL_0B = 320'h0,
    parameter INITVAL_0C = 320'h0,
    parameter INITVAL_0D = 320'h0,
    parameter INITVAL_0E = 320'h0,
    parameter INITVAL_0F = 320'h0,
    parameter INITVAL_10 = 320'h0,
    parameter INITVAL_11 = 320'h0,
    parameter INITVAL_12 = 320'h0,
    parameter INITVAL_13 = 320'h0,
    parameter INITVAL_14 = 320'h0,
    parameter INITVAL_15 = 320'h0,
    parameter INITVAL_16 = 320'h0,
    parameter INITVAL_17 = 320'h0,
    parameter INITVAL_18 = 320'h0,
    parameter INITVAL_19 = 320'h0,
    parameter INITVAL_1A = 320'h0,
    parameter INITVAL_1B = 320'h0,
    parameter INITVAL_1C = 320'h0,
    parameter INITVAL_1D = 320'h0,
    parameter INITVAL_1E = 320'h0,
    parameter INITVAL_1F = 320'h0,
    parameter INITVAL_20 = 320'h0,
    parameter INITVAL_21 = 320'h0,
    parameter INITVAL_22 = 320'h0,
    parameter INITVAL_23 = 320'h0,
    parameter INITVAL_24 = 320'h0,
    parameter INITVAL_25 = 320'h0,
    parameter INITVAL_26 = 320'h0,
    parameter INITVAL_27 = 320'h0,
    parameter INITVAL_28 = 320'h0,
    parameter INITVAL_29 = 320'h0,
    parameter INITVAL_2A = 320'h0,
    parameter INITVAL_2B = 320'h0,
    parameter INITVAL_2C = 320'h0,
    parameter INITVAL_2D = 320'h0,
    parameter INITVAL_2E = 320'h0,
    parameter INITVAL_2F = 320'h0,
    parameter INITVAL_30 = 320'h0,
    parameter INITVAL_31 = 320'h0,
    parameter INITVAL_32 = 320'h0,
    parameter INITVAL_33 = 320'h0,
    parameter INITVAL_34 = 320'h0,
    parameter INITVAL_35 = 320'h0,
    parameter INITVAL_36 = 320'h0,
    parameter INITVAL_37 = 320'h0,
    parameter INITVAL_38 = 320'h0,
    parameter INITVAL_39 = 320'h0,
    parameter INITVAL_3A = 320'h0,
    parameter INITVAL_3B = 320'h0,
    parameter INITVAL_3C = 320'h0,
    parameter INITVAL_3D = 320'h0,
    parameter INITVAL_3E = 320'h0,
    parameter INITVAL_3F = 320'h0,
    parameter WID = 0
) (
    input  DIA0, DIA1, DIA2, DIA3, DIA4, DIA5, DIA6, DIA7, DIA8, DIA9, DIA10, DIA11, DIA12, DIA13, DIA14, DIA15, DIA16, DIA17,
    input  ADA0, ADA1, ADA2, ADA3, ADA4, ADA5, ADA6, ADA7, ADA8, ADA9, ADA10, ADA11, ADA12, ADA13,
    input  CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
    output DOA0, DOA1, DOA2, DOA3, DOA4, DOA5, DOA6, DOA7, DOA8, DOA9, DOA10, DOA11, DOA12, DOA13, DOA14, DOA15, DOA16, DOA17,
    input  DIB0, DIB1, DIB2, DIB3, DIB4, DIB5, DIB6, DIB7, DIB8, DIB9, DIB10, DIB11, DIB12, DIB13, DIB14, DIB15, DIB16, DIB17,
    input  ADB0, ADB1, ADB2, ADB3, ADB4, ADB5, ADB6, ADB7, ADB8, ADB9, ADB10, ADB11, ADB12, ADB13,
    input  CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
    output DOB0, DOB1, DOB2, DOB3, DOB4, DOB5, DOB6, DOB7, DOB8, DOB9, DOB10, DOB11, DOB12, DOB13, DOB14, DOB15, DOB16, DOB17
);

  // 1,024 words of two 9-bit bytes; a narrow port packs its units into the bytes, 8 data
  // bits to a byte, the same way on both ports
  reg [17:0] memory [1024];

  function automatic reg [319:0] initval(input integer row);
    case (row)
      8'h00: initval = INITVAL_00;
      8'h01: initval = INITVAL_01;
      8'h02: initval = INITVAL_02;
      8'h03: initval = INITVAL_03;
      8'h04: initval = INITVAL_04;
      8'h05: initval = INITVAL_05;
      8'h06: initval = INITVAL_06;
      8'h07: initval = INITVAL_07;
      8'h08: initval = INITVAL_08;
      8'h09: initval = INITVAL_09;
      8'h0A: initval = INITVAL_0A;
      8'h0B: initval = INITVAL_0B;
      8'h0C: initval = INITVAL_0C;
      8'h0D: initval = INITVAL_0D;
      8'h0E: initval = INITVAL_0E;
      8'h0F: initval = INITVAL_0F;
      8'h10: initval = INITVAL_10;
      8'h11: initval = INITVAL_11;
      8'h12: initval = INITVAL_12;
      8'h13: initval = INITVAL_13;
      8'h14: initval = INITVAL_14;
      8'h15: initval = INITVAL_15;
      8'h16: initval = INITVAL_16;
      8'h17: initval = INITVAL_17;
      8'h18: initval = INITVAL_18;
      8'h19: initval = INITVAL_19;
      8'h1A: initval = INITVAL_1A;
      8'h1B: initval = INITVAL_1B;
      8'h1C: initval = INITVAL_1C;
      8'h1D: initval = INITVAL_1D;
      8'h1E: initval = INITVAL_1E;
      8'h1F: initval = INITVAL_1F;
      8'h20: initval = INITVAL_20;
      8'h21: initval = INITVAL_21;
      8'h22: initval = INITVAL_22;
      8'h23: initval = INITVAL_23;
      8'h24: initval = INITVAL_24;
      8'h25: initval = INITVAL_25;
      8'h26: initval = INITVAL_26;
      8'h27: initval = INITVAL_27;
      8'h28: initval = INITVAL_28;
      8'h29: initval = INITVAL_29;
      8'h2A: initval = INITVAL_2A;
      8'h2B: initval = INITVAL_2B;
      8'h2C: initval = INITVAL_2C;
      8'h2D: initval = INITVAL_2D;
      8'h2E: initval = INITVAL_2E;
      8'h2F: initval = INITVAL_2F;
      8'h30: initval = INITVAL_30;
      8'h31: initval = INITVAL_31;
      8'h32: initval = INITVAL_32;
      8'h33: initval = INITVAL_33;
      8'h34: initval = INITVAL_34;
      8'h35: initval = INITVAL_35;
      8'h36: initval = INITVAL_36;
      8'h37: initval = INITVAL_37;
      8'h38: initval = INITVAL_38;
      8'h39: initval = INITVAL_39;
      8'h3A: initval = INITVAL_3A;
      8'h3B: initval = INITVAL_3B;
      8'h3C: initval = INITVAL_3C;
      8'h3D: initval = INITVAL_3D;
      8'h3E: initval = INITVAL_3E;
      8'h3F: initval = INITVAL_3F;
      default: initval = 320'h0;
    endcase
  endfunction

  integer row;
  integer column;
  reg [319:0] line;

  initial begin
    if (REGMODE_A != "NOREG" || REGMODE_B != "NOREG" || DATA_WIDTH_A != DATA_WIDTH_B)
      $display("ERROR DP16KD %m: output registers and ports of different widths are not modelled");
    for (row = 0; row < 64; row = row + 1) begin
      line = initval(row);
      for (column = 0; column < 16; column = column + 1)
        memory[16 * row + column] = line[20 * column +: 18];
    end
  end

  wire [17:0] dia = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] dib = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] ada = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] adb = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  wire        clock_a = CLKAMUX == "INV" ? !CLKA : CLKA;
  wire        clock_b = CLKBMUX == "INV" ? !CLKB : CLKB;
  wire        select_a = {CSA2, CSA1, CSA0} == {CSDECODE_A[16], CSDECODE_A[8], CSDECODE_A[0]};
  wire        select_b = {CSB2, CSB1, CSB0} == {CSDECODE_B[16], CSDECODE_B[8], CSDECODE_B[0]};
  reg  [17:0] out_a = 18'd0;
  reg  [17:0] out_b = 18'd0;

  // word and bit offset of a unit of a narrow port
  function automatic integer word_of(input integer width, input [13:0] address);
    case (width)
      1:       word_of = address[13:4];
      2:       word_of = address[13:3];
      4:       word_of = address[13:2];
      9:       word_of = address[13:1];
      default: word_of = address[13:4];
    endcase
  endfunction

  function automatic integer offset_of(input integer width, input [13:0] address);
    integer unit_bit;
    case (width)
      1:       unit_bit = address[3:0];
      2:       unit_bit = 2 * address[2:0];
      4:       unit_bit = 4 * address[1:0];
      default: unit_bit = 0;
    endcase
    offset_of = width == 9 ? 9 * address[0] : 9 * (unit_bit / 8) + unit_bit % 8;
  endfunction

  // one port's access at its clock edge; 18 and 36 bits take byte enables on the low address bits
  task automatic access(input integer width, input [13:0] address, input [17:0] data, input write,
                        input [1:0] enables, input [1:0] writemode, inout [17:0] out);
    integer word;
    integer offset;
    reg [17:0] old;
    word = width >= 18 ? address[13:4] : word_of(width, address);
    offset = offset_of(width, address);
    old = memory[word];
    if (write) begin
      if (width >= 18) begin
        if (enables[0]) memory[word][8:0] = data[8:0];
        if (enables[1]) memory[word][17:9] = data[17:9];
      end else begin
        for (integer b = 0; b < width; b = b + 1) memory[word][offset + b] = data[b];
      end
    end
    if (!write || writemode == 2'd2) begin
      if (width >= 18) out = old;
      else for (integer b = 0; b < 18; b = b + 1) out[b] = b < width ? old[offset + b] : 1'b0;
    end else if (writemode == 2'd1) begin
      if (width >= 18) out = memory[word];
      else for (integer b = 0; b < 18; b = b + 1) out[b] = b < width ? memory[word][offset + b] : 1'b0;
    end
  endtask

  function automatic [1:0] mode_of(input [8*16-1:0] name);
    mode_of = name == "WRITETHROUGH" ? 2'd1 : name == "READBEFOREWRITE" ? 2'd2 : 2'd0;
  endfunction

  wire reset_a = RESETMODE == "ASYNC" && RSTA;
  wire reset_b = RESETMODE == "ASYNC" && RSTB;

  // The 36-bit mode writes both halves of a word pair through port A, with the four byte
  // enables on ADA[3:0], and reads the pair through port B onto DOA and DOB.
  always @(posedge clock_a or posedge reset_a)
    if (reset_a) out_a <= 18'd0;
    else if (RESETMODE == "SYNC" && RSTA) out_a <= 18'd0;
    else if (CEA && select_a) begin
      if (DATA_WIDTH_A == 36) begin
        if (WEA) begin
          if (ada[0]) memory[{ada[13:5], 1'b0}][8:0] = dia[8:0];
          if (ada[1]) memory[{ada[13:5], 1'b0}][17:9] = dia[17:9];
          if (ada[2]) memory[{ada[13:5], 1'b1}][8:0] = dib[8:0];
          if (ada[3]) memory[{ada[13:5], 1'b1}][17:9] = dib[17:9];
        end
      end else begin
        reg [17:0] next;
        next = out_a;
        access(DATA_WIDTH_A, ada, dia, WEA, ada[1:0], mode_of(WRITEMODE_A), next);
        out_a <= next;
      end
    end

  always @(posedge clock_b or posedge reset_b)
    if (reset_b) out_b <= 18'd0;
    else if (RESETMODE == "SYNC" && RSTB) out_b <= 18'd0;
    else if (CEB && select_b) begin
      if (DATA_WIDTH_B == 36) begin
        out_a <= memory[{adb[13:5], 1'b0}];
        out_b <= memory[{adb[13:5], 1'b1}];
      end else begin
        reg [17:0] next;
        next = out_b;
        access(DATA_WIDTH_B, adb, dib, WEB, adb[1:0], mode_of(WRITEMODE_B), next);
        out_b <= next;
      end
    end

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = out_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = out_b;

endmodule
