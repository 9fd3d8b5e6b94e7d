# ==========================================================================
# Makefile : whole-design lint and smoke test in Verilator
# ==========================================================================

ROOT      := $(abspath ../../..)
BUILD     ?= $(ROOT)/build/rtlb/top
THREADS   ?= 4

RTL       := $(ROOT)/rtl/viq_pkg.sv \
             $(filter-out $(ROOT)/rtl/viq_pkg.sv,$(wildcard $(ROOT)/rtl/viq*.sv)) \
             $(wildcard $(ROOT)/models/*.v)

.PHONY: run lint clean

run: $(BUILD)/Vtb_top
	$(BUILD)/Vtb_top | tee $(BUILD)/run.log
	grep -qx PASS $(BUILD)/run.log

$(BUILD)/Vtb_top: $(RTL) tb_top.sv lint.vlt
	verilator --binary --timing -j $(THREADS) -Wno-fatal --top-module tb_top \
	  -Mdir $(BUILD) lint.vlt $(RTL) tb_top.sv

lint:
	verilator --lint-only -Wall --top-module viq lint.vlt $(RTL)

clean:
	rm -rf $(BUILD)
