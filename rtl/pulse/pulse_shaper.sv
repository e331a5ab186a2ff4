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
  logic signed [18:0] sums [1:8];
  logic signed [18:0] sum_leaving;

  always_comb
    case (length_code)
      2'd0:    leaving = taps[1];
      2'd1:    leaving = taps[2];
      2'd2:    leaving = taps[4];
      default: leaving = taps[8];
    endcase

  always_comb
    case (length_code)
      2'd0:    sum_leaving = sums[1];
      2'd1:    sum_leaving = sums[2];
      2'd2:    sum_leaving = sums[4];
      default: sum_leaving = sums[8];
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
      for (int i = 1; i <= 8; i++)
        sums[i] <= '0;
    end else begin
      sum4  <= sum4 + 19'(delta3);
      live4 <= 1'b1;
      if (live4 && !count4[12])
        count4 <= count4 + 1'b1;
      sums[1] <= sum4;
      for (int i = 2; i <= 8; i++)
        sums[i] <= sums[i-1];
    end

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
  logic [11:0] span;
  logic [11:0] since3;
  logic        near4;

  always_ff @(posedge clk)
    span <= 12'(rise) + 12'(rise) + 12'(flat);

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

  // trapezoid input, four samples later so that y meets the restorer's look-ahead
  logic signed [15:0] v_pipe [3:6];
  logic [6:3]         live_pipe;

  always_ff @(posedge clk)
    if (rst) begin
      live_pipe <= '0;
      for (int i = 3; i <= 6; i++)
        v_pipe[i] <= '0;
    end else begin
      live_pipe <= {live_pipe[5:3], live2};
      v_pipe[3] <= v2;
      for (int i = 4; i <= 6; i++)
        v_pipe[i] <= v_pipe[i-1];
    end

  // delay line 1 holds v for R samples
  //
  // The read for a sample is issued one cycle before its own write, so for
  // 2 <= R <= 1024 the two ports never meet on one address in one cycle.
  // R = 1 would collide and takes v[n-1] from a register instead.
  logic               live_t6;
  logic signed [15:0] v6;
  logic [9:0]         position6;
  logic [10:0]        filled6;
  logic [9:0]         read1;
  logic               short1;
  logic [10:0]        length2;
  logic               short2;

  assign live_t6 = live_pipe[6];
  assign v6      = v_pipe[6];
  assign read1   = position6 - rise[9:0];

  always_ff @(posedge clk) begin
    short1  <= rise == 11'd1;
    length2 <= rise + flat;
    short2  <= length2 == 11'd1;
  end

  always_ff @(posedge clk)
    if (rst || !live_t6) begin
      position6 <= '0;
      filled6   <= '0;
    end else begin
      position6 <= position6 + 1'b1;
      if (!filled6[10])
        filled6 <= filled6 + 1'b1;
    end

  logic signed [15:0] line1 [1024];
  logic signed [15:0] line1_q7;
  logic signed [15:0] line1_q8;
  logic signed [15:0] v7;
  logic signed [15:0] v8;
  logic signed [15:0] v9;
  logic [9:0]         position7;
  logic               live7;
  logic               live8;
  logic               ready7;
  logic               ready8;

  always_ff @(posedge clk)
    line1_q7 <= line1[read1];

  always_ff @(posedge clk)
    if (live7)
      line1[position7] <= v7;

  always_ff @(posedge clk)
    if (rst) begin
      v7        <= '0;
      v8        <= '0;
      v9        <= '0;
      position7 <= '0;
      live7     <= 1'b0;
      live8     <= 1'b0;
      ready7    <= 1'b0;
      ready8    <= 1'b0;
      line1_q8  <= '0;
    end else begin
      v7        <= v6;
      v8        <= v7;
      v9        <= v8;
      position7 <= position6;
      live7     <= live_t6;
      live8     <= live7;
      ready7    <= live_t6 && filled6 >= rise;
      ready8    <= ready7;
      line1_q8  <= line1_q7;
    end

  logic signed [14:0] e9;
  logic               live9;
  logic [9:0]         position8;
  logic [9:0]         position9;
  logic [10:0]        filled8;
  logic [10:0]        filled9;

  always_ff @(posedge clk)
    if (rst || !live8) begin
      e9    <= '0;
      live9 <= 1'b0;
    end else begin
      e9    <= 15'(v8 - (!ready8 ? 16'sd0 : short1 ? v9 : line1_q8));
      live9 <= 1'b1;
    end

  always_ff @(posedge clk) begin
    position8 <= position7;
    position9 <= position8;
  end

  always_ff @(posedge clk)
    if (rst || !live8) begin
      filled8 <= '0;
      filled9 <= '0;
    end else begin
      filled8 <= filled8 + {10'd0, !filled8[10]};
      filled9 <= filled8;
    end

  // delay line 2 holds e for R + G samples, same read-ahead as delay line 1
  logic [9:0]         read2;
  logic signed [14:0] line2 [1024];
  logic signed [14:0] line2_q10;
  logic signed [14:0] line2_q11;
  logic signed [14:0] e10;
  logic signed [14:0] e11;
  logic signed [14:0] e12;
  logic [9:0]         position10;
  logic               live10;
  logic               live11;
  logic               ready10;
  logic               ready11;

  assign read2 = position9 - length2[9:0];

  always_ff @(posedge clk)
    line2_q10 <= line2[read2];

  always_ff @(posedge clk)
    if (live10)
      line2[position10] <= e10;

  always_ff @(posedge clk)
    if (rst) begin
      e10        <= '0;
      e11        <= '0;
      e12        <= '0;
      position10 <= '0;
      live10     <= 1'b0;
      live11     <= 1'b0;
      ready10    <= 1'b0;
      ready11    <= 1'b0;
      line2_q11  <= '0;
    end else begin
      e10        <= e9;
      e11        <= e10;
      e12        <= e11;
      position10 <= position9;
      live10     <= live9;
      live11     <= live10;
      ready10    <= live9 && filled9 >= length2;
      ready11    <= ready10;
      line2_q11  <= line2_q10;
    end

  logic signed [15:0] d12;
  logic               live12;

  always_ff @(posedge clk)
    if (rst || !live11) begin
      d12    <= '0;
      live12 <= 1'b0;
    end else begin
      d12    <= 16'(e11) - (!ready11 ? 16'sd0 : short2 ? 16'(e12) : 16'(line2_q11));
      live12 <= 1'b1;
    end

  // first accumulator and pole-zero products
  logic signed [24:0] p13;
  logic signed [23:0] zero_high13;
  logic signed [33:0] zero_low13;
  logic               live13;

  always_ff @(posedge clk)
    if (rst || !live12) begin
      p13         <= '0;
      zero_high13 <= '0;
      zero_low13  <= '0;
      live13      <= 1'b0;
    end else begin
      p13         <= p13 + 25'(d12);
      zero_high13 <= 24'(d12 * $signed({1'b0, pole_zero[23:17]}));
      zero_low13  <= 34'(d12 * $signed({1'b0, pole_zero[16:0]}));
      live13      <= 1'b1;
    end

  logic signed [40:0] zero14;
  logic signed [24:0] p14;
  logic               live14;
  logic signed [40:0] r15;
  logic               live15;

  always_ff @(posedge clk)
    if (rst || !live13) begin
      zero14 <= '0;
      p14    <= '0;
      live14 <= 1'b0;
    end else begin
      zero14 <= (41'(zero_high13) <<< 17) + 41'(zero_low13);
      p14    <= p13;
      live14 <= 1'b1;
    end

  always_ff @(posedge clk)
    if (rst || !live14) begin
      r15    <= '0;
      live15 <= 1'b0;
    end else begin
      r15    <= (41'(p14) <<< 8) + zero14;
      live15 <= 1'b1;
    end

  // second accumulator
  logic signed [49:0] s16;
  logic               live16;

  always_ff @(posedge clk)
    if (rst || !live15) begin
      s16    <= '0;
      live16 <= 1'b0;
    end else begin
      s16    <= s16 + 50'(r15);
      live16 <= 1'b1;
    end

  // shift in two steps, then clamp to 34 bits
  logic signed [49:0] shifted17;
  logic signed [49:0] shifted18;
  logic               live17;
  logic               live18;

  always_ff @(posedge clk)
    if (rst || !live16) begin
      shifted17 <= '0;
      live17    <= 1'b0;
    end else begin
      shifted17 <= s16 >>> {energy_shift[4:3], 3'b000};
      live17    <= 1'b1;
    end

  always_ff @(posedge clk)
    if (rst || !live17) begin
      shifted18 <= '0;
      live18    <= 1'b0;
    end else begin
      shifted18 <= shifted17 >>> energy_shift[2:0];
      live18    <= 1'b1;
    end

  logic signed [33:0] t19;
  logic               clip19;
  logic               live19;
  logic               fits18;

  assign fits18 = shifted18[49:33] == '0 || shifted18[49:33] == '1;

  always_ff @(posedge clk)
    if (rst || !live18) begin
      t19    <= '0;
      clip19 <= 1'b0;
      live19 <= 1'b0;
    end else begin
      t19    <= fits18 ? shifted18[33:0] : {shifted18[49], {33{!shifted18[49]}}};
      clip19 <= !fits18;
      live19 <= 1'b1;
    end

  // gain products
  logic signed [34:0] gain_high20;
  logic signed [34:0] gain_low20;
  logic               clip20;
  logic               live20;

  always_ff @(posedge clk)
    if (rst || !live19) begin
      gain_high20 <= '0;
      gain_low20  <= '0;
      clip20      <= 1'b0;
      live20      <= 1'b0;
    end else begin
      gain_high20 <= 35'($signed(t19[33:17]) * $signed({1'b0, gain}));
      gain_low20  <= 35'($signed({1'b0, t19[16:0]}) * $signed({1'b0, gain}));
      clip20      <= clip19;
      live20      <= 1'b1;
    end

  always_ff @(posedge clk)
    if (rst || !live20) begin
      y21    <= '0;
      clip21 <= 1'b0;
    end else begin
      y21    <= (gain_high20 <<< 1) + (gain_low20 >>> 16);
      clip21 <= clip20;
    end

endmodule
