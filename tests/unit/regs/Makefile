BUILD := ../../../build/unit_regs
RTL := ../../../rtl
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
CELLS := kit.vlt $(KIT)/sg13g2_udp.v $(KIT)/sg13g2_stdcell.v $(RTL)/clock_gate.sv
SOURCES := $(RTL)/hba_regs.sv $(RTL)/port_regs.sv $(RTL)/cmd_engine.sv tb_regs.sv
SEED ?= 1

.PHONY: run fault lint

$(BUILD)/Vtb_regs: $(SOURCES) $(CELLS) $(wildcard *.svh)
	verilator --binary --timing --timescale 1ns/1ps -j 4 -Wall -Wno-fatal --top-module tb_regs --Mdir $(BUILD) $(CELLS) $(SOURCES)

run: $(BUILD)/Vtb_regs
	$(BUILD)/Vtb_regs +seed=$(SEED)

# must fail: the memory returns a corrupted command FIS
fault: $(BUILD)/Vtb_regs
	! $(BUILD)/Vtb_regs +seed=$(SEED) +fault_table

lint:
	for top in hba_regs port_regs cmd_engine; do \
	  verilator --lint-only -Wall --top-module $$top $(CELLS) $(RTL)/$$top.sv || exit 1; \
	done
