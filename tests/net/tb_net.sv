`timescale 1ns / 1ps

module tb_net;

  // clocks: sys 100 MHz, transmit 125 MHz, receive 125 MHz from the PHY with an offset
  logic sys_clk = 1'b0;
  logic eth_tx_clk = 1'b0;
  always #5 sys_clk = !sys_clk;
  initial begin
    #1.3;
    forever #4.0002 eth_tx_clk = !eth_tx_clk;
  end

  logic arst_power = 1'b1, arst_unit = 1'b0, arst_tx = 1'b0, arst_rx = 1'b0;
  logic power_rst, sys_rst, eth_tx_rst, eth_rx_rst, eth_rx_clk;
  reset_sync power_reset (.clk(sys_clk), .arst_in(arst_power), .rst_out(power_rst));
  reset_sync sys_reset (.clk(sys_clk), .arst_in(power_rst | arst_unit), .rst_out(sys_rst));
  reset_sync tx_reset (.clk(eth_tx_clk), .arst_in(sys_rst | arst_tx), .rst_out(eth_tx_rst));
  reset_sync rx_reset (.clk(eth_rx_clk), .arst_in(sys_rst | arst_rx), .rst_out(eth_rx_rst));

  logic       eth_rxc, eth_rx_ctl, eth_txc, eth_tx_ctl, eth_mdc, eth_rst_n;
  logic [3:0] eth_rxd, eth_txd;
  wire        eth_mdio;
  pullup (eth_mdio);

  logic        rb_valid, rb_write, rb_ready;
  logic [13:0] rb_addr;
  logic [31:0] rb_wdata, rb_rdata;
  logic [1:0]  rb_status;

  // leaves of the bus: pages 0 to 7, then the left and right windows of page 3
  logic [9:0]       pg_valid, pg_ready, pg_error, pg_write;
  logic [9:0][8:0]  pg_addr;
  logic [9:0][31:0] pg_wdata;
  logic [9:0][31:0] pg_rdata;
  logic [5:0]       req_valid, req_write, ans_ready, ans_error;
  logic [5:0][13:0] req_addr;
  logic [5:0][31:0] req_wdata, ans_rdata;
  logic [5:0][3:0]  req_tag, ans_tag;
  logic [31:0]      bus_errors, stale_answers;

  logic        stream_valid = 1'b0, stream_ready, armed = 1'b0, response_done;
  logic [31:0] stream_data = '0;

  int host_errors;

  net_top #(.STREAM_WAIT(6400), .PHY_RESET_CYCLES(100)) unit (
    .eth_rxc, .eth_rx_ctl, .eth_rxd, .eth_txc, .eth_tx_ctl, .eth_txd, .eth_mdc, .eth_mdio, .eth_rst_n,
    .eth_rx_clk, .eth_rx_rst, .eth_tx_clk, .eth_tx_rst, .sys_clk, .sys_rst, .power_rst,
    .rb_valid, .rb_write, .rb_addr, .rb_wdata, .rb_ready, .rb_status, .rb_rdata,
    .pg_valid(pg_valid[4]), .pg_write(pg_write[4]), .pg_addr(pg_addr[4]), .pg_wdata(pg_wdata[4]),
    .pg_ready(pg_ready[4]), .pg_error(pg_error[4]), .pg_rdata(pg_rdata[4]),
    .stream_valid, .stream_data, .stream_ready, .stream_up(1'b1), .armed, .response_done
  );

  host_net #(.PHY_OFFSET_PPM(80.0)) host (
    .eth_rxc, .eth_rx_ctl, .eth_rxd, .eth_txc, .eth_tx_ctl, .eth_txd, .errors(host_errors)
  );

  reg_decoder decoder (
    .clk(sys_clk), .rst(sys_rst),
    .rb_valid, .rb_write, .rb_addr, .rb_wdata, .rb_ready, .rb_status, .rb_rdata,
    .req_valid, .req_write, .req_addr, .req_wdata, .req_tag, .ans_ready, .ans_error, .ans_rdata, .ans_tag,
    .bus_errors, .stale_answers
  );

  // groups as in the shell: centre pages, network, buffer, left and right windows
  reg_group #(.PAGES(6), .NUMBERS({3'd7, 3'd6, 3'd3, 3'd2, 3'd1, 3'd0})) centre (
    .clk(sys_clk), .rst(sys_rst),
    .in_valid(req_valid[0]), .in_write(req_write[0]), .in_addr(req_addr[0]), .in_wdata(req_wdata[0]),
    .in_tag(req_tag[0]), .out_ready(ans_ready[0]), .out_error(ans_error[0]), .out_rdata(ans_rdata[0]),
    .out_tag(ans_tag[0]),
    .pg_valid({pg_valid[7:6], pg_valid[3:0]}), .pg_write({pg_write[7:6], pg_write[3:0]}),
    .pg_addr({pg_addr[7:6], pg_addr[3:0]}), .pg_wdata({pg_wdata[7:6], pg_wdata[3:0]}), .pg_tag(),
    .pg_ready({pg_ready[7:6], pg_ready[3:0]}), .pg_error({pg_error[7:6], pg_error[3:0]}),
    .pg_rdata({pg_rdata[7:6], pg_rdata[3:0]}), .pg_answer_tag('0)
  );

  for (genvar g = 1; g < 5; g++) begin : single
    localparam int LEAF = g + (g < 3 ? 3 : 5);
    logic [8:0] addr;

    reg_group group (
      .clk(sys_clk), .rst(sys_rst),
      .in_valid(req_valid[g]), .in_write(req_write[g]), .in_addr(req_addr[g]), .in_wdata(req_wdata[g]),
      .in_tag(req_tag[g]), .out_ready(ans_ready[g]), .out_error(ans_error[g]), .out_rdata(ans_rdata[g]),
      .out_tag(ans_tag[g]),
      .pg_valid(pg_valid[LEAF]), .pg_write(pg_write[LEAF]), .pg_addr(addr), .pg_wdata(pg_wdata[LEAF]),
      .pg_tag(), .pg_ready(pg_ready[LEAF]), .pg_error(pg_error[LEAF]), .pg_rdata(pg_rdata[LEAF]),
      .pg_answer_tag('0)
    );

    assign pg_addr[LEAF] = addr;
  end

  // the variant region never answers
  assign ans_ready[5] = 1'b0;
  assign ans_error[5] = 1'b0;
  assign ans_rdata[5] = '0;
  assign ans_tag[5]   = '0;

  // test register file: page 0 identity, scratch and reset, page 1 a RAM,
  // page 6 status of a domain that can be held in reset, the rest reads zero;
  // the variant region never answers
  logic [31:0] scratch = 32'h1234_5678;
  logic [31:0] ram [512];
  bit          far_in_reset = 1'b0;
  bit          reset_requested = 1'b0;
  int          page_delay [10];
  logic [31:0] random = 32'h5EED;

  initial foreach (ram[i]) ram[i] = 32'h0;

  for (genvar page = 0; page < 10; page++) begin : pages
    if (page != 4) begin : test_page
      always @(posedge sys_clk) begin
        pg_ready[page] <= 1'b0;
        pg_error[page] <= 1'b0;
        if (sys_rst) begin
          page_delay[page] <= 0;
        end else if (pg_valid[page] && !pg_ready[page]) begin
          if (page_delay[page] < int'(random[page +: 2])) begin
            page_delay[page] <= page_delay[page] + 1;
          end else begin
            page_delay[page] <= 0;
            pg_ready[page] <= 1'b1;
            pg_rdata[page] <= '0;
            case (page)
              0: case (pg_addr[page])
                   9'd0: pg_rdata[page] <= 32'h534E_5044;
                   9'd3: begin
                     pg_rdata[page] <= scratch;
                     if (pg_write[page]) scratch <= pg_wdata[page];
                   end
                   9'd4: pg_rdata[page] <= bus_errors;
                   9'd5: if (pg_write[page] && pg_wdata[page][0]) reset_requested <= 1'b1;
                   default: ;
                 endcase
              1: begin
                pg_rdata[page] <= ram[pg_addr[page]];
                if (pg_write[page]) ram[pg_addr[page]] <= pg_wdata[page];
              end
              6: if (!pg_write[page] && pg_addr[page] >= 9'h010) begin
                   pg_rdata[page] <= far_in_reset ? 32'h0 : 32'hC0DE_0000 | 32'(pg_addr[page]);
                   pg_error[page] <= far_in_reset;
                 end
              default: ;
            endcase
          end
        end
        if (sys_rst && page == 0) scratch <= 32'h1234_5678;
      end
    end
  end

  always @(posedge sys_clk) random <= {random[30:0], random[31] ^ random[21] ^ random[1] ^ random[0]};

  // bus log and unit reset: the reset starts with the response_done that follows the write
  int log_file;
  longint cycle = 0;
  int unit_resets = 0;
  always @(posedge sys_clk) begin
    cycle <= cycle + 1;
    if (rb_valid && rb_ready)
      $fdisplay(log_file, "bus %0d %h %h %0d %h", rb_write, {rb_addr, 2'b00}, rb_write ? rb_wdata : rb_rdata,
                rb_status, cycle);
  end

  always @(posedge sys_clk)
    if (response_done && reset_requested && !sys_rst) begin
      reset_requested <= 1'b0;
      unit_resets++;
      $fdisplay(log_file, "unitreset %0d", cycle);
      fork
        begin
          #0.5 arst_unit = 1'b1;
          repeat (20) @(posedge sys_clk);
          arst_unit = 1'b0;
        end
      join_none
    end

  // record source on the stream port, a word stays offered until taken
  logic [31:0] stream_queue [$];
  always @(posedge sys_clk)
    if (sys_rst) begin
      stream_valid <= 1'b0;
    end else begin
      if (stream_valid && stream_ready) begin
        $fdisplay(log_file, "streamed %h %0d", stream_data, cycle);
        void'(stream_queue.pop_front());
      end
      if (stream_valid && !stream_ready)
        ;
      else if (stream_queue.size() > 0 && armed && random[7:0] < 8'd220) begin
        stream_valid <= 1'b1;
        stream_data <= stream_queue[0];
      end else
        stream_valid <= 1'b0;
    end

  // script
  typedef struct {
    string  command;
    longint field0, field1, field2, field3, field4, field5, field6;
  } line_t;

  line_t script [$];
  int failures = 0;
  int resets_waited = 0;

  // requests kept for resending
  logic [31:0] request_words [int][$];
  int          request_port [int];
  logic [31:0] slots [int];

  task automatic fail(input string text);
    failures++;
    $display("ERROR tb_net: %s", text);
  endtask

  initial begin
    string path, text, command;
    longint f0, f1, f2, f3, f4, f5, f6;
    int handle, count;
    if (!$value$plusargs("script=%s", path)) begin
      $display("ERROR tb_net: no +script");
      $finish;
    end
    handle = $fopen(path, "r");
    if (handle == 0)
      $display("ERROR tb_net: cannot open %s", path);
    while ($fgets(text, handle)) begin
      {f0, f1, f2, f3, f4, f5, f6} = '0;
      // a short line ends the scan early, so the count is not used
      command = "";
      count = $sscanf(text, "%s %d %d %d %d %d %d %d", command, f0, f1, f2, f3, f4, f5, f6);
      if (command.len() > 0) begin
        script.push_back('{command, f0, f1, f2, f3, f4, f5, f6});
      end
    end
    $fclose(handle);
    if (!$value$plusargs("log=%s", path))
      path = "run.log";
    log_file = $fopen(path, "w");
  end

  task automatic log_reply(input string kind, input longint id);
    string text;
    text = $sformatf("%s %0d", kind, id);
    foreach (host.reply[i])
      text = {text, $sformatf(" %h", host.reply[i])};
    $fdisplay(log_file, "%s", text);
  endtask

  // send or resend request id, then wait for its answer as the mode says:
  // 0 wait, 1 leave for a later collect, 2 wait and discard, 3 with a bad FCS
  task automatic transmit(input longint id, input longint mode, input longint slot, input longint timeout_us);
    host.payload = request_words[int'(id)];
    host.send_words(16'(request_port[int'(id)]), mode == 3);
    $fdisplay(log_file, "sent %0d %0d", id, cycle);
    if (mode == 0 || mode == 2 || mode == 3)
      collect(id, slot, timeout_us, mode == 2);
  endtask

  task automatic collect(input longint id, input longint slot, input longint timeout_us, input bit drop);
    bit found;
    logic [31:0] words [$];
    words = request_words[int'(id)];
    host.wait_response(16'(request_port[int'(id)]), words[0][0], words[1], words[2], real'(timeout_us) * 1000.0,
                       found);
    if (!found)
      $fdisplay(log_file, "noresponse %0d", id);
    else begin
      log_reply(drop ? "dropped" : "response", id);
      $fdisplay(log_file, "answered %0d %0d", id, cycle);
      if (slot >= 0 && !drop)
        slots[int'(slot)] = host.reply[1];
    end
  endtask

  task automatic run_script();
    for (int n = 0; n < script.size(); n++) begin
      line_t line;
      line = script[n];
      case (line.command)
        // begin id port word0 token_slot token seq
        "begin": begin
          int id;
          id = int'(line.field0);
          request_port[id] = int'(line.field1);
          request_words[id].delete();
          request_words[id].push_back(32'(line.field2));
          request_words[id].push_back(line.field3 >= 0 ? slots[int'(line.field3)] : 32'(line.field4));
          request_words[id].push_back(32'(line.field5));
        end
        "word": request_words[int'(line.field0)].push_back(32'(line.field1));
        "send", "resend": transmit(line.field0, line.field1, line.field2, line.field3);
        "collect": collect(line.field0, line.field1, line.field2, 1'b0);
        "wait_reset": begin
          while (unit_resets <= resets_waited) @(posedge sys_clk);
          resets_waited = unit_resets;
          repeat (5) @(posedge sys_clk);
          while (sys_rst) @(posedge sys_clk);
          repeat (50) @(posedge sys_clk);
        end
        "arp": begin
          int earlier;
          earlier = host.arp_mac.size();
          host.send_arp(32'(line.field0), line.field1 != 0 ? host.unit_mac : 48'hFFFF_FFFF_FFFF);
          #(20000);
          if (host.arp_mac.size() > earlier)
            $fdisplay(log_file, "arp %h %h", host.arp_ip[earlier], host.arp_mac[earlier]);
          else
            $fdisplay(log_file, "noarp %h", 32'(line.field0));
        end
        "ping": begin
          // wait up to 200 us for the reply with this sequence number
          int found, start;
          realtime limit;
          found = -1;
          host.send_echo(16'(line.field0), 16'(line.field1), int'(line.field2), line.field3 != 0);
          limit = $realtime + 200000.0;
          while (found < 0 && $realtime < limit) begin
            #(1000);
            foreach (host.echo_sequence[i])
              if (host.echo_sequence[i] == 16'(line.field1) && host.echo_identifier[i] == 16'(line.field0))
                found = i;
          end
          if (found >= 0) begin
            string text;
            start = 0;
            for (int i = 0; i < found; i++) start += host.echo_length[i];
            text = $sformatf("echo %0d %0d %0d", host.echo_identifier[found], host.echo_sequence[found],
                             host.echo_length[found]);
            for (int i = 0; i < host.echo_length[found]; i++)
              text = {text, $sformatf(" %0d", host.echo_data[start + i])};
            $fdisplay(log_file, "%s", text);
          end else
            $fdisplay(log_file, "noecho %0d", line.field1);
        end
        "idle": #(real'(line.field0) * 1000.0);
        "far_reset": far_in_reset = line.field0 != 0;
        "unit_port": host.unit_port = 16'(line.field0);
        // the count is preset, since 2**32 timeouts cannot be simulated
        "preset_bus_errors": begin
          @(negedge sys_clk);
          decoder.bus_errors = 32'(line.field0);
        end
        "unit_ip": host.unit_ip = 32'(line.field0);
        "arm": armed = line.field0 != 0;
        "records": begin
          // count records of a length, each word tagged with its record and index
          for (longint r = 0; r < line.field0; r++)
            for (longint i = 0; i < line.field1; i++)
              stream_queue.push_back(i == 0 ? {8'h10, 24'(line.field1)} : {16'(line.field2 + r), 16'(i)});
        end
        "tx_reset", "rx_reset": begin
          host.phy.tolerate_cut = 1'b1;
          if (line.command == "tx_reset") arst_tx = 1'b1; else arst_rx = 1'b1;
          #(real'(line.field0) * 10.0);
          arst_tx = 1'b0;
          arst_rx = 1'b0;
          $fdisplay(log_file, "%s %0d", line.command, cycle);
        end
        "cut_frames": host.phy.tolerate_cut = line.field0 != 0;
        default: fail($sformatf("unknown command %s", line.command));
      endcase
    end
  endtask

  initial begin
    #1;
    repeat (10) @(posedge sys_clk);
    arst_power = 1'b0;
    while (sys_rst || !eth_rst_n) @(posedge sys_clk);
    repeat (200) @(posedge sys_clk);
    run_script();
    #(20000);
    $fdisplay(log_file, "host %0d %0d %0d %0d %0d %0d", host.phy.frames_sent, host.phy.frames_received,
              host.phy.bad_frames, host.late_copies(), host.other_frames, host.arp_requests);
    foreach (host.stream_header[i])
      $fdisplay(log_file, "header %h", host.stream_header[i]);
    foreach (host.stream_time[i])
      $fdisplay(log_file, "arrival %0d", longint'(host.stream_time[i] / 10.0));
    foreach (host.stream_data[i])
      $fdisplay(log_file, "data %h", host.stream_data[i]);
    $fdisplay(log_file, "unitresets %0d", unit_resets);
    $fdisplay(log_file, "end");
    $fclose(log_file);
    if (failures == 0 && host_errors == 0)
      $display("TEST PASSED");
    $finish;
  end

  initial begin
    longint limit;
    if (!$value$plusargs("limit_us=%d", limit))
      limit = 20000;
    #(real'(limit) * 1000.0);
    $display("ERROR tb_net: no end after %0d us", limit);
    $finish;
  end

endmodule
