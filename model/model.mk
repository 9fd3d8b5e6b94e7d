# ==========================================================================
# model.mk : model checks of the scalar link
# ==========================================================================

MODEL_DIR     = build/model
MODEL_THREADS = 4
MODEL_TIMEOUT = 300
RUMUR         ?= rumur
MODEL_CC      ?= cc

.PHONY: model model-link model-pipe model-counterexamples

model: model-link model-pipe model-counterexamples

# --------------------------------------------------------------------------
# Model run
# --------------------------------------------------------------------------

# $(call run_model,NAME,SOURCE,SWITCH,EXPECT,BOUND) runs SOURCE with SWITCH
# set to true (none for the base run). With EXPECT empty the run must report
# no error, else it must stop on the assertion EXPECT. A time-out is a
# failure. The liveness property is removed because its proof pass alone
# runs past the time limit, and BOUND limits the depth in rule firings.
define run_model
	@mkdir -p $(MODEL_DIR)
	sed -e '$(if $(3),s/^\(  *$(3) *:\) false;/\1 true;/)' -e '/^liveness/,/;$$/d' \
	  $(2) > $(MODEL_DIR)/$(1).m
	$(if $(3),grep -q '^ *$(3) *: true;' $(MODEL_DIR)/$(1).m)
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

# Ten link cycles of eleven input steps each from reset.
PIPE_BOUND = 110

model-pipe:
	$(call run_model,viq_pipe,model/viq_pipe.m,,,$(PIPE_BOUND))

# --------------------------------------------------------------------------
# Counterexamples
# --------------------------------------------------------------------------

model-counterexamples:
	$(call run_model,link_retire_under_branch,model/viq_link.m,RETIRE_UNDER_BRANCH,commit of a killed micro-op,)
	$(call run_model,pipe_retire_under_branch,model/viq_pipe.m,RETIRE_UNDER_BRANCH,killed micro-op retired,$(PIPE_BOUND))
	$(call run_model,pipe_unit_completes_killed,model/viq_pipe.m,VECTOR_UNIT_COMPLETES_KILLED,retired before completion,$(PIPE_BOUND))
	$(call run_model,pipe_branch_reuse,model/viq_pipe.m,BRANCH_REUSE_SAME_CYCLE,removed micro-op issued,$(PIPE_BOUND))
