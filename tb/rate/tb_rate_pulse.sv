`timescale 1ns / 1ps

module tb_rate_pulse;

  import regmap_pkg::*;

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

  // pulse core behind the variant boundary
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

  variant_core #(.VARIANT(1)) core (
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

  // run settings, from the runner
  localparam logic [15:0] STREAM_PORT = 16'h5344;
  localparam logic [15:0] GLOBAL = 16'h4000;
  localparam logic [15:0] CHANNEL = 16'h8000;

  string  plant = "";
  longint count = 0;
  longint arm_at = 0;
  longint dump_at = -1;
  logic [15:0] dump_mask = 16'hFFFF;
  longint window_from = 0;
  longint window_samples = 0;
  int     errors = 0;
  int     events_file = 0;

  function automatic void fault(input string what);
    errors++;
    if (errors <= 40) $display("ERROR at %0.1f ns: %s", $realtime, what);
  endfunction

  // playback: one line of 16 samples of 16 bits per proc_clk cycle, channel 15 first
  int          samples_file = 0;
  bit          playing = 1'b0;
  bit          played = 1'b0;
  longint      index = 0;
  logic [255:0] line_value = '0;
  realtime     window_time = -1.0;

  // A sample enters one cycle after its run, armed and timestamp values, because it lands in the
  // discriminator's input register. After the file the last samples stay on the inputs and give no pulse.
  always @(negedge proc_clk) begin
    if (proc_rst) begin
      run = 1'b0;
      samples = '0;
    end else if (playing) begin
      for (int c = 0; c < 16; c++) samples[14*c +: 14] = line_value[16*c +: 14];
      if (!played && $fscanf(samples_file, "%h", line_value) != 1) begin
        fault($sformatf("sample file ends at line %0d of %0d", index, count));
        played = 1'b1;
      end
      run = 1'b1;
      armed_proc = index >= arm_at;
      timestamp = armed_proc ? 48'(index - arm_at) : 48'h0;
      if (index == window_from) window_time = $realtime;
      index++;
      if (index == count) played = 1'b1;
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
  longint list_events = 0;
  longint channel_events [16];
  longint histograms = 0;
  longint skips = 0;
  longint markers = 0;
  longint bad_events = 0;
  logic [31:0] record [2050];
  realtime first_frame_time = -1.0;

  localparam int BINS = 100_000;
  localparam real BIN_NS = 10_000.0;
  longint bin_bytes [BINS];
  longint bin_events [BINS];

  function automatic int bin_of(input realtime at);
    int slot = int'(at / BIN_NS);
    return slot >= BINS ? BINS - 1 : slot;
  endfunction

  function automatic void end_record();
    case (record_type)
      8'h20: begin
        int channel = int'(record[0][23:20]);
        if (record[0][16] || record[2][5:0] != 0 || record[3] != 0) begin
          bad_events++;
          if (bad_events <= 5) fault($sformatf("list-mode event %0d: %08x %08x %08x %08x with reserved bits set",
                                               list_events, record[0], record[1], record[2], record[3]));
        end
        $fdisplay(events_file, "event %0d %08x %08x %08x %08x", channel, record[0], record[1], record[2],
                  record[3]);
        channel_events[channel]++;
        list_events++;
        bin_events[bin_of($realtime)]++;
      end
      8'h21: begin
        string text;
        if (record[1][27:0] != 0) fault($sformatf("histogram record word 1 %08x", record[1]));
        text = $sformatf("histogram %0d %0d", histograms, record[1][31:28]);
        for (int b = 0; b < 2048; b++) text = {text, $sformatf(" %0d", record[2 + b])};
        $fdisplay(events_file, "%s", text);
        histograms++;
      end
      default: ;
    endcase
  endfunction

  function automatic void take(input logic [31:0] word);
    if (words_left == 0) begin
      record_type = int'(word[31:24]);
      // a list-mode event has no length field
      record_words = record_type == 8'h20 ? 4 : longint'(word[23:0]);
      record_index = 0;
      words_left = record_words;
      if (record_words == 0) begin
        fault($sformatf("record of type %02x with length 0", record_type));
        return;
      end
      case (record_type)
        8'h01: skips++;
        8'h02: begin
          markers++;
          if (record_words != 4) fault($sformatf("epoch marker of %0d words", record_words));
        end
        8'h20: ;
        8'h21: if (record_words != 2050) fault($sformatf("histogram record of %0d words", record_words));
        default: fault($sformatf("record type %02x", record_type));
      endcase
    end
    if (record_index < 2050) record[record_index] = word;
    record_index++;
    words_left--;
    if (words_left == 0) end_record();
  endfunction

  // frames at the wire
  function automatic logic [31:0] word_at(input int at);
    return {phy.frame_bytes[at], phy.frame_bytes[at + 1], phy.frame_bytes[at + 2], phy.frame_bytes[at + 3]};
  endfunction

  function automatic void take_frame(input int length, input bit good);
    int udp_length, words, offset;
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
    words = int'(word_at(50) & 32'hFFFF);
    offset = int'(word_at(50) >> 16);
    if (words != (udp_length - 8 - 16) / 4 || words == 0 || words > 364)
      fault($sformatf("packet %0d declares %0d words in %0d payload bytes", packets, words, udp_length - 8));
    if (longint'(word_at(54)) != (data_words & 64'hFFFF_FFFF))
      fault($sformatf("packet %0d at position %0d, expected %0d", packets, word_at(54), data_words));
    expected_offset = words_left < words ? words_left : 65535;
    if (longint'(offset) != expected_offset)
      fault($sformatf("packet %0d gives the first record at %0d, expected %0d", packets, offset, expected_offset));
    if (first_frame_time < 0.0 && window_time >= 0.0) first_frame_time = $realtime;
    for (int i = 0; i < words; i++)
      if (!(plant == "word" && packets == 40 && i == 5)) take(word_at(58 + 4 * i));
    packets++;
    data_words += words;
    payload_bytes += udp_length - 8;
    bin_bytes[bin_of($realtime)] += udp_length - 8;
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

  function automatic logic [15:0] global_address(input logic [11:0] offset);
    return GLOBAL + 16'({offset, 2'b00});
  endfunction

  function automatic logic [15:0] channel_address(input int c, input logic [8:0] offset);
    return CHANNEL + 16'(c * 16'h800) + 16'({offset, 2'b00});
  endfunction

  task automatic net_access(input bit write, input logic [8:0] offset, input logic [31:0] data,
                            output logic [31:0] answer);
    int cycles = 0;
    @(posedge sys_clk);
    net_valid <= 1'b1;
    net_write <= write;
    net_addr  <= offset;
    net_wdata <= data;
    do begin
      @(posedge sys_clk);
      cycles++;
    end while (!net_ready && cycles < 5000);
    answer = net_rdata;
    if (!net_ready) fault($sformatf("page 4 access of word %0d ended without an answer", offset));
    net_valid <= 1'b0;
    net_write <= 1'b0;
  endtask

  task automatic dma_read(input logic [8:0] offset, output logic [31:0] answer);
    int cycles = 0;
    @(posedge sys_clk);
    dma_valid <= 1'b1;
    dma_addr  <= offset;
    do begin
      @(posedge sys_clk);
      cycles++;
    end while (!dma_ready && cycles < 5000);
    answer = dma_rdata;
    if (!dma_ready) fault($sformatf("page 5 access of word %0d ended without an answer", offset));
    dma_valid <= 1'b0;
  endtask

  // settings of the channels, one write a line
  task automatic settings(input string path);
    int          file;
    string       command;
    logic [31:0] address, data, answer;
    file = $fopen(path, "r");
    if (file == 0) begin
      fault($sformatf("cannot open %s", path));
      return;
    end
    while ($fscanf(file, "%s %h %h", command, address, data) == 3)
      core_access(1'b1, address[15:0], data, answer);
    $fclose(file);
    net_access(1'b1, 9'h004, 32'h0000_0200, answer);
    net_access(1'b1, 9'h005, 32'h0000_0010, answer);
    net_access(1'b1, 9'h006, 32'hC0A8_010A, answer);
    net_access(1'b1, 9'h007, {16'h5344, STREAM_PORT}, answer);
  endtask

  task automatic dump(input logic [15:0] channels);
    logic [31:0] answer;
    int polls = 0;
    core_access(1'b1, global_address(PULSE_HISTOGRAM_DUMP), {16'h0, channels}, answer);
    do begin
      repeat (200) @(posedge sys_clk);
      core_access(1'b0, global_address(PULSE_HISTOGRAM_STATUS), 32'h0, answer);
      polls++;
    end while (answer[31:16] != 16'h0 && polls < 5000);
    if (answer[31:16] != 16'h0) fault($sformatf("histogram_status %08x long after a dump", answer));
  endtask

  // wait until the ring is empty and no frame has left for 200 us
  task automatic drain();
    logic [31:0] fill;
    int quiet = 0;
    for (int step = 0; step < 4000; step++) begin
      int frames_before;
      frames_before = handled;
      repeat (1000) @(posedge sys_clk);
      dma_read(DMA_FILL, fill);
      if (fill == 0 && handled == frames_before && !prod_req[0]) quiet++;
      else quiet = 0;
      if (quiet >= 20) break;
    end
    if (quiet < 20) fault("the event buffer did not drain");
  endtask

  string settings_path = "settings.txt";
  string samples_path = "samples.hex";
  string events_path = "events.txt";
  string result_path = "result.txt";
  int    result;

  initial begin
    logic [31:0] answer;
    longint merged, merge_lost, written, refused, aborted, dumps, dumps_refused;
    longint pulses [16], produced [16], piled [16], queue_lost [16];
    longint dma_refusals, dma_skips, dma_words_read, stream_packets_sent;
    longint dump_sample = -1;
    // from the dump command to histogram_status without a dump, polled every 2 us
    real    dump_start_ns = 0.0;
    real    dump_ns = 0.0;
    longint window_bytes, window_events, total_pulses, total_produced, total_queue_lost, piled_total;
    realtime window_length;

    void'($value$plusargs("settings=%s", settings_path));
    void'($value$plusargs("samples=%s", samples_path));
    void'($value$plusargs("events=%s", events_path));
    void'($value$plusargs("result=%s", result_path));
    void'($value$plusargs("count=%d", count));
    void'($value$plusargs("arm=%d", arm_at));
    void'($value$plusargs("dump_at=%d", dump_at));
    void'($value$plusargs("dump_mask=%h", dump_mask));
    void'($value$plusargs("window_from=%d", window_from));
    void'($value$plusargs("window_samples=%d", window_samples));

    // faults planted to see the checks fail
    void'($value$plusargs("plant=%s", plant));

    foreach (bin_bytes[i]) begin
      bin_bytes[i] = 0;
      bin_events[i] = 0;
    end
    foreach (channel_events[c]) channel_events[c] = 0;
    samples_file = $fopen(samples_path, "r");
    events_file = $fopen(events_path, "w");
    if (samples_file == 0 || events_file == 0 || count <= 0) begin
      $display("FAIL cannot open %s or %s, or no sample count", samples_path, events_path);
      $finish;
    end

    #100 arst_power = 1'b0;
    #200 arst_proc = 1'b0;
    wait (init_done === 1'b1);
    repeat (100) @(posedge sys_clk);
    settings(settings_path);
    repeat (2000) @(posedge sys_clk);

    // arm: the stream restarts and the marker is written ahead of every event
    @(posedge sys_clk);
    armed <= 1'b1;
    marker_request <= 1'b1;
    @(posedge sys_clk);
    marker_request <= 1'b0;
    wait (marker_done === 1'b1);
    repeat (10) @(posedge sys_clk);
    playing = 1'b1;
    $display("playback of %0d samples from %0.1f us, armed at sample %0d", count, $realtime / 1000.0, arm_at);

    if (dump_at >= 0) begin
      wait (index >= dump_at);
      $display("dump of histograms %04x at sample %0d", dump_mask, index);
      dump_sample = index;
      dump_start_ns = $realtime;
      dump(dump_mask);
      dump_ns = $realtime - dump_start_ns;
      $display("dump of histograms %04x took %0.1f us", dump_mask, dump_ns / 1000.0);
    end
    wait (played);
    $display("playback ended at %0.1f us", $realtime / 1000.0);
    repeat (20000) @(posedge sys_clk);
    drain();

    // final histograms, after the last update
    dump(16'hFFFF);
    drain();

    // counts
    core_access(1'b0, global_address(PULSE_MERGED), 32'h0, answer); merged = longint'(answer);
    core_access(1'b0, global_address(PULSE_MERGE_LOST), 32'h0, answer); merge_lost = longint'(answer);
    core_access(1'b0, global_address(PULSE_WRITTEN), 32'h0, answer); written = longint'(answer);
    core_access(1'b0, global_address(PULSE_REFUSED), 32'h0, answer); refused = longint'(answer);
    core_access(1'b0, global_address(PULSE_ABORTED), 32'h0, answer); aborted = longint'(answer);
    core_access(1'b0, global_address(PULSE_DUMPS), 32'h0, answer); dumps = longint'(answer);
    core_access(1'b0, global_address(PULSE_DUMPS_REFUSED), 32'h0, answer); dumps_refused = longint'(answer);
    total_pulses = 0;
    total_produced = 0;
    total_queue_lost = 0;
    piled_total = 0;
    for (int c = 0; c < 16; c++) begin
      core_access(1'b0, channel_address(c, PULSE_CHANNEL_PULSES), 32'h0, answer); pulses[c] = longint'(answer);
      core_access(1'b0, channel_address(c, PULSE_CHANNEL_EVENTS), 32'h0, answer); produced[c] = longint'(answer);
      core_access(1'b0, channel_address(c, PULSE_CHANNEL_PILED_UP), 32'h0, answer); piled[c] = longint'(answer);
      core_access(1'b0, channel_address(c, PULSE_CHANNEL_QUEUE_LOST), 32'h0, answer);
      queue_lost[c] = longint'(answer);
      total_pulses += pulses[c];
      total_produced += produced[c];
      total_queue_lost += queue_lost[c];
      piled_total += piled[c];
      if (plant == "channel" && c == 5) channel_events[c]++;
      if (channel_events[c] != produced[c])
        fault($sformatf("channel %0d: %0d events at the wire, %0d produced", c, channel_events[c], produced[c]));
    end
    dma_read(DMA_REFUSALS, answer); dma_refusals = longint'(answer);
    dma_read(DMA_SKIPS, answer); dma_skips = longint'(answer);
    dma_read(DMA_WORDS_READ, answer); dma_words_read = longint'(answer);
    net_access(1'b0, NET_STREAM_PACKETS, 32'h0, answer); stream_packets_sent = longint'(answer);

    // the window starts with the first stream frame after its first sample and spans its samples
    window_length = real'(window_samples) * 12.5;
    window_bytes = 0;
    window_events = 0;
    for (int i = 0; i < BINS; i++) begin
      realtime at;
      at = real'(i) * BIN_NS;
      if (at >= first_frame_time - BIN_NS / 2 && at < first_frame_time + window_length - BIN_NS / 2) begin
        window_bytes += bin_bytes[i];
        window_events += bin_events[i];
      end
    end

    // checks
    if (list_events == 0) fault("no list-mode event at the wire");
    if (list_events != written) fault($sformatf("%0d events at the wire, %0d written", list_events, written));
    if (merged != written + refused + aborted)
      fault($sformatf("%0d merged, %0d written, %0d refused, %0d aborted", merged, written, refused, aborted));
    if (total_produced != merged + merge_lost)
      fault($sformatf("%0d events produced, %0d merged, %0d lost at the merge", total_produced, merged,
                      merge_lost));
    if (merge_lost != 0 || refused != 0 || aborted != 0 || total_queue_lost != 0)
      fault($sformatf("events lost: %0d in the channel queues, %0d at the merge, %0d refused, %0d aborted",
                      total_queue_lost, merge_lost, refused, aborted));
    if (dumps != histograms || dumps_refused != 0 || histograms != 16 + (dump_at >= 0 ? $countones(dump_mask) : 0))
      fault($sformatf("%0d histogram records at the wire, %0d written, %0d refused", histograms, dumps,
                      dumps_refused));
    if (bad_events != 0) fault($sformatf("%0d events with reserved bits set", bad_events));
    if (skips != 0 || dma_skips != 0) fault($sformatf("%0d skip records at the wire, %0d in the buffer", skips,
                                                       dma_skips));
    if (markers != 1) fault($sformatf("%0d epoch markers", markers));
    if (words_left != 0) fault($sformatf("the stream ends %0d words inside a record", words_left));
    if (dma_words_read != data_words) fault($sformatf("%0d words read from the buffer, %0d at the wire",
                                                       dma_words_read, data_words));
    if (stream_packets_sent != packets) fault($sformatf("%0d packets sent, %0d received", stream_packets_sent,
                                                         packets));
    if (dma_refusals != 0) fault($sformatf("the event buffer refused %0d records", dma_refusals));
    if (phy_errors != 0 || bad_frames != 0) fault($sformatf("PHY model: %0d errors, %0d bad frames", phy_errors,
                                                             bad_frames));
    if (sdram_errors != 0 || sdram_unwritten != 0 || sdram_reinitializations != 0)
      fault($sformatf("SDRAM model: %0d errors, %0d unwritten reads", sdram_errors, sdram_unwritten));

    $fclose(events_file);
    $fclose(samples_file);
    result = $fopen(result_path, "w");
    $fdisplay(result, "samples %0d", count);
    $fdisplay(result, "simulated_ns %0.1f", $realtime);
    for (int c = 0; c < 16; c++) begin
      $fdisplay(result, "pulses_%0d %0d", c, pulses[c]);
      $fdisplay(result, "produced_%0d %0d", c, produced[c]);
      $fdisplay(result, "piled_%0d %0d", c, piled[c]);
      $fdisplay(result, "queue_lost_%0d %0d", c, queue_lost[c]);
      $fdisplay(result, "wire_%0d %0d", c, channel_events[c]);
    end
    $fdisplay(result, "pulses %0d", total_pulses);
    $fdisplay(result, "produced %0d", total_produced);
    $fdisplay(result, "piled %0d", piled_total);
    $fdisplay(result, "queue_lost %0d", total_queue_lost);
    $fdisplay(result, "merged %0d", merged);
    $fdisplay(result, "merge_lost %0d", merge_lost);
    $fdisplay(result, "written %0d", written);
    $fdisplay(result, "refused %0d", refused);
    $fdisplay(result, "aborted %0d", aborted);
    $fdisplay(result, "dumps %0d", dumps);
    $fdisplay(result, "dump_sample %0d", dump_sample);
    $fdisplay(result, "dump_ns %0.1f", dump_ns);
    $fdisplay(result, "events_at_wire %0d", list_events);
    $fdisplay(result, "histograms_at_wire %0d", histograms);
    $fdisplay(result, "skips %0d", skips);
    $fdisplay(result, "packets %0d", packets);
    $fdisplay(result, "other_frames %0d", other_frames);
    $fdisplay(result, "data_words %0d", data_words);
    $fdisplay(result, "payload_bytes %0d", payload_bytes);
    $fdisplay(result, "window_ns %0.1f", window_length);
    $fdisplay(result, "window_bytes %0d", window_bytes);
    $fdisplay(result, "window_events %0d", window_events);
    $fdisplay(result, "sdram_refreshes %0d", sdram_refreshes);
    $fdisplay(result, "errors %0d", errors);
    $fclose(result);

    $display("pulses %0d, produced %0d, merged %0d, written %0d, at the wire %0d events in %0d packets",
             total_pulses, total_produced, merged, written, list_events, packets);
    $display("lost: queue %0d, merge %0d, refused %0d, aborted %0d", total_queue_lost, merge_lost, refused,
             aborted);
    $display("window %0.1f us: %0d payload bytes, %0d events", window_length / 1000.0, window_bytes,
             window_events);
    if (errors == 0) $display("TEST PASSED");
    else $display("FAIL %0d errors", errors);
    $finish;
  end

endmodule
