# ==========================================================================
# bench.mk : ECO 1 testbench runs, stall test, seeds and mutants
# ==========================================================================

# ECO 1 of release 1.3, kept outside the build and CI: the Makefile does
# not include eco/. It runs at commit 556559b, on release 1.2's layout,
# where rtl/ and tb/ are release 1.2's and the patches apply.

# The Makefile reads this file before eco.mk, which sets the same folder.
ECO_DIR       ?= build/eco1

ECO_DESIGN     = eco/design.json
ECO_RUN_DIR    = $(ECO_DIR)/tb_run
ECO_BASE_DIR   = $(ECO_DIR)/tb_base
ECO_STALL_DIR  = $(ECO_DIR)/stall
ECO_DEEP_DIR   = $(ECO_DIR)/deep
ECO_MUTANT_DIR = $(ECO_DIR)/mutants
ECO_TIMEOUT    = 300

ECO_BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["bench"]["files"]))')
ifeq ($(strip $(ECO_BENCH_FILES)),)
$(error no bench files read from $(ECO_DESIGN))
endif
ifeq ($(strip $(BENCH_RUNS)),)
$(error no bench runs read from tb/bench.mk)
endif

ECO_MODELS = $(filter models/%,$(ECO_BENCH_FILES))

# --------------------------------------------------------------------------
# Builds
# --------------------------------------------------------------------------

# $(1) folder, $(2) RTL files, $(3) jobs, $(4) more Verilator options. The
# C++ build runs outside make's job server, which would serialize it when
# two builds share one.
define eco_bench_build
rm -rf $(1)/obj
mkdir -p $(1)
printf '%s\n' $(2) $(ECO_BENCH_FILES) > $(1)/files.f
env -u MAKEFLAGS -u MFLAGS verilator --binary --timing -Wno-fatal --top-module viq_tb -f $(1)/files.f \
  --Mdir $(1)/obj -o viq_tb -j $(3) $(4) > $(1)/build.log 2>&1 \
  || { grep -A4 '%Error' $(1)/build.log || tail -n 20 $(1)/build.log; exit 1; }
endef

# A run passes when its last line, Verilator's report aside, is BENCH PASS
# and no line says BENCH FAIL.
eco_passed = { [ "$$(grep -v '^- ' $(1) | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(1); }

ECO_BENCH_BIN = $(ECO_RUN_DIR)/obj/viq_tb
ECO_BASE_BIN  = $(ECO_BASE_DIR)/obj/viq_tb

# Patched bench on the patched RTL
$(ECO_BENCH_BIN): $(ECO_DIR)/rtl/.done $(ECO_DIR)/tb/.done $(ECO_MODELS)
	$(call eco_bench_build,$(ECO_RUN_DIR),$(ECO_RTL_FILES),$(THREADS))

# Patched bench on the RTL of release 1.2
$(ECO_BASE_BIN): $(RTL_FILES) $(ECO_DIR)/tb/.done $(ECO_MODELS)
	$(call eco_bench_build,$(ECO_BASE_DIR),$(RTL_FILES),$(THREADS))

eco-tb-build: $(ECO_BENCH_BIN)

# --------------------------------------------------------------------------
# Runs
# --------------------------------------------------------------------------

# The runs of tb/bench.mk and the stalled-link run
ECO_RUNS = $(BENCH_RUNS) directed_f

ECO_ARGS_directed_f = +test=directed_f

eco_args = $(if $(ECO_ARGS_$(1)),$(ECO_ARGS_$(1)),$(BENCH_ARGS_$(1)))

$(ECO_RUN_DIR)/%.log: $(ECO_BENCH_BIN) FORCE
	timeout $(ECO_TIMEOUT) $(ECO_BENCH_BIN) $(call eco_args,$*) +period_ns=$(BENCH_PERIOD) > $@ 2>&1 || true

eco-tb-%: $(ECO_RUN_DIR)/%.log
	@grep '^FIGURE' $< || true
	@if $(call eco_passed,$<); then echo "$*: pass"; \
	 else echo "$*: FAIL ($<)"; grep -m 1 'BENCH FAIL' $< || tail -n 3 $<; exit 1; fi

eco-tb-runs: $(ECO_BENCH_BIN)
	@failed=0; for run in $(ECO_RUNS); do \
	  $(MAKE) --no-print-directory eco-tb-$$run || failed=1; \
	done; exit $$failed

# Top-level smoke test of the patched unit bench
eco-unit-top: $(ECO_DIR)/rtl/.done $(ECO_DIR)/tb/.done
	$(MAKE) -C $(ECO_DIR)/tests/unit/top run THREADS=$(THREADS) BUILD=$(abspath $(ECO_DIR)/unit_top) \
	  RTL="$(abspath $(ECO_RTL_FILES) $(ECO_MODELS))"

.PRECIOUS: $(ECO_RUN_DIR)/%.log

# --------------------------------------------------------------------------
# Stalled link
# --------------------------------------------------------------------------

# On release 1.2 the run must stop at the stall, either where the model
# releases the disabled bank and the design does not, or at the time-out
# of the enabling write. On ECO 1 it must pass.
ECO_STALL_REASON = ^BENCH FAIL .*(STALL bank|enabling CTRL write)

test-eco-stall: $(ECO_BENCH_BIN) $(ECO_BASE_BIN)
	mkdir -p $(ECO_STALL_DIR)
	timeout $(ECO_TIMEOUT) $(ECO_BASE_BIN) +test=directed_f +period_ns=$(BENCH_PERIOD) \
	  > $(ECO_STALL_DIR)/release_1_2.log 2>&1 || true
	timeout $(ECO_TIMEOUT) $(ECO_BENCH_BIN) +test=directed_f +period_ns=$(BENCH_PERIOD) \
	  > $(ECO_STALL_DIR)/eco1.log 2>&1 || true
	@failed=0; \
	log=$(ECO_STALL_DIR)/release_1_2.log; \
	if grep -q '^viq_tb: test directed_f' $$log && grep -Eq '$(ECO_STALL_REASON)' $$log && ! $(call eco_passed,$$log); then \
	  echo "directed_f on release 1.2: stalled"; grep -m 1 'BENCH FAIL' $$log; \
	else \
	  echo "directed_f on release 1.2: FAIL, no stall ($$log)"; grep -m 1 'BENCH FAIL' $$log || tail -n 3 $$log; failed=1; \
	fi; \
	log=$(ECO_STALL_DIR)/eco1.log; \
	if $(call eco_passed,$$log) && [ $$(grep -c '^directed_f: bank' $$log) -eq 8 ]; then \
	  echo "directed_f on ECO 1: pass"; grep '^directed_f:' $$log; \
	else \
	  echo "directed_f on ECO 1: FAIL ($$log)"; grep -m 1 'BENCH FAIL' $$log || tail -n 3 $$log; failed=1; \
	fi; \
	exit $$failed

# --------------------------------------------------------------------------
# Deep seeds
# --------------------------------------------------------------------------

ECO_DEEP_SEEDS = $(shell seq 1 40)
ECO_DEEP_LOGS  = $(foreach seed,$(ECO_DEEP_SEEDS),$(ECO_DEEP_DIR)/seed_$(seed).log)
ECO_DEEP_TABLE = $(ECO_DIR)/deep_seeds.txt

$(ECO_DEEP_DIR)/seed_%.log: $(ECO_BENCH_BIN) FORCE
	@mkdir -p $(@D)
	timeout $(ECO_TIMEOUT) $(ECO_BENCH_BIN) +test=deep +seed=$* +period_ns=$(BENCH_PERIOD) > $@ 2>&1 || true

# A seed passes only with its verdict and both summary lines of the run.
$(ECO_DEEP_TABLE): $(ECO_DEEP_LOGS)
	@{ printf '%-5s %-6s %7s %8s %10s %8s %11s %6s  %s\n' seed result cycles deepest near_full retired exceptions kills failure; \
	  for seed in $(ECO_DEEP_SEEDS); do \
	    log=$(ECO_DEEP_DIR)/seed_$$seed.log; \
	    result=FAIL; \
	    if $(call eco_passed,$$log) && grep -q '^deep: deepest' $$log && grep -q '^deep: .* retired' $$log; then result=pass; fi; \
	    awk -v seed=$$seed -v result=$$result ' \
	      /^deep: deepest bank/ { deepest = $$4; near = $$6 } \
	      /^deep: .* retired/   { retired = $$2; exceptions = $$4; kills = $$6 } \
	      /^FIGURE cycles/      { cycles = $$3 } \
	      /^BENCH FAIL/ && failure == "" { failure = $$0 } \
	      END { printf "%-5s %-6s %7s %8s %10s %8s %11s %6s  %s\n", seed, result, cycles == "" ? "-" : cycles, \
	            deepest == "" ? "-" : deepest, near == "" ? "-" : near, retired == "" ? "-" : retired, \
	            exceptions == "" ? "-" : exceptions, kills == "" ? "-" : kills, failure }' $$log; \
	  done; } > $@

eco-deep-seeds: $(ECO_BENCH_BIN)
	$(MAKE) --no-print-directory -j $(THREADS) $(ECO_DEEP_TABLE)
	@cat $(ECO_DEEP_TABLE)
	@failed=$$(awk 'NR > 1 && $$2 != "pass"' $(ECO_DEEP_TABLE) | wc -l); \
	echo "deep seeds: $$(( $(words $(ECO_DEEP_SEEDS)) - failed )) passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# --------------------------------------------------------------------------
# Mutants of the ECO
# --------------------------------------------------------------------------

# Each mutant is one exact-text edit of a copy of the patched RTL, built
# with the patched bench and run on the runs that aim at it.
ECO_MUTANTS = stalled_0 stalled_1 ready_only accepted_only bank0_only revision_0

ECO_OVERRIDE = assign stalled      = ~disp_ready & ~accepted_q;

ECO_MUTANT_FILE_stalled_0     = viq_dispatch.sv
ECO_MUTANT_FROM_stalled_0     = $(ECO_OVERRIDE)
ECO_MUTANT_TO_stalled_0       = assign stalled      = 1'b0;
ECO_MUTANT_RUNS_stalled_0     = directed_b directed_f

ECO_MUTANT_FILE_stalled_1     = viq_dispatch.sv
ECO_MUTANT_FROM_stalled_1     = $(ECO_OVERRIDE)
ECO_MUTANT_TO_stalled_1       = assign stalled      = 1'b1;
ECO_MUTANT_RUNS_stalled_1     = directed_b directed_f

ECO_MUTANT_FILE_ready_only    = viq_dispatch.sv
ECO_MUTANT_FROM_ready_only    = $(ECO_OVERRIDE)
ECO_MUTANT_TO_ready_only      = assign stalled      = ~disp_ready;
ECO_MUTANT_RUNS_ready_only    = directed_b directed_f

ECO_MUTANT_FILE_accepted_only = viq_dispatch.sv
ECO_MUTANT_FROM_accepted_only = $(ECO_OVERRIDE)
ECO_MUTANT_TO_accepted_only   = assign stalled      = ~accepted_q;
ECO_MUTANT_RUNS_accepted_only = directed_b directed_f

ECO_MUTANT_FILE_bank0_only    = viq_dispatch.sv
ECO_MUTANT_FROM_bank0_only    = assign issue_enable = ctrl_q | {NUM_BANKS{stalled}};
ECO_MUTANT_TO_bank0_only      = assign issue_enable = ctrl_q | {{(NUM_BANKS - 1){1'b0}}, stalled};
ECO_MUTANT_RUNS_bank0_only    = directed_b directed_f

ECO_MUTANT_FILE_revision_0    = viq_pkg.sv
ECO_MUTANT_FROM_revision_0    = localparam logic [7:0]  CFG_REVISION  = 8'h01;
ECO_MUTANT_TO_revision_0      = localparam logic [7:0]  CFG_REVISION  = 8'h00;
ECO_MUTANT_RUNS_revision_0    = directed_a

ECO_MUTANT_RUNS = $(sort $(foreach mutant,$(ECO_MUTANTS),$(ECO_MUTANT_RUNS_$(mutant))))

# Two builds at a time share the thread budget. The C++ is compiled
# without optimisation, which halves the build and slows the runs little.
ECO_MUTANT_JOBS = $(shell echo $$(( $(THREADS) > 1 ? $(THREADS) / 2 : 1 )))
ECO_MUTANT_OPT  = -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0"

# $(1) file, $(2) text, $(3) replacement
define eco_replace
python3 -c 'import sys; path, old, new = sys.argv[1:]; text = open(path).read(); \
  count = text.count(old); \
  sys.exit(f"{path}: mutant text found {count} times") if count != 1 else open(path, "w").write(text.replace(old, new))' \
  $(1) "$(2)" "$(3)"
endef

$(ECO_MUTANT_DIR)/%/obj/viq_tb: $(ECO_DIR)/rtl/.done $(ECO_DIR)/tb/.done $(ECO_MODELS)
	rm -rf $(ECO_MUTANT_DIR)/$*
	mkdir -p $(ECO_MUTANT_DIR)/$*
	cp -r $(ECO_DIR)/rtl $(ECO_MUTANT_DIR)/$*/rtl
	$(call eco_replace,$(ECO_MUTANT_DIR)/$*/rtl/$(ECO_MUTANT_FILE_$*),$(ECO_MUTANT_FROM_$*),$(ECO_MUTANT_TO_$*))
	$(call eco_bench_build,$(ECO_MUTANT_DIR)/$*,$(patsubst $(ECO_DIR)/%,$(ECO_MUTANT_DIR)/$*/%,$(ECO_RTL_FILES)),$(ECO_MUTANT_JOBS),$(ECO_MUTANT_OPT))

# A mutant is caught when a run stops with BENCH FAIL. A run that ends
# without a verdict, by a time-out or a crash, leaves it unjudged.
$(ECO_MUTANT_DIR)/%/verdict: $(ECO_MUTANT_DIR)/%/obj/viq_tb
	$(foreach run,$(ECO_MUTANT_RUNS_$*),timeout $(ECO_TIMEOUT) $< $(call eco_args,$(run)) \
	  +period_ns=$(BENCH_PERIOD) > $(@D)/$(run).log 2>&1 || true;)
	@verdict="survived $(ECO_MUTANT_RUNS_$*)"; \
	for run in $(ECO_MUTANT_RUNS_$*); do \
	  log=$(@D)/$$run.log; \
	  if grep -q '^BENCH FAIL' $$log; then verdict="caught by $$run, $$(grep -m 1 '^BENCH FAIL' $$log)"; break; fi; \
	  $(call eco_passed,$$log) || verdict="unjudged, $$run ended without a verdict"; \
	done; \
	echo "$$verdict" > $@

ECO_MUTANT_VERDICTS = $(foreach mutant,$(ECO_MUTANTS),$(ECO_MUTANT_DIR)/$(mutant)/verdict)

# The same runs on the unchanged copy must pass first.
test-eco-mutants: $(ECO_DIR)/rtl/.done $(ECO_DIR)/tb/.done
	@for run in $(ECO_MUTANT_RUNS); do $(MAKE) --no-print-directory eco-tb-$$run || exit 1; done
	rm -f $(ECO_MUTANT_VERDICTS)
	$(MAKE) --no-print-directory -j 2 $(ECO_MUTANT_VERDICTS)
	@caught=0; \
	for mutant in $(ECO_MUTANTS); do \
	  verdict=$(ECO_MUTANT_DIR)/$$mutant/verdict; \
	  printf '%-14s %s\n' $$mutant "$$(cat $$verdict)"; \
	  ! grep -q '^caught' $$verdict || caught=$$((caught + 1)); \
	done; \
	echo "ECO mutants: $$caught of $(words $(ECO_MUTANTS)) caught"; \
	[ $$caught -eq $(words $(ECO_MUTANTS)) ]

# --------------------------------------------------------------------------
# Continuous integration
# --------------------------------------------------------------------------

ci: test-eco-stall test-eco-mutants

.PRECIOUS: $(ECO_MUTANT_DIR)/%/obj/viq_tb

.PHONY: eco-tb-build eco-tb-runs eco-unit-top test-eco-stall eco-deep-seeds test-eco-mutants
