package net_pkg;

  // frame fifo word: last flag, byte count less one, data (first byte in 31:24)
  localparam int FIFO_WIDTH = 35;

  localparam logic [15:0] ETHERTYPE_IPV4 = 16'h0800;
  localparam logic [15:0] ETHERTYPE_ARP  = 16'h0806;
  localparam logic [7:0]  PROTOCOL_ICMP  = 8'd1;
  localparam logic [7:0]  PROTOCOL_UDP   = 8'd17;

  localparam logic [15:0] REQUEST_MAGIC  = 16'h5352;
  localparam logic [15:0] STREAM_MAGIC   = 16'h5344;
  localparam logic [7:0]  VERSION        = 8'd1;

  // largest payload in words, header excluded
  localparam int PAYLOAD_WORDS = 364;

  // words ahead of the udp payload, two pad bytes included
  localparam int HEADER_WORDS = 11;

  localparam logic [31:0] CRC_POLY    = 32'hEDB88320;
  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB20E3;

  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] value;
    value = crc;
    for (int i = 0; i < 8; i++)
      value = (value >> 1) ^ ((value[0] ^ data[i]) ? CRC_POLY : 32'h0);
    return value;
  endfunction

  // ones' complement sum of up to 1,024 halfwords
  function automatic logic [15:0] fold(input logic [25:0] sum);
    logic [16:0] partial;
    partial = {1'b0, sum[15:0]} + {7'h00, sum[25:16]};
    return partial[15:0] + {15'h0, partial[16]};
  endfunction

endpackage
