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
bench-ofs: $(OFS_BENCH_DIR)/V$(BENCH_TOP)
	@status=0; \
	for run in $(BENCH_RUNS) $(OFS_BENCH_RUNS); do \
	  log=$(OFS_BENCH_DIR)/$$run.log; \
	  $(call ofs_bench_run,$(OFS_BENCH_DIR),$$run); \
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
	    }' $(OFS_BENCH_DIR)/workload.log || status=1; \
	done; \
	exit $$status

# The release RTL never sets PxIS.OFS, so the overflow run must fail there at
# its first receive overflow.
bench-ofs-release: $(OFS_RELEASE_BENCH_DIR)/V$(BENCH_TOP)
	-@$(call ofs_bench_run,$(OFS_RELEASE_BENCH_DIR),overflow)
	@$(call caught,$(OFS_RELEASE_BENCH_DIR)/overflow.log,^BENCH FAIL P0IS reads .* after a receive overflow)
