# ENGINE BENCH
# The project's own runs build the bench with its internal probes; sign-off builds it without them.
BENCH_FLAGS := --binary --timing -Wno-fatal --assert --timescale 1ns/1ps --x-assign unique --x-initial unique \
               --top-module wgrad_tb +define+INTERNAL_PROBES
BENCH_SEED ?= 1

# One entry a run, commas between the plusargs of a run
# Forty passes at K = 8 with the source at full rate, idle one cycle in N, and idle at random in 5% of cycles
RATE_IDLE_EVERY := 8 9 10 11 12 13 14 15 16
RATE_RUNS := test=rate $(foreach n,$(RATE_IDLE_EVERY),test=rate,idle_every=$(n)) test=rate,gap_percent=5,seed=1

# Drains with m_axis_tready at random, in short patterns and held low for long stops
DRAIN_RUNS := test=drain_stall,seed=1 test=drain_stall,seed=2

BENCH_RUNS := test=workload test=k22 test=odd_k test=special test=taps test=spread test=backpressure,seed=1 \
              $(DRAIN_RUNS) test=start_busy test=registers_irq test=irq_tlast test=reset_core test=reset_axil test=reset_start $(RATE_RUNS)
CHANNEL_RUNS := test=odd_k test=k22 test=workload test=drain_stall,seed=1 $(RATE_RUNS)
CHANNEL_VALUES := 2 3 4 5

# Mutated copies of the RTL on which the probes, the pass-rate check and the drain checks must fail
BENCH_BAD_CASES := $(sort $(wildcard tests/cases/bench_bad/*.patch))

.PHONY: test test-channels bench-bad

test:
	python3 tests/run_channels.py --build $(BUILD) --threads $(THREADS) --seed $(BENCH_SEED) \
	  --compiler "$(VERILATE)" --flags "$(BENCH_FLAGS)" --runs $(BENCH_RUNS)

test-channels:
	python3 tests/run_channels.py --build $(BUILD) --threads $(THREADS) --seed $(BENCH_SEED) \
	  --compiler "$(VERILATE)" --flags "$(BENCH_FLAGS)" --channels $(CHANNEL_VALUES) --runs $(CHANNEL_RUNS)

bench-bad:
	test -n "$(BENCH_BAD_CASES)"
	python3 tests/run_channels.py --build $(BUILD) --threads $(THREADS) --seed $(BENCH_SEED) \
	  --compiler "$(VERILATE)" --flags "$(BENCH_FLAGS)" --bad $(BENCH_BAD_CASES)
