CHECKS_BUILD = $(CURDIR)/$(BUILD)/checks
FAST_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib \
	$(SRAM_DIR)/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib

# The checks read the product's sign-off layout and its parasitics.
SIGNOFF_DB = $(CURDIR)/$(PRODUCT_LAYOUT)/$(TOP).odb
SIGNOFF_SPEF_DIR = $(PRODUCT_TIMING)
STITCHED_DB ?= $(SIGNOFF_DB)
CLOCK_DB ?= $(SIGNOFF_DB)
CLOCK_SPEF_DIR ?= $(SIGNOFF_SPEF_DIR)

# $(call caught,LOG,PATTERN): a planted fault must end in a failure that names it
caught = if grep -q '$(2)' $(1); then echo "caught: $$(grep -m1 '$(2)' $(1))"; \
	else echo "not caught, see $(1)"; exit 1; fi

.PHONY: scan-sim scan-sim-case scan-sim-mutant xcheck xcheck-case check-clocks check-clocks-case interface-sheets interface-sheets-case check-cases

# SCAN SHIFT
# The stitched netlist with its scan ports, and each chain's length from a walk
# of the same database, then a shift through all twelve chains.
SCAN_BUILD = $(CHECKS_BUILD)/scan

scan-sim:
	@test -f "$(STITCHED_DB)" || { echo "scan-sim: no layout $(STITCHED_DB)"; exit 1; }
	@mkdir -p $(SCAN_BUILD)
	@echo "Scan shift on $(notdir $(STITCHED_DB))"
	STITCHED_DB=$(STITCHED_DB) NETLIST=$(SCAN_BUILD)/stitched.v CHAIN_LENGTHS=$(SCAN_BUILD)/lengths.txt \
	LIB_FILES="$(SLOW_LIBS)" $(call pnr_script,scripts/scan_chains.tcl,$(SCAN_BUILD)/chains.log)
	@printf '%s\n' $(KIT_MODELS) $(SCAN_BUILD)/stitched.v $(CURDIR)/scripts/scan_shift_tb.sv > $(SCAN_BUILD)/files.f
	$(call simulate,$(SCAN_BUILD),files.f,scan_shift_tb,+lengths=lengths.txt,shift.log) \
		|| { tail -20 $(SCAN_BUILD)/shift.log; exit 1; }
	@grep -E '^(FAIL|[0-9]+ of)' $(SCAN_BUILD)/chains.log || true
	@grep -E '^(chain|FAIL|Scan shift)' $(SCAN_BUILD)/shift.log
	@grep -q '^Scan shift passed' $(SCAN_BUILD)/shift.log

# A database with one chain open must stop the walk, and a netlist with one
# scan input tied low must fail the shift.
scan-sim-case: scan-sim
	-STITCHED_DB=$(STITCHED_DB) NETLIST=$(SCAN_BUILD)/open.v CHAIN_LENGTHS=$(SCAN_BUILD)/open_lengths.txt \
	LIB_FILES="$(SLOW_LIBS)" FAULT=$(CURDIR)/tests/cases/scan_open_chain.tcl \
	$(call pnr_run,scripts/scan_chains.tcl,$(SCAN_BUILD)/open.log)
	@$(call caught,$(SCAN_BUILD)/open.log,^FAIL: chain)
	sed -f tests/cases/scan_cut_connection.sed $(SCAN_BUILD)/stitched.v > $(SCAN_BUILD)/cut.v
	@! cmp -s $(SCAN_BUILD)/stitched.v $(SCAN_BUILD)/cut.v || { echo "scan-sim-case: nothing was cut"; exit 1; }
	@sed 's|/stitched.v$$|/cut.v|' $(SCAN_BUILD)/files.f > $(SCAN_BUILD)/cut.f
	-$(call simulate,$(SCAN_BUILD),cut.f,scan_shift_tb,+lengths=lengths.txt,cut.log)
	@$(call caught,$(SCAN_BUILD)/cut.log,^FAIL: chain)

# The test enable of one clock gate inverted in the stitched netlist: in shift
# the gate then follows its functional enable, and the chain through its
# registers must break.
scan-sim-mutant: scan-sim
	sed -f tests/cases/scan_gate_test_enable.sed $(SCAN_BUILD)/stitched.v > $(SCAN_BUILD)/gate_sce.v
	@! cmp -s $(SCAN_BUILD)/stitched.v $(SCAN_BUILD)/gate_sce.v || { echo "scan-sim-mutant: no test enable was inverted"; exit 1; }
	@sed 's|/stitched.v$$|/gate_sce.v|' $(SCAN_BUILD)/files.f > $(SCAN_BUILD)/gate_sce.f
	-$(call simulate,$(SCAN_BUILD),gate_sce.f,scan_shift_tb,+lengths=lengths.txt,gate_sce.log)
	@$(call caught,$(SCAN_BUILD)/gate_sce.log,^FAIL: chain)

# UNKNOWN OUTPUTS AFTER RESET
XCHECK_BUILD = $(CHECKS_BUILD)/xcheck

xcheck:
	@mkdir -p $(XCHECK_BUILD)
	@printf '%s\n' $(KIT_MODELS) $(addprefix $(CURDIR)/,$(RTL_FILES) scripts/reset_x_tb.sv) > $(XCHECK_BUILD)/files.f
	$(call simulate,$(XCHECK_BUILD),files.f,reset_x_tb,,reset.log) || { tail -20 $(XCHECK_BUILD)/reset.log; exit 1; }
	@grep -E '^(FAIL|Control outputs)' $(XCHECK_BUILD)/reset.log
	@grep -q '^Control outputs known' $(XCHECK_BUILD)/reset.log

# The patch removes the reset of one control flop from a copy of the RTL.
xcheck-case:
	rm -rf $(XCHECK_BUILD)/case && mkdir -p $(XCHECK_BUILD)/case
	cp --parents $(RTL_FILES) $(XCHECK_BUILD)/case/
	patch -s -p1 -d $(XCHECK_BUILD)/case < tests/cases/xcheck_awvalid_no_reset.patch
	@printf '%s\n' $(KIT_MODELS) $(addprefix $(XCHECK_BUILD)/case/,$(RTL_FILES)) $(CURDIR)/scripts/reset_x_tb.sv \
		> $(XCHECK_BUILD)/case.f
	-$(call simulate,$(XCHECK_BUILD),case.f,reset_x_tb,,case.log)
	@$(call caught,$(XCHECK_BUILD)/case.log,^FAIL: axi_awvalid)

# CLOCK ARRIVAL
# Limits of the specification, which a run may tighten but never relax.
PORT_INSERTION_LIMIT ?= 1.0
SPREAD_LIMIT ?= 0.150
INSERTION_LIMIT ?= 3.0
SKEW_LIMIT ?= 0.6
CLOCKS_BUILD = $(CHECKS_BUILD)/clocks
# $(call check_clocks,CORNER,LOG,FAULT), CORNER being slow or fast
check_clocks = CLOCK_DB=$(CLOCK_DB) CORNER=$(1) CLOCK_SPEF=$(if $(CLOCK_SPEF_DIR),$(CLOCK_SPEF_DIR)/$(1).spef) LIB_FILES="$$(if [ $(1) = slow ]; then echo $(SLOW_LIBS); else echo $(FAST_LIBS); fi)" \
	SDC_FILE=$(CURDIR)/constraints/func.sdc PLATFORM_DIR=$(PLATFORM_DIR) FAULT=$(3) \
	PORT_INSERTION_LIMIT=$(PORT_INSERTION_LIMIT) SPREAD_LIMIT=$(SPREAD_LIMIT) \
	INSERTION_LIMIT=$(INSERTION_LIMIT) SKEW_LIMIT=$(SKEW_LIMIT) \
	$(call pnr_run,scripts/check_clocks.tcl,$(2))

check-clocks:
	@test -f "$(CLOCK_DB)" || { echo "check-clocks: no layout $(CLOCK_DB)"; exit 1; }
	@mkdir -p $(CLOCKS_BUILD)
	@status=0; \
	for corner in slow fast; do \
		log=$(CLOCKS_BUILD)/$$corner.log; \
		$(call check_clocks,$$corner,$$log,) || status=1; \
		grep -E '^(Clock check|FAIL|p[01] |[a-z0-9_]+, |  )' $$log || tail -20 $$log; \
		grep -q '^Clock check passed' $$log || status=1; \
	done; \
	exit $$status

# The moved register must raise a miss that the intact design does not have.
# Its wires are estimated from placement, since the extraction would not see
# the move.
check-clocks-case: CLOCK_SPEF_DIR =
check-clocks-case:
	@test -f "$(CLOCK_DB)" || { echo "check-clocks-case: no layout $(CLOCK_DB)"; exit 1; }
	@mkdir -p $(CLOCKS_BUILD)
	-@PARASITICS=estimated $(call check_clocks,slow,$(CLOCKS_BUILD)/case_intact.log,)
	@grep -q '^Clock check' $(CLOCKS_BUILD)/case_intact.log || { tail -20 $(CLOCKS_BUILD)/case_intact.log; exit 1; }
	@! grep -q '^FAIL: p0 rx_capture spread' $(CLOCKS_BUILD)/case_intact.log \
		|| { echo "check-clocks-case: the intact design already misses the spread of p0 rx_capture"; exit 1; }
	-@$(call check_clocks,slow,$(CLOCKS_BUILD)/case.log,$(CURDIR)/tests/cases/clocks_far_register.tcl)
	@$(call caught,$(CLOCKS_BUILD)/case.log,^FAIL: p0 rx_capture spread)

# INTERFACE SHEETS
# Port margins and register arrival of each corner, then one sheet per port.
SHEETS_BUILD = $(CHECKS_BUILD)/sheets
SHEET_DB ?= $(SIGNOFF_DB)
SHEET_SPEF_DIR ?= $(SIGNOFF_SPEF_DIR)

SHEET_FIGURES = $(SHEETS_BUILD)/slow.tcl $(SHEETS_BUILD)/fast.tcl
SHEET_RUN ?= make interface-sheets

$(SHEET_FIGURES): $(SHEETS_BUILD)/%.tcl: $(SHEET_DB) scripts/interface_figures.tcl $(FLOW_SDC)
	@test -f "$(SHEET_DB)" || { echo "interface-sheets: no layout $(SHEET_DB)"; exit 1; }
	@mkdir -p $(SHEETS_BUILD)
	SHEET_DB=$(SHEET_DB) CORNER=$* SHEET_SPEF=$(if $(SHEET_SPEF_DIR),$(SHEET_SPEF_DIR)/$*.spef) LIB_FILES="$(if $(filter slow,$*),$(SLOW_LIBS),$(FAST_LIBS))" \
	SDC_FILE=$(CURDIR)/constraints/func.sdc PLATFORM_DIR=$(PLATFORM_DIR) FIGURES=$@ \
	$(call pnr_script,scripts/interface_figures.tcl,$(SHEETS_BUILD)/$*.log)

interface-sheets: $(SHEET_FIGURES)
	SHEET_SUFFIX="$(PRODUCT_SHEET_SUFFIX)" SHEET_RELEASE="$(PRODUCT_RELEASE)" \
	tclsh scripts/interface_sheet.tcl $(SHEET_FIGURES) doc $(SPREAD_LIMIT) "$(SHEET_RUN)"

# The sheet of a port with a negative margin is written, and the run fails.
interface-sheets-case: $(SHEET_FIGURES)
	@mkdir -p $(SHEETS_BUILD)/case
	cat $(SHEETS_BUILD)/slow.tcl tests/cases/sheet_negative_margin.tcl > $(SHEETS_BUILD)/case/slow.tcl
	-tclsh scripts/interface_sheet.tcl $(SHEETS_BUILD)/case/slow.tcl $(SHEETS_BUILD)/fast.tcl $(SHEETS_BUILD)/case \
		$(SPREAD_LIMIT) "$(SHEET_RUN)" > $(SHEETS_BUILD)/case/sheet.log 2>&1
	@grep -q 'RX hold margin at the slow corner is -0.020 ns' $(SHEETS_BUILD)/case/interface_sheet_p0.rst \
		|| { echo "interface-sheets-case: the sheet does not show the miss"; exit 1; }
	@$(call caught,$(SHEETS_BUILD)/case/sheet.log,^FAIL: port 0 RX hold)

check-cases: scan-sim-case scan-sim-mutant xcheck-case check-clocks-case interface-sheets-case

# TX CHECK
# The TX targets at both corners. The setup bar is the plan's derivation
# for the allowed 150 ps spread ("Forwarded clock") on release 2.1's
# layout, and it holds for every later layout at either outline. A bar
# derived from the layout under test would fall with its own margin, so the
# check prints that derivation beside the bar and never judges by it.
TX_SETUP_BAR = p0 1.010 p1 1.088
TX_FAULT ?=
TX_DB ?= $(SIGNOFF_DB)
TX_SPEF_DIR ?= $(SIGNOFF_SPEF_DIR)
TX_CHECK = $(CHECKS_BUILD)/tx
# $(call check_tx,CORNER,LOG,TABLE,FAULT)
check_tx = TX_DB=$(TX_DB) CORNER=$(1) TX_SPEF=$(if $(TX_ESTIMATED),estimated,$(TX_SPEF_DIR)/$(1).spef) \
	LIB_FILES="$$(if [ $(1) = slow ]; then echo $(SLOW_LIBS); else echo $(FAST_LIBS); fi)" \
	SDC_FILE=$(CURDIR)/constraints/func.sdc TX_SETUP_BAR="$(TX_SETUP_BAR)" SPREAD_LIMIT=$(SPREAD_LIMIT) \
	PORT_INSERTION_LIMIT=$(PORT_INSERTION_LIMIT) TX_TABLE=$(3) FAULT=$(4) TX_PATHS=$(5) PLATFORM_DIR=$(PLATFORM_DIR) \
	$(call pnr_run,scripts/check_tx.tcl,$(2))

.PHONY: check-tx
check-tx:
	@mkdir -p $(TX_CHECK)
	@status=0; \
	for corner in slow fast; do \
		log=$(TX_CHECK)/$$corner.log; \
		rm -f $(TX_CHECK)/$$corner.paths; \
		$(call check_tx,$$corner,$$log,$(TX_CHECK)/$$corner.tsv,$(TX_FAULT),$(TX_CHECK)/$$corner.paths) || status=1; \
		grep -E '^(TX check|FAIL|p[01] )' $$log || tail -20 $$log; \
		grep -q '^TX check passed' $$log || status=1; \
	done; \
	exit $$status
