# ==========================================================================
# signoff.mk : full sign-off run and the project's own checks
# ==========================================================================

CHECK_DIR        = build/checks
SIGNOFF_OUT      = build/signoff/viq
SIGNOFF_OUT_1GHZ = build/signoff/viq_1ghz

FINAL_DEF     ?= $(PNR_DIR)/final.def
FINAL_NETLIST ?= $(PNR_DIR)/final.v

SCAN_NETLIST  ?= $(FINAL_NETLIST)
XPROP_NETLIST ?= $(FINAL_NETLIST)
VT_NETLIST    ?= $(FINAL_NETLIST)
CLOCK_LAYOUT  ?= $(FINAL_DEF)
UTIL_LAYOUT   ?= $(FINAL_DEF)

MACRO_MODELS   = models/fakeregfile_32x46.v models/fakeregfile_64x64.v
STDCELL_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_DIR       = $(CHECK_DIR)/cells

CHECK_ENV = PLATFORM_DIR=$(PLATFORM_DIR) SDC_FILE=$(SDC_FILE) PNR_DIR=$(PNR_DIR)

CLEAN_DIRS += $(CHECK_DIR)

# --------------------------------------------------------------------------
# Cell models for netlist simulation
# --------------------------------------------------------------------------

# The kit models only its RVT cells. The LVT and SLVT copies are made by
# renaming, since the flavours differ in timing alone. Flop and latch
# outputs get 20 ps: at zero delay a flop behind a clock gate takes its
# neighbour's new value, and chains come out short.
$(CELL_DIR)/.done:
	rm -rf $(CELL_DIR)
	mkdir -p $(CELL_DIR)
	@for vt in R L SL; do \
	  for group in AO INVBUF OA SIMPLE SEQ; do \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(STDCELL_MODELS)/asap7sc7p5t_$${group}_RVT_TT_*.v \
	      > $(CELL_DIR)/$${group}_$$vt.v || exit 1; \
	  done; \
	  sed -i 's/buf (Q/buf #(0.02) (Q/' $(CELL_DIR)/SEQ_$$vt.v; \
	  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(STDCELL_MODELS)/empty.v > $(CELL_DIR)/empty_$$vt.v || exit 1; \
	done
	@test $$(grep -c 'buf #(0.02)' $(CELL_DIR)/SEQ_L.v) -gt 0
	touch $@

# --------------------------------------------------------------------------
# Scan shift
# --------------------------------------------------------------------------

SCAN_CHECK = $(PYTHON) scripts/scan_shift_check.py --cells $(CELL_DIR) \
             $(addprefix --model ,$(MACRO_MODELS)) --jobs $(THREADS)

scan-shift: $(CELL_DIR)/.done $$(SCAN_NETLIST)
	$(SCAN_CHECK) $(SCAN_NETLIST) $(CHECK_DIR)/scan | tee $(CHECK_DIR)/scan.log

# A flop whose scan enable is tied low passes the trace and must fail the
# shift; a cut chain must fail the trace.
test-scan-shift: $(CELL_DIR)/.done $$(SCAN_NETLIST)
	@for fault in cut enable; do \
	  if $(SCAN_CHECK) $(SCAN_NETLIST) $(CHECK_DIR)/scan_$$fault \
	       --edit "tests/cases/scan_faults.py --fault $$fault" > $(CHECK_DIR)/scan_$$fault.log 2>&1; then \
	    echo "scan check passed a netlist with a $$fault fault"; exit 1; \
	  fi; \
	  grep -q '^SCAN CHECK FAIL (' $(CHECK_DIR)/scan_$$fault.log \
	    || { tail -n 5 $(CHECK_DIR)/scan_$$fault.log; echo "scan check did not run on the $$fault fault"; exit 1; }; \
	  grep -E '^(FAULT|CHAIN .* wrong|SCAN CHECK)' $(CHECK_DIR)/scan_$$fault.log || true; \
	done
	@echo "scan check rejected both faulty netlists"

# --------------------------------------------------------------------------
# Unknowns after reset
# --------------------------------------------------------------------------

XPROP_DIR   = $(CHECK_DIR)/xprop
XPROP_FILES = tests/xprop/xprop_tb.sv $(wildcard $(CELL_DIR)/*.v) $(MACRO_MODELS)

define xprop_run
status=0; $(XPROP_RUN) $(XPROP_FILES) $(1) > $(2) 2>&1 || status=$$?; \
grep '^XPROP' $(2) | tail -n 25 || true; \
test $$status -eq 0 && test "$$(tail -n 1 $(2))" = "XPROP PASS"
endef

xprop: $(CELL_DIR)/.done $$(XPROP_NETLIST)
	@mkdir -p $(XPROP_DIR)
	@$(call xprop_run,$(XPROP_NETLIST),$(XPROP_DIR)/xprop.log)

test-xprop: $(CELL_DIR)/.done $$(XPROP_NETLIST)
	mkdir -p $(XPROP_DIR)
	$(PYTHON) tests/cases/xprop_reset_cut.py $(XPROP_NETLIST) $(XPROP_DIR)/reset_cut.v
	@if $(call xprop_run,$(XPROP_DIR)/reset_cut.v,$(XPROP_DIR)/reset_cut.log); then \
	  echo "unknown check passed a register without reset"; exit 1; \
	fi
	@grep -q 'XPROP: disp_ready is' $(XPROP_DIR)/reset_cut.log \
	  || { echo "unknown check did not run or missed disp_ready"; exit 1; }
	@echo "unknown check rejected the register without reset"

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------

CLOCK_DIR     = $(CHECK_DIR)/clock
CLOCK_CORNERS = slow typical fast

# One session a corner, run one after another because the layout tool
# names its log after the script
define clock_run
mkdir -p $(1); failed=0; for corner in $(CLOCK_CORNERS); do \
  CLOCK_LAYOUT=$(CLOCK_LAYOUT) CLOCK_CORNER=$$corner CLOCK_DIR=$(1) CLOCK_EDIT=$(2) $(CHECK_ENV) \
    $(PNR_RUN) scripts/clock_report.tcl > $(1)/clock_report_$$corner.log 2>&1 || failed=1; \
  grep -E '^(PASS|FAIL|CLOCK REPORT)' $(1)/clock_report_$$corner.log \
    || { tail -n 5 $(1)/clock_report_$$corner.log; failed=1; }; \
done; test $$failed -eq 0
endef

clock-report: $$(CLOCK_LAYOUT)
	@$(call clock_run,$(CLOCK_DIR),)

test-clock-report: $$(CLOCK_LAYOUT)
	@if $(call clock_run,$(CLOCK_DIR)_faults,tests/cases/clock_faults.tcl); then \
	  echo "clock report passed a tree with a weak tap buffer"; exit 1; \
	fi
	@grep -q '^FAIL typical skew' $(CLOCK_DIR)_faults/clock_report_typical.log \
	  || { echo "clock report did not run or missed the skew"; exit 1; }
	@echo "clock report rejected the tree with a weak tap buffer"

# --------------------------------------------------------------------------
# Workload power before routing
# --------------------------------------------------------------------------

# An estimate on a placed database with placement parasitics. The activity
# is that of sign-off's simulation of the same netlist (runs/gating.rst).
POWER_LAYOUT ?= $(PNR_DIR)/7_cts.odb

power-placed: $(SIGNOFF_VIEWS)
	@test -n "$(POWER_ACTIVITY)" || { echo "power-placed: POWER_ACTIVITY is not set"; exit 1; }
	mkdir -p $(CHECK_DIR)/power_placed
	POWER_LAYOUT=$(POWER_LAYOUT) POWER_ACTIVITY=$(POWER_ACTIVITY) POWER_DIR=$(CHECK_DIR)/power_placed \
	  $(CHECK_ENV) $(PNR_RUN) scripts/power_placed.tcl > $(CHECK_DIR)/power_placed.log 2>&1
	@grep '^POWER\|^annotated' $(CHECK_DIR)/power_placed.log

# --------------------------------------------------------------------------
# Threshold flavours and utilization
# --------------------------------------------------------------------------

vt-share: $$(VT_NETLIST)
	tclsh scripts/vt_share.tcl $(VT_NETLIST)

test-vt-share:
	@if tclsh scripts/vt_share.tcl tests/cases/vt_slvt_heavy.v; then \
	  echo "SLVT share passed a netlist over its limit"; exit 1; \
	fi
	@echo "SLVT share rejected the netlist over its limit"

# The placed layout is held to its window by the floorplan check
utilization: check-floorplan $$(UTIL_LAYOUT)
	@grep '^[A-Z]* utilization' $(PNR_DIR)/floorplan_check.log | sed 's/^/placed: /'
	@mkdir -p $(CHECK_DIR)
	@status=0; UTIL_LAYOUT=$(UTIL_LAYOUT) $(CHECK_ENV) $(PNR_RUN) scripts/utilization.tcl \
	  > $(CHECK_DIR)/utilization.log 2>&1 || status=$$?; \
	sed -n '/^ *count/,$$p' $(CHECK_DIR)/utilization.log; \
	test $$status -eq 0 && grep -q '^UTILIZATION PASS' $(CHECK_DIR)/utilization.log

test-utilization: $$(UTIL_LAYOUT)
	@mkdir -p $(CHECK_DIR)
	@if UTIL_LAYOUT=$(UTIL_LAYOUT) UTIL_EDIT=tests/cases/utilization_crowded.tcl $(CHECK_ENV) \
	     $(PNR_RUN) scripts/utilization.tcl > $(CHECK_DIR)/utilization_crowded.log 2>&1; then \
	  echo "utilization passed a crowded core"; exit 1; \
	fi
	@grep '^UTILIZATION FAIL: routed' $(CHECK_DIR)/utilization_crowded.log \
	  || { tail -n 5 $(CHECK_DIR)/utilization_crowded.log; echo "utilization did not run"; exit 1; }
	@echo "utilization rejected the crowded core"

# --------------------------------------------------------------------------
# Drop maps
# --------------------------------------------------------------------------

# IR_LABEL names the maps, such as before and after a grid change
IR_DIR      ?= $(SIGNOFF_OUT)/ir
IR_MAPS_DIR ?= $(CHECK_DIR)/ir_maps
IR_LABEL    ?=

ir-maps:
	$(PYTHON) scripts/ir_maps.py $(IR_DIR) $(IR_MAPS_DIR) $(if $(IR_LABEL),--label $(IR_LABEL))

# Drop split by layer and the power density, on each cell's own current
# from the sign-off power run
POWER_DIR ?= $(SIGNOFF_OUT)/power

ir-layers:
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/ir_layers.py $(PNR_DIR)/floorplan.json \
	    $(PNR_DIR)/2_pdn.def $(FINAL_DEF) $(POWER_DIR)/instances.tsv $(IR_MAPS_DIR) \
	    $(if $(IR_LABEL),--label $(IR_LABEL))

# The 1.0 GHz run on the same layout, with the grade in every name
IR_DIR_1GHZ      ?= $(SIGNOFF_OUT_1GHZ)/ir
IR_MAPS_DIR_1GHZ ?= $(CHECK_DIR)/ir_maps_1ghz
POWER_DIR_1GHZ   ?= $(SIGNOFF_OUT_1GHZ)/power
IR_LABEL_1GHZ     = 1ghz$(if $(IR_LABEL),_$(IR_LABEL))

ir-maps-1ghz:
	$(PYTHON) scripts/ir_maps.py $(IR_DIR_1GHZ) $(IR_MAPS_DIR_1GHZ) --label $(IR_LABEL_1GHZ)

ir-layers-1ghz:
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/ir_layers.py $(PNR_DIR)/floorplan.json \
	    $(PNR_DIR)/2_pdn.def $(FINAL_DEF) $(POWER_DIR_1GHZ)/instances.tsv $(IR_MAPS_DIR_1GHZ) \
	    --label $(IR_LABEL_1GHZ)

test-ir-maps:
	@if $(PYTHON) scripts/ir_maps.py tests/cases/ir_unreadable $(CHECK_DIR)/ir_maps_unreadable; then \
	  echo "drop maps drawn from an unreadable file"; exit 1; \
	fi
	@echo "drop maps refused the unreadable file"
	@if PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) scripts/ir_layers.py $(PNR_DIR)/floorplan.json \
	      $(PNR_DIR)/2_pdn.def $(FINAL_DEF) tests/cases/ir_unreadable/instances.tsv \
	      $(CHECK_DIR)/ir_layers_unreadable > $(CHECK_DIR)/ir_layers_unreadable.log; then \
	  echo "drop split made from an unreadable power file"; exit 1; \
	fi
	@grep '^IR LAYERS FAIL' $(CHECK_DIR)/ir_layers_unreadable.log
	@echo "drop split refused the unreadable power file"

# --------------------------------------------------------------------------
# Sign-off
# --------------------------------------------------------------------------

SIGNOFF_CHECKS = check-floorplan check-sources scan-shift xprop clock-report vt-share \
                 utilization ir-maps ir-layers ir-maps-1ghz ir-layers-1ghz handoff handoff-checks compare-lef hold-buffers \
                 spare-reach test-signoff-scripts

# Both grades are signed off on the one layout, each into its own folder,
# and every check runs even after a failure, so that one run lists them all.
# The LEF and Liberty views are built first, since sign-off compares them
# with the committed copies. The drop maps, the layer split and the
# hand-off are made for each grade from its own run's files.
SIGNOFF_GRADES = $(SIGNOFF) $(SIGNOFF_1GHZ)

# A whole run has the machine to itself. SIGNOFF_FLAGS=--release holds
# both runs to the release bars.
SIGNOFF_JOBS  ?= 12
SIGNOFF_FLAGS ?=

# The pictures and drop tables need numpy and matplotlib
python-modules:
	@$(PYTHON) -c 'import numpy, matplotlib' \
	    || { echo "$(PYTHON) lacks numpy or matplotlib (python3 -m pip install numpy matplotlib)"; exit 1; }

signoff: python-modules final $(PNR_DIR)/lib/.done handoff-views
	@mkdir -p $(CHECK_DIR)
	@failed=""; \
	for config in $(SIGNOFF_GRADES); do \
	  level=$$(basename $$config .toml); start=$$(date +%s); \
	  signoff run $$config $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) --out build/signoff/$$level > $(CHECK_DIR)/signoff_$$level.log 2>&1 \
	    || failed="$$failed signoff-$$level"; \
	  tail -n 1 $(CHECK_DIR)/signoff_$$level.log; \
	  echo "sign-off run of $$level took $$(( $$(date +%s) - start )) s"; \
	done; \
	for check in $(SIGNOFF_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "SIGN-OFF FAIL:$$failed"; exit 1; fi; \
	echo "SIGN-OFF SCRIPTS PASS"

test-signoff-scripts: test-scan-shift test-xprop test-clock-report test-vt-share test-utilization test-ir-maps \
                      test-check-floorplan test-check-sources test-handoff-checks test-handoff-grades test-compare-lef \
                      test-spare-reach

.PHONY: signoff power-placed python-modules scan-shift test-scan-shift xprop test-xprop clock-report test-clock-report \
        vt-share test-vt-share utilization test-utilization ir-maps ir-layers ir-maps-1ghz ir-layers-1ghz \
        test-ir-maps test-signoff-scripts
