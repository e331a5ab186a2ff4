module pulse_timing (
  input  logic               clk,
  input  logic               rst,
  input  logic [3:0]         slot,

  input  logic [3:0]         cfd_delay,
  input  logic [7:0]         cfd_fraction,

  input  logic               live7,
  input  logic signed [15:0] slope7,

  output logic               found26,
  output logic [3:0]         offset26,
  output logic [15:0]        before26,
  output logic [15:0]        after26
);

  // delayed slope
  //
  // The first D delayed slopes of a run read words of an earlier run, which
  // nothing uses, because no pulse is found while the baseline settles.
  logic signed [15:0] slope_history [16];
  logic signed [15:0] delayed7;

  always_ff @(posedge clk)
    slope_history[slot] <= slope7;

  assign delayed7 = slope_history[slot - cfd_delay];

  // cfd signal
  logic signed [24:0] scaled7;
  logic signed [16:0] product8;
  logic signed [15:0] delayed8;
  logic               live8;
  logic signed [16:0] cfd9;
  logic               live9;
  logic signed [16:0] cfd_before;

  assign scaled7 = $signed({1'b0, cfd_fraction}) * slope7;

  always_ff @(posedge clk)
    if (rst || !live7) begin
      product8 <= '0;
      delayed8 <= '0;
      live8    <= 1'b0;
    end else begin
      product8 <= 17'(scaled7 >>> 8);
      delayed8 <= delayed7;
      live8    <= 1'b1;
    end

  always_ff @(posedge clk)
    if (rst || !live8) begin
      cfd9  <= '0;
      live9 <= 1'b0;
    end else begin
      cfd9  <= product8 - 17'(delayed8);
      live9 <= 1'b1;
    end

  always_ff @(posedge clk)
    if (rst || !live9)
      cfd_before <= '0;
    else
      cfd_before <= cfd9;

  // zero crossings, c[z-1] > 0 and c[z] <= 0
  //
  // Only the values of a crossing are ever read, and there c[z-1] lies in
  // 1 to 65,407 and c[z] in -65,407 to 0, so their low 16 bits are kept.
  logic               zero9;
  logic [16:1]        zero_window;
  logic [31:0]        values [16];

  assign zero9 = live9 && cfd_before > 0 && cfd9 <= 0;

  always_ff @(posedge clk)
    if (rst) begin
      zero_window <= '0;
    end else begin
      zero_window <= {zero_window[15:1], zero9};
    end

  always_ff @(posedge clk)
    values[slot] <= {cfd_before[15:0], cfd9[15:0]};

  // first crossing of the window
  //
  // In the cycle that reads the search window of a pulse, window bit o is the
  // zero crossing at z = u + 1 + o. The value slot of z = u + 1 is written
  // again at the end of that cycle, so it is read before it is overwritten.
  //
  // The first crossing is found per group of four and then among the groups,
  // which keeps the search to a few logic levels.
  logic [15:0] window;
  logic [3:0]  any;
  logic [1:0]  place [4];
  logic [1:0]  group;
  logic [3:0]  first;

  always_comb
    for (int o = 0; o < 16; o++)
      window[o] = zero_window[16 - o];

  always_comb
    for (int g = 0; g < 4; g++) begin
      any[g]    = window[4*g +: 4] != '0;
      place[g] = window[4*g] ? 2'd0 : window[4*g + 1] ? 2'd1 : window[4*g + 2] ? 2'd2 : 2'd3;
    end

  assign group = any[0] ? 2'd0 : any[1] ? 2'd1 : any[2] ? 2'd2 : 2'd3;
  assign first = {group, place[group]};

  assign found26              = any != '0;
  assign offset26             = first;
  assign {before26, after26}  = values[slot + first];

endmodule
