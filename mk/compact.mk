# COMPACT DERIVATIVE
# The same design laid out anew by the flow in the smaller outline of
# flow/compact.mk. These targets run this makefile again with OUTLINE set,
# so that every build folder moves under build/compact.
COMPACT_CONFIG = signoff/$(TOP)_compact.toml
COMPACT_MAKE = $(MAKE) --no-print-directory OUTLINE=compact

.PHONY: compact signoff-compact compact-views compact-signoff-run

compact:
	$(COMPACT_MAKE) eco eco-timing

compact-views:
	$(COMPACT_MAKE) views

signoff-compact:
	$(COMPACT_MAKE) compact-signoff-run

# The project's checks read the derivative's ECO layout, and each runs even
# where another fails.
COMPACT_PROJECT_CHECKS = scan-sim xcheck check-clocks interface-sheets check-views check-floorplan \
	constant-registers gating-report check-tx

compact-signoff-run:
	@test "$(OUTLINE)" = compact || { echo "compact-signoff-run: OUTLINE is $(OUTLINE)"; exit 1; }
	$(MAKE) --no-print-directory eco eco-timing views
	$(MAKE) -k --no-print-directory $(COMPACT_PROJECT_CHECKS) NETLIST=$(RESULTS)/6_final.v \
		SHEET_RUN="make signoff-compact" ; status=$$?; \
	signoff run $(COMPACT_CONFIG) --out $(BUILD)/signoff/full -j $(JOBS) $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory correlation || status=1; \
	exit $$status
