`verilator_config

// unused outputs of the PLLs
lint_off -rule PINCONNECTEMPTY -file "*rtl/top/clock_gen.sv"

// the shell has no use for the above outputs of the channels
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/snowpack_top.sv" -match "*'above'*"

// registers narrower than the bus ignore the upper write bits
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/clocks_page.sv" -match "*'pg_wdata'*"

// domain resets also start the asynchronous assert of the resets behind them
lint_off -rule SYNCASYNCNET -file "*rtl/top/snowpack_top.sv" -match "*sys_rst*"

// the pages take their own copies of the access from the decoder
lint_off -rule PINCONNECTEMPTY -file "*rtl/top/snowpack_top.sv" -match "*'pg_*"
