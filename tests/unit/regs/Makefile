BUILD := ../../../build/unit_regs
RTL := ../../../rtl
SOURCES := $(RTL)/hba_regs.sv $(RTL)/port_regs.sv $(RTL)/cmd_engine.sv tb_regs.sv
SEED ?= 1

.PHONY: run fault lint

$(BUILD)/Vtb_regs: $(SOURCES)
	verilator --binary --timing --timescale 1ns/1ps -j 4 -Wall -Wno-fatal --top-module tb_regs --Mdir $(BUILD) $(SOURCES)

run: $(BUILD)/Vtb_regs
	$(BUILD)/Vtb_regs +seed=$(SEED)

# must fail: the memory returns a corrupted command FIS
fault: $(BUILD)/Vtb_regs
	! $(BUILD)/Vtb_regs +seed=$(SEED) +fault_table

lint:
	verilator --lint-only -Wall $(RTL)/hba_regs.sv
	verilator --lint-only -Wall $(RTL)/port_regs.sv
	verilator --lint-only -Wall $(RTL)/cmd_engine.sv
