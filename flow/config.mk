PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_2P = RM_IHPSG13_2P_256x32_c2_bm_bist
SRAM_1P = RM_IHPSG13_1P_64x64_c2_bm_bist

export DESIGN_NAME = mansard_ahci
export DESIGN_NICKNAME = mansard_ahci
export PLATFORM = ihp-sg13g2

# NETLIST AND CONSTRAINTS
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/synth/mansard_ahci.v
export SDC_FILE = $(PROJECT_DIR)/constraints/flow.sdc
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_2P).lef $(SRAM_DIR)/lef/$(SRAM_1P).lef
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM_2P)_slow_1p08V_125C.lib $(SRAM_DIR)/lib/$(SRAM_1P)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM_2P)_fast_1p32V_m55C.lib $(SRAM_DIR)/lib/$(SRAM_1P)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM_2P)_typ_1p20V_25C.lib $(SRAM_DIR)/lib/$(SRAM_1P)_typ_1p20V_25C.lib
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM_2P).gds $(SRAM_DIR)/gds/$(SRAM_1P).gds
export CORNERS = slow fast

# FLOORPLAN
# The outline is derived from the first placement of release 2.0, where
# cells and macros took 1,992,886 um2: at 52% the core needs 3,832,473 um2,
# which with a 3:1 die and 30.24 um margins gives 294 rows (1,111.32 um) by
# 7,198 sites (3,455.04 um). The floorplan hook reports the utilization that
# the netlist gives, and the floorplan check judges it on the placed design.
export DIE_AREA = 0 0 3515.52 1171.80
export CORE_AREA = 30.24 30.24 3485.28 1141.56
export DIE_AREA_LIMIT = 4355000
export CORE_UTILIZATION_TARGET = 0.52
export PLACEMENT_GROWTH = 1.05
export LINK_BAND_HEIGHT = 190
export CHANNEL_HEIGHT = 100
# The tag-context channel holds the context logic and both SRAM read paths,
# and at 100 um its east mouth overflowed at global route in release 2.0.
export CONTEXT_CHANNEL_HEIGHT = 140
export MACRO_GAP = 10
export MACRO_HALO = 10
export PORT_FENCE_REACH = 60
export LOAD_ADDITIONAL_FILES = 0
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/layer_rc.tcl
export FLOW_DIR = $(PROJECT_DIR)/flow
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/floorplan.tcl
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macros.tcl
export POST_MACRO_PLACE_TCL = $(PROJECT_DIR)/flow/regions.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl
export MAKE_TRACKS = $(PROJECT_DIR)/flow/tracks.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# PLACEMENT
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export POST_RESIZE_TCL = $(PROJECT_DIR)/flow/place_repair.tcl
export PLACE_DENSITY = 0.62
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1
export SKIP_REPORT_METRICS = 1

# SPARE CELLS
# Groups of spare gates, ties and a scan flop go in with the scan chains. The
# grid clock's groups stand on a grid of a twelfth of the core's width and a
# quarter of its height. The pitch was set on the core of release 1.x
# (3,552.48 x 1,145.34 um) and kept for the smaller core of release 2.0,
# whose layout was built with it. Every other clock gets groups among its
# own registers on each side of the core.
export SPARE_GATES = sg13g2_inv_1 sg13g2_inv_1 sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1 \
	sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_mux2_1 sg13g2_buf_2
export SPARE_FLOP = sg13g2_sdfrbpq_1
export SPARE_GRID_CLOCK = core_clk
export SPARE_PITCH_X = 296.04
export SPARE_PITCH_Y = 286.335
export SPARE_REACH = 150
export SPARE_MIN_REGISTERS = 20
export SPARE_LINK_REGISTERS = 150
export SPARE_LINK_MIN_GROUPS = 2
export SPARE_LINK_COVER = 0.9
export SPARE_MACRO_MARGIN = 20
export SPARE_FENCE_MARGIN = 40
export SPARE_BOX = 20
export SPARE_FANOUT_LIMIT = 8

# CLOCK TREE, ROUTING AND FINISH
include $(PROJECT_DIR)/flow/backend.mk

# OUTLINE
# The compact derivative's settings come last, so that they override the
# ones above.
ifeq ($(OUTLINE),compact)
include $(PROJECT_DIR)/flow/compact.mk
endif
