`verilator_config

// the register map package holds every page, and a page module uses only its own
lint_off -rule UNUSEDPARAM -file "*rtl/gen/regmap_pkg.sv"

// page 5 is read-only, so the write data of the page port is not used
lint_off -rule UNUSEDSIGNAL -file "*rtl/sdram/dma_registers.sv" -match "*pg_w*"

// write bursts cover staged words only, so the write FIFO head is valid whenever the controller takes it
lint_off -rule UNUSEDSIGNAL -file "*rtl/sdram/event_dma.sv" -match "*write_head_valid*"
