GATING_BUILD = $(CURDIR)/$(BUILD)/checks/gating
CONSTANT_BUILD = $(CURDIR)/$(BUILD)/checks/constant
CHECK_TIMEOUT = 120
NETLIST ?=

.PHONY: gating-report gating-report-case constant-registers constant-registers-case

# CLOCK GATING
# Enable groups of the RTL, and with NETLIST the share of flops behind a
# gate in a synthesized or layout netlist.
gating-report:
	@mkdir -p $(GATING_BUILD)
	@timeout $(CHECK_TIMEOUT) python3 scripts/gating_report.py --work $(GATING_BUILD)/rtl \
		$(if $(NETLIST),--netlist $(NETLIST)) > $(GATING_BUILD)/report.txt 2>&1; status=$$?; \
	cat $(GATING_BUILD)/report.txt; \
	grep -q '^PASS: clock gating' $(GATING_BUILD)/report.txt || status=1; \
	exit $$status

# $(call gating_case,NAME,PATCH): the report on a patched copy of the RTL
gating_case = rm -rf $(GATING_BUILD)/$(1) && mkdir -p $(GATING_BUILD)/$(1) && \
	cp --parents $(RTL_FILES) $(GATING_BUILD)/$(1)/ && \
	patch -s -p1 -d $(GATING_BUILD)/$(1) < $(2) && \
	{ timeout $(CHECK_TIMEOUT) python3 scripts/gating_report.py --root $(GATING_BUILD)/$(1) \
		--work $(GATING_BUILD)/$(1)/work > $(GATING_BUILD)/$(1).log 2>&1; true; }

# One patch adds an ungated 8-bit counter to the reset synchronizer, the
# other an 8 by 8 array of the HBA registers written at a variable index on
# the ungated core clock.
gating-report-case:
	$(call gating_case,counter_case,tests/cases/gating_release_counter.patch)
	@$(call caught,$(GATING_BUILD)/counter_case.log,^FAIL: ungated enable group of 8 bits in top (core_clk).* u_core_rst.release_count_q\[7:0\])
	$(call gating_case,array_case,tests/cases/gating_write_history.patch)
	@$(call caught,$(GATING_BUILD)/array_case.log,^FAIL: ungated enable group of 8 bits in hba_regs (core_clk).* u_hba_regs.history_q\[7\]\[7:0\])

# CONSTANT REGISTERS
# Every register of the synthesized netlist whose state is constant after
# reset must have a reason in the list, and every entry must still match.
CONSTANT_LIBERTY = $(firstword $(SLOW_LIBS))
# $(call constant_registers,REASONS,LOG)
constant_registers = timeout $(CHECK_TIMEOUT) python3 scripts/constant_flops.py $(SYNTH_NETLIST) $(CONSTANT_LIBERTY) \
	--reasons $(1) > $(2) 2>&1

constant-registers: $(SYNTH_NETLIST)
	@mkdir -p $(CONSTANT_BUILD)
	@$(call constant_registers,flow/constant_registers.txt,$(CONSTANT_BUILD)/check.log); status=$$?; \
	grep -E '^(FAIL|PASS|[0-9]+ tied low)' $(CONSTANT_BUILD)/check.log || tail -20 $(CONSTANT_BUILD)/check.log; \
	grep -q '^PASS: constant registers' $(CONSTANT_BUILD)/check.log || status=1; \
	exit $$status

# The list of the case lacks the AXI master's bus_on_q.
constant-registers-case: $(SYNTH_NETLIST)
	@mkdir -p $(CONSTANT_BUILD)
	-$(call constant_registers,tests/cases/constant_registers_no_bus_on.txt,$(CONSTANT_BUILD)/case.log)
	@$(call caught,$(CONSTANT_BUILD)/case.log,^FAIL: tied high u_axi_master.bus_on_q)
