module pulse_channel #(
  parameter logic [3:0] CHANNEL = 4'd0
) (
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
  input  logic [10:0]        flat,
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

  output logic               crossing,
  output logic               above,

  output logic               event_valid,
  output logic [127:0]       event_data,
  input  logic               event_ready,

  output logic               hist_valid,
  output logic [10:0]        hist_bin,

  input  logic [1:0]         status_select,
  output logic [31:0]        status_data
);

  // discriminator, for the trigger-out pin
  /* verilator lint_off PINCONNECTEMPTY */
  chan_discriminator discriminator (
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
    .baseline    ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // slope filter, trapezoid and gain
  logic               live5;
  logic signed [15:0] slope5;
  logic               live6;
  logic               pabove6;
  logic               pcross6;
  logic               early6;
  logic               rail23;
  logic signed [34:0] y21;
  logic               clip21;

  pulse_shaper shaper (
    .clk             (proc_clk),
    .rst             (proc_rst),
    .run             (run),
    .sample          (sample),
    .polarity        (polarity),
    .fast_length     (fast_length),
    .rise            (rise),
    .flat            (flat),
    .pole_zero       (pole_zero),
    .energy_shift    (energy_shift),
    .gain            (gain),
    .pulse_threshold (pulse_threshold),
    .live5           (live5),
    .slope5          (slope5),
    .live6           (live6),
    .pabove6         (pabove6),
    .pcross6         (pcross6),
    .early6          (early6),
    .y21             (y21),
    .clip21          (clip21),
    .rail23          (rail23)
  );

  // pulse flags, eighteen samples on
  logic [5:0] armed_pipe;
  logic       wanted6;
  logic       live24;
  logic       cross24;
  logic       wanted24;

  always_ff @(posedge proc_clk)
    if (proc_rst)
      armed_pipe <= '0;
    else
      armed_pipe <= {armed_pipe[4:0], armed};

  assign wanted6 = pcross6 && armed_pipe[5] && !early6;

  pulse_delay #(.WIDTH(3), .DELAY(18), .CLEAR(1'b1)) flags (
    .clk (proc_clk),
    .rst (proc_rst),
    .d   ({live6, pcross6, wanted6}),
    .q   ({live24, cross24, wanted24})
  );

  // baseline restorer and energy
  logic [15:0] energy24;
  logic        saturated24;

  pulse_restorer restorer (
    .clk         (proc_clk),
    .rst         (proc_rst),
    .bl_holdoff  (bl_holdoff),
    .bl_weight   (bl_weight),
    .live6       (live6),
    .pabove6     (pabove6),
    .early6      (early6),
    .y21         (y21),
    .clip21      (clip21),
    .rail23      (rail23),
    .energy24    (energy24),
    .saturated24 (saturated24)
  );

  // constant-fraction timing
  logic        found24;
  logic [3:0]  offset24;
  logic [15:0] before24;
  logic [15:0] after24;

  pulse_timing timing (
    .clk          (proc_clk),
    .rst          (proc_rst),
    .cfd_delay    (cfd_delay),
    .cfd_fraction (cfd_fraction),
    .live5        (live5),
    .slope5       (slope5),
    .found24      (found24),
    .offset24     (offset24),
    .before24     (before24),
    .after24      (after24)
  );

  // pile-up, event queue and histogram updates
  logic completed;
  logic completed_piled;
  logic lost;

  pulse_events #(.CHANNEL(CHANNEL)) events (
    .clk             (proc_clk),
    .rst             (proc_rst),
    .peak            (peak),
    .pileup          (pileup),
    .hist_pileup     (hist_pileup),
    .timestamp       (timestamp),
    .live24          (live24),
    .cross24         (cross24),
    .wanted24        (wanted24),
    .energy24        (energy24),
    .saturated24     (saturated24),
    .found24         (found24),
    .offset24        (offset24),
    .before24        (before24),
    .after24         (after24),
    .event_valid     (event_valid),
    .event_data      (event_data),
    .event_ready     (event_ready),
    .hist_valid      (hist_valid),
    .hist_bin        (hist_bin),
    .completed       (completed),
    .completed_piled (completed_piled),
    .lost            (lost)
  );

  // status
  pulse_counts counters (
    .clk        (proc_clk),
    .rst        (proc_rst),
    .increments ({lost, completed_piled, completed, pcross6}),
    .select     (status_select),
    .count      (status_data)
  );

endmodule
