# ==========================================================================
# eco.mk : ECO 1 on the release 1.2 layout
# ==========================================================================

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

# The patched RTL is synthesized with release 1.2's settings. The netlist
# is the reference for equivalence only; the layout is not rebuilt from it.
ECO_SYNTH_DIR     = $(ECO_DIR)/synth
ECO_SYNTH_NETLIST = $(ECO_SYNTH_DIR)/viq.v

HASH_INPUTS_eco_synth = tools/synth.tcl constraints/viq_func.sdc $(ECO_RTL_FILES)
HASH_TEXT_eco_synth   = $(HASH_TEXT_synth)

$(STAMP_DIR)/eco_synth.hash: $(ECO_DIR)/rtl/.done

$(ECO_SYNTH_NETLIST): $(STAMP_DIR)/eco_synth.hash
	mkdir -p $(ECO_SYNTH_DIR)
	SYNTH_DIR=$(ECO_SYNTH_DIR) $(SYNTH_RUN) $(ECO_RTL_FILES) 2>&1 | tee $(ECO_SYNTH_DIR)/synth.log

eco-synth: $(ECO_SYNTH_NETLIST)

.PHONY: eco-synth
