# RELEASE 2.1: TX DELAY CELLS REMOVED AS AN ECO ON RELEASE 2.0
# The ECO starts from the sign-off layout of release 2.0 as make release-2.0
# rebuilds it from its own commit. It removes the cells that hold repair put
# on the TX paths, routes only the nets whose pins changed while every other
# net holds its wiring, and fills the sites left.
TX = $(BUILD)/tx
TX_ECO = $(TX)/eco
TX_TIMING = $(CURDIR)/$(TX_ECO)/timing
TX_EDIT = $(TX)/edit
TX_INPUT_DB = $(RELEASE_ODB_2.0)
TX_INPUT_DEF = $(RELEASE_DEF_2.0)
TX_INPUT_FLOW = $(RELEASE_BUILD)/2.0/build/flow
TX_SYNTH_NETLIST = $(RELEASE_BUILD)/2.0/build/synth/$(TOP).v
include flow/tx_settings.mk

.PHONY: eco-tx release-2.0-built

# Release 2.0 is rebuilt when its folder holds no finished build of its
# commit at the pinned thread count, or its DEF has another hash.
release-2.0-built:
	@if [ "$$(cat $(RELEASE_BUILD)/2.0.done 2>/dev/null)" = "$(RELEASE_2.0_KEY)" ] && $(MAKE) --no-print-directory release-2.0-hash; then \
		echo "release 2.0: finished build of $(RELEASE_2.0_KEY) in $(RELEASE_BUILD)/2.0"; \
	else \
		$(MAKE) --no-print-directory release-2.0; \
	fi

$(TX_INPUT_DB) $(TX_INPUT_DEF) $(TX_SYNTH_NETLIST):
	$(MAKE) --no-print-directory release-2.0-built

$(eval $(call content_stamp,$(TX)/edit.sha,$(TX_INPUT_DB) $(TX_INPUT_DEF) flow/tx_edit.tcl flow/tx_route.tcl \
	flow/tx_finish.tcl flow/route_layers.tcl scripts/splice_nets.py scripts/touched_violations.tcl flow/tx_settings.mk))
$(TX)/edit.sha: $(TX_INPUT_DB) $(TX_INPUT_DEF)

# EDIT AND HELD ROUTE
$(TX_ECO)/$(TOP).def: $(TX)/edit.sha
	@rm -rf $(TX_EDIT) $(TX_ECO) && mkdir -p $(TX_EDIT) $(TX_ECO)
	TX_INPUT_DB=$(CURDIR)/$(TX_INPUT_DB) TX_DIR=$(CURDIR)/$(TX_EDIT) FILL_CELLS="$(ECO_FILL_CELLS)" \
	$(call pnr_script,flow/tx_edit.tcl,$(TX_EDIT)/edit.log)
	@grep -E '^TX edit' $(TX_EDIT)/edit.log
	LEF_FILES="$(LEF_FILES)" EDIT_DEF=$(CURDIR)/$(TX_EDIT)/edit.def TOUCHED_NETS=$(CURDIR)/$(TX_EDIT)/touched_nets.txt \
	FLOW_DIR=$(CURDIR)/flow TOP_LAYER=$(TX_TOP_LAYER) ECO_DIR=$(CURDIR)/$(TX_EDIT) ROUTED_DEF=$(CURDIR)/$(TX_EDIT)/routed.def \
	$(call pnr_script,flow/tx_route.tcl,$(TX_EDIT)/route.log)
	@grep '^ECO' $(TX_EDIT)/route.log
	tclsh scripts/touched_violations.tcl $(TX_EDIT)/route_drc.rpt $(TX_EDIT)/touched_nets.txt
	python3 scripts/splice_nets.py $(TX_EDIT)/edit.def $(TX_EDIT)/routed.def $(TX_EDIT)/touched_nets.txt $@
	cp $(TX_EDIT)/touched_nets.txt $(TX_EDIT)/removed_cells.txt $(TX_EDIT)/paths.txt $(TX_ECO)/
	LEF_FILES="$(LEF_FILES)" ECO_DEF=$(CURDIR)/$@ DONT_TOUCH=$(CURDIR)/$(TX_EDIT)/dont_touch.txt ECO_DIR=$(CURDIR)/$(TX_ECO) \
	ECO_OUTPUT_DB=$(CURDIR)/$(TX_ECO)/$(TOP).odb ECO_NETLIST=$(CURDIR)/$(TX_ECO)/$(TOP).v \
	$(call pnr_script,flow/tx_finish.tcl,$(TX_ECO)/finish.log)
	@grep '^ECO' $(TX_ECO)/finish.log
	python3 scripts/compare_layouts.py $(TX_INPUT_DEF) $@ $(TX_ECO)/touched_nets.txt $(TX_ECO)

$(CURDIR)/$(TX_ECO)/$(TOP).odb: $(TX_ECO)/$(TOP).def ;

# GDS, with the layer technology of the release 2.0 flow
TX_LEFS = $(TX_INPUT_FLOW)/objects/ihp-sg13g2/$(TOP)/base/klayout_tech.lef $(wordlist 2,4,$(LEF_FILES))
$(TX_ECO)/$(TOP).gds: $(TX_ECO)/$(TOP).def
	sed -e 's|<lef-files>.*</lef-files>|$(foreach lef,$(TX_LEFS),<lef-files>$(abspath $(lef))</lef-files>)|' \
		$(TX_INPUT_FLOW)/objects/ihp-sg13g2/$(TOP)/base/klayout.lyt > $(TX_ECO)/klayout.lyt
	GDS_ALLOW_EMPTY='$(ECO_GDS_EMPTY)' klayout -zz -rd design_name=$(TOP) -rd in_def=$(CURDIR)/$< -rd in_files="$(ECO_GDS_CELLS)" \
		-rd seal_file="" -rd out_file=$(CURDIR)/$@ -rd tech_file=$(CURDIR)/$(TX_ECO)/klayout.lyt \
		-rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(TX_ECO)/gds.log 2>&1 || { tail -20 $(TX_ECO)/gds.log; exit 1; }
	@! grep -m5 'not found in LEF' $(TX_ECO)/gds.log || { echo "FAIL: the merge lacks cells of the DEF"; rm -f $@; exit 1; }

# TIMING OF THE ECO LAYOUT
$(eval $(call timing_rules,$(TX_TIMING),$(CURDIR)/$(TX_ECO)/$(TOP).odb,$(TX_CORRELATE_WITH)))

$(TX_ECO)/$(TOP).spef: $(TX_TIMING)/nominal.spef
	cp $< $@

eco-tx: $(TX_ECO)/$(TOP).gds $(TX_ECO)/$(TOP).spef $(TX_TIMING)/tables

# The release 2.0 layout, whose TX paths still hold the delay cells, must
# fail the check on its cells and its setup margin.
.PHONY: check-tx-case
check-tx-case: $(TX_INPUT_DB)
	@mkdir -p $(TX_CHECK)
	-@$(MAKE) --no-print-directory check-tx TX_DB=$(CURDIR)/$(TX_INPUT_DB) TX_SPEF_DIR=$(CURDIR)/$(TX_INPUT_FLOW)/eco/timing \
		TX_CHECK=$(TX_CHECK)/case > $(TX_CHECK)/case.log 2>&1
	@$(call caught,$(TX_CHECK)/case.log,^FAIL: p1_tx_data\[15\] has 3 cells besides inverters)
	@$(call caught,$(TX_CHECK)/case.log,^FAIL: p1 TX setup margin 0.389 ns)

# Every TX pin of both ports timed before the ECO: on the layout of release
# 2.0 with its cells and extracted parasitics, and on the edited layout
# without them, its changed nets estimated from placement. The layout of
# release 2.1 follows with its own extraction.
TX_PATH_TIMING = $(TX)/paths
.PHONY: tx-paths
tx-paths: $(TX_ECO)/$(TOP).def $(TX_TIMING)/nominal.spef
	@mkdir -p $(TX_PATH_TIMING)
	-@$(MAKE) --no-print-directory check-tx TX_DB=$(CURDIR)/$(TX_INPUT_DB) TX_SPEF_DIR=$(CURDIR)/$(TX_INPUT_FLOW)/eco/timing \
		TX_CHECK=$(CURDIR)/$(TX_PATH_TIMING)/release_2.0 > $(TX_PATH_TIMING)/release_2.0.log 2>&1
	-@$(MAKE) --no-print-directory check-tx TX_DB=$(CURDIR)/$(TX_EDIT)/edit.odb TX_ESTIMATED=1 \
		TX_CHECK=$(CURDIR)/$(TX_PATH_TIMING)/edit > $(TX_PATH_TIMING)/edit.log 2>&1
	-@$(MAKE) --no-print-directory check-tx TX_CHECK=$(CURDIR)/$(TX_PATH_TIMING)/release_2.1 > $(TX_PATH_TIMING)/release_2.1.log 2>&1
	@for run in release_2.0 edit release_2.1; do echo "$$run:"; \
		grep -h -E '^(p[01] TX setup|TX check|FAIL: p[01] TX)' $(TX_PATH_TIMING)/$$run.log; done
	@{ echo "# Written by make tx-paths: every TX pin's setup and hold margin in ns, func mode, on the layout of"; \
	  echo "# release 2.0 with its cells, the edited layout before routing (placement estimates) and release 2.1"; \
	  printf '%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\n' pin 2.0_setup_slow 2.0_hold_fast edit_setup_slow edit_hold_fast \
		2.1_setup_slow 2.1_hold_slow 2.1_hold_fast cells_in_2.0; \
	  paste $(TX_PATH_TIMING)/release_2.0/slow.tsv $(TX_PATH_TIMING)/release_2.0/fast.tsv $(TX_PATH_TIMING)/edit/slow.tsv \
		$(TX_PATH_TIMING)/edit/fast.tsv $(TX_PATH_TIMING)/release_2.1/slow.tsv $(TX_PATH_TIMING)/release_2.1/fast.tsv \
	  | awk -F'\t' '{ if ($$2 != $$7 || $$2 != $$22) { print "FAIL: pins out of order"; exit 1 } \
		printf "%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\n", $$2, $$3, $$9, $$13, $$19, $$23, $$24, $$29, $$5 }'; \
	} > runs/tx_pins.tsv
	@! grep -q '^FAIL' runs/tx_pins.tsv

# FIGURES OUTSIDE THE TX PATHS
# The clock check, the interface figures and the final timing of release 2.1
# against those that the rebuild of release 2.0 left in its own folder.
COMPARE_LIMIT = 0.005
RELEASE_2.0_CHECKS = $(RELEASE_BUILD)/2.0/build/checks
# $(call release_figures,CLOCKS,SHEETS,TIMING), as three Tcl lists
release_figures = {$(1)/slow.log $(1)/fast.log} {$(2)/slow.tcl $(2)/fast.tcl} \
	{$(foreach table,$(TIMING_TABLES),$(3)/$(table))}
COMPARE_BEFORE = $(call release_figures,$(RELEASE_2.0_CHECKS)/clocks,$(RELEASE_2.0_CHECKS)/sheets,$(TX_INPUT_FLOW)/eco/timing)
COMPARE_AFTER = $(call release_figures,$(CHECKS_BUILD)/clocks,$(CHECKS_BUILD)/sheets,$(TX_TIMING))
COMPARE_CASE = $(CHECKS_BUILD)/compare_case

.PHONY: compare-2.0 compare-2.0-case
compare-2.0:
	@tclsh scripts/compare_releases.tcl $(COMPARE_LIMIT) '$(COMPARE_BEFORE)' '$(COMPARE_AFTER)'

# Release 2.0's figures against themselves with one RX hold margin 6 ps
# lower must fail.
compare-2.0-case:
	@mkdir -p $(COMPARE_CASE)
	awk '/^set margin\(p1,rx,hold\) / { $$3 = sprintf("%.3f", $$3 - 0.006) } { print }' $(RELEASE_2.0_CHECKS)/sheets/slow.tcl \
		> $(COMPARE_CASE)/slow.tcl
	cp $(RELEASE_2.0_CHECKS)/sheets/fast.tcl $(COMPARE_CASE)/
	-tclsh scripts/compare_releases.tcl $(COMPARE_LIMIT) '$(COMPARE_BEFORE)' \
		'$(call release_figures,$(RELEASE_2.0_CHECKS)/clocks,$(COMPARE_CASE),$(TX_INPUT_FLOW)/eco/timing)' > $(COMPARE_CASE)/case.log
	@$(call caught,$(COMPARE_CASE)/case.log,^FAIL: sheet slow margin p1 rx hold moved by -0.006 ns)

# SIGN-OFF OF RELEASE 2.1
# Release 2.0 is rebuilt and signed off from its own commit first. The
# project's checks then read the layout of release 2.1, and each runs even
# where another fails.
TX_CONFIG = signoff/$(TOP)_tx.toml
TX_PROJECT_CHECKS = scan-sim xcheck check-clocks interface-sheets check-views check-floorplan \
	constant-registers gating-report check-tx

.PHONY: signoff-2.1
signoff-2.1: release-2.0-built
	$(MAKE) --no-print-directory eco-tx views
	$(MAKE) -k --no-print-directory $(filter-out check-floorplan,$(TX_PROJECT_CHECKS)) NETLIST=$(CURDIR)/$(TX_ECO)/$(TOP).v \
		SYNTH_NETLIST=$(CURDIR)/$(TX_SYNTH_NETLIST) -o $(CURDIR)/$(TX_SYNTH_NETLIST) SHEET_RUN="make signoff" ; status=$$?; \
	$(MAKE) --no-print-directory check-floorplan $(TX_FLOORPLAN) || status=1; \
	$(MAKE) --no-print-directory compare-2.0 || status=1; \
	signoff run $(TX_CONFIG) --out $(TX_SIGNOFF) -j $(JOBS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory correlation-2.1 || status=1; \
	exit $$status

# The placed design of release 2.0, which the ECO leaves as it is, taken as
# it stands.
TX_FLOORPLAN = FLOW_BUILD=$(CURDIR)/$(TX_INPUT_FLOW) -o $(CURDIR)/$(TX_INPUT_FLOW)/placed.def

# Both timers' slacks on the worst endpoints of each mode and corner, after
# a whole sign-off run of release 2.1.
TX_SIGNOFF = $(BUILD)/signoff/tx
.PHONY: correlation-2.1
correlation-2.1:
	@test -d $(TX_SIGNOFF)/timing || { echo "correlation-2.1: no sign-off timing in $(TX_SIGNOFF)/timing"; exit 1; }
	rm -f $(TX_TIMING)/tables $(TIMING_TABLES:%=$(TX_TIMING)/%)
	$(MAKE) --no-print-directory $(TX_TIMING)/tables TX_CORRELATE_WITH=$(CURDIR)/$(TX_SIGNOFF)/timing
	cat $(TIMING_TABLES:%.tsv=$(TX_TIMING)/%.correlation) > $(TX_TIMING)/correlation.tsv
	@! grep -q '	\(apart\|unmatched\)$$' $(TX_TIMING)/correlation.tsv || { echo "correlation-2.1: endpoints apart by over $(CORRELATION_LIMIT) ns"; \
		grep '	\(apart\|unmatched\)$$' $(TX_TIMING)/correlation.tsv | head -20; exit 1; }

# The TX pins of port 1 and their cells, on the layouts of releases 2.0 and
# 2.1, one picture each
TX_PICTURE_AREA = 2620 25 2760 100
.PHONY: tx-pictures
tx-pictures: runs/tx_eco_2p0.png runs/tx_eco_2p1.png

runs/tx_eco_2p0.png runs/tx_eco_2p1.png: runs/tx_eco_%.png: flow/layout_picture.tcl $(TX_ECO)/$(TOP).def
	LEF_FILES="$(LEF_FILES)" LAYOUT_DEF=$(if $(filter 2p0,$*),$(TX_INPUT_DEF),$(TX_ECO)/$(TOP).def) LAYOUT_PNG=$(CURDIR)/$@ \
	LAYOUT_AREA="$(TX_PICTURE_AREA)" QT_QPA_PLATFORM=offscreen \
	openroad -no_splash -exit flow/layout_picture.tcl > $(TX_ECO)/picture_$*.log 2>&1 || { tail -20 $(TX_ECO)/picture_$*.log; exit 1; }

# The layout of release 2.1, which the TX ECO writes, is copied in the same
# way; its configuration names that layout's folder.
decks-layout-2.1: eco-tx
	rm -rf $(DECK_LAYOUT) && mkdir -p $(DECK_LAYOUT)
	cp $(TX_ECO)/$(TOP).def $(TX_ECO)/$(TOP).gds $(DECK_LAYOUT)/
	git describe --always --dirty > $(DECK_LAYOUT)/commit
