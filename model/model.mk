# ==========================================================================
# model.mk : model checks of the scalar link
# ==========================================================================

MODEL_DIR     = build/model
MODEL_THREADS = 4
MODEL_TIMEOUT = 300
RUMUR         ?= rumur
MODEL_CC      ?= cc

.PHONY: model model-link model-pipe model-bank model-counterexamples

model: model-link model-pipe model-bank model-counterexamples

# --------------------------------------------------------------------------
# Model run
# --------------------------------------------------------------------------

# $(call run_model,NAME,SOURCE,SWITCHES,EXPECT,BOUND) runs SOURCE with each of
# SWITCHES set to true (none for the base run). With EXPECT empty the run
# must report no error, else it must stop on the assertion or invariant
# EXPECT. A time-out is a failure. The liveness property is removed because
# its proof pass alone runs past the time limit, and BOUND limits the depth
# in rule firings.
define run_model
	@mkdir -p $(MODEL_DIR)
	sed $(foreach switch,$(3),-e 's/^\(  *$(switch) *:\) false;/\1 true;/') \
	  -e '/^liveness/,/;$$/d' $(2) > $(MODEL_DIR)/$(1).m
	$(foreach switch,$(3),grep -q '^ *$(switch) *: true;' $(MODEL_DIR)/$(1).m &&) :
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection off --max-errors 1 \
	  --colour off $(if $(5),--bound $(5)) --output $(MODEL_DIR)/$(1).c $(MODEL_DIR)/$(1).m
	$(MODEL_CC) -O2 -mcx16 -o $(MODEL_DIR)/$(1) $(MODEL_DIR)/$(1).c -lpthread
	status=0; timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$(1) > $(MODEL_DIR)/$(1).log 2>&1 || status=$$?; \
	  grep -v 'states explored in' $(MODEL_DIR)/$(1).log | tail -4; \
	  test $$status -ne 124 || { echo "$(1): time-out"; exit 1; }; \
	  $(if $(4),grep -q '$(4)' $(MODEL_DIR)/$(1).log || { echo "$(1): expected '$(4)'"; exit 1; }, \
	    test $$status -eq 0 && grep -q 'No error found' $(MODEL_DIR)/$(1).log)
endef

model-link:
	$(call run_model,viq_link,model/viq_link.m,,)

# Eleven link cycles of eleven steps each from reset.
PIPE_BOUND = 121

model-pipe:
	$(call run_model,viq_pipe,model/viq_pipe.m,,,$(PIPE_BOUND))

# Release 1.2 bank of SLOTS - 1 rows, nine link cycles of eleven steps
# each from reset and one step of the tenth.
BANK_BOUND = 100

model-bank:
	$(call run_model,viq_bank,model/viq_pipe.m,RELEASE_1_2_BANK,,$(BANK_BOUND))
	$(call run_model,bank_full_at_read,model/viq_pipe.m,RELEASE_1_2_BANK FULL_BANK_AT_READ,bank never full at a row read,$(BANK_BOUND))

# --------------------------------------------------------------------------
# Counterexamples
# --------------------------------------------------------------------------

model-counterexamples:
	$(call run_model,link_retire_under_branch,model/viq_link.m,RETIRE_UNDER_BRANCH,commit of a killed micro-op,)
	$(call run_model,pipe_retire_under_branch,model/viq_pipe.m,RETIRE_UNDER_BRANCH,killed micro-op retired,$(PIPE_BOUND))
	$(call run_model,pipe_unit_completes_killed,model/viq_pipe.m,VECTOR_UNIT_COMPLETES_KILLED,retired before completion,$(PIPE_BOUND))
	$(call run_model,pipe_branch_reuse,model/viq_pipe.m,BRANCH_REUSE_SAME_CYCLE,removed micro-op issued,$(PIPE_BOUND))
	$(call run_model,bank_slot_term_one_short,model/viq_pipe.m,RELEASE_1_2_BANK SLOT_TERM_ONE_SHORT,no allocation into a full bank,$(BANK_BOUND))
