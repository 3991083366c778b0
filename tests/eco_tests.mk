# ECO 1 BENCH
# The patched bench on the patched RTL: every run of the released list and the ECO's own runs. The list is
# expanded late, because this file comes before the bench's own make file.
ECO_BENCH_RUNS = $(BENCH_RUNS) test=irq_tlast test=registers_irq

.PHONY: eco-test

eco-test: eco-sources
	python3 tests/run_channels.py --build $(ECO_BUILD) --sources $(ECO_SOURCES) --threads $(THREADS) \
	  --seed $(BENCH_SEED) --compiler "$(VERILATE)" --flags "$(BENCH_FLAGS)" --runs $(ECO_BENCH_RUNS)
