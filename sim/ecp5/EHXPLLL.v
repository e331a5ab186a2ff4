`timescale 1ns / 1ps

module EHXPLLL #(
    parameter CLKI_DIV = 1,
    parameter CLKFB_DIV = 1,
    parameter CLKOP_DIV = 8,
    parameter CLKOS_DIV = 8,
    parameter CLKOS2_DIV = 8,
    parameter CLKOS3_DIV = 8,
    parameter CLKOP_ENABLE = "ENABLED",
    parameter CLKOS_ENABLE = "DISABLED",
    parameter CLKOS2_ENABLE = "DISABLED",
    parameter CLKOS3_ENABLE = "DISABLED",
    parameter CLKOP_CPHASE = 0,
    parameter CLKOS_CPHASE = 0,
    parameter CLKOS2_CPHASE = 0,
    parameter CLKOS3_CPHASE = 0,
    parameter CLKOP_FPHASE = 0,
    parameter CLKOS_FPHASE = 0,
    parameter CLKOS2_FPHASE = 0,
    parameter CLKOS3_FPHASE = 0,
    parameter FEEDBK_PATH = "CLKOP",
    parameter CLKOP_TRIM_POL = "RISING",
    parameter CLKOP_TRIM_DELAY = 0,
    parameter CLKOS_TRIM_POL = "RISING",
    parameter CLKOS_TRIM_DELAY = 0,
    parameter OUTDIVIDER_MUXA = "DIVA",
    parameter OUTDIVIDER_MUXB = "DIVB",
    parameter OUTDIVIDER_MUXC = "DIVC",
    parameter OUTDIVIDER_MUXD = "DIVD",
    parameter PLL_LOCK_MODE = 0,
    parameter PLL_LOCK_DELAY = 200,
    parameter STDBY_ENABLE = "DISABLED",
    parameter REFIN_RESET = "DISABLED",
    parameter SYNC_ENABLE = "DISABLED",
    parameter INT_LOCK_STICKY = "ENABLED",
    parameter DPHASE_SOURCE = "DISABLED",
    parameter PLLRST_ENA = "DISABLED",
    parameter INTFB_WAKE = "DISABLED"
) (
    input  CLKI,
    input  CLKFB,
    input  PHASESEL1,
    input  PHASESEL0,
    input  PHASEDIR,
    input  PHASESTEP,
    input  PHASELOADREG,
    input  STDBY,
    input  PLLWAKESYNC,
    input  RST,
    input  ENCLKOP,
    input  ENCLKOS,
    input  ENCLKOS2,
    input  ENCLKOS3,
    output CLKOP,
    output CLKOS,
    output CLKOS2,
    output CLKOS3,
    output LOCK,
    output INTLOCK,
    output REFCLK,
    output CLKINTFB
);

  // CLKI cycles of a steady period before LOCK rises
  localparam integer LOCK_CYCLES = 64;

  // relative change of the CLKI period that drops LOCK
  localparam real PERIOD_TOLERANCE = 0.01;

  localparam integer FEEDBACK_DIV =
      FEEDBK_PATH == "CLKOS" || FEEDBK_PATH == "INT_OS" ? CLKOS_DIV :
      FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2" ? CLKOS2_DIV :
      FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3" ? CLKOS3_DIV : CLKOP_DIV;

  localparam integer FEEDBACK_INDEX =
      FEEDBK_PATH == "CLKOS" || FEEDBK_PATH == "INT_OS" ? 1 :
      FEEDBK_PATH == "CLKOS2" || FEEDBK_PATH == "INT_OS2" ? 2 :
      FEEDBK_PATH == "CLKOS3" || FEEDBK_PATH == "INT_OS3" ? 3 : 0;

  // phase of every output in eighths of a VCO period
  localparam integer PHASE_OP = CLKOP_CPHASE * 8 + CLKOP_FPHASE;
  localparam integer PHASE_OS = CLKOS_CPHASE * 8 + CLKOS_FPHASE;
  localparam integer PHASE_OS2 = CLKOS2_CPHASE * 8 + CLKOS2_FPHASE;
  localparam integer PHASE_OS3 = CLKOS3_CPHASE * 8 + CLKOS3_FPHASE;

  localparam integer PHASE_FEEDBACK =
      FEEDBACK_INDEX == 1 ? PHASE_OS : FEEDBACK_INDEX == 2 ? PHASE_OS2 :
      FEEDBACK_INDEX == 3 ? PHASE_OS3 : PHASE_OP;

  realtime last_edge = 0.0;
  realtime reference = 0.0;
  realtime anchor = 0.0;
  realtime vco = 0.0;
  integer  steady = 0;
  integer  epoch = 0;
  reg      seen = 1'b0;
  reg      running = 1'b0;
  reg      locked = 1'b0;
  reg [3:0] outputs = 4'd0;
  real     pending [0:3];

  wire stopped = RST || (STDBY_ENABLE == "ENABLED" && STDBY);

  initial begin
    pending[0] = 0.0;
    pending[1] = 0.0;
    pending[2] = 0.0;
    pending[3] = 0.0;
  end

  // reference period and lock
  always @(posedge CLKI or posedge stopped) begin
    if (stopped) begin
      running = 1'b0;
      locked = 1'b0;
      steady = 0;
      seen = 1'b0;
    end else begin
      if (seen) begin
        if (reference > 0.0 && ($realtime - last_edge) < reference * (1.0 + PERIOD_TOLERANCE)
            && ($realtime - last_edge) > reference * (1.0 - PERIOD_TOLERANCE)) begin
          if (steady < LOCK_CYCLES) steady = steady + 1;
        end else begin
          reference = $realtime - last_edge;
          vco = reference * CLKI_DIV / (CLKFB_DIV * FEEDBACK_DIV);
          steady = 0;
          locked = 1'b0;
          running = 1'b0;
          check_ranges();
        end
        if (!running) begin
          anchor = $realtime;
          epoch = epoch + 1;
          running = 1'b1;
        end
        if (steady == LOCK_CYCLES) locked = 1'b1;
      end
      last_edge = $realtime;
      seen = 1'b1;
    end
  end

  // a reference that stops drops the lock and the outputs
  always begin
    if (running) begin
      #(reference / 4.0);
      if (running && $realtime - last_edge > reference * 2.5) begin
        running = 1'b0;
        locked = 1'b0;
        steady = 0;
        seen = 1'b0;
        reference = 0.0;
      end
    end else begin
      @(posedge running);
    end
  end

  task check_ranges;
    real vco_mhz;
    real pfd_mhz;
    begin
      vco_mhz = 1000.0 / vco;
      pfd_mhz = 1000.0 / (reference * CLKI_DIV);
      if (vco_mhz < 400.0 || vco_mhz > 800.0)
        $display("EHXPLLL %m: VCO at %0.1f MHz is outside 400 to 800 MHz", vco_mhz);
      if (pfd_mhz < 3.125 || pfd_mhz > 400.0)
        $display("EHXPLLL %m: PFD at %0.3f MHz is outside 3.125 to 400 MHz", pfd_mhz);
    end
  endtask

  // dynamic phase step of the output picked by PHASESEL, one eighth of a VCO period
  // PHASESEL 0 to 2 pick CLKOS to CLKOS3 and 3 picks CLKOP, PHASEDIR 0 delays
  always @(negedge PHASESTEP) begin : phase_step
    integer index;
    index = {PHASESEL1, PHASESEL0} == 2'd3 ? 0 : {PHASESEL1, PHASESEL0} + 1;
    if (DPHASE_SOURCE == "ENABLED" && running)
      pending[index] = pending[index] + (PHASEDIR ? -vco / 8.0 : vco / 8.0);
  end

  // feedback output rises on the CLKI next_edge that started it, the others follow
  // at their phase difference from the feedback output
  task automatic drive(input integer index, input integer divider, input integer phase);
    realtime next_edge;
    realtime period;
    integer  current;
    begin
      forever begin
        wait (running);
        current = epoch;
        period = vco * divider;
        next_edge = anchor + vco * (phase - PHASE_FEEDBACK) / 8.0;
        while (next_edge < $realtime) next_edge = next_edge + period;
        while (running && epoch == current) begin
          #(next_edge - $realtime);
          if (running && epoch == current) begin
            outputs[index] = 1'b1;
            #(period / 2.0);
            outputs[index] = 1'b0;
            next_edge = next_edge + period + pending[index];
            pending[index] = 0.0;
            while (next_edge < $realtime) next_edge = next_edge + period;
          end
        end
      end
    end
  endtask

  initial drive(0, CLKOP_DIV, PHASE_OP);
  initial drive(1, CLKOS_DIV, PHASE_OS);
  initial drive(2, CLKOS2_DIV, PHASE_OS2);
  initial drive(3, CLKOS3_DIV, PHASE_OS3);

  assign CLKOP = outputs[0] & (CLKOP_ENABLE == "ENABLED" || ENCLKOP === 1'b1);
  assign CLKOS = outputs[1] & (CLKOS_ENABLE == "ENABLED" || ENCLKOS === 1'b1);
  assign CLKOS2 = outputs[2] & (CLKOS2_ENABLE == "ENABLED" || ENCLKOS2 === 1'b1);
  assign CLKOS3 = outputs[3] & (CLKOS3_ENABLE == "ENABLED" || ENCLKOS3 === 1'b1);
  assign CLKINTFB = outputs[FEEDBACK_INDEX];
  assign LOCK = locked;
  assign INTLOCK = locked;
  assign REFCLK = CLKI;

endmodule
