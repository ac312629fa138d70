# LISTED MUTANTS
# The sign-off draw holds no mutant of the logic that releases 1.1 (PxIS.OFS
# and PxIE.OFE) and 1.2 (CAP.SCLO) added, so each listed mutant of it is built
# into a bench of its own, and one of the named runs must fail. Two build side
# by side with make -j2.
MUTANTS = $(BUILD)/mutants
OFS_MUTANT_LIST ?= tests/cases/ofs_mutants.txt
OFS_MUTANTS_DIR ?= $(MUTANTS)/ofs
OFS_MUTANT_RUNS = overflow
SCLO_MUTANT_LIST ?= tests/cases/sclo_mutants.txt
SCLO_MUTANTS_DIR ?= $(MUTANTS)/sclo
SCLO_MUTANT_RUNS = sclo registers

mutant_names = $(shell sed -n 's/^\([a-z0-9_]*\)\t.*/\1/p' $(1))

# $(call mutant_verdict,DIR,NAME,RUNS): the mutant's bench, run by run until one fails
mutant_verdict = mkdir -p $(1)/$(2)/obj && \
	{ verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 2 --top-module $(BENCH_TOP) -I$(1)/$(2)/tb \
	  --Mdir $(1)/$(2)/obj $(CELL_MODELS) $(SRAM_MODELS) $(addprefix $(1)/$(2)/,$(RTL_FILES) $(BENCH_FILES)) \
	  > $(1)/$(2)/build.log 2>&1 || { tail -20 $(1)/$(2)/build.log; exit 1; }; } && \
	for run in $(3); do \
	  $(call bench_run,$(1)/$(2)/obj,$$run); \
	  if grep -q 'BENCH FAIL' $(1)/$(2)/obj/$$run.log; then \
	    echo "$(2): caught by $$run, $$(grep -m1 -o 'BENCH FAIL.*' $(1)/$(2)/obj/$$run.log | cut -c1-140)"; exit 0; \
	  fi; \
	  grep -q '^BENCH PASS' $(1)/$(2)/obj/$$run.log || { echo "$(2): no verdict, see $(1)/$(2)/obj/$$run.log"; exit 1; }; \
	done; \
	echo "$(2): survived"

.PHONY: ofs-mutants ofs-mutants-case sclo-mutants sclo-mutants-case

$(OFS_MUTANTS_DIR)/names.txt: $(RTL_FILES) $(BENCH_FILES) $(OFS_MUTANT_LIST) scripts/listed_mutants.py
	python3 scripts/listed_mutants.py . $(OFS_MUTANT_LIST) $(OFS_MUTANTS_DIR)

$(OFS_MUTANTS_DIR)/%.verdict: $(OFS_MUTANTS_DIR)/names.txt
	@($(call mutant_verdict,$(OFS_MUTANTS_DIR),$*,$(OFS_MUTANT_RUNS))) > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@

ofs-mutants: $(addprefix $(OFS_MUTANTS_DIR)/,$(addsuffix .verdict,$(call mutant_names,$(OFS_MUTANT_LIST))))
	@cat $^
	@! grep -q 'survived' $^

$(SCLO_MUTANTS_DIR)/names.txt: $(RTL_FILES) $(BENCH_FILES) $(SCLO_MUTANT_LIST) scripts/listed_mutants.py
	python3 scripts/listed_mutants.py . $(SCLO_MUTANT_LIST) $(SCLO_MUTANTS_DIR)

$(SCLO_MUTANTS_DIR)/%.verdict: $(SCLO_MUTANTS_DIR)/names.txt
	@($(call mutant_verdict,$(SCLO_MUTANTS_DIR),$*,$(SCLO_MUTANT_RUNS))) > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@

sclo-mutants: $(addprefix $(SCLO_MUTANTS_DIR)/,$(addsuffix .verdict,$(call mutant_names,$(SCLO_MUTANT_LIST))))
	@cat $^
	@! grep -q 'survived' $^

# A mutant that changes nothing must survive, and the target must fail on it.
ofs-mutants-case:
	-$(MAKE) --no-print-directory ofs-mutants OFS_MUTANT_LIST=tests/cases/ofs_mutant_unchanged.txt \
		OFS_MUTANTS_DIR=$(MUTANTS)/ofs_case > $(MUTANTS)/ofs_case.log 2>&1
	@$(call caught,$(MUTANTS)/ofs_case.log,^unchanged_ofs_set: survived)
	@grep -q 'Error' $(MUTANTS)/ofs_case.log || { echo "ofs-mutants-case: the target passed"; exit 1; }

sclo-mutants-case:
	-$(MAKE) --no-print-directory sclo-mutants SCLO_MUTANT_LIST=tests/cases/sclo_mutant_unchanged.txt \
		SCLO_MUTANTS_DIR=$(MUTANTS)/sclo_case > $(MUTANTS)/sclo_case.log 2>&1
	@$(call caught,$(MUTANTS)/sclo_case.log,^unchanged_cap: survived)
	@grep -q 'Error' $(MUTANTS)/sclo_case.log || { echo "sclo-mutants-case: the target passed"; exit 1; }
