module pulse_timing (
  input  logic               clk,
  input  logic               rst,

  input  logic [3:0]         cfd_delay,
  input  logic [7:0]         cfd_fraction,

  input  logic               live5,
  input  logic signed [15:0] slope5,

  output logic               found27,
  output logic [3:0]         offset27,
  output logic signed [16:0] before27,
  output logic signed [16:0] after27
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
  logic signed [15:0] slope6;
  logic signed [15:0] delayed6;
  logic               live6;
  logic signed [24:0] product7;
  logic signed [15:0] delayed7;
  logic               live7;
  logic signed [16:0] cfd8;
  logic               live8;

  always_ff @(posedge clk)
    if (rst || !live5) begin
      slope6   <= '0;
      delayed6 <= '0;
      live6    <= 1'b0;
    end else begin
      slope6   <= slope5;
      delayed6 <= delayed5;
      live6    <= 1'b1;
    end

  always_ff @(posedge clk)
    if (rst || !live6) begin
      product7 <= '0;
      delayed7 <= '0;
      live7    <= 1'b0;
    end else begin
      product7 <= $signed({1'b0, cfd_fraction}) * slope6;
      delayed7 <= delayed6;
      live7    <= 1'b1;
    end

  always_ff @(posedge clk)
    if (rst || !live7) begin
      cfd8  <= '0;
      live8 <= 1'b0;
    end else begin
      cfd8  <= 17'(product7 >>> 8) - 17'(delayed7);
      live8 <= 1'b1;
    end

  // zero crossings, c[z-1] > 0 and c[z] <= 0
  logic signed [16:0] cfd_before;
  logic               zero9;
  logic signed [16:0] before9;
  logic signed [16:0] after9;

  always_ff @(posedge clk)
    if (rst || !live8) begin
      cfd_before <= '0;
      zero9      <= 1'b0;
      before9    <= '0;
      after9     <= '0;
    end else begin
      cfd_before <= cfd8;
      zero9      <= cfd_before > 0 && cfd8 <= 0;
      before9    <= cfd_before;
      after9     <= cfd8;
    end

  // the last sixteen crossings and their values
  //
  // In the cycle that reads the search window of a pulse, window bit o is the
  // zero crossing at z = u + 1 + o. The value slot of z = u + 1 is written
  // again at the end of that cycle, so it is read before it is overwritten.
  logic [16:1]        zero_window;
  logic [3:0]         value_slot;
  logic [33:0]        values [16];

  always_ff @(posedge clk)
    if (rst) begin
      zero_window <= '0;
      value_slot  <= '0;
    end else begin
      zero_window <= {zero_window[15:1], zero9};
      value_slot  <= value_slot + 1'b1;
    end

  always_ff @(posedge clk)
    values[value_slot] <= {before9, after9};

  // first crossing of the window
  logic [15:0] window;
  logic [3:0]  first;
  logic [33:0] first_values;

  always_comb
    for (int o = 0; o < 16; o++)
      window[o] = zero_window[16 - o];

  always_comb begin
    first = '0;
    for (int o = 15; o >= 0; o--)
      if (window[o])
        first = 4'(o);
  end

  assign first_values = values[value_slot + first];

  always_ff @(posedge clk)
    if (rst) begin
      found27  <= 1'b0;
      offset27 <= '0;
      before27 <= '0;
      after27  <= '0;
    end else begin
      found27  <= window != '0;
      offset27 <= first;
      before27 <= first_values[33:17];
      after27  <= first_values[16:0];
    end

endmodule
