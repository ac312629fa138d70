TOP = mansard_ahci
THREADS ?= 8
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SIGNOFF_DIR = /opt/signoff
SLOW_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
	$(SRAM_DIR)/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
RTL_SOURCES ?= $(RTL_FILES)

SYNTH_BUILD = build/synth
FLOW_BUILD = $(CURDIR)/build/flow
SYNTH_NETLIST = $(CURDIR)/$(SYNTH_BUILD)/$(TOP).v
RESULTS = $(FLOW_BUILD)/results/ihp-sg13g2/$(TOP)/base
STAMPS = build/flow/stamps
PLACED_DEF = $(FLOW_BUILD)/placed.def

FLOW_SDC = constraints/func.sdc constraints/shift.sdc constraints/mansard_ahci.sdc
FLOORPLAN_SCRIPTS = flow/config.mk flow/scan_cells.tcl flow/floorplan.tcl flow/pins.tcl \
	flow/scan_replace.tcl flow/macros.tcl flow/regions.tcl flow/pdn.tcl flow/tracks.tcl
PLACE_SCRIPTS = flow/scan_stitch.tcl flow/place_repair.tcl
CTS_SCRIPTS = flow/backend.mk flow/scan_enable_tree.tcl flow/clock_trunk.tcl flow/clock_finish.tcl flow/clock_figures.tcl $(CTS_HOOKS)
GRT_SCRIPTS = flow/route_layers.tcl flow/global_route_finish.tcl
FINAL = build/flow/final
ECO_BUILD = build/flow/eco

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
	echo "source $(CURDIR)/constraints/func.sdc" > $(RESULTS)/1_2_yosys.sdc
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
	openroad -no_splash -exit flow/layout_picture.tcl > $(FLOW_BUILD)/picture.log 2>&1 || { tail -20 $(FLOW_BUILD)/picture.log; exit 1; }

# SIGN-OFF
# Slack and electrical checks between layouts, and the whole run with the
# project's own scripts after it.
slack: $(ECO_BUILD)/$(TOP).gds
	signoff run $(CONFIG) --only slack,electrical --out build/signoff/slack -j $(JOBS)

# The sign-off layout is the ECO's, written beside the frozen one; the
# project's checks read the same database.
signoff: $(ECO_BUILD)/$(TOP).gds
	signoff run $(CONFIG) --out build/signoff/full -j $(JOBS) $(SIGNOFF_ARGS); status=$$?; \
	$(MAKE) --no-print-directory scan-sim xcheck check-clocks interface-sheets \
		STITCHED_DB=$(CURDIR)/$(ECO_BUILD)/$(TOP).odb CLOCK_DB=$(CURDIR)/$(ECO_BUILD)/$(TOP).odb \
		SHEET_DB=$(CURDIR)/$(ECO_BUILD)/$(TOP).odb || status=1; \
	exit $$status

# FLOORPLAN CHECK
# The placed design against the floorplan and scan targets, then each planted
# fault of tests/cases, which the check must catch.
LEF_FILES = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(SRAM_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef $(SRAM_DIR)/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
FLOORPLAN_FAULTS = $(sort $(wildcard tests/cases/floorplan_*.tcl))
CHECK_FLOORPLAN = PLACED_DEF=$(PLACED_DEF) FLOW_CONFIG=flow/config.mk LEF_FILES="$(LEF_FILES)"

check-floorplan: $(PLACED_DEF)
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
EQ_REAL = $(realpath build)/eq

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

# EARLY SIGN-OFF
# Constraints, exceptions and taps on the placed design.
early: $(PLACED_DEF)
	signoff run signoff/$(TOP).toml --early $(PLACED_DEF)

# ECO
# Timing repair on the routed database, written beside the frozen layout.
FAST_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib \
	$(SRAM_DIR)/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib
ECO_FILL_CELLS = $(shell sed -n 's/^export FILL_CELLS = //p' flow/backend.mk)
ECO_LEFS = $(FLOW_BUILD)/objects/ihp-sg13g2/$(TOP)/base/klayout_tech.lef $(wordlist 2,4,$(LEF_FILES))
ECO_GDS_CELLS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds \
	$(SRAM_DIR)/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds $(SRAM_DIR)/gds/RM_IHPSG13_1P_64x64_c2_bm_bist.gds
ECO_GDS_EMPTY = $(shell sed -n 's/^export GDS_ALLOW_EMPTY = //p' $(PLATFORM_DIR)/config.mk)

.PHONY: eco
eco: $(ECO_BUILD)/$(TOP).gds

$(ECO_BUILD)/$(TOP).def: $(FINAL)/$(TOP).gds flow/eco.tcl flow/route_layers.tcl $(FLOW_SDC)
	@mkdir -p $(ECO_BUILD)
	ECO_INPUT_DB=$(RESULTS)/6_final.odb ECO_SPEF=$(RESULTS)/6_final.spef ECO_DIR=$(CURDIR)/$(ECO_BUILD) \
	ECO_OUTPUT_DB=$(CURDIR)/$(ECO_BUILD)/$(TOP).odb ECO_DEF=$(CURDIR)/$@ \
	SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" SIGNOFF_DIR=$(SIGNOFF_DIR) \
	FUNC_SDC=$(CURDIR)/constraints/func.sdc SHIFT_SDC=$(CURDIR)/constraints/shift.sdc FILL_CELLS="$(ECO_FILL_CELLS)" \
	RCX_RULES=$(PLATFORM_DIR)/rcx_patterns.rules \
	$(call pnr_script,flow/eco.tcl,$(ECO_BUILD)/eco.log)
	@grep -E '^TX hold: [0-9]+|^\[(ERROR|INFO DRT-0199)' $(ECO_BUILD)/eco.log || true

# The layout technology names its LEFs relative to the DEF, so the merge gets
# a copy that names them in full.
$(ECO_BUILD)/$(TOP).gds: $(ECO_BUILD)/$(TOP).def
	sed -e 's|<lef-files>.*</lef-files>|$(foreach lef,$(ECO_LEFS),<lef-files>$(lef)</lef-files>)|' \
		$(FLOW_BUILD)/objects/ihp-sg13g2/$(TOP)/base/klayout.lyt > $(ECO_BUILD)/klayout.lyt
	GDS_ALLOW_EMPTY='$(ECO_GDS_EMPTY)' klayout -zz -rd design_name=$(TOP) -rd in_def=$(CURDIR)/$< -rd in_files="$(ECO_GDS_CELLS)" \
		-rd seal_file="" -rd out_file=$(CURDIR)/$@ -rd tech_file=$(CURDIR)/$(ECO_BUILD)/klayout.lyt \
		-rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(ECO_BUILD)/gds.log 2>&1 || { tail -20 $(ECO_BUILD)/gds.log; exit 1; }

# HAND-OFF VIEWS
# The views are those of the ECO layout that sign-off reads.
# Timing views are written from a copy of the constraints without the input
# driving cells, because write_timing_model would count that cell of the
# slow library into every arc. One session writes each corner of each mode,
# since a view written with several corners loaded takes the slow corner's
# clock-to-output.
VIEWS = build/views
VIEW_MODES = func shift
VIEW_CORNERS = slow typ fast
VIEW_LIBS_slow = $(SLOW_LIBS)
VIEW_LIBS_typ = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
	$(SRAM_DIR)/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib
VIEW_LIBS_fast = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib \
	$(SRAM_DIR)/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib
VIEW_FILES = $(addprefix $(VIEWS)/$(TOP),.gds .lef .v .spef $(VIEW_MODES:%=_%.sdc)) \
	$(foreach mode,$(VIEW_MODES),$(VIEW_CORNERS:%=$(VIEWS)/$(TOP)_$(mode)_%.lib))
VIEW_FILL_CELLS = $(shell sed -n 's/^export FILL_CELLS = //p' flow/backend.mk)
VIEW_ENV = VIEW_DB=$(CURDIR)/$(ECO_BUILD)/$(TOP).odb VIEW_DIR=$(VIEWS) VIEW_TOP=$(TOP) SIGNOFF_DIR=$(SIGNOFF_DIR)

.PHONY: views
views: $(VIEW_FILES)
	@grep -c '^  PIN ' $(VIEWS)/$(TOP).lef | sed 's/^/LEF pins: /'
	@for lib in $(filter %.lib,$(VIEW_FILES)); do \
		echo "$$(basename $$lib): $$(grep -c 'pin *(' $$lib) pins, $$(grep -c 'timing *(' $$lib) arcs"; \
	done

$(VIEWS)/$(TOP).gds: $(ECO_BUILD)/$(TOP).gds
	@mkdir -p $(VIEWS)
	cp $< $@

$(VIEWS)/$(TOP).spef: $(ECO_BUILD)/$(TOP).gds
	@mkdir -p $(VIEWS)
	cp $(CURDIR)/$(ECO_BUILD)/$(TOP).spef $@

$(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).v &: $(ECO_BUILD)/$(TOP).gds flow/views.tcl
	@mkdir -p $(VIEWS)/work
	$(VIEW_ENV) VIEW_KIND=layout VIEW_LIBS="$(SLOW_LIBS)" FILL_CELLS="$(VIEW_FILL_CELLS)" \
	$(call pnr_view,flow/views.tcl,$(VIEWS)/work/layout.log)

$(VIEWS)/work/constraints/%.sdc: constraints/%.sdc
	@mkdir -p $(dir $@)
	sed '/^ *set_driving_cell/d' $< > $@

$(VIEWS)/$(TOP)_%.lib: $(ECO_BUILD)/$(TOP).gds flow/views.tcl $(FLOW_SDC:constraints/%=$(VIEWS)/work/constraints/%)
	$(VIEW_ENV) VIEW_KIND=timing VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) \
	VIEW_LIBS="$(VIEW_LIBS_$(word 2,$(subst _, ,$*)))" VIEW_SPEF=$(CURDIR)/$(ECO_BUILD)/$(TOP).spef \
	VIEW_SDC=$(VIEWS)/work/constraints/$(word 1,$(subst _, ,$*)).sdc \
	$(call pnr_view,flow/views.tcl,$(VIEWS)/work/$*.log)

$(VIEWS)/$(TOP)_%.sdc: $(VIEWS)/$(TOP)_%_slow.lib
	cp $(VIEWS)/work/$(TOP)_$*_slow.sdc $@
