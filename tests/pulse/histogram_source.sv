module pulse_channel (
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
  input  logic [10:0]        length2,
  input  logic [11:0]        completion,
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

  assign {crossing, above, offer, word_valid, word, increments} = '0;
  assign drained = 1'b1;

  histogram_source source (.*);

endmodule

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

  assign {crossing, above, offer, word_valid, word, increments} = '0;
  assign drained = 1'b1;

  histogram_source source (.*);

endmodule

// The earlier settings transfer differs from the present one only in the
// fields that it forms for the channels, which the stand-ins ignore, so the
// present one serves both forms.
module pulse_settings_before (
  input  logic               sys_clk,
  input  logic               sys_rst,
  input  logic               copy_valid,
  input  logic [266:0]       copy_data,
  output logic               copy_ready,
  input  logic               proc_clk,
  input  logic               proc_rst,
  output logic [15:0][208:0] channel_settings,
  output logic [15:0]        channel_loaded,
  output logic [80:0]        global_settings,
  output logic               global_loaded
);

  logic [15:0][209:0] present_settings;

  pulse_settings settings (.*, .channel_settings(present_settings));

  for (genvar c = 0; c < 16; c++) begin : channel
    assign channel_settings[c] = present_settings[c][208:0];
  end

endmodule

// A sample with bit 13 set is an update of the bin in its bits 10:0, so the
// testbench drives the histograms of both forms of pulse_core directly.
module histogram_source (
  input  logic        proc_clk,
  input  logic        proc_rst,
  input  logic        run,
  input  logic [13:0] sample,
  output logic        hist_valid,
  output logic [10:0] hist_bin
);

  always_ff @(posedge proc_clk)
    if (proc_rst) hist_valid <= 1'b0;
    else          hist_valid <= run && sample[13];

  always_ff @(posedge proc_clk)
    hist_bin <= sample[10:0];

endmodule
