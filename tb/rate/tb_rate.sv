`timescale 1ns / 1ps

module tb_rate;

  // clocks: sys_clk with the SDRAM clock 2.5 ns ahead, proc_clk and eth_tx_clk free
  logic sys_clk = 1'b0;
  logic sdram_clk = 1'b0;
  logic proc_clk = 1'b0;
  logic eth_tx_clk = 1'b0;

  always #5 sys_clk = !sys_clk;
  initial begin
    #2.5;
    forever begin
      sdram_clk = 1'b1;
      #5 sdram_clk = 1'b0;
      #5;
    end
  end
  initial begin
    #3.1;
    forever #6.25 proc_clk = !proc_clk;
  end
  initial begin
    #1.3;
    forever #4.0002 eth_tx_clk = !eth_tx_clk;
  end

  // resets
  logic arst_power = 1'b1;
  logic arst_proc = 1'b1;
  logic power_rst, sys_rst, eth_tx_rst, eth_rx_rst, eth_rx_clk, proc_rst;

  reset_sync power_reset (.clk(sys_clk), .arst_in(arst_power), .rst_out(power_rst));
  reset_sync sys_reset (.clk(sys_clk), .arst_in(power_rst), .rst_out(sys_rst));
  reset_sync tx_reset (.clk(eth_tx_clk), .arst_in(sys_rst), .rst_out(eth_tx_rst));
  reset_sync rx_reset (.clk(eth_rx_clk), .arst_in(sys_rst), .rst_out(eth_rx_rst));
  reset_sync proc_reset (.clk(proc_clk), .arst_in(sys_rst | arst_proc), .rst_out(proc_rst));

  // variant core
  logic         run = 1'b0;
  logic [223:0] samples = '0;
  logic [47:0]  timestamp = '0;
  logic         armed_proc = 1'b0;
  logic         armed = 1'b0;
  logic [15:0]  crossing, above;

  logic         vpg_valid = 1'b0;
  logic         vpg_write = 1'b0;
  logic [13:0]  vpg_addr = '0;
  logic [31:0]  vpg_wdata = '0;
  logic [3:0]   vpg_tag = '0;
  logic         vpg_ready, vpg_error;
  logic [31:0]  vpg_rdata;
  logic [3:0]   vpg_answer_tag;

  logic [1:0]       prod_req, prod_grant, prod_refuse, prod_valid, prod_ready, prod_abort;
  logic [1:0][23:0] prod_req_words;
  logic [1:0][31:0] prod_data;

  logic        variant_req, variant_grant, variant_refuse, variant_valid, variant_ready, variant_abort;
  logic [23:0] variant_req_words;
  logic [31:0] variant_data;

  variant_core #(.VARIANT(0)) core (
    .proc_clk, .proc_rst, .run, .samples, .timestamp_l(timestamp), .timestamp_r(timestamp), .armed_proc,
    .crossing, .above, .sys_clk, .sys_rst, .vpg_valid, .vpg_write, .vpg_addr, .vpg_wdata, .vpg_tag, .vpg_ready,
    .vpg_error, .vpg_rdata, .vpg_answer_tag, .armed_sys(armed), .abort(1'b0),
    .prod_req(variant_req), .prod_req_words(variant_req_words), .prod_grant(variant_grant),
    .prod_refuse(variant_refuse), .prod_valid(variant_valid), .prod_data(variant_data),
    .prod_ready(variant_ready), .prod_abort(variant_abort),
    .ident_variant(), .ident_golden(), .ident_build()
  );

  producer_boundary boundary (
    .clk(sys_clk), .rst(sys_rst), .variant_req, .variant_req_words, .variant_grant, .variant_refuse,
    .variant_valid, .variant_data, .variant_ready, .variant_abort,
    .prod_req(prod_req[0]), .prod_req_words(prod_req_words[0]), .prod_grant(prod_grant[0]),
    .prod_refuse(prod_refuse[0]), .prod_valid(prod_valid[0]), .prod_data(prod_data[0]),
    .prod_ready(prod_ready[0]), .prod_abort(prod_abort[0])
  );

  // epoch marker at arming
  logic        marker_request = 1'b0;
  logic        marker_done;
  logic [31:0] epoch, markers_lost, lost_events;

  epoch_writer marker (
    .clk(sys_clk), .rst(sys_rst), .request(marker_request), .cause(16'h0001), .lost_events,
    .done(marker_done), .epoch, .markers_lost,
    .prod_req(prod_req[1]), .prod_req_words(prod_req_words[1]), .prod_grant(prod_grant[1]),
    .prod_refuse(prod_refuse[1]), .prod_valid(prod_valid[1]), .prod_data(prod_data[1]),
    .prod_ready(prod_ready[1]), .prod_abort(prod_abort[1])
  );

  // event buffer
  logic        stream_valid, stream_ready, stream_up, link_valid, link_ready, link_up;
  logic [31:0] stream_data, link_data;
  logic        cmd_valid, cmd_ready, cmd_write, wr_req, rd_valid, init_done, refresh_strobe;
  logic [23:0] cmd_addr;
  logic [7:0]  cmd_len;
  logic [31:0] wr_data, rd_data;

  logic        dma_valid = 1'b0;
  logic [8:0]  dma_addr = '0;
  logic        dma_ready, dma_error;
  logic [31:0] dma_rdata;

  event_dma #(.PRODUCERS(2)) dma (
    .sys_clk, .sys_rst,
    .prod_req, .prod_req_words, .prod_grant, .prod_refuse, .prod_valid, .prod_data, .prod_ready, .prod_abort,
    .stream_valid, .stream_data, .stream_ready, .stream_up,
    .cmd_valid, .cmd_ready, .cmd_write, .cmd_addr, .cmd_len, .wr_req, .wr_data, .rd_valid, .rd_data,
    .sdram_init_done(init_done), .refresh_strobe,
    .pg_valid(dma_valid), .pg_write(1'b0), .pg_addr(dma_addr), .pg_wdata(32'h0), .pg_ready(dma_ready),
    .pg_error(dma_error), .pg_rdata(dma_rdata), .lost_events
  );

  logic        sdram_cke, sdram_ras_n, sdram_cas_n, sdram_we_n;
  logic [1:0]  sdram_ba;
  logic [12:0] sdram_a;
  logic [3:0]  sdram_dqm;
  wire  [31:0] sdram_dq;
  int          sdram_errors, sdram_refreshes, sdram_reinitializations, sdram_written, sdram_read, sdram_unwritten;

  sdram_ctrl controller (
    .sys_clk, .sys_rst,
    .cmd_valid, .cmd_ready, .cmd_write, .cmd_addr, .cmd_len, .wr_req, .wr_data, .rd_valid, .rd_data,
    .init_done, .refresh_strobe,
    .sdram_cke, .sdram_ras_n, .sdram_cas_n, .sdram_we_n, .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq
  );

  // the store holds every word of a run, since the ring does not wrap within one
  sdram_model #(.DQ_DELAY_NS(3.7), .RESET_EXCEPTION(1), .STORE_LOG2(24)) memory (
    .clk(sdram_clk), .cke(sdram_cke), .ras_n(sdram_ras_n), .cas_n(sdram_cas_n), .we_n(sdram_we_n),
    .ba(sdram_ba), .a(sdram_a), .dqm(sdram_dqm), .dq(sdram_dq),
    .errors(sdram_errors), .refreshes(sdram_refreshes), .reinitializations(sdram_reinitializations),
    .words_written(sdram_written), .words_read(sdram_read), .unwritten_reads(sdram_unwritten)
  );

  // network
  logic        eth_rxc, eth_rx_ctl, eth_txc, eth_tx_ctl, eth_mdc, eth_rst_n, response_done;
  logic [3:0]  eth_rxd, eth_txd;
  wire         eth_mdio;
  logic        rb_valid, rb_write;
  logic [13:0] rb_addr;
  logic [31:0] rb_wdata;

  logic        net_valid = 1'b0;
  logic        net_write = 1'b0;
  logic [8:0]  net_addr = '0;
  logic [31:0] net_wdata = '0;
  logic        net_ready, net_error;
  logic [31:0] net_rdata;

  pullup (eth_mdio);

  net_top #(.PHY_RESET_CYCLES(100)) network (
    .eth_rxc, .eth_rx_ctl, .eth_rxd, .eth_txc, .eth_tx_ctl, .eth_txd, .eth_mdc, .eth_mdio, .eth_rst_n,
    .eth_rx_clk, .eth_rx_rst, .eth_tx_clk, .eth_tx_rst, .sys_clk, .sys_rst, .power_rst,
    .rb_valid, .rb_write, .rb_addr, .rb_wdata, .rb_ready(1'b0), .rb_status(2'd0), .rb_rdata(32'h0),
    .pg_valid(net_valid), .pg_write(net_write), .pg_addr(net_addr), .pg_wdata(net_wdata), .pg_ready(net_ready),
    .pg_error(net_error), .pg_rdata(net_rdata),
    .stream_valid(link_valid), .stream_data(link_data), .stream_ready(link_ready), .stream_up(link_up), .armed,
    .response_done
  );

  // the stream link as the top level has it
  link_credit #(.WIDTH(32), .DEPTH(16), .RELAYS(2)) stream_link (
    .clk(sys_clk),
    .send_rst(sys_rst), .send_valid(stream_valid), .send_data(stream_data), .send_ready(stream_ready),
    .send_up(stream_up),
    .recv_rst(sys_rst), .recv_valid(link_valid), .recv_data(link_data), .recv_ready(link_ready),
    .recv_up(link_up)
  );

  int phy_errors, frames_sent, frames_received, bad_frames;

  rgmii_phy phy (
    .eth_rxc, .eth_rx_ctl, .eth_rxd, .eth_txc, .eth_tx_ctl, .eth_txd,
    .errors(phy_errors), .frames_sent, .frames_received, .bad_frames
  );

  // run settings
  localparam int PERIOD = 100_000;
  localparam int FIRST = 20_000;
  localparam int WIDTH = 12;
  localparam int DEAD = 32;
  localparam int AMPLITUDE = 2000;
  localparam int BASELINE = -100;
  localparam int RECORD = 4096;
  localparam int PRETRIGGER = 1024;
  localparam logic [15:0] STREAM_PORT = 16'h5344;

  int     mode = 0;
  string  plant = "";
  longint period = PERIOD;
  longint duration = 2 * PERIOD;
  int     errors = 0;

  function automatic void fault(input string what);
    errors++;
    if (errors <= 40) $display("ERROR at %0.1f ns: %s", $realtime, what);
  endfunction

  // trigger schedule, in timestamps since arming
  longint next_pulse [16];
  int     pulse_left [16];
  longint injected_pulses [16];
  longint offered = 0;
  longint merged = 0;
  longint last_injected = -1_000_000;
  bit     injected_at [longint];
  longint first_trigger = -1;
  realtime first_trigger_time = 0.0;
  logic [63:0] random = 64'h2545_F491_4F6C_DD1D;
  bit     triggering = 1'b0;

  function automatic real uniform();
    random ^= random << 13;
    random ^= random >> 7;
    random ^= random << 17;
    return (real'(random[63:11]) + 1.0) / 9007199254740992.0;
  endfunction

  function automatic longint poisson_gap();
    return longint'($floor(-$ln(uniform()) * PERIOD)) + 1;
  endfunction

  function automatic longint key(input int channel, input longint time_stamp);
    return mode == 1 ? (longint'(channel) << 48) | time_stamp : time_stamp;
  endfunction

  task automatic schedule_start();
    for (int c = 0; c < 16; c++) begin
      pulse_left[c] = 0;
      injected_pulses[c] = 0;
      next_pulse[c] = mode == 1 ? FIRST + c * (period / 16) : FIRST;
    end
  endtask

  // samples: baseline with a flat pulse at every trigger
  longint ts = 0;
  logic [15:0] starts;

  function automatic void note_trigger(input int channel);
    offered++;
    injected_at[key(channel, ts)] = 1'b1;
    if (first_trigger < 0) begin
      first_trigger = ts;
      first_trigger_time = $realtime;
    end
  endfunction

  // a sample enters variant_core one cycle after its timestamp
  logic [223:0] following = '0;

  always @(negedge proc_clk) begin
    if (proc_rst) begin
      run = 1'b0;
      samples = '0;
      following = '0;
    end else begin
      run = 1'b1;
      samples = following;
      if (armed_proc) begin
        ts++;
      end else if (armed) begin
        armed_proc = 1'b1;
        ts = 0;
      end
      timestamp = 48'(ts);
      starts = '0;
      if (armed_proc && triggering && ts < FIRST + duration) begin
        if (mode == 1) begin
          for (int c = 0; c < 16; c++)
            if (ts == next_pulse[c]) begin
              starts[c] = 1'b1;
              next_pulse[c] = ts + period;
              note_trigger(c);
            end
        end else if (ts == next_pulse[0]) begin
          if (mode == 2 && ts - last_injected < DEAD) begin
            merged++;
          end else begin
            starts = '1;
            last_injected = ts;
            note_trigger(0);
          end
          next_pulse[0] = mode == 2 ? ts + poisson_gap() : ts + period;
        end
      end
      for (int c = 0; c < 16; c++) begin
        if (starts[c]) begin
          pulse_left[c] = WIDTH;
          injected_pulses[c]++;
        end
        following[14*c +: 14] = pulse_left[c] > 0 ? 14'(AMPLITUDE) : 14'(BASELINE);
        if (pulse_left[c] > 0) pulse_left[c]--;
      end
    end
  end

  // stream parser
  longint packets = 0;
  longint other_frames = 0;
  longint data_words = 0;
  longint payload_bytes = 0;
  longint words_left = 0;
  int     record_type = 0;
  longint record_words = 0;
  longint record_index = 0;
  longint events = 0;
  longint partial = 0;
  longint skips = 0;
  longint markers = 0;
  longint bad_samples = 0;
  longint number_gaps = 0;
  longint unknown_times = 0;
  longint expected_number = 0;
  logic [15:0] readout_set, seen_set;
  logic [47:0] event_time;
  int     channel = -1;
  longint channel_left = 0;
  longint channel_index = 0;
  int     channel_samples = 0;
  bit     event_bad = 1'b0;
  realtime first_frame_time = -1.0;

  localparam int BINS = 100_000;
  localparam real BIN_NS = 10_000.0;
  longint bin_bytes [BINS];
  longint bin_events [BINS];

  function automatic int bin_of(input realtime at);
    int index = int'(at / BIN_NS);
    return index >= BINS ? BINS - 1 : index;
  endfunction

  function automatic void event_error(input string what);
    if (!event_bad) fault($sformatf("event %0d: %s", events, what));
    event_bad = 1'b1;
  endfunction

  function automatic void check_sample(input logic [15:0] value, input int index);
    logic signed [13:0] x = value[13:0];
    if (value[15] || (x != 14'(BASELINE) && x != 14'(AMPLITUDE))) bad_samples++;
    if (index == PRETRIGGER && x != 14'(AMPLITUDE))
      event_error($sformatf("channel %0d trigger sample %0d, expected %0d", channel, x, AMPLITUDE));
    if (index == PRETRIGGER - 1 && x != 14'(BASELINE))
      event_error($sformatf("channel %0d sample ahead of the trigger %0d", channel, x));
  endfunction

  function automatic void end_event();
    int bin;
    if (seen_set != readout_set)
      event_error($sformatf("channels %04x of readout set %04x", seen_set, readout_set));
    if (event_bad) partial++;
    events++;
    bin = bin_of($realtime);
    bin_events[bin]++;
    if (!injected_at.exists(key(mode == 1 ? $clog2(32'(readout_set)) : 0, longint'(event_time))))
      unknown_times++;
    else
      injected_at.delete(key(mode == 1 ? $clog2(32'(readout_set)) : 0, longint'(event_time)));
  endfunction

  function automatic void take(input logic [31:0] word);
    if (words_left == 0) begin
      record_type = int'(word[31:24]);
      record_words = longint'(word[23:0]);
      record_index = 0;
      words_left = record_words;
      if (record_words == 0) begin
        fault($sformatf("record of type %02x with length 0", record_type));
        return;
      end
      if (record_type == 8'h01) skips++;
      else if (record_type == 8'h02) begin
        markers++;
        if (record_words != 4) fault($sformatf("epoch marker of %0d words", record_words));
      end else if (record_type == 8'h10) begin
        event_bad = 1'b0;
        seen_set = '0;
        channel = -1;
        channel_left = 0;
      end else
        fault($sformatf("record type %02x", record_type));
    end else if (record_type == 8'h10) begin
      case (record_index)
        1: begin
          if (longint'(word) != expected_number) number_gaps += longint'(word) - expected_number;
          expected_number = longint'(word) + 1;
        end
        2: begin
          readout_set = word[31:16];
          event_time[47:32] = word[15:0];
        end
        3: event_time[31:0] = word;
        default:
          if (channel_left == 0) begin
            int next = int'(word[31:28]);
            if (next <= channel || !readout_set[next] || seen_set[next])
              event_error($sformatf("channel record %0d after %0d, readout set %04x", next, channel,
                                    readout_set));
            channel = next;
            seen_set[next] = 1'b1;
            channel_samples = int'(word[12:0]);
            if (word[27] || channel_samples != RECORD || int'(word[25:13]) != PRETRIGGER)
              event_error($sformatf("channel %0d record word %08x", next, word));
            channel_left = word[27] ? 2 : 2 + channel_samples / 2;
            channel_index = 1;
            if (channel_left > words_left - 1)
              event_error($sformatf("channel %0d record longer than its event", next));
          end else begin
            if (channel_index == 2) begin
              if (word[31:16] != 16'(BASELINE) || word[15:0] != 16'(AMPLITUDE))
                event_error($sformatf("channel %0d minimum and maximum %08x", channel, word));
            end else if (channel_index >= 3) begin
              check_sample(word[31:16], int'(2 * (channel_index - 3)));
              check_sample(word[15:0], int'(2 * (channel_index - 3) + 1));
            end
            channel_index++;
            channel_left--;
          end
      endcase
    end
    record_index++;
    words_left--;
    if (record_type == 8'h10 && words_left == 0) begin
      if (channel_left != 0) event_error("event ends inside a channel record");
      end_event();
    end
  endfunction

  // frames at the wire
  function automatic logic [31:0] word_at(input int at);
    return {phy.frame_bytes[at], phy.frame_bytes[at + 1], phy.frame_bytes[at + 2], phy.frame_bytes[at + 3]};
  endfunction

  function automatic void take_frame(input int length, input bit good);
    int udp_length, count, offset, bin;
    longint expected_offset;
    if (!good) fault("frame with a bad FCS");
    if (length < 42 || {phy.frame_bytes[12], phy.frame_bytes[13]} != 16'h0800 || phy.frame_bytes[23] != 8'd17
        || {phy.frame_bytes[36], phy.frame_bytes[37]} != STREAM_PORT) begin
      other_frames++;
      return;
    end
    udp_length = int'({phy.frame_bytes[38], phy.frame_bytes[39]});
    if (udp_length - 8 < 16 || (udp_length - 8) % 4 != 0 || udp_length + 34 > length) begin
      fault($sformatf("stream frame with UDP length %0d in %0d bytes", udp_length, length));
      return;
    end
    if (word_at(42) != 32'h5344_0100) fault($sformatf("stream header %08x", word_at(42)));
    if (longint'(word_at(46)) != packets) fault($sformatf("packet %0d has sequence %0d", packets, word_at(46)));
    count = int'(word_at(50) & 32'hFFFF);
    offset = int'(word_at(50) >> 16);
    if (count != (udp_length - 8 - 16) / 4 || count == 0 || count > 364)
      fault($sformatf("packet %0d declares %0d words in %0d payload bytes", packets, count, udp_length - 8));
    if (longint'(word_at(54)) != (data_words & 64'hFFFF_FFFF))
      fault($sformatf("packet %0d at position %0d, expected %0d", packets, word_at(54), data_words));
    expected_offset = words_left < count ? words_left : 65535;
    if (longint'(offset) != expected_offset)
      fault($sformatf("packet %0d gives the first record at %0d, expected %0d", packets, offset, expected_offset));
    if (first_frame_time < 0.0 && first_trigger >= 0) first_frame_time = $realtime;
    for (int i = 0; i < count; i++)
      if (!(plant == "word" && packets == 40 && i == 7)) take(word_at(58 + 4 * i));
    packets++;
    data_words += count;
    payload_bytes += udp_length - 8;
    bin = bin_of($realtime);
    bin_bytes[bin] += udp_length - 8;
  endfunction

  int handled = 0;
  always @(frames_received) begin
    while (handled < frames_received) begin
      take_frame(phy.frame_lengths[0], phy.frame_good[0]);
      for (int i = 0; i < phy.frame_lengths[0]; i++) void'(phy.frame_bytes.pop_front());
      void'(phy.frame_lengths.pop_front());
      void'(phy.frame_good.pop_front());
      void'(phy.frame_times.pop_front());
      handled++;
    end
  end

  // register ports
  task automatic core_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                             output logic [31:0] answer);
    int cycles = 0;
    @(posedge sys_clk);
    vpg_valid <= 1'b1;
    vpg_write <= write;
    vpg_addr  <= address[15:2];
    vpg_wdata <= data;
    vpg_tag   <= vpg_tag + 1'b1;
    do begin
      @(posedge sys_clk);
      cycles++;
    end while (!vpg_ready && cycles < 5000);
    answer = vpg_rdata;
    if (!vpg_ready || vpg_error || vpg_answer_tag != vpg_tag)
      fault($sformatf("access of 0x%04x ended without its answer", address));
    vpg_valid <= 1'b0;
    vpg_write <= 1'b0;
  endtask

  task automatic core_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] answer;
    core_access(1'b1, address, data, answer);
  endtask

  task automatic net_access(input bit write, input logic [10:0] offset, input logic [31:0] data,
                            output logic [31:0] answer);
    int cycles = 0;
    @(posedge sys_clk);
    net_valid <= 1'b1;
    net_write <= write;
    net_addr  <= offset[10:2];
    net_wdata <= data;
    do begin
      @(posedge sys_clk);
      cycles++;
    end while (!net_ready && cycles < 5000);
    answer = net_rdata;
    if (!net_ready) fault($sformatf("page 4 access of 0x%03x ended without an answer", offset));
    net_valid <= 1'b0;
    net_write <= 1'b0;
  endtask

  task automatic dma_read(input logic [10:0] offset, output logic [31:0] answer);
    int cycles = 0;
    @(posedge sys_clk);
    dma_valid <= 1'b1;
    dma_addr  <= offset[10:2];
    do begin
      @(posedge sys_clk);
      cycles++;
    end while (!dma_ready && cycles < 5000);
    answer = dma_rdata;
    if (!dma_ready) fault($sformatf("page 5 access of 0x%03x ended without an answer", offset));
    dma_valid <= 1'b0;
  endtask

  localparam logic [15:0] WAVE = 16'h4000;
  localparam logic [15:0] CHANNEL = 16'h8000;

  task automatic settings();
    logic [31:0] answer;
    core_write(WAVE + 16'h00, 32'h0000_FFFF);
    core_write(WAVE + 16'h04, mode == 1 ? 32'd1 : 32'd16);
    core_write(WAVE + 16'h08, mode == 1 ? 32'd4 : 32'd16);
    core_write(WAVE + 16'h0C, mode == 1 ? 32'h0001_0000 : 32'h0000_FFFF);
    for (int c = 0; c < 16; c++) begin
      logic [15:0] base = CHANNEL + 16'(c * 16'h800);
      core_write(base + 16'h00, 32'd0);
      core_write(base + 16'h04, 32'd2);
      core_write(base + 16'h08, 32'd10);
      core_write(base + 16'h0C, 32'd64);
      core_write(base + 16'h10, 32'd400);
      core_write(base + 16'h14, 32'(RECORD));
      core_write(base + 16'h18, 32'(PRETRIGGER));
      core_write(base + 16'h20, 32'd0);
    end
    net_access(1'b1, 11'h010, 32'h0000_0200, answer);
    net_access(1'b1, 11'h014, 32'h0000_0010, answer);
    net_access(1'b1, 11'h018, 32'hC0A8_010A, answer);
    net_access(1'b1, 11'h01C, {16'h5344, STREAM_PORT}, answer);
  endtask

  // run
  longint seed = 1;
  string  result_path = "result.txt";
  int     result;

  initial begin
    logic [31:0] answer, fill;
    longint admitted, lost, written, refused, aborted, mismatched, builder_state;
    longint dma_refusals, dma_skips, dma_words_read, stream_packets_sent, crossings_total, channel_lost;
    longint quiet_since;
    realtime start_wall, window_start, window_length;
    longint window_bytes, window_events;

    void'($value$plusargs("mode=%d", mode));
    void'($value$plusargs("samples=%d", duration));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("result=%s", result_path));

    // faults planted to see the checks fail
    void'($value$plusargs("plant=%s", plant));
    if (plant == "period") period = PERIOD / 4;
    random = random ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    foreach (bin_bytes[i]) begin
      bin_bytes[i] = 0;
      bin_events[i] = 0;
    end
    schedule_start();

    #100 arst_power = 1'b0;
    #200 arst_proc = 1'b0;
    wait (init_done === 1'b1);
    repeat (100) @(posedge sys_clk);
    settings();
    repeat (2000) @(posedge sys_clk);

    // arm: the stream restarts, the marker is written and the timestamps start
    @(posedge sys_clk);
    armed <= 1'b1;
    marker_request <= 1'b1;
    @(posedge sys_clk);
    marker_request <= 1'b0;
    triggering = 1'b1;
    $display("armed at %0.1f us, %0d samples of triggers in mode %0d", $realtime / 1000.0, duration, mode);

    wait (armed_proc && ts >= FIRST + duration);
    $display("triggers ended at %0.1f us, %0d offered", $realtime / 1000.0, offered);

    // drain: the ring empty and no frame for 200 us
    quiet_since = 0;
    for (int step = 0; step < 4000; step++) begin
      int frames_before;
      frames_before = handled;
      repeat (1000) @(posedge sys_clk);
      dma_read(11'h000, fill);
      if (fill == 0 && handled == frames_before && !prod_req[0]) quiet_since++;
      else quiet_since = 0;
      if (quiet_since >= 20) break;
    end
    if (quiet_since < 20) fault("the event buffer did not drain");

    // counts
    core_access(1'b0, WAVE + 16'h14, 32'h0, answer); admitted = longint'(answer);
    core_access(1'b0, WAVE + 16'h18, 32'h0, answer); lost = longint'(answer);
    core_access(1'b0, WAVE + 16'h1C, 32'h0, answer); builder_state = longint'(answer);
    core_access(1'b0, WAVE + 16'h20, 32'h0, answer); written = longint'(answer);
    core_access(1'b0, WAVE + 16'h24, 32'h0, answer); refused = longint'(answer);
    core_access(1'b0, WAVE + 16'h28, 32'h0, answer); aborted = longint'(answer);
    core_access(1'b0, WAVE + 16'h2C, 32'h0, answer); mismatched = longint'(answer);
    crossings_total = 0;
    channel_lost = 0;
    for (int c = 0; c < 16; c++) begin
      logic [15:0] base;
      base = CHANNEL + 16'(c * 16'h800);
      core_access(1'b0, base + 16'h44, 32'h0, answer);
      crossings_total += longint'(answer);
      if (longint'(answer) != injected_pulses[c])
        fault($sformatf("channel %0d counted %0d crossings of %0d pulses", c, answer, injected_pulses[c]));
      core_access(1'b0, base + 16'h48, 32'h0, answer);
      channel_lost += longint'(answer);
    end
    dma_read(11'h010, answer); dma_refusals = longint'(answer);
    dma_read(11'h014, answer); dma_skips = longint'(answer);
    dma_read(11'h01C, answer); dma_words_read = longint'(answer);
    net_access(1'b0, 11'h068, 32'h0, answer); stream_packets_sent = longint'(answer);

    // the window starts with the first stream frame after the first trigger and spans the trigger time
    window_start = first_frame_time;
    window_length = real'(duration) * 12.5;
    window_bytes = 0;
    window_events = 0;
    for (int i = 0; i < BINS; i++) begin
      realtime at;
      at = real'(i) * BIN_NS;
      if (at >= window_start - BIN_NS / 2 && at < window_start + window_length - BIN_NS / 2) begin
        window_bytes += bin_bytes[i];
        window_events += bin_events[i];
      end
    end

    // checks
    if (plant == "offered") offered++;
    if (offered == 0) fault("no trigger was offered");
    if (events != written) fault($sformatf("%0d events at the wire, %0d written", events, written));
    if (written + lost + refused + aborted != offered)
      fault($sformatf("written %0d + lost %0d + refused %0d + aborted %0d differ from %0d offered", written, lost,
                      refused, aborted, offered));
    if (admitted != written + refused + aborted)
      fault($sformatf("%0d admitted, %0d written, %0d refused, %0d aborted", admitted, written, refused, aborted));
    if (number_gaps != refused + aborted)
      fault($sformatf("event numbers skip %0d, refused and aborted %0d", number_gaps, refused + aborted));
    if (partial != 0) fault($sformatf("%0d partial events", partial));
    if (skips != 0 || dma_skips != 0) fault($sformatf("%0d skip records at the wire, %0d in the buffer", skips,
                                                       dma_skips));
    if (markers != 1) fault($sformatf("%0d epoch markers", markers));
    if (unknown_times != 0) fault($sformatf("%0d events with a timestamp that no trigger had", unknown_times));
    if (bad_samples != 0) fault($sformatf("%0d samples neither baseline nor pulse", bad_samples));
    if (mismatched != 0) fault($sformatf("%0d mismatched channel records", mismatched));
    if (words_left != 0) fault($sformatf("the stream ends %0d words inside a record", words_left));
    if (dma_words_read != data_words) fault($sformatf("%0d words read from the buffer, %0d at the wire",
                                                       dma_words_read, data_words));
    if (stream_packets_sent != packets) fault($sformatf("%0d packets sent, %0d received", stream_packets_sent,
                                                         packets));
    if (mode != 2 && written != offered) fault($sformatf("periodic run lost %0d of %0d", offered - written, offered));
    if (phy_errors != 0 || bad_frames != 0) fault($sformatf("PHY model: %0d errors, %0d bad frames", phy_errors,
                                                             bad_frames));
    if (sdram_errors != 0 || sdram_unwritten != 0 || sdram_reinitializations != 0)
      fault($sformatf("SDRAM model: %0d errors, %0d unwritten reads", sdram_errors, sdram_unwritten));

    result = $fopen(result_path, "w");
    $fdisplay(result, "mode %0d", mode);
    $fdisplay(result, "trigger_samples %0d", duration);
    $fdisplay(result, "simulated_ns %0.1f", $realtime);
    $fdisplay(result, "offered %0d", offered);
    $fdisplay(result, "merged %0d", merged);
    $fdisplay(result, "admitted %0d", admitted);
    $fdisplay(result, "lost %0d", lost);
    $fdisplay(result, "written %0d", written);
    $fdisplay(result, "refused %0d", refused);
    $fdisplay(result, "aborted %0d", aborted);
    $fdisplay(result, "channel_lost %0d", channel_lost);
    $fdisplay(result, "crossings %0d", crossings_total);
    $fdisplay(result, "events_at_wire %0d", events);
    $fdisplay(result, "partial %0d", partial);
    $fdisplay(result, "skips %0d", skips);
    $fdisplay(result, "packets %0d", packets);
    $fdisplay(result, "other_frames %0d", other_frames);
    $fdisplay(result, "data_words %0d", data_words);
    $fdisplay(result, "payload_bytes %0d", payload_bytes);
    $fdisplay(result, "window_ns %0.1f", window_length);
    $fdisplay(result, "window_bytes %0d", window_bytes);
    $fdisplay(result, "window_events %0d", window_events);
    $fdisplay(result, "builder %0d", builder_state);
    $fdisplay(result, "sdram_refreshes %0d", sdram_refreshes);
    $fdisplay(result, "errors %0d", errors);
    $fclose(result);

    $display("offered %0d, written %0d, lost %0d, refused %0d, aborted %0d, at the wire %0d events in %0d packets",
             offered, written, lost, refused, aborted, events, packets);
    $display("window %0.1f us: %0d payload bytes, %0d events", window_length / 1000.0, window_bytes, window_events);
    if (errors == 0) $display("TEST PASSED");
    else $display("FAIL %0d errors", errors);
    $finish;
  end

endmodule
