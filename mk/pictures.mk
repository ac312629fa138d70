# PLACEMENT PICTURE
# The placed cells of the sign-off layout by unit and by clock domain, at the
# scale of the routed picture. PLACEMENT_DEF=build/flow/placed.def draws the
# placement before the clock tree instead.
# KLayout runs with -z because text needs its Qt application, which -zz
# leaves out.
PLACEMENT_DEF ?= $(ECO_BUILD)/$(TOP).def

.PHONY: placement-picture
placement-picture: runs/placement.png

runs/placement.png: $(PLACEMENT_DEF) scripts/placement_picture.py
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(LEF_FILES)" PLACEMENT_DEF=$(PLACEMENT_DEF) PLACEMENT_PNG=$@ \
	klayout -z -nc -rx -r scripts/placement_picture.py
