module net_regs
  import regmap_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        pg_valid,
  input  logic        pg_write,
  input  logic [8:0]  pg_addr,
  input  logic [31:0] pg_wdata,
  output logic        pg_ready,
  output logic        pg_error,
  output logic [31:0] pg_rdata,

  output logic [47:0] mac_address,
  output logic [31:0] ip_address,
  output logic [15:0] register_port,
  output logic [47:0] stream_mac,
  output logic [31:0] stream_ip,
  output logic [15:0] stream_port,
  output logic [15:0] stream_source_port,
  output logic        phy_reset,

  output logic        mdio_start,
  output logic [26:0] mdio_command,
  input  logic        mdio_busy,
  input  logic [15:0] mdio_data,

  input  logic        count_rx_frame,
  input  logic        count_fcs_error,
  input  logic [1:0]  count_dropped,
  input  logic        count_executed,
  input  logic [4:0]  count_rejected,
  input  logic        count_resent,
  input  logic        count_stream_packet,
  input  logic [31:0] stream_sequence
);

  logic        access;
  logic        write;
  logic        clear;
  logic [31:0] rx_frames;
  logic [31:0] fcs_errors;
  logic [31:0] rx_dropped;
  logic [31:0] requests_executed;
  logic [31:0] requests_rejected [5];
  logic [31:0] responses_resent;
  logic [31:0] stream_packets;

  logic        answering;

  // every access ends two cycles after it is seen
  assign access = pg_valid && !answering && !pg_ready;
  assign write  = access && pg_write;
  assign clear  = write && pg_addr == NET_COUNTER_CLEAR && pg_wdata[NET_COUNTER_CLEAR_CLEAR_LSB];

  // the frame starts once the command register holds the new command
  always_ff @(posedge clk)
    mdio_start <= !rst && write && pg_addr == NET_MDIO_COMMAND && !mdio_busy;

  // settings
  always_ff @(posedge clk)
    if (rst) begin
      mac_address        <= {NET_MAC_HIGH_RESET[15:0], NET_MAC_LOW_RESET};
      ip_address         <= NET_IP_ADDRESS_RESET;
      register_port      <= NET_REGISTER_PORT_RESET[15:0];
      stream_mac         <= {NET_STREAM_MAC_HIGH_RESET[15:0], NET_STREAM_MAC_LOW_RESET};
      stream_ip          <= NET_STREAM_IP_RESET;
      stream_port        <= NET_STREAM_PORTS_RESET[15:0];
      stream_source_port <= NET_STREAM_PORTS_RESET[31:16];
      phy_reset          <= NET_PHY_CONTROL_RESET[0];
      mdio_command       <= NET_MDIO_COMMAND_RESET[26:0];
    end else if (write)
      case (pg_addr)
        NET_MAC_HIGH:        mac_address[47:32] <= pg_wdata[15:0];
        NET_MAC_LOW:         mac_address[31:0]  <= pg_wdata;
        NET_IP_ADDRESS:      ip_address         <= pg_wdata;
        NET_REGISTER_PORT:   register_port      <= pg_wdata[15:0];
        NET_STREAM_MAC_HIGH: stream_mac[47:32]  <= pg_wdata[15:0];
        NET_STREAM_MAC_LOW:  stream_mac[31:0]   <= pg_wdata;
        NET_STREAM_IP:       stream_ip          <= pg_wdata;
        NET_STREAM_PORTS: begin
          stream_port        <= pg_wdata[15:0];
          stream_source_port <= pg_wdata[31:16];
        end
        NET_MDIO_COMMAND:    if (!mdio_busy) mdio_command <= pg_wdata[26:0];
        NET_PHY_CONTROL:     phy_reset <= pg_wdata[NET_PHY_CONTROL_RESET_LSB];
        default: ;
      endcase

  // counters, the clear shares the synchronous reset of the flops
  always_ff @(posedge clk)
    if (rst || clear) begin
      rx_frames         <= '0;
      fcs_errors        <= '0;
      rx_dropped        <= '0;
      requests_executed <= '0;
      responses_resent  <= '0;
      stream_packets    <= '0;
      for (int i = 0; i < 5; i++)
        requests_rejected[i] <= '0;
    end else begin
      rx_frames         <= rx_frames + 32'(count_rx_frame);
      fcs_errors        <= fcs_errors + 32'(count_fcs_error);
      rx_dropped        <= rx_dropped + {30'h0, &count_dropped, ^count_dropped};
      requests_executed <= requests_executed + 32'(count_executed);
      responses_resent  <= responses_resent + 32'(count_resent);
      stream_packets    <= stream_packets + 32'(count_stream_packet);
      for (int i = 0; i < 5; i++)
        requests_rejected[i] <= requests_rejected[i] + 32'(count_rejected[i]);
    end

  // read back, from a one-hot select registered in the cycle of the access
  localparam int READS = 23;
  localparam logic [9*READS-1:0] READ_ADDRESS = {
    NET_MAC_HIGH, NET_MAC_LOW, NET_IP_ADDRESS, NET_REGISTER_PORT, NET_STREAM_MAC_HIGH, NET_STREAM_MAC_LOW,
    NET_STREAM_IP, NET_STREAM_PORTS, NET_MDIO_COMMAND, NET_MDIO_STATUS, NET_PHY_CONTROL, NET_RX_FRAMES,
    NET_FCS_ERRORS, NET_RX_DROPPED, NET_REQUESTS_EXECUTED, NET_RESPONSES_RESENT, NET_STREAM_PACKETS,
    NET_STREAM_SEQUENCE, NET_REQUESTS_REJECTED, 9'(NET_REQUESTS_REJECTED + 9'd1), 9'(NET_REQUESTS_REJECTED + 9'd2),
    9'(NET_REQUESTS_REJECTED + 9'd3), 9'(NET_REQUESTS_REJECTED + 9'd4)
  };

  logic [READS-1:0] read_select;
  logic [31:0]      read_value [READS];
  logic [31:0]      read_data;

  assign read_value = '{
    {16'h0000, mac_address[47:32]}, mac_address[31:0], ip_address, {16'h0000, register_port},
    {16'h0000, stream_mac[47:32]}, stream_mac[31:0], stream_ip, {stream_source_port, stream_port},
    {5'h00, mdio_command}, {mdio_busy, 15'h0000, mdio_data}, {31'h0, phy_reset}, rx_frames,
    fcs_errors, rx_dropped, requests_executed, responses_resent, stream_packets,
    stream_sequence, requests_rejected[0], requests_rejected[1], requests_rejected[2],
    requests_rejected[3], requests_rejected[4]
  };

  always_comb begin
    read_data = '0;
    for (int i = 0; i < READS; i++)
      read_data = read_data | (read_select[i] ? read_value[i] : '0);
  end

  always_ff @(posedge clk)
    for (int i = 0; i < READS; i++)
      read_select[i] <= access && !pg_write && pg_addr == READ_ADDRESS[9*(READS-1-i) +: 9];

  always_ff @(posedge clk)
    if (rst) begin
      answering <= 1'b0;
      pg_ready  <= 1'b0;
      pg_rdata  <= '0;
    end else begin
      answering <= access;
      pg_ready  <= answering;
      pg_rdata  <= answering ? read_data : '0;
    end

  assign pg_error = 1'b0;

endmodule
