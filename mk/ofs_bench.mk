# TESTBENCH OF RELEASE 1.1
# The bench is built from the patched copy of mk/ofs.mk, and runs the release
# runs and those of the ECO.
OFS_BENCH_DIR = $(OFS)/tb
OFS_RELEASE_BENCH_DIR = $(OFS)/tb_release
OFS_RUN_SECONDS = 300

# $(call ofs_bench_build,DIR,RTL): the patched bench and model around the given RTL
ofs_bench_build = mkdir -p $(1) && \
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module $(BENCH_TOP) -I$(OFS_SRC)/tb \
	  --Mdir $(1) $(CELL_MODELS) $(SRAM_MODELS) $(2) $(addprefix $(OFS_SRC)/,$(BENCH_FILES)) > $(1)/build.log 2>&1 \
	  || { tail -20 $(1)/build.log; exit 1; }

# $(call ofs_bench_run,DIR,RUN)
ofs_bench_run = timeout $(OFS_RUN_SECONDS) $(1)/V$(BENCH_TOP) +test=$(2) +period_ns=6.666 > $(1)/$(2).log 2>&1

.PHONY: bench-ofs bench-ofs-release

$(OFS_BENCH_DIR)/V$(BENCH_TOP): $(OFS_SRC)/applied
	@$(call ofs_bench_build,$(OFS_BENCH_DIR),$(OFS_RTL_FILES))

$(OFS_RELEASE_BENCH_DIR)/V$(BENCH_TOP): $(OFS_SRC)/applied $(RTL_FILES)
	@$(call ofs_bench_build,$(OFS_RELEASE_BENCH_DIR),$(RTL_FILES))

# Every run must pass, and the workload must meet the throughput and tag
# switch goals of the specification.
# $(call bench_goals,DIR,RUNS,RUN_MACRO): every run and the workload goals
bench_goals = status=0; \
	for run in $(2); do \
	  log=$(1)/$$run.log; \
	  $(call $(3),$(1),$$run); \
	  grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log || status=1; \
	  figures=$$(awk '$$1 == "FIGURE" {printf ", %s %s", $$2, $$3}' $$log); \
	  echo "$$run: $$(grep -m1 -E 'BENCH (PASS|FAIL)' $$log || echo no verdict)$$figures"; \
	done; \
	for goal in 'data_mbps >= 290' 'host_hold_dwords <= 0' 'tag_switch_cycles <= 8'; do \
	  set -- $$goal; \
	  awk -v name=$$1 -v bound=$$2 -v limit=$$3 ' \
	    $$1 == "FIGURE" && $$2 == name {found = 1; value = $$3} \
	    END { \
	      if (!found) {print "FAIL: workload prints no FIGURE " name; exit 1} \
	      if (bound == ">=" ? value < limit : value > limit) {print "FAIL: " name " " value ", goal " bound " " limit; exit 1} \
	    }' $(1)/workload.log || status=1; \
	done; \
	exit $$status

bench-ofs: $(OFS_BENCH_DIR)/V$(BENCH_TOP)
	@$(call bench_goals,$(OFS_BENCH_DIR),$(BENCH_RUNS) $(OFS_BENCH_RUNS),ofs_bench_run)

# The release RTL never sets PxIS.OFS, so the overflow run must fail there at
# its first receive overflow.
bench-ofs-release: $(OFS_RELEASE_BENCH_DIR)/V$(BENCH_TOP)
	-@$(call ofs_bench_run,$(OFS_RELEASE_BENCH_DIR),overflow)
	@$(call caught,$(OFS_RELEASE_BENCH_DIR)/overflow.log,^BENCH FAIL P0IS reads .* after a receive overflow)

# MUTANTS OF THE NEW LOGIC
# The sign-off draw holds no mutant of the release 1.1 logic, so each listed
# mutant of it is built into a bench of its own, and its overflow run must
# fail. Four build side by side with make -j4.
OFS_MUTANT_LIST ?= tests/cases/ofs_mutants.txt
OFS_MUTANTS_DIR ?= $(OFS)/mutants
OFS_MUTANT_NAMES = $(shell sed -n 's/^\([a-z0-9_]*\)\t.*/\1/p' $(OFS_MUTANT_LIST))
OFS_MUTANT_RTL = $(subst $(OFS_SRC)/,,$(OFS_RTL_FILES))

.PHONY: ofs-mutants ofs-mutants-case
ofs-mutants: $(OFS_MUTANT_NAMES:%=$(OFS_MUTANTS_DIR)/%.verdict)
	@cat $^
	@! grep -q 'survived' $^

$(OFS_MUTANTS_DIR)/names.txt: $(OFS_SRC)/applied $(OFS_MUTANT_LIST) scripts/ofs_mutants.py
	python3 scripts/ofs_mutants.py $(OFS_SRC) $(OFS_MUTANT_LIST) $(OFS_MUTANTS_DIR)

$(OFS_MUTANTS_DIR)/%.verdict: $(OFS_MUTANTS_DIR)/names.txt
	@mkdir -p $(OFS_MUTANTS_DIR)/$*/obj
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module $(BENCH_TOP) -I$(OFS_MUTANTS_DIR)/$*/tb \
	  --Mdir $(OFS_MUTANTS_DIR)/$*/obj $(CELL_MODELS) $(SRAM_MODELS) $(addprefix $(OFS_MUTANTS_DIR)/$*/,$(OFS_MUTANT_RTL) $(BENCH_FILES)) \
	  > $(OFS_MUTANTS_DIR)/$*/build.log 2>&1 || { tail -20 $(OFS_MUTANTS_DIR)/$*/build.log; exit 1; }
	-@$(call ofs_bench_run,$(OFS_MUTANTS_DIR)/$*/obj,overflow)
	@if grep -q 'BENCH FAIL' $(OFS_MUTANTS_DIR)/$*/obj/overflow.log; then \
	  echo "$*: caught, $$(grep -m1 -o 'BENCH FAIL.*' $(OFS_MUTANTS_DIR)/$*/obj/overflow.log | cut -c1-140)"; \
	elif grep -q '^BENCH PASS' $(OFS_MUTANTS_DIR)/$*/obj/overflow.log; then echo "$*: survived"; \
	else echo "$*: no verdict, see $(OFS_MUTANTS_DIR)/$*/obj/overflow.log"; exit 1; fi > $@

# A mutant that changes nothing must survive, and the target must fail on it.
ofs-mutants-case:
	-$(MAKE) --no-print-directory ofs-mutants OFS_MUTANT_LIST=tests/cases/ofs_mutant_unchanged.txt \
		OFS_MUTANTS_DIR=$(OFS)/mutants_case > $(OFS)/mutants_case.log 2>&1
	@$(call caught,$(OFS)/mutants_case.log,^unchanged_ofs_set: survived)
	@grep -q 'Error' $(OFS)/mutants_case.log || { echo "ofs-mutants-case: the target passed"; exit 1; }
