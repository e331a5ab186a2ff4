// pulse_restorer as of ddffc44, from git show with _before added to the changed modules' names
module pulse_restorer_before (
  input  logic               clk,
  input  logic               rst,
  input  logic [3:0]         slot,

  input  logic [11:0]        bl_holdoff,
  input  logic [15:0]        bl_weight,

  input  logic               live8,
  input  logic               pabove8,
  input  logic               early8,
  input  logic signed [34:0] y23,
  input  logic               clip23,
  input  logic               rail25,

  output logic [15:0]        energy26,
  output logic               saturated26
);

  // hold-off after the last pabove
  logic [11:0] hold;
  logic        hold_zero;
  logic        update;

  assign update = !pabove8 && hold_zero;

  always_ff @(posedge clk)
    if (rst || !live8) begin
      hold      <= '0;
      hold_zero <= 1'b1;
    end else if (pabove8) begin
      hold      <= bl_holdoff;
      hold_zero <= bl_holdoff == '0;
    end else if (!hold_zero) begin
      hold      <= hold - 1'b1;
      hold_zero <= hold == 12'd1;
    end

  // restorer loop
  //
  // The step is registered, so the state that the multiplier sees is one
  // sample older than the one it is added to. This keeps the multiplier and
  // the 51-bit add alone in the one-sample loop.
  logic signed [50:0] level;
  logic signed [34:0] level_int;
  logic signed [34:0] y24;
  logic signed [35:0] difference;
  logic               step_fits;
  logic signed [17:0] step;
  logic signed [34:0] product;

  assign level_int  = 35'(level >>> 16);
  assign difference = 36'(y23) - 36'(level_int);
  assign step_fits  = difference[35:17] == '0 || difference[35:17] == '1;
  assign product    = step * $signed({1'b0, bl_weight});

  always_ff @(posedge clk)
    if (rst) begin
      y24  <= '0;
      step <= '0;
    end else begin
      y24  <= y23;
      step <= step_fits ? difference[17:0] : {difference[35], {17{!difference[35]}}};
    end

  // the fraction bits load as zero, so they need no load path
  logic signed [50:0] level_next;

  assign level_next = level + 51'(product);

  logic signed [34:0] level_high;
  logic [15:0]        level_low;

  assign level = {level_high, level_low};

  always_ff @(posedge clk)
    if (rst || !live8)
      level_high <= '0;
    else if (update)
      level_high <= early8 ? y24 : level_next[50:16];

  always_ff @(posedge clk)
    if (rst || !live8 || (update && early8))
      level_low <= '0;
    else if (update)
      level_low <= level_next[15:0];

  // state beside y of the same sample, sixteen cycles later
  logic signed [34:0] history [16];
  logic signed [34:0] level24;

  always_ff @(posedge clk)
    history[slot] <= level_int;

  always_ff @(posedge clk)
    level24 <= history[slot + 4'd1];

  // energy and saturation
  logic signed [35:0] height25;
  logic               clip24;
  logic               clip25;
  logic               over25;

  assign over25 = !height25[35] && height25[34:16] != '0;

  always_ff @(posedge clk)
    if (rst) begin
      height25    <= '0;
      clip24      <= 1'b0;
      clip25      <= 1'b0;
      energy26    <= '0;
      saturated26 <= 1'b0;
    end else begin
      height25    <= 36'(y24) - 36'(level24);
      clip24      <= clip23;
      clip25      <= clip24;
      energy26    <= height25[35] ? 16'd0 : over25 ? 16'hffff : height25[15:0];
      saturated26 <= over25 || clip25 || rail25;
    end

endmodule
