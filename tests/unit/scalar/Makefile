# ==========================================================================
# Makefile : scalar operand table unit test in Verilator
# ==========================================================================

ROOT      := $(abspath ../../..)
DEPTH     ?= 24
BUILD     ?= $(ROOT)/build/scalar/sim_$(DEPTH)
THREADS   ?= 4
RTL_DIR   ?= $(ROOT)/rtl

RTL       := $(ROOT)/rtl/viq_pkg.sv \
             $(RTL_DIR)/viq_scalar_table.sv

.PHONY: run lint clean

run: $(BUILD)/Vtb_viq_scalar_table
	$(BUILD)/Vtb_viq_scalar_table | tee $(BUILD)/run.log
	grep -q "^PASS tb_viq_scalar_table" $(BUILD)/run.log

$(BUILD)/Vtb_viq_scalar_table: $(RTL) tb_viq_scalar_table.sv lint.vlt
	verilator --binary --timing -j $(THREADS) -Wno-fatal -GDEPTH=$(DEPTH) \
	  --top-module tb_viq_scalar_table -Mdir $(BUILD) \
	  lint.vlt $(RTL) tb_viq_scalar_table.sv

lint:
	verilator --lint-only -Wall --top-module viq_scalar_table lint.vlt $(ROOT)/rtl/viq_pkg.sv $(ROOT)/rtl/viq_scalar_table.sv
	verilator --lint-only -Wall --top-module viq_cancel lint.vlt $(ROOT)/rtl/viq_pkg.sv $(ROOT)/rtl/viq_cancel.sv

clean:
	rm -rf $(BUILD)
