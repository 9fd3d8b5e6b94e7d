# ==========================================================================
# handoff.mk : hand-off views of viq and their checks
# ==========================================================================

HANDOFF_DIR       ?= build/handoff
HANDOFF_LAYOUT    ?= $(PNR_DIR)
HANDOFF_WORK      ?= $(PNR_DIR)/handoff_work
HANDOFF_CHECK_DIR ?= $(PNR_DIR)/handoff_checks

# Sign-off run of each speed grade, whose drop tables, maps and activity
# go to the grade's own folder of the hand-off
HANDOFF_GRADES     := 900mhz 1ghz
HANDOFF_RUN_900mhz ?= $(SIGNOFF_OUT)
HANDOFF_RUN_1ghz   ?= $(SIGNOFF_OUT_1GHZ)

CLEAN_DIRS += $(HANDOFF_DIR)

HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES   := func func_1ghz shift
HANDOFF_SDC     := constraints/viq_func.sdc

# Each speed grade gets its own stand-alone functional constraints, from
# the one body with the grade's period
HANDOFF_SDC_SOURCE_func      = constraints/viq_func.sdc
HANDOFF_SDC_SOURCE_func_1ghz = constraints/viq_func.sdc
HANDOFF_SDC_SOURCE_shift     = constraints/viq_shift.sdc
HANDOFF_SDC_PERIOD_func      = CORE_PERIOD_PS=1111
HANDOFF_SDC_PERIOD_func_1ghz = CORE_PERIOD_PS=1000
HANDOFF_PYTHON  ?= python3

# The views name the last commit that changed an input of the layout, and
# mark it dirty while those inputs have changes. The Makefile, scripts/,
# views/ and the tools' README are left out: they change with the views
# or the documents, and would make the committed views differ from the
# rebuilt.
HANDOFF_INPUTS := rtl constraints flow tools design.json ':(exclude)tools/*.rst'
HANDOFF_COMMIT := $(shell git log -1 --format=%h --abbrev=12 -- $(HANDOFF_INPUTS) 2>/dev/null)$(if \
                  $(shell git status --porcelain -- $(HANDOFF_INPUTS) 2>/dev/null),-dirty)

HANDOFF_DB      = $(HANDOFF_LAYOUT)/final.odb
HANDOFF_DEF     = $(HANDOFF_LAYOUT)/final.def
HANDOFF_NETLIST = $(HANDOFF_LAYOUT)/final.v
HANDOFF_GDS     = $(HANDOFF_LAYOUT)/final.gds
HANDOFF_SOURCES = $(HANDOFF_LAYOUT)/viq.sources.toml

HANDOFF_ENV = PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF_DB=$(HANDOFF_DB) HANDOFF_WORK=$(HANDOFF_WORK) \
              HANDOFF_COMMIT=$(or $(HANDOFF_COMMIT),$(error no commit changed $(HANDOFF_INPUTS)))

HANDOFF_LEF   = $(HANDOFF_DIR)/lef/viq.lef
HANDOFF_LIBS  = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/lib/viq_$(corner).lib)
HANDOFF_SPEFS = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/spef/viq.$(corner).spef)
HANDOFF_SDCS  = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/sdc/viq_$(mode).sdc)
HANDOFF_SPARE = $(HANDOFF_DIR)/spares/viq_spares.csv
HANDOFF_VIEWS = $(HANDOFF_LEF) $(HANDOFF_LIBS) $(HANDOFF_SDCS) $(HANDOFF_SPARE)
HANDOFF_FILES = $(HANDOFF_DIR)/gds/viq.gds $(HANDOFF_VIEWS) $(HANDOFF_SPEFS) \
                $(HANDOFF_DIR)/netlist/viq.v $(HANDOFF_DIR)/netlist/viq_physical.v

# A layout-tool script with its log; $(1) script, $(2) log, $(3) settings
define handoff_run
@mkdir -p $(HANDOFF_WORK)
@$(3) $(HANDOFF_ENV) $(PNR_RUN) $(1) > $(2) 2>&1 \
    || { tail -n 20 $(2); echo "$(notdir $(1)) failed, see $(2)"; exit 1; }
endef

# --------------------------------------------------------------------------
# Layout, netlists and parasitics
# --------------------------------------------------------------------------

$(HANDOFF_DIR)/gds/viq.gds: $(HANDOFF_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/netlist/viq_physical.v: $(HANDOFF_NETLIST)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/netlist/viq.v: $(HANDOFF_DB) scripts/handoff_netlist.tcl
	$(call handoff_run,scripts/handoff_netlist.tcl,$(HANDOFF_WORK)/netlist.log,HANDOFF_OUT=$@)
	@tail -n 1 $(HANDOFF_WORK)/netlist.log

# The timing stage writes each corner's SPEF of the final layout, in a
# session with that corner's views loaded, and is rerun when the layout
# changes. An extraction without the corner's views gave the same SPEF at
# every corner, and models that sign-off's rebuilt check refused.
$(HANDOFF_DIR)/spef/viq.%.spef: $(HANDOFF_LAYOUT)/reports/timing_%.rpt
	@mkdir -p $(@D)
	cp $(HANDOFF_LAYOUT)/reports/viq.$*.spef $@

# Spare and metal ID cells, for metal-only changes to the layout
$(HANDOFF_SPARE): $(HANDOFF_DEF) scripts/spare_table.py scripts/spare_reach.py scripts/hold_buffers.py
	PLATFORM_DIR=$(PLATFORM_DIR) $(HANDOFF_PYTHON) scripts/spare_table.py $< --out $@

# --------------------------------------------------------------------------
# LEF abstract and Liberty models
# --------------------------------------------------------------------------

$(HANDOFF_LEF): $(HANDOFF_DB) $(HANDOFF_SOURCES) scripts/handoff_lef.tcl scripts/handoff_lef.py
	$(call handoff_run,scripts/handoff_lef.tcl,$(HANDOFF_WORK)/lef.log,)
	$(HANDOFF_PYTHON) scripts/handoff_lef.py $(HANDOFF_WORK) $(HANDOFF_SOURCES) $(HANDOFF_COMMIT) $@

# The models would count the clock port's driving cell into every arc
HANDOFF_VIEW_SDC = $(HANDOFF_WORK)/viq_func_views.sdc

$(HANDOFF_VIEW_SDC): $(HANDOFF_SDC)
	@mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@

# One session a corner: with several corners loaded, the fast model took
# the slow corner's clock to output.
$(HANDOFF_DIR)/lib/viq_%.lib: $(HANDOFF_DIR)/spef/viq.%.spef $(HANDOFF_VIEW_SDC) $(HANDOFF_DB) \
        scripts/handoff_lib.tcl scripts/handoff_ports.tcl scripts/handoff_lib.py
	$(call handoff_run,scripts/handoff_lib.tcl,$(HANDOFF_WORK)/lib_$*.log,HANDOFF_CORNER=$* HANDOFF_SPEF=$< VIEW_SDC=$(HANDOFF_VIEW_SDC))
	@tail -n 2 $(HANDOFF_WORK)/lib_$*.log
	$(HANDOFF_PYTHON) scripts/handoff_lib.py $(HANDOFF_WORK)/viq_$*.raw.lib $(HANDOFF_WORK)/viq_$*.notes.tsv \
	    $* $(HANDOFF_COMMIT) $@

# --------------------------------------------------------------------------
# Stand-alone constraints
# --------------------------------------------------------------------------

# The copy is read back in a fresh session and must give the timer the
# same constraints as the original.
$(HANDOFF_DIR)/sdc/viq_%.sdc: $$(HANDOFF_SDC_SOURCE_$$*) $(HANDOFF_SPEFS) $(HANDOFF_DB) \
        scripts/handoff_sdc.tcl scripts/check_views_sdc.tcl
	$(call handoff_run,scripts/handoff_sdc.tcl,$(HANDOFF_WORK)/sdc_$*.log,$(HANDOFF_SDC_PERIOD_$*) SDC_FILE=$< HANDOFF_OUT=$@ HANDOFF_SPEF_DIR=$(HANDOFF_DIR)/spef)
	@status=0; $(HANDOFF_ENV) $(HANDOFF_SDC_PERIOD_$*) HANDOFF_SPEF_DIR=$(HANDOFF_DIR)/spef VIEW_SDC=$@ \
	    VIEW_TIMER_SDC=$(HANDOFF_WORK)/viq_$*.timer.sdc $(PNR_RUN) scripts/check_views_sdc.tcl \
	    > $(HANDOFF_WORK)/check_sdc_$*.log 2>&1 || status=$$?; \
	grep -h '^  \|^VIEW CHECK' $(HANDOFF_WORK)/check_sdc_$*.log || echo "VIEW CHECK FAIL: no verdict in $(HANDOFF_WORK)/check_sdc_$*.log"; \
	if [ $$status -ne 0 ] || ! grep -q '^VIEW CHECK PASS' $(HANDOFF_WORK)/check_sdc_$*.log; then rm -f $@; exit 1; fi

# --------------------------------------------------------------------------
# Hand-off
# --------------------------------------------------------------------------

# Drop tables, maps and activity come from the sign-off runs, which read
# the views, so they are collected after them. The voltage tables are
# taken from the run's own folder, since only its report names the DEF.
handoff: $(HANDOFF_FILES) $(HANDOFF_DEF)
	$(HANDOFF_PYTHON) scripts/handoff_signoff.py --layout-def $(HANDOFF_DEF) \
	    $(foreach grade,$(HANDOFF_GRADES),--grade $(grade) $(HANDOFF_RUN_$(grade)) $(HANDOFF_RUN_$(grade))/ir) \
	    --before-maps runs/ir_before_VDD.png runs/ir_before_VSS.png \
	    --before-tables runs/ir_before_VDD.csv runs/ir_before_VSS.csv \
	    --out $(HANDOFF_DIR) --status $(HANDOFF_WORK)/signoff.json
	$(HANDOFF_PYTHON) scripts/handoff_manifest.py $(HANDOFF_DIR) $(HANDOFF_WORK)/signoff.json $(HANDOFF_COMMIT)

# Only the run that read the layout is taken, and nothing of an earlier
# hand-off is kept
test-handoff-grades:
	@rm -rf $(CHECK_DIR)/handoff_grades
	$(HANDOFF_PYTHON) tests/cases/handoff_grades.py $(CHECK_DIR)/handoff_grades \
	    > $(CHECK_DIR)/handoff_grades.log 2>&1 || { cat $(CHECK_DIR)/handoff_grades.log; exit 1; }
	@grep '^FAULT\|^HANDOFF GRADES' $(CHECK_DIR)/handoff_grades.log

handoff-views: $(HANDOFF_VIEWS)

# The committed copies that sign-off compares with the built views
update-views: $(HANDOFF_VIEWS)
	@mkdir -p views
	cp $(HANDOFF_VIEWS) views/

# --------------------------------------------------------------------------
# Abstract against release 1.4
# --------------------------------------------------------------------------

# The chip keeps release 1.4's abstract, so the built LEF must equal it
# but for the line that names the layout's commit
LEF_RELEASE_1_4 = ce76a8a:views/viq.lef

# $(1) LEF to compare, $(2) log
define lef_compare
git show $(LEF_RELEASE_1_4) | grep -v '^# layout ' > $(HANDOFF_WORK)/viq_release_1_4.lef; \
grep -v '^# layout ' $(1) > $(HANDOFF_WORK)/viq_compared.lef; \
if diff $(HANDOFF_WORK)/viq_release_1_4.lef $(HANDOFF_WORK)/viq_compared.lef > $(2); then \
  echo "LEF COMPARE PASS: $(1) equals release 1.4's abstract apart from the layout stamp"; \
else \
  echo "LEF COMPARE FAIL: $(1) differs from release 1.4's abstract in $$(grep -c '^[<>]' $(2)) lines"; head -n 8 $(2); false; \
fi
endef

compare-lef: $(HANDOFF_LEF)
	@mkdir -p $(HANDOFF_WORK)
	@$(call lef_compare,$(HANDOFF_LEF),$(HANDOFF_WORK)/lef_compare.diff)

test-compare-lef: $(HANDOFF_LEF)
	@mkdir -p $(HANDOFF_WORK)/lef_fault
	$(HANDOFF_PYTHON) tests/cases/view_faults.py --fault moved-pin $(HANDOFF_LEF) $(HANDOFF_WORK)/lef_fault/viq.lef
	@if ( $(call lef_compare,$(HANDOFF_WORK)/lef_fault/viq.lef,$(HANDOFF_WORK)/lef_fault/compare.diff) ); then \
	  echo "the comparison passed a LEF with a moved pin"; exit 1; fi
	@echo "the comparison rejected the LEF with a moved pin"

# --------------------------------------------------------------------------
# Checks of the views
# --------------------------------------------------------------------------

# Runs a check into a log, prints its verdict and fails unless it passed;
# $(1) command, $(2) log
define view_check
status=0; $(1) > $(2) 2>&1 || status=$$?; \
grep -h '^  \|^VIEW CHECK' $(2) || echo "VIEW CHECK FAIL: no verdict in $(2)"; \
test $$status -eq 0 && grep -q '^VIEW CHECK PASS' $(2)
endef

VIEW_LEF_CHECK    = $(HANDOFF_PYTHON) scripts/check_views_lef.py
VIEW_LIB_CHECK    = PLATFORM_DIR=$(PLATFORM_DIR) VIEW_NETLIST=$(HANDOFF_NETLIST) $(PNR_RUN) scripts/check_views_lib.tcl
VIEW_TIMING_CHECK = PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF_WORK=$(HANDOFF_CHECK_DIR) VIEW_LEF=$(HANDOFF_LEF) \
                    VIEW_SDC=$(HANDOFF_VIEW_SDC) $(PNR_RUN) scripts/check_views_timing.tcl

# Port timing of the routed block with the views' constraints
$(HANDOFF_CHECK_DIR)/block_%.tsv: $(HANDOFF_DIR)/spef/viq.%.spef $(HANDOFF_VIEW_SDC) $(HANDOFF_DB) \
        scripts/check_views_block.tcl scripts/handoff_ports.tcl
	@mkdir -p $(@D)
	@$(HANDOFF_ENV) HANDOFF_CORNER=$* HANDOFF_SPEF=$< VIEW_SDC=$(HANDOFF_VIEW_SDC) VIEW_FIGURES=$@ \
	    $(PNR_RUN) scripts/check_views_block.tcl > $(HANDOFF_CHECK_DIR)/block_$*.log 2>&1 \
	    || { tail -n 20 $(HANDOFF_CHECK_DIR)/block_$*.log; rm -f $@; exit 1; }

HANDOFF_FIGURES = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECK_DIR)/block_$(corner).tsv)

handoff-checks: $(HANDOFF_VIEWS) $(HANDOFF_FIGURES) $(HANDOFF_NETLIST) $(HANDOFF_DEF)
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@failed=""; \
	echo "== LEF abstract"; \
	{ $(call view_check,$(VIEW_LEF_CHECK) $(HANDOFF_LEF) $(HANDOFF_DEF),$(HANDOFF_CHECK_DIR)/lef.log); } || failed="$$failed lef"; \
	echo "== Liberty pins"; \
	{ $(call view_check,VIEW_LIBS="$(HANDOFF_LIBS)" $(VIEW_LIB_CHECK),$(HANDOFF_CHECK_DIR)/lib.log); } || failed="$$failed pins"; \
	for corner in $(HANDOFF_CORNERS); do \
	    echo "== Liberty timing, $$corner"; \
	    { $(call view_check,VIEW_LIB=$(HANDOFF_DIR)/lib/viq_$$corner.lib VIEW_FIGURES=$(HANDOFF_CHECK_DIR)/block_$$corner.tsv $(VIEW_TIMING_CHECK),$(HANDOFF_CHECK_DIR)/timing_$$corner.log); } \
	        || failed="$$failed timing-$$corner"; \
	done; \
	if [ -n "$$failed" ]; then echo "HANDOFF CHECKS FAIL:$$failed"; exit 1; fi; \
	echo "HANDOFF CHECKS PASS"

# Each check must reject a view with one planted fault
HANDOFF_FAULTS = $(HANDOFF_CHECK_DIR)/faults

# $(1) fault, $(2) check command on $(3) with the log $(4), $(5) reason the check must give
define view_fault
echo "== $(1)"; \
$(HANDOFF_PYTHON) tests/cases/view_faults.py --fault $(1) $(3) $(HANDOFF_FAULTS)/$(1)/$(notdir $(3)); \
if { $(call view_check,$(2),$(4)); }; then echo "the check passed a view with the fault $(1)"; exit 1; fi; \
grep -q -- '$(5)' $(4) || { echo "the check did not run or missed the fault $(1)"; exit 1; }
endef

test-handoff-checks: $(HANDOFF_VIEWS) $(HANDOFF_CHECK_DIR)/block_slow.tsv $(HANDOFF_NETLIST) $(HANDOFF_DEF)
	@rm -rf $(HANDOFF_FAULTS)
	@mkdir -p $(foreach fault,moved-pin flipped-pin missing-pin changed-arc,$(HANDOFF_FAULTS)/$(fault))
	@$(call view_fault,moved-pin,$(VIEW_LEF_CHECK) $(HANDOFF_FAULTS)/moved-pin/viq.lef $(HANDOFF_DEF),$(HANDOFF_LEF),$(HANDOFF_FAULTS)/moved-pin.log,pin disp_ready is M)
	@$(call view_fault,flipped-pin,VIEW_LIBS=$(HANDOFF_FAULTS)/flipped-pin/viq_slow.lib $(VIEW_LIB_CHECK),$(HANDOFF_DIR)/lib/viq_slow.lib,$(HANDOFF_FAULTS)/flipped-pin.log,disp_ready is input)
	@$(call view_fault,missing-pin,VIEW_LIBS=$(HANDOFF_FAULTS)/missing-pin/viq_slow.lib $(VIEW_LIB_CHECK),$(HANDOFF_DIR)/lib/viq_slow.lib,$(HANDOFF_FAULTS)/missing-pin.log,vc_c0_valid missing)
	@$(call view_fault,changed-arc,VIEW_LIB=$(HANDOFF_FAULTS)/changed-arc/viq_slow.lib VIEW_FIGURES=$(HANDOFF_CHECK_DIR)/block_slow.tsv $(VIEW_TIMING_CHECK),$(HANDOFF_DIR)/lib/viq_slow.lib,$(HANDOFF_FAULTS)/changed-arc.log,wb_p0_valid setup)
	@echo "the view checks rejected all four faulty views"

.PHONY: compare-lef test-compare-lef handoff test-handoff-grades handoff-views update-views handoff-checks test-handoff-checks
