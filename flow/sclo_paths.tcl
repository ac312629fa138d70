# Worst setup and hold paths through the two spare gates of the new term, in
# one mode at one corner, read as the final timing reads the layout.
foreach library $::env(LIB_FILES) { read_liberty $library }
foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(TIMING_DEF)
read_spef $::env(TIMING_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set stream [open $::env(GATES_FILE)]
set names {}
foreach line [split [string trim [read $stream]] \n] { lappend names [lindex [split $line \t] 0] }
close $stream
set gates [get_cells $names]
if {[llength $names] != 2 || [llength $gates] != 2} {
    puts "FAIL: the layout holds [llength $gates] of the gates $names"
    exit 1
}
foreach side {max min} {
    puts "Paths through the new term, $side, $::env(MODE) $::env(CORNER)"
    report_checks -path_delay $side -through $gates -group_path_count 4 -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 3
}
