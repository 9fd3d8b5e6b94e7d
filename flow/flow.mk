# ==========================================================================
# flow.mk : place-and-route stages of viq
# ==========================================================================

DESIGN_NAME  ?= viq
PNR_DIR      ?= build/pnr
NETLIST      ?= build/synth/viq.v
SDC_FILE     ?= constraints/viq_func.sdc
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PYTHON       ?= python3
LAYOUT_VIEW  ?= QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit
PNR_RUN      ?= $(error PNR_RUN is not set; tools/tools.mk defines it)

FLOW_SETTINGS  := flow/settings.tcl
PLACED_DEF     := $(PNR_DIR)/6_detail_place.def
PLACED_NETLIST := $(PNR_DIR)/6_detail_place.v
PNR_ENV = PLATFORM_DIR=$(PLATFORM_DIR) NETLIST=$(NETLIST) SDC_FILE=$(SDC_FILE) PNR_DIR=$(PNR_DIR)

# --------------------------------------------------------------------------
# Stages
# --------------------------------------------------------------------------

# A stage reruns only when the content of its script, the scripts that it
# sources, its input layout, the settings or the constraints changes. Its
# .sum file is rewritten only then, so that make sees a new time on it.
STAGE_SOURCES_7_cts := flow/scan_order.tcl

define stage
$(PNR_DIR)/$(1).sum: $(3) FORCE
	@mkdir -p $$(@D)
	@{ md5sum $(2) $(STAGE_SOURCES_$(1)) $(3) $(FLOW_SETTINGS) $(SDC_FILE); echo "$(PLATFORM_DIR) period $(CORE_PERIOD_PS)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(if $(4),$(4),$(PNR_DIR)/$(1).def): $(PNR_DIR)/$(1).sum
	@echo "place and route: $(1)"
	@mkdir -p $(PNR_DIR)/logs
	@STAGE_IN=$(3) $(PNR_ENV) $(PNR_RUN) $(2) > $(PNR_DIR)/$(1).log 2>&1 \
	    || { tail -n 40 $(PNR_DIR)/$(1).log; echo "stage $(1) failed, see $(PNR_DIR)/$(1).log"; exit 1; }
endef

$(eval $(call stage,1_floorplan,flow/floorplan.tcl,$(NETLIST)))
$(eval $(call stage,2_pdn,flow/pdn.tcl,$(PNR_DIR)/1_floorplan.def))
$(eval $(call stage,3_scan_swap,flow/scan_swap.tcl,$(PNR_DIR)/2_pdn.def))
$(eval $(call stage,3_spares,flow/spares.tcl,$(PNR_DIR)/3_scan_swap.def))
$(eval $(call stage,4_place,flow/place.tcl,$(PNR_DIR)/3_spares.def))
$(eval $(call stage,5_scan_stitch,flow/scan_stitch.tcl,$(PNR_DIR)/4_place.def))
$(eval $(call stage,6_detail_place,flow/detail_place.tcl,$(PNR_DIR)/5_scan_stitch.def))
$(eval $(call stage,7_hold_report,flow/hold_report.tcl,$(PNR_DIR)/6_detail_place.def,$(PNR_DIR)/hold_fast.rpt))
$(eval $(call stage,7_cts,flow/cts.tcl,$(PNR_DIR)/6_detail_place.def))
$(eval $(call stage,8_route,flow/route.tcl,$(PNR_DIR)/7_cts.def))
$(eval $(call stage,9_eco,flow/eco.tcl,$(PNR_DIR)/8_route.odb))

# The ECO patches the routed database, which keeps the router's wires as
# they were written
$(PNR_DIR)/8_route.odb: $(PNR_DIR)/8_route.def
	@test -f $@

# The ECO stage writes the final views last
$(PNR_DIR)/final.odb $(PNR_DIR)/final.def $(PNR_DIR)/final.v: $(PNR_DIR)/9_eco.def
	@test -f $@

# --------------------------------------------------------------------------
# Timing on extracted parasitics, one session a corner
# --------------------------------------------------------------------------

TIMING_CORNERS := slow typical fast
TIMING_REPORTS := $(foreach corner,$(TIMING_CORNERS),$(PNR_DIR)/reports/timing_$(corner).rpt)

$(PNR_DIR)/reports/timing_%.rpt: $(PNR_DIR)/final.def flow/timing_report.tcl $(FLOW_SETTINGS) $(SDC_FILE)
	@echo "timing: $* corner"
	@mkdir -p $(@D)
	@TIMING_CORNER=$* STAGE_IN=$< $(PNR_ENV) $(PNR_RUN) flow/timing_report.tcl > $(PNR_DIR)/timing_$*.log 2>&1 \
	    || { tail -n 40 $(PNR_DIR)/timing_$*.log; echo "timing at $* failed, see $(PNR_DIR)/timing_$*.log"; exit 1; }

# --------------------------------------------------------------------------
# Setup by path class, slow corner
# --------------------------------------------------------------------------

# Every endpoint within 400 ps of failing, by the start point of its worst
# path. Before repair (with each class's worst path also in LVT), after repair,
# after the clock tree and on the extracted final layout, with scan_en held
# low as sign-off holds it. The scan_en report leaves it free after repair,
# as the flow times it.
CLASS_REPORTS := $(foreach stage,place repaired cts final scan_en,$(PNR_DIR)/reports/classes_$(stage).rpt)

CLASS_STAGE_place    = 5_scan_stitch.def
CLASS_STAGE_repaired = 6_detail_place.def
CLASS_STAGE_cts      = 7_cts.def
CLASS_STAGE_final    = final.def
CLASS_STAGE_scan_en  = 6_detail_place.def
CLASS_ENV_place      = CLASS_LVT=1
CLASS_ENV_cts        = CLASS_PROPAGATED=1
CLASS_ENV_final      = CLASS_PROPAGATED=1 CLASS_SPEF=$(PNR_DIR)/reports/$(DESIGN_NAME).slow.spef
CLASS_ENV_scan_en    = CLASS_SCAN_FREE=1

$(PNR_DIR)/reports/classes_final.rpt: $(PNR_DIR)/reports/timing_slow.rpt

$(PNR_DIR)/reports/classes_%.rpt: $$(PNR_DIR)/$$(CLASS_STAGE_$$*) scripts/timing_classes.tcl $(FLOW_SETTINGS) $(SDC_FILE)
	@mkdir -p $(@D)
	@STAGE_IN=$< CLASS_OUT=$@ $(CLASS_ENV_$*) $(PNR_ENV) $(PNR_RUN) scripts/timing_classes.tcl > $(PNR_DIR)/classes_$*.log 2>&1 \
	    || { tail -n 40 $(PNR_DIR)/classes_$*.log; echo "class timing of $* failed, see $(PNR_DIR)/classes_$*.log"; exit 1; }
	@sed -n '1,/^override path/p' $@

# --------------------------------------------------------------------------
# GDS
# --------------------------------------------------------------------------

# The register files have no layout in the kit and stay as empty cells
GDS_PYTHON ?= $(or $(PYTHON_EXE),python3)
GDS_TECH   := $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_LEFS   := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
              $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
              $(foreach macro,fakeregfile_32x46 fakeregfile_64x64,$(PLATFORM_DIR)/lef/$(macro).lef)
GDS_CELLS  := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(PNR_DIR)/final.gds: $(PNR_DIR)/final.def scripts/merge_gds.py
	$(GDS_PYTHON) scripts/merge_gds.py --def $< --tech $(GDS_TECH) --top $(DESIGN_NAME) \
	    $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) \
	    --allow-empty 'fakeregfile_.*' --out $@

# --------------------------------------------------------------------------
# Grid estimate, checks and pictures
# --------------------------------------------------------------------------

$(PNR_DIR)/ir_estimate/ir_estimate.rpt: $(PNR_DIR)/2_pdn.def scripts/ir_estimate.py $(FLOW_SETTINGS)
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/ir_estimate.py $(PNR_DIR)/floorplan.json \
	    $(PNR_DIR)/ir_estimate --def $(PNR_DIR)/2_pdn.def

$(PNR_DIR)/floorplan_check.ok: $(PNR_DIR)/6_detail_place.def $(PNR_DIR)/3_spares.def scripts/check_floorplan.tcl $(FLOW_SETTINGS)
	@rm -f $@
	CHECK_DEF=$(PNR_DIR)/6_detail_place.def $(PNR_ENV) $(PNR_RUN) scripts/check_floorplan.tcl \
	    > $(PNR_DIR)/floorplan_check.log 2>&1 || { cat $(PNR_DIR)/floorplan_check.log; exit 1; }
	@grep "^FLOORPLAN CHECK" $(PNR_DIR)/floorplan_check.log
	@touch $@

# The sign-off configuration holds a copy of the feed points that the
# grid stage writes, and must follow every grid change
GRID_SOURCES = $(PNR_DIR)/$(DESIGN_NAME).sources.toml

$(GRID_SOURCES): $(PNR_DIR)/2_pdn.def
	@test -f $@

check-sources: $(GRID_SOURCES)
	$(PYTHON) scripts/check_sources.py signoff/$(DESIGN_NAME).toml $(GRID_SOURCES)

test-check-sources: $(GRID_SOURCES)
	@mkdir -p $(PNR_DIR)/tests
	$(PYTHON) tests/cases/sources_moved.py signoff/$(DESIGN_NAME).toml $(PNR_DIR)/tests/sources_moved.toml
	@if $(PYTHON) scripts/check_sources.py $(PNR_DIR)/tests/sources_moved.toml $(GRID_SOURCES) \
	        > $(PNR_DIR)/tests/sources_moved.log; then \
	    echo "feed point check passed a stale copy"; exit 1; \
	fi
	@grep -q '^SOURCES CHECK FAIL: the configuration' $(PNR_DIR)/tests/sources_moved.log \
	    || { cat $(PNR_DIR)/tests/sources_moved.log; echo "feed point check did not run"; exit 1; }
	@echo "feed point check rejected the stale copy"

# Hold buffers by path class, after the clock tree and in the final layout
# Release 1.2's goal, kept by both grades
HOLD_BUFFER_LIMIT = 3883

$(PNR_DIR)/reports/hold_buffers.rpt: $(PNR_DIR)/final.def scripts/hold_buffers.py
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/hold_buffers.py $< --limit $(HOLD_BUFFER_LIMIT) --out $@

$(PNR_DIR)/reports/hold_buffers_cts.rpt: $(PNR_DIR)/7_cts.def scripts/hold_buffers.py
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/hold_buffers.py $< --out $@

# The count must reject each broken layout of the case script
HOLD_CASES = $(PNR_DIR)/tests/hold_buffers

test-hold-buffers: scripts/hold_buffers.py tests/cases/hold_buffers_faults.py
	@mkdir -p $(HOLD_CASES)
	$(PYTHON) tests/cases/hold_buffers_faults.py $(HOLD_CASES)
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/hold_buffers.py $(HOLD_CASES)/good.def > $(HOLD_CASES)/good.log
	@for class in "input ports to pin registers  *1  *0  *1 " "scan_in ports  *1  *0  *1 " \
	        "scan paths within one leaf  *1  *0  *1 " "scan paths across leaves  *1  *1  *2 " \
	        "functional, to register D  *1  *0  *1 " "total  *5  *1  *6 "; do \
	    grep -q "^$$class" $(HOLD_CASES)/good.log \
	        || { cat $(HOLD_CASES)/good.log; echo "hold buffer count missed: $$class"; exit 1; }; \
	done
	@for case in no_components no_nets unknown_master; do \
	    if PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/hold_buffers.py $(HOLD_CASES)/$$case.def \
	            > $(HOLD_CASES)/$$case.log 2>&1; then \
	        echo "hold buffer count passed $$case.def"; exit 1; \
	    fi; \
	    grep "^HOLD BUFFERS FAIL" $(HOLD_CASES)/$$case.log \
	        || { cat $(HOLD_CASES)/$$case.log; echo "hold buffer count did not run on $$case.def"; exit 1; }; \
	done
	@if PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/hold_buffers.py $(HOLD_CASES)/good.def --limit 5 \
	        > $(HOLD_CASES)/over_limit.log 2>&1; then \
	    echo "hold buffer count passed six buffers against a limit of five"; exit 1; \
	fi
	@grep "^HOLD BUFFERS FAIL: 6 hold buffers, at most 5" $(HOLD_CASES)/over_limit.log \
	    || { cat $(HOLD_CASES)/over_limit.log; echo "hold buffer limit did not run"; exit 1; }
	@echo "hold buffer count rejected the broken layouts and the count over its limit"

# Distance from every logic cell to the nearest spare of each kind
$(PNR_DIR)/reports/spare_reach.rpt: $(PNR_DIR)/final.def scripts/spare_reach.py scripts/hold_buffers.py
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/spare_reach.py $< --out $@ || { rm -f $@; exit 1; }

# The reach must measure the small case exactly, and reject each broken
# copy of it and the placed layout with its east column of groups moved
SPARE_CASES = $(PNR_DIR)/tests/spare_reach
SPARE_REACH = PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/spare_reach.py

test-spare-reach: $(PLACED_DEF) scripts/spare_reach.py tests/cases/spare_reach_faults.py
	@mkdir -p $(SPARE_CASES)
	$(PYTHON) tests/cases/spare_reach_faults.py $(SPARE_CASES) --placed $(PLACED_DEF)
	@$(SPARE_REACH) $(SPARE_CASES)/good.def > $(SPARE_CASES)/good.log 2>&1 \
	    || { cat $(SPARE_CASES)/good.log; echo "spare reach failed the good case"; exit 1; }
	@for kind in "sdfh  *80" "inv  *80" "nand2  *80" "nor2  *80" "aoi22  *40" "oai22  *40" "oa21  *40" \
	        "xor2  *40" "buf  *40" "tielo  *40" "tiehi  *40"; do \
	    grep -q "^$$kind  *3  *15.00  *8.33  *40.000  *35.000  u_dispatch.u_metal_id.u_rev8_hi$$" $(SPARE_CASES)/good.log \
	        || { cat $(SPARE_CASES)/good.log; echo "spare reach mismeasured: $$kind"; exit 1; }; \
	done
	@grep "^SPARE REACH PASS" $(SPARE_CASES)/good.log
	@for case in "xor_moved:beyond 30.0 um: xor2 350.00 um at far$$" \
	        "column_removed:32 whole groups of 15 spares, 40 needed" "tiehi_removed:no spares of kind tiehi" \
	        "no_components:has no COMPONENTS section" "unknown_master:master INVx1_ASAP7_75t_Q, which no LEF" \
	        "east_column_moved:beyond 30.0 um: sdfh "; do \
	    name=$${case%%:*}; \
	    if $(SPARE_REACH) $(SPARE_CASES)/$$name.def > $(SPARE_CASES)/$$name.log 2>&1; then \
	        echo "spare reach passed $$name.def"; exit 1; \
	    fi; \
	    grep "^SPARE REACH FAIL: .*$${case#*:}" $(SPARE_CASES)/$$name.log \
	        || { tail -n 5 $(SPARE_CASES)/$$name.log; echo "spare reach did not reject $$name.def as expected"; exit 1; }; \
	done
	@echo "spare reach measured the good case and rejected the broken layouts"

# Cells by unit, synthesized and final
$(PNR_DIR)/reports/units_synth.rpt: $(NETLIST) scripts/unit_cells.py scripts/hold_buffers.py
	@mkdir -p $(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/unit_cells.py $< --out $@

$(PNR_DIR)/reports/units_final.rpt: $(PNR_DIR)/final.def scripts/unit_cells.py scripts/hold_buffers.py
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/unit_cells.py $< --out $@

$(PNR_DIR)/$(DESIGN_NAME)_placed.png: $(PNR_DIR)/6_detail_place.def scripts/layout_picture.tcl
	LAYOUT_DEF=$< LAYOUT_PNG=$@ PLATFORM_DIR=$(PLATFORM_DIR) $(LAYOUT_VIEW) scripts/layout_picture.tcl

$(PNR_DIR)/lib/.done: scripts/strip_macro_power.py
	$(PYTHON) scripts/strip_macro_power.py $(PLATFORM_DIR)/lib/NLDM $(PNR_DIR)/lib
	@touch $@

# --------------------------------------------------------------------------
# Targets
# --------------------------------------------------------------------------

.PHONY: floorplan pdn place pnr ir-estimate check-floorplan test-check-floorplan timing-classes timing-classes-placed \
        check-sources test-check-sources \
        layout-picture macro-power-libs cts route eco timing gds final \
        hold-buffers hold-buffers-cts test-hold-buffers spare-reach test-spare-reach unit-cells FORCE
FORCE:

floorplan: $(PNR_DIR)/1_floorplan.def
pdn: $(PNR_DIR)/2_pdn.def
place: $(PNR_DIR)/6_detail_place.def
$(PLACED_NETLIST): $(PNR_DIR)/6_detail_place.def
pnr: $(PNR_DIR)/6_detail_place.def $(PNR_DIR)/hold_fast.rpt
cts: $(PNR_DIR)/7_cts.def
route: $(PNR_DIR)/8_route.def
eco: $(PNR_DIR)/final.def
timing: $(TIMING_REPORTS)
gds: $(PNR_DIR)/final.gds
final: gds timing
ir-estimate: $(PNR_DIR)/ir_estimate/ir_estimate.rpt
check-floorplan: $(PNR_DIR)/floorplan_check.ok
layout-picture: $(PNR_DIR)/$(DESIGN_NAME)_placed.png
macro-power-libs: $(PNR_DIR)/lib/.done
hold-buffers: $(PNR_DIR)/reports/hold_buffers.rpt
spare-reach: $(PNR_DIR)/reports/spare_reach.rpt
hold-buffers-cts: $(PNR_DIR)/reports/hold_buffers_cts.rpt
unit-cells: $(PNR_DIR)/reports/units_synth.rpt $(PNR_DIR)/reports/units_final.rpt
timing-classes: $(CLASS_REPORTS)
timing-classes-placed: $(PNR_DIR)/reports/classes_place.rpt $(PNR_DIR)/reports/classes_repaired.rpt

# The check must reject the layout edited by the bad case
test-check-floorplan: $(PNR_DIR)/6_detail_place.def
	@if CHECK_DEF=$< CHECK_EDIT=tests/cases/floorplan_faults.tcl $(PNR_ENV) $(PNR_RUN) \
	        scripts/check_floorplan.tcl > $(PNR_DIR)/floorplan_faults.log 2>&1; then \
	    echo "floorplan check passed a layout with faults"; exit 1; \
	fi
	@grep -q "^FLOORPLAN CHECK FAIL" $(PNR_DIR)/floorplan_faults.log \
	    || { tail -n 20 $(PNR_DIR)/floorplan_faults.log; echo "floorplan check did not run"; exit 1; }
	@for check in orientation pins keep-outs chains spares bump-straps; do \
	    grep "^FAIL $$check:" $(PNR_DIR)/floorplan_faults.log \
	        || { echo "floorplan check missed the fault in $$check"; exit 1; }; \
	done
	@for fault in "spare_c1r2_nand0 Y drives" "spare_c2r5_nor1 A on" "spare_c2r3_sdfh1 CLK behind clock gate" \
	        "spare_c3r1_xor moved" "spare_c4r6_buf is BUFx2" "spare_c0r7_inv1 is INVx2_ASAP7_75t_R, not LVT" \
	        "spare_c3r4_oa21 missing" "u_rev12_hi drives" "u_rev12_lo gives bit 12"; do \
	    grep -q "^FAIL spares:.*$$fault" $(PNR_DIR)/floorplan_faults.log \
	        || { echo "floorplan check missed the spare fault: $$fault"; exit 1; }; \
	done
	@echo "floorplan check rejected the faulty layout"
