`verilator_config

// settings are copied continuously, so the ready of the copy is not needed
lint_off -rule PINCONNECTEMPTY -file "*/settings_copy.sv"
