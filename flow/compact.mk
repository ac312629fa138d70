# COMPACT DERIVATIVE
# Read last by flow/config.mk when OUTLINE is compact; only what differs
# from the specification's outline stands here.
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/compact/synth/mansard_ahci.v

# FLOORPLAN
# The outline comes from the goal of at most 3,300,000 um2, rounded down:
# with 30.24 um margins, 261 rows (986.58 um) by 6,418 sites (3,080.64 um)
# give a die of 3,141.12 x 1,047.06 um, 3,288,941 um2 at 3:1. The placed
# netlist fills about 65.9% of this core, against the specification's 52%,
# because the derivative's site is 20% smaller than the outline that 52%
# gives.
export DIE_AREA = 0 0 3141.12 1047.06
export CORE_AREA = 30.24 30.24 3110.88 1016.82
export DIE_AREA_LIMIT = 3300000
export CORE_UTILIZATION_TARGET = 0.659

# PLACEMENT
# Cells take about 54% of the area that macros and halos leave, against
# 38.5% on the specification's outline. The tree, hold cells and repair add
# 15 to 20% after placement, so a bin placed at 72% ends near 85%.
export PLACE_DENSITY = 0.72

# CLOCK BALANCE
# One port's phy_txclk link logic lies in channel C1 here, below the roots
# at the mouth of C2, and its latest gated registers came 0.62 ns after the
# TX launch registers (0.6 ns allowed), so phy_txclk is balanced too.
export BALANCE_CLOCKS = core_clk phy_txclk p0_rxclk p1_rxclk

# SPARE CELLS
# A twelfth of this core's width and a quarter of its height.
export SPARE_PITCH_X = 256.72
export SPARE_PITCH_Y = 246.645
