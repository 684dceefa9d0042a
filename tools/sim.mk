# Testbench runs in Verilator, and one four-state run in Poppy.

TB_BUILD   ?= build/tb
TB_PERIOD  ?= 1.176
TB_THREADS ?= 3
TB_RTL     ?= $(wildcard rtl/*.v)
TB_FILES   := $(shell cat tb/bench.f)
TB_BIN     := $(TB_BUILD)/obj/Vlltlb_tb

BENCH_RUNS := throughput random latency workload misses shootdown races credits ahb bist resets reset_sweep

BENCH_ARGS_throughput := +test=throughput +seed=1
BENCH_ARGS_random     := +test=random +seed=2
BENCH_ARGS_latency    := +test=latency +seed=3
BENCH_ARGS_workload   := +test=workload +seed=4
BENCH_ARGS_misses     := +test=misses +seed=5
BENCH_ARGS_shootdown  := +test=shootdown +then=completion_order +seed=6
BENCH_ARGS_races      := +test=races +seed=12
BENCH_ARGS_credits    := +test=credits +seed=7
BENCH_ARGS_ahb        := +test=ahb +then=ahb_reset +seed=8
BENCH_ARGS_bist       := +test=bist +seed=9
BENCH_ARGS_resets     := +test=resets +seed=10
BENCH_ARGS_reset_sweep := +test=reset_sweep +seed=11

.PHONY: bench bench-build $(addprefix bench-,$(BENCH_RUNS)) bench-4state

bench-build: $(TB_BIN)

$(TB_BIN): $(TB_FILES) $(TB_RTL)
	mkdir -p $(TB_BUILD)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	  --top-module lltlb_tb -Mdir $(TB_BUILD)/obj -o Vlltlb_tb -j $(TB_THREADS) \
	  -f tb/bench.f $(TB_RTL) > $(TB_BUILD)/build.log 2>&1 || (tail -n 40 $(TB_BUILD)/build.log; exit 1)

# A run passes when its last line before the simulator's own report is BENCH PASS.
$(addprefix bench-,$(BENCH_RUNS)): bench-%: $(TB_BIN)
	@start=$$(date +%s.%N); \
	$(TB_BIN) $(BENCH_ARGS_$*) +period_ns=$(TB_PERIOD) > $(TB_BUILD)/$*.log 2>&1; \
	end=$$(date +%s.%N); \
	last=$$(grep -v '^- ' $(TB_BUILD)/$*.log | tail -n 1); \
	printf '%-11s %6.2f s  %s\n' $* $$(echo "$$end - $$start" | bc) "$$last"; \
	grep -h '^FIGURE' $(TB_BUILD)/$*.log | sed 's/^/            /'; \
	test "$$last" = "BENCH PASS" && ! grep -q 'BENCH FAIL' $(TB_BUILD)/$*.log

bench: $(TB_BIN)
	@failed=0; for run in $(BENCH_RUNS); do \
	  $(MAKE) --no-print-directory bench-$$run TB_RTL="$(TB_RTL)" || failed=1; \
	done; test $$failed = 0

# Four-state run from a random start state of the design.
bench-4state:
	mkdir -p $(TB_BUILD)
	poppy sim -f tb/bench.f $(TB_RTL) --top lltlb_tb --seed 11 \
	  --two-state=random:11 --two-state-module lltlb_top \
	  +test=resets +seed=11 +period_ns=$(TB_PERIOD) > $(TB_BUILD)/4state.log 2>&1; \
	grep -v '^- ' $(TB_BUILD)/4state.log | tail -n 1 | grep -qx 'BENCH PASS'
