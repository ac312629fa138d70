# Routing violations of the scratch session that name a touched net:
# tclsh touched_violations.tcl DRC_REPORT TOUCHED_NETS. The held shapes
# break rules among themselves where special wiring stands for regular
# wiring (notches, widened patches), which never reaches the real layout.
lassign $argv report_path touched_path
set stream [open $touched_path]
set touched {}
foreach name [split [string trim [read $stream]] \n] { dict set touched $name 1 }
close $stream
if {![dict size $touched]} { puts "FAIL: no touched nets in $touched_path"; exit 1 }

set stream [open $report_path]
set real 0
set held_only 0
set kinds {}
set kind ""
foreach line [split [read $stream] \n] {
    if {[regexp {^violation type: (.*)$} $line -> kind]} continue
    if {![regexp {^\s*srcs:} $line]} continue
    set named {}
    foreach source [regexp -all -inline {net:\S+} $line] {
        set name [string map {\\ {}} [string range $source 4 end]]
        if {[dict exists $touched $name]} { lappend named $name }
    }
    if {[llength $named]} {
        puts "FAIL: $kind on [join $named {, }]"
        incr real
    } else {
        incr held_only
    }
}
close $stream
puts "Violations: $real on touched nets, $held_only among held shapes only"
exit [expr {$real > 0}]
