# Writes a copy of a routed database with a planted fault, chosen with the
# slow corner's functional timing loaded. The nets of every resized cell are
# routed again, so that the copy is a legal layout with the fault in it.
foreach library $::env(LIB_FILES) { read_liberty $library }
read_db $::env(INPUT_DB)
read_spef $::env(INPUT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set masters_before {}
foreach inst [$block getInsts] { dict set masters_before [$inst getName] [[$inst getMaster] getName] }
set_routing_layers -signal Metal2-Metal5
source $::env(FLOW_DIR)/route_layers.tcl
global_route -start_incremental
source $::env(FAULT)

# REROUTE
foreach inst [$block getInsts] {
    if {[dict get $masters_before [$inst getName]] eq [[$inst getMaster] getName]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
}
global_route -end_incremental
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 -droute_end_iter 64

write_db $::env(OUTPUT_DB)
write_def [file rootname $::env(OUTPUT_DB)].def
