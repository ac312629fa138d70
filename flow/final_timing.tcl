# Timing of a routed database in one mode at one corner, as sign-off reads
# it: the corner's libraries and parasitics alone, the mode's constraints,
# clocks propagated. Writes the worst endpoints of each side, and, where a
# sign-off table of endpoint slacks is given, both tools' slacks on the worst
# endpoints of either.
foreach library $::env(LIB_FILES) { read_liberty $library }
foreach lef $::env(LEF_FILES) { read_lef $lef }
read_def $::env(TIMING_DEF)
read_spef $::env(TIMING_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set tag "$::env(MODE) $::env(CORNER)"
set count $::env(ENDPOINT_COUNT)
# WORST ENDPOINTS
# Setup and hold checks at registers, macros and outputs. Recovery and
# removal at reset pins count in the totals, but are kept out of the lists,
# as sign-off keeps them apart.
proc check_kind {end} {
    if {[$end is_output_delay]} { return output }
    set pin [sta::get_full_name [$end pin]]
    if {[regexp {/RESET_B$} $pin]} { return reset }
    return register
}
set out [open $::env(ENDPOINTS) w]
set flow_worst {}
foreach side {max min} {
    set ends [sta::find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
    set listed 0
    set worst($side) 1e9
    set total($side) 0.0
    foreach end $ends {
        set pin [sta::get_full_name [$end pin]]
        set slack [expr {[$end slack] * 1e9}]
        set kind [check_kind $end]
        puts $out [join [list $side $kind $pin [format %.4f $slack]] \t]
        set worst($side) [expr {min($worst($side), $slack)}]
        if {$slack < 0} { set total($side) [expr {$total($side) + $slack}] }
        if {$kind eq "reset"} continue
        if {$listed < $count} { dict lappend flow_worst $side [list $pin $slack] }
        incr listed
    }
}
close $out
puts [format "Timing %s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, TNS %.3f ns" $tag \
    $worst(max) $total(max) $worst(min) $total(min)]

# DESIGN RULES
# Liberty's limits and the constraints' transition and capacitance.
# The reports go to files, since OpenROAD's reports bypass Tcl's output.
set stem [file rootname $::env(ENDPOINTS)]
foreach {kind option} {slew -max_slew capacitance -max_capacitance fanout -max_fanout} {
    report_check_types $option -violators -max_count 10000000 -no_line_splits > $stem.$kind
    set in [open $stem.$kind]
    set text($kind) [read $in]
    close $in
    file delete $stem.$kind
    set violations($kind) [regexp -all {VIOLATED} $text($kind)]
}
set slews $violations(slew)
set capacitances $violations(capacitance)
set fanouts $violations(fanout)
puts "Design rules $tag: $slews slew, $capacitances capacitance, $fanouts fanout violations"
set rules [open [file rootname $::env(ENDPOINTS)].rules w]
puts $rules "violations\t$slews\t$capacitances\t$fanouts"
puts $rules "$text(slew)$text(capacitance)$text(fanout)"
close $rules

# AGAINST SIGN-OFF
if {[info exists ::env(SIGNOFF_TSV)] && $::env(SIGNOFF_TSV) ne ""} {
    if {![file exists $::env(SIGNOFF_TSV)]} { utl::error FLW 911 "no sign-off table $::env(SIGNOFF_TSV)" }
    set signoff {}
    set table [open $::env(SIGNOFF_TSV)]
    while {[gets $table line] >= 0} {
        set fields [split $line \t]
        if {[lindex $fields 0] ne "slack"} continue
        lassign $fields - side kind output slack pin
        if {$kind ni {setup hold "output setup" "output hold"}} continue
        if {![dict exists $signoff $side $pin] || $slack < [dict get $signoff $side $pin]} { dict set signoff $side $pin $slack }
    }
    close $table
    if {![dict size $signoff]} { utl::error FLW 912 "no setup or hold slacks in $::env(SIGNOFF_TSV)" }
    set report [open $::env(CORRELATION) w]
    set limit $::env(CORRELATION_LIMIT)
    set missed 0
    foreach side {max min} {
        set ranked [lsort -real -index 1 [lmap {pin slack} [dict get $signoff $side] { list $pin $slack }]]
        set pins [lmap entry [lrange $ranked 0 [expr {$count - 1}]] { lindex $entry 0 }]
        foreach entry [dict get $flow_worst $side] {
            if {[lindex $entry 0] ni $pins} { lappend pins [lindex $entry 0] }
        }
        foreach pin $pins {
            set object [expr {[llength [get_ports -quiet $pin]] ? [get_ports $pin] : [get_pins $pin]}]
            set flow_slack [get_property $object slack_$side]
            if {[dict exists $signoff $side $pin]} {
                set signoff_slack [dict get $signoff $side $pin]
                set difference [expr {$flow_slack - $signoff_slack}]
                set verdict [expr {abs($difference) <= $limit ? "ok" : "apart"}]
                if {$verdict eq "apart"} { incr missed }
                puts $report [format "%s\t%s\t%s\t%.4f\t%.4f\t%+.4f\t%s\t%s" $::env(MODE) $::env(CORNER) \
                    [expr {$side eq "max" ? "setup" : "hold"}] $signoff_slack $flow_slack $difference $pin $verdict]
            } else {
                incr missed
                puts $report [format "%s\t%s\t%s\t-\t%.4f\t-\t%s\tunmatched" $::env(MODE) $::env(CORNER) \
                    [expr {$side eq "max" ? "setup" : "hold"}] $flow_slack $pin]
            }
        }
    }
    close $report
    puts "Correlation $tag: $missed endpoints apart by over $limit ns"
}
