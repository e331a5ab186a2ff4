`timescale 1ns / 1ps

module tb_host_model;

  // the host and a second host model that stands in for the unit, pins crossed
  logic       host_rxc, host_rx_ctl, unit_rxc, unit_rx_ctl;
  logic [3:0] host_rxd, unit_rxd;
  int         host_errors, unit_errors;

  host_net host (
    .eth_rxc(host_rxc), .eth_rx_ctl(host_rx_ctl), .eth_rxd(host_rxd),
    .eth_txc(unit_rxc), .eth_tx_ctl(unit_rx_ctl), .eth_txd(unit_rxd), .errors(host_errors)
  );

  host_net #(.HOST_MAC(48'h02_00_53_50_44_01), .HOST_IP(32'hC0A8_0132), .PHY_OFFSET_PPM(-60.0)) unit (
    .eth_rxc(unit_rxc), .eth_rx_ctl(unit_rx_ctl), .eth_rxd(unit_rxd),
    .eth_txc(host_rxc), .eth_tx_ctl(host_rx_ctl), .eth_txd(host_rxd), .errors(unit_errors)
  );

  string name;
  int failures = 0;

  task automatic fail(input string text);
    failures++;
    $display("ERROR tb_host_model: %s", text);
  endtask

  // a register response from the stand-in, to the host's port 40001
  task automatic answer(input bit corrupt = 1'b0, input int gap = 12, input int preamble = 7);
    unit.payload.delete();
    unit.payload.push_back(32'h5352_0180);
    unit.payload.push_back(32'h0000_0007);
    unit.payload.push_back(32'h0000_0002);
    unit.payload.push_back(32'h0000_0001);
    unit.payload.push_back(32'h0000_0000);
    unit.udp_frame(16'h5350, 16'd40001);
    // if chains rather than a case on the name, which Icarus Verilog does not run
    if (name == "ip_checksum")
      unit.frame[24] = ~unit.frame[24];
    else if (name == "udp_checksum")
      unit.frame[41] = 8'h01;
    else if (name == "wrong_mac")
      unit.frame[5] = 8'h11;
    else if (name == "short")
      while (unit.frame.size() > 40) void'(unit.frame.pop_back());
    unit.transmit(corrupt, gap, preamble);
  endtask

  initial begin
    bit found;
    if (!$value$plusargs("case=%s", name))
      name = "good";

    // both sides drive edge-aligned data, as the unit's DDR outputs do, set
    // after the models have initialized their own timing
    #1;
    host.phy.rx_lead_ns = 0.0;
    unit.phy.rx_lead_ns = name == "window" ? -1.0 : 0.0;
    unit.unit_mac = 48'h02_00_00_00_00_10;
    unit.unit_ip = 32'hC0A8_010A;
    unit.unit_port = 16'd40001;
    #500;

    // a request reaches the stand-in intact
    host.payload.delete();
    host.payload.push_back(32'h5352_0100);
    host.payload.push_back(32'h0000_0007);
    host.payload.push_back(32'h0000_0002);
    host.payload.push_back(host.operation(2'd0, 0, 16'h000C));
    host.send_words(16'd40001);
    #3000;
    if (unit.response_words.size() != 4 || unit.response_words[3] != 32'h0000_000C)
      fail($sformatf("the stand-in received %0d words", unit.response_words.size()));

    // an ARP request for the stand-in is answered
    host.send_arp(32'hC0A8_0132);
    #3000;
    if (host.arp_mac.size() != 1 || host.arp_mac[0] != 48'h02_00_53_50_44_01)
      fail("no ARP reply from the stand-in");

    if (name == "gap") begin
      answer(1'b0, 2);
      answer();
    end else if (name == "bad_fcs")
      answer(1'b1);
    else if (name == "preamble")
      answer(1'b0, 12, 5);
    else
      answer();
    host.wait_response(16'd40001, 1'b0, 32'h7, 32'h2, 20000.0, found);
    if (!found && name == "good")
      fail("response not matched");
    #2000;
    if (failures == 0 && host_errors == 0 && unit_errors == 0)
      $display("TEST PASSED");
    $finish;
  end

endmodule
