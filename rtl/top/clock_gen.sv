module clock_gen #(
  // SDRAM clock advance in eighths of a 2 ns VCO period (20 = 5 ns would be half a cycle)
  parameter int SDRAM_ADVANCE_EIGHTHS = 10
) (
  input  logic clk25,
  input  logic clk_sample,
  output logic sys_clk,
  output logic eth_tx_clk,
  output logic sdram_clk_shifted,
  output logic system_lock,
  output logic proc_clk,
  output logic sample_lock
);

  // VCO 500 MHz from 25 MHz: CLKOP 100 MHz (feedback), CLKOS 125 MHz, CLKOS3 100 MHz advanced.
  // An advance of A eighths is a delay of 40 - A eighths of a VCO period. CLKOS2 stays
  // free for a shifted TXC, which the PHY does not need because it adds its own delay.
  localparam int SDRAM_DELAY = 40 - SDRAM_ADVANCE_EIGHTHS;

  (* FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "100", FREQUENCY_PIN_CLKOS = "125", FREQUENCY_PIN_CLKOS3 = "100" *)
  (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA       ("DISABLED"),
    .INTFB_WAKE       ("DISABLED"),
    .STDBY_ENABLE     ("DISABLED"),
    .DPHASE_SOURCE    ("DISABLED"),
    .OUTDIVIDER_MUXA  ("DIVA"),
    .OUTDIVIDER_MUXB  ("DIVB"),
    .OUTDIVIDER_MUXC  ("DIVC"),
    .OUTDIVIDER_MUXD  ("DIVD"),
    .CLKI_DIV         (1),
    .CLKFB_DIV        (4),
    .FEEDBK_PATH      ("CLKOP"),
    .CLKOP_ENABLE     ("ENABLED"),
    .CLKOP_DIV        (5),
    .CLKOP_CPHASE     (2),
    .CLKOP_FPHASE     (0),
    .CLKOS_ENABLE     ("ENABLED"),
    .CLKOS_DIV        (4),
    .CLKOS_CPHASE     (2),
    .CLKOS_FPHASE     (0),
    .CLKOS3_ENABLE    ("ENABLED"),
    .CLKOS3_DIV       (5),
    .CLKOS3_CPHASE    (2 + SDRAM_DELAY / 8),
    .CLKOS3_FPHASE    (SDRAM_DELAY % 8)
  ) system_pll (
    .CLKI         (clk25),
    .CLKFB        (sys_clk),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (sys_clk),
    .CLKOS        (eth_tx_clk),
    .CLKOS2       (),
    .CLKOS3       (sdram_clk_shifted),
    .LOCK         (system_lock),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );

  // VCO 560 MHz from the 80 MHz sample clock, CLKOP 80 MHz as feedback
  (* FREQUENCY_PIN_CLKI = "80", FREQUENCY_PIN_CLKOP = "80" *)
  (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA       ("DISABLED"),
    .INTFB_WAKE       ("DISABLED"),
    .STDBY_ENABLE     ("DISABLED"),
    .DPHASE_SOURCE    ("DISABLED"),
    .OUTDIVIDER_MUXA  ("DIVA"),
    .OUTDIVIDER_MUXB  ("DIVB"),
    .OUTDIVIDER_MUXC  ("DIVC"),
    .OUTDIVIDER_MUXD  ("DIVD"),
    .CLKI_DIV         (1),
    .CLKFB_DIV        (1),
    .FEEDBK_PATH      ("CLKOP"),
    .CLKOP_ENABLE     ("ENABLED"),
    .CLKOP_DIV        (7),
    .CLKOP_CPHASE     (3),
    .CLKOP_FPHASE     (0)
  ) sample_pll (
    .CLKI         (clk_sample),
    .CLKFB        (proc_clk),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (proc_clk),
    .CLKOS        (),
    .CLKOS2       (),
    .CLKOS3       (),
    .LOCK         (sample_lock),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );

endmodule
