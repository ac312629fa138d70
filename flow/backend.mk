# CLOCK TREE
# The trunk script builds the phy_txclk trunk and the port roots, and names
# the nets that the tree builder works on. The finish script hangs the SRAMs
# on early branches and repairs timing against the constraints as they stand
# with the tree built.
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/clock_trunk.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/clock_finish.tcl
export CTS_CLUSTER_SIZE = 8
# A clock gate whose registers spread over more than this (half the
# perimeter of their box, in um) gets a copy for each cluster of them. At
# 250 um, port 0's dword gate kept 32 registers over 240 um, its own tree
# took 0.69 ns, and the tree above it was padded to that, so the link
# registers of p0_rxclk came 0.72 ns after its capture registers.
export GATE_CLUSTER_SPAN = 200
# Registers behind one phy_txclk gate or copy at most
export TX_GATE_CLUSTER_SIZE = 8
export SKIP_CTS_REPAIR_TIMING = 1
export SRAM_CLOCK_LEAD = 0.3
export PORT_BRANCH_LEAD = 0.25
export PORT_BRANCH_LIMIT = 0.85
# The phy_txclk link branch leaves the trunk two stages before the tap.
# Taken from the trunk's root or first stage it came 0.12 ns earlier, but the
# heavier trunk put the TX launch registers at 1.04 to 1.09 ns, over their
# 1.0 ns insertion limit. Its buffers up the lane stand at most
# TX_LANE_STEP apart (um), which gives one hop of about 730 um.
export TX_LINK_TRUNK_STAGE = 2
export TX_LANE_STEP = 800
export REPAIR_SDC = $(PROJECT_DIR)/constraints/flow.sdc

# CLOCK BALANCE
# Clock pins move between nets of their trees on the routed, extracted layout,
# until every clock's registers lie in a window of BALANCE_SKEW (ns) and its
# SRAM clock pins at most BALANCE_MACRO_LEAD ahead of the window's end. The
# window of a clock with port registers starts at their branch. A moved pin
# takes a net with a load within BALANCE_REACH (um).
export BALANCE_SKEW = 0.45
export BALANCE_MACRO_LEAD = 0.5
export BALANCE_PASSES = 3
export BALANCE_CLOCKS = core_clk p0_rxclk p1_rxclk
export BALANCE_DELAY_CELL = sg13g2_dlygate4sd1_1
export BALANCE_REACH = 100

# TIMING REPAIR
# Design rules are repaired 15% inside the constraints' limits, which leaves
# room for extraction after routing (a repaired 0.55 ns slope read 0.61 ns
# once extracted).
export SLEW_MARGIN = 15
export CAP_MARGIN = 15
# SRAM inputs hold for up to 1.03 ns at the slow corner, so hold is repaired
# with 0.15 ns in hand, which also covers the routed wires of the scan inputs.
export HOLD_SLACK_MARGIN = 0.15
# Sign-off extracts with 12% more capacitance than the flow's estimate, which
# cost the tag-context SRAM reads about 0.1 ns, so setup is repaired with that
# much in hand.
export SETUP_SLACK_MARGIN = 0.1

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/global_route_start.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/global_route_finish.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# DETAILED ROUTE AND FILL
# Decap cells break the Metal1 spacing rule next to routed wires, so the rows
# are filled with plain fill cells.
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
