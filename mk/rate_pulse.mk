RATE_PULSE_FLAGS ?= --milliseconds 20 --parallel --jobs 1

.PHONY: rate-pulse rate-pulse-break

FULL_TARGETS += rate-pulse

# 20 ms of periodic and Poisson pulses at 16 x 250,000 counts/s, two cores, then 5 ms of each with all 16
# histograms dumped in the middle
rate-pulse:
	$(PYTHON) tests/rate/run_rate_pulse.py $(RATE_PULSE_FLAGS)
	$(PYTHON) tests/rate/run_rate_pulse.py --reuse --milliseconds 5 --parallel --jobs 1 --dump-mask ffff

# every planted fault must fail the short runs
rate-pulse-break:
	$(PYTHON) tests/rate/run_rate_pulse.py --milliseconds 1 --parallel --jobs 1 --plant word
	for fault in channel energy arrival histogram; do \
		$(PYTHON) tests/rate/run_rate_pulse.py --reuse --milliseconds 1 --parallel --jobs 1 --plant $$fault \
			|| exit 1; \
	done
