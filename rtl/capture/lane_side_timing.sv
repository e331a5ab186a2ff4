module lane_side_timing (
  input  logic        clk_sample,
  input  logic        clk25,
  input  logic        adc_a_dco,
  input  logic        adc_a_fco,
  input  logic [15:0] adc_a_data,
  output logic [3:0]  led,
  output logic        trig_out
);

  // clk25 stands in for sys_clk and clk_sample for proc_clk. The wide ports of
  // lane_side end in registers and parity so that every path stays timed.

  logic sys_clk;
  logic proc_clk;
  logic cap_clk;
  logic sys_rst;
  logic proc_rst;
  logic cap_rst;
  logic [3:0] power_count = '0;

  assign sys_clk  = clk25;
  assign proc_clk = clk_sample;

  always_ff @(posedge sys_clk)
    if (power_count != 4'hF) power_count <= power_count + 1'b1;

  reset_sync sys_reset  (.clk(sys_clk),  .arst_in(power_count != 4'hF), .rst_out(sys_rst));
  reset_sync proc_reset (.clk(proc_clk), .arst_in(sys_rst), .rst_out(proc_rst));
  reset_sync cap_reset  (.clk(cap_clk),  .arst_in(sys_rst), .rst_out(cap_rst));

  // register accesses from a shift register
  logic [31:0] pattern;
  logic        reg_valid;
  logic        reg_ready;
  logic        reg_error;
  logic [31:0] reg_rdata;
  logic        align_start;
  logic        aligned;
  logic        frame_error;
  logic        fifo_underflow;
  logic        fifo_overflow;

  always_ff @(posedge sys_clk)
    if (sys_rst) begin
      pattern   <= 32'h1;
      reg_valid <= 1'b0;
    end else begin
      pattern   <= {pattern[30:0], pattern[31] ^ pattern[21] ^ pattern[1] ^ pattern[0]};
      reg_valid <= reg_ready ? 1'b0 : pattern[5] | reg_valid;
    end

  assign align_start = pattern[31:28] == 4'hA;

  logic [111:0] samples;
  logic         samples_valid;

  lane_side side (
    .dco(adc_a_dco), .fco(adc_a_fco), .lanes(adc_a_data),
    .cap_clk(cap_clk), .cap_rst(cap_rst), .sys_clk(sys_clk), .sys_rst(sys_rst),
    .capture_hold(pattern[27]),
    .proc_clk(proc_clk), .proc_rst(proc_rst), .samples(samples), .samples_valid(samples_valid),
    .align_start(align_start), .aligned(aligned), .frame_error(frame_error),
    .fifo_underflow(fifo_underflow), .fifo_overflow(fifo_overflow),
    .reg_valid(reg_valid), .reg_write(pattern[9]), .reg_addr(pattern[17:10]), .reg_wdata(pattern),
    .reg_ready(reg_ready), .reg_error(reg_error), .reg_rdata(reg_rdata)
  );

  always_ff @(posedge proc_clk) begin
    led[0] <= ^samples;
    led[1] <= samples_valid;
  end

  always_ff @(posedge sys_clk) begin
    led[2]   <= ^reg_rdata ^ reg_error;
    led[3]   <= aligned ^ frame_error;
    trig_out <= fifo_underflow ^ fifo_overflow;
  end

endmodule
