module pulse_timing (
  input  logic               clk,
  input  logic               rst,

  input  logic [3:0]         cfd_delay,
  input  logic [7:0]         cfd_fraction,

  input  logic               live5,
  input  logic signed [15:0] slope5,

  output logic               found24,
  output logic [3:0]         offset24,
  output logic [15:0]        before24,
  output logic [15:0]        after24
);

  // delayed slope
  logic signed [15:0] slope_history [16];
  logic [3:0]         history_pointer;
  logic [4:0]         history_count;
  logic signed [15:0] delayed5;

  always_ff @(posedge clk)
    if (live5)
      slope_history[history_pointer] <= slope5;

  always_ff @(posedge clk)
    if (rst || !live5) begin
      history_pointer <= '0;
      history_count   <= '0;
    end else begin
      history_pointer <= history_pointer + 1'b1;
      if (!history_count[4])
        history_count <= history_count + 1'b1;
    end

  assign delayed5 = (history_count < 5'(cfd_delay)) ? '0 : slope_history[history_pointer - cfd_delay];

  // cfd signal
  logic signed [24:0] scaled5;
  logic signed [16:0] product6;
  logic signed [15:0] delayed6;
  logic               live6;
  logic signed [16:0] cfd7;
  logic               live7;
  logic signed [16:0] cfd_before;

  assign scaled5 = $signed({1'b0, cfd_fraction}) * slope5;

  always_ff @(posedge clk)
    if (rst || !live5) begin
      product6 <= '0;
      delayed6 <= '0;
      live6    <= 1'b0;
    end else begin
      product6 <= 17'(scaled5 >>> 8);
      delayed6 <= delayed5;
      live6    <= 1'b1;
    end

  always_ff @(posedge clk)
    if (rst || !live6) begin
      cfd7  <= '0;
      live7 <= 1'b0;
    end else begin
      cfd7  <= product6 - 17'(delayed6);
      live7 <= 1'b1;
    end

  always_ff @(posedge clk)
    if (rst || !live7)
      cfd_before <= '0;
    else
      cfd_before <= cfd7;

  // zero crossings, c[z-1] > 0 and c[z] <= 0
  //
  // Only the values of a crossing are ever read, and there c[z-1] lies in
  // 1 to 65,407 and c[z] in -65,407 to 0, so their low 16 bits are kept.
  logic               zero7;
  logic [16:1]        zero_window;
  logic [3:0]         value_slot;
  logic [31:0]        values [16];

  assign zero7 = live7 && cfd_before > 0 && cfd7 <= 0;

  always_ff @(posedge clk)
    if (rst) begin
      zero_window <= '0;
      value_slot  <= '0;
    end else begin
      zero_window <= {zero_window[15:1], zero7};
      value_slot  <= value_slot + 1'b1;
    end

  always_ff @(posedge clk)
    values[value_slot] <= {cfd_before[15:0], cfd7[15:0]};

  // first crossing of the window
  //
  // In the cycle that reads the search window of a pulse, window bit o is the
  // zero crossing at z = u + 1 + o. The value slot of z = u + 1 is written
  // again at the end of that cycle, so it is read before it is overwritten.
  logic [15:0] window;
  logic [3:0]  first;

  always_comb
    for (int o = 0; o < 16; o++)
      window[o] = zero_window[16 - o];

  always_comb begin
    first = '0;
    for (int o = 15; o >= 0; o--)
      if (window[o])
        first = 4'(o);
  end

  assign found24              = window != '0;
  assign offset24             = first;
  assign {before24, after24}  = values[value_slot + first];

endmodule
