module pulse_shaper (
  input  logic               clk,
  input  logic               rst,
  input  logic               run,
  input  logic signed [13:0] sample,

  input  logic               polarity,
  input  logic [1:0]         fast_length,
  input  logic [10:0]        rise,
  input  logic [10:0]        flat,
  input  logic [23:0]        pole_zero,
  input  logic [4:0]         energy_shift,
  input  logic [16:0]        gain,
  input  logic signed [15:0] pulse_threshold,

  output logic               live5,
  output logic signed [15:0] slope5,
  output logic               live6,
  output logic               pabove6,
  output logic               pcross6,
  output logic               early6,
  output logic signed [34:0] y21,
  output logic               clip21,
  output logic               near5
);

  // input
  logic signed [13:0] x1;
  logic               run1;

  always_ff @(posedge clk)
    if (rst) begin
      x1   <= '0;
      run1 <= 1'b0;
    end else begin
      x1   <= sample;
      run1 <= run;
    end

  // same rule as the discriminator: the length is taken between runs
  logic [1:0] length_code;

  always_ff @(posedge clk)
    if (rst || !run1)
      length_code <= fast_length;

  // polarity, rail flag and moving-sum delay line
  logic signed [15:0] v2;
  logic               live2;
  logic               rail2;
  logic signed [15:0] taps [1:8];

  always_ff @(posedge clk)
    if (rst || !run1) begin
      v2    <= '0;
      live2 <= 1'b0;
      rail2 <= 1'b0;
      for (int i = 1; i <= 8; i++)
        taps[i] <= '0;
    end else begin
      v2    <= polarity ? -16'(x1) : 16'(x1);
      live2 <= 1'b1;
      rail2 <= x1 == -14'sd8192 || x1 == 14'sd8191;
      taps[1] <= v2;
      for (int i = 2; i <= 8; i++)
        taps[i] <= taps[i-1];
    end

  // moving sum
  logic signed [15:0] leaving;
  logic signed [16:0] delta3;
  logic               live3;
  logic signed [18:0] sum4;
  logic               live4;
  logic [12:0]        count4;

  always_comb
    case (length_code)
      2'd0:    leaving = taps[1];
      2'd1:    leaving = taps[2];
      2'd2:    leaving = taps[4];
      default: leaving = taps[8];
    endcase

  always_ff @(posedge clk)
    if (rst || !live2) begin
      delta3 <= '0;
      live3  <= 1'b0;
    end else begin
      delta3 <= 17'(v2) - 17'(leaving);
      live3  <= 1'b1;
    end

  always_ff @(posedge clk)
    if (rst || !live3) begin
      sum4   <= '0;
      live4  <= 1'b0;
      count4 <= '0;
    end else begin
      sum4  <= sum4 + 19'(delta3);
      live4 <= 1'b1;
      if (live4 && !count4[12])
        count4 <= count4 + 1'b1;
    end

  // earlier sums, S[n-L], in distributed RAM
  logic [3:0]         sum_slot;
  logic signed [18:0] sum_history [16];
  logic signed [18:0] sum_leaving;
  logic [3:0]         length;

  assign length      = 4'd1 << length_code;
  assign sum_leaving = count4 < 13'(length) ? '0 : sum_history[sum_slot - length];

  always_ff @(posedge clk)
    if (rst)
      sum_slot <= '0;
    else
      sum_slot <= sum_slot + 1'b1;

  always_ff @(posedge clk)
    sum_history[sum_slot] <= sum4;

  // slope filter
  logic settle5;
  logic early5;

  always_ff @(posedge clk)
    if (rst || !live4) begin
      slope5  <= '0;
      live5   <= 1'b0;
      settle5 <= 1'b1;
      early5  <= 1'b1;
    end else begin
      slope5  <= 16'((sum4 - sum_leaving) >>> length_code);
      live5   <= 1'b1;
      settle5 <= count4 < 13'd1024;
      early5  <= !count4[12];
    end

  logic above_before;

  always_ff @(posedge clk)
    if (rst || !live5) begin
      pabove6      <= 1'b0;
      live6        <= 1'b0;
      early6       <= 1'b1;
      above_before <= 1'b0;
    end else begin
      pabove6      <= !settle5 && slope5 >= pulse_threshold;
      live6        <= 1'b1;
      early6       <= early5;
      above_before <= pabove6;
    end

  assign pcross6 = pabove6 && !above_before;

  // rail within the last 2R + G samples
  logic [10:0] length2;
  logic [11:0] span;
  logic [11:0] since3;
  logic        near4;

  always_ff @(posedge clk)
    span <= 12'(rise) + 12'(length2);

  always_ff @(posedge clk)
    if (rst || !live2)
      since3 <= '1;
    else if (rail2)
      since3 <= '0;
    else if (since3 != '1)
      since3 <= since3 + 1'b1;

  always_ff @(posedge clk) begin
    near4 <= since3 < span;
    near5 <= near4;
  end

  // trapezoid input, ten samples later so that y meets the restorer's look-ahead
  logic signed [15:0] v12;
  logic [11:6]        live_pipe;
  logic               live12;

  pulse_delay #(.WIDTH(16), .DELAY(10)) v_delay (
    .clk (clk),
    .rst (rst),
    .d   (v2),
    .q   (v12)
  );

  always_ff @(posedge clk)
    if (rst)
      live_pipe <= '0;
    else
      live_pipe <= {live_pipe[10:6], live6};

  assign live12 = live_pipe[11];

  // delay line 1 holds v for R samples
  //
  // The read for a sample is issued one cycle before its own write, so for
  // 2 <= R <= 1024 the two ports never meet on one address in one cycle.
  // R = 1 would collide and takes v[n-1] from a register instead. Both lines
  // write at one running position, line 2 two samples behind line 1.
  logic [9:0]         position12;
  logic [9:0]         position13;
  logic [10:0]        filled12;
  logic               ready12;
  logic               short1;
  logic               short2;

  always_ff @(posedge clk) begin
    short1  <= rise == 11'd1;
    length2 <= rise + flat;
    short2  <= length2 == 11'd1;
  end

  always_ff @(posedge clk)
    if (rst) begin
      position12 <= '0;
      position13 <= '0;
    end else begin
      position12 <= position12 + 1'b1;
      position13 <= position12;
    end

  always_ff @(posedge clk)
    if (rst || !live12)
      filled12 <= '0;
    else if (!filled12[10])
      filled12 <= filled12 + 1'b1;

  assign ready12 = live12 && filled12 >= rise;

  logic signed [15:0] line1 [1024];
  logic signed [15:0] line1_q13;
  logic signed [15:0] v13;
  logic signed [15:0] v14;
  logic               live13;

  always_ff @(posedge clk)
    if (!ready12)
      line1_q13 <= '0;
    else
      line1_q13 <= line1[position12 - rise[9:0]];

  always_ff @(posedge clk)
    if (live13)
      line1[position13] <= v13;

  always_ff @(posedge clk)
    if (rst || !live12) begin
      v13    <= '0;
      live13 <= 1'b0;
    end else begin
      v13    <= v12;
      live13 <= 1'b1;
    end

  always_ff @(posedge clk)
    v14 <= v13;

  logic signed [14:0] e14;
  logic               live14;
  logic [14:13]       ready_pipe;

  always_ff @(posedge clk)
    if (rst || !live13) begin
      e14    <= '0;
      live14 <= 1'b0;
    end else begin
      e14    <= 15'(v13 - (short1 ? v14 : line1_q13));
      live14 <= 1'b1;
    end

  // line 2 starts R + G samples into the run, found three samples early
  always_ff @(posedge clk)
    if (rst)
      ready_pipe <= '0;
    else
      ready_pipe <= {ready_pipe[13], live12 && filled12 >= length2};

  // delay line 2 holds e for R + G samples, same read-ahead as delay line 1
  logic signed [14:0] line2 [1024];
  logic signed [14:0] line2_q15;
  logic signed [14:0] e15;
  logic signed [14:0] e16;
  logic               live15;

  always_ff @(posedge clk)
    if (!ready_pipe[14])
      line2_q15 <= '0;
    else
      line2_q15 <= line2[position12 - length2[9:0]];

  always_ff @(posedge clk)
    if (live15)
      line2[position13] <= e15;

  always_ff @(posedge clk)
    if (rst) begin
      e15    <= '0;
      e16    <= '0;
      live15 <= 1'b0;
    end else begin
      e15    <= e14;
      e16    <= e15;
      live15 <= live14;
    end

  logic signed [15:0] d16;
  logic               live16;

  always_ff @(posedge clk)
    if (rst || !live15) begin
      d16    <= '0;
      live16 <= 1'b0;
    end else begin
      d16    <= 16'(e15) - (short2 ? 16'(e16) : 16'(line2_q15));
      live16 <= 1'b1;
    end

  // first accumulator and pole-zero products
  logic signed [24:0] p17;
  logic signed [23:0] zero_high17;
  logic signed [33:0] zero_low17;
  logic               live17;

  always_ff @(posedge clk)
    if (rst || !live16) begin
      p17         <= '0;
      zero_high17 <= '0;
      zero_low17  <= '0;
      live17      <= 1'b0;
    end else begin
      p17         <= p17 + 25'(d16);
      zero_high17 <= 24'(d16 * $signed({1'b0, pole_zero[23:17]}));
      zero_low17  <= 34'(d16 * $signed({1'b0, pole_zero[16:0]}));
      live17      <= 1'b1;
    end

  logic signed [40:0] r18;
  logic               live18;

  always_ff @(posedge clk)
    if (rst || !live17) begin
      r18    <= '0;
      live18 <= 1'b0;
    end else begin
      r18    <= (41'(p17) <<< 8) + (41'(zero_high17) <<< 17) + 41'(zero_low17);
      live18 <= 1'b1;
    end

  // second accumulator
  logic signed [49:0] s19;
  logic               live19;

  always_ff @(posedge clk)
    if (rst || !live18) begin
      s19    <= '0;
      live19 <= 1'b0;
    end else begin
      s19    <= s19 + 50'(r18);
      live19 <= 1'b1;
    end

  // shift and clamp to 34 bits
  //
  // The shift takes its largest step first, so each step forms only the bits
  // that the later steps use. s >>> q fits in 34 bits when bits 33 + q to 49
  // of s are equal, which needs no shifted copy of the upper bits. Bit j of
  // the mask covers the pair of bits 33 + j and 34 + j.
  logic signed [49:0] shift16;
  logic signed [49:0] shift8;
  logic signed [49:0] shift4;
  logic signed [49:0] shift2;
  logic signed [33:0] shift1;
  logic [15:0]        fit_mask;
  logic               fits19;
  logic signed [33:0] t20;
  logic               clip20;
  logic               live20;

  always_ff @(posedge clk)
    fit_mask <= energy_shift[4] ? '0 : 16'hffff << energy_shift[3:0];

  assign shift16 = energy_shift[4] ? s19 >>> 16 : s19;
  assign shift8  = energy_shift[3] ? shift16 >>> 8 : shift16;
  assign shift4  = energy_shift[2] ? shift8 >>> 4 : shift8;
  assign shift2  = energy_shift[1] ? shift4 >>> 2 : shift4;
  assign shift1  = 34'(energy_shift[0] ? shift2 >>> 1 : shift2);

  assign fits19 = ((s19[49:34] ^ s19[48:33]) & fit_mask) == '0;

  always_ff @(posedge clk)
    if (rst || !live19) begin
      t20    <= '0;
      clip20 <= 1'b0;
      live20 <= 1'b0;
    end else begin
      t20    <= fits19 ? shift1 : {s19[49], {33{!s19[49]}}};
      clip20 <= !fits19;
      live20 <= 1'b1;
    end

  // gain, both products added in the cycle they are formed
  logic signed [34:0] gain_high20;
  logic signed [34:0] gain_low20;

  assign gain_high20 = 35'($signed(t20[33:17]) * $signed({1'b0, gain}));
  assign gain_low20  = 35'($signed({1'b0, t20[16:0]}) * $signed({1'b0, gain}));

  always_ff @(posedge clk)
    if (rst || !live20) begin
      y21    <= '0;
      clip21 <= 1'b0;
    end else begin
      y21    <= (gain_high20 <<< 1) + (gain_low20 >>> 16);
      clip21 <= clip20;
    end

endmodule
