# ==========================================================================
# Makefile : build and checks of the viq block
# ==========================================================================

SHELL         = /bin/bash
.SHELLFLAGS   = -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.SECONDEXPANSION:
.DEFAULT_GOAL = synth

THREADS          ?= 4
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT  ?= /opt/pdk

DESIGN       = design.json
SIGNOFF      = signoff/viq.toml
SIGNOFF_1GHZ = signoff/viq_1ghz.toml

# One layout serves both speed grades and is built and repaired at the
# faster one. The constraints read the period from the environment.
export CORE_PERIOD_PS ?= 1000

# RTL in the order that design.json gives
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN)"))["files"]))')
ifeq ($(strip $(RTL_FILES)),)
$(error no RTL files read from $(DESIGN))
endif

# --------------------------------------------------------------------------
# Content stamps
# --------------------------------------------------------------------------

# A stage NAME depends on $(STAMP_DIR)/NAME.hash and sets HASH_INPUTS_NAME
# (files) and HASH_TEXT_NAME (settings). Its stamp changes only with their
# content, so a fresh checkout beside an old build remakes nothing that is
# unchanged.
STAMP_DIR = build/stamps

$(STAMP_DIR)/%.hash: FORCE
	@scripts/hashstamp $@ -t '$(HASH_TEXT_$*)' $(HASH_INPUTS_$*)

FORCE:

# --------------------------------------------------------------------------
# Stages and checks
# --------------------------------------------------------------------------

# Sign-off reads the register files' views without power tables, which
# the flow makes at run time. Set before the includes, whose rules name it.
SIGNOFF_VIEWS = $(PNR_DIR)/lib/.done

include $(wildcard tools/*.mk)
HASH_TEXT_synth += period $(CORE_PERIOD_PS)
-include flow/flow.mk
-include tb/bench.mk
-include model/model.mk
-include signoff.mk
-include handoff.mk
include tests/override.mk

# Products of the layout flow, unless flow/flow.mk names others
PLACED_DEF     ?= build/pnr/6_detail_place.def
PLACED_NETLIST ?= build/pnr/6_detail_place.v

ifeq ($(wildcard flow/flow.mk),)
floorplan place check-floorplan:
	@echo "$@: flow/flow.mk is not in this checkout" >&2
	@exit 1
endif

# The layout is built at 1.0 GHz, so its early check takes that grade.
early: $(PLACED_DEF) $(SIGNOFF_VIEWS)
	signoff run $(SIGNOFF_1GHZ) --early $(PLACED_DEF) -j $(THREADS) --out build/signoff/early

bench: $(SIGNOFF_VIEWS)
	signoff run $(SIGNOFF) --only lock,design,bench -j $(THREADS)

# --------------------------------------------------------------------------
# Continuous integration
# --------------------------------------------------------------------------

# The two grades share one function, so the testbench, coverage and mutants
# run once, on the 1.0 GHz configuration.
ci-signoff-1ghz: $(SIGNOFF_VIEWS)
	signoff run $(SIGNOFF_1GHZ) --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/ci_1ghz

ci-signoff: $(SIGNOFF_VIEWS)
	signoff run $(SIGNOFF) --only lock,design -j $(THREADS) --out build/signoff/ci_viq

ci: ci-signoff-1ghz ci-signoff place equiv early \
    check-floorplan test-check-floorplan check-sources test-check-sources test-spare-reach \
    test-hold-buffers test-full-bank test-unit-bank test-unit-cq test-stall test-override-mutants

# --------------------------------------------------------------------------
# Testbench checks
# --------------------------------------------------------------------------

# The banks have no entry term. Their full-bank assertion must fire under
# the testbench on a copy with one row fewer than the credit rule allows,
# and under the harness of tests/full_bank on a copy with a looser slot
# term, which the testbench stops at its disp_ready compare. The harness
# must fill bank 0 of the design to 23 entries.
test-full-bank:
	THREADS=$(THREADS) tests/cases/full_bank_loosened.sh

test-unit-bank:
	THREADS=$(THREADS) tests/unit/bank/run.sh

# The commit queue against its own reference model, with directed kill,
# wrap and exception cases
test-unit-cq:
	mkdir -p build/cq/sim
	$(MAKE) -C tests/unit/cq run THREADS=$(THREADS) BUILD=$(abspath build/cq/sim)

# --------------------------------------------------------------------------
# Cleaning
# --------------------------------------------------------------------------

CLEAN_DIRS += build/synth build/pnr build/equiv build/stamps build/signoff

clean:
	rm -rf $(CLEAN_DIRS)

.PHONY: synth synth-sizes floorplan place check-floorplan equiv early bench ci ci-signoff ci-signoff-1ghz clean \
        test-full-bank test-unit-bank test-unit-cq

# --------------------------------------------------------------------------
# Layout picture of the README
# --------------------------------------------------------------------------

# doc/layout.png is committed, and made again here from the routed DEF
layout-png: $$(PNR_DIR)/final.def scripts/layout_picture.py
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/layout_picture.py --def $< --out doc/layout.png
