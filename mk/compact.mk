# COMPACT DERIVATIVE
# The same design laid out anew by the flow in the smaller outline of
# flow/compact.mk. These targets run this makefile again with OUTLINE set,
# so that every build folder moves under build/compact.
COMPACT_MAKE = $(MAKE) --no-print-directory OUTLINE=compact

.PHONY: compact signoff-compact compact-views

compact:
	$(COMPACT_MAKE) eco eco-timing

compact-views:
	$(COMPACT_MAKE) views

signoff-compact:
	$(COMPACT_MAKE) signoff

# PICTURES
# The derivative's routed layout, and its gcells over their adjusted
# capacity after the last repair at global route.
COMPACT_CONGESTION = $(BUILD)/flow/reports/ihp-sg13g2/$(TOP)/base/congestion_post_recover_power.rpt
SRAM_LEFS = $(wordlist 3,4,$(LEF_FILES))

.PHONY: compact-pictures
compact-pictures:
	$(COMPACT_MAKE) runs/layout_compact.png runs/congestion_compact.png

runs/layout_compact.png: $(ECO_BUILD)/$(TOP).gds flow/layout_picture.tcl
	LEF_FILES="$(LEF_FILES)" LAYOUT_DEF=$(ECO_BUILD)/$(TOP).def LAYOUT_PNG=$(CURDIR)/$@ QT_QPA_PLATFORM=offscreen \
	openroad -no_splash -exit flow/layout_picture.tcl > $(ECO_BUILD)/picture.log 2>&1 || { tail -20 $(ECO_BUILD)/picture.log; exit 1; }

runs/congestion_compact.png: $(RESULTS)/5_1_grt.odb scripts/congestion_picture.py
	python3 scripts/congestion_picture.py $(RESULTS)/6_final.def $(COMPACT_CONGESTION) $@ $(SRAM_LEFS)
