# ==========================================================================
# xprop.mk : four-state netlist run of the reset test in Poppy
# ==========================================================================

# Every register of the cells and macros starts unknown, and only reset
# clears it. Specify paths and timing checks are off.
XPROP_RUN = poppy sim -nospecify --top xprop_tb --seed 1 --threads $(THREADS) \
            --build-threads $(THREADS) --cache $(XPROP_DIR)/cache
