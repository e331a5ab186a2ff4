`verilator_config

// the bridge input CLK1 must stay open, nextpnr cannot route a constant to it
lint_off -rule PINCONNECTEMPTY -file "*rtl/capture/lane_side.sv"

// flags of the delay cells and levels of the fifo ends that the design does not use
lint_off -rule UNUSEDSIGNAL -file "*rtl/capture/lane_side.sv" -match "*delay_flag*"

// the fifo levels are copied continuously, so the ready of the copy is not needed
lint_off -rule PINCONNECTEMPTY -file "*rtl/capture/lane_control.sv" -match "*src_ready*"

// both sides are built alike, SIDE only names the instance for the top level
lint_off -rule UNUSEDPARAM -file "*rtl/capture/lane_side.sv" -match "*SIDE*"

// the generated register package holds every page, a unit uses its own page only
lint_off -rule UNUSEDPARAM -file "*rtl/gen/regmap_pkg.sv"

// the package serves lane_side and capture_regs, each uses part of it
lint_off -rule UNUSEDPARAM -file "*rtl/capture/capture_pkg.sv"

// the read flag leaves the shift register as the first bit and is not read back
lint_off -rule UNUSEDSIGNAL -file "*rtl/capture/adc_spi.sv" -match "*shift*"

// the trainer's reset copy is asserted asynchronously by the capture reset
lint_off -rule SYNCASYNCNET -file "*rtl/capture/lane_side.sv" -match "*capture_rst*"
