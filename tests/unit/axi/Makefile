ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/unit_axi
PRD_DEPTH ?= 8
ITERATIONS ?= 40
SEED ?= 1

KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
CELLS := $(KIT)/sg13g2_stdcell.v $(KIT)/sg13g2_udp.v
RTL_DIR ?= $(ROOT)/rtl
RTL := $(RTL_DIR)/prd_walker.sv $(RTL_DIR)/realigner.sv $(RTL_DIR)/axi_master.sv $(RTL_DIR)/clock_gate.sv
BENCH := tb_pkg.sv axi_slave_model.sv requester_model.sv tb_axi.sv
MODEL := $(BUILD)/depth$(PRD_DEPTH)

.PHONY: run lint

run: $(MODEL)/Vtb_axi
	$(MODEL)/Vtb_axi +verilator+seed+$(SEED)

$(MODEL)/Vtb_axi: $(RTL) $(BENCH)
	@mkdir -p $(MODEL)
	@verilator --binary --timing --timescale 1ns/1ps --assert --output-split-cfuncs 0 -j 4 -Wno-fatal -Wno-SPECIFYIGN --top-module tb_axi \
	  -GPRD_DEPTH=$(PRD_DEPTH) -GITERATIONS=$(ITERATIONS) --Mdir $(MODEL) -o Vtb_axi $(BENCH) $(RTL) $(CELLS)

# Warnings raised in the kit's cell models are left out.
lint:
	@mkdir -p $(BUILD)
	@status=0; \
	for top in prd_walker realigner axi_master; do \
	  log=$(BUILD)/lint_$$top.log; \
	  verilator --lint-only -Wall -Wno-fatal --timescale 1ns/1ps --top-module $$top $(ROOT)/rtl/$$top.sv \
	    $(ROOT)/rtl/clock_gate.sv -v $(KIT)/sg13g2_stdcell.v -v $(KIT)/sg13g2_udp.v > $$log 2>&1 || status=1; \
	  if grep -E '^%(Error|Warning)' $$log | grep -v sg13g2_; then status=1; fi; \
	done; \
	exit $$status
