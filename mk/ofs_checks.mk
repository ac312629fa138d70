# RELEASE 1.1 CHECKS
# The checks of release 1.0 run again on the ECO layout through a make of
# their own, with every result in its own folder. OFS_LAYOUT_DIR names the
# layout, its database and its timing/ parasitics.
OFS_LAYOUT_DIR ?= $(OFS_ECO)
OFS_DB = $(abspath $(OFS_LAYOUT_DIR))/$(TOP).odb
OFS_TIMING = $(abspath $(OFS_LAYOUT_DIR))/timing
OFS_CHECKS ?= $(OFS)/checks
OFS_CHECKS_DIR = $(abspath $(OFS_CHECKS))
OFS_CHECK_VARS = CHECKS_BUILD=$(OFS_CHECKS_DIR) STITCHED_DB=$(OFS_DB) CLOCK_DB=$(OFS_DB) SHEET_DB=$(OFS_DB) \
	CLOCK_SPEF_DIR=$(OFS_TIMING) SHEET_SPEF_DIR=$(OFS_TIMING)

.PHONY: checks-ofs checks-ofs-cases scan-ofs scan-ofs-case xcheck-ofs clocks-ofs sheet-figures-ofs interface-sheets-ofs \
	compare-sheets compare-sheets-case clocks-ofs-compare

checks-ofs:
	@status=0; \
	for target in scan-ofs xcheck-ofs clocks-ofs interface-sheets-ofs compare-sheets; do \
		echo "== $$target"; \
		$(MAKE) --no-print-directory $$target || { echo "checks-ofs: $$target failed"; status=1; }; \
	done; \
	exit $$status

checks-ofs-cases: scan-ofs-case compare-sheets-case

# SCAN SHIFT
# Every spare flop must lie on a core_clk chain, and the layout must hold as
# many as the ECO placed.
OFS_SPARE_LIST ?= $(OFS_PATCHED)/spare_flops.txt
OFS_SPARE_CHAINS = 0 1 2 3 4 5 6 7

scan-ofs:
	@test -z "$(OFS_SPARE_LIST)" || test -s $(OFS_SPARE_LIST) || { echo "scan-ofs: no spare flop list in $(OFS_SPARE_LIST)"; exit 1; }
	SPARE_FLOPS='ofs_spare_*_flop' SPARE_CHAINS="$(OFS_SPARE_CHAINS)" \
	SPARE_COUNT=$(if $(OFS_SPARE_LIST),$$(grep -c . $(OFS_SPARE_LIST))) \
	$(MAKE) --no-print-directory scan-sim $(OFS_CHECK_VARS)
	@grep '^Chain' $(OFS_CHECKS_DIR)/scan/chains.log

# The database of release 1.0 holds none of the spare flops that the ECO
# placed, so its walk must fail.
SCAN_CASE = $(OFS_CHECKS_DIR)/scan/case

scan-ofs-case:
	@test -s $(OFS_SPARE_LIST) || { echo "scan-ofs-case: no spare flop list in $(OFS_SPARE_LIST)"; exit 1; }
	@mkdir -p $(SCAN_CASE)
	-SPARE_FLOPS='ofs_spare_*_flop' SPARE_CHAINS="$(OFS_SPARE_CHAINS)" SPARE_COUNT=$$(grep -c . $(OFS_SPARE_LIST)) \
	STITCHED_DB=$(CURDIR)/$(OFS_RELEASE_DB) NETLIST=$(SCAN_CASE)/stitched.v CHAIN_LENGTHS=$(SCAN_CASE)/lengths.txt \
	LIB_FILES="$(SLOW_LIBS)" $(call pnr_run,scripts/scan_chains.tcl,$(SCAN_CASE)/chains.log)
	@$(call caught,$(SCAN_CASE)/chains.log,^FAIL: the layout holds 0 spare flops)

# UNKNOWN OUTPUTS AFTER RESET
xcheck-ofs: $(OFS_SRC)/applied
	$(MAKE) --no-print-directory xcheck CHECKS_BUILD=$(OFS_CHECKS_DIR) RTL_FILES="$(OFS_RTL_FILES)"

# CLOCK ARRIVAL
clocks-ofs:
	$(MAKE) --no-print-directory check-clocks $(OFS_CHECK_VARS)

# The clock check of release 1.0 beside that of the ECO layout, as a table.
RELEASE_CLOCKS ?= $(CHECKS_BUILD)/clocks

clocks-ofs-compare:
	tclsh scripts/compare_clocks.tcl $(RELEASE_CLOCKS) 1.0 $(OFS_CHECKS_DIR)/clocks 1.1

# INTERFACE SHEETS
OFS_FIGURES = $(OFS_CHECKS_DIR)/sheets/slow.tcl $(OFS_CHECKS_DIR)/sheets/fast.tcl
OFS_SHEET_DIR ?= doc
OFS_SHEET_RUN ?= make checks-ofs
OFS_SHEET_ENV = SHEET_RELEASE=1.1 SHEET_SUFFIX=_1p1 SHEET_TARGET="make interface-sheets-ofs" \
	SHEET_LAYOUT="the overflow status ECO layout ($(OFS_LAYOUT_DIR)/$(TOP).odb)"

sheet-figures-ofs:
	$(MAKE) --no-print-directory $(OFS_FIGURES) $(OFS_CHECK_VARS)

interface-sheets-ofs: sheet-figures-ofs
	@mkdir -p $(OFS_SHEET_DIR)
	$(OFS_SHEET_ENV) tclsh scripts/interface_sheet.tcl $(OFS_FIGURES) $(OFS_SHEET_DIR) $(SPREAD_LIMIT) "$(OFS_SHEET_RUN)"

# SHEETS OF BOTH RELEASES
# No PHY path changes in release 1.1, so every margin and spread of its sheets
# must lie within 5 ps of release 1.0.
SHEET_CHANGE_LIMIT_PS = 5
# $(call compare_sheets,DIR_OF_1.1_SHEETS)
compare_sheets = tclsh scripts/compare_sheets.tcl $(SHEET_CHANGE_LIMIT_PS) \
	doc/interface_sheet_p0.rst $(1)/interface_sheet_p0_1p1.rst doc/interface_sheet_p1.rst $(1)/interface_sheet_p1_1p1.rst

compare-sheets:
	$(call compare_sheets,$(OFS_SHEET_DIR))

# Sheets drawn from the same figures, once intact and once with one margin
# moved by 12 ps, which only the second comparison may fail on.
SHEET_CASE = $(OFS_CHECKS_DIR)/sheets/case

compare-sheets-case: sheet-figures-ofs
	@rm -rf $(SHEET_CASE) && mkdir -p $(SHEET_CASE)/intact $(SHEET_CASE)/planted
	cat $(OFS_CHECKS_DIR)/sheets/slow.tcl tests/cases/sheet_moved_margin.tcl > $(SHEET_CASE)/slow.tcl
	$(OFS_SHEET_ENV) tclsh scripts/interface_sheet.tcl $(OFS_FIGURES) $(SHEET_CASE)/intact \
		$(SPREAD_LIMIT) "make compare-sheets-case" > $(SHEET_CASE)/intact.log 2>&1
	$(OFS_SHEET_ENV) tclsh scripts/interface_sheet.tcl $(SHEET_CASE)/slow.tcl $(OFS_CHECKS_DIR)/sheets/fast.tcl $(SHEET_CASE)/planted \
		$(SPREAD_LIMIT) "make compare-sheets-case" > $(SHEET_CASE)/planted.log 2>&1
	-$(call compare_sheets,$(SHEET_CASE)/intact) > $(SHEET_CASE)/compare_intact.log
	@! grep -q '^FAIL: port 1 TX setup margin at the slow corner' $(SHEET_CASE)/compare_intact.log \
		|| { echo "compare-sheets-case: the intact sheets already differ on port 1 TX setup"; exit 1; }
	-$(call compare_sheets,$(SHEET_CASE)/planted) > $(SHEET_CASE)/compare_planted.log
	@$(call caught,$(SHEET_CASE)/compare_planted.log,^FAIL: port 1 TX setup margin at the slow corner)
