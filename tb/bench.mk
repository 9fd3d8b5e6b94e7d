# ==========================================================================
# bench.mk : testbench build and runs in Verilator
# ==========================================================================

BENCH_DIR    = build/tb
BENCH_FILES  = tb/files.f
BENCH_BIN    = $(BENCH_DIR)/obj/viq_tb
BENCH_PERIOD = 1.111

# --------------------------------------------------------------------------
# Runs
# --------------------------------------------------------------------------

# The sign-off configuration lists the same plusargs, one entry a run, but
# for directed_e, because sign-off takes twelve runs at most.
BENCH_RUNS = workload resolve8 random_1 random_2 random_3 deep_1 deep_2 \
             reset directed_a directed_b directed_c directed_d directed_e

BENCH_ARGS_workload   = +test=workload
BENCH_ARGS_resolve8   = +test=resolve8
BENCH_ARGS_random_1   = +test=random +seed=1
BENCH_ARGS_random_2   = +test=random +seed=2
BENCH_ARGS_random_3   = +test=random +seed=3
BENCH_ARGS_deep_1     = +test=deep +seed=1
BENCH_ARGS_deep_2     = +test=deep +seed=2
BENCH_ARGS_reset      = +test=reset
BENCH_ARGS_directed_a = +test=directed_a
BENCH_ARGS_directed_b = +test=directed_b
BENCH_ARGS_directed_c = +test=directed_c
BENCH_ARGS_directed_d = +test=directed_d
BENCH_ARGS_directed_e = +test=directed_e

# --------------------------------------------------------------------------
# Build
# --------------------------------------------------------------------------

BENCH_SOURCES = $(shell cat $(BENCH_FILES))

$(BENCH_BIN): $(BENCH_FILES) $(BENCH_SOURCES)
	mkdir -p $(BENCH_DIR)
	verilator --binary --timing -Wno-fatal --top-module viq_tb -f $(BENCH_FILES) \
	  --Mdir $(BENCH_DIR)/obj -o viq_tb -j $(THREADS) > $(BENCH_DIR)/build.log 2>&1 \
	  || { grep -A4 '%Error' $(BENCH_DIR)/build.log; exit 1; }

tb-build: $(BENCH_BIN)

# --------------------------------------------------------------------------
# Run and judge
# --------------------------------------------------------------------------

# A run passes only when its last line is BENCH PASS. Lines that begin with
# "- " are Verilator's own report after $finish.
$(BENCH_DIR)/%.log: $(BENCH_BIN) FORCE
	$(BENCH_BIN) $(BENCH_ARGS_$*) +period_ns=$(BENCH_PERIOD) > $@ 2>&1 || true

tb-%: $(BENCH_DIR)/%.log
	@grep '^FIGURE' $< || true
	@if [ "$$(grep -v '^- ' $< | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $<; then echo "$*: pass"; \
	 else echo "$*: FAIL ($<)"; grep -m 1 'BENCH FAIL' $< || tail -n 3 $<; exit 1; fi

tb-runs: $(BENCH_BIN)
	@failed=0; for run in $(BENCH_RUNS); do \
	  $(MAKE) --no-print-directory tb-$$run || failed=1; \
	done; exit $$failed

CLEAN_DIRS += $(BENCH_DIR)

.PRECIOUS: $(BENCH_DIR)/%.log

.PHONY: tb-build tb-runs
