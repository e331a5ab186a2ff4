`verilator_config

// the register map package holds every page, and a page module uses only its own
lint_off -rule UNUSEDPARAM -file "*rtl/gen/regmap_pkg.sv"

// one frame fifo module serves three fifos, and each leaves the outputs it does not need open
lint_off -rule PINCONNECTEMPTY -file "*rtl/net/net_top.sv"

// received words are bounded by the ip and udp lengths, so their byte count is not read
lint_off -rule UNUSEDSIGNAL -file "*rtl/net/net_control.sv" -match "*rx_rd_data*"
