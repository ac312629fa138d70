# UNIT TESTBENCHES
# Each bench builds in a folder of its own and fails when one of its tests
# fails. The link script's own list, which the jitter runs use, leaves out
# the abandoned-frame test, and unit-link adds it.
UNIT_BUILD = $(CURDIR)/$(BUILD)/unit
UNIT_LINK_TESTS = basic hold errors flush resets comreset oob latency abandon restart_flush hold_full cominit_frame align_pairs receiving collision_hold withdraw

.PHONY: unit unit-link unit-tx-buffer unit-transport unit-axi unit-regs unit-mutants unit-mutants-case

unit-link:
	BUILD_DIR=$(UNIT_BUILD)/link TESTS="$(UNIT_LINK_TESTS)" tests/unit/link/run.sh

unit-tx-buffer:
	BUILD_DIR=$(UNIT_BUILD)/tx_buffer tests/unit/tx_buffer/run.sh

unit-transport:
	@mkdir -p $(UNIT_BUILD)/transport
	BUILD_DIR=$(UNIT_BUILD)/transport tests/unit/transport/run.sh > $(UNIT_BUILD)/transport/run.log 2>&1 \
		|| { grep -E '^ERROR|failed' $(UNIT_BUILD)/transport/run.log; exit 1; }
	@grep 'transport unit test' $(UNIT_BUILD)/transport/run.log

unit-axi:
	@mkdir -p $(UNIT_BUILD)/axi
	$(MAKE) --no-print-directory -C tests/unit/axi run BUILD=$(UNIT_BUILD)/axi > $(UNIT_BUILD)/axi/run.log 2>&1 \
		|| { grep -E '^ERROR|^FAIL' $(UNIT_BUILD)/axi/run.log | head -20; exit 1; }
	@grep -E '^(PASS|FAIL)' $(UNIT_BUILD)/axi/run.log

unit-regs:
	@mkdir -p $(UNIT_BUILD)/regs
	$(MAKE) --no-print-directory -C tests/unit/regs run BUILD=$(UNIT_BUILD)/regs > $(UNIT_BUILD)/regs/run.log 2>&1 \
		|| { grep -E '^FAIL|Fatal' $(UNIT_BUILD)/regs/run.log | head -20; exit 1; }
	@grep -E '^(PASS|FAIL)' $(UNIT_BUILD)/regs/run.log

unit:
	$(MAKE) -k --no-print-directory unit-link unit-tx-buffer unit-transport unit-axi unit-regs

# LISTED MUTANTS OF THE UNIT BENCHES
# Survivors of the sign-off draw, each built into a copy of the sources and
# run on the unit bench that must catch it. Only tests that pass on the
# unchanged RTL are named, so that a failure can only come from the mutant.
UNIT_MUTANTS ?= $(CURDIR)/$(MUTANTS)/unit
UNIT_BENCHES ?= link tx_buffer transport axi
UNIT_MUTANT_LIST_link ?= tests/cases/link_mutants.txt
UNIT_MUTANT_LIST_tx_buffer ?= tests/cases/tx_buffer_mutants.txt
UNIT_MUTANT_LIST_transport ?= tests/cases/transport_mutants.txt
UNIT_MUTANT_LIST_axi ?= tests/cases/axi_mutants.txt

# $(call unit_command_BENCH,MUTANT_DIR)
unit_command_link = RTL_DIR=$(1)/rtl BUILD_DIR=$(1)/unit TESTS="errors resets" tests/unit/link/run.sh
unit_command_tx_buffer = RTL_DIR=$(1)/rtl BUILD_DIR=$(1)/unit TESTS="stream flush resets" tests/unit/tx_buffer/run.sh
unit_command_transport = RTL_DIR=$(1)/rtl BUILD_DIR=$(1)/unit tests/unit/transport/run.sh
unit_command_axi = $(MAKE) --no-print-directory -C tests/unit/axi run RTL_DIR=$(1)/rtl BUILD=$(1)/unit
UNIT_FAIL_link = ^(ERROR|TEST FAIL)
UNIT_FAIL_tx_buffer = ^(ERROR|TEST FAIL)
UNIT_FAIL_transport = ^ERROR \[
UNIT_FAIL_axi = ^(ERROR|FAIL)

# $(call unit_verdict,LOG,NAME,COMMAND,FAIL_PATTERN): a bench that passes lets
# the mutant survive, and a failure must print the bench's own failure line.
unit_verdict = { $(3) > $(1) 2>&1; status=$$?; }; \
	if [ $$status -eq 0 ]; then echo "$(2): survived"; \
	elif grep -q -E '$(4)' $(1); then echo "$(2): caught, $$(grep -m1 -E '$(4)' $(1) | cut -c1-150)"; \
	else echo "$(2): no verdict, see $(1)"; exit 1; fi

define unit_mutant_rules
$(UNIT_MUTANTS)/$(1)/names.txt: $$(RTL_FILES) $$(UNIT_MUTANT_LIST_$(1)) $$(wildcard tests/unit/$(1)/*) scripts/listed_mutants.py
	python3 scripts/listed_mutants.py . $$(UNIT_MUTANT_LIST_$(1)) $(UNIT_MUTANTS)/$(1)

$(UNIT_MUTANTS)/$(1)/%.verdict: $(UNIT_MUTANTS)/$(1)/names.txt
	@($$(call unit_verdict,$(UNIT_MUTANTS)/$(1)/$$*/unit.log,$$*,$$(call unit_command_$(1),$(UNIT_MUTANTS)/$(1)/$$*),$$(UNIT_FAIL_$(1)))) \
		> $$@.new || { cat $$@.new; exit 1; }
	@mv $$@.new $$@
endef
$(foreach bench,$(UNIT_BENCHES),$(eval $(call unit_mutant_rules,$(bench))))

UNIT_MUTANT_VERDICTS = $(foreach bench,$(UNIT_BENCHES), \
	$(addprefix $(UNIT_MUTANTS)/$(bench)/,$(addsuffix .verdict,$(call mutant_names,$(UNIT_MUTANT_LIST_$(bench))))))

unit-mutants: $(UNIT_MUTANT_VERDICTS)
	@cat $^
	@! grep -q 'survived' $^

# A mutant that changes nothing must survive the TX buffer bench, and the
# target must fail on it.
unit-mutants-case:
	@mkdir -p $(MUTANTS)
	-$(MAKE) --no-print-directory unit-mutants UNIT_BENCHES=tx_buffer UNIT_MUTANT_LIST_tx_buffer=tests/cases/unit_mutant_unchanged.txt \
		UNIT_MUTANTS=$(CURDIR)/$(MUTANTS)/unit_case > $(MUTANTS)/unit_case.log 2>&1
	@$(call caught,$(MUTANTS)/unit_case.log,^unchanged_pending_load: survived)
	@grep -q 'Error' $(MUTANTS)/unit_case.log || { echo "unit-mutants-case: the target passed"; exit 1; }
