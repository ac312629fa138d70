# SYSTEM MEASUREMENTS
# The tag switch sweep runs the block with the top-level testbench's models
# under a top of its own. TAG_SWITCH_RTL_DIR points it at another copy of the
# RTL, such as an earlier commit's, with its own build folder.
TAG_SWITCH_RTL_DIR ?= rtl
TAG_SWITCH_DIR ?= $(BUILD)/tag_switch
TAG_SWITCH_RTL := $(patsubst rtl/%,$(TAG_SWITCH_RTL_DIR)/%,$(RTL_FILES))
TAG_SWITCH_FILES := $(filter-out tb/$(BENCH_TOP).sv,$(BENCH_FILES)) tests/system/tag_switch_tb.sv

.PHONY: tag-switch-sweep

$(TAG_SWITCH_DIR)/Vtag_switch_tb: $(TAG_SWITCH_FILES) $(wildcard tb/*.svh) $(TAG_SWITCH_RTL)
	@mkdir -p $(TAG_SWITCH_DIR)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module tag_switch_tb -Itb \
	  --Mdir $(TAG_SWITCH_DIR) $(CELL_MODELS) $(SRAM_MODELS) $(TAG_SWITCH_RTL) $(TAG_SWITCH_FILES) \
	  > $(TAG_SWITCH_DIR)/build.log 2>&1 || { tail -20 $(TAG_SWITCH_DIR)/build.log; exit 1; }

# Every gap and case is printed first. The target then fails on a bench
# failure, on a case that fails, or while the worst switch of the sweep or
# of the cases is over the 8 cycles of the requirement.
tag-switch-sweep: $(TAG_SWITCH_DIR)/Vtag_switch_tb
	@set -o pipefail; $(TAG_SWITCH_DIR)/Vtag_switch_tb 2>&1 | tee $(TAG_SWITCH_DIR)/sweep.log
	@awk '$$1 == "BENCH" && $$2 == "FAIL" {failed = 1} \
	  $$1 == "PHASE" && $$3 == "FAIL" {failed = 1} \
	  $$1 == "FIGURE" && $$2 == "tag_switch_worst" {sweep = 1; if ($$3 > 8) failed = 1} \
	  $$1 == "FIGURE" && $$2 == "tag_switch_worst_cases" {cases = 1; if ($$3 > 8) failed = 1} \
	  END {exit !(sweep && cases && !failed)}' $(TAG_SWITCH_DIR)/sweep.log
