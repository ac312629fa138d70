# MODEL CHECKING

MODEL_DIR := $(BUILD)/model
MODEL_THREADS := 4
MODEL_TIMEOUT := 300
MODELS := sata_link tag_context
MODEL_FAULTS := $(wildcard tests/cases/models/*.patch)

RUMUR := rumur --threads $(MODEL_THREADS) --deadlock-detection stuck
MODEL_CC := cc -O2 -mcx16

.PHONY: model model-faults
.SECONDARY: $(MODELS:%=$(MODEL_DIR)/%.c) $(MODELS:%=$(MODEL_DIR)/%.bin)

model: $(MODELS:%=$(MODEL_DIR)/%.log)

$(MODEL_DIR)/%.c: models/%.m
	mkdir -p $(MODEL_DIR)
	$(RUMUR) --output $@ $<

$(MODEL_DIR)/%.bin: $(MODEL_DIR)/%.c
	$(MODEL_CC) -o $@ $< -lpthread

$(MODEL_DIR)/%.log: $(MODEL_DIR)/%.bin
	/usr/bin/time -f 'elapsed %e s' timeout $(MODEL_TIMEOUT) $< > $@.tmp 2>&1 \
	  || { tail -40 $@.tmp; exit 1; }
	mv $@.tmp $@
	grep -E 'states,|elapsed' $@

# Each patch puts one known fault into a copy of its model, which must then fail.
model-faults:
	@set -e; for fault in $(MODEL_FAULTS); do \
	  name=$$(basename $$fault .patch); \
	  work=$(MODEL_DIR)/faults/$$name; \
	  rm -rf $$work; mkdir -p $$work; cp -r models $$work/; \
	  patch -s -p1 -d $$work < $$fault; \
	  model=$$(sed -n 's#^+++ b/models/\(.*\)\.m.*#\1#p' $$fault); \
	  $(RUMUR) --quiet --output $$work/$$model.c $$work/models/$$model.m; \
	  $(MODEL_CC) -o $$work/$$model.bin $$work/$$model.c -lpthread; \
	  if timeout $(MODEL_TIMEOUT) $$work/$$model.bin > $$work/$$model.log 2>&1; then \
	    echo "$$name: $$model passed with the fault in"; exit 1; \
	  fi; \
	  echo "$$name: $$(grep -A2 'error trace for' $$work/$$model.log | tail -1 | sed 's/^[[:space:]]*//')"; \
	done
