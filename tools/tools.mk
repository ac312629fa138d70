# SYNTHESIS
# $(call synthesize,OUT_DIR,SDC,SOURCES)
synthesize = PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) SYNTH_THREADS=$(THREADS) \
	SYNTH_TOP=$(TOP) SIGNOFF_DIR=$(SIGNOFF_DIR) \
	gatesyn --run-record $(1)/synth.run.json tools/synth.tcl $(1) $(2) $(3) > $(1)/synth.log 2>&1 \
	|| { tail -20 $(1)/synth.log; exit 1; }
synth_summary = grep -E 'FLOW-040|OUT-012|SDC-002' $(1)/synth.log || true

# PLACE AND ROUTE
PNR_EXE = /usr/local/bin/laypnr
# The tree builder bounds its own skew and builds with buffers alone, so that
# the SRAM branches can be taken from any level of the tree.
CLOCK_TREE_TOOL_ARGS = -max_skew 0.2 -no_inverters
CLOCK_TRUNK_ROUTING_TCL = $(CURDIR)/tools/clock_trunk_layers.tcl
CTS_HOOKS = tools/clock_trunk_layers.tcl
# $(call orfs,TARGETS), one stage at a time even under a parallel make,
# since the stages of one call read each other's results
orfs = CLOCK_TREE_TOOL_ARGS="$(CLOCK_TREE_TOOL_ARGS)" CLOCK_TRUNK_ROUTING_TCL=$(CLOCK_TRUNK_ROUTING_TCL) \
	$(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(FLOW_BUILD) OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) \
	SYNTH_NETLIST_FILES=$(SYNTH_NETLIST) $(1)
# $(call orfs_with,CONFIG,WORK_HOME,TARGETS): the flow with other settings, in another folder
orfs_with = CLOCK_TREE_TOOL_ARGS="$(CLOCK_TREE_TOOL_ARGS)" CLOCK_TRUNK_ROUTING_TCL=$(CLOCK_TRUNK_ROUTING_TCL) \
	$(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(1) \
	WORK_HOME=$(2) OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) \
	SYNTH_NETLIST_FILES=$(SYNTH_NETLIST) $(3)
# $(call pnr_script,SCRIPT,LOG)
pnr_script = $(PNR_EXE) -threads $(THREADS) -no_splash -exit -log $(2) $(1) > /dev/null 2>&1 || { tail -30 $(2); exit 1; }
# $(call pnr_run,SCRIPT,LOG), which leaves the status to the caller
pnr_run = $(PNR_EXE) -threads $(THREADS) -no_splash -exit -log $(2) $(1) > /dev/null 2>&1

# EQUIVALENCE
# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs one level below.
# $(call reference,OUT_FILE,SOURCES)
reference = gatesyn ref --top $(TOP) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) --remove-port scan_out \
	--findings $(1).findings -o $(1) $(2) > $(1).log 2>&1 || { tail -20 $(1).log; exit 1; }
# The line of a log that a failed proof leaves
equivalence_failed = Verdict: NOT.EQUIVALENT
# $(call equivalence,WORK_DIR,JOB), JOB being rtl or layout
comma := ,
space := $(subst x, ,x)
eq_liberty = $(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(SLOW_LIBS),'$(lib)')))
equivalence = sed -e 's|@TOP@|$(TOP)|' -e 's|@THREADS@|$(THREADS)|' -e "s|@LIBERTY@|$(eq_liberty)|" \
	tools/eqcheck_$(2).yaml > $(1)/$(2).yaml && \
	cd $(1) && eqcheck --config $(2).yaml > $(2).log 2>&1; status=$$?; grep -m1 'Verdict' $(1)/$(2).log | cut -c1-240; exit $$status

# SIMULATION
# Netlists run on the kit's cell models without their timing paths and checks,
# and the RTL runs the same way, since its wrappers hold kit cells too.
SIM_THREADS = 4
SIM_TIMEOUT = 1800
# $(call simulate,RUN_DIR,FILE_LIST,TOP,PLUSARGS,LOG), which leaves the status to the caller
simulate = (cd $(1) && timeout $(SIM_TIMEOUT) poppy sim -f $(2) -nospecify --top $(3) \
	--threads $(SIM_THREADS) --seed 1 $(4) > $(5) 2>&1)

# HAND-OFF VIEWS
# Each view is written by a session of its own on one thread, so that several
# run side by side.
# $(call pnr_view,SCRIPT,LOG)
pnr_view = $(PNR_EXE) -threads 1 -no_splash -exit -log $(2) $(1) > /dev/null 2>&1 || { tail -30 $(2); exit 1; }
