TOP = mansard_ahci
THREADS ?= 8
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SIGNOFF_DIR = /opt/signoff
SLOW_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
	$(SRAM_DIR)/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
RTL_SOURCES ?= $(RTL_FILES)

SYNTH_BUILD = $(BUILD)/synth
FLOW_BUILD = $(CURDIR)/$(BUILD)/flow
SYNTH_NETLIST = $(CURDIR)/$(SYNTH_BUILD)/$(TOP).v
RESULTS = $(FLOW_BUILD)/results/ihp-sg13g2/$(TOP)/base
STAMPS = $(BUILD)/flow/stamps
PLACED_DEF = $(FLOW_BUILD)/placed.def

FLOW_SDC = constraints/func.sdc constraints/shift.sdc constraints/flow.sdc constraints/mansard_ahci.sdc
FLOORPLAN_SCRIPTS = flow/config.mk flow/layer_rc.tcl flow/scan_cells.tcl flow/floorplan.tcl flow/pins.tcl \
	flow/scan_replace.tcl flow/macros.tcl flow/regions.tcl flow/pdn.tcl flow/tracks.tcl
PLACE_SCRIPTS = flow/scan_stitch.tcl flow/spares.tcl flow/place_repair.tcl
CTS_SCRIPTS = flow/backend.mk flow/scan_enable_tree.tcl flow/clock_trunk.tcl flow/clock_finish.tcl flow/clock_figures.tcl $(CTS_HOOKS)
# The compact derivative's settings file joins every stamp whose stage reads
# a setting that it changes.
OUTLINE_SETTINGS = $(if $(filter compact,$(OUTLINE)),flow/compact.mk)
FLOORPLAN_SCRIPTS += $(OUTLINE_SETTINGS)
CTS_SCRIPTS += $(OUTLINE_SETTINGS)
GRT_SCRIPTS = flow/global_route_start.tcl flow/route_layers.tcl flow/macro_diodes.tcl flow/global_route_finish.tcl
FINAL = $(BUILD)/flow/final
ECO_BUILD = $(BUILD)/flow/eco

.PHONY: synth place cts grt route final picture slack eq early check-floorplan check-place-faults flow-stamps-force

# CONTENT STAMPS
# A stamp is rewritten only when the checksums of its inputs change, so that
# a stage reruns on a changed input and not on a touched one.
# $(call content_stamp,STAMP,FILES)
define content_stamp
$(1): flow-stamps-force
	@mkdir -p $$(dir $$@)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef
$(eval $(call content_stamp,$(STAMPS)/synth.sha,$(RTL_SOURCES) tools/synth.tcl $(FLOW_SDC)))
$(eval $(call content_stamp,$(STAMPS)/floorplan.sha,$(FLOORPLAN_SCRIPTS) $(FLOW_SDC)))
$(eval $(call content_stamp,$(STAMPS)/place.sha,$(PLACE_SCRIPTS)))
$(eval $(call content_stamp,$(STAMPS)/cts.sha,$(CTS_SCRIPTS) $(FLOW_SDC)))
$(eval $(call content_stamp,$(STAMPS)/grt.sha,$(GRT_SCRIPTS)))

# RESOLVED SETTINGS
# The readers outside the flow tool take the settings as flow/config.mk
# resolves them for the outline: one value by name, or the whole set in one
# file, which is rewritten only when its content changes.
flow_setting = $(shell MAKEFLAGS= $(MAKE) -s --no-print-directory -f flow/config.mk -f flow/print_settings.mk \
	print-setting SETTING=$(1) OUTLINE=$(OUTLINE))
FLOW_SETTINGS = $(CURDIR)/$(BUILD)/flow/settings.mk

$(FLOW_SETTINGS): flow-stamps-force
	@mkdir -p $(dir $@)
	@MAKEFLAGS= $(MAKE) -s --no-print-directory -f flow/config.mk -f flow/print_settings.mk print-settings OUTLINE=$(OUTLINE) > $@.new
	@grep -q '^export CORE_AREA = ' $@.new || { echo "no resolved settings in $@.new"; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# SYNTHESIS
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(STAMPS)/synth.sha
	@mkdir -p $(SYNTH_BUILD)
	$(call synthesize,$(SYNTH_BUILD),constraints/func.sdc,$(RTL_SOURCES))
	@$(call synth_summary,$(SYNTH_BUILD))
	@awk '$$1 ~ /^sg13g2_/ { cells++; if ($$1 !~ /^sg13g2_(buf|clkbuf|dlygate)/) logic++ } \
		END { printf "Synthesis: %d cells, %d logic cells without buffers\n", cells, logic }' $@

# FLOORPLAN
# The flow starts from the synthesized netlist and the functional constraints.
$(RESULTS)/2_floorplan.odb: $(SYNTH_NETLIST) $(STAMPS)/floorplan.sha
	@mkdir -p $(RESULTS)
	cp $(SYNTH_NETLIST) $(RESULTS)/1_2_yosys.v
	echo "source $(CURDIR)/constraints/flow.sdc" > $(RESULTS)/1_2_yosys.sdc
	$(call orfs,do-1_synth do-floorplan)

# PLACEMENT
place: $(PLACED_DEF)

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $(STAMPS)/place.sha
	$(call orfs,do-place)

$(PLACED_DEF): $(RESULTS)/3_place.odb flow/check_place.tcl
	PLACED_DB=$(RESULTS)/3_place.odb PLACED_DEF=$@ REPORT_DIR=$(FLOW_BUILD) PLATFORM_DIR=$(PLATFORM_DIR) \
	LIB_FILES="$(SLOW_LIBS)" SDC_FILE=$(CURDIR)/constraints/func.sdc \
	$(call pnr_script,flow/check_place.tcl,$(FLOW_BUILD)/check_place.log)
	@grep -E '^(Placed:|worst slack|tns)' $(FLOW_BUILD)/check_place.log

# CLOCK TREE
cts: $(RESULTS)/4_cts.odb

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(STAMPS)/cts.sha
	$(call orfs,do-cts)

# GLOBAL ROUTE
grt: $(RESULTS)/5_1_grt.odb

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(STAMPS)/grt.sha
	$(call orfs,do-5_1_grt)

# DETAILED ROUTE AND FILL
route: $(RESULTS)/5_route.odb

$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb
	$(call orfs,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

# FINAL LAYOUT
# Sign-off reads the final DEF and GDS from their own folder.
final: $(FINAL)/$(TOP).gds

$(FINAL)/$(TOP).gds: $(RESULTS)/5_route.odb
	$(call orfs,do-finish do-gds)
	@mkdir -p $(FINAL)
	cp $(RESULTS)/6_final.def $(FINAL)/$(TOP).def
	cp $(RESULTS)/6_final.gds $(FINAL)/$(TOP).gds

# LAYOUT PICTURE
picture: runs/layout.png

runs/layout.png: $(ECO_BUILD)/$(TOP).gds flow/layout_picture.tcl
	LEF_FILES="$(LEF_FILES)" LAYOUT_DEF=$(ECO_BUILD)/$(TOP).def LAYOUT_PNG=$(CURDIR)/$@ QT_QPA_PLATFORM=offscreen \
	openroad -no_splash -exit flow/layout_picture.tcl > $(ECO_BUILD)/picture.log 2>&1 || { tail -20 $(ECO_BUILD)/picture.log; exit 1; }

# SIGN-OFF
# Slack and electrical checks between layouts, and the whole run with the
# project's own scripts after it.
slack: eco
	signoff run $(CONFIG) --only slack,electrical --out $(BUILD)/signoff/slack -j $(JOBS)

# The flow's ECO layout, its views, every project check and the whole run.
# Each check runs even where another fails. Earlier releases are rebuilt
# from their own commits (mk/releases.mk).
PROJECT_CHECKS = scan-sim xcheck check-clocks interface-sheets check-views check-floorplan \
	constant-registers gating-report check-tx

signoff:
	$(MAKE) --no-print-directory eco eco-timing views
	$(MAKE) -k --no-print-directory $(PROJECT_CHECKS) NETLIST=$(RESULTS)/6_final.v \
		SHEET_RUN="$(PRODUCT_SIGNOFF_RUN)" ; status=$$?; \
	signoff run $(FLOW_SIGNOFF_CONFIG) --out $(BUILD)/signoff/full -j $(JOBS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory correlation || status=1; \
	exit $$status

# FLOORPLAN CHECK
# The placed design against the floorplan and scan targets, then each planted
# fault of tests/cases, which the check must catch.
LEF_FILES = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(SRAM_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef $(SRAM_DIR)/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
FLOORPLAN_FAULTS = $(sort $(wildcard tests/cases/floorplan_*.tcl))
CHECK_FLOORPLAN = PLACED_DEF=$(PLACED_DEF) FLOW_CONFIG=$(FLOW_SETTINGS) LEF_FILES="$(LEF_FILES)"

check-floorplan: $(PLACED_DEF) $(FLOW_SETTINGS)
	$(CHECK_FLOORPLAN) $(call pnr_script,scripts/check_floorplan.tcl,$(FLOW_BUILD)/check_floorplan.log)
	@grep -E '^(FAIL|ok|chain|Floorplan)' $(FLOW_BUILD)/check_floorplan.log
	@for fault in $(FLOORPLAN_FAULTS); do \
		log=$(FLOW_BUILD)/check_floorplan_$$(basename $$fault .tcl).log; \
		$(CHECK_FLOORPLAN) FAULT=$$fault $(call pnr_run,scripts/check_floorplan.tcl,$$log); \
		if grep -q 'Floorplan check failed' $$log; then \
			echo "$$fault: caught, $$(grep -m1 '^FAIL' $$log)"; \
		else \
			echo "$$fault: not caught"; exit 1; \
		fi; \
	done

# EQUIVALENCE
# The RTL against the synthesized netlist, guided by the stages of synthesis,
# then that netlist against the placed one. Both are taken without their scan
# outputs.
EQ_REAL = $(realpath build)$(patsubst build%,%,$(BUILD))/eq

eq: $(PLACED_DEF)
	rm -rf $(EQ_REAL) && mkdir -p $(EQ_REAL)/in
	NETLIST_DB=$(RESULTS)/1_synth.odb NETLIST=$(EQ_REAL)/in/synth.v LIB_FILES="$(SLOW_LIBS)" \
	$(call pnr_script,flow/write_netlist.tcl,$(EQ_REAL)/write_synth.log)
	NETLIST_DB=$(RESULTS)/3_place.odb NETLIST=$(EQ_REAL)/in/placed.v LIB_FILES="$(SLOW_LIBS)" \
	$(call pnr_script,flow/write_netlist.tcl,$(EQ_REAL)/write_placed.log)
	$(call reference,$(EQ_REAL)/in/ref.v,$(RTL_SOURCES))
	cp -r $(SYNTH_BUILD)/stages $(EQ_REAL)/in/stages
	$(call equivalence,$(EQ_REAL),rtl)
	$(call equivalence,$(EQ_REAL),layout)

# PLACEMENT CHECK FAULTS
# Each planted fault of tests/cases, which the placement check must catch.
PLACE_FAULTS = $(sort $(wildcard tests/cases/place_*.tcl))
PLACE_BAD_SDC = $(sort $(wildcard tests/cases/place_*.sdc))
CHECK_PLACE = PLACED_DB=$(RESULTS)/3_place.odb PLACED_DEF=$(PLACED_DEF) REPORT_DIR=$(FLOW_BUILD)/cases \
	PLATFORM_DIR=$(PLATFORM_DIR) LIB_FILES="$(SLOW_LIBS)"

check-place-faults: $(PLACED_DEF)
	@mkdir -p $(FLOW_BUILD)/cases
	@for fault in $(PLACE_FAULTS) $(PLACE_BAD_SDC); do \
		log=$(FLOW_BUILD)/cases/$$(basename $$fault).log; \
		case $$fault in \
			*.tcl) $(CHECK_PLACE) FAULT=$$fault SDC_FILE=constraints/func.sdc $(call pnr_run,flow/check_place.tcl,$$log) ;; \
			*.sdc) $(CHECK_PLACE) FAULT=/dev/null SDC_FILE=$$fault $(call pnr_run,flow/check_place.tcl,$$log) ;; \
		esac; \
		if grep -q 'Placement check failed' $$log; then \
			echo "$$fault: caught, $$(grep -m1 '^FAIL' $$log)"; \
		else \
			echo "$$fault: not caught"; exit 1; \
		fi; \
	done

# SPARE GROUPS CASE
# Settings that leave a port's link registers without a spare group must stop
# the first placement.
SPARE_CASE = $(FLOW_BUILD)/cases/spares

.PHONY: spares-case
spares-case: $(RESULTS)/3_place.odb
	rm -rf $(SPARE_CASE) && mkdir -p $(SPARE_CASE)/results/ihp-sg13g2/$(TOP)/base
	cp $(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.sdc $(SPARE_CASE)/results/ihp-sg13g2/$(TOP)/base/
	-$(call orfs_with,$(CURDIR)/tests/cases/spares_wide_macro_margin.mk,$(abspath $(SPARE_CASE)),do-3_1_place_gp_skip_io) \
		> $(SPARE_CASE)/case.log 2>&1
	@$(call caught,$(SPARE_CASE)/case.log,FLW-0933)

# OUTLINE CASE
# A die over the outline goal must stop the floorplan, since CI's early run
# judges no goals.
OUTLINE_CASE = $(FLOW_BUILD)/cases/outline

.PHONY: outline-case
outline-case: $(SYNTH_NETLIST)
	rm -rf $(OUTLINE_CASE) && mkdir -p $(OUTLINE_CASE)/results/ihp-sg13g2/$(TOP)/base
	cp $(SYNTH_NETLIST) $(OUTLINE_CASE)/results/ihp-sg13g2/$(TOP)/base/1_2_yosys.v
	echo "source $(CURDIR)/constraints/flow.sdc" > $(OUTLINE_CASE)/results/ihp-sg13g2/$(TOP)/base/1_2_yosys.sdc
	-$(call orfs_with,$(CURDIR)/tests/cases/outline_over_goal.mk,$(OUTLINE_CASE),do-1_synth do-floorplan) \
		> $(OUTLINE_CASE)/case.log 2>&1
	@$(call caught,$(OUTLINE_CASE)/case.log,FLW-0909)

# EARLY SIGN-OFF
# Constraints, exceptions and taps on the placed design.
early: $(PLACED_DEF)
	signoff run $(FLOW_SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff/early

# FINAL TIMING
# Extraction of a routed database, then one session per mode and corner with
# that corner's parasitics alone, as sign-off times it. The ECO reads the
# frozen layout's tables; the ECO layout's are compared with sign-off's
# endpoint slacks, where a whole sign-off run has left them.
TIMING_MODES = func shift
TIMING_CORNERS = slow fast
TIMING_TABLES = $(foreach mode,$(TIMING_MODES),$(TIMING_CORNERS:%=$(mode)_%.tsv))
ENDPOINT_COUNT = 20
CORRELATION_LIMIT = 0.025
SIGNOFF_TIMING = $(BUILD)/signoff/full/timing
corner_libs = $(if $(filter slow,$(1)),$(SLOW_LIBS),$(FAST_LIBS))
signoff_corner = $(if $(filter slow,$(1)),slow_1p08V_125C,fast_1p32V_m40C)

# The place-and-route tool's own extraction and timer read up to 0.11 ns of
# slack apart from sign-off's on the same layout (its database holds other
# cut resistances, and its timer takes a reference pin's late arrival for
# hold). OpenROAD extracts and times the final layout from its DEF instead,
# and agreed with sign-off within 5 ps on every listed endpoint.
EXTRACT = openroad -threads $(THREADS) -no_splash -exit
TIMER = openroad -threads 1 -no_splash -exit

# $(call timing_rules,DIR,DB,SIGNOFF_TSV_DIR), the DEF lying beside DB
define timing_rules
$(1)/nominal.spef: $(2) flow/extract.tcl
	@mkdir -p $(1)
	EXTRACT_DEF=$(basename $(2)).def EXTRACT_DIR=$(1) RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules LEF_FILES="$(LEF_FILES)" \
	$(EXTRACT) -log $(1)/extract.log flow/extract.tcl > /dev/null 2>&1 || { tail -20 $(1)/extract.log; exit 1; }

$(1)/%.tsv: $(1)/nominal.spef flow/final_timing.tcl $(FLOW_SDC)
	MODE=$$(word 1,$$(subst _, ,$$*)) CORNER=$$(word 2,$$(subst _, ,$$*)) TIMING_DEF=$(basename $(2)).def LEF_FILES="$(LEF_FILES)" \
	TIMING_SPEF=$(1)/$$(word 2,$$(subst _, ,$$*)).spef SDC_FILE=$(CURDIR)/constraints/$$(word 1,$$(subst _, ,$$*)).sdc \
	LIB_FILES="$$(call corner_libs,$$(word 2,$$(subst _, ,$$*)))" ENDPOINTS=$$@ ENDPOINT_COUNT=$(ENDPOINT_COUNT) \
	$(if $(3),SIGNOFF_TSV=$(3)/$$(word 1,$$(subst _, ,$$*))/$$(call signoff_corner,$$(word 2,$$(subst _, ,$$*)))/sta.tsv \
	CORRELATION=$(1)/$$*.correlation CORRELATION_LIMIT=$(CORRELATION_LIMIT)) \
	$(TIMER) -log $(1)/$$*.log flow/final_timing.tcl > /dev/null 2>&1 || { tail -20 $(1)/$$*.log; exit 1; }
	@grep -E '^(Timing|Design rules|Correlation)' $(1)/$$*.log

$(1)/tables: $(1)/nominal.spef flow/final_timing.tcl $(FLOW_SDC)
	$$(MAKE) --no-print-directory -j4 $(TIMING_TABLES:%=$(1)/%)
	touch $$@
endef
ECO_TIMING = $(CURDIR)/$(ECO_BUILD)/timing

# ECO
# Timing repair on the routed database, written beside the frozen layout.
FAST_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib \
	$(SRAM_DIR)/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib
ECO_FILL_CELLS := $(call flow_setting,FILL_CELLS)
ECO_LEFS = $(FLOW_BUILD)/objects/ihp-sg13g2/$(TOP)/base/klayout_tech.lef $(wordlist 2,4,$(LEF_FILES))
ECO_GDS_CELLS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
	$(SRAM_DIR)/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds $(SRAM_DIR)/gds/RM_IHPSG13_1P_64x64_c2_bm_bist.gds
ECO_GDS_EMPTY = $(shell sed -n 's/^export GDS_ALLOW_EMPTY = //p' $(PLATFORM_DIR)/config.mk)

# CLOCK BALANCE
# Clock pins move between nets of the routed, extracted trees; the stage and
# its settings are described in flow/backend.mk.
BALANCE_BUILD = $(BUILD)/flow/balance
BALANCE_BEFORE = $(CURDIR)/$(BALANCE_BUILD)/before
BALANCE_DB = $(CURDIR)/$(BALANCE_BUILD)/$(TOP).odb
BALANCE_SKEW := $(call flow_setting,BALANCE_SKEW)
BALANCE_MACRO_LEAD := $(call flow_setting,BALANCE_MACRO_LEAD)
BALANCE_PASSES := $(call flow_setting,BALANCE_PASSES)
BALANCE_CLOCKS := $(call flow_setting,BALANCE_CLOCKS)
BALANCE_DELAY_CELL := $(call flow_setting,BALANCE_DELAY_CELL)
BALANCE_REACH := $(call flow_setting,BALANCE_REACH)

$(BALANCE_BUILD)/$(TOP).def: $(RESULTS)/6_final.odb $(BALANCE_BEFORE)/nominal.spef flow/clock_balance.tcl flow/route_layers.tcl $(FLOW_SDC) \
		$(FLOW_SETTINGS)
	@mkdir -p $(BALANCE_BUILD)
	BALANCE_INPUT_DB=$(RESULTS)/6_final.odb BALANCE_SPEF=$(BALANCE_BEFORE)/slow.spef BALANCE_DIR=$(CURDIR)/$(BALANCE_BUILD) \
	BALANCE_OUTPUT_DB=$(BALANCE_DB) BALANCE_DEF=$(CURDIR)/$@ SLOW_LIBS="$(SLOW_LIBS)" FUNC_SDC=$(CURDIR)/constraints/func.sdc \
	BALANCE_SKEW=$(BALANCE_SKEW) BALANCE_MACRO_LEAD=$(BALANCE_MACRO_LEAD) BALANCE_PASSES=$(BALANCE_PASSES) \
	BALANCE_CLOCKS="$(BALANCE_CLOCKS)" BALANCE_DELAY_CELL=$(BALANCE_DELAY_CELL) BALANCE_REACH=$(BALANCE_REACH) FILL_CELLS="$(ECO_FILL_CELLS)" \
	FLOW_DIR=$(CURDIR)/flow PLATFORM_DIR=$(PLATFORM_DIR) \
	$(call pnr_script,flow/clock_balance.tcl,$(BALANCE_BUILD)/balance.log)
	@grep -E '^Balance' $(BALANCE_BUILD)/balance.log

$(BALANCE_DB): $(BALANCE_BUILD)/$(TOP).def ;

$(eval $(call timing_rules,$(BALANCE_BEFORE),$(RESULTS)/6_final.odb,))

ECO_INPUT_DB ?= $(BALANCE_DB)
ECO_BEFORE = $(CURDIR)/$(ECO_BUILD)/before
ECO_SETUP_MARGIN = 0.02
SLEW_MARGIN := $(call flow_setting,SLEW_MARGIN)
CAP_MARGIN := $(call flow_setting,CAP_MARGIN)
ECO_HOLD_MARGIN = 0.02

.PHONY: eco
eco: $(ECO_BUILD)/$(TOP).gds $(ECO_BUILD)/$(TOP).spef

$(RESULTS)/6_final.odb: $(FINAL)/$(TOP).gds ;

# A scan output buffer farther than this from its pin, in um, is sized up.
SCAN_OUT_REACH = 300

# The timing of the input layout selects what the ECO changes; with nothing
# below the margins it writes the layout out unchanged. The ECO runs in two
# rounds, each in a session of its own. The second reads the routed and
# extracted result of the first, since a repaired net can route far around
# a macro, where only Metal5 crosses, and break a limit that its estimate
# met (round 1 of commit 0b2b266 left four such slew violations).
ECO_ROUND1 = $(CURDIR)/$(ECO_BUILD)/round1
define eco_round
	@mkdir -p $(3)
	ECO_INPUT_DB=$(1) ECO_SPEF_DIR=$(2) ECO_DIR=$(3) ECO_ROUND=$(4) \
	ECO_TABLES="$(TIMING_TABLES:%=$(2)/%)" ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	ECO_OUTPUT_DB=$(3)/$(TOP).odb ECO_DEF=$(3)/$(TOP).def \
	SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" SIGNOFF_DIR=$(SIGNOFF_DIR) \
	FUNC_SDC=$(CURDIR)/constraints/func.sdc SHIFT_SDC=$(CURDIR)/constraints/shift.sdc FILL_CELLS="$(ECO_FILL_CELLS)" \
	SLEW_MARGIN=$(SLEW_MARGIN) CAP_MARGIN=$(CAP_MARGIN) SCAN_OUT_REACH=$(SCAN_OUT_REACH) \
	$(call pnr_script,flow/eco.tcl,$(3)/eco.log)
	@grep -E '^ECO: [^sch]|^\[(ERROR|INFO DRT-0199)' $(3)/eco.log || true
endef

$(ECO_ROUND1)/$(TOP).def: $(ECO_INPUT_DB) $(ECO_BEFORE)/tables flow/eco.tcl flow/route_layers.tcl $(FLOW_SDC) $(FLOW_SETTINGS)
	$(call eco_round,$(ECO_INPUT_DB),$(ECO_BEFORE),$(ECO_ROUND1),1)

$(ECO_ROUND1)/$(TOP).odb: $(ECO_ROUND1)/$(TOP).def ;

$(ECO_BUILD)/$(TOP).def: $(ECO_ROUND1)/$(TOP).odb $(ECO_ROUND1)/timing/tables flow/eco.tcl flow/route_layers.tcl $(FLOW_SDC) \
		$(FLOW_SETTINGS)
	$(call eco_round,$(ECO_ROUND1)/$(TOP).odb,$(ECO_ROUND1)/timing,$(CURDIR)/$(ECO_BUILD),2)

$(CURDIR)/$(ECO_BUILD)/$(TOP).odb: $(ECO_BUILD)/$(TOP).def ;

# The project's own checks read the parasitics beside the database.
$(ECO_BUILD)/$(TOP).spef: $(ECO_TIMING)/nominal.spef
	cp $< $@

# The layout technology names its LEFs relative to the DEF, so the merge gets
# a copy that names them in full.
$(ECO_BUILD)/$(TOP).gds: $(ECO_BUILD)/$(TOP).def
	sed -e 's|<lef-files>.*</lef-files>|$(foreach lef,$(ECO_LEFS),<lef-files>$(lef)</lef-files>)|' \
		$(FLOW_BUILD)/objects/ihp-sg13g2/$(TOP)/base/klayout.lyt > $(ECO_BUILD)/klayout.lyt
	GDS_ALLOW_EMPTY='$(ECO_GDS_EMPTY)' klayout -zz -rd design_name=$(TOP) -rd in_def=$(CURDIR)/$< -rd in_files="$(ECO_GDS_CELLS)" \
		-rd seal_file="" -rd out_file=$(CURDIR)/$@ -rd tech_file=$(CURDIR)/$(ECO_BUILD)/klayout.lyt \
		-rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(ECO_BUILD)/gds.log 2>&1 || { tail -20 $(ECO_BUILD)/gds.log; exit 1; }

$(eval $(call timing_rules,$(ECO_BEFORE),$(ECO_INPUT_DB),))
$(eval $(call timing_rules,$(ECO_ROUND1)/timing,$(ECO_ROUND1)/$(TOP).odb,))
$(eval $(call timing_rules,$(ECO_TIMING),$(CURDIR)/$(ECO_BUILD)/$(TOP).odb,$(CORRELATE_WITH)))

# TIMING OF THE ECO LAYOUT
# After a whole sign-off run of the ECO layout, both tools' slacks on the
# worst endpoints of each mode and corner.
.PHONY: eco-timing correlation
eco-timing: $(ECO_TIMING)/tables

correlation:
	@test -d $(SIGNOFF_TIMING) || { echo "correlation: no sign-off timing in $(SIGNOFF_TIMING)"; exit 1; }
	rm -f $(ECO_TIMING)/tables $(TIMING_TABLES:%=$(ECO_TIMING)/%)
	$(MAKE) --no-print-directory $(ECO_TIMING)/tables CORRELATE_WITH=$(CURDIR)/$(SIGNOFF_TIMING)
	cat $(TIMING_TABLES:%.tsv=$(ECO_TIMING)/%.correlation) > $(ECO_TIMING)/correlation.tsv
	@! grep -q '	\(apart\|unmatched\)$$' $(ECO_TIMING)/correlation.tsv || { echo "correlation: endpoints apart by over $(CORRELATION_LIMIT) ns"; \
		grep '	\(apart\|unmatched\)$$' $(ECO_TIMING)/correlation.tsv | head -20; exit 1; }

# CLOCK FIGURES
# Trunk, port branches, domain spread and each SRAM's early branch of the ECO
# layout at the slow corner.
.PHONY: clock-figures
clock-figures: $(ECO_TIMING)/nominal.spef
	FLOW_DIR=$(CURDIR)/flow CLOCK_DB=$(CURDIR)/$(ECO_BUILD)/$(TOP).odb CLOCK_SPEF=$(ECO_TIMING)/slow.spef \
	SDC_FILE=$(CURDIR)/constraints/func.sdc LIB_FILES="$(SLOW_LIBS)" \
	$(call pnr_script,flow/clock_report.tcl,$(ECO_BUILD)/clock_figures.log)
	@grep '^Clock figures' $(ECO_BUILD)/clock_figures.log

# FULL DECKS
# The kit's extra DRC rules and a stricter antenna deck, run by hand on a
# copy of the sign-off layout, since the extra rules take over an hour on
# this die. The routine configuration keeps the extra rules out; this run
# reads a copy of it with them in.
DECKS = $(BUILD)/decks
DECK_LAYOUT ?= $(DECKS)/layout
DECK_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
DECK_CONFIG ?= $(CONFIG)
.PHONY: decks-layout drc-extra antenna-strict antenna-strict-case
decks-layout: eco
	rm -rf $(DECK_LAYOUT) && mkdir -p $(DECK_LAYOUT)
	cp $(ECO_BUILD)/$(TOP).def $(ECO_BUILD)/$(TOP).gds $(DECK_LAYOUT)/
	git describe --always --dirty > $(DECK_LAYOUT)/commit

# The deck setting stands in the design part of the configuration, which the
# copy includes in its own changed copy.
drc-extra:
	sed -e 's|^extra_rules = false|extra_rules = true|' signoff/$(TOP)_design.toml > $(DECK_LAYOUT)/$(TOP)_design_extra_rules.toml
	grep -q '^extra_rules = true' $(DECK_LAYOUT)/$(TOP)_design_extra_rules.toml
	sed -e 's|signoff/$(TOP)_design.toml|$(DECK_LAYOUT)/$(TOP)_design_extra_rules.toml|' \
		-e 's|"build/flow/eco/|"$(DECK_LAYOUT)/|' -e 's|"build/tx/eco/|"$(DECK_LAYOUT)/|' -e 's|"build/compact/flow/eco/|"$(DECK_LAYOUT)/|' \
		$(DECK_CONFIG) > $(DECK_LAYOUT)/$(TOP)_extra_rules.toml
	grep -q '$(DECK_LAYOUT)/$(TOP)_design_extra_rules.toml' $(DECK_LAYOUT)/$(TOP)_extra_rules.toml
	grep -q '^gds = "$(DECK_LAYOUT)/$(TOP).gds"' $(DECK_LAYOUT)/$(TOP)_extra_rules.toml
	signoff run $(DECK_LAYOUT)/$(TOP)_extra_rules.toml --only drc --out $(BUILD)/signoff/drc_extra_$(notdir $(DECK_LAYOUT)) -j $(JOBS)

# The kit's antenna deck counts a gate as protected by any driver that a
# higher metal joins; this copy counts only a diode, so that antennas on
# macro-edge nets, which the router's check cannot see, show.
antenna-strict:
	scripts/antenna_strict.sh $(DECK_DIR) $(DECK_LAYOUT)/$(TOP).gds $(TOP) $(DECK_LAYOUT)/antenna

# ECO CASE
# The ECO on a routed database with one driver downsized, in a folder of its
# own: it must find the miss by analysis and repair it.
ECO_CASE = $(BUILD)/flow/eco_case
.PHONY: eco-case
eco-case: $(ECO_BEFORE)/nominal.spef
	@mkdir -p $(ECO_CASE)
	INPUT_DB=$(ECO_INPUT_DB) INPUT_SPEF=$(ECO_BEFORE)/slow.spef OUTPUT_DB=$(CURDIR)/$(ECO_CASE)/planted.odb \
	LIB_FILES="$(SLOW_LIBS)" SDC_FILE=$(CURDIR)/constraints/func.sdc FAULT=$(CURDIR)/tests/cases/eco_downsized_driver.tcl FLOW_DIR=$(CURDIR)/flow \
	$(call pnr_script,scripts/plant_eco_fault.tcl,$(ECO_CASE)/plant.log)
	@grep '^Planted' $(ECO_CASE)/plant.log
	$(MAKE) --no-print-directory $(ECO_CASE)/eco/$(TOP).def ECO_INPUT_DB=$(CURDIR)/$(ECO_CASE)/planted.odb ECO_BUILD=$(ECO_CASE)/eco
	@grep -q '^ECO: round 1, [1-9][0-9]* cells new or resized' $(ECO_CASE)/eco/round1/eco.log || { echo "eco-case: the ECO changed nothing"; exit 1; }
	$(MAKE) --no-print-directory $(CURDIR)/$(ECO_CASE)/eco/timing/tables ECO_INPUT_DB=$(CURDIR)/$(ECO_CASE)/planted.odb ECO_BUILD=$(ECO_CASE)/eco

# A GDS with a long wire on one inverter's input must give markers.
antenna-strict-case:
	@mkdir -p $(DECKS)/antenna_case
	CELL_GDS=$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds CASE_GDS=$(DECKS)/antenna_case/case.gds \
		$(PYTHON_EXE) tests/cases/antenna_long_wire.py
	-scripts/antenna_strict.sh $(DECK_DIR) $(DECKS)/antenna_case/case.gds antenna_case $(DECKS)/antenna_case > $(DECKS)/antenna_case/case.log 2>&1
	@$(call caught,$(DECKS)/antenna_case/case.log,^antenna_strict: [1-9][0-9]* markers in total)
