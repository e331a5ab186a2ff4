`timescale 1ns / 1ps

module rgmii_phy #(
  // RXC period, and its offset in parts per million
  parameter real PERIOD_NS = 8.0,
  parameter real OFFSET_PPM = 0.0,
  // data lead the RXC edges by this, the PHY's internal receive delay
  parameter real RX_LEAD_NS = 2.0,
  // TXD and TX_CTL are sampled this long after each TXC edge, the PHY's internal transmit delay
  parameter real TX_DELAY_NS = 2.0,
  parameter real TX_WINDOW_NS = 0.5
) (
  output logic       eth_rxc,
  output logic       eth_rx_ctl,
  output logic [3:0] eth_rxd,
  input  logic       eth_txc,
  input  logic       eth_tx_ctl,
  input  logic [3:0] eth_txd,

  output int         errors,
  output int         frames_sent,
  output int         frames_received,
  output int         bad_frames
);

  localparam real HALF = PERIOD_NS * (1.0 + OFFSET_PPM * 1.0e-6) / 2.0;

  // A reset of the transmitter may cut a frame, which then ends short or with a
  // bad FCS. With this set such a frame is only counted in bad_frames.
  bit tolerate_cut = 1'b0;

  // frames from the unit
  logic [7:0] frame_bytes [$];
  int         frame_lengths [$];
  bit         frame_good [$];
  realtime    frame_times [$];

  initial begin
    errors = 0;
    frames_sent = 0;
    frames_received = 0;
    bad_frames = 0;
    eth_rxc = 1'b0;
    eth_rx_ctl = 1'b0;
    eth_rxd = 4'h0;
  end

  task automatic violation(input string text);
    errors++;
    $display("ERROR rgmii_phy at %0.3f ns: %s", $realtime, text);
  endtask

  // Icarus Verilog takes no queue as a function argument, so the bytes are
  // copied into crc_data first
  logic [7:0] crc_data [$];

  function automatic logic [31:0] crc32(input int first, input int count);
    logic [31:0] crc = 32'hFFFF_FFFF;
    for (int i = first; i < first + count; i++) begin
      crc = crc ^ 32'(crc_data[i]);
      for (int bit_index = 0; bit_index < 8; bit_index++)
        crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    return ~crc;
  endfunction

  // receive clock, free running
  always begin
    #(HALF) eth_rxc = !eth_rxc;
  end

  // one byte per RXC period: low nibble and DV ahead of the rising edge, high nibble
  // and DV xor ER ahead of the falling edge
  localparam logic [1:0] DATA = 2'd0, DATA_ERROR = 2'd1, IDLE = 2'd2;
  logic [7:0] send_queue [$];
  logic [1:0] send_kind [$];

  // the lead can be changed at run time, to drive edge-aligned data (0) or late data
  real rx_lead_ns = RX_LEAD_NS;

  // the bytes of the next frame, since Icarus Verilog takes no queue as a task argument either
  logic [7:0] outgoing [$];

  task automatic send_frame(input bit corrupt_fcs = 1'b0, input int error_at = -1, input int gap = 12,
                            input int preamble = 7);
    logic [31:0] fcs;
    crc_data = outgoing;
    fcs = crc32(0, outgoing.size());
    if (corrupt_fcs)
      fcs = fcs ^ 32'h0000_0100;
    for (int i = 0; i <= preamble; i++) begin
      send_queue.push_back(i == preamble ? 8'hD5 : 8'h55);
      send_kind.push_back(DATA);
    end
    foreach (outgoing[i]) begin
      send_queue.push_back(outgoing[i]);
      send_kind.push_back(i == error_at ? DATA_ERROR : DATA);
    end
    for (int i = 0; i < 4; i++) begin
      send_queue.push_back(fcs[8*i +: 8]);
      send_kind.push_back(DATA);
    end
    for (int i = 0; i < gap; i++) begin
      send_queue.push_back(8'h00);
      send_kind.push_back(IDLE);
    end
    frames_sent++;
  endtask

  logic [3:0] high_nibble = 4'h0;
  bit         high_control = 1'b0;

  always @(negedge eth_rxc) begin
    logic [7:0] value;
    logic [1:0] kind;
    #(HALF - rx_lead_ns);
    value = 8'h00;
    kind = IDLE;
    if (send_queue.size() > 0) begin
      value = send_queue.pop_front();
      kind = send_kind.pop_front();
    end
    eth_rxd = value[3:0];
    eth_rx_ctl = kind != IDLE;
    high_nibble = value[7:4];
    high_control = kind == DATA;
  end

  always @(posedge eth_rxc) begin
    #(HALF - rx_lead_ns);
    eth_rxd = high_nibble;
    eth_rx_ctl = high_control;
  end

  // transmit sampling
  realtime tx_changed = 0.0;
  // a process of its own, since Verilator takes an always block of this shape for combinational logic
  initial
    forever begin
      @(eth_tx_ctl, eth_txd);
      tx_changed = $realtime;
    end

  logic [7:0] current [$];
  bit         in_frame = 1'b0;
  bit         frame_error = 1'b0;
  realtime    frame_end = -1.0e9;
  logic [3:0] low_nibble;
  bit         low_valid;

  always @(posedge eth_txc) begin
    #(TX_DELAY_NS);
    check_window();
    low_nibble = eth_txd;
    low_valid = eth_tx_ctl;
  end

  task automatic check_window();
    if ($realtime - tx_changed < TX_DELAY_NS - TX_WINDOW_NS && $realtime > 100.0)
      violation($sformatf("TXD or TX_CTL changed %0.3f ns after the TXC edge",
                          TX_DELAY_NS - ($realtime - tx_changed)));
  endtask

  always @(negedge eth_txc) begin
    logic [7:0] value;
    bit         error_flag;
    #(TX_DELAY_NS);
    check_window();
    value = {eth_txd, low_nibble};
    error_flag = eth_tx_ctl ^ low_valid;
    if (low_valid) begin
      if (!in_frame) begin
        in_frame = 1'b1;
        frame_error = 1'b0;
        current.delete();
        if ($realtime - frame_end < 96.0)
          violation($sformatf("inter-frame gap of %0.1f ns", $realtime - frame_end));
      end
      if (error_flag)
        frame_error = 1'b1;
      current.push_back(value);
    end else if (in_frame) begin
      in_frame = 1'b0;
      frame_end = $realtime;
      finish_frame();
    end
  end

  task automatic finish_frame();
    int start;
    bit good;
    logic [31:0] fcs;
    start = 0;
    while (start < current.size() && current[start] == 8'h55)
      start++;
    good = !frame_error;
    if (start != 7 || start >= current.size() || current[start] != 8'hD5) begin
      if (!tolerate_cut)
        violation($sformatf("frame of %0d bytes without 7 preamble bytes and SFD", current.size()));
      good = 1'b0;
      start = current.size() - 1;
    end
    start++;
    if (current.size() - start < 64) begin
      if (!tolerate_cut)
        violation($sformatf("frame of %0d bytes, shorter than 64", current.size() - start));
      good = 1'b0;
    end
    if (good && current.size() - start >= 4) begin
      fcs = {current[current.size() - 1], current[current.size() - 2], current[current.size() - 3],
             current[current.size() - 4]};
      crc_data = current;
      if (crc32(start, current.size() - start - 4) != fcs)
        good = 1'b0;
    end
    if (!good)
      bad_frames++;
    if (current.size() - start < 4)
      start = current.size() - 4;
    for (int i = start; i < current.size() - 4; i++)
      frame_bytes.push_back(current[i]);
    frame_lengths.push_back(current.size() - start - 4);
    frame_good.push_back(good);
    frame_times.push_back($realtime);
    frames_received++;
  endtask

endmodule
