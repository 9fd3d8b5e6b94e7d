# ==========================================================================
# Makefile : commit queue unit test in Verilator
# ==========================================================================

ROOT      := $(abspath ../../..)
BUILD     ?= $(ROOT)/build/cq/sim
THREADS   ?= 4
SEED      ?= 1

RTL       := $(ROOT)/rtl/viq_pkg.sv \
             $(ROOT)/rtl/viq_clock_gate.sv \
             $(ROOT)/rtl/viq_commit_queue.sv \
             $(ROOT)/rtl/viq_cq_ram.sv \
             $(ROOT)/models/fakeregfile_64x64.v \
             $(ROOT)/models/ICGx2_ASAP7_75t_L.v

.PHONY: run lint clean

run: $(BUILD)/Vtb_cq
	$(BUILD)/Vtb_cq +verilator+seed+$(SEED) | tee $(BUILD)/run.log
	grep -qx PASS $(BUILD)/run.log

$(BUILD)/Vtb_cq: $(RTL) tb_cq.sv lint.vlt
	verilator --binary --timing -j $(THREADS) -Wno-fatal --top-module tb_cq \
	  -Mdir $(BUILD) lint.vlt $(RTL) tb_cq.sv

lint:
	verilator --lint-only -Wall --top-module viq_commit_queue lint.vlt $(RTL)

clean:
	rm -rf $(BUILD)
