// pulse_channel as of ddffc44, from git show with _before added to the changed modules' names
module pulse_channel_before (
  input  logic               proc_clk,
  input  logic               proc_rst,
  input  logic               run,
  input  logic signed [13:0] sample,
  input  logic [47:0]        timestamp,
  input  logic               armed,

  input  logic               polarity,
  input  logic [1:0]         fast_length,
  input  logic [3:0]         bl_shift,
  input  logic [11:0]        holdoff,
  input  logic signed [15:0] threshold,

  input  logic [10:0]        rise,
  input  logic [23:0]        pole_zero,
  input  logic [4:0]         energy_shift,
  input  logic [16:0]        gain,
  input  logic [10:0]        peak,
  input  logic [10:0]        pileup,
  input  logic signed [15:0] pulse_threshold,
  input  logic [11:0]        bl_holdoff,
  input  logic [15:0]        bl_weight,
  input  logic [3:0]         cfd_delay,
  input  logic [7:0]         cfd_fraction,
  input  logic               hist_pileup,

  // R + G, max(I, 17) and the fit mask of the shift, formed in pulse_settings
  input  logic [10:0]        length2,
  input  logic [10:0]        window,
  input  logic [15:0]        fit_mask,

  output logic               crossing,
  output logic               above,

  output logic               offer,
  input  logic               take,
  output logic               word_valid,
  output logic [31:0]        word,

  output logic               hist_valid,
  output logic [10:0]        hist_bin,

  output logic [3:0]         increments,
  output logic               drained
);

  // one position for every ring of distributed RAM, each read at its own distance
  logic [3:0] slot;

  always_ff @(posedge proc_clk)
    if (proc_rst)
      slot <= '0;
    else
      slot <= slot + 1'b1;

  // discriminator, for the trigger-out pin and the slope filter's scaled sum
  logic [15:0] mean6;

  /* verilator lint_off PINCONNECTEMPTY */
  chan_discriminator_before discriminator (
    .clk         (proc_clk),
    .rst         (proc_rst),
    .run         (run),
    .sample      (sample),
    .polarity    (polarity),
    .fast_length (fast_length),
    .bl_shift    (bl_shift),
    .holdoff     (holdoff),
    .threshold   (threshold),
    .crossing    (crossing),
    .above       (above),
    .fast        (),
    .sample_out  (),
    .live        (),
    .baseline    (),
    .mean        (mean6)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // slope filter, trapezoid and gain
  logic               live7;
  logic signed [15:0] slope7;
  logic               live8;
  logic               pabove8;
  logic               pcross8;
  logic               early8;
  logic               rail25;
  logic signed [34:0] y23;
  logic               clip23;

  pulse_shaper_before shaper (
    .clk             (proc_clk),
    .rst             (proc_rst),
    .slot            (slot),
    .run             (run),
    .sample          (sample),
    .polarity        (polarity),
    .fast_length     (fast_length),
    .rise            (rise),
    .length2         (length2),
    .pole_zero       (pole_zero),
    .energy_shift    (energy_shift),
    .fit_mask        (fit_mask),
    .gain            (gain),
    .pulse_threshold (pulse_threshold),
    .mean6           (mean6),
    .live7           (live7),
    .slope7          (slope7),
    .live8           (live8),
    .pabove8         (pabove8),
    .pcross8         (pcross8),
    .early8          (early8),
    .y23             (y23),
    .clip23          (clip23),
    .rail25          (rail25)
  );

  // pulse flags, eighteen samples on
  logic [7:0] armed_pipe;
  logic       wanted8;
  logic       live26;
  logic       cross26;
  logic       wanted26;

  always_ff @(posedge proc_clk)
    if (proc_rst)
      armed_pipe <= '0;
    else
      armed_pipe <= {armed_pipe[6:0], armed};

  assign wanted8 = pcross8 && armed_pipe[7] && !early8;

  // a pulse wanted at sample 8 reaches the queue 19 cycles later
  logic [4:0] armed_recent;

  always_ff @(posedge proc_clk)
    if (proc_rst)
      armed_recent <= '0;
    else if (armed_pipe[7])
      armed_recent <= 5'd31;
    else if (armed_recent != '0)
      armed_recent <= armed_recent - 1'b1;

  pulse_delay #(.WIDTH(3), .DELAY(18), .CLEAR(1'b1)) flags (
    .clk  (proc_clk),
    .rst  (proc_rst),
    .slot (slot),
    .d    ({live8, pcross8, wanted8}),
    .q    ({live26, cross26, wanted26})
  );

  // baseline restorer and energy
  logic [15:0] energy26;
  logic        saturated26;

  pulse_restorer_before restorer (
    .clk         (proc_clk),
    .rst         (proc_rst),
    .slot        (slot),
    .bl_holdoff  (bl_holdoff),
    .bl_weight   (bl_weight),
    .live8       (live8),
    .pabove8     (pabove8),
    .early8      (early8),
    .y23         (y23),
    .clip23      (clip23),
    .rail25      (rail25),
    .energy26    (energy26),
    .saturated26 (saturated26)
  );

  // constant-fraction timing
  logic        found26;
  logic [3:0]  offset26;
  logic [15:0] before26;
  logic [15:0] after26;

  pulse_timing timing (
    .clk          (proc_clk),
    .rst          (proc_rst),
    .slot         (slot),
    .cfd_delay    (cfd_delay),
    .cfd_fraction (cfd_fraction),
    .live7        (live7),
    .slope7       (slope7),
    .found26      (found26),
    .offset26     (offset26),
    .before26     (before26),
    .after26      (after26)
  );

  // pile-up, event queue and histogram updates
  logic completed;
  logic completed_piled;
  logic lost;
  logic events_empty;

  pulse_events_before events (
    .clk             (proc_clk),
    .rst             (proc_rst),
    .peak            (peak),
    .pileup          (pileup),
    .window          (window),
    .hist_pileup     (hist_pileup),
    .timestamp       (timestamp),
    .live26          (live26),
    .cross26         (cross26),
    .wanted26        (wanted26),
    .energy26        (energy26),
    .saturated26     (saturated26),
    .found26         (found26),
    .offset26        (offset26),
    .before26        (before26),
    .after26         (after26),
    .offer           (offer),
    .take            (take),
    .word_valid      (word_valid),
    .word            (word),
    .hist_valid      (hist_valid),
    .hist_bin        (hist_bin),
    .completed       (completed),
    .completed_piled (completed_piled),
    .lost            (lost),
    .empty           (events_empty)
  );

  // status counts, kept in pulse_core
  assign increments = {lost, completed_piled, completed, pcross8};

  // no pulse of the armed time left in the channel
  always_ff @(posedge proc_clk)
    if (proc_rst) drained <= 1'b1;
    else          drained <= !armed && armed_pipe == '0 && armed_recent == '0 && events_empty;

endmodule
