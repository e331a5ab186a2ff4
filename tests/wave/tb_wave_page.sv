`timescale 1ns / 1ps

module tb_wave_page;
  import regmap_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = !clk;

  logic              vpg_valid = 1'b0;
  logic              vpg_write = 1'b0;
  logic [13:0]       vpg_addr = '0;
  logic [31:0]       vpg_wdata = '0;
  logic [3:0]        vpg_tag = '0;
  logic              vpg_ready;
  logic              vpg_error;
  logic [31:0]       vpg_rdata;
  logic [3:0]        vpg_answer_tag;

  logic [15:0]       coinc_mask;
  logic [4:0]        multiplicity;
  logic [7:0]        window;
  logic [15:0]       readout_mask;
  logic              readout_self;
  logic              global_clear;
  logic [15:0]       polarity;
  logic [15:0][1:0]  fast_length;
  logic [15:0][3:0]  bl_shift;
  logic [15:0][11:0] holdoff;
  logic [15:0][15:0] threshold;
  logic [15:0][12:0] record_length;
  logic [15:0][12:0] pretrigger;
  logic [15:0][3:0]  cfd_delay;
  logic [15:0][7:0]  cfd_fraction;
  logic [15:0]       zs_enable;
  logic [15:0][14:0] zs_threshold;
  logic [15:0]       channel_clear;

  logic              status_valid;
  logic [6:0]        status_addr;
  logic              status_ready = 1'b0;
  logic              status_error = 1'b0;
  logic [31:0]       status_data = '0;
  logic [3:0]        status_tag;
  logic [3:0]        status_answer_tag = '0;

  wave_registers dut (
    .clk                (clk),
    .rst                (rst),
    .vpg_valid          (vpg_valid),
    .vpg_write          (vpg_write),
    .vpg_addr           (vpg_addr),
    .vpg_wdata          (vpg_wdata),
    .vpg_tag            (vpg_tag),
    .vpg_ready          (vpg_ready),
    .vpg_error          (vpg_error),
    .vpg_rdata          (vpg_rdata),
    .vpg_answer_tag     (vpg_answer_tag),
    .coinc_mask         (coinc_mask),
    .multiplicity       (multiplicity),
    .window             (window),
    .readout_mask       (readout_mask),
    .readout_self       (readout_self),
    .global_clear       (global_clear),
    .polarity           (polarity),
    .fast_length        (fast_length),
    .bl_shift           (bl_shift),
    .holdoff            (holdoff),
    .threshold          (threshold),
    .record_length      (record_length),
    .pretrigger         (pretrigger),
    .cfd_delay          (cfd_delay),
    .cfd_fraction       (cfd_fraction),
    .zs_enable          (zs_enable),
    .zs_threshold       (zs_threshold),
    .channel_clear      (channel_clear),
    .builder_state      (4'd5),
    .builder_pending    (1'b1),
    .builder_written    (32'd11),
    .builder_refused    (32'd12),
    .builder_aborted    (32'd13),
    .builder_mismatched (32'd14),
    .status_valid       (status_valid),
    .status_addr        (status_addr),
    .status_tag         (status_tag),
    .status_ready       (status_ready),
    .status_error       (status_error),
    .status_data        (status_data),
    .status_answer_tag  (status_answer_tag)
  );

  int failures = 0;

  task automatic fail(input string text);
    failures++;
    $display("ERROR tb_wave_page at %0t: %s", $time, text);
  endtask

  // Status bridge model: answers a request after a delay, or never. A request
  // is counted when status_valid rises, and it must fall in the cycle after
  // the answer.
  int status_delay = 3;
  bit status_silent = 1'b0;
  bit status_down = 1'b0;
  int status_waited = 0;
  int status_requests = 0;
  logic status_before = 1'b0;
  logic status_answer_before = 1'b0;

  always @(posedge clk) begin
    if (status_valid && !status_before)
      status_requests++;
    if (status_answer_before && status_valid)
      fail("the status request stayed up after its answer");
    status_answer_before = status_ready;
    status_before = status_valid;
    status_ready <= 1'b0;
    status_error <= 1'b0;
    if (status_valid && !status_ready && !status_silent) begin
      if (status_down || status_waited == status_delay) begin
        status_ready  <= 1'b1;
        status_error  <= status_down;
        status_data   <= {25'h1A5A5A5, status_addr};
        status_answer_tag <= status_tag;
        status_waited = 0;
      end else
        status_waited++;
    end else if (!status_valid)
      status_waited = 0;
  end

  // every answer is counted, and it must come while the request is up
  int answers = 0;

  always @(posedge clk)
    if (!rst && vpg_ready) begin
      answers++;
      if (!vpg_valid)
        fail("an answer while vpg_valid is low");
      if (vpg_answer_tag != vpg_tag)
        fail($sformatf("an answer with tag %0d to an access with tag %0d", vpg_answer_tag, vpg_tag));
    end

  always @(posedge clk)
    if (!rst && status_valid && status_tag != vpg_tag)
      fail($sformatf("a status request with tag %0d for an access with tag %0d", status_tag, vpg_tag));

  // One access as the decoder makes it: vpg_valid stays up for `hold` cycles
  // after the cycle of the answer, then falls for `gap` cycles.
  task automatic access(input logic write, input logic [13:0] addr, input logic [31:0] wdata,
                        input int hold, input int gap, input int limit,
                        output logic ended, output logic failed, output logic [31:0] rdata,
                        output int cycles);
    @(negedge clk);
    vpg_valid = 1'b1;
    vpg_write = write;
    vpg_addr  = addr;
    vpg_wdata = wdata;
    vpg_tag   = vpg_tag + 1'b1;
    cycles = 0;
    ended = 1'b0;
    while (!ended && cycles < limit) begin
      @(posedge clk);
      cycles++;
      if (vpg_ready) begin
        ended = 1'b1;
        failed = vpg_error;
        rdata = vpg_rdata;
      end
    end
    repeat (hold) @(posedge clk);
    @(negedge clk);
    vpg_valid = 1'b0;
    vpg_write = 1'b0;
    repeat (gap) @(posedge clk);
  endtask

  task automatic expect_read(input logic [13:0] addr, input logic [31:0] wanted, input int hold,
                             input string label);
    logic ended, failed;
    logic [31:0] rdata;
    int cycles, earlier;
    earlier = answers;
    access(1'b0, addr, 32'h0, hold, 1, 100, ended, failed, rdata, cycles);
    if (!ended || failed || rdata !== wanted)
      fail($sformatf("%s: ended %b failed %b data %h, expected %h", label, ended, failed, rdata, wanted));
    if (answers != earlier + 1)
      fail($sformatf("%s: %0d answers", label, answers - earlier));
  endtask

  task automatic expect_write(input logic [13:0] addr, input logic [31:0] wdata, input int hold,
                              input string label);
    logic ended, failed;
    logic [31:0] rdata;
    int cycles, earlier;
    earlier = answers;
    access(1'b1, addr, wdata, hold, 1, 100, ended, failed, rdata, cycles);
    if (!ended || failed)
      fail($sformatf("%s: ended %b failed %b", label, ended, failed));
    if (answers != earlier + 1)
      fail($sformatf("%s: %0d answers", label, answers - earlier));
  endtask

  localparam logic [13:0] GLOBAL = 14'h1000;

  function automatic logic [13:0] channel_page(input int c, input logic [8:0] offset);
    return {1'b1, 4'(c), offset};
  endfunction

  initial begin
    logic ended, failed;
    logic [31:0] rdata;
    int cycles, earlier;

    repeat (4) @(posedge clk);
    @(negedge clk) rst = 1'b0;
    repeat (4) @(posedge clk);

    // the page's own registers, with vpg_valid held up to three cycles past the answer
    for (int hold = 0; hold <= 3; hold++) begin
      expect_write(channel_page(hold, WAVE_CHANNEL_THRESHOLD), 32'h100 + hold, hold,
                   $sformatf("threshold write, held %0d", hold));
      expect_read(channel_page(hold, WAVE_CHANNEL_THRESHOLD), 32'h100 + hold, hold,
                  $sformatf("threshold read, held %0d", hold));
      expect_write(channel_page(5, WAVE_CHANNEL_CONTROL), 32'h1, hold, $sformatf("channel clear, held %0d", hold));
      if (channel_clear[5] != !hold[0])
        fail($sformatf("channel clear toggled %s times after %0d writes", channel_clear[5] ? "odd" : "even",
                       hold + 1));
      expect_read(GLOBAL | 14'(WAVE_WRITTEN), 32'd11, hold, $sformatf("builder count, held %0d", hold));
    end
    if (threshold[2] != 16'h102)
      fail($sformatf("channel 2 threshold %h", threshold[2]));

    // status reads through the bridge
    for (int hold = 0; hold <= 3; hold++) begin
      earlier = status_requests;
      expect_read(channel_page(9, WAVE_CHANNEL_CROSSINGS), {25'h1A5A5A5, 1'b1, 4'd9, 2'd1}, hold,
                  $sformatf("status read, held %0d", hold));
      if (status_requests != earlier + 1)
        fail($sformatf("status read held %0d made %0d bridge requests", hold, status_requests - earlier));
    end
    status_down = 1'b1;
    access(1'b0, GLOBAL | 14'(WAVE_LOST), 32'h0, 1, 1, 100, ended, failed, rdata, cycles);
    if (!ended || !failed)
      fail($sformatf("status read of a domain in reset: ended %b failed %b", ended, failed));
    status_down = 1'b0;

    // a status read given up by the decoder is dropped, and the page takes the next access
    status_silent = 1'b1;
    earlier = answers;
    access(1'b0, channel_page(3, WAVE_CHANNEL_BASELINE), 32'h0, 0, 0, 40, ended, failed, rdata, cycles);
    repeat (2) @(posedge clk);
    if (ended || status_valid || answers != earlier)
      fail($sformatf("abandoned status read: ended %b, status_valid %b, %0d answers", ended, status_valid,
                     answers - earlier));
    status_silent = 1'b0;
    expect_read(channel_page(7, WAVE_CHANNEL_THRESHOLD), WAVE_CHANNEL_THRESHOLD_RESET, 1,
                "read after an abandoned status read");

    repeat (4) @(posedge clk);
    if (failures == 0)
      $display("TEST PASSED");
    $finish;
  end

endmodule
