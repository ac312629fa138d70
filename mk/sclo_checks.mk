# RELEASE 1.2 CHECKS
# The metal-only ECO must leave the wiring of every clock, scan enable, reset
# and PHY net as release 1.1 has it. The mask layers of both releases are
# listed side by side.
SCLO_CHECKS ?= build/sclo/checks

.PHONY: held-wiring held-wiring-case mask-layers mask-layers-case

# HELD WIRING
# The nets are listed from the database of release 1.1 with the functional
# constraints, then compared between two DEFs, pins and wiring alike.
HELD_DB ?= build/ofs/eco/$(TOP).odb
HELD_BEFORE_DEF ?= build/ofs/eco/$(TOP).def
HELD_AFTER_DEF ?= build/sclo/eco/$(TOP).def
HELD_CHECKS = $(abspath $(SCLO_CHECKS))/held_wiring
HELD_NETS = $(HELD_CHECKS)/held_nets.txt
held_wiring = python3 scripts/held_wiring.py $(HELD_NETS) $(1) $(2) > $(3)

$(eval $(call content_stamp,$(HELD_CHECKS)/nets.sha,$(HELD_DB) scripts/held_nets.tcl $(FLOW_SDC)))

# The walk over the netlist runs on one thread.
$(HELD_NETS): THREADS = 1
$(HELD_NETS): $(HELD_CHECKS)/nets.sha
	HELD_DB=$(abspath $(HELD_DB)) HELD_NETS=$@ LIB_FILES="$(SLOW_LIBS)" SDC_FILE=$(CURDIR)/constraints/func.sdc \
	$(call pnr_script,scripts/held_nets.tcl,$(HELD_CHECKS)/nets.log)
	@grep -E '^(Held nets|PHY cells|Scan enable|Reset pins)' $(HELD_CHECKS)/nets.log

held-wiring: $(HELD_NETS)
	@echo "Held wiring of $(HELD_AFTER_DEF) against $(HELD_BEFORE_DEF)"
	@$(call held_wiring,$(HELD_BEFORE_DEF),$(HELD_AFTER_DEF),$(HELD_CHECKS)/held_wiring.log); status=$$?; \
	grep '^FAIL' $(HELD_CHECKS)/held_wiring.log | head -100; grep '^Held wiring' $(HELD_CHECKS)/held_wiring.log; exit $$status

# The DEF of release 1.1 must pass against itself, and a copy of it with one
# segment of the core_clk root net moved by one track must fail on that net
# alone.
HELD_CASE = $(HELD_CHECKS)/case
HELD_CASE_NET = clknet_0_core_clk

held-wiring-case: $(HELD_NETS)
	@mkdir -p $(HELD_CASE)
	@$(call held_wiring,$(HELD_BEFORE_DEF),$(HELD_BEFORE_DEF),$(HELD_CASE)/intact.log) \
		|| { grep '^FAIL' $(HELD_CASE)/intact.log | head; echo "held-wiring-case: the intact DEF fails against itself"; exit 1; }
	python3 tests/cases/held_wiring_moved_clock.py $(HELD_BEFORE_DEF) $(HELD_CASE_NET) $(HELD_CASE)/moved.def
	-@$(call held_wiring,$(HELD_BEFORE_DEF),$(HELD_CASE)/moved.def,$(HELD_CASE)/moved.log)
	@test "$$(grep -c '^FAIL' $(HELD_CASE)/moved.log)" = 1 \
		|| { grep '^FAIL' $(HELD_CASE)/moved.log | head; echo "held-wiring-case: not exactly one net fails"; exit 1; }
	@$(call caught,$(HELD_CASE)/moved.log,^FAIL: clock net $(HELD_CASE_NET) wiring differs)

# MASK LAYERS
# Every GDS layer of both layouts, with the area of their difference.
MASK_BEFORE_GDS ?= build/ofs/eco/$(TOP).gds
MASK_AFTER_GDS ?= build/sclo/eco/$(TOP).gds
MASK_REPORT = build/sclo/mask_layers.txt
MASK_CHECKS = $(abspath $(SCLO_CHECKS))/mask_layers
MASK_THREADS = 4
mask_layers = LAYER_TABLE=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp BEFORE_GDS=$(1) AFTER_GDS=$(2) \
	MASK_THREADS=$(MASK_THREADS) $(PYTHON_EXE) scripts/mask_layers.py > $(3)

mask-layers:
	@mkdir -p $(dir $(MASK_REPORT))
	@$(call mask_layers,$(MASK_BEFORE_GDS),$(MASK_AFTER_GDS),$(MASK_REPORT)); status=$$?; cat $(MASK_REPORT); exit $$status

# A copy of the earlier GDS with one Metal3 box added must differ on Metal3
# alone.
mask-layers-case:
	@mkdir -p $(MASK_CHECKS)
	SOURCE_GDS=$(MASK_BEFORE_GDS) CASE_GDS=$(MASK_CHECKS)/added_shape.gds $(PYTHON_EXE) tests/cases/mask_layers_added_shape.py
	@$(call mask_layers,$(MASK_BEFORE_GDS),$(MASK_CHECKS)/added_shape.gds,$(MASK_CHECKS)/case.log) \
		|| { cat $(MASK_CHECKS)/case.log; exit 1; }
	@$(call caught,$(MASK_CHECKS)/case.log,^Mask layers: 1 of [0-9]* changed: Metal3.drawing (30/0))
