`timescale 1ns / 1ps

module tb_stream;
  import net_pkg::*;

  localparam int WAIT_CYCLES = 1000;

  logic clk = 1'b0;
  always #5 clk = !clk;

  logic        rst = 1'b1;
  logic        arm = 1'b0;
  logic        stream_valid = 1'b0, stream_ready;
  logic        stream_up = 1'b1;
  logic [31:0] stream_data = '0;
  logic        wr_full = 1'b0;
  logic [10:0] wr_free = 11'd1024;

  logic                  wr_en, wr_start, wr_poke, wr_commit, wr_discard, packet_sent;
  logic [FIFO_WIDTH-1:0] wr_data, wr_poke_data;
  logic [9:0]            wr_poke_index;
  logic [31:0]           packet_sequence;

  net_stream #(.WAIT_CYCLES(WAIT_CYCLES)) dut (
    .clk, .rst, .arm,
    .mac_address(48'h0200_5350_4401), .ip_address(32'hC0A8_0132),
    .stream_mac(48'h0200_0000_0010), .stream_ip(32'hC0A8_010A), .stream_port(16'h5344),
    .stream_source_port(16'h5344),
    .stream_valid, .stream_data, .stream_ready, .stream_up,
    .wr_active(!rst), .wr_full, .wr_free,
    .wr_en, .wr_start, .wr_data, .wr_poke, .wr_poke_index, .wr_poke_data, .wr_commit, .wr_discard,
    .packet_sent, .packet_sequence
  );

  // script: words to offer and arm pulses at counts of accepted words, each after a delay in cycles
  logic [31:0] words [$];
  longint      arm_at [$];
  longint      arm_delay [$];
  bit          arm_loose [$];
  longint      cut_at [$];
  longint      cut_resume [$];
  longint      cut_length [$];
  int          seed = 1;
  int          log_file;
  int          failures = 0;

  task automatic fail(input string text);
    failures++;
    $display("ERROR tb_stream: %s", text);
  endtask

  initial begin
    string path, text, command;
    longint first, second, third;
    int handle;
    if (!$value$plusargs("script=%s", path)) begin
      $display("ERROR tb_stream: no +script");
      $finish;
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("ERROR tb_stream: cannot open %s", path);
      $finish;
    end
    while ($fgets(text, handle)) begin
      command = "";
      first = 0;
      second = 0;
      third = 0;
      void'($sscanf(text, "%s %h %d %d", command, first, second, third));
      case (command)
        "word":  words.push_back(32'(first));
        "arm": begin
          arm_at.push_back(first);
          arm_delay.push_back(second);
          arm_loose.push_back(third != 0);
        end
        "cut": begin
          cut_at.push_back(first);
          cut_resume.push_back(second);
          cut_length.push_back(third);
        end
        "seed":  seed = int'(first);
        "":      ;
        default: fail($sformatf("unknown command %s", command));
      endcase
    end
    $fclose(handle);
    if (!$value$plusargs("log=%s", path))
      path = "run.log";
    log_file = $fopen(path, "w");
  end

  // frame buffer written as the stream fifo would be
  logic [FIFO_WIDTH-1:0] frame [1024];
  int                    frame_size = 0;
  bit                    open_frame = 1'b0;
  longint                cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst) begin
      if (wr_en) begin
        if (wr_start) begin
          if (open_frame)
            fail("a frame starts before the last one ends");
          frame_size = 0;
          open_frame = 1'b1;
        end
        if (!open_frame || frame_size == 1024)
          fail("a word written outside a frame");
        else begin
          frame[frame_size] = wr_data;
          frame_size++;
        end
      end
      if (wr_poke) begin
        if (!open_frame || int'(wr_poke_index) >= frame_size)
          fail($sformatf("poke at %0d outside the frame of %0d words", wr_poke_index, frame_size));
        else
          frame[wr_poke_index] = wr_poke_data;
      end
      if (wr_discard && open_frame) begin
        $fdisplay(log_file, "discard %0d", cycle);
        open_frame = 1'b0;
      end
      if (wr_commit) begin
        string line;
        if (!open_frame)
          fail("commit without a frame");
        line = $sformatf("frame %0d", cycle);
        for (int i = 0; i < frame_size; i++)
          line = {line, $sformatf(" %h", frame[i])};
        $fdisplay(log_file, "%s", line);
        open_frame = 1'b0;
      end
    end
  end

  // record source, a word stays offered until taken
  longint      accepted = 0;
  longint      arm_wait = 0;
  int          next_arm = 0;
  longint      head_index = 0;
  int          next_cut = 0;
  longint      down_left = 0;
  logic [31:0] random;

  always @(posedge clk)
    if (rst) begin
      random <= 32'(seed) | 32'h1;
    end else begin
      longint taken;
      logic [6:0] draw;
      bit hold;
      taken = accepted + longint'(stream_valid && stream_ready);
      if (stream_valid && stream_ready) begin
        void'(words.pop_front());
        head_index++;
      end
      accepted <= taken;

      // a cut of the link drops the words from its index to the resume index, as the event buffer and
      // the link would, and holds the link down
      if (down_left > 0) begin
        down_left--;
        if (down_left == 0)
          stream_up <= 1'b1;
      end else if (next_cut < cut_at.size() && head_index == cut_at[next_cut]) begin
        $fdisplay(log_file, "cut %0d %0d %0d", cut_at[next_cut], cut_resume[next_cut], cycle);
        repeat (cut_resume[next_cut] - cut_at[next_cut])
          void'(words.pop_front());
        head_index = cut_resume[next_cut];
        down_left = cut_length[next_cut];
        stream_up <= 1'b0;
        stream_valid <= 1'b0;
        next_cut++;
      end
      random <= {random[30:0], random[31] ^ random[21] ^ random[1] ^ random[0]};
      draw = random[6:0];

      // a word taken while arm is high still goes out with the old numbering, so the source holds back
      // from the count of an exact arm until that arm has passed
      if (arm)
        $fdisplay(log_file, "arm %0d %0d", taken, cycle);
      hold = next_arm < arm_at.size() && arm_at[next_arm] <= taken && !arm_loose[next_arm];
      arm <= 1'b0;
      if (next_arm < arm_at.size() && arm_at[next_arm] <= taken && !arm) begin
        if (arm_wait < arm_delay[next_arm])
          arm_wait++;
        else if (arm_loose[next_arm] || !stream_valid || stream_ready) begin
          arm <= 1'b1;
          arm_wait = 0;
          next_arm++;
        end
      end

      // the fifo sometimes has less room than a whole frame
      wr_free <= random[12:8] == '0 ? 11'd200 : 11'd1024;

      if (down_left > 0 || (next_cut < cut_at.size() && head_index == cut_at[next_cut]))
        stream_valid <= 1'b0;
      else if (stream_valid && !stream_ready)
        ;
      else if (words.size() > 0 && draw < 7'd108 && !hold) begin
        stream_valid <= 1'b1;
        stream_data  <= words[0];
      end else
        stream_valid <= 1'b0;
    end

  initial begin
    longint quiet;
    #1;
    repeat (8) @(posedge clk);
    rst = 1'b0;
    quiet = 0;
    while (quiet < 4 * WAIT_CYCLES) begin
      @(posedge clk);
      quiet = (words.size() == 0 && !stream_valid && !open_frame && next_arm == arm_at.size()
               && next_cut == cut_at.size() && down_left == 0) ? quiet + 1 : 0;
    end
    if (next_arm != arm_at.size())
      fail("not every arm was reached");
    $fdisplay(log_file, "accepted %0d", accepted);
    $fdisplay(log_file, "end");
    $fclose(log_file);
    if (failures == 0)
      $display("TEST PASSED");
    $finish;
  end

  initial begin
    #(20_000_000);
    $display("ERROR tb_stream: no end after 20 ms");
    $finish;
  end

endmodule
