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
  output logic               rail23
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

  // trapezoid input with its rail flag, ten samples later so that y meets
  // the restorer's look-ahead
  logic signed [15:0] v12;
  logic               rail12;
  logic [11:6]        live_pipe;
  logic               live12;

  pulse_delay #(.WIDTH(17), .DELAY(10)) v_delay (
    .clk (clk),
    .rst (rst),
    .d   ({rail2, v2}),
    .q   ({rail12, v12})
  );

  always_ff @(posedge clk)
    if (rst)
      live_pipe <= '0;
    else
      live_pipe <= {live_pipe[10:6], live6};

  assign live12 = live_pipe[11];

  // delay lines
  //
  // Each line is a ring of exactly its delay, R words for v and R + G words
  // for e, read before it is written at one address, so every delay from 1
  // to 1,024 samples needs one port and no bypass. A line reads as zero until
  // it has gone round once. The rail flag travels in the spare bits of both
  // lines and leaves line 2 after 2R + G samples, which closes the window of
  // the rail test.
  logic [10:0] length2;

  always_ff @(posedge clk)
    length2 <= rise + flat;

  logic [9:0]         slot1;
  logic [10:0]        next1;
  logic               round1;
  logic [16:0]        line1 [1024];
  logic [16:0]        line1_q13;
  logic signed [15:0] v13;
  logic               rail13;
  logic               live13;
  logic               ready13;

  assign next1 = 11'(slot1) + 1'b1;

  always_ff @(posedge clk)
    if (rst || !live12) begin
      slot1  <= '0;
      round1 <= 1'b0;
    end else if (next1 == rise) begin
      slot1  <= '0;
      round1 <= 1'b1;
    end else begin
      slot1  <= next1[9:0];
    end

  always_ff @(posedge clk) begin
    line1_q13 <= line1[slot1];
    if (live12)
      line1[slot1] <= {rail12, v12};
  end

  always_ff @(posedge clk)
    if (rst || !live12) begin
      v13     <= '0;
      rail13  <= 1'b0;
      live13  <= 1'b0;
      ready13 <= 1'b0;
    end else begin
      v13     <= v12;
      rail13  <= rail12;
      live13  <= 1'b1;
      ready13 <= round1;
    end

  logic signed [14:0] e14;
  logic               rail14;
  logic               rail_late14;
  logic               live14;

  always_ff @(posedge clk)
    if (rst || !live13) begin
      e14         <= '0;
      rail14      <= 1'b0;
      rail_late14 <= 1'b0;
      live14      <= 1'b0;
    end else begin
      e14         <= 15'(v13 - (ready13 ? $signed(line1_q13[15:0]) : 16'sd0));
      rail14      <= rail13;
      rail_late14 <= ready13 && line1_q13[16];
      live14      <= 1'b1;
    end

  logic [9:0]         slot2;
  logic [10:0]        next2;
  logic               round2;
  logic [15:0]        line2 [1024];
  logic [15:0]        line2_q15;
  logic signed [14:0] e15;
  logic               rail15;
  logic               live15;
  logic               ready15;

  assign next2 = 11'(slot2) + 1'b1;

  always_ff @(posedge clk)
    if (rst || !live14) begin
      slot2  <= '0;
      round2 <= 1'b0;
    end else if (next2 == length2) begin
      slot2  <= '0;
      round2 <= 1'b1;
    end else begin
      slot2  <= next2[9:0];
    end

  always_ff @(posedge clk) begin
    line2_q15 <= line2[slot2];
    if (live14)
      line2[slot2] <= {rail_late14, e14};
  end

  always_ff @(posedge clk)
    if (rst || !live14) begin
      e15     <= '0;
      rail15  <= 1'b0;
      live15  <= 1'b0;
      ready15 <= 1'b0;
    end else begin
      e15     <= e14;
      rail15  <= rail14;
      live15  <= 1'b1;
      ready15 <= round2;
    end

  logic signed [15:0] d16;
  logic               live16;
  logic [10:0]        rails16;

  always_ff @(posedge clk)
    if (rst || !live15) begin
      d16     <= '0;
      rails16 <= '0;
      live16  <= 1'b0;
    end else begin
      d16     <= 16'(e15) - (ready15 ? 16'($signed(line2_q15[14:0])) : 16'sd0);
      rails16 <= rails16 + 11'(rail15) - 11'(ready15 && line2_q15[15]);
      live16  <= 1'b1;
    end

  // rail within the last 2R + G samples, beside y at the restorer
  logic [23:17] near_pipe;

  always_ff @(posedge clk)
    if (rst)
      near_pipe <= '0;
    else
      near_pipe <= {near_pipe[22:17], rails16 != '0};

  assign rail23 = near_pipe[23];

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
