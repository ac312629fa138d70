# TESTBENCH OF RELEASE 1.2
# The bench is built from the patched copy of mk/sclo.mk, and runs the release
# runs, those of release 1.1 and those of the ECO.
SCLO_BENCH_DIR = $(SCLO)/tb
SCLO_RELEASE_SRC = $(SCLO)/release
SCLO_RELEASE_BENCH_DIR = $(SCLO)/tb_release
SCLO_BENCH_RUNS = overflow sclo ofs_same_cycle
SCLO_BENCH_FILES = $(addprefix $(SCLO_SRC)/,$(BENCH_FILES))
SCLO_RUN_SECONDS = 300

# $(call sclo_bench_build,DIR,RTL): the patched bench and model around the given RTL
sclo_bench_build = mkdir -p $(1) && \
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module $(BENCH_TOP) -I$(SCLO_SRC)/tb \
	  --Mdir $(1) $(CELL_MODELS) $(SRAM_MODELS) $(2) $(SCLO_BENCH_FILES) > $(1)/build.log 2>&1 \
	  || { tail -20 $(1)/build.log; exit 1; }

# $(call sclo_bench_run,DIR,RUN)
sclo_bench_run = timeout $(SCLO_RUN_SECONDS) $(1)/V$(BENCH_TOP) +test=$(2) +period_ns=6.666 > $(1)/$(2).log 2>&1

.PHONY: bench-sclo bench-sclo-release

# The patched files are prerequisites, so that a fault planted in the copy
# rebuilds the bench.
$(SCLO_BENCH_FILES): $(SCLO_SRC)/applied ;

$(SCLO_BENCH_DIR)/V$(BENCH_TOP): $(SCLO_SRC)/applied $(SCLO_RTL_FILES) $(SCLO_BENCH_FILES)
	@$(call sclo_bench_build,$(SCLO_BENCH_DIR),$(SCLO_RTL_FILES))

# Every run must pass, and the workload must meet the throughput and tag
# switch goals of the specification.
bench-sclo: $(SCLO_BENCH_DIR)/V$(BENCH_TOP)
	@$(call bench_goals,$(SCLO_BENCH_DIR),$(BENCH_RUNS) $(SCLO_BENCH_RUNS),sclo_bench_run)

# RELEASE 1.1 RTL UNDER THE NEW BENCH
# The sources of release 1.1 are patched into a folder of their own, so that
# this target never waits for or disturbs the copy of mk/ofs.mk.
$(SCLO_RELEASE_SRC)/applied: $(SCLO)/sources.sha
	rm -rf $(SCLO_RELEASE_SRC) && mkdir -p $(SCLO_RELEASE_SRC)
	cp -r rtl tb model $(SCLO_RELEASE_SRC)/
	for patch in $(OFS_PATCHES); do patch -s -d $(SCLO_RELEASE_SRC) -p1 < $$patch || exit 1; done
	touch $@

$(SCLO_RELEASE_BENCH_DIR)/V$(BENCH_TOP): $(SCLO_SRC)/applied $(SCLO_RELEASE_SRC)/applied $(SCLO_BENCH_FILES)
	@$(call sclo_bench_build,$(SCLO_RELEASE_BENCH_DIR),$(addprefix $(SCLO_RELEASE_SRC)/,$(RTL_FILES)))

# Release 1.1 reads CAP.SCLO as 0, so the sclo run must fail at its first read
# of CAP. The run ofs_same_cycle reads nothing that the releases differ in, and
# its verdict on release 1.1 is kept in its log.
SCLO_CAP_FAILURE = ^BENCH FAIL CAP reads c0241f01, expected c1241f01 with SCLO

bench-sclo-release: $(SCLO_RELEASE_BENCH_DIR)/V$(BENCH_TOP)
	-@$(call sclo_bench_run,$(SCLO_RELEASE_BENCH_DIR),sclo)
	@$(call caught,$(SCLO_RELEASE_BENCH_DIR)/sclo.log,$(SCLO_CAP_FAILURE))
	-@$(call sclo_bench_run,$(SCLO_RELEASE_BENCH_DIR),ofs_same_cycle)
	@grep -E 'PxIS.OFS set' $(SCLO_RELEASE_BENCH_DIR)/ofs_same_cycle.log || true
	@verdict=$$(grep -m1 -E 'BENCH (PASS|FAIL)' $(SCLO_RELEASE_BENCH_DIR)/ofs_same_cycle.log) \
	  || { echo "ofs_same_cycle on release 1.1: no verdict, see $(SCLO_RELEASE_BENCH_DIR)/ofs_same_cycle.log"; exit 1; }; \
	echo "ofs_same_cycle on release 1.1: $$verdict"

# MUTANTS OF THE NEW LOGIC
# The sign-off draw holds no mutant of the release 1.2 logic, so each listed
# mutant of it is built into a bench of its own, and one of the runs below
# must fail. Two build side by side with make -j2.
SCLO_MUTANT_LIST ?= tests/cases/sclo_mutants.txt
SCLO_MUTANTS_DIR ?= $(SCLO)/mutants
SCLO_MUTANT_RUNS = sclo registers
SCLO_MUTANT_NAMES = $(shell sed -n 's/^\([a-z0-9_]*\)\t.*/\1/p' $(SCLO_MUTANT_LIST))
SCLO_MUTANT_RTL = $(subst $(SCLO_SRC)/,,$(SCLO_RTL_FILES))

.PHONY: sclo-mutants sclo-mutants-case
sclo-mutants: $(SCLO_MUTANT_NAMES:%=$(SCLO_MUTANTS_DIR)/%.verdict)
	@cat $^
	@! grep -q 'survived' $^

$(SCLO_MUTANTS_DIR)/names.txt: $(SCLO_SRC)/applied $(SCLO_MUTANT_LIST) scripts/ofs_mutants.py
	python3 scripts/ofs_mutants.py $(SCLO_SRC) $(SCLO_MUTANT_LIST) $(SCLO_MUTANTS_DIR)

$(SCLO_MUTANTS_DIR)/%.verdict: $(SCLO_MUTANTS_DIR)/names.txt
	@mkdir -p $(SCLO_MUTANTS_DIR)/$*/obj
	@verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module $(BENCH_TOP) -I$(SCLO_MUTANTS_DIR)/$*/tb \
	  --Mdir $(SCLO_MUTANTS_DIR)/$*/obj $(CELL_MODELS) $(SRAM_MODELS) $(addprefix $(SCLO_MUTANTS_DIR)/$*/,$(SCLO_MUTANT_RTL) $(BENCH_FILES)) \
	  > $(SCLO_MUTANTS_DIR)/$*/build.log 2>&1 || { tail -20 $(SCLO_MUTANTS_DIR)/$*/build.log; exit 1; }
	-@for run in $(SCLO_MUTANT_RUNS); do $(call sclo_bench_run,$(SCLO_MUTANTS_DIR)/$*/obj,$$run); done
	@cd $(SCLO_MUTANTS_DIR)/$*/obj; \
	for run in $(SCLO_MUTANT_RUNS); do \
	  if grep -q 'BENCH FAIL' $$run.log; then \
	    echo "$*: caught by $$run, $$(grep -m1 -o 'BENCH FAIL.*' $$run.log | cut -c1-140)"; exit 0; \
	  fi; \
	done > $(CURDIR)/$@; \
	test -s $(CURDIR)/$@ && exit 0; \
	for run in $(SCLO_MUTANT_RUNS); do \
	  grep -q '^BENCH PASS' $$run.log || { echo "$*: no verdict, see $(SCLO_MUTANTS_DIR)/$*/obj/$$run.log"; rm -f $(CURDIR)/$@; exit 1; }; \
	done; \
	echo "$*: survived" > $(CURDIR)/$@

# A mutant that changes nothing must survive, and the target must fail on it.
sclo-mutants-case:
	-$(MAKE) --no-print-directory sclo-mutants SCLO_MUTANT_LIST=tests/cases/sclo_mutant_unchanged.txt \
		SCLO_MUTANTS_DIR=$(SCLO)/mutants_case > $(SCLO)/mutants_case.log 2>&1
	@$(call caught,$(SCLO)/mutants_case.log,^unchanged_cap: survived)
	@grep -q 'Error' $(SCLO)/mutants_case.log || { echo "sclo-mutants-case: the target passed"; exit 1; }
