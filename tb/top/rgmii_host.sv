`timescale 1ns / 1ps

// RGMII PHY with its internal delays and a host that speaks the register protocol
// and keeps every stream packet. Responses and packets go to the testbench log.
module rgmii_host #(
  parameter real RXC_PERIOD_NS = 8.0
) (
  output logic       rxc,
  output logic       rx_ctl,
  output logic [3:0] rxd,
  input  wire        txc,
  input  wire        tx_ctl,
  input  wire  [3:0] txd,
  input  wire        phy_rst_n
);

  localparam logic [47:0] HOST_MAC = 48'h02_00_00_00_00_10;
  localparam logic [31:0] HOST_IP = 32'hC0A8_010A;
  localparam logic [15:0] REQUEST_MAGIC = 16'h5352;

  logic [47:0] unit_mac = 48'h02_00_53_50_44_01;
  logic [31:0] unit_ip = 32'hC0A8_0132;
  logic [15:0] unit_port = 16'h5350;
  logic [15:0] stream_port = 16'h5344;

  int  log_file = 0;
  int  stream_file = 0;
  real rxc_period = RXC_PERIOD_NS;
  int  frame_gap = 12;
  int  errors = 0;

  // receive clock of the phy, own ppm
  initial begin
    rxc = 1'b0;
    forever #(rxc_period / 2.0) rxc = !rxc;
  end

  // frames to the unit
  typedef logic [7:0] bytes_t [$];

  function automatic logic [31:0] crc32(input bytes_t data);
    logic [31:0] crc = 32'hFFFF_FFFF;
    foreach (data[i]) begin
      crc ^= {24'd0, data[i]};
      for (int b = 0; b < 8; b++) crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    return ~crc;
  endfunction

  function automatic logic [15:0] ip_checksum(input bytes_t header);
    logic [31:0] sum = 0;
    for (int i = 0; i + 1 < header.size(); i += 2) sum += {header[i], header[i + 1]};
    while (sum[31:16] != 0) sum = sum[15:0] + sum[31:16];
    return ~sum[15:0];
  endfunction

  int ip_identification = 0;

  function automatic bytes_t udp_frame(input logic [15:0] source_port, input logic [15:0] destination_port,
                                       input logic [31:0] words [$]);
    bytes_t frame;
    bytes_t ip;
    int length = 28 + 4 * words.size();
    logic [15:0] checksum;
    for (int i = 5; i >= 0; i--) frame.push_back(unit_mac[8*i +: 8]);
    for (int i = 5; i >= 0; i--) frame.push_back(HOST_MAC[8*i +: 8]);
    frame.push_back(8'h08);
    frame.push_back(8'h00);
    ip = '{8'h45, 8'h00, 8'(length >> 8), 8'(length), 8'(ip_identification >> 8), 8'(ip_identification),
           8'h40, 8'h00, 8'd64, 8'd17, 8'h00, 8'h00,
           HOST_IP[31:24], HOST_IP[23:16], HOST_IP[15:8], HOST_IP[7:0],
           unit_ip[31:24], unit_ip[23:16], unit_ip[15:8], unit_ip[7:0]};
    ip_identification++;
    checksum = ip_checksum(ip);
    ip[10] = checksum[15:8];
    ip[11] = checksum[7:0];
    foreach (ip[i]) frame.push_back(ip[i]);
    frame.push_back(source_port[15:8]);
    frame.push_back(source_port[7:0]);
    frame.push_back(destination_port[15:8]);
    frame.push_back(destination_port[7:0]);
    frame.push_back(8'((length - 20) >> 8));
    frame.push_back(8'(length - 20));
    frame.push_back(8'h00);
    frame.push_back(8'h00);
    foreach (words[i])
      for (int b = 3; b >= 0; b--) frame.push_back(words[i][8*b +: 8]);
    while (frame.size() < 60) frame.push_back(8'h00);
    return frame;
  endfunction

  // the phy launches the data half way between receive clock edges
  semaphore wire_lock = new(1);

  task automatic send_frame(input bytes_t frame, input bit bad_fcs);
    bytes_t line;
    logic [31:0] fcs;
    fcs = crc32(frame) ^ (bad_fcs ? 32'h0000_0001 : 32'h0);
    repeat (7) line.push_back(8'h55);
    line.push_back(8'hD5);
    foreach (frame[i]) line.push_back(frame[i]);
    for (int b = 0; b < 4; b++) line.push_back(fcs[8*b +: 8]);
    wire_lock.get(1);
    @(posedge rxc);
    foreach (line[i]) begin
      @(negedge rxc);
      #(rxc_period / 4.0);
      rx_ctl = 1'b1;
      rxd = line[i][3:0];
      @(posedge rxc);
      #(rxc_period / 4.0);
      rxd = line[i][7:4];
    end
    @(negedge rxc);
    #(rxc_period / 4.0);
    rx_ctl = 1'b0;
    rxd = 4'h0;
    repeat (frame_gap) @(posedge rxc);
    wire_lock.put(1);
  endtask

  initial begin
    rx_ctl = 1'b0;
    rxd = 4'h0;
  end

  // frames from the unit, sampled after the phy's transmit delay
  bytes_t      tx_line;
  logic [3:0]  low_nibble;
  bit          low_valid = 1'b0;
  bit          in_frame = 1'b0;
  logic        tx_ctl_rise = 1'b0;
  int          frames_received = 0;
  int          fcs_errors = 0;
  int          stream_packets = 0;
  realtime     last_stream = 0;

  always @(posedge txc) begin
    #2.0;
    tx_ctl_rise = tx_ctl;
    low_nibble = txd;
    if (tx_ctl) in_frame = 1'b1;
    else if (in_frame) begin
      in_frame = 1'b0;
      take_frame(tx_line);
      tx_line.delete();
    end
  end

  always @(negedge txc) begin
    #2.0;
    if (tx_ctl_rise) begin
      tx_line.push_back({txd, low_nibble});
      if (tx_ctl != tx_ctl_rise) begin
        $display("ERROR host: transmit error code at %0t", $realtime);
        errors++;
      end
    end
  end

  // responses wait here for the request that matches them
  typedef struct {
    logic [15:0] port;
    realtime     time_ns;
    logic [31:0] words [$];
  } response_t;

  response_t responses [$];

  function automatic logic [31:0] word_at(input bytes_t data, input int offset);
    return {data[offset], data[offset + 1], data[offset + 2], data[offset + 3]};
  endfunction

  function automatic void take_frame(input bytes_t line);
    bytes_t frame;
    int start = 0;
    int ip_length;
    int udp_length;
    logic [15:0] source_port;
    logic [15:0] destination_port;
    logic [31:0] fcs;
    response_t response;
    while (start < line.size() && line[start] == 8'h55) start++;
    if (start >= line.size() || line[start] != 8'hD5 || start != 7) begin
      $fdisplay(log_file, "frame bad_preamble %0t", $realtime);
      fcs_errors++;
      return;
    end
    for (int i = start + 1; i < line.size(); i++) frame.push_back(line[i]);
    if (frame.size() < 64) begin
      $fdisplay(log_file, "frame runt %0t %0d", $realtime, frame.size());
      fcs_errors++;
      return;
    end
    fcs = {frame[frame.size() - 1], frame[frame.size() - 2], frame[frame.size() - 3], frame[frame.size() - 4]};
    repeat (4) void'(frame.pop_back());
    if (crc32(frame) != fcs) begin
      $fdisplay(log_file, "frame bad_fcs %0t %0d", $realtime, frame.size());
      fcs_errors++;
      return;
    end
    frames_received++;
    if ({frame[12], frame[13]} != 16'h0800 || frame[23] != 8'd17) begin
      $fdisplay(log_file, "frame other %0t %02x%02x", $realtime, frame[12], frame[13]);
      return;
    end
    ip_length = {frame[16], frame[17]};
    if (ip_checksum(bytes_t'(frame[14:33])) != 16'h0000) begin
      $fdisplay(log_file, "frame bad_ip_checksum %0t", $realtime);
      return;
    end
    source_port = {frame[34], frame[35]};
    destination_port = {frame[36], frame[37]};
    udp_length = {frame[38], frame[39]};
    if (udp_length != ip_length - 20 || (udp_length - 8) % 4 != 0) begin
      $fdisplay(log_file, "frame bad_udp_length %0t %0d %0d", $realtime, ip_length, udp_length);
      errors++;
      return;
    end
    if (source_port == unit_port) begin
      string line;
      line = $sformatf("arrival %0d %0d %0d", destination_port, longint'($realtime), (udp_length - 8) / 4);
      for (int i = 0; i < (udp_length - 8) / 4; i++) line = {line, $sformatf(" %08x", word_at(frame, 42 + 4 * i))};
      $fdisplay(log_file, "%s", line);
      response.port = destination_port;
      response.time_ns = $realtime;
      for (int i = 0; i < (udp_length - 8) / 4; i++) response.words.push_back(word_at(frame, 42 + 4 * i));
      responses.push_back(response);
    end else if (destination_port == stream_port) begin
      stream_packets++;
      last_stream = $realtime;
      $fwrite(stream_file, "packet %0d %0d\n", longint'($realtime), (udp_length - 8) / 4);
      for (int i = 0; i < (udp_length - 8) / 4; i++) $fwrite(stream_file, "%08x\n", word_at(frame, 42 + 4 * i));
    end else begin
      $fdisplay(log_file, "frame udp %0t %0d -> %0d", $realtime, source_port, destination_port);
    end
  endfunction

  // sessions, one per source port
  logic [31:0] tokens [logic [15:0]];
  logic [31:0] sequence_numbers [logic [15:0]];

  function automatic void log_response(input string tag, input realtime sent, input response_t response);
    string line;
    line = $sformatf("response %s %0d %0d %0d", tag, longint'(response.time_ns), longint'(response.time_ns - sent),
                     response.words.size());
    foreach (response.words[i]) line = {line, $sformatf(" %08x", response.words[i])};
    $fdisplay(log_file, "%s", line);
  endfunction

  logic [31:0] last_request [logic [15:0]][$];

  // one request and its response; flags: 0 bad fcs, 1 no wait, 2 raw payload,
  // 3 silence expected, 4 session open, 5 resend the port's previous request, 6 bad magic,
  // 7 bad version, 8 wrong token, 9 sequence number one below the last, 10 answer optional
  task automatic request(input string tag, input int flags, input logic [15:0] port,
                         input logic [31:0] operations [$], input realtime timeout,
                         output logic [31:0] result [$]);
    logic [31:0] words [$];
    logic [31:0] token;
    logic [31:0] number;
    realtime sent;
    realtime limit;
    bit found = 1'b0;
    response_t response;
    result.delete();
    if (flags[2]) words = operations;
    else if (flags[5]) begin
      words = last_request[port];
      number = words[2];
      token = words[1];
    end else begin
      if (!tokens.exists(port)) tokens[port] = 32'h0;
      if (!sequence_numbers.exists(port)) sequence_numbers[port] = 32'h100;
      if (flags[9]) number = sequence_numbers[port] - 1;
      else begin
        sequence_numbers[port] = sequence_numbers[port] + 1;
        number = sequence_numbers[port];
      end
      token = flags[4] ? 32'h0 : tokens[port] ^ (flags[8] ? 32'h0000_1000 : 32'h0);
      words = '{{REQUEST_MAGIC ^ (flags[6] ? 16'h0100 : 16'h0), 8'h01 ^ (flags[7] ? 8'h02 : 8'h00), 7'h00,
                 flags[4]}, token, number};
      foreach (operations[i]) words.push_back(operations[i]);
      if (!flags[9]) last_request[port] = words;
    end
    // late copies of earlier answers to this port are dropped first
    for (int i = responses.size() - 1; i >= 0; i--) if (responses[i].port == port) responses.delete(i);
    sent = $realtime;
    send_frame(udp_frame(port, unit_port, words), flags[0]);
    if (flags[1]) begin
      $fdisplay(log_file, "sent %s %0d %0d %0d", tag, longint'(sent), port, number);
      return;
    end
    limit = $realtime + timeout;
    while (!found && $realtime < limit) begin
      foreach (responses[i]) begin
        if (!found && responses[i].port == port && responses[i].words.size() >= 4
            && (flags[2] || (responses[i].words[0][0] == flags[4] && responses[i].words[2] == number
                && (flags[4] || responses[i].words[1] == token)))) begin
          response = responses[i];
          responses.delete(i);
          found = 1'b1;
        end
      end
      if (!found) #100;
    end
    if (!found) begin
      if (flags[3] || flags[10]) $fdisplay(log_file, "silence %s %0d", tag, longint'(sent));
      else begin
        $display("ERROR host: no response to %s sent at %0t", tag, sent);
        $fdisplay(log_file, "timeout %s %0d", tag, longint'(sent));
        errors++;
      end
      return;
    end
    if (flags[3]) begin
      $display("ERROR host: response to %s where none was expected", tag);
      errors++;
    end
    if (flags[4] && response.words[3][31:16] == 0) tokens[port] = response.words[1];
    log_response(tag, sent, response);
    result = response.words;
  endtask

  // requests built in order and sent later, in any order and any number of times, without waiting
  logic [31:0] kept [string][$];
  logic [15:0] kept_port [string];

  task automatic keep(input string tag, input logic [15:0] port, input logic [31:0] operations [$]);
    logic [31:0] words [$];
    if (!tokens.exists(port)) tokens[port] = 32'h0;
    if (!sequence_numbers.exists(port)) sequence_numbers[port] = 32'h100;
    sequence_numbers[port] = sequence_numbers[port] + 1;
    words = '{{REQUEST_MAGIC, 8'h01, 8'h00}, tokens[port], sequence_numbers[port]};
    foreach (operations[i]) words.push_back(operations[i]);
    kept[tag] = words;
    kept_port[tag] = port;
    $fdisplay(log_file, "kept %s %0d %0d", tag, port, sequence_numbers[port]);
  endtask

  task automatic send_kept(input string tag);
    if (!kept.exists(tag)) begin
      $display("ERROR host: no kept request %s", tag);
      errors++;
      return;
    end
    $fdisplay(log_file, "sent %s %0d %0d %0d", tag, longint'($realtime), kept_port[tag], kept[tag][2]);
    send_frame(udp_frame(kept_port[tag], unit_port, kept[tag]), 1'b0);
  endtask

  // late copies are dropped, as a host does
  function automatic int drop_stale();
    int count = responses.size();
    responses.delete();
    return count;
  endfunction

endmodule
