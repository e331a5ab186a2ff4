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

  // pending responses and sessions are kept in fixed tables, because Icarus Verilog takes
  // neither queues in structures nor associative arrays
  localparam int SLOTS = 64;
  localparam int PORTS = 16;
  localparam int MAX_WORDS = 400;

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

  function automatic logic [31:0] crc_step(input logic [31:0] crc, input logic [7:0] data);
    crc ^= {24'd0, data};
    for (int b = 0; b < 8; b++) crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    return crc;
  endfunction

  function automatic logic [31:0] sum_fold(input logic [31:0] sum);
    while (sum[31:16] != 0) sum = sum[15:0] + sum[31:16];
    return sum;
  endfunction

  // frames to the unit
  logic [7:0]  frame [$];
  logic [7:0]  ip [20];
  logic [31:0] operations [$];
  logic [31:0] words [$];
  int          ip_identification = 0;

  task automatic udp_frame(input logic [15:0] source_port, input logic [15:0] destination_port);
    int length = 28 + 4 * words.size();
    logic [31:0] sum = 0;
    logic [15:0] checksum;
    logic [31:0] word;
    frame.delete();
    for (int i = 5; i >= 0; i--) frame.push_back(unit_mac[8*i +: 8]);
    for (int i = 5; i >= 0; i--) frame.push_back(HOST_MAC[8*i +: 8]);
    frame.push_back(8'h08);
    frame.push_back(8'h00);
    ip = '{8'h45, 8'h00, 8'(length >> 8), 8'(length), 8'(ip_identification >> 8), 8'(ip_identification),
           8'h40, 8'h00, 8'd64, 8'd17, 8'h00, 8'h00,
           HOST_IP[31:24], HOST_IP[23:16], HOST_IP[15:8], HOST_IP[7:0],
           unit_ip[31:24], unit_ip[23:16], unit_ip[15:8], unit_ip[7:0]};
    ip_identification++;
    for (int i = 0; i < 20; i += 2) sum += {16'd0, ip[i], ip[i + 1]};
    checksum = ~sum_fold(sum);
    ip[10] = checksum[15:8];
    ip[11] = checksum[7:0];
    for (int i = 0; i < 20; i++) frame.push_back(ip[i]);
    frame.push_back(source_port[15:8]);
    frame.push_back(source_port[7:0]);
    frame.push_back(destination_port[15:8]);
    frame.push_back(destination_port[7:0]);
    frame.push_back(8'((length - 20) >> 8));
    frame.push_back(8'(length - 20));
    frame.push_back(8'h00);
    frame.push_back(8'h00);
    for (int i = 0; i < words.size(); i++) begin
      word = words[i];
      for (int b = 3; b >= 0; b--) frame.push_back(word[8*b +: 8]);
    end
    while (frame.size() < 60) frame.push_back(8'h00);
  endtask

  // the phy launches the data half way between receive clock edges
  bit wire_busy = 1'b0;

  task automatic send_frame(input bit bad_fcs);
    logic [31:0] fcs = 32'hFFFF_FFFF;
    logic [7:0]  octet;
    for (int i = 0; i < frame.size(); i++) fcs = crc_step(fcs, frame[i]);
    fcs = ~fcs ^ (bad_fcs ? 32'h0000_0001 : 32'h0);
    wait (!wire_busy);
    wire_busy = 1'b1;
    @(posedge rxc);
    for (int i = 0; i < 8 + frame.size() + 4; i++) begin
      if (i < 7) octet = 8'h55;
      else if (i == 7) octet = 8'hD5;
      else if (i < 8 + frame.size()) octet = frame[i - 8];
      else octet = fcs[8*(i - 8 - frame.size()) +: 8];
      @(negedge rxc);
      #(rxc_period / 4.0);
      rx_ctl = 1'b1;
      rxd = octet[3:0];
      @(posedge rxc);
      #(rxc_period / 4.0);
      rxd = octet[7:4];
    end
    @(negedge rxc);
    #(rxc_period / 4.0);
    rx_ctl = 1'b0;
    rxd = 4'h0;
    repeat (frame_gap) @(posedge rxc);
    wire_busy = 1'b0;
  endtask

  initial begin
    rx_ctl = 1'b0;
    rxd = 4'h0;
  end

  // frames from the unit, sampled after the phy's transmit delay
  logic [7:0] tx_line [$];
  logic [7:0] received [$];
  logic [3:0] low_nibble;
  bit         in_frame = 1'b0;
  logic       tx_ctl_rise = 1'b0;
  int         frames_received = 0;
  int         fcs_errors = 0;
  int         stream_packets = 0;
  realtime    last_stream = 0;

  always @(posedge txc) begin
    #2.0;
    tx_ctl_rise = tx_ctl;
    low_nibble = txd;
    if (tx_ctl) in_frame = 1'b1;
    else if (in_frame) begin
      in_frame = 1'b0;
      take_frame();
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
  bit          response_valid [SLOTS];
  int          response_order [SLOTS];
  logic [15:0] response_port [SLOTS];
  realtime     response_time [SLOTS];
  int          response_count [SLOTS];
  logic [31:0] response_words [SLOTS][MAX_WORDS];
  int          arrivals = 0;

  initial
    for (int s = 0; s < SLOTS; s++) response_valid[s] = 1'b0;

  function automatic logic [31:0] word_at(input int offset);
    return {received[offset], received[offset + 1], received[offset + 2], received[offset + 3]};
  endfunction

  function automatic void take_frame();
    int start = 0;
    int ip_length;
    int udp_length;
    int count;
    int slot;
    logic [15:0] source_port;
    logic [15:0] destination_port;
    logic [31:0] fcs;
    logic [31:0] crc = 32'hFFFF_FFFF;
    logic [31:0] sum = 0;
    string text;
    while (start < tx_line.size() && tx_line[start] == 8'h55) start++;
    if (start >= tx_line.size() || tx_line[start] != 8'hD5 || start != 7) begin
      $fdisplay(log_file, "frame bad_preamble %0t", $realtime);
      fcs_errors++;
      return;
    end
    received.delete();
    for (int i = start + 1; i < tx_line.size(); i++) received.push_back(tx_line[i]);
    if (received.size() < 64) begin
      $fdisplay(log_file, "frame runt %0t %0d", $realtime, received.size());
      fcs_errors++;
      return;
    end
    fcs = {received[received.size() - 1], received[received.size() - 2], received[received.size() - 3],
           received[received.size() - 4]};
    repeat (4) void'(received.pop_back());
    for (int i = 0; i < received.size(); i++) crc = crc_step(crc, received[i]);
    if (~crc != fcs) begin
      $fdisplay(log_file, "frame bad_fcs %0t %0d", $realtime, received.size());
      fcs_errors++;
      return;
    end
    frames_received++;
    if ({received[12], received[13]} != 16'h0800 || received[23] != 8'd17) begin
      $fdisplay(log_file, "frame other %0t %02x%02x", $realtime, received[12], received[13]);
      return;
    end
    ip_length = {received[16], received[17]};
    for (int i = 14; i < 34; i += 2) sum += {16'd0, received[i], received[i + 1]};
    if (~sum_fold(sum) & 32'hFFFF) begin
      $fdisplay(log_file, "frame bad_ip_checksum %0t", $realtime);
      return;
    end
    source_port = {received[34], received[35]};
    destination_port = {received[36], received[37]};
    udp_length = {received[38], received[39]};
    if (udp_length != ip_length - 20 || (udp_length - 8) % 4 != 0) begin
      $fdisplay(log_file, "frame bad_udp_length %0t %0d %0d", $realtime, ip_length, udp_length);
      errors++;
      return;
    end
    count = (udp_length - 8) / 4;
    if (source_port == unit_port) begin
      text = $sformatf("arrival %0d %0d %0d", destination_port, longint'($realtime), count);
      for (int i = 0; i < count; i++) text = {text, $sformatf(" %08x", word_at(42 + 4 * i))};
      $fdisplay(log_file, "%s", text);
      slot = -1;
      for (int s = SLOTS - 1; s >= 0; s--) if (!response_valid[s]) slot = s;
      if (slot < 0 || count > MAX_WORDS) begin
        $display("ERROR host: no room for a response of %0d words at %0t", count, $realtime);
        errors++;
        return;
      end
      response_valid[slot] = 1'b1;
      response_order[slot] = arrivals++;
      response_port[slot] = destination_port;
      response_time[slot] = $realtime;
      response_count[slot] = count;
      for (int i = 0; i < count; i++) response_words[slot][i] = word_at(42 + 4 * i);
    end else if (destination_port == stream_port) begin
      stream_packets++;
      last_stream = $realtime;
      $fwrite(stream_file, "packet %0d %0d\n", longint'($realtime), count);
      for (int i = 0; i < count; i++) $fwrite(stream_file, "%08x\n", word_at(42 + 4 * i));
    end else begin
      $fdisplay(log_file, "frame udp %0t %0d -> %0d", $realtime, source_port, destination_port);
    end
  endfunction

  // sessions, one per source port
  int          ports = 0;
  logic [15:0] session_port [PORTS];
  logic [31:0] session_token [PORTS];
  logic [31:0] session_number [PORTS];
  int          last_count [PORTS];
  logic [31:0] last_words [PORTS][MAX_WORDS];

  function automatic int session(input logic [15:0] port);
    for (int p = 0; p < ports; p++) if (session_port[p] == port) return p;
    if (ports == PORTS) begin
      $display("ERROR host: more than %0d source ports", PORTS);
      errors++;
      return 0;
    end
    session_port[ports] = port;
    session_token[ports] = 32'h0;
    session_number[ports] = 32'h100;
    last_count[ports] = 0;
    return ports++;
  endfunction

  // one request from operations and its response in result; flags: 0 bad fcs, 1 no wait,
  // 2 raw payload, 3 silence expected, 4 session open, 5 resend the port's previous request,
  // 6 bad magic, 7 bad version, 8 wrong token, 9 sequence number one below the last,
  // 10 answer optional
  logic [31:0] result [$];

  task automatic request(input string tag, input int flags, input logic [15:0] port, input realtime timeout);
    int p = session(port);
    logic [31:0] token;
    logic [31:0] number;
    realtime sent;
    realtime limit;
    int found = -1;
    string text;
    result.delete();
    words.delete();
    if (flags[2]) begin
      for (int i = 0; i < operations.size(); i++) words.push_back(operations[i]);
    end else if (flags[5]) begin
      for (int i = 0; i < last_count[p]; i++) words.push_back(last_words[p][i]);
      number = words[2];
      token = words[1];
    end else begin
      if (flags[9]) number = session_number[p] - 1;
      else begin
        session_number[p] = session_number[p] + 1;
        number = session_number[p];
      end
      token = flags[4] ? 32'h0 : session_token[p] ^ (flags[8] ? 32'h0000_1000 : 32'h0);
      words.push_back({REQUEST_MAGIC ^ (flags[6] ? 16'h0100 : 16'h0), 8'h01 ^ (flags[7] ? 8'h02 : 8'h00), 7'h00,
                       flags[4]});
      words.push_back(token);
      words.push_back(number);
      for (int i = 0; i < operations.size(); i++) words.push_back(operations[i]);
      if (!flags[9]) begin
        last_count[p] = words.size();
        for (int i = 0; i < words.size(); i++) last_words[p][i] = words[i];
      end
    end
    // late copies of earlier answers to this port are dropped first
    for (int s = 0; s < SLOTS; s++) if (response_valid[s] && response_port[s] == port) response_valid[s] = 1'b0;
    sent = $realtime;
    udp_frame(port, unit_port);
    send_frame(flags[0]);
    if (flags[1]) begin
      $fdisplay(log_file, "sent %s %0d %0d %0d", tag, longint'(sent), port, number);
      return;
    end
    limit = $realtime + timeout;
    while (found < 0 && $realtime < limit) begin
      for (int s = 0; s < SLOTS; s++)
        if (response_valid[s] && response_port[s] == port && response_count[s] >= 4
            && (found < 0 || response_order[s] < response_order[found])
            && (flags[2] || (response_words[s][0][0] == flags[4] && response_words[s][2] == number
                && (flags[4] || response_words[s][1] == token))))
          found = s;
      if (found < 0) #100;
    end
    if (found < 0) begin
      if (flags[3] || flags[10]) $fdisplay(log_file, "silence %s %0d", tag, longint'(sent));
      else begin
        $display("ERROR host: no response to %s sent at %0t", tag, sent);
        $fdisplay(log_file, "timeout %s %0d", tag, longint'(sent));
        errors++;
      end
      return;
    end
    response_valid[found] = 1'b0;
    if (flags[3]) begin
      $display("ERROR host: response to %s where none was expected", tag);
      errors++;
    end
    if (flags[4] && response_words[found][3][31:16] == 0) session_token[p] = response_words[found][1];
    text = $sformatf("response %s %0d %0d %0d", tag, longint'(response_time[found]),
                     longint'(response_time[found] - sent), response_count[found]);
    for (int i = 0; i < response_count[found]; i++) begin
      text = {text, $sformatf(" %08x", response_words[found][i])};
      result.push_back(response_words[found][i]);
    end
    $fdisplay(log_file, "%s", text);
  endtask

  // requests built in order and sent later, in any order and any number of times, without waiting
  localparam int KEPT = 32;

  string       kept_tag [KEPT];
  logic [15:0] kept_port [KEPT];
  int          kept_count [KEPT];
  logic [31:0] kept_words [KEPT][MAX_WORDS];
  int          kepts = 0;

  task automatic keep(input string tag, input logic [15:0] port);
    int p = session(port);
    int k = kepts;
    if (k >= KEPT) begin
      $display("ERROR host: more than %0d kept requests", KEPT);
      errors++;
      return;
    end
    session_number[p] = session_number[p] + 1;
    kept_tag[k] = tag;
    kept_port[k] = port;
    kept_words[k][0] = {REQUEST_MAGIC, 8'h01, 8'h00};
    kept_words[k][1] = session_token[p];
    kept_words[k][2] = session_number[p];
    for (int i = 0; i < operations.size(); i++) kept_words[k][3 + i] = operations[i];
    kept_count[k] = 3 + operations.size();
    kepts++;
    $fdisplay(log_file, "kept %s %0d %0d", tag, port, session_number[p]);
  endtask

  task automatic send_kept(input string tag);
    int k = -1;
    for (int i = 0; i < kepts; i++) if (kept_tag[i] == tag) k = i;
    if (k < 0) begin
      $display("ERROR host: no kept request %s", tag);
      errors++;
      return;
    end
    words.delete();
    for (int i = 0; i < kept_count[k]; i++) words.push_back(kept_words[k][i]);
    $fdisplay(log_file, "sent %s %0d %0d %0d", tag, longint'($realtime), kept_port[k], kept_words[k][2]);
    udp_frame(kept_port[k], unit_port);
    send_frame(1'b0);
  endtask

  // late copies are dropped, as a host does
  function automatic int drop_stale();
    int count = 0;
    for (int s = 0; s < SLOTS; s++) begin
      count += int'(response_valid[s]);
      response_valid[s] = 1'b0;
    end
    return count;
  endfunction

endmodule
