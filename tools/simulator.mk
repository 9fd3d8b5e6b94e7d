# ==========================================================================
# simulator.mk : testbench runs in Poppy, four-state
# ==========================================================================

# The runs and their plusargs come from tb/bench.mk. Poppy compiles and runs
# in one call; its cache keeps the compiled design between runs.
SIM_BENCH_DIR = build/tb/poppy
SIM_BENCH     = poppy sim -f tb/files.f --top viq_tb --seed 1 --threads $(THREADS) \
                --build-threads $(THREADS) --cache $(SIM_BENCH_DIR)/cache

$(SIM_BENCH_DIR)/%.log: $(BENCH_FILES) $(BENCH_SOURCES) FORCE
	mkdir -p $(SIM_BENCH_DIR)
	$(SIM_BENCH) $(BENCH_ARGS_$*) +period_ns=$(BENCH_PERIOD) > $@ 2>&1 || true

sim-%: $(SIM_BENCH_DIR)/%.log
	@grep '^FIGURE' $< || true
	@if [ "$$(tail -n 1 $<)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $<; then echo "$*: pass"; \
	 else echo "$*: FAIL ($<)"; grep -m 1 'BENCH FAIL' $< || tail -n 3 $<; exit 1; fi

sim-runs:
	@failed=0; for run in $(BENCH_RUNS); do \
	  $(MAKE) --no-print-directory sim-$$run || failed=1; \
	done; exit $$failed

.PRECIOUS: $(SIM_BENCH_DIR)/%.log

.PHONY: sim-runs
