source $::env(FLOW_DIR)/scan_cells.tcl
source $::env(FLOW_DIR)/clock_figures.tcl

# TIMING ON GLOBAL ROUTES
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_clock_figures
