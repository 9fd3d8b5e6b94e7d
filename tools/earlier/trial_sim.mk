# ==========================================================================
# trial_sim.mk : ID read of release 1.5's metal-only trial, four-state
# ==========================================================================

# Outside the build: the Makefile does not include this file. It runs at
# commit 16f74ee, as part of tools/simulator.mk there.

# A routed netlist with the kit's cell models, four-state, with specify
# paths and timing checks off. Netlist and expected ID follow.
TRIAL_SIM = poppy sim -nospecify --top metal_id_tb --seed 1 --threads $(THREADS) \
            --build-threads $(THREADS) --cache $(TRIAL_SIM_DIR)/cache
