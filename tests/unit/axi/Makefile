ROOT := $(abspath ../../..)
BUILD := $(ROOT)/build/unit_axi
PRD_DEPTH ?= 8
ITERATIONS ?= 40
SEED ?= 1

RTL := $(ROOT)/rtl/prd_walker.sv $(ROOT)/rtl/realigner.sv $(ROOT)/rtl/axi_master.sv
BENCH := tb_pkg.sv axi_slave_model.sv requester_model.sv tb_axi.sv
MODEL := $(BUILD)/depth$(PRD_DEPTH)

.PHONY: run lint

run: $(MODEL)/Vtb_axi
	$(MODEL)/Vtb_axi +verilator+seed+$(SEED)

$(MODEL)/Vtb_axi: $(RTL) $(BENCH)
	@verilator --binary --timing --timescale 1ns/1ps --assert --output-split-cfuncs 0 -j 4 -Wno-fatal --top-module tb_axi \
	  -GPRD_DEPTH=$(PRD_DEPTH) -GITERATIONS=$(ITERATIONS) --Mdir $(MODEL) -o Vtb_axi $(BENCH) $(RTL)

lint:
	for top in prd_walker realigner axi_master; do \
	  verilator --lint-only -Wall --top-module $$top $(ROOT)/rtl/$$top.sv || exit 1; \
	done
