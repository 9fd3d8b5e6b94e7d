# ==========================================================================
# tools.mk : command lines of synthesis, layout and equivalence tools
# ==========================================================================

LIB_DIR   = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,\
              $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
MACRO_LIBS = $(LIB_DIR)/fakeregfile_32x46.lib $(LIB_DIR)/fakeregfile_64x64.lib

comma := ,
space := $(subst ,, )

# --------------------------------------------------------------------------
# Synthesis (gatesyn)
# --------------------------------------------------------------------------

SYNTH_DIR     = build/synth
SYNTH_NETLIST = $(SYNTH_DIR)/viq.v
SYNTH_RUN     = THREADS=$(THREADS) gatesyn tools/synth.tcl

HASH_INPUTS_synth = tools/synth.tcl constraints/viq_func.sdc $(RTL_FILES)
HASH_TEXT_synth   = $(shell gatesyn --version) $(LIB_DIR)

$(SYNTH_NETLIST): $(STAMP_DIR)/synth.hash
	mkdir -p $(SYNTH_DIR)
	SYNTH_DIR=$(SYNTH_DIR) $(SYNTH_RUN) $(RTL_FILES) 2>&1 | tee $(SYNTH_DIR)/synth.log

synth: $(SYNTH_NETLIST)

# Sizing runs with DEPTH overridden at read time; the RTL keeps its value.
SYNTH_SIZES = 16 20 24

$(SYNTH_DIR)/depth_%/viq.v: $(STAMP_DIR)/synth.hash
	mkdir -p $(@D)
	SYNTH_DIR=$(@D) SYNTH_DEPTH=$* $(SYNTH_RUN) $(RTL_FILES) 2>&1 | tee $(@D)/synth.log

synth-sizes: $(foreach depth,$(SYNTH_SIZES),$(SYNTH_DIR)/depth_$(depth)/viq.v)
	@for depth in $(SYNTH_SIZES); do \
	  echo "DEPTH $$depth"; cat $(SYNTH_DIR)/depth_$$depth/reports/vt.rpt; \
	done

# --------------------------------------------------------------------------
# Place and route (laypnr)
# --------------------------------------------------------------------------

# A stage runs as '$(PNR_RUN) flow/STAGE.tcl', with its settings in the
# environment, and logs to $(PNR_DIR)/logs/STAGE.log.
PNR_DIR = build/pnr
PNR_RUN = tools/pnr_log $(PNR_DIR)/logs laypnr -exit -no_init -threads $(THREADS)

# --------------------------------------------------------------------------
# Equivalence (eqcheck)
# --------------------------------------------------------------------------

# The scan chains exist only in the netlist. scan_en is held low, and
# scan_out is taken off both designs because the RTL ties it low.
EQUIV_DIR     = build/equiv
EQUIV_NETLIST = $(PLACED_NETLIST)
EQUIV_REF     = gatesyn ref --top viq --threads $(THREADS) --remove-port scan_out \
                $(addprefix --lib ,$(SLOW_LIBS) $(MACRO_LIBS))
EQUIV_RUN     = eqcheck --config job.yaml

equiv: $$(EQUIV_NETLIST) $$(SYNTH_NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(EQUIV_REF) -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) 2>&1 | tee $(EQUIV_DIR)/ref.log
	tclsh tools/drop_ports.tcl $(EQUIV_NETLIST) $(EQUIV_DIR)/in/net.v scan_out
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	@{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'viq'"; \
	  echo "verilog_design2_top: 'viq'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(SLOW_LIBS) $(MACRO_LIBS)))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 3600"; \
	  echo "report_json: report.json"; \
	} > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && cd "$$(pwd -P)" && $(EQUIV_RUN) 2>&1 | tee equiv.log
