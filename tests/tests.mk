# ENGINE BENCH
BENCH_FLAGS := --binary --timing -Wno-fatal --assert --timescale 1ns/1ps --x-assign unique --x-initial unique \
               --top-module wgrad_tb
BENCH_SEED ?= 1

# One entry a run, commas between the plusargs of a run
BENCH_RUNS := test=workload test=rate test=k22 test=odd_k test=special test=taps test=spread \
              test=backpressure,seed=1 test=start_busy test=registers test=reset_core test=reset_axil test=reset_start
CHANNEL_RUNS := test=odd_k test=k22 test=workload test=rate
CHANNEL_VALUES := 2 3 4 5

.PHONY: test test-channels

test:
	python3 tests/run_channels.py --build $(BUILD) --threads $(THREADS) --seed $(BENCH_SEED) \
	  --compiler "$(VERILATE)" --flags "$(BENCH_FLAGS)" --runs $(BENCH_RUNS)

test-channels:
	python3 tests/run_channels.py --build $(BUILD) --threads $(THREADS) --seed $(BENCH_SEED) \
	  --compiler "$(VERILATE)" --flags "$(BENCH_FLAGS)" --channels $(CHANNEL_VALUES) --runs $(CHANNEL_RUNS)
