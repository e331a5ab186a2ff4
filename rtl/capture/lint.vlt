`verilator_config

// the bridge input CLK1 must stay open, nextpnr cannot route a constant to it
lint_off -rule PINCONNECTEMPTY -file "*rtl/capture/lane_side.sv"

// flags of the delay cells and levels of the fifo ends that the design does not use
lint_off -rule UNUSEDSIGNAL -file "*rtl/capture/lane_side.sv" -match "*delay_flag*"

// the fifo levels are copied continuously, so the ready of the copy is not needed
lint_off -rule PINCONNECTEMPTY -file "*rtl/capture/lane_control.sv" -match "*src_ready*"
