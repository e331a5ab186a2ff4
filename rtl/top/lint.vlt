`verilator_config

// unused outputs of the PLLs
lint_off -rule PINCONNECTEMPTY -file "*rtl/top/clock_gen.sv"

// the shell has no use for the above outputs of the channels
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/snowpack_top.sv" -match "*'above'*"

// registers narrower than the bus ignore the upper write bits
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/clocks_page.sv" -match "*'pg_wdata'*"

// domain resets also start the asynchronous assert of the resets behind them
lint_off -rule SYNCASYNCNET -file "*rtl/top/snowpack_top.sv" -match "*sys_rst*"
lint_off -rule SYNCASYNCNET -file "*rtl/top/snowpack_top.sv" -match "*power_rst*"

// the power-up reset takes its set from configuration alone
lint_off -rule PROCASSINIT -file "*rtl/top/snowpack_top.sv" -match "*'power_rst'*"

// the trigger-out copy of the processing reset also clears the output register
lint_off -rule SYNCASYNCNET -file "*rtl/top/snowpack_top.sv" -match "*trigger_rst*"

// pages without a crossing leave the tag to their page stage, and page 7 reads only its request
lint_off -rule PINCONNECTEMPTY -file "*rtl/top/snowpack_top.sv" -match "*'pg_tag'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/snowpack_top.sv" -match "*'pg_*'*"

// a group lands the page bits of the shell region, which a group of one page does not decode
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/reg_group.sv" -match "*'in_addr'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/top/reg_group.sv" -match "*'addr'*"
