`verilator_config

// settings are copied continuously, so the ready of the copy is not needed
lint_off -rule PINCONNECTEMPTY -file "*/settings_copy.sv"

// a page stage reads the page's answer tag only where the page returns one
lint_off -rule UNUSEDSIGNAL -file "*rtl/common/reg_page_port.sv" -match "*'pg_answer_tag'*"
