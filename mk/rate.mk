RATE_FLAGS ?= --samples 20000000 --length poisson=40000000 --parallel

.PHONY: rate rate-break

FULL_TARGETS += rate

# 0.25 s of periodic and 0.5 s of random triggers, about 45 minutes of three cores
rate:
	$(PYTHON) tests/rate/run_rate.py $(RATE_FLAGS)

# every planted testbench fault must fail the short runs
rate-break:
	$(PYTHON) tests/rate/run_rate.py --runs coincident staggered --samples 400000 --parallel --plant offered
	$(PYTHON) tests/rate/run_rate.py --reuse --runs coincident staggered --samples 400000 --parallel --plant word
	$(PYTHON) tests/rate/run_rate.py --reuse --runs coincident staggered --samples 400000 --parallel --plant period
