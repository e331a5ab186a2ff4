`verilator_config

// device registers power up cleared, which the models express as initial values
lint_off -rule PROCASSINIT -file "*sim/ecp5/*"

// every device parameter and port is declared, including those the models ignore
lint_off -rule UNUSEDPARAM -file "*sim/ecp5/*"
lint_off -rule UNUSEDSIGNAL -file "*sim/ecp5/*"

// delays follow the measured clock period and the delay taps, so they are known only at run time
lint_off -rule ZERODLY -file "*sim/ecp5/*"

// string parameters of different lengths are compared, as the device primitives take them
lint_off -rule WIDTHEXPAND -file "*sim/ecp5/*"

// the PLL model computes edge times in processes that also keep clock state
lint_off -rule BLKSEQ -file "*sim/ecp5/EHXPLLL.v"

// the block RAM model writes its array at once, so both ports see one order within an edge
lint_off -rule BLKSEQ -file "*sim/ecp5/DP16KD.v"
