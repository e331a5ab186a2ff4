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
lint_off -rule UNUSEDSIGNAL -file "*/wave_registers.sv" -match "*write_data*"
lint_off -rule UNUSEDSIGNAL -file "*/wave_registers.sv" -match "*group_data*"

// channels 8 to 15 take only the low bits of the right replica for their record check
lint_off -rule UNUSEDSIGNAL -file "*/wave_core.sv" -match "*'timestamp_r'*"

// abort is the name of the supervisor signal in the port list
lint_off -rule SYMRSVDWORD -file "*" -match "*abort*"

// each domain reset also clears the far end of its crossings asynchronously
lint_off -rule SYNCASYNCNET -file "*" -match "*proc_rst*"

// inputs that the empty pulse branch leaves unread
lint_off -rule UNUSEDSIGNAL -file "*/variant_core.sv" -match "*ignored*"
