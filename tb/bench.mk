BENCH_DIR := build/bench
BENCH_FILES = $(sort $(wildcard rtl/*.v)) $(sort $(wildcard tb/macros/*.v)) $(sort $(wildcard tb/cells/*.v)) \
	$(sort $(wildcard model/*.sv)) $(sort $(wildcard tb/*.sv))
BENCH_PERIOD_NS := 0.941
# the runs of design.json
BENCH_RUNS := workload adversarial latency errors backpressure flush reset_core reset_register slots registers \
	review reset_core_seed3

# plusargs of each run, +test=NAME unless given here
# power-up with random flop and memory contents, so that the map holds arbitrary entries
BENCH_ARGS_reset_core := +test=reset_core +verilator+rand+reset+2 +verilator+seed+7
BENCH_ARGS_slots := +test=slots +seeds=2
BENCH_ARGS_reset_core_seed3 := +test=reset_core +seed=3 +verilator+rand+reset+2 +verilator+seed+9

BENCH_VERILATOR := verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style \
	--timescale 1ns/1ps --top-module cft_tb

$(BENCH_DIR)/obj/Vcft_tb: $(BENCH_FILES) tb/bench.mk
	@mkdir -p $(BENCH_DIR)
	@echo "== bench build"
	@$(BENCH_VERILATOR) -Mdir $(BENCH_DIR)/obj $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 \
	  || { grep -E '%Error' $(BENCH_DIR)/build.log | head -30; tail -5 $(BENCH_DIR)/build.log; exit 1; }

# A run passes when its last line is BENCH PASS and no line says BENCH FAIL.
define bench_run
	log=$(BENCH_DIR)/logs/$(1).log; \
	start=$$(date +%s.%N); \
	$(BENCH_DIR)/obj/Vcft_tb $(or $(BENCH_ARGS_$(1)),+test=$(1)) +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1 && code=0 || code=$$?; \
	seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	last=$$(grep -v -e '^- ' -e '^$$' $$log | tail -1 || true); \
	figures=$$(grep '^FIGURE' $$log | sed 's/^FIGURE //' | tr '\n' ' ' || true); \
	if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	  printf '%-16s PASS %6.2f s  %s\n' $(1) $$seconds "$$figures"; \
	else \
	  printf '%-16s FAIL %6.2f s  %s\n' $(1) $$seconds "$$(grep -m1 'BENCH FAIL' $$log || echo "$$last")"; \
	  failed=1; \
	fi;
endef

.PHONY: bench
bench: $(BENCH_DIR)/obj/Vcft_tb
	@mkdir -p $(BENCH_DIR)/logs; failed=0; \
	$(foreach run,$(BENCH_RUNS),$(call bench_run,$(run))) \
	exit $$failed

# reset_core must fail on a copy of the RTL whose flush event flag has no reset
BENCH_CASE := $(BENCH_DIR)/cases/flush_count_unreset
.PHONY: bench-case
bench-case:
	rm -rf $(BENCH_CASE)
	mkdir -p $(BENCH_CASE)/rtl
	cp rtl/*.v $(BENCH_CASE)/rtl/
	sed -f tests/cases/context_flush_count_unreset.sed rtl/cft_context.v > $(BENCH_CASE)/rtl/cft_context.v
	if cmp -s rtl/cft_context.v $(BENCH_CASE)/rtl/cft_context.v; then \
	  echo "the case left cft_context.v unchanged"; exit 1; fi
	$(BENCH_VERILATOR) -Mdir $(BENCH_CASE)/obj $(patsubst rtl/%,$(BENCH_CASE)/rtl/%,$(BENCH_FILES)) \
	  > $(BENCH_CASE)/build.log 2>&1 || { grep -E '%Error' $(BENCH_CASE)/build.log | head -30; exit 1; }
	$(BENCH_CASE)/obj/Vcft_tb $(BENCH_ARGS_reset_core) +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_CASE)/reset_core.log 2>&1 || true
	if grep -qx 'BENCH PASS' $(BENCH_CASE)/reset_core.log; then \
	  echo "reset_core passed a flush event flag without reset"; exit 1; fi
	grep 'BENCH FAIL test reset_core .*FLUSHES reads 1 after a core reset' $(BENCH_CASE)/reset_core.log
