# ==========================================================================
# trial.mk : metal-only trial on the final layout
# ==========================================================================

# Release 1.5's metal-only trial, kept outside the build and CI: the
# Makefile does not include it. It runs at commit 16f74ee, on release
# 1.5's layout.

TRIAL_DIR     = build/trial
TRIAL_PNR_DIR = $(TRIAL_DIR)/pnr
TRIAL_START   = $(PNR_DIR)/final.odb
TRIAL_PNR_RUN = $(subst $(PNR_DIR)/logs,$(TRIAL_PNR_DIR)/logs,$(PNR_RUN))
TRIAL_ENV     = PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=$(SDC_FILE) PNR_DIR=$(TRIAL_PNR_DIR) \
                STAGE_IN=$(TRIAL_PNR_DIR)/start.odb

CLEAN_DIRS += $(TRIAL_DIR)

# --------------------------------------------------------------------------
# Layout
# --------------------------------------------------------------------------

# The script works on a copy of the final database, and reruns only when
# the content of the script, the settings, the constraints or the start
# database changes.
$(TRIAL_PNR_DIR)/trial.sum: $(TRIAL_START) FORCE
	@mkdir -p $(@D)
	@{ md5sum flow/metal_trial.tcl $(FLOW_SETTINGS) $(SDC_FILE) $(TRIAL_START); \
	   echo "$(PLATFORM_DIR) period $(CORE_PERIOD_PS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TRIAL_PNR_DIR)/trial.def: $(TRIAL_PNR_DIR)/trial.sum
	@echo "metal-only trial on $(TRIAL_START)"
	@cp $(TRIAL_START) $(TRIAL_PNR_DIR)/start.odb
	@$(TRIAL_ENV) $(TRIAL_PNR_RUN) flow/metal_trial.tcl > $(TRIAL_PNR_DIR)/metal_trial.log 2>&1 \
	    || { tail -n 20 $(TRIAL_PNR_DIR)/metal_trial.log; echo "trial failed, see $(TRIAL_PNR_DIR)/metal_trial.log"; exit 1; }
	@rm -f $(TRIAL_PNR_DIR)/start.odb
	@sed -n '1,/^register  *fast/p' $(TRIAL_PNR_DIR)/reports/metal_trial.rpt

$(TRIAL_PNR_DIR)/trial.odb $(TRIAL_PNR_DIR)/trial.v: $(TRIAL_PNR_DIR)/trial.def
	@test -f $@

# The plan and the figures of the final layout, before any change
metal-trial-plan: $(TRIAL_START)
	@mkdir -p $(TRIAL_PNR_DIR)
	@cp $(TRIAL_START) $(TRIAL_PNR_DIR)/start.odb
	@$(TRIAL_ENV) TRIAL_STOP=plan $(TRIAL_PNR_RUN) flow/metal_trial.tcl > $(TRIAL_PNR_DIR)/metal_trial_plan.log 2>&1 \
	    || { tail -n 20 $(TRIAL_PNR_DIR)/metal_trial_plan.log; exit 1; }
	@rm -f $(TRIAL_PNR_DIR)/start.odb
	@cat $(TRIAL_PNR_DIR)/reports/metal_trial_plan.rpt

$(TRIAL_PNR_DIR)/trial.gds: $(TRIAL_PNR_DIR)/trial.def scripts/merge_gds.py
	$(GDS_PYTHON) scripts/merge_gds.py --def $< --tech $(GDS_TECH) --top $(DESIGN_NAME) \
	    $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) \
	    --allow-empty 'fakeregfile_.*' --out $@

metal-trial: $(TRIAL_PNR_DIR)/trial.def $(TRIAL_PNR_DIR)/trial.odb $(TRIAL_PNR_DIR)/trial.v $(TRIAL_PNR_DIR)/trial.gds

.PHONY: metal-trial metal-trial-plan

# --------------------------------------------------------------------------
# ID read on the netlist
# --------------------------------------------------------------------------

# The trial's netlist must read the new ID, and the final netlist, which
# still carries revision 01, must fail the same test.
TRIAL_ID        = 5649513100000318
TRIAL_SIM_DIR   = $(TRIAL_DIR)/sim
TRIAL_SIM_TEST  = tests/trial/metal_id_tb.sv
TRIAL_SIM_FILES = $(TRIAL_SIM_TEST) $(wildcard $(CELL_DIR)/*.v) $(MACRO_MODELS)

define trial_sim
status=0; $(TRIAL_SIM) $(TRIAL_SIM_FILES) $(1) +expect_id=$(TRIAL_ID) > $(2) 2>&1 || status=$$?; \
grep '^METAL ID' $(2) || true; \
test $$status -eq 0 && test "$$(tail -n 1 $(2))" = "METAL ID PASS"
endef

test-metal-trial: $(CELL_DIR)/.done $(TRIAL_PNR_DIR)/trial.v $(PNR_DIR)/final.v $(TRIAL_SIM_TEST)
	@mkdir -p $(TRIAL_SIM_DIR)
	@$(call trial_sim,$(TRIAL_PNR_DIR)/trial.v,$(TRIAL_SIM_DIR)/trial.log)
	@if $(call trial_sim,$(PNR_DIR)/final.v,$(TRIAL_SIM_DIR)/final.log); then \
	  echo "ID test passed the final netlist, which has the old revision"; exit 1; \
	fi
	@grep -q '^METAL ID read ' $(TRIAL_SIM_DIR)/final.log \
	  || { tail -n 5 $(TRIAL_SIM_DIR)/final.log; echo "ID test did not read the final netlist"; exit 1; }
	@echo "ID test read the trial's ID and rejected the final netlist's"

.PHONY: test-metal-trial

# --------------------------------------------------------------------------
# Sign-off checks of the trial
# --------------------------------------------------------------------------

# The frozen check against the final layout, with the physical, routing
# and testbench groups that the locked goals need, then slack at both
# grades. The DRC windows are drawn at random over the die; seed 1765 is
# one whose windows cover every square that the changed wires cross.
TRIAL_CHECKS = frozen,placement,routing,antenna,drc,lvs,bench,goals

metal-trial-signoff: metal-trial $(SIGNOFF_VIEWS)
	signoff run signoff/viq_trial.toml --only $(TRIAL_CHECKS) -j $(THREADS) --out build/signoff/trial
	signoff run signoff/viq_trial.toml --only drc --seed 1765 -j $(THREADS) --out build/signoff/trial_drc
	signoff run signoff/viq_trial.toml --only slack -j $(THREADS) --out build/signoff/trial_slack_1ghz
	signoff run signoff/viq_trial.toml --only slack -D period_ps=1111 -j $(THREADS) --out build/signoff/trial_slack_900

.PHONY: metal-trial-signoff
