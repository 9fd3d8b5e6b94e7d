# ==========================================================================
# xprop.mk : four-state netlist run of the reset test in Poppy
# ==========================================================================

# The netlist starts from X, cells and macros included: registers of the
# cell models begin unknown unless a reset clears them. Timing checks and
# specify paths are off, so only function is simulated.
XPROP_RUN = poppy sim -nospecify --top xprop_tb --seed 1 --threads $(THREADS) \
            --build-threads $(THREADS) --cache $(XPROP_DIR)/cache
