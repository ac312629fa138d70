foreach library $::env(VIEW_LIBS) {
    read_liberty $library
}
read_db $::env(VIEW_DB)

# ABSTRACT AND NETLIST
if {$::env(VIEW_KIND) eq "layout"} {
    write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$::env(VIEW_TOP).lef
    write_verilog -remove_cells $::env(FILL_CELLS) $::env(VIEW_DIR)/$::env(VIEW_TOP).v
    exit
}

# PARASITICS AND CONSTRAINTS
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
source $::env(SIGNOFF_DIR)/sdc.tcl
source $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

# TIMING VIEW
set view $::env(VIEW_TOP)_$::env(VIEW_MODE)_$::env(VIEW_CORNER)
write_timing_model -library_name $view -cell_name $::env(VIEW_TOP) $::env(VIEW_DIR)/$view.lib
write_sdc -digits 4 $::env(VIEW_DIR)/work/$view.sdc
