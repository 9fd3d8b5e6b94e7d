# ==========================================================================
# eco.mk : ECO 1 on the release 1.2 layout
# ==========================================================================

# ECO 1 of release 1.3, kept outside the build and CI: the Makefile does
# not include eco/. It runs at commit 556559b, on release 1.2's layout,
# where rtl/ and tb/ are release 1.2's and the patches apply.

ECO_DIR = build/eco1

CLEAN_DIRS += $(ECO_DIR)

# --------------------------------------------------------------------------
# Patched copies of the locked sources
# --------------------------------------------------------------------------

# rtl/, tb/ and the top-level unit bench stay as release 1.2 has them. The
# copies are made again whenever a source or a patch changes, and a patch
# that does not apply cleanly stops the build.
ECO_RTL_PATCH = eco/rtl.patch
ECO_TB_PATCH  = eco/tb.patch
ECO_TB_TREES  = tb tests/unit/top

ECO_RTL_FILES = $(addprefix $(ECO_DIR)/,$(RTL_FILES))
ECO_TB_INPUTS = $(shell find $(ECO_TB_TREES) -type f 2>/dev/null)

define eco_patch
patch -p1 -d $(1) --forward --no-backup-if-mismatch --reject-file=- -s < $(2) \
    || { echo "$(2) does not apply to $(1)"; exit 1; }
endef

$(ECO_DIR)/rtl/.done: $(RTL_FILES) $(ECO_RTL_PATCH)
	rm -rf $(ECO_DIR)/rtl
	mkdir -p $(ECO_DIR)
	cp -r rtl $(ECO_DIR)/rtl
	$(call eco_patch,$(ECO_DIR),$(ECO_RTL_PATCH))
	touch $@

$(ECO_DIR)/tb/.done: $(ECO_TB_INPUTS) $(ECO_TB_PATCH)
	rm -rf $(ECO_DIR)/tb $(ECO_DIR)/tests
	mkdir -p $(ECO_DIR)/tests/unit
	cp -r tb $(ECO_DIR)/tb
	cp -r tests/unit/top $(ECO_DIR)/tests/unit/top
	$(call eco_patch,$(ECO_DIR),$(ECO_TB_PATCH))
	touch $@

eco-sources: $(ECO_DIR)/rtl/.done $(ECO_DIR)/tb/.done

.PHONY: eco-sources

# --------------------------------------------------------------------------
# Reference netlist
# --------------------------------------------------------------------------

# Release 1.2's synthesis runs again with the patched copy and a folder
# and stamps of its own, so that release 1.2's are left alone. The
# netlist is the reference for sign-off's equivalence only; the layout is
# not rebuilt from it.
ECO_SYNTH_DIR     = $(ECO_DIR)/synth
ECO_SYNTH_NETLIST = $(ECO_SYNTH_DIR)/viq.v
ECO_MAKE          = $(MAKE) --no-print-directory RTL_FILES="$(ECO_RTL_FILES)" STAMP_DIR=$(ECO_DIR)/stamps \
                    SYNTH_DIR=$(ECO_SYNTH_DIR) SYNTH_NETLIST=$(ECO_SYNTH_NETLIST)

eco-synth: $(ECO_DIR)/rtl/.done
	$(ECO_MAKE) synth

.PHONY: eco-synth

# --------------------------------------------------------------------------
# ECO layout
# --------------------------------------------------------------------------

# The script reads release 1.2's final database and writes its own steps
# and final views under ECO_PNR_DIR. It reruns only when the content of
# the script, the settings, the constraints or the start database changes.
ECO_PNR_DIR = $(ECO_DIR)/pnr
ECO_START   = $(PNR_DIR)/final.odb
ECO_PNR_RUN = $(subst $(PNR_DIR)/logs,$(ECO_PNR_DIR)/logs,$(PNR_RUN))
ECO_ENV     = PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=$(SDC_FILE) PNR_DIR=$(ECO_PNR_DIR) \
              ECO_OUT=$(ECO_PNR_DIR) ECO_START=$(ECO_START)

$(ECO_PNR_DIR)/eco1.sum: $(ECO_START) FORCE
	@mkdir -p $(@D)
	@{ md5sum eco/eco1.tcl $(FLOW_SETTINGS) $(SDC_FILE) $(ECO_START); echo "$(PLATFORM_DIR)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_PNR_DIR)/final.def: $(ECO_PNR_DIR)/eco1.sum
	@echo "ECO 1 on $(ECO_START)"
	@$(ECO_ENV) $(ECO_PNR_RUN) eco/eco1.tcl > $(ECO_PNR_DIR)/eco1.log 2>&1 \
	    || { tail -n 20 $(ECO_PNR_DIR)/eco1.log; echo "ECO 1 failed, see $(ECO_PNR_DIR)/eco1.log"; exit 1; }
	@sed -n '1,/^added/p' $(ECO_PNR_DIR)/reports/eco1.rpt | head -n -1

$(ECO_PNR_DIR)/final.odb $(ECO_PNR_DIR)/final.v: $(ECO_PNR_DIR)/final.def
	@test -f $@

# The plan and the figures of release 1.2's layout, before any change
eco-plan: $(ECO_START)
	@mkdir -p $(ECO_PNR_DIR)
	@$(ECO_ENV) ECO_STOP=plan $(ECO_PNR_RUN) eco/eco1.tcl > $(ECO_PNR_DIR)/eco1_plan.log 2>&1 \
	    || { tail -n 20 $(ECO_PNR_DIR)/eco1_plan.log; exit 1; }
	@cat $(ECO_PNR_DIR)/reports/eco1_plan.rpt

$(ECO_PNR_DIR)/final.gds: $(ECO_PNR_DIR)/final.def scripts/merge_gds.py
	$(GDS_PYTHON) scripts/merge_gds.py --def $< --tech $(GDS_TECH) --top $(DESIGN_NAME) \
	    $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) \
	    --allow-empty 'fakeregfile_.*' --out $@

# The grid is release 1.2's, with the same feed points
$(ECO_PNR_DIR)/$(DESIGN_NAME).sources.toml: $(GRID_SOURCES)
	@mkdir -p $(@D)
	cp $< $@

$(ECO_PNR_DIR)/reports/timing_%.rpt: $(ECO_PNR_DIR)/final.def flow/timing_report.tcl $(FLOW_SETTINGS) $(SDC_FILE)
	@echo "timing: $* corner, ECO 1"
	@mkdir -p $(@D)
	@TIMING_CORNER=$* STAGE_IN=$< PLATFORM_DIR=$(PLATFORM_DIR) NETLIST=$(NETLIST) SDC_FILE=$(SDC_FILE) \
	    PNR_DIR=$(ECO_PNR_DIR) $(ECO_PNR_RUN) flow/timing_report.tcl > $(ECO_PNR_DIR)/timing_$*.log 2>&1 \
	    || { tail -n 40 $(ECO_PNR_DIR)/timing_$*.log; echo "timing at $* failed"; exit 1; }

# Kept for the hand-off's parasitics
.SECONDARY: $(foreach corner,$(TIMING_CORNERS),$(ECO_PNR_DIR)/reports/timing_$(corner).rpt)

eco-final: $(ECO_PNR_DIR)/final.def $(ECO_PNR_DIR)/final.gds

.PHONY: eco-plan eco-final

# --------------------------------------------------------------------------
# Hand-off views of ECO 1
# --------------------------------------------------------------------------

# The views' stamp names the last commit of the layout's sources and the
# last commit of the ECO's script and RTL patch, so that they differ from
# release 1.2's. The make rules and the testbench patch are left out, as
# release 1.2's stamp leaves out the Makefile and tb/.
ECO_INPUTS = eco/eco1.tcl eco/rtl.patch
ECO_COMMIT = $(shell git log -1 --format=%h --abbrev=12 -- $(ECO_INPUTS) 2>/dev/null)$(if \
             $(shell git status --porcelain -- $(ECO_INPUTS) 2>/dev/null),-dirty)
ECO_SIGNOFF     = signoff/viq_eco1.toml
ECO_SIGNOFF_OUT = build/signoff/viq_eco1
ECO_CHECK_DIR   = $(ECO_DIR)/checks
ECO_VIEWS_DIR   = views/eco1

# Release 1.2's hand-off and checks, run again on the ECO layout with
# folders of their own
ECO_HANDOFF_MAKE = $(MAKE) --no-print-directory HANDOFF_LAYOUT=$(ECO_PNR_DIR) HANDOFF_DIR=$(ECO_DIR)/handoff \
                   HANDOFF_WORK=$(ECO_PNR_DIR)/handoff_work HANDOFF_CHECK_DIR=$(ECO_PNR_DIR)/handoff_checks \
                   HANDOFF_COMMIT=$(HANDOFF_COMMIT)+eco-$(ECO_COMMIT) SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) \
                   CHECK_DIR=$(ECO_CHECK_DIR) FINAL_DEF=$(ECO_PNR_DIR)/final.def FINAL_NETLIST=$(ECO_PNR_DIR)/final.v

eco-views: $(ECO_PNR_DIR)/final.def $(ECO_PNR_DIR)/$(DESIGN_NAME).sources.toml
	$(ECO_HANDOFF_MAKE) handoff-views

eco-update-views: eco-views
	@mkdir -p $(ECO_VIEWS_DIR)
	cp $(ECO_DIR)/handoff/lef/viq.lef $(ECO_DIR)/handoff/lib/viq_*.lib $(ECO_VIEWS_DIR)/

.PHONY: eco-views eco-update-views

# --------------------------------------------------------------------------
# Sign-off of ECO 1
# --------------------------------------------------------------------------

# Release 1.2's own checks that read the final layout, run on the ECO
# layout. The placed design and the grid are release 1.2's, so the
# floorplan and feed-point checks stand as they are.
ECO_CHECKS = scan-shift xprop clock-report vt-share utilization ir-maps ir-layers handoff handoff-checks

$(ECO_PNR_DIR)/reports/hold_buffers.rpt: $(ECO_PNR_DIR)/final.def scripts/hold_buffers.py
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/hold_buffers.py $< --out $@

eco-hold-buffers: $(ECO_PNR_DIR)/reports/hold_buffers.rpt
	@cat $<

# Everything that the ECO's configuration reads, built ahead of its run
ECO_SIGNOFF_INPUTS = $(ECO_DIR)/rtl/.done $(ECO_DIR)/tb/.done $(ECO_PNR_DIR)/final.def $(ECO_PNR_DIR)/final.gds \
                     $(SIGNOFF_VIEWS) eco-synth eco-views

eco-signoff: python-modules $(ECO_SIGNOFF_INPUTS)
	@mkdir -p $(ECO_CHECK_DIR)
	@failed=""; start=$$(date +%s); \
	signoff run $(ECO_SIGNOFF) > $(ECO_CHECK_DIR)/signoff.log 2>&1 || failed="signoff"; \
	tail -n 1 $(ECO_CHECK_DIR)/signoff.log; \
	echo "sign-off run of ECO 1 took $$(( $$(date +%s) - start )) s"; \
	for check in $(ECO_CHECKS); do \
	  echo "== ECO 1 $$check"; \
	  $(ECO_HANDOFF_MAKE) $$check || failed="$$failed $$check"; \
	done; \
	echo "== ECO 1 hold buffers"; \
	$(MAKE) --no-print-directory eco-hold-buffers || failed="$$failed hold-buffers"; \
	echo "== ECO 1 views against release 1.2's"; \
	$(MAKE) --no-print-directory eco-compare-views test-eco-compare-views || failed="$$failed compare-views"; \
	if [ -n "$$failed" ]; then echo "ECO 1 SIGN-OFF FAIL:$$failed"; exit 1; fi; \
	echo "ECO 1 SIGN-OFF SCRIPTS PASS"

.PHONY: eco-hold-buffers eco-signoff

# --------------------------------------------------------------------------
# ECO views against release 1.2's
# --------------------------------------------------------------------------

eco-compare-views: eco/compare_views.py
	$(PYTHON) eco/compare_views.py views $(ECO_VIEWS_DIR) $(ECO_DIR)/compare_views.rpt

# The comparison must refuse an ECO LEF with a moved pin and a model with
# a pin turned round
ECO_VIEW_FAULTS = $(ECO_DIR)/view_faults

test-eco-compare-views: eco/compare_views.py tests/cases/view_faults.py
	@rm -rf $(ECO_VIEW_FAULTS)
	@for fault in moved-pin flipped-pin; do \
	  mkdir -p $(ECO_VIEW_FAULTS)/$$fault; \
	  cp $(ECO_VIEWS_DIR)/viq.lef $(ECO_VIEWS_DIR)/viq_*.lib $(ECO_VIEW_FAULTS)/$$fault/; \
	done
	@$(PYTHON) tests/cases/view_faults.py --fault moved-pin $(ECO_VIEWS_DIR)/viq.lef $(ECO_VIEW_FAULTS)/moved-pin/viq.lef
	@$(PYTHON) tests/cases/view_faults.py --fault flipped-pin $(ECO_VIEWS_DIR)/viq_slow.lib \
	    $(ECO_VIEW_FAULTS)/flipped-pin/viq_slow.lib
	@for fault in moved-pin flipped-pin; do \
	  if $(PYTHON) eco/compare_views.py views $(ECO_VIEW_FAULTS)/$$fault $(ECO_VIEW_FAULTS)/$$fault.rpt \
	       > $(ECO_VIEW_FAULTS)/$$fault.log 2>&1; then \
	    echo "view comparison passed the $$fault fault"; exit 1; \
	  fi; \
	  grep '^VIEW COMPARE FAIL' $(ECO_VIEW_FAULTS)/$$fault.log \
	    || { tail -n 3 $(ECO_VIEW_FAULTS)/$$fault.log; echo "view comparison did not run on $$fault"; exit 1; }; \
	done
	@echo "view comparison rejected both faulty views"

.PHONY: eco-compare-views test-eco-compare-views

# --------------------------------------------------------------------------
# Layout picture
# --------------------------------------------------------------------------

# The README's picture and the ECO record's, with the new gates circled
eco-layout-png: $(ECO_PNR_DIR)/final.def scripts/layout_picture.py
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/layout_picture.py --def $< --out runs/eco1_layout.png \
	    --mark 'eco1_.*' --mark-label 'ECO 1 gates'
	cp runs/eco1_layout.png doc/layout.png

.PHONY: eco-layout-png
