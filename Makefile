# TOP-LEVEL BUILD
SHELL := /bin/bash
TOP := mansard_ahci
CONFIG := signoff/$(TOP).toml

# OUTLINE
# One setting selects the outline. The specification's outline is the
# default and builds under build/. The compact derivative builds under
# build/compact, so that neither product writes on the other's results.
OUTLINE ?= specification
export OUTLINE
ifeq ($(OUTLINE),specification)
BUILD := build
else ifeq ($(OUTLINE),compact)
BUILD := build/compact
else
$(error OUTLINE is $(OUTLINE), not specification or compact)
endif

# PRODUCT
# The project's checks, views and interface sheets read the flow's own ECO
# layout at either outline. Each product commits its views and sheets under
# its own names.
PRODUCT_LAYOUT = $(ECO_BUILD)
PRODUCT_TIMING = $(ECO_TIMING)
ifeq ($(OUTLINE),compact)
FLOW_SIGNOFF_CONFIG = signoff/$(TOP)_compact.toml
PRODUCT_VIEWS = views/compact
PRODUCT_SHEET_SUFFIX = _compact
PRODUCT_RELEASE = compact derivative 1.0
PRODUCT_SIGNOFF_RUN = make signoff-compact
else
FLOW_SIGNOFF_CONFIG = signoff/$(TOP).toml
PRODUCT_VIEWS = views
PRODUCT_SHEET_SUFFIX =
PRODUCT_RELEASE =
PRODUCT_SIGNOFF_RUN = make signoff
endif
JOBS ?= 8

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: all ci lint function early signoff clean

all: place

-include tools/tools.mk
-include mk/flow.mk
-include mk/checks.mk
-include mk/views.mk
-include mk/pictures.mk
-include models/model.mk
-include tb/Makefile.inc
-include mk/gating.mk
-include mk/mutants.mk
-include mk/unit.mk
-include mk/releases.mk
-include mk/gds_xor.mk
-include mk/compact.mk
-include mk/system.mk

# KIT MODELS
KIT_VERILOG := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_MODELS := \
  $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v \
  $(KIT_VERILOG)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $(KIT_VERILOG)/sg13g2_stdcell/verilog/sg13g2_stdcell.v

# LINT
lint:
	verilator --lint-only -Wall -Wno-fatal --top-module $(TOP) $(KIT_MODELS) $(RTL_FILES) 2>&1 | grep -v -e '^ ' -e 'sg13g2_s' | grep -E '^%(Error|Warning)' ; test $${PIPESTATUS[0]} -eq 0

# FUNCTION: lock, design rules, bench, mutants
function:
	signoff run $(CONFIG) --only lock,design,bench,mutants --out $(BUILD)/signoff/function -j $(JOBS)

# CONTINUOUS INTEGRATION
ci:
	bash scripts/ci.sh

clean:
	rm -rf $(BUILD)/*
