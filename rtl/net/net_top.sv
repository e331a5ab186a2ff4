module net_top
  import net_pkg::*;
#(
  parameter int STREAM_WAIT = 6400,
  parameter int PHY_RESET_CYCLES = 1_000_000
) (
  input  logic        eth_rxc,
  input  logic        eth_rx_ctl,
  input  logic [3:0]  eth_rxd,
  output logic        eth_txc,
  output logic        eth_tx_ctl,
  output logic [3:0]  eth_txd,
  output logic        eth_mdc,
  inout  wire         eth_mdio,
  output logic        eth_rst_n,

  output logic        eth_rx_clk,
  input  logic        eth_rx_rst,
  input  logic        eth_tx_clk,
  input  logic        eth_tx_rst,
  input  logic        sys_clk,
  input  logic        sys_rst,
  input  logic        power_rst,

  output logic        rb_valid,
  output logic        rb_write,
  output logic [13:0] rb_addr,
  output logic [31:0] rb_wdata,
  input  logic        rb_ready,
  input  logic [1:0]  rb_status,
  input  logic [31:0] rb_rdata,

  input  logic        pg_valid,
  input  logic        pg_write,
  input  logic [8:0]  pg_addr,
  input  logic [31:0] pg_wdata,
  output logic        pg_ready,
  output logic        pg_error,
  output logic [31:0] pg_rdata,

  input  logic        stream_valid,
  input  logic [31:0] stream_data,
  output logic        stream_ready,
  input  logic        stream_up,
  input  logic        armed,

  output logic        response_done
);

  assign eth_rx_clk = eth_rxc;

  // settings and counters
  logic [47:0] mac_address;
  logic [31:0] ip_address;
  logic [15:0] register_port;
  logic [47:0] stream_mac;
  logic [31:0] stream_ip;
  logic [15:0] stream_port;
  logic [15:0] stream_source_port;
  logic        phy_reset;
  logic        mdio_start;
  logic [26:0] mdio_command;
  logic        mdio_busy;
  logic [15:0] mdio_data;
  logic        mdio_out;
  logic        mdio_enable;

  logic        frame_received;
  logic        frame_dropped;
  logic        fcs_event;
  logic        drop_event;
  logic        executed;
  logic        resent;
  logic [4:0]  rejected;
  logic        packet_sent;
  logic [31:0] stream_sequence;

  // receive path, eth_rx_clk

  logic                  rx_valid;
  logic                  rx_error;
  logic [7:0]            rx_byte;
  logic                  rx_wr_en;
  logic                  rx_wr_start;
  logic [FIFO_WIDTH-1:0] rx_wr_data;
  logic                  rx_wr_commit;
  logic                  rx_wr_discard;
  logic                  rx_wr_dropped;
  logic                  bad_toggle;
  logic                  drop_toggle;

  net_rgmii_rx rgmii_rx (
    .eth_rx_clk(eth_rx_clk), .eth_rx_ctl(eth_rx_ctl), .eth_rxd(eth_rxd),
    .rx_valid(rx_valid), .rx_error(rx_error), .rx_byte(rx_byte)
  );

  // The receive reset is held off while a request is answered, so a request
  // that sets it runs whole and its response leaves first. The hold-off is
  // crossed as a level and the reset is formed in a register of eth_rx_clk.
  logic answering;
  logic answering_rx;
  logic receive_rst;

  sync_bit answering_to_rx (.clk(eth_rx_clk), .d(answering), .q(answering_rx));

  always_ff @(posedge eth_rx_clk)
    receive_rst <= eth_rx_rst & ~answering_rx;

  net_mac_rx mac_rx (
    .clk(eth_rx_clk), .rst(receive_rst),
    .rx_valid(rx_valid), .rx_error(rx_error), .rx_byte(rx_byte),
    .wr_en(rx_wr_en), .wr_start(rx_wr_start), .wr_data(rx_wr_data),
    .wr_commit(rx_wr_commit), .wr_discard(rx_wr_discard), .wr_dropped(rx_wr_dropped),
    .bad_toggle(bad_toggle), .drop_toggle(drop_toggle)
  );

  logic                  fifo_active;
  logic                  rx_active;
  logic                  rx_available;
  logic                  rx_rd_en;
  logic [FIFO_WIDTH-1:0] rx_rd_data;
  logic                  rx_mark;
  logic                  rx_rewind;
  logic                  rx_release;
  logic                  control_rx_rd_en;
  logic                  control_rx_rewind;
  logic                  bridge_rx_rd_en;
  logic                  bridge_rx_rewind;

  assign rx_rd_en  = control_rx_rd_en | bridge_rx_rd_en;
  assign rx_rewind = control_rx_rewind | bridge_rx_rewind;

  net_frame_fifo #(.WIDTH(FIFO_WIDTH), .DEPTH_LOG2(9), .SLOTS_LOG2(4), .INPUT_REGISTER(1'b0)) rx_fifo (
    .wr_clk(eth_rx_clk), .wr_rst(receive_rst), .wr_active(),
    .wr_en_in(rx_wr_en), .wr_start_in(rx_wr_start), .wr_data_in(rx_wr_data),
    .wr_poke_in(1'b0), .wr_poke_index_in('0), .wr_poke_data_in('0),
    .wr_commit_in(rx_wr_commit), .wr_discard_in(rx_wr_discard),
    .wr_full(), .wr_free(), .wr_consumed(), .wr_dropped(rx_wr_dropped),
    .rd_clk(sys_clk), .rd_rst(sys_rst), .rd_active(fifo_active), .rd_available(rx_available),
    .rd_en(rx_rd_en), .rd_data(rx_rd_data), .rd_mark(rx_mark),
    .rd_rewind(rx_rewind), .rd_release(rx_release)
  );

  // receive error events cross as toggles, ignored while the fifo is held
  logic [1:0] toggle_sync;
  logic [1:0] toggle_seen;

  sync_bit bad_sync  (.clk(sys_clk), .d(bad_toggle),  .q(toggle_sync[0]));
  sync_bit drop_sync (.clk(sys_clk), .d(drop_toggle), .q(toggle_sync[1]));

  always_ff @(posedge sys_clk) begin
    toggle_seen <= toggle_sync;
    fcs_event   <= rx_active && toggle_sync[0] != toggle_seen[0];
    drop_event  <= rx_active && toggle_sync[1] != toggle_seen[1];
  end

  // protocol logic, sys_clk

  logic                  control_active;
  logic                  control_wr_en;
  logic                  control_wr_start;
  logic [FIFO_WIDTH-1:0] control_wr_data;
  logic                  control_wr_commit;
  logic                  control_wr_discard;
  logic                  control_consumed;

  logic                  request_start;
  logic [31:0]           request_ip;
  logic [15:0]           request_port;
  logic [7:0]            request_flags;
  logic [31:0]           request_token;
  logic [31:0]           request_sequence;
  logic [31:0]           request_crc;
  logic                  request_malformed;
  logic                  request_too_long;
  logic [15:0]           request_operations;
  logic                  response_valid;
  logic                  response_abandon;
  logic [2:0]            response_status;
  logic [31:0]           response_token;
  logic                  response_cached;
  logic [1:0]            response_slot;
  logic [8:0]            response_words;
  logic [10:0]           cache_address;
  logic [31:0]           cache_data;

  net_control control (
    .clk(sys_clk), .rst(sys_rst),
    .mac_address(mac_address), .ip_address(ip_address), .register_port(register_port),
    .rx_active(rx_active), .rx_available(rx_available), .rx_rd_en(control_rx_rd_en),
    .rx_rd_data(rx_rd_data), .rx_mark(rx_mark), .rx_rewind(control_rx_rewind),
    .rx_release(rx_release),
    .tx_active(control_active), .tx_en(control_wr_en), .tx_start(control_wr_start),
    .tx_data(control_wr_data), .tx_commit(control_wr_commit), .tx_discard(control_wr_discard),
    .tx_consumed(control_consumed),
    .request_start(request_start), .request_ip(request_ip), .request_port(request_port),
    .request_flags(request_flags), .request_token(request_token),
    .request_sequence(request_sequence), .request_crc(request_crc),
    .request_malformed(request_malformed), .request_too_long(request_too_long),
    .request_operations(request_operations),
    .response_valid(response_valid), .response_abandon(response_abandon),
    .response_status(response_status), .response_token(response_token),
    .response_cached(response_cached), .response_slot(response_slot),
    .response_words(response_words), .cache_address(cache_address), .cache_data(cache_data),
    .frame_received(frame_received), .frame_dropped(frame_dropped), .response_sent(response_done)
  );

  net_bridge bridge (
    .clk(sys_clk), .rst(sys_rst), .replay_rst(power_rst),
    .request_start(request_start), .request_ip(request_ip), .request_port(request_port),
    .request_flags(request_flags), .request_token(request_token),
    .request_sequence(request_sequence), .request_crc(request_crc),
    .request_malformed(request_malformed), .request_too_long(request_too_long),
    .request_operations(request_operations),
    .response_valid(response_valid), .response_abandon(response_abandon),
    .response_status(response_status), .response_token(response_token),
    .response_cached(response_cached), .response_slot(response_slot),
    .response_words(response_words), .cache_address(cache_address), .cache_data(cache_data),
    .rx_active(rx_active), .rx_rd_en(bridge_rx_rd_en), .rx_rewind(bridge_rx_rewind),
    .rx_rd_data(rx_rd_data[31:0]),
    .rb_valid(rb_valid), .rb_write(rb_write), .rb_addr(rb_addr), .rb_wdata(rb_wdata),
    .rb_ready(rb_ready), .rb_status(rb_status), .rb_rdata(rb_rdata),
    .executed(executed), .resent(resent), .rejected(rejected)
  );

  // once a request's response has left, a pending receive reset stops the
  // protocol logic at once, before the held fifo is seen here
  logic receive_due;
  logic receive_stop;

  sync_bit receive_to_sys (.clk(sys_clk), .d(eth_rx_rst), .q(receive_due));

  always_ff @(posedge sys_clk)
    if (sys_rst) begin
      answering    <= 1'b0;
      receive_stop <= 1'b0;
    end else begin
      if (request_start)
        answering <= 1'b1;
      else if (response_done || (response_valid && response_abandon))
        answering <= 1'b0;
      receive_stop <= receive_due & ~answering;
    end

  assign rx_active = fifo_active & ~receive_stop;

  // sequence and position restart when acquisition is armed
  logic armed_seen;
  logic arm;

  always_ff @(posedge sys_clk)
    armed_seen <= armed && !sys_rst;

  assign arm = armed && !armed_seen;

  logic                  stream_active;
  logic                  stream_full;
  logic [10:0]           stream_free;
  logic                  stream_wr_en;
  logic                  stream_wr_start;
  logic [FIFO_WIDTH-1:0] stream_wr_data;
  logic                  stream_poke;
  logic [9:0]            stream_poke_index;
  logic [FIFO_WIDTH-1:0] stream_poke_data;
  logic                  stream_commit;
  logic                  stream_discard;

  net_stream #(.WAIT_CYCLES(STREAM_WAIT)) stream (
    .clk(sys_clk), .rst(sys_rst), .arm(arm),
    .mac_address(mac_address), .ip_address(ip_address),
    .stream_mac(stream_mac), .stream_ip(stream_ip), .stream_port(stream_port),
    .stream_source_port(stream_source_port),
    .stream_valid(stream_valid), .stream_data(stream_data), .stream_ready(stream_ready),
    .stream_up(stream_up),
    .wr_active(stream_active), .wr_full(stream_full), .wr_free(stream_free),
    .wr_en(stream_wr_en), .wr_start(stream_wr_start), .wr_data(stream_wr_data),
    .wr_poke(stream_poke), .wr_poke_index(stream_poke_index), .wr_poke_data(stream_poke_data),
    .wr_commit(stream_commit), .wr_discard(stream_discard),
    .packet_sent(packet_sent), .packet_sequence(stream_sequence)
  );

  // transmit path, eth_tx_clk

  logic                  tx_control_active;
  logic                  tx_control_available;
  logic                  tx_control_rd_en;
  logic [FIFO_WIDTH-1:0] tx_control_rd_data;
  logic                  tx_control_mark;
  logic                  tx_control_release;
  logic                  tx_stream_active;
  logic                  tx_stream_available;
  logic                  tx_stream_rd_en;
  logic [FIFO_WIDTH-1:0] tx_stream_rd_data;
  logic                  tx_stream_mark;
  logic                  tx_stream_release;
  logic                  tx_valid;
  logic [7:0]            tx_byte;

  net_frame_fifo #(.WIDTH(FIFO_WIDTH), .DEPTH_LOG2(9), .SLOTS_LOG2(1)) control_fifo (
    .wr_clk(sys_clk), .wr_rst(sys_rst), .wr_active(control_active),
    .wr_en_in(control_wr_en), .wr_start_in(control_wr_start), .wr_data_in(control_wr_data),
    .wr_poke_in(1'b0), .wr_poke_index_in('0), .wr_poke_data_in('0),
    .wr_commit_in(control_wr_commit), .wr_discard_in(control_wr_discard),
    .wr_full(), .wr_free(), .wr_consumed(control_consumed), .wr_dropped(),
    .rd_clk(eth_tx_clk), .rd_rst(eth_tx_rst), .rd_active(tx_control_active),
    .rd_available(tx_control_available), .rd_en(tx_control_rd_en), .rd_data(tx_control_rd_data),
    .rd_mark(tx_control_mark), .rd_rewind(1'b0), .rd_release(tx_control_release)
  );

  net_frame_fifo #(.WIDTH(FIFO_WIDTH), .DEPTH_LOG2(10), .SLOTS_LOG2(2)) stream_fifo (
    .wr_clk(sys_clk), .wr_rst(sys_rst), .wr_active(stream_active),
    .wr_en_in(stream_wr_en), .wr_start_in(stream_wr_start), .wr_data_in(stream_wr_data),
    .wr_poke_in(stream_poke), .wr_poke_index_in(stream_poke_index), .wr_poke_data_in(stream_poke_data),
    .wr_commit_in(stream_commit), .wr_discard_in(stream_discard),
    .wr_full(stream_full), .wr_free(stream_free), .wr_consumed(), .wr_dropped(),
    .rd_clk(eth_tx_clk), .rd_rst(eth_tx_rst), .rd_active(tx_stream_active),
    .rd_available(tx_stream_available), .rd_en(tx_stream_rd_en), .rd_data(tx_stream_rd_data),
    .rd_mark(tx_stream_mark), .rd_rewind(1'b0), .rd_release(tx_stream_release)
  );

  net_mac_tx mac_tx (
    .clk(eth_tx_clk), .rst(eth_tx_rst),
    .control_active(tx_control_active), .control_available(tx_control_available),
    .control_rd_en(tx_control_rd_en), .control_rd_data(tx_control_rd_data),
    .control_mark(tx_control_mark), .control_release(tx_control_release),
    .stream_active(tx_stream_active), .stream_available(tx_stream_available),
    .stream_rd_en(tx_stream_rd_en), .stream_rd_data(tx_stream_rd_data),
    .stream_mark(tx_stream_mark), .stream_release(tx_stream_release),
    .tx_valid(tx_valid), .tx_byte(tx_byte)
  );

  net_rgmii_tx rgmii_tx (
    .eth_tx_clk(eth_tx_clk), .tx_valid(tx_valid), .tx_byte(tx_byte),
    .eth_txc(eth_txc), .eth_tx_ctl(eth_tx_ctl), .eth_txd(eth_txd)
  );

  // page 4 and PHY management

  net_regs regs (
    .clk(sys_clk), .rst(sys_rst),
    .pg_valid(pg_valid), .pg_write(pg_write), .pg_addr(pg_addr), .pg_wdata(pg_wdata),
    .pg_ready(pg_ready), .pg_error(pg_error), .pg_rdata(pg_rdata),
    .mac_address(mac_address), .ip_address(ip_address), .register_port(register_port),
    .stream_mac(stream_mac), .stream_ip(stream_ip), .stream_port(stream_port),
    .stream_source_port(stream_source_port), .phy_reset(phy_reset),
    .mdio_start(mdio_start), .mdio_command(mdio_command), .mdio_busy(mdio_busy),
    .mdio_data(mdio_data),
    .count_rx_frame(frame_received), .count_fcs_error(fcs_event),
    .count_dropped({drop_event, frame_dropped}), .count_executed(executed),
    .count_rejected(rejected), .count_resent(resent), .count_stream_packet(packet_sent),
    .stream_sequence(stream_sequence)
  );

  net_mdio mdio (
    .clk(sys_clk), .rst(sys_rst), .start(mdio_start), .command(mdio_command),
    .busy(mdio_busy), .data(mdio_data), .mdc(eth_mdc),
    .mdio_out(mdio_out), .mdio_enable(mdio_enable), .mdio_in(eth_mdio)
  );

  assign eth_mdio = mdio_enable ? mdio_out : 1'bz;

  // the PHY reset follows power-up only, so a unit reset keeps the link
  logic [19:0] phy_timer;
  logic        phy_hold;

  always_ff @(posedge sys_clk)
    if (power_rst) begin
      phy_timer <= '0;
      phy_hold  <= 1'b1;
    end else if (phy_hold) begin
      phy_timer <= phy_timer + 1'b1;
      phy_hold  <= phy_timer != 20'(PHY_RESET_CYCLES - 1);
    end

  always_ff @(posedge sys_clk)
    eth_rst_n <= !(phy_hold || phy_reset);

endmodule
