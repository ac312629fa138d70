# Clock figures of a routed database at the slow corner, with its extracted
# parasitics.
source $::env(FLOW_DIR)/scan_cells.tcl
source $::env(FLOW_DIR)/clock_figures.tcl
foreach library $::env(LIB_FILES) { read_liberty $library }
read_db $::env(CLOCK_DB)
read_spef $::env(CLOCK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_clock_figures
