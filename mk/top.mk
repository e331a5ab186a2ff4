# out-of-context timing of the common modules and the shell's central units, each clock a third above its target
TOP_OOC_UNITS := \
	toggle_xfer:133:src_clk=133,dst_clk=107 \
	settings_copy:133:src_clk=133,dst_clk=107 \
	status_bridge:133:sys_clk=133,far_clk=107 \
	async_fifo:187:wr_clk=187,rd_clk=107 \
	async_fifo_ebr:133:wr_clk=107,rd_clk=133 \
	reg_decoder:133: \
	reg_group:133: \
	reg_page_port:133: \
	supervisor:133: \
	clock_monitor:133:sys_clk=133,monitored_clk=187 \
	epoch_writer:133: \
	timestamp_pair:107: \
	ident_page:133: \
	clocks_page:133: \
	flash_page:133: \
	acquisition_page:133:sys_clk=133,proc_clk=107

.PHONY: top-ooc
top-ooc:
	@status=0; for unit in $(TOP_OOC_UNITS); do \
	    IFS=: read -r name freq clocks <<< "$$unit"; \
	    echo "== $$name"; \
	    OUT=$(BUILD)/top/ooc/$$name tools/ooc.sh $$name $$freq "$${clocks//,/ }" || status=1; \
	done; exit $$status
