# Worst setup and hold paths through the new next-state logic, in one mode at
# one corner, read as the final timing reads the layout.
foreach library $::env(LIB_FILES) { read_liberty $library }
foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(TIMING_DEF)
read_spef $::env(TIMING_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set cone [get_cells ofs_cone_*]
if {[llength $cone] == 0} {
    puts "FAIL: no cell of the new logic in the layout"
    exit 1
}
foreach side {max min} {
    puts "Paths through the new logic, $side, $::env(MODE) $::env(CORNER)"
    report_checks -path_delay $side -through $cone -group_path_count 4 -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 3
}
