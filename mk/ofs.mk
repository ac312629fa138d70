# RELEASE 1.1: OVERFLOW STATUS ECO
# The release's sources stay as they are. The patches of eco/ go onto a copy,
# which synthesis and the bench read.
OFS = build/ofs
OFS_SRC = $(OFS)/src
OFS_PATCHES = $(sort $(wildcard eco/ofs_*.patch))
OFS_RTL_FILES = $(RTL_FILES:%=$(OFS_SRC)/%)
OFS_SYNTH = $(OFS)/synth
OFS_NETLIST = $(OFS_SYNTH)/$(TOP).v

.PHONY: ofs-sources ofs-synth

$(eval $(call content_stamp,$(OFS)/sources.sha,$(RTL_FILES) $(BENCH_FILES) $(wildcard tb/*.svh) $(OFS_PATCHES)))

ofs-sources: $(OFS_SRC)/applied

$(OFS_SRC)/applied: $(OFS)/sources.sha
	rm -rf $(OFS_SRC) && mkdir -p $(OFS_SRC)
	cp -r rtl tb model $(OFS_SRC)/
	for patch in $(OFS_PATCHES); do patch -s -d $(OFS_SRC) -p1 < $$patch || exit 1; done
	touch $@

$(OFS_RTL_FILES): $(OFS_SRC)/applied ;

# SYNTHESIS OF THE PATCHED RTL
ofs-synth: $(OFS_NETLIST)

# Each step below reruns when the content of its inputs changes.
$(eval $(call content_stamp,$(OFS)/rtl.sha,$(OFS_RTL_FILES) tools/synth.tcl $(FLOW_SDC)))
$(OFS)/rtl.sha: $(OFS_SRC)/applied

$(OFS_NETLIST): $(OFS)/rtl.sha
	@mkdir -p $(OFS_SYNTH)
	$(call synthesize,$(OFS_SYNTH),constraints/func.sdc,$(OFS_RTL_FILES))
	@$(call synth_summary,$(OFS_SYNTH))

# NEXT-STATE CONES
# The registers that the patch changes are listed in eco/; the equivalence
# of the ECO netlist with the patched netlist shows that no other changed.
OFS_CONE = $(OFS)/cone.tcl

$(eval $(call content_stamp,$(OFS)/cone.sha,$(OFS_NETLIST) flow/ofs_cone.tcl eco/ofs_registers.txt))
$(OFS)/cone.sha: $(OFS_NETLIST)

$(OFS_CONE): $(OFS)/cone.sha
	LEF_FILES="$(LEF_FILES)" LIB_FILES="$(SLOW_LIBS)" PATCHED_NETLIST=$(CURDIR)/$(OFS_NETLIST) TOP=$(TOP) \
	ECO_REGISTERS=eco/ofs_registers.txt CONE_FILE=$(CURDIR)/$@ \
	$(call pnr_script,flow/ofs_cone.tcl,$(OFS)/cone.log)
	@grep '^Cone:' $(OFS)/cone.log

# LAYOUT ECO
# It starts from the sign-off database of release 1.0.
OFS_RELEASE_DB = build/flow/eco/$(TOP).odb
OFS_PATCHED = $(OFS)/patched
OFS_ECO = $(OFS)/eco
include flow/ofs_settings.mk

.PHONY: eco-ofs
$(eval $(call content_stamp,$(OFS)/eco.sha,$(OFS_RELEASE_DB) $(OFS_CONE) flow/ofs_eco.tcl flow/ofs_spares.tcl \
	flow/route_layers.tcl flow/layer_rc.tcl flow/ofs_settings.mk))
$(OFS)/eco.sha: $(OFS_RELEASE_DB) $(OFS_CONE)

$(OFS_PATCHED)/$(TOP).def: $(OFS)/eco.sha
	@mkdir -p $(OFS_PATCHED)
	ECO_INPUT_DB=$(OFS_RELEASE_DB) CONE_FILE=$(CURDIR)/$(OFS_CONE) LIB_FILES="$(SLOW_LIBS)" SDC_FILE=$(CURDIR)/constraints/func.sdc \
	PLATFORM_DIR=$(PLATFORM_DIR) FANOUT_LIMIT=8 SLEW_MARGIN=$(SLEW_MARGIN) CAP_MARGIN=$(CAP_MARGIN) FLOW_DIR=$(CURDIR)/flow SPARE_SCRIPT=$(CURDIR)/flow/ofs_spares.tcl $(SPARE_SETTINGS) FILL_CELLS="$(ECO_FILL_CELLS)" \
	ECO_DIR=$(CURDIR)/$(OFS_PATCHED) ECO_OUTPUT_DB=$(CURDIR)/$(OFS_PATCHED)/$(TOP).odb ECO_DEF=$(CURDIR)/$@ \
	$(call pnr_script,flow/ofs_eco.tcl,$(OFS_PATCHED)/eco.log)
	@grep -E '^(ECO|FAIL)' $(OFS_PATCHED)/eco.log | grep -v '^ECO: changed' || true

$(CURDIR)/$(OFS_PATCHED)/$(TOP).odb: $(OFS_PATCHED)/$(TOP).def ;

# The release's repair by analysis then runs on the patched layout, in a
# folder of its own.
eco-ofs: $(OFS_PATCHED)/$(TOP).def
	$(MAKE) --no-print-directory $(OFS_ECO)/$(TOP).gds $(OFS_ECO)/$(TOP).spef \
		ECO_INPUT_DB=$(CURDIR)/$(OFS_PATCHED)/$(TOP).odb ECO_BUILD=$(OFS_ECO)

# DESIGN DESCRIPTION OF RELEASE 1.1
OFS_BENCH_RUNS = overflow
OFS_DESIGN = $(OFS)/design.json

$(OFS_DESIGN): design.json scripts/patched_design.py $(OFS_SRC)/applied
	python3 scripts/patched_design.py design.json $(OFS_SRC) $@ $(OFS_BENCH_RUNS)

# SIGN-OFF OF RELEASE 1.1
OFS_CONFIG = signoff/$(TOP)_ofs.toml

signoff-1.1: eco-ofs $(OFS_DESIGN)
	$(MAKE) --no-print-directory checks-ofs views-ofs check-views-ofs OFS_SHEET_RUN="make signoff"; status=$$?; \
	signoff run $(OFS_CONFIG) --out build/signoff/ofs -j $(JOBS) $(SIGNOFF_ARGS) || status=1; \
	exit $$status

# RUN RECORD FIGURES
# What the ECO changed against release 1.0, the worst paths through the new
# logic, and a picture of the new cells.
.PHONY: ofs-record
ofs-record: $(OFS_ECO)/layout_changes.txt $(OFS_ECO)/timing/tables $(OFS_ECO)/paths_func_slow.log $(OFS_ECO)/paths_func_fast.log runs/eco_ofs.png runs/eco_ofs_moved_nets.txt

$(OFS_ECO)/layout_changes.txt: $(OFS_ECO)/$(TOP).def scripts/compare_layouts.py
	python3 scripts/compare_layouts.py build/flow/eco/$(TOP).def $< $(OFS_PATCHED)/touched_nets.txt $(OFS_ECO)

$(OFS_ECO)/timing/tables: $(OFS_ECO)/$(TOP).def
	$(MAKE) --no-print-directory $(CURDIR)/$@ ECO_INPUT_DB=$(CURDIR)/$(OFS_PATCHED)/$(TOP).odb ECO_BUILD=$(OFS_ECO)

$(OFS_ECO)/paths_func_%.log: $(OFS_ECO)/timing/tables flow/ofs_paths.tcl
	MODE=func CORNER=$* TIMING_DEF=$(OFS_ECO)/$(TOP).def LEF_FILES="$(LEF_FILES)" TIMING_SPEF=$(OFS_ECO)/timing/$*.spef \
	SDC_FILE=$(CURDIR)/constraints/func.sdc LIB_FILES="$(call corner_libs,$*)" \
	$(TIMER) -log $@ flow/ofs_paths.tcl > /dev/null 2>&1 || { tail -20 $@; exit 1; }
	@grep -E '^(FAIL|Paths|Startpoint|Endpoint)|slack' $@

runs/eco_ofs.png: $(OFS_ECO)/$(TOP).def scripts/eco_picture.py
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(LEF_FILES)" BEFORE_DEF=build/flow/eco/$(TOP).def AFTER_DEF=$< PICTURE_PNG=$@ \
	klayout -z -nc -rx -r scripts/eco_picture.py

# Every net that the ECO did not route again but whose wiring changed, for
# the run record.
runs/eco_ofs_moved_nets.txt: $(OFS_ECO)/layout_changes.txt
	{ echo "# Written by make $@ from scripts/compare_layouts.py: nets of release 1.1 whose wiring differs from release 1.0 although the ECO did not reroute them"; \
	  awk -F'\t' '$$1 == "other net changed" { print $$2 }' $<; } > $@
