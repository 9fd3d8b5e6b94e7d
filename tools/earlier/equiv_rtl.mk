# ==========================================================================
# equiv_rtl.mk : equivalence of the RTL with earlier commits
# ==========================================================================

# Outside the build: the Makefile does not include this file. It runs at
# commit 16f74ee, as tools/equiv_rtl.mk there, where the RTL is release
# 1.5's.

# The reference is read as written, in word-level cells. The RTL under test
# is only parsed and turned into generic gates, so nothing of synthesis
# stands between the two texts. Both start from one tick of reset and
# scan_en is held low.
EQUIV_RTL_REF    = aa68cd7
EQUIV_RTL_DIR    = build/equiv_rtl
EQUIV_RTL_WALL   = 900
EQUIV_RTL_LIBS   = $(SLOW_LIBS) $(MACRO_LIBS)
EQUIV_RTL_UNIT   = viq_commit_queue
EQUIV_RTL_FILES  = rtl/viq_pkg.sv rtl/viq_clock_gate.sv rtl/viq_cq_ram.sv rtl/viq_commit_queue.sv

# --------------------------------------------------------------------------
# Job
# --------------------------------------------------------------------------

# $(call equiv_rtl_job,DIR,TOP,RESET,REFERENCE_FILES,CANDIDATE_FILES)
# The reference files are taken from EQUIV_RTL_REF by their paths. The
# checker refuses a path through a link and inputs in its own folder, so
# it runs in the resolved DIR with the inputs in DIR/in.
define equiv_rtl_job
rm -rf $(1)
mkdir -p $(1)/in $(1)/ref
for file in $(4); do git show $(EQUIV_RTL_REF):$$file > $(1)/ref/$$(basename $$file); done
gatesyn ref --top $(2) --threads $(THREADS) $(addprefix --lib ,$(EQUIV_RTL_LIBS)) \
  -o $(1)/in/ref.v $(addprefix $(1)/ref/,$(notdir $(4))) > $(1)/ref.log 2>&1
gatesyn --top $(2) --threads $(THREADS) $(addprefix --lib ,$(EQUIV_RTL_LIBS)) \
  --dump blast=$(1)/in/candidate.gates.v --stop-after blast $(5) > $(1)/candidate.log 2>&1
{ echo "input_paths:"; \
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
  echo "  - ['in/candidate.gates.v']"; \
  echo "verilog_design1_top: '$(2)'"; \
  echo "verilog_design2_top: '$(2)'"; \
  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQUIV_RTL_LIBS)))]"; \
  echo "mode: reset"; \
  echo "reset: {$(3)}"; \
  echo "reset_cycles: 1"; \
  echo "constants: {scan_en: 0}"; \
  echo "coarse_cells: true"; \
  echo "fine_cells: both"; \
  echo "golden_x: free"; \
  echo "clock: ['clk']"; \
  echo "threads: $(THREADS)"; \
  echo "budget_wall_s: $(EQUIV_RTL_WALL)"; \
  echo "report_json: report.json"; \
  echo "trace_vcd: difference.vcd"; \
} > $(1)/job.yaml
endef

# --------------------------------------------------------------------------
# Proofs
# --------------------------------------------------------------------------

# Only exit 0 is a pass. Exit 2 (no answer) fails like any other.
equiv-rtl:
	$(call equiv_rtl_job,$(EQUIV_RTL_DIR)/unit,$(EQUIV_RTL_UNIT),rst: 1,$(EQUIV_RTL_FILES),$(EQUIV_RTL_FILES))
	cd $(EQUIV_RTL_DIR)/unit && cd "$$(pwd -P)" && eqcheck --config job.yaml 2>&1 | tee equiv.log

# The whole block, from a tick of rst_n low
equiv-rtl-top:
	$(call equiv_rtl_job,$(EQUIV_RTL_DIR)/top,viq,rst_n: 0,$(RTL_FILES),$(RTL_FILES))
	cd $(EQUIV_RTL_DIR)/top && cd "$$(pwd -P)" && eqcheck --config job.yaml 2>&1 | tee equiv.log

# --------------------------------------------------------------------------
# Proof of the proof
# --------------------------------------------------------------------------

# A copy of the queue that takes an index equal to the head for a wrapped
# one must give a difference (exit 1). A pass, no answer or any other end
# fails the target.
EQUIV_RTL_MUTANT_DIR   = $(EQUIV_RTL_DIR)/mutant
EQUIV_RTL_MUTANT_RTL   = $(EQUIV_RTL_DIR)/mutant_rtl
EQUIV_RTL_MUTANT_FILES = $(addprefix $(EQUIV_RTL_MUTANT_RTL)/,$(notdir $(EQUIV_RTL_FILES)))
EQUIV_RTL_MUTANT_EDIT  = s/first_q\[b\] >= head_q;/first_q[b] > head_q;/

test-equiv-rtl:
	rm -rf $(EQUIV_RTL_MUTANT_RTL)
	mkdir -p $(EQUIV_RTL_MUTANT_RTL)
	cp $(EQUIV_RTL_FILES) $(EQUIV_RTL_MUTANT_RTL)/
	sed -i '$(EQUIV_RTL_MUTANT_EDIT)' $(EQUIV_RTL_MUTANT_RTL)/viq_commit_queue.sv
	! cmp -s rtl/viq_commit_queue.sv $(EQUIV_RTL_MUTANT_RTL)/viq_commit_queue.sv
	$(call equiv_rtl_job,$(EQUIV_RTL_MUTANT_DIR),$(EQUIV_RTL_UNIT),rst: 1,$(EQUIV_RTL_FILES),$(EQUIV_RTL_MUTANT_FILES))
	cd $(EQUIV_RTL_MUTANT_DIR) && cd "$$(pwd -P)" && status=0 && { eqcheck --config job.yaml > equiv.log 2>&1 || status=$$?; } && echo $$status > exit_code
	tail -n 3 $(EQUIV_RTL_MUTANT_DIR)/equiv.log
	@if [ "$$(cat $(EQUIV_RTL_MUTANT_DIR)/exit_code)" = 1 ]; then echo "test-equiv-rtl: the changed copy is told apart"; \
	 else echo "test-equiv-rtl: FAIL, exit $$(cat $(EQUIV_RTL_MUTANT_DIR)/exit_code) on the changed copy"; exit 1; fi

# --------------------------------------------------------------------------
# Metal ID cells against release 1.4
# --------------------------------------------------------------------------

# The whole block against release 1.4, whose ID was a constant. The claim
# is combinational with every register paired by name (registers: paired),
# so the revision field of the tie cells must equal the old constant bit
# for bit. Mode replace would leave the registers free and is not used.
# Both sides are turned into generic gates alike, because the word-level
# reference names its registers by cell number and they would not pair.
# The tie cells stay library cells and are read by their Liberty function.
EQUIV_METAL_ID_REF       = ce76a8a
EQUIV_METAL_ID_DIR       = $(EQUIV_RTL_DIR)/metal_id
EQUIV_METAL_ID_REF_FILES = $(shell git show $(EQUIV_METAL_ID_REF):$(DESIGN) | \
                             python3 -c 'import json, sys; print(" ".join(json.load(sys.stdin)["files"]))')

# $(call equiv_metal_id_job,DIR,CANDIDATE_FILES)
define equiv_metal_id_job
rm -rf $(1)
mkdir -p $(1)/in $(1)/ref
for file in $(EQUIV_METAL_ID_REF_FILES); do git show $(EQUIV_METAL_ID_REF):$$file > $(1)/ref/$$(basename $$file); done
gatesyn --top viq --threads $(THREADS) $(addprefix --lib ,$(EQUIV_RTL_LIBS)) \
  --dump blast=$(1)/in/ref.gates.v --stop-after blast $(addprefix $(1)/ref/,$(notdir $(EQUIV_METAL_ID_REF_FILES))) > $(1)/ref.log 2>&1
gatesyn --top viq --threads $(THREADS) $(addprefix --lib ,$(EQUIV_RTL_LIBS)) \
  --dump blast=$(1)/in/candidate.gates.v --stop-after blast $(2) > $(1)/candidate.log 2>&1
{ echo "input_paths:"; \
  echo "  - ['in/ref.gates.v']"; \
  echo "  - ['in/candidate.gates.v']"; \
  echo "verilog_design1_top: 'viq'"; \
  echo "verilog_design2_top: 'viq'"; \
  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQUIV_RTL_LIBS)))]"; \
  echo "registers: paired"; \
  echo "constants: {scan_en: 0}"; \
  echo "fine_cells: both"; \
  echo "golden_x: free"; \
  echo "clock: ['clk']"; \
  echo "threads: $(THREADS)"; \
  echo "budget_wall_s: $(EQUIV_RTL_WALL)"; \
  echo "report_json: report.json"; \
  echo "trace_vcd: difference.vcd"; \
} > $(1)/job.yaml
endef

# Only exit 0 is a pass.
equiv-metal-id:
	$(call equiv_metal_id_job,$(EQUIV_METAL_ID_DIR)/block,$(RTL_FILES))
	cd $(EQUIV_METAL_ID_DIR)/block && cd "$$(pwd -P)" && eqcheck --config job.yaml 2>&1 | tee equiv.log

# A copy with revision 8'h03, which moves ID bit 9 to its tie-high cell,
# must give a difference (exit 1). Any other end fails the target.
EQUIV_METAL_ID_MUTANT_RTL   = $(EQUIV_METAL_ID_DIR)/mutant_rtl
EQUIV_METAL_ID_MUTANT_FILES = $(addprefix $(EQUIV_METAL_ID_MUTANT_RTL)/,$(notdir $(RTL_FILES)))
EQUIV_METAL_ID_MUTANT_EDIT  = s/CFG_REVISION  = 8'h01;/CFG_REVISION  = 8'h03;/

test-equiv-metal-id:
	rm -rf $(EQUIV_METAL_ID_MUTANT_RTL)
	mkdir -p $(EQUIV_METAL_ID_MUTANT_RTL)
	cp $(RTL_FILES) $(EQUIV_METAL_ID_MUTANT_RTL)/
	sed -i "$(EQUIV_METAL_ID_MUTANT_EDIT)" $(EQUIV_METAL_ID_MUTANT_RTL)/viq_pkg.sv
	! cmp -s rtl/viq_pkg.sv $(EQUIV_METAL_ID_MUTANT_RTL)/viq_pkg.sv
	$(call equiv_metal_id_job,$(EQUIV_METAL_ID_DIR)/mutant,$(EQUIV_METAL_ID_MUTANT_FILES))
	cd $(EQUIV_METAL_ID_DIR)/mutant && cd "$$(pwd -P)" && status=0 && { eqcheck --config job.yaml > equiv.log 2>&1 || status=$$?; } && echo $$status > exit_code
	tail -n 3 $(EQUIV_METAL_ID_DIR)/mutant/equiv.log
	@if [ "$$(cat $(EQUIV_METAL_ID_DIR)/mutant/exit_code)" = 1 ]; then echo "test-equiv-metal-id: the changed copy is told apart"; \
	 else echo "test-equiv-metal-id: FAIL, exit $$(cat $(EQUIV_METAL_ID_DIR)/mutant/exit_code) on the changed copy"; exit 1; fi

CLEAN_DIRS += $(EQUIV_RTL_DIR)

.PHONY: equiv-rtl equiv-rtl-top test-equiv-rtl equiv-metal-id test-equiv-metal-id
