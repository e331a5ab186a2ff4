`verilator_config

// the package carries the offsets of every page
lint_off -rule UNUSEDPARAM -file "*/regmap_pkg.sv"

// fill levels of the event queue are not needed
lint_off -rule PINCONNECTEMPTY -file "*/wave_coincidence.sv"

// ring entries keep three zero bits above the sample and its above flag
lint_off -rule UNUSEDSIGNAL -file "*/wave_channel.sv" -match "*'ring_*"

// the status bridge strobe is not needed, the sources are read continuously
lint_off -rule UNUSEDSIGNAL -file "*/wave_core.sv" -match "*far_strobe*"

// register writes use only the bits of their fields
lint_off -rule UNUSEDSIGNAL -file "*/wave_registers.sv" -match "*vpg_wdata*"

// channels 8 to 15 take only the low bits of the right replica for their record check
lint_off -rule UNUSEDSIGNAL -file "*/wave_core.sv" -match "*'timestamp_r'*"
