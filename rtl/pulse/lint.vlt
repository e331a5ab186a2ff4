`verilator_config

// fifo levels that the list mode does not use, and the load flag of the copy back
lint_off -rule PINCONNECTEMPTY -file "*rtl/pulse/pulse_listmode.sv" -match "*_level*"
lint_off -rule PINCONNECTEMPTY -file "*rtl/pulse/pulse_core.sv" -match "*dst_loaded*"

// no pulse register has a field above bit 26
lint_off -rule UNUSEDSIGNAL -file "*rtl/pulse/pulse_registers.sv" -match "*vpg_wdata*"
