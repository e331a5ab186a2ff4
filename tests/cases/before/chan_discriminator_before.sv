// chan_discriminator as of ddffc44, from git show with _before added to the changed modules' names
module chan_discriminator_before (
  input  logic               clk,
  input  logic               rst,
  input  logic               run,
  input  logic signed [13:0] sample,

  input  logic               polarity,
  input  logic [1:0]         fast_length,
  input  logic [3:0]         bl_shift,
  input  logic [11:0]        holdoff,
  input  logic signed [15:0] threshold,

  output logic               crossing,
  output logic               above,
  output logic signed [15:0] fast,
  output logic signed [13:0] sample_out,
  output logic               live,
  output logic signed [15:0] baseline,
  output logic signed [15:0] mean
);

  // Input register. It is also the landing register of the samples at the
  // boundary of variant_core, so nothing may be placed in front of it.
  logic signed [13:0] x0;
  logic               run0;

  always_ff @(posedge clk)
    if (rst) begin
      x0   <= '0;
      run0 <= 1'b0;
    end else begin
      x0   <= sample;
      run0 <= run;
    end

  // The moving sum adds each sample and drops the one L samples back, so a
  // new length is taken only while no run is going on. The stages up to the
  // scaled sum must be empty too, because the last sums of a run are still
  // scaled there for a few cycles after run falls.
  logic [1:0] length_code;
  logic       live1;
  logic       live2;
  logic       live3;

  always_ff @(posedge clk)
    if (rst || !(run0 || live1 || live2 || live3))
      length_code <= fast_length;

  // polarity and delay line
  logic signed [15:0] v1;
  logic signed [15:0] taps [1:8];
  logic signed [13:0] x1;

  always_ff @(posedge clk)
    if (rst || !run0) begin
      v1    <= '0;
      live1 <= 1'b0;
      x1    <= '0;
      for (int i = 1; i <= 8; i++)
        taps[i] <= '0;
    end else begin
      v1    <= polarity ? -16'(x0) : 16'(x0);
      live1 <= 1'b1;
      x1    <= x0;
      taps[1] <= v1;
      for (int i = 2; i <= 8; i++)
        taps[i] <= taps[i-1];
    end

  // moving sum difference
  logic signed [15:0] leaving;
  logic signed [16:0] delta2;
  logic signed [15:0] v2;
  logic signed [13:0] x2;

  always_comb
    case (length_code)
      2'd0:    leaving = taps[1];
      2'd1:    leaving = taps[2];
      2'd2:    leaving = taps[4];
      default: leaving = taps[8];
    endcase

  always_ff @(posedge clk)
    if (rst || !live1) begin
      delta2 <= '0;
      v2     <= '0;
      live2  <= 1'b0;
      x2     <= '0;
    end else begin
      delta2 <= 17'(v1) - 17'(leaving);
      v2     <= v1;
      live2  <= live1;
      x2     <= x1;
    end

  // moving sum
  logic signed [18:0] sum3;
  logic signed [15:0] v3;
  logic signed [13:0] x3;

  always_ff @(posedge clk)
    if (rst || !live2) begin
      sum3  <= '0;
      v3    <= '0;
      live3 <= 1'b0;
      x3    <= '0;
    end else begin
      sum3  <= sum3 + 19'(delta2);
      v3    <= v2;
      live3 <= live2;
      x3    <= x2;
    end

  // scaled sum, fast filter, threshold compares and baseline step
  //
  // The fast filter takes the baseline of the sample before, so it and both
  // compares are formed here from the level register, and the baseline loop
  // sees them only through the registers hit4 and keep4.
  logic signed [15:0] scaled;
  logic signed [15:0] fast_next;
  logic signed [17:0] hit_difference;
  logic signed [17:0] keep_difference;
  logic signed [15:0] mean4;
  logic signed [15:0] fast4;
  logic               hit4;
  logic               keep4;
  logic signed [31:0] step4;
  logic               live4;
  logic               settle4;
  logic [10:0]        count4;
  logic signed [13:0] x4;
  logic [3:0]         remaining_shift;
  logic signed [31:0] level;
  logic signed [15:0] level_int;

  assign level_int       = level[31:16];
  assign scaled          = 16'(sum3 >>> length_code);
  assign fast_next       = scaled - level_int;
  assign hit_difference  = 18'(fast_next) - 18'(threshold);
  assign keep_difference = 18'(fast_next) - 18'(threshold >>> 1);

  assign settle4 = !count4[10];

  // k is 4 to 15, as the registers limit it, so every shift by k takes its
  // first four bits as a fixed shift and selects only the rest
  assign remaining_shift = bl_shift - 4'd4;

  always_ff @(posedge clk)
    if (rst || !live3) begin
      mean4   <= '0;
      fast4   <= '0;
      hit4    <= 1'b0;
      keep4   <= 1'b0;
      step4   <= '0;
      live4   <= 1'b0;
      count4  <= '0;
      x4      <= '0;
    end else begin
      mean4   <= scaled;
      fast4   <= fast_next;
      hit4    <= hit_difference >= 0;
      keep4   <= keep_difference >= 0;
      step4   <= 32'($signed({v3, 12'd0}) >>> remaining_shift);
      live4   <= live3;
      if (live4 && settle4)
        count4 <= count4 + 1'b1;
      x4      <= x3;
    end

  // baseline loop
  //
  // B + (((v << 16) - B) >>> k) is formed as B + (v << (16 - k)) + ~(B >>> k) + z,
  // where z is set when the low k bits of B are zero. Both forms are equal for
  // k <= 16, and the second needs one carry chain in the one-sample loop after
  // a carry-save stage. The update enable is a gate of registers only.
  logic [31:0]        level_shifted;
  logic [15:0]        low_mask;
  logic               low_zero;
  logic [31:0]        partial_sum;
  logic [31:0]        partial_carry;
  logic signed [31:0] level_next;
  logic               hit;
  logic               above_next;
  logic               cross_next;
  logic               update;
  logic [11:0]        hold;
  logic               hold_zero;
  logic               above5;

  assign level_shifted = ~32'((level >>> 4) >>> remaining_shift);
  assign low_mask      = ~(16'hfff0 << remaining_shift);
  assign low_zero      = (level[15:0] & low_mask) == '0;
  assign partial_sum   = level ^ step4 ^ level_shifted;
  assign partial_carry = {(level[30:0] & step4[30:0]) | (level[30:0] & level_shifted[30:0])
                          | (step4[30:0] & level_shifted[30:0]), low_zero};
  assign level_next    = partial_sum + partial_carry;
  assign hit           = !settle4 && hit4;
  assign above_next    = hit || (above5 && keep4);
  assign cross_next    = hit && !above5;
  assign update        = settle4 || (!cross_next && hold_zero);

  always_ff @(posedge clk)
    if (rst || !live4) begin
      level <= 32'(v3) <<< 16;
    end else if (update) begin
      level <= level_next;
    end

  always_ff @(posedge clk)
    if (rst || !live4) begin
      hold      <= '0;
      hold_zero <= 1'b1;
    end else if (cross_next) begin
      hold      <= holdoff;
      hold_zero <= holdoff == '0;
    end else if (!hold_zero) begin
      hold      <= hold - 1'b1;
      hold_zero <= hold == 12'd1;
    end

  // outputs
  always_ff @(posedge clk)
    if (rst || !live4) begin
      above5     <= 1'b0;
      crossing   <= 1'b0;
      fast       <= '0;
      sample_out <= '0;
      live       <= 1'b0;
      baseline   <= '0;
      mean       <= '0;
    end else begin
      above5     <= above_next;
      crossing   <= cross_next;
      fast       <= fast4;
      sample_out <= x4;
      live       <= 1'b1;
      baseline   <= level_int;
      mean       <= mean4;
    end

  assign above = above5;

endmodule
