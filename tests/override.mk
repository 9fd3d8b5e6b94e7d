# ==========================================================================
# override.mk : stalled-link run, override mutants and deep seeds
# ==========================================================================

OVERRIDE_DIR     = build/override
OVERRIDE_TIMEOUT = 300

CLEAN_DIRS += $(OVERRIDE_DIR)

OVERRIDE_BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["bench"]["files"]))')
ifeq ($(strip $(OVERRIDE_BENCH_FILES)),)
$(error no bench files read from $(DESIGN))
endif
ifeq ($(strip $(BENCH_RUNS)),)
$(error no bench runs read from tb/bench.mk)
endif

# A run passes when its last line, Verilator's report aside, is BENCH PASS
# and no line says BENCH FAIL.
override_passed = { [ "$$(grep -v '^- ' $(1) | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(1); }

# --------------------------------------------------------------------------
# Runs on rtl/
# --------------------------------------------------------------------------

# The runs of tb/bench.mk and the stalled-link run, on the bench binary
# that tb/bench.mk builds from rtl/ and tb/
OVERRIDE_RUN_DIR = $(OVERRIDE_DIR)/runs

OVERRIDE_ARGS_directed_f = +test=directed_f

override_args = $(or $(OVERRIDE_ARGS_$(1)),$(BENCH_ARGS_$(1)),$(error no plusargs for the run $(1)))

$(OVERRIDE_RUN_DIR)/%.log: $(BENCH_BIN) FORCE
	@mkdir -p $(@D)
	timeout $(OVERRIDE_TIMEOUT) $(BENCH_BIN) $(call override_args,$*) +period_ns=$(BENCH_PERIOD) > $@ 2>&1 || true

override-run-%: $(OVERRIDE_RUN_DIR)/%.log
	@if $(call override_passed,$<); then echo "$*: pass"; \
	 else echo "$*: FAIL ($<)"; grep -m 1 'BENCH FAIL' $< || tail -n 3 $<; exit 1; fi

.PRECIOUS: $(OVERRIDE_RUN_DIR)/%.log

# --------------------------------------------------------------------------
# Stalled link
# --------------------------------------------------------------------------

# Each bank is disabled twice behind a stalled link, once with one lane
# and once with two, so a full run reports exactly eight rounds.
STALL_LOG    = $(OVERRIDE_RUN_DIR)/directed_f.log
STALL_ROUNDS = 8

test-stall: $(STALL_LOG)
	@rounds=$$(grep -c '^directed_f: bank' $< || true); \
	if $(call override_passed,$<) && [ "$$rounds" -eq $(STALL_ROUNDS) ]; then \
	  grep '^directed_f:' $<; echo "directed_f: pass, $$rounds rounds"; \
	else \
	  echo "directed_f: FAIL, $$rounds of $(STALL_ROUNDS) rounds ($<)"; grep -m 1 'BENCH FAIL' $< || tail -n 3 $<; exit 1; \
	fi

# --------------------------------------------------------------------------
# Deep seeds
# --------------------------------------------------------------------------

DEEP_DIR   = $(OVERRIDE_DIR)/deep
DEEP_SEEDS = $(shell seq 1 40)
DEEP_LOGS  = $(foreach seed,$(DEEP_SEEDS),$(DEEP_DIR)/seed_$(seed).log)
DEEP_TABLE = $(OVERRIDE_DIR)/deep_seeds.txt

$(DEEP_DIR)/seed_%.log: $(BENCH_BIN) FORCE
	@mkdir -p $(@D)
	timeout $(OVERRIDE_TIMEOUT) $(BENCH_BIN) +test=deep +seed=$* +period_ns=$(BENCH_PERIOD) > $@ 2>&1 || true

# A seed passes only with its verdict and both summary lines of the run.
$(DEEP_TABLE): $(DEEP_LOGS)
	@{ printf '%-5s %-6s %7s %8s %10s %8s %11s %6s  %s\n' seed result cycles deepest near_full retired exceptions kills failure; \
	  for seed in $(DEEP_SEEDS); do \
	    log=$(DEEP_DIR)/seed_$$seed.log; \
	    result=FAIL; \
	    if $(call override_passed,$$log) && grep -q '^deep: deepest' $$log && grep -q '^deep: .* retired' $$log; then result=pass; fi; \
	    awk -v seed=$$seed -v result=$$result ' \
	      /^deep: deepest bank/ { deepest = $$4; near = $$6 } \
	      /^deep: .* retired/   { retired = $$2; exceptions = $$4; kills = $$6 } \
	      /^FIGURE cycles/      { cycles = $$3 } \
	      /^BENCH FAIL/ && failure == "" { failure = $$0 } \
	      END { printf "%-5s %-6s %7s %8s %10s %8s %11s %6s  %s\n", seed, result, cycles == "" ? "-" : cycles, \
	            deepest == "" ? "-" : deepest, near == "" ? "-" : near, retired == "" ? "-" : retired, \
	            exceptions == "" ? "-" : exceptions, kills == "" ? "-" : kills, failure }' $$log; \
	  done; } > $@

deep-seeds: $(BENCH_BIN)
	$(MAKE) --no-print-directory -j $(THREADS) $(DEEP_TABLE)
	@cat $(DEEP_TABLE)
	@failed=$$(awk 'NR > 1 && $$2 != "pass"' $(DEEP_TABLE) | wc -l); \
	echo "deep seeds: $$(( $(words $(DEEP_SEEDS)) - failed )) passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# --------------------------------------------------------------------------
# Mutants of the override and the revision field
# --------------------------------------------------------------------------

# Each mutant is one exact-text edit of a copy of rtl/, built with the
# testbench and run on the runs that aim at it.
OVERRIDE_MUTANT_DIR = $(OVERRIDE_DIR)/mutants
OVERRIDE_MUTANTS    = stalled_0 stalled_1 ready_only accepted_only bank0_only revision_0

OVERRIDE_TERM = assign stalled      = ~disp_ready & ~accepted_q;

MUTANT_FILE_stalled_0     = viq_dispatch.sv
MUTANT_FROM_stalled_0     = $(OVERRIDE_TERM)
MUTANT_TO_stalled_0       = assign stalled      = 1'b0;
MUTANT_RUNS_stalled_0     = directed_b directed_f

MUTANT_FILE_stalled_1     = viq_dispatch.sv
MUTANT_FROM_stalled_1     = $(OVERRIDE_TERM)
MUTANT_TO_stalled_1       = assign stalled      = 1'b1;
MUTANT_RUNS_stalled_1     = directed_b directed_f

MUTANT_FILE_ready_only    = viq_dispatch.sv
MUTANT_FROM_ready_only    = $(OVERRIDE_TERM)
MUTANT_TO_ready_only      = assign stalled      = ~disp_ready;
MUTANT_RUNS_ready_only    = directed_b directed_f

MUTANT_FILE_accepted_only = viq_dispatch.sv
MUTANT_FROM_accepted_only = $(OVERRIDE_TERM)
MUTANT_TO_accepted_only   = assign stalled      = ~accepted_q;
MUTANT_RUNS_accepted_only = directed_b directed_f

MUTANT_FILE_bank0_only    = viq_dispatch.sv
MUTANT_FROM_bank0_only    = assign issue_enable = ctrl_q | {NUM_BANKS{stalled}};
MUTANT_TO_bank0_only      = assign issue_enable = ctrl_q | {{(NUM_BANKS - 1){1'b0}}, stalled};
MUTANT_RUNS_bank0_only    = directed_b directed_f

MUTANT_FILE_revision_0    = viq_pkg.sv
MUTANT_FROM_revision_0    = localparam logic [7:0]  CFG_REVISION  = 8'h01;
MUTANT_TO_revision_0      = localparam logic [7:0]  CFG_REVISION  = 8'h00;
MUTANT_RUNS_revision_0    = directed_a

OVERRIDE_MUTANT_RUNS = $(sort $(foreach mutant,$(OVERRIDE_MUTANTS),$(MUTANT_RUNS_$(mutant))))

# Two builds at a time share the thread budget. The C++ is compiled
# without optimisation, which halves the build and slows the runs little.
MUTANT_JOBS = $(shell echo $$(( $(THREADS) > 1 ? $(THREADS) / 2 : 1 )))
MUTANT_OPT  = -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

# $(1) file, $(2) text, $(3) replacement
define mutant_replace
python3 -c 'import sys; path, old, new = sys.argv[1:]; text = open(path).read(); \
  count = text.count(old); \
  sys.exit(f"{path}: mutant text found {count} times") if count != 1 else open(path, "w").write(text.replace(old, new))' \
  $(1) "$(2)" "$(3)"
endef

# The C++ build runs outside make's job server, which would serialize it
# when two builds share one.
$(OVERRIDE_MUTANT_DIR)/%/obj/viq_tb: $(RTL_FILES) $(OVERRIDE_BENCH_FILES) tests/override.mk
	rm -rf $(OVERRIDE_MUTANT_DIR)/$*
	mkdir -p $(OVERRIDE_MUTANT_DIR)/$*
	cp -r rtl $(OVERRIDE_MUTANT_DIR)/$*/rtl
	$(call mutant_replace,$(OVERRIDE_MUTANT_DIR)/$*/rtl/$(MUTANT_FILE_$*),$(MUTANT_FROM_$*),$(MUTANT_TO_$*))
	printf '%s\n' $(addprefix $(OVERRIDE_MUTANT_DIR)/$*/,$(RTL_FILES)) $(OVERRIDE_BENCH_FILES) \
	  > $(OVERRIDE_MUTANT_DIR)/$*/files.f
	env -u MAKEFLAGS -u MFLAGS verilator --binary --timing -Wno-fatal --top-module viq_tb \
	  -f $(OVERRIDE_MUTANT_DIR)/$*/files.f --Mdir $(@D) -o viq_tb -j $(MUTANT_JOBS) $(MUTANT_OPT) \
	  > $(OVERRIDE_MUTANT_DIR)/$*/build.log 2>&1 \
	  || { grep -A4 '%Error' $(OVERRIDE_MUTANT_DIR)/$*/build.log || tail -n 20 $(OVERRIDE_MUTANT_DIR)/$*/build.log; exit 1; }

# A mutant is caught when a run stops with BENCH FAIL. A run that ends
# without a verdict, by a time-out or a crash, leaves it unjudged.
$(OVERRIDE_MUTANT_DIR)/%/verdict: $(OVERRIDE_MUTANT_DIR)/%/obj/viq_tb
	$(foreach run,$(MUTANT_RUNS_$*),timeout $(OVERRIDE_TIMEOUT) $< $(call override_args,$(run)) \
	  +period_ns=$(BENCH_PERIOD) > $(@D)/$(run).log 2>&1 || true;)
	@verdict="survived $(MUTANT_RUNS_$*)"; \
	for run in $(MUTANT_RUNS_$*); do \
	  log=$(@D)/$$run.log; \
	  if grep -q '^BENCH FAIL' $$log; then verdict="caught by $$run, $$(grep -m 1 '^BENCH FAIL' $$log)"; break; fi; \
	  $(call override_passed,$$log) || verdict="unjudged, $$run ended without a verdict"; \
	done; \
	echo "$$verdict" > $@

OVERRIDE_VERDICTS = $(foreach mutant,$(OVERRIDE_MUTANTS),$(OVERRIDE_MUTANT_DIR)/$(mutant)/verdict)

# The same runs on rtl/ as it stands must pass first.
test-override-mutants: $(BENCH_BIN)
	@for run in $(OVERRIDE_MUTANT_RUNS); do $(MAKE) --no-print-directory override-run-$$run || exit 1; done
	rm -f $(OVERRIDE_VERDICTS)
	$(MAKE) --no-print-directory -j 2 $(OVERRIDE_VERDICTS)
	@caught=0; \
	for mutant in $(OVERRIDE_MUTANTS); do \
	  verdict=$(OVERRIDE_MUTANT_DIR)/$$mutant/verdict; \
	  printf '%-14s %s\n' $$mutant "$$(cat $$verdict)"; \
	  ! grep -q '^caught' $$verdict || caught=$$((caught + 1)); \
	done; \
	echo "override mutants: $$caught of $(words $(OVERRIDE_MUTANTS)) caught"; \
	[ $$caught -eq $(words $(OVERRIDE_MUTANTS)) ]

.PRECIOUS: $(OVERRIDE_MUTANT_DIR)/%/obj/viq_tb

.PHONY: test-stall deep-seeds test-override-mutants
