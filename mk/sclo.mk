# RELEASE 1.2: CAP.SCLO AS A METAL-ONLY ECO
# The patches of release 1.2 go onto a copy after those of release 1.1, so
# that the sources of both earlier releases stay as they are.
SCLO = build/sclo
SCLO_SRC = $(SCLO)/src
SCLO_PATCHES = $(sort $(wildcard eco/sclo_*.patch))
SCLO_RTL_FILES = $(RTL_FILES:%=$(SCLO_SRC)/%)
SCLO_SYNTH = $(SCLO)/synth
SCLO_NETLIST = $(SCLO_SYNTH)/$(TOP).v

.PHONY: sclo-sources sclo-synth

$(eval $(call content_stamp,$(SCLO)/sources.sha,$(RTL_FILES) $(BENCH_FILES) $(wildcard tb/*.svh) $(OFS_PATCHES) $(SCLO_PATCHES)))

sclo-sources: $(SCLO_SRC)/applied

$(SCLO_SRC)/applied: $(SCLO)/sources.sha
	rm -rf $(SCLO_SRC) && mkdir -p $(SCLO_SRC)
	cp -r rtl tb model $(SCLO_SRC)/
	for patch in $(OFS_PATCHES) $(SCLO_PATCHES); do patch -s -d $(SCLO_SRC) -p1 < $$patch || exit 1; done
	touch $@

$(SCLO_RTL_FILES): $(SCLO_SRC)/applied ;

# SYNTHESIS OF THE PATCHED RTL
# Sign-off's equivalence check and the proof of the edit read this netlist.
sclo-synth: $(SCLO_NETLIST)

$(eval $(call content_stamp,$(SCLO)/rtl.sha,$(SCLO_RTL_FILES) tools/synth.tcl $(FLOW_SDC)))
$(SCLO)/rtl.sha: $(SCLO_SRC)/applied

$(SCLO_NETLIST): $(SCLO)/rtl.sha
	@mkdir -p $(SCLO_SYNTH)
	$(call synthesize,$(SCLO_SYNTH),constraints/func.sdc,$(SCLO_RTL_FILES))
	@$(call synth_summary,$(SCLO_SYNTH))

# METAL-ONLY ECO
# It starts from the sign-off layout of release 1.1. Each try takes the next
# pair of spare gates in order of estimated wire, until the held route
# reaches their pins.
SCLO_RELEASE_DB = build/ofs/eco/$(TOP).odb
SCLO_RELEASE_DEF = build/ofs/eco/$(TOP).def
SCLO_EDIT = $(SCLO)/edit
SCLO_ECO = $(SCLO)/eco
include flow/sclo_settings.mk

.PHONY: eco-sclo
# The layout of release 1.1 comes from its own ECO, which a make of release
# 1.2 alone starts first.
ifneq ($(ECO_BUILD),$(OFS_ECO))
$(SCLO_RELEASE_DB) $(SCLO_RELEASE_DEF):
	$(MAKE) --no-print-directory eco-ofs
endif

$(eval $(call content_stamp,$(SCLO)/eco.sha,$(SCLO_RELEASE_DB) $(SCLO_RELEASE_DEF) flow/sclo_edit.tcl flow/sclo_route.tcl \
	flow/sclo_finish.tcl flow/route_layers.tcl scripts/splice_nets.py scripts/touched_violations.tcl flow/sclo_settings.mk))
$(SCLO)/eco.sha: $(SCLO_RELEASE_DB)

$(SCLO_ECO)/$(TOP).def: $(SCLO)/eco.sha
	@rm -rf $(SCLO_EDIT) $(SCLO_ECO) && mkdir -p $(SCLO_EDIT) $(SCLO_ECO)
	@for choice in $$(seq 0 $$(($(SCLO_SPARE_TRIES) - 1))); do \
	  dir=$(CURDIR)/$(SCLO_EDIT)/$$choice; mkdir -p $$dir; \
	  LIB_FILES="$(SLOW_LIBS)" ECO_INPUT_DB=$(SCLO_RELEASE_DB) $(SCLO_SETTINGS) SPARE_CHOICE=$$choice ECO_DIR=$$dir \
	  EDIT_DEF=$$dir/edit.def EDIT_NETLIST=$$dir/edit.v $(call pnr_run,flow/sclo_edit.tcl,$$dir/edit.log) \
	    || { tail -20 $$dir/edit.log; exit 1; }; \
	  grep '^ECO' $$dir/edit.log; \
	  if LEF_FILES="$(LEF_FILES)" EDIT_DEF=$$dir/edit.def TOUCHED_NETS=$$dir/touched_nets.txt FLOW_DIR=$(CURDIR)/flow \
	    $(SCLO_SETTINGS) ECO_DIR=$$dir ROUTED_DEF=$$dir/routed.def $(call pnr_run,flow/sclo_route.tcl,$$dir/route.log) \
	    && tclsh scripts/touched_violations.tcl $$dir/route_drc.rpt $$dir/touched_nets.txt > $$dir/violations.log; then \
	    grep '^ECO' $$dir/route.log; cat $$dir/violations.log; echo $$choice > $(SCLO_EDIT)/chosen; break; \
	  fi; \
	  test ! -s $$dir/violations.log || cat $$dir/violations.log; \
	  echo "ECO: try $$choice failed: $$(grep -m1 -E 'ERROR|^Error' $$dir/route.log | cut -c1-160)"; \
	done; \
	test -s $(SCLO_EDIT)/chosen || { echo "FAIL: no spare pair of $(SCLO_SPARE_TRIES) could be routed"; exit 1; }
	$(MAKE) --no-print-directory sclo-edit-proof
	dir=$(SCLO_EDIT)/$$(cat $(SCLO_EDIT)/chosen); \
	python3 scripts/splice_nets.py $$dir/edit.def $$dir/routed.def $$dir/touched_nets.txt $@ && \
	cp $$dir/touched_nets.txt $$dir/gates.txt $$dir/edit.v $(SCLO_ECO)/ && \
	LIB_FILES="$(SLOW_LIBS)" LEF_FILES="$(LEF_FILES)" ECO_DEF=$(CURDIR)/$@ DONT_TOUCH=$$dir/dont_touch.txt ECO_DIR=$(CURDIR)/$(SCLO_ECO) \
	ECO_OUTPUT_DB=$(CURDIR)/$(SCLO_ECO)/$(TOP).odb $(call pnr_script,flow/sclo_finish.tcl,$(SCLO_ECO)/finish.log)
	@grep '^ECO' $(SCLO_ECO)/finish.log
	python3 scripts/compare_layouts.py $(SCLO_RELEASE_DEF) $@ $(SCLO_ECO)/touched_nets.txt $(SCLO_ECO)

$(SCLO_ECO)/$(TOP).odb: $(SCLO_ECO)/$(TOP).def ;

# PROOF OF THE EDIT
# The netlist of the chosen edit, before its wiring is spliced in, against
# the synthesized netlist of the patched RTL.
SCLO_EQ = $(realpath build)/sclo_eq

.PHONY: sclo-edit-proof
sclo-edit-proof: $(SCLO_NETLIST)
	@test -s $(SCLO_EDIT)/chosen || { echo "sclo-edit-proof: no chosen edit in $(SCLO_EDIT)"; exit 1; }
	rm -rf $(SCLO_EQ) && mkdir -p $(SCLO_EQ)/in
	NETLIST_VERILOG=$(CURDIR)/$(SCLO_NETLIST) NETLIST_TOP=$(TOP) NETLIST=$(SCLO_EQ)/in/synth.v LIB_FILES="$(SLOW_LIBS)" \
	$(call pnr_script,flow/write_netlist.tcl,$(SCLO_EQ)/write_synth.log)
	cp $(SCLO_EDIT)/$$(cat $(SCLO_EDIT)/chosen)/edit.v $(SCLO_EQ)/in/placed.v
	$(call equivalence,$(SCLO_EQ),layout)

eco-sclo: $(SCLO_ECO)/$(TOP).gds $(SCLO_ECO)/$(TOP).spef

$(eval $(call gds_rule,$(SCLO_ECO)))

# TIMING OF THE ECO LAYOUT
SCLO_TIMING = $(CURDIR)/$(SCLO_ECO)/timing
$(eval $(call timing_rules,$(SCLO_TIMING),$(CURDIR)/$(SCLO_ECO)/$(TOP).odb,))

$(SCLO_ECO)/$(TOP).spef: $(SCLO_TIMING)/nominal.spef
	cp $< $@

# A scratch report with a short on a touched net must stop the try.
.PHONY: touched-violations-case
touched-violations-case:
	@test -s $(SCLO_ECO)/touched_nets.txt || { echo "touched-violations-case: no touched nets in $(SCLO_ECO)"; exit 1; }
	-tclsh scripts/touched_violations.tcl tests/cases/route_drc_touched.rpt $(SCLO_ECO)/touched_nets.txt > $(SCLO)/violations_case.log
	@$(call caught,$(SCLO)/violations_case.log,^FAIL: Short on sclo_reply_data_24)

# The same edit against the netlist of release 1.1, whose CAP bit 24 reads 0,
# must not prove.
SCLO_EQ_CASE = $(realpath build)/sclo_eq_case

.PHONY: sclo-edit-proof-case
sclo-edit-proof-case:
	@test -s $(SCLO_EDIT)/chosen || { echo "sclo-edit-proof-case: no chosen edit in $(SCLO_EDIT)"; exit 1; }
	rm -rf $(SCLO_EQ_CASE) && mkdir -p $(SCLO_EQ_CASE)/in
	NETLIST_VERILOG=$(CURDIR)/$(OFS_NETLIST) NETLIST_TOP=$(TOP) NETLIST=$(SCLO_EQ_CASE)/in/synth.v LIB_FILES="$(SLOW_LIBS)" \
	$(call pnr_script,flow/write_netlist.tcl,$(SCLO_EQ_CASE)/write_synth.log)
	cp $(SCLO_EDIT)/$$(cat $(SCLO_EDIT)/chosen)/edit.v $(SCLO_EQ_CASE)/in/placed.v
	-$(call equivalence,$(SCLO_EQ_CASE),layout)
	@$(call caught,$(SCLO_EQ_CASE)/layout.log,$(equivalence_failed))

# DESIGN DESCRIPTION OF RELEASE 1.2
SCLO_DESIGN = $(SCLO)/design.json

$(SCLO_DESIGN): design.json scripts/patched_design.py $(SCLO_SRC)/applied
	python3 scripts/patched_design.py design.json $(SCLO_SRC) $@ $(SCLO_BENCH_RUNS)
