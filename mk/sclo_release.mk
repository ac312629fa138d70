# RELEASE 1.2 CHECKS
# The checks of the earlier releases run again on the metal-only layout, with
# every result in folders of its own.
SCLO_LAYOUT_DIR ?= $(SCLO_ECO)
SCLO_DB = $(abspath $(SCLO_LAYOUT_DIR))/$(TOP).odb
SCLO_TIMING_DIR = $(abspath $(SCLO_LAYOUT_DIR))/timing
SCLO_CHECKS ?= $(SCLO)/checks
SCLO_CHECKS_DIR = $(abspath $(SCLO_CHECKS))
SCLO_CHECK_VARS = CHECKS_BUILD=$(SCLO_CHECKS_DIR) STITCHED_DB=$(SCLO_DB) CLOCK_DB=$(SCLO_DB) SHEET_DB=$(SCLO_DB) \
	CLOCK_SPEF_DIR=$(SCLO_TIMING_DIR) SHEET_SPEF_DIR=$(SCLO_TIMING_DIR)

.PHONY: checks-sclo scan-sclo xcheck-sclo clocks-sclo clocks-sclo-compare sheet-figures-sclo interface-sheets-sclo \
	compare-sheets-sclo

checks-sclo:
	@status=0; \
	for target in held-wiring scan-sclo xcheck-sclo clocks-sclo clocks-sclo-compare interface-sheets-sclo compare-sheets-sclo; do \
		echo "== $$target"; \
		$(MAKE) --no-print-directory $$target || { echo "checks-sclo: $$target failed"; status=1; }; \
	done; \
	exit $$status

# SCAN SHIFT
# The spare flops of release 1.1 stay on their chains.
scan-sclo:
	@test -s $(OFS_SPARE_LIST) || { echo "scan-sclo: no spare flop list in $(OFS_SPARE_LIST)"; exit 1; }
	SPARE_FLOPS='ofs_spare_*_flop' SPARE_CHAINS="$(OFS_SPARE_CHAINS)" SPARE_COUNT=$$(grep -c . $(OFS_SPARE_LIST)) \
	$(MAKE) --no-print-directory scan-sim $(SCLO_CHECK_VARS)
	@grep '^Chain' $(SCLO_CHECKS_DIR)/scan/chains.log

# UNKNOWN OUTPUTS AFTER RESET
xcheck-sclo: $(SCLO_SRC)/applied
	$(MAKE) --no-print-directory xcheck CHECKS_BUILD=$(SCLO_CHECKS_DIR) RTL_FILES="$(SCLO_RTL_FILES)"

# CLOCK ARRIVAL
# The limits are the specification's; the table sets release 1.1 beside 1.2.
clocks-sclo:
	$(MAKE) --no-print-directory check-clocks $(SCLO_CHECK_VARS)

clocks-sclo-compare:
	test -s $(OFS_CHECKS_DIR)/clocks/slow.log || $(MAKE) --no-print-directory clocks-ofs
	tclsh scripts/compare_clocks.tcl $(OFS_CHECKS_DIR)/clocks 1.1 $(SCLO_CHECKS_DIR)/clocks 1.2

# INTERFACE SHEETS
SCLO_FIGURES = $(SCLO_CHECKS_DIR)/sheets/slow.tcl $(SCLO_CHECKS_DIR)/sheets/fast.tcl
SCLO_SHEET_DIR ?= doc
SCLO_SHEET_RUN ?= make checks-sclo
SCLO_SHEET_ENV = SHEET_RELEASE=1.2 SHEET_SUFFIX=_1p2 SHEET_TARGET="make interface-sheets-sclo" \
	SHEET_LAYOUT="the metal-only ECO layout ($(SCLO_LAYOUT_DIR)/$(TOP).odb)"

sheet-figures-sclo:
	$(MAKE) --no-print-directory $(SCLO_FIGURES) $(SCLO_CHECK_VARS)

interface-sheets-sclo: sheet-figures-sclo
	@mkdir -p $(SCLO_SHEET_DIR)
	$(SCLO_SHEET_ENV) tclsh scripts/interface_sheet.tcl $(SCLO_FIGURES) $(SCLO_SHEET_DIR) $(SPREAD_LIMIT) "$(SCLO_SHEET_RUN)"

# No PHY path changes in release 1.2 either, so every margin and spread of its
# sheets must lie within 5 ps of release 1.1.
compare-sheets-sclo:
	tclsh scripts/compare_sheets.tcl $(SHEET_CHANGE_LIMIT_PS) \
		doc/interface_sheet_p0_1p1.rst $(SCLO_SHEET_DIR)/interface_sheet_p0_1p2.rst \
		doc/interface_sheet_p1_1p1.rst $(SCLO_SHEET_DIR)/interface_sheet_p1_1p2.rst

# HAND-OFF VIEWS OF RELEASE 1.2
# Read from the layout as make eco-sclo left it.
SCLO_VIEWS = $(SCLO)/views
SCLO_VIEW_TARGETS = views-sclo views-commit-sclo check-views-sclo check-views-case-sclo

.PHONY: $(SCLO_VIEW_TARGETS)

$(SCLO_VIEW_TARGETS):
	$(MAKE) --no-print-directory $(@:%-sclo=%) VIEW_LAYOUT=$(SCLO_ECO) VIEWS=$(SCLO_VIEWS) VIEW_COMMIT_DIR=views/1.2

# SIGN-OFF OF RELEASE 1.2
SCLO_CONFIG = signoff/$(TOP)_sclo.toml

.PHONY: signoff-1.2
signoff-1.2: eco-sclo $(SCLO_DESIGN)
	$(MAKE) --no-print-directory checks-sclo views-sclo check-views-sclo SCLO_SHEET_RUN="make signoff"; status=$$?; \
	signoff run $(SCLO_CONFIG) --out build/signoff/sclo -j $(JOBS) $(SIGNOFF_ARGS) || status=1; \
	exit $$status

# RUN RECORD FIGURES
# Timing tables of the layout, the worst paths through the new term, what
# the ECO changed against release 1.1 and a picture of it.
.PHONY: sclo-record
sclo-record: $(SCLO_TIMING)/tables $(SCLO_ECO)/paths_func_slow.log $(SCLO_ECO)/paths_func_fast.log runs/eco_sclo.png

$(SCLO_ECO)/paths_func_%.log: $(SCLO_TIMING)/tables flow/sclo_paths.tcl
	MODE=func CORNER=$* TIMING_DEF=$(SCLO_ECO)/$(TOP).def LEF_FILES="$(LEF_FILES)" TIMING_SPEF=$(SCLO_TIMING)/$*.spef \
	SDC_FILE=$(CURDIR)/constraints/func.sdc LIB_FILES="$(call corner_libs,$*)" GATES_FILE=$(SCLO_ECO)/gates.txt \
	$(TIMER) -log $@ flow/sclo_paths.tcl > /dev/null 2>&1 || { tail -20 $@; exit 1; }
	@grep -E '^(FAIL|Paths|Startpoint|Endpoint)|slack' $@

runs/eco_sclo.png: $(SCLO_ECO)/$(TOP).def scripts/sclo_picture.py
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(LEF_FILES)" BEFORE_DEF=$(SCLO_RELEASE_DEF) AFTER_DEF=$< PICTURE_PNG=$@ \
	TOUCHED_NETS=$(SCLO_ECO)/touched_nets.txt GATES_FILE=$(SCLO_ECO)/gates.txt klayout -z -nc -rx -r scripts/sclo_picture.py
