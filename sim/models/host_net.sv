`timescale 1ns / 1ps

module host_net #(
  parameter logic [47:0] HOST_MAC = 48'h02_00_00_00_00_10,
  parameter logic [31:0] HOST_IP = 32'hC0A8_010A,
  parameter real PHY_OFFSET_PPM = 0.0
) (
  output logic       eth_rxc,
  output logic       eth_rx_ctl,
  output logic [3:0] eth_rxd,
  input  logic       eth_txc,
  input  logic       eth_tx_ctl,
  input  logic [3:0] eth_txd,

  output int         errors
);

  int phy_errors, frames_sent, frames_received, bad_frames;

  rgmii_phy #(.OFFSET_PPM(PHY_OFFSET_PPM)) phy (
    .eth_rxc, .eth_rx_ctl, .eth_rxd, .eth_txc, .eth_tx_ctl, .eth_txd,
    .errors(phy_errors), .frames_sent, .frames_received, .bad_frames
  );

  // where the unit is and where its stream goes
  logic [47:0] unit_mac = 48'h02_00_53_50_44_01;
  logic [31:0] unit_ip = 32'hC0A8_0132;
  logic [15:0] unit_port = 16'h5350;
  logic [15:0] stream_source_port = 16'h5344;
  logic [15:0] stream_port = 16'h5344;
  logic [15:0] ip_identification = 16'h0100;

  int own_errors = 0;
  assign errors = own_errors + phy_errors;

  task automatic problem(input string text);
    own_errors++;
    $display("ERROR host_net at %0.3f ns: %s", $realtime, text);
  endtask

  // frame building

  logic [7:0] frame [$];

  // the bytes are copied into sum_data first, as Icarus Verilog takes no queue as a function argument
  logic [7:0] sum_data [$];

  function automatic logic [15:0] checksum(input int first, input int count);
    logic [31:0] sum = 0;
    for (int i = 0; i < count; i += 2)
      sum += {16'h0, sum_data[first + i], i + 1 < count ? sum_data[first + i + 1] : 8'h00};
    while (sum[31:16] != 0)
      sum = sum[15:0] + sum[31:16];
    return ~sum[15:0];
  endfunction

  task automatic put16(input logic [15:0] value);
    frame.push_back(value[15:8]);
    frame.push_back(value[7:0]);
  endtask

  task automatic put32(input logic [31:0] value);
    put16(value[31:16]);
    put16(value[15:0]);
  endtask

  task automatic put48(input logic [47:0] value);
    put16(value[47:32]);
    put32(value[31:0]);
  endtask

  task automatic ethernet_header(input logic [47:0] destination, input logic [15:0] ethertype);
    frame.delete();
    put48(destination);
    put48(HOST_MAC);
    put16(ethertype);
  endtask

  // IPv4 header of 20 bytes, its checksum filled in
  task automatic ip_header(input logic [7:0] protocol, input int payload_length, input logic [31:0] destination);
    logic [15:0] sum;
    put16(16'h4500);
    put16(16'(20 + payload_length));
    put16(ip_identification);
    ip_identification++;
    put16(16'h4000);
    frame.push_back(8'd64);
    frame.push_back(protocol);
    put16(16'h0000);
    put32(HOST_IP);
    put32(destination);
    sum_data = frame;
    sum = checksum(14, 20);
    frame[24] = sum[15:8];
    frame[25] = sum[7:0];
  endtask

  // a UDP datagram to the unit carrying words, UDP checksum left zero
  // the words of the next datagram, as no queue can be a task argument in Icarus Verilog
  logic [31:0] payload [$];

  task automatic udp_frame(input logic [15:0] source_port, input logic [15:0] destination_port);
    ethernet_header(unit_mac, 16'h0800);
    ip_header(8'd17, 8 + 4 * payload.size(), unit_ip);
    put16(source_port);
    put16(destination_port);
    put16(16'(8 + 4 * payload.size()));
    put16(16'h0000);
    foreach (payload[i])
      put32(payload[i]);
    // pad to the minimum frame
    while (frame.size() < 60)
      frame.push_back(8'h00);
  endtask

  task automatic send_words(input logic [15:0] source_port, input bit corrupt = 1'b0);
    udp_frame(source_port, unit_port);
    transmit(corrupt);
  endtask

  task automatic transmit(input bit corrupt = 1'b0, input int gap = 12, input int preamble = 7);
    phy.outgoing = frame;
    phy.send_frame(corrupt, -1, gap, preamble);
  endtask

  // register protocol

  localparam logic [31:0] MAGIC = 32'h5352_0100;

  function automatic logic [31:0] operation(input logic [1:0] code, input int count, input logic [15:0] address);
    return {code, 14'(count), address};
  endfunction

  // responses kept as they arrived, words flat, one entry per response
  int          response_port [$];
  int          response_start [$];
  int          response_length [$];
  bit          response_taken [$];
  realtime     response_time [$];
  logic [31:0] response_words [$];
  logic [31:0] reply [$];

  // responses that no wait_response took, late copies for the host
  function automatic int late_copies();
    int count = 0;
    foreach (response_taken[n])
      if (!response_taken[n])
        count++;
    return count;
  endfunction

  // take the response that matches on open flag, token and sequence number
  task automatic wait_response(input logic [15:0] source_port, input bit open, input logic [31:0] token,
                               input logic [31:0] sequence_number, input real timeout_ns, output bit found);
    realtime limit;
    limit = $realtime + timeout_ns;
    found = 1'b0;
    reply.delete();
    while (!found && $realtime < limit) begin
      foreach (response_port[n])
        if (!found && !response_taken[n] && response_port[n] == int'(source_port) && response_length[n] >= 4) begin
          logic [31:0] flags_word, token_word, sequence_word;
          flags_word = response_words[response_start[n]];
          token_word = response_words[response_start[n] + 1];
          sequence_word = response_words[response_start[n] + 2];
          if (flags_word[0] == open && (open || token_word == token) && sequence_word == sequence_number) begin
            found = 1'b1;
            response_taken[n] = 1'b1;
            for (int i = 0; i < response_length[n]; i++)
              reply.push_back(response_words[response_start[n] + i]);
          end
        end
      if (!found)
        #(100.0);
    end
  endtask

  // ARP and ICMP

  logic [47:0] arp_mac [$];
  logic [31:0] arp_ip [$];
  logic [15:0] echo_identifier [$];
  logic [15:0] echo_sequence [$];
  int          echo_length [$];
  logic [7:0]  echo_data [$];

  task automatic send_arp(input logic [31:0] target_ip, input logic [47:0] destination = 48'hFFFF_FFFF_FFFF);
    ethernet_header(destination, 16'h0806);
    put16(16'h0001);
    put16(16'h0800);
    frame.push_back(8'd6);
    frame.push_back(8'd4);
    put16(16'h0001);
    put48(HOST_MAC);
    put32(HOST_IP);
    put48(48'h0);
    put32(target_ip);
    while (frame.size() < 60)
      frame.push_back(8'h00);
    transmit();
  endtask

  int arp_requests = 0;

  task automatic send_arp_reply(input logic [47:0] requester_mac, input logic [31:0] requester_ip);
    ethernet_header(requester_mac, 16'h0806);
    put16(16'h0001);
    put16(16'h0800);
    frame.push_back(8'd6);
    frame.push_back(8'd4);
    put16(16'h0002);
    put48(HOST_MAC);
    put32(HOST_IP);
    put48(requester_mac);
    put32(requester_ip);
    while (frame.size() < 60)
      frame.push_back(8'h00);
    transmit();
  endtask

  task automatic send_echo(input logic [15:0] identifier, input logic [15:0] sequence_number, input int length,
                           input bit bad_checksum = 1'b0);
    logic [15:0] sum;
    ethernet_header(unit_mac, 16'h0800);
    ip_header(8'd1, 8 + length, unit_ip);
    frame.push_back(8'd8);
    frame.push_back(8'd0);
    put16(16'h0000);
    put16(identifier);
    put16(sequence_number);
    for (int i = 0; i < length; i++)
      frame.push_back(8'(i * 37 + int'(sequence_number)));
    sum_data = frame;
    sum = checksum(34, 8 + length);
    if (bad_checksum)
      sum = ~sum;
    frame[36] = sum[15:8];
    frame[37] = sum[7:0];
    while (frame.size() < 60)
      frame.push_back(8'h00);
    transmit();
  endtask

  // stream packets, header words and data words flat

  logic [31:0] stream_header [$];
  logic [31:0] stream_data [$];
  realtime     stream_time [$];
  int          stream_packets = 0;

  // sorting of the frames from the unit

  int handled = 0;
  int offset = 0;
  int other_frames = 0;
  int cut_frames = 0;

  function automatic logic [15:0] get16(input int at);
    return {phy.frame_bytes[at], phy.frame_bytes[at + 1]};
  endfunction

  function automatic logic [31:0] get32(input int at);
    return {get16(at), get16(at + 2)};
  endfunction

  function automatic logic [47:0] get48(input int at);
    return {get16(at), get32(at + 2)};
  endfunction

  // queues live outside the task, which Icarus Verilog needs
  logic [7:0] header [$];
  logic [7:0] message [$];

  task automatic sort_frame(input int at, input int length, input bit good);
    logic [15:0] ethertype, total, udp_length, source_port, destination_port;
    if (!good) begin
      if (phy.tolerate_cut)
        cut_frames++;
      else
        problem($sformatf("frame %0d from the unit with a bad FCS or a transmit error", handled));
      return;
    end
    if (get48(at) != HOST_MAC && get48(at) != 48'hFFFF_FFFF_FFFF) begin
      problem($sformatf("frame to %h, not to the host", get48(at)));
      return;
    end
    if (get48(at + 6) != unit_mac)
      problem($sformatf("frame from %h, not from the unit's MAC address", get48(at + 6)));
    ethertype = get16(at + 12);
    if (ethertype == 16'h0806) begin
      // the host answers a request for its own address, as any host would
      if (get16(at + 20) == 16'h0001 && get32(at + 38) == HOST_IP) begin
        arp_requests++;
        send_arp_reply(get48(at + 22), get32(at + 28));
        return;
      end
      if (get16(at + 20) != 16'h0002 || get48(at + 32) != HOST_MAC || get32(at + 38) != HOST_IP)
        problem("ARP frame from the unit that is neither a request for the host nor a reply to it");
      arp_mac.push_back(get48(at + 22));
      arp_ip.push_back(get32(at + 28));
      return;
    end
    if (ethertype != 16'h0800) begin
      problem($sformatf("frame of ethertype %h", ethertype));
      return;
    end
    header.delete();
    for (int i = 0; i < 20; i++)
      header.push_back(phy.frame_bytes[at + 14 + i]);
    total = get16(at + 16);
    sum_data = header;
    if (header[0] != 8'h45 || checksum(0, 20) != 16'h0000 || get32(at + 30) != HOST_IP
        || 14 + int'(total) > length || header[8] != 8'd64) begin
      problem($sformatf("IPv4 header %h %h %h %h %h, total length %0d in a frame of %0d", get32(at + 14),
                        get32(at + 18), get32(at + 22), get32(at + 26), get32(at + 30), total, length));
      return;
    end
    if (header[9] == 8'd1) begin
      message.delete();
      for (int i = 0; i < int'(total) - 20; i++)
        message.push_back(phy.frame_bytes[at + 34 + i]);
      sum_data = message;
      if (message[0] != 8'd0 || checksum(0, message.size()) != 16'h0000)
        problem("ICMP from the unit that is no valid echo reply");
      echo_identifier.push_back({message[4], message[5]});
      echo_sequence.push_back({message[6], message[7]});
      echo_length.push_back(message.size() - 8);
      for (int i = 8; i < message.size(); i++)
        echo_data.push_back(message[i]);
      return;
    end
    if (header[9] != 8'd17) begin
      problem($sformatf("IPv4 protocol %0d", header[9]));
      return;
    end
    source_port = get16(at + 34);
    destination_port = get16(at + 36);
    udp_length = get16(at + 38);
    if (udp_length != total - 16'd20 || get16(at + 40) != 16'h0000 || udp_length[1:0] != 2'b00)
      problem($sformatf("UDP length %0d with IPv4 length %0d, checksum %h", udp_length, total, get16(at + 40)));
    if (source_port == unit_port && get32(at + 26) == unit_ip) begin
      response_port.push_back(int'(destination_port));
      response_start.push_back(response_words.size());
      response_length.push_back((int'(udp_length) - 8) / 4);
      response_taken.push_back(1'b0);
      response_time.push_back($realtime);
      for (int i = 0; i < (int'(udp_length) - 8) / 4; i++)
        response_words.push_back(get32(at + 42 + 4 * i));
    end else if (source_port == stream_source_port && destination_port == stream_port) begin
      for (int i = 0; i < 4; i++)
        stream_header.push_back(get32(at + 42 + 4 * i));
      for (int i = 4; i < (int'(udp_length) - 8) / 4; i++)
        stream_data.push_back(get32(at + 42 + 4 * i));
      stream_time.push_back($realtime);
      stream_packets++;
    end else begin
      other_frames++;
      problem($sformatf("UDP from port %0d to port %0d", source_port, destination_port));
    end
  endtask

  always @(phy.frames_received) begin
    while (handled < phy.frames_received) begin
      sort_frame(offset, phy.frame_lengths[handled], phy.frame_good[handled]);
      offset += phy.frame_lengths[handled];
      handled++;
    end
  end

endmodule
