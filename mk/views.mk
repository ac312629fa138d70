# HAND-OFF VIEWS
# The views are those of the layout in VIEW_LAYOUT, by default the product's
# sign-off layout.
# Timing views are written from a copy of the constraints without the input
# driving cells, because write_timing_model would count that cell of the
# slow library into every arc. One session writes each corner of each mode,
# since a view written with several corners loaded takes the slow corner's
# clock-to-output.
VIEW_LAYOUT = $(PRODUCT_LAYOUT)
VIEWS = $(BUILD)/views
VIEW_WORK = $(VIEWS)/work
VIEW_MODES = func shift
VIEW_CORNERS = slow typ fast
VIEW_LIBS_slow = $(SLOW_LIBS)
VIEW_LIBS_typ = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	$(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
	$(SRAM_DIR)/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib
VIEW_LIBS_fast = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
	$(SRAM_DIR)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib \
	$(SRAM_DIR)/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib
VIEW_LIBRARIES = $(foreach mode,$(VIEW_MODES),$(VIEW_CORNERS:%=$(VIEWS)/$(TOP)_$(mode)_%.lib))
VIEW_FILES = $(addprefix $(VIEWS)/$(TOP),.gds .lef .v $(VIEW_CORNERS:%=_%.spef) $(VIEW_MODES:%=_%.sdc)) $(VIEW_LIBRARIES)
VIEW_FILL_CELLS = $(ECO_FILL_CELLS)
VIEW_CONSTRAINTS = $(FLOW_SDC:constraints/%=$(VIEW_WORK)/constraints/%) $(VIEW_WORK)/constraints/drivers.sdc
VIEW_ENV = VIEW_DB=$(CURDIR)/$(VIEW_LAYOUT)/$(TOP).odb VIEW_DIR=$(VIEWS) VIEW_TOP=$(TOP) SIGNOFF_DIR=$(SIGNOFF_DIR)

# The committed views, which sign-off compares with the ones built here.
COMMITTED_VIEWS = $(TOP).lef $(TOP)_func.sdc $(TOP)_shift.sdc \
	$(foreach mode,$(VIEW_MODES),$(TOP)_$(mode)_slow.lib $(TOP)_$(mode)_fast.lib)

.PHONY: views views-commit check-views check-views-case

views: $(VIEW_FILES)
	@grep -c '^  PIN ' $(VIEWS)/$(TOP).lef | sed 's/^/LEF pins: /'
	@for supply in VDD VSS; do \
		layers=$$(awk -v pin="PIN $$supply" '$$0 ~ "^  "pin"$$" { inside = 1 } inside && /LAYER/ { print $$2 } \
			inside && $$0 ~ "^  END " { exit }' $(VIEWS)/$(TOP).lef | sort -u | tr '\n' ' '); \
		echo "LEF $$supply pin layers: $$layers"; \
		test "$$layers" = "TopMetal1 " || { echo "FAIL: the $$supply pins are not on TopMetal1 alone"; exit 1; }; \
	done
	@! grep -q 'LAYER TopMetal2' $(VIEWS)/$(TOP).lef || { echo "FAIL: the abstract uses TopMetal2"; exit 1; }
	@echo "LEF TopMetal2: free"
	@for lib in $(VIEW_LIBRARIES); do \
		echo "$$(basename $$lib): $$(grep -c 'pin *(' $$lib) pins, $$(grep -c 'timing *(' $$lib) arcs"; \
	done

$(VIEWS)/$(TOP).gds: $(VIEW_LAYOUT)/$(TOP).gds
	@mkdir -p $(VIEWS)
	cp $< $@

# PARASITICS BY CORNER
# The layout is extracted once at nominal from its DEF, as sign-off extracts
# it, and each corner's copy rewrites only the *C_UNIT line: sign-off scales
# the capacitance by 1.12 at the slow corner and by 0.88 at the fast one. The
# views are then timed on the parasitics that sign-off uses at their corner.
CAPACITANCE_SCALE_slow = 1.12
CAPACITANCE_SCALE_typ = 1
CAPACITANCE_SCALE_fast = 0.88
VIEW_RCX_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

$(VIEW_WORK)/$(TOP)_nominal.spef: $(VIEW_LAYOUT)/$(TOP).gds flow/view_parasitics.tcl
	@mkdir -p $(VIEW_WORK)
	LEF_FILES="$(LEF_FILES)" VIEW_DEF=$(VIEW_LAYOUT)/$(TOP).def RCX_RULES=$(VIEW_RCX_RULES) VIEW_SPEF=$@.new \
	openroad -no_splash -no_init -threads 1 -exit flow/view_parasitics.tcl > $(VIEW_WORK)/parasitics.log 2>&1 \
		|| { tail -20 $(VIEW_WORK)/parasitics.log; exit 1; }
	mv $@.new $@

$(VIEWS)/$(TOP)_%.spef: $(VIEW_WORK)/$(TOP)_nominal.spef
	@head -30 $< | grep -qx '\*C_UNIT 1 PF' || { echo "$< has no *C_UNIT 1 PF line"; exit 1; }
	sed '0,/^\*C_UNIT 1 PF$$/s//*C_UNIT $(CAPACITANCE_SCALE_$*) PF/' $< > $@.new
	mv $@.new $@

# ABSTRACT AND NETLIST
$(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).v &: $(VIEW_LAYOUT)/$(TOP).gds flow/views.tcl
	@mkdir -p $(VIEW_WORK)
	$(VIEW_ENV) VIEW_KIND=layout VIEW_LIBS="$(SLOW_LIBS)" FILL_CELLS="$(VIEW_FILL_CELLS)" \
	$(call pnr_view,flow/views.tcl,$(VIEW_WORK)/layout.log)

# TIMING VIEWS
$(VIEW_WORK)/constraints/%.sdc: constraints/%.sdc
	@mkdir -p $(dir $@)
	sed '/^ *set_driving_cell/d' $< > $@

$(VIEW_WORK)/constraints/drivers.sdc: $(FLOW_SDC)
	@mkdir -p $(dir $@)
	grep -h '^ *set_driving_cell' $(FLOW_SDC) > $@

# $(call timing_view,MODE,CORNER)
define timing_view
$(VIEWS)/$(TOP)_$(1)_$(2).lib $(VIEW_WORK)/$(TOP)_$(1)_$(2).sdc $(VIEW_WORK)/$(TOP)_$(1)_$(2).arrival &: \
		$(VIEW_LAYOUT)/$(TOP).gds $(VIEWS)/$(TOP)_$(2).spef flow/views.tcl $(VIEW_CONSTRAINTS)
	$(VIEW_ENV) VIEW_KIND=timing VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_LIBS="$(VIEW_LIBS_$(2))" \
	VIEW_SPEF=$(CURDIR)/$(VIEWS)/$(TOP)_$(2).spef VIEW_SDC=$(VIEW_WORK)/constraints/$(1).sdc \
	VIEW_DRIVERS=$(VIEW_WORK)/constraints/drivers.sdc \
	$$(call pnr_view,flow/views.tcl,$(VIEW_WORK)/$(1)_$(2).log)
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call timing_view,$(mode),$(corner)))))

# One SDC for each mode, from the constraints that each corner's session wrote
# and the insertion to its budget reference registers.
$(VIEWS)/$(TOP)_%.sdc: flow/view_sdc.tcl \
		$(foreach corner,$(VIEW_CORNERS),$(VIEW_WORK)/$(TOP)_%_$(corner).sdc $(VIEW_WORK)/$(TOP)_%_$(corner).arrival)
	tclsh flow/view_sdc.tcl $@ $* $(foreach corner,$(VIEW_CORNERS),\
		$(corner) $(VIEW_WORK)/$(TOP)_$*_$(corner).sdc $(VIEW_WORK)/$(TOP)_$*_$(corner).arrival)

# COMMITTED VIEWS
# The abstract, the SDC of each mode and the slow and fast timing views are
# committed under the product's folder for the SoC team; this copies the
# built ones there.
VIEW_COMMIT_DIR = $(PRODUCT_VIEWS)

views-commit: $(addprefix $(VIEWS)/,$(COMMITTED_VIEWS))
	@mkdir -p $(VIEW_COMMIT_DIR)
	cp $^ $(VIEW_COMMIT_DIR)/

# VIEWS AGAINST FLAT TIMING
# Each slow and fast view is timed in a wrapper under its mode's SDC and
# compared pin by pin with flat timing of the sign-off layout at the same
# corner and mode. The typical views are written but not compared.
VIEW_CHECK = $(VIEWS)/check
VIEW_CHECK_CORNERS = slow fast
VIEW_CHECKS = $(foreach mode,$(VIEW_MODES),$(VIEW_CHECK_CORNERS:%=$(mode)_%))

# $(call view_check,MODE,CORNER,OUTPUT,FAULT): the view's session, which
# compares and writes OUTPUT.txt and OUTPUT.log
view_check = rm -f $(3).txt; CHECK_STEP=view MODE=$(1) CORNER=$(2) VIEW_LIB=$(VIEWS)/$(TOP)_$(1)_$(2).lib \
	VIEW_SDC=$(VIEWS)/$(TOP)_$(1).sdc VIEW_NETLIST=$(VIEWS)/$(TOP).v VIEW_TOP=$(TOP) \
	DRIVER_LIBS=$(firstword $(VIEW_LIBS_$(2))) DRIVERS=$(VIEW_WORK)/constraints/drivers.sdc \
	FIGURES=$(VIEW_CHECK)/flat_$(1)_$(2).tcl REPORT=$(3).txt FAULT=$(4) \
	$(call pnr_view,scripts/check_views.tcl,$(3).log)

# $(call view_comparison,MODE,CORNER)
define view_comparison
$(VIEW_CHECK)/flat_$(1)_$(2).tcl: $(VIEW_LAYOUT)/$(TOP).gds $(VIEWS)/$(TOP)_$(2).spef scripts/check_views.tcl $(FLOW_SDC)
	@mkdir -p $(VIEW_CHECK)
	CHECK_STEP=flat MODE=$(1) CORNER=$(2) LIB_FILES="$(VIEW_LIBS_$(2))" CHECK_DB=$(VIEW_LAYOUT)/$(TOP).odb \
	CHECK_SPEF=$(VIEWS)/$(TOP)_$(2).spef CHECK_SDC=constraints/$(1).sdc SIGNOFF_DIR=$(SIGNOFF_DIR) FIGURES=$$@ \
	$$(call pnr_view,scripts/check_views.tcl,$(VIEW_CHECK)/flat_$(1)_$(2).log)

$(VIEW_CHECK)/$(1)_$(2).log: $(VIEW_CHECK)/flat_$(1)_$(2).tcl $(VIEWS)/$(TOP)_$(1)_$(2).lib $(VIEWS)/$(TOP)_$(1).sdc \
		$(VIEWS)/$(TOP).v $(VIEW_WORK)/constraints/drivers.sdc
	-$$(call view_check,$(1),$(2),$(VIEW_CHECK)/$(1)_$(2),)
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CHECK_CORNERS),$(eval $(call view_comparison,$(mode),$(corner)))))

check-views: $(VIEW_CHECKS:%=$(VIEW_CHECK)/%.log)
	@status=0; \
	for check in $(VIEW_CHECKS); do \
		cat $(VIEW_CHECK)/$$check.txt 2>/dev/null; \
		grep '^FAIL' $(VIEW_CHECK)/$$check.log | head -20; \
		grep -h '^View check' $(VIEW_CHECK)/$$check.log \
			|| echo "$$check: the check did not finish, see $(VIEW_CHECK)/$$check.log"; \
		grep -q '^View check passed' $(VIEW_CHECK)/$$check.log || status=1; \
	done; \
	echo "The typical views are written but not compared."; \
	exit $$status

# The fast functional view stands in for the slow one, which must fail.
check-views-case: $(VIEW_CHECK)/flat_func_slow.tcl $(VIEWS)/$(TOP)_func_fast.lib $(VIEWS)/$(TOP)_func.sdc $(VIEWS)/$(TOP).v
	-@$(call view_check,func,slow,$(VIEW_CHECK)/case_wrong_corner,$(CURDIR)/tests/cases/views_wrong_corner.tcl)
	@$(call caught,$(VIEW_CHECK)/case_wrong_corner.log,^FAIL: .* differs by)

