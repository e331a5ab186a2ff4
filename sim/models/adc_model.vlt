`verilator_config

// the converter model is a behavioral process model, not synthesizable logic
lint_off -rule BLKSEQ -file "*sim/models/adc_model.sv"
lint_off -rule PROCASSINIT -file "*sim/models/adc_model.sv"

// edge times follow the sample clock and the skews, so delays are known only at run time
lint_off -rule ZERODLY -file "*sim/models/adc_model.sv"

// sample and bit positions are 64-bit counters indexed with 32-bit parameters
lint_off -rule WIDTHEXPAND -file "*sim/models/adc_model.sv"
lint_off -rule WIDTHTRUNC -file "*sim/models/adc_model.sv"

// the SPI shift register keeps the read flag it does not use, the user pattern its two spare bits
lint_off -rule UNUSEDSIGNAL -file "*sim/models/adc_model.sv"
