// pulse_shaper as of ddffc44, from git show with _before added to the changed modules' names
module pulse_shaper_before (
  input  logic               clk,
  input  logic               rst,
  input  logic [3:0]         slot,
  input  logic               run,
  input  logic signed [13:0] sample,

  input  logic               polarity,
  input  logic [1:0]         fast_length,
  input  logic [10:0]        rise,
  input  logic [10:0]        length2,
  input  logic [23:0]        pole_zero,
  input  logic [4:0]         energy_shift,
  input  logic [15:0]        fit_mask,
  input  logic [16:0]        gain,
  input  logic signed [15:0] pulse_threshold,

  input  logic [15:0]        mean6,

  output logic               live7,
  output logic signed [15:0] slope7,
  output logic               live8,
  output logic               pabove8,
  output logic               pcross8,
  output logic               early8,
  output logic signed [34:0] y23,
  output logic               clip23,
  output logic               rail25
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

  // The length is taken as in the discriminator, once the stages that match
  // its first four are empty, so both hold one length in every run. The slope
  // stage meets the discriminator's scaled sum two cycles after its stage 4
  // and takes the length through two registers.
  logic [1:0] length_code;
  logic [1:0] length_code5;
  logic [1:0] length_code6;
  logic       live2;
  logic       live3;
  logic       live4;

  always_ff @(posedge clk)
    if (rst || !(run1 || live2 || live3 || live4))
      length_code <= fast_length;

  always_ff @(posedge clk) begin
    length_code5 <= length_code;
    length_code6 <= length_code5;
  end

  // polarity, rail flag and moving-sum delay line
  logic signed [15:0] v2;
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

  // slope filter from the discriminator's scaled sum
  //
  // The discriminator gives S >>> l as its scaled sum. With the low l bits of
  // S kept here, (S[n] - S[n-L]) >>> l is the difference of two scaled sums
  // less one when the low bits of S[n] are below those of S[n-L], and every
  // difference is taken modulo 2**16 like the slope itself. The first L slopes
  // of a run read words of an earlier run, which nothing uses, because pabove
  // is held while the baseline settles and the CFD search starts after it.
  logic [2:0]         leaving;
  logic [2:0]         delta3;
  logic [2:0]         low4;
  logic [2:0]         low5;
  logic [2:0]         low6;
  logic               live5;
  logic               live6;
  logic [12:0]        count6;

  always_comb
    case (length_code)
      2'd0:    leaving = taps[1][2:0];
      2'd1:    leaving = taps[2][2:0];
      2'd2:    leaving = taps[4][2:0];
      default: leaving = taps[8][2:0];
    endcase

  always_ff @(posedge clk)
    if (rst || !live2) begin
      delta3 <= '0;
      live3  <= 1'b0;
    end else begin
      delta3 <= v2[2:0] - leaving;
      live3  <= 1'b1;
    end

  always_ff @(posedge clk)
    if (rst || !live3) begin
      low4  <= '0;
      live4 <= 1'b0;
    end else begin
      low4  <= low4 + delta3;
      live4 <= 1'b1;
    end

  always_ff @(posedge clk)
    if (rst) begin
      low5  <= '0;
      low6  <= '0;
      live5 <= 1'b0;
      live6 <= 1'b0;
    end else begin
      low5  <= low4;
      low6  <= low5;
      live5 <= live4;
      live6 <= live5;
    end

  always_ff @(posedge clk)
    if (rst || !live5)
      count6 <= '0;
    else if (live6 && !count6[12])
      count6 <= count6 + 1'b1;

  // earlier scaled sums and low bits in distributed RAM
  logic [18:0] mean_history [16];
  logic [15:0] mean_leaving;
  logic [2:0]  low_leaving;
  logic [2:0]  low_mask;
  logic        borrow6;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [16:0] difference6;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]  length;

  assign length   = 4'd1 << length_code6;
  assign low_mask = 3'(length - 1'b1);
  assign {low_leaving, mean_leaving} = mean_history[slot - length];
  assign borrow6  = (low6 & low_mask) < (low_leaving & low_mask);

  // the borrow enters below bit 0, so one carry chain takes both
  assign difference6 = {mean6, 1'b0} - {mean_leaving, borrow6};

  always_ff @(posedge clk)
    mean_history[slot] <= {low6, mean6};

  logic settle7;
  logic early7;

  always_ff @(posedge clk)
    if (rst || !live6) begin
      slope7  <= '0;
      live7   <= 1'b0;
      settle7 <= 1'b1;
      early7  <= 1'b1;
    end else begin
      slope7  <= difference6[16:1];
      live7   <= 1'b1;
      settle7 <= count6 < 13'd1024;
      early7  <= !count6[12];
    end

  logic above_before;

  always_ff @(posedge clk)
    if (rst || !live7) begin
      pabove8      <= 1'b0;
      live8        <= 1'b0;
      early8       <= 1'b1;
      above_before <= 1'b0;
    end else begin
      pabove8      <= !settle7 && slope7 >= pulse_threshold;
      live8        <= 1'b1;
      early8       <= early7;
      above_before <= pabove8;
    end

  assign pcross8 = pabove8 && !above_before;

  // trapezoid input with its rail flag, twelve samples later so that y meets
  // the restorer's look-ahead
  logic signed [15:0] v14;
  logic               rail14;
  logic [13:8]        live_pipe;
  logic               live14;

  pulse_delay #(.WIDTH(17), .DELAY(12)) v_delay (
    .clk  (clk),
    .rst  (rst),
    .slot (slot),
    .d    ({rail2, v2}),
    .q    ({rail14, v14})
  );

  always_ff @(posedge clk)
    if (rst)
      live_pipe <= '0;
    else
      live_pipe <= {live_pipe[12:8], live8};

  assign live14 = live_pipe[13];

  // Rise and R + G are taken only while the shaper is empty, so a run keeps
  // the delay lines and sums that it started with.
  logic [10:0] rise_run;
  logic [10:0] length2_run;
  logic        live15;
  logic        live16;

  always_ff @(posedge clk)
    if (rst || !(run1 || live2 || live3 || live4 || live5 || live6 || live7 || live8 || live_pipe != '0
                 || live15 || live16)) begin
      rise_run    <= rise;
      length2_run <= length2;
    end

  // delay lines
  //
  // Each line is a ring of exactly its delay, R words for v and R + G words
  // for e, read before it is written at one address, so every delay from 1
  // to 1,024 samples needs one port and no bypass. A line reads as zero until
  // it has gone round once. The rail flag travels in the spare bits of both
  // lines and leaves line 2 after 2R + G samples, which closes the window of
  // the rail test.
  logic [9:0]         slot1;
  logic [10:0]        next1;
  logic               round1;
  logic [16:0]        line1 [1024];
  logic [16:0]        line1_q15;
  logic signed [15:0] v15;
  logic               rail15;
  logic               ready15;

  assign next1 = 11'(slot1) + 1'b1;

  always_ff @(posedge clk)
    if (rst || !live14) begin
      slot1  <= '0;
      round1 <= 1'b0;
    end else if (next1 == rise_run) begin
      slot1  <= '0;
      round1 <= 1'b1;
    end else begin
      slot1  <= next1[9:0];
    end

  always_ff @(posedge clk) begin
    line1_q15 <= line1[slot1];
    if (live14)
      line1[slot1] <= {rail14, v14};
  end

  always_ff @(posedge clk)
    if (rst || !live14) begin
      v15     <= '0;
      rail15  <= 1'b0;
      live15  <= 1'b0;
      ready15 <= 1'b0;
    end else begin
      v15     <= v14;
      rail15  <= rail14;
      live15  <= 1'b1;
      ready15 <= round1;
    end

  logic signed [14:0] e16;
  logic               rail16;
  logic               rail_late16;

  always_ff @(posedge clk)
    if (rst || !live15) begin
      e16         <= '0;
      rail16      <= 1'b0;
      rail_late16 <= 1'b0;
      live16      <= 1'b0;
    end else begin
      e16         <= 15'(v15 - (ready15 ? $signed(line1_q15[15:0]) : 16'sd0));
      rail16      <= rail15;
      rail_late16 <= ready15 && line1_q15[16];
      live16      <= 1'b1;
    end

  logic [9:0]         slot2;
  logic [10:0]        next2;
  logic               round2;
  logic [15:0]        line2 [1024];
  logic [15:0]        line2_q17;
  logic signed [14:0] e17;
  logic               rail17;
  logic               live17;
  logic               ready17;

  assign next2 = 11'(slot2) + 1'b1;

  always_ff @(posedge clk)
    if (rst || !live16) begin
      slot2  <= '0;
      round2 <= 1'b0;
    end else if (next2 == length2_run) begin
      slot2  <= '0;
      round2 <= 1'b1;
    end else begin
      slot2  <= next2[9:0];
    end

  always_ff @(posedge clk) begin
    line2_q17 <= line2[slot2];
    if (live16)
      line2[slot2] <= {rail_late16, e16};
  end

  always_ff @(posedge clk)
    if (rst || !live16) begin
      e17     <= '0;
      rail17  <= 1'b0;
      live17  <= 1'b0;
      ready17 <= 1'b0;
    end else begin
      e17     <= e16;
      rail17  <= rail16;
      live17  <= 1'b1;
      ready17 <= round2;
    end

  logic signed [15:0] d18;
  logic               live18;
  logic [10:0]        rails18;
  logic               rail_out17;
  logic [1:0]         rail_change17;

  assign rail_out17    = ready17 && line2_q17[15];
  assign rail_change17 = {rail_out17 && !rail17, rail17 != rail_out17};

  always_ff @(posedge clk)
    if (rst || !live17) begin
      d18     <= '0;
      rails18 <= '0;
      live18  <= 1'b0;
    end else begin
      d18     <= 16'(e17) - (ready17 ? 16'($signed(line2_q17[14:0])) : 16'sd0);
      rails18 <= rails18 + {{9{rail_change17[1]}}, rail_change17};
      live18  <= 1'b1;
    end

  // rail within the last 2R + G samples, beside y at the restorer
  logic [25:19] near_pipe;

  always_ff @(posedge clk)
    if (rst)
      near_pipe <= '0;
    else
      near_pipe <= {near_pipe[24:19], rails18 != '0};

  assign rail25 = near_pipe[25];

  // first accumulator and pole-zero products
  logic signed [24:0] p19;
  logic signed [23:0] zero_high19;
  logic signed [33:0] zero_low19;
  logic               live19;

  always_ff @(posedge clk)
    if (rst || !live18) begin
      p19         <= '0;
      zero_high19 <= '0;
      zero_low19  <= '0;
      live19      <= 1'b0;
    end else begin
      p19         <= p19 + 25'(d18);
      zero_high19 <= 24'(d18 * $signed({1'b0, pole_zero[23:17]}));
      zero_low19  <= 34'(d18 * $signed({1'b0, pole_zero[16:0]}));
      live19      <= 1'b1;
    end

  // the three terms in two carry chains: bits 0 to 7 are those of the low
  // product, and the high product meets the low one from bit 17
  logic signed [40:0] r20;
  logic               live20;
  logic signed [23:0] zero_upper19;
  logic [32:0]        r_upper19;

  assign zero_upper19 = zero_high19 + 24'(zero_low19 >>> 17);
  assign r_upper19    = 33'(p19) + {zero_upper19, zero_low19[16:8]};

  always_ff @(posedge clk)
    if (rst || !live19) begin
      r20    <= '0;
      live20 <= 1'b0;
    end else begin
      r20    <= {r_upper19, zero_low19[7:0]};
      live20 <= 1'b1;
    end

  // second accumulator
  logic signed [49:0] s21;
  logic               live21;

  always_ff @(posedge clk)
    if (rst || !live20) begin
      s21    <= '0;
      live21 <= 1'b0;
    end else begin
      s21    <= s21 + 50'(r20);
      live21 <= 1'b1;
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
  logic signed [32:0] shift1;
  logic               fits21;
  logic signed [33:0] t22;
  logic               clip22;
  logic               live22;

  assign shift16 = energy_shift[4] ? s21 >>> 16 : s21;
  assign shift8  = energy_shift[3] ? shift16 >>> 8 : shift16;
  assign shift4  = energy_shift[2] ? shift8 >>> 4 : shift8;
  assign shift2  = energy_shift[1] ? shift4 >>> 2 : shift4;
  assign shift1  = 33'(energy_shift[0] ? shift2 >>> 1 : shift2);

  assign fits21 = ((s21[49:34] ^ s21[48:33]) & fit_mask) == '0;

  // A clamped t is the sign of s over 33 copies of its inverse, so the low
  // bits are cleared through the register's reset for a negative s and set
  // through the data for a positive one. The top bit is the sign of s.
  always_ff @(posedge clk)
    if (rst || !live21) begin
      t22[33] <= 1'b0;
      clip22  <= 1'b0;
      live22  <= 1'b0;
    end else begin
      t22[33] <= s21[49];
      clip22  <= !fits21;
      live22  <= 1'b1;
    end

  always_ff @(posedge clk)
    if (rst || !live21 || (!fits21 && s21[49]))
      t22[32:0] <= '0;
    else
      t22[32:0] <= shift1[32:0] | {33{!fits21}};

  // gain, both products added in the cycle they are formed
  logic signed [34:0] gain_high22;
  logic signed [34:0] gain_low22;

  assign gain_high22 = 35'($signed(t22[33:17]) * $signed({1'b0, gain}));
  assign gain_low22  = 35'($signed({1'b0, t22[16:0]}) * $signed({1'b0, gain}));

  always_ff @(posedge clk)
    if (rst || !live22) begin
      y23    <= '0;
      clip23 <= 1'b0;
    end else begin
      y23    <= (gain_high22 <<< 1) + (gain_low22 >>> 16);
      clip23 <= clip22;
    end

endmodule
