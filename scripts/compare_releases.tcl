# Timing figures of two layouts outside the TX output paths, which must agree
# within a limit: tclsh compare_releases.tcl LIMIT BEFORE AFTER, each of
# BEFORE and AFTER a list of the clock check's logs (slow, fast), the
# interface figures (slow, fast) and the flow's final endpoint tables.
lassign $argv limit before after
set failures {}

proc read_file {path} {
    if {![file exists $path]} { error "FAIL: no file $path" }
    set stream [open $path]
    set text [read $stream]
    close $stream
    return $text
}

# Clock check: every insertion, spread and skew line of both corners
proc clock_figures {logs} {
    set figures {}
    foreach log $logs {
        set text [read_file $log]
        if {![regexp -line {^Clock check on \S+, (slow|fast) corner} $text -> corner]} { error "FAIL: $log is no clock check log" }
        set count 0
        foreach line [split $text \n] {
            if {[regexp {^  (\S+(?: \S+)*?)\s+(insertion|spread|skew)\s+(-?[0-9.]+) ns\s+limit} $line -> name kind value]} {
                dict set figures "clock $corner $name $kind" $value
                incr count
            }
        }
        if {$count < 12} { error "FAIL: $log holds $count clock figures" }
    }
    return $figures
}

# Interface figures: the RX margins, budgets and every register arrival
proc sheet_figures {files} {
    set figures {}
    foreach path $files {
        set corner [file rootname [file tail $path]]
        set count 0
        foreach line [split [read_file $path] \n] {
            if {[regexp {^set (margin|budget|insertion|spread)\((p[01]),(\w+)(?:,(\w+))?\) (-?[0-9.]+)$} $line -> kind port group check value]} {
                if {$group eq "tx"} continue
                dict set figures "sheet $corner $kind $port $group $check" $value
                incr count
            }
        }
        if {$count < 20} { error "FAIL: $path holds $count RX and arrival figures" }
    }
    return $figures
}

# Final timing: the worst setup and hold slack of each mode and corner over
# the endpoints that are not TX pins, from the endpoint tables
proc timing_figures {tables} {
    set figures {}
    foreach table $tables {
        if {![regexp {^(\w+)_(\w+)\.tsv$} [file tail $table] -> mode corner]} { error "FAIL: $table is no timing table" }
        set count 0
        foreach line [split [string trim [read_file $table]] \n] {
            if {[llength [split $line \t]] != 4} { error "FAIL: unparsed line in $table: $line" }
            lassign [split $line \t] side kind pin slack
            if {![string is double -strict $slack]} { error "FAIL: unparsed slack in $table: $line" }
            incr count
            dict set ::endpoints($mode,$corner) $side,$pin $slack
            if {[regexp {^p[01]_tx_} $pin]} continue
            set name "timing $mode $corner [expr {$side eq "max" ? "setup" : "hold"}]"
            if {![dict exists $figures $name] || $slack < [dict get $figures $name]} { dict set figures $name $slack }
        }
        if {$count < 1000} { error "FAIL: $table holds $count endpoints" }
    }
    return $figures
}

proc all_figures {files} {
    lassign $files clocks sheets timing
    return [dict merge [clock_figures $clocks] [sheet_figures $sheets] [timing_figures $timing]]
}

if {[catch {
    set old [all_figures $before]
    array set old_endpoints [array get ::endpoints]
    array unset ::endpoints
    set new [all_figures $after]
} message]} {
    puts $message
    puts "Release comparison failed"
    exit 1
}

set compared 0
dict for {name value} $old {
    if {![dict exists $new $name]} {
        lappend failures "$name is missing from the new layout"
        continue
    }
    set change [expr {[dict get $new $name] - $value}]
    incr compared
    if {abs($change) > $limit + 1e-9} {
        lappend failures [format "%s moved by %+.3f ns (%s to %s)" $name $change $value [dict get $new $name]]
    }
}
foreach name [dict keys $new] {
    if {![dict exists $old $name]} { lappend failures "$name is new" }
}

# Endpoints other than TX pins whose slack moved, for the record: paths that
# share a net with the TX paths, or lie beside a rerouted net
foreach table [lsort [array names old_endpoints]] {
    set moved 0
    set largest 0.0
    set where ""
    dict for {key slack} $old_endpoints($table) {
        if {[regexp {,p[01]_tx_} $key] || ![dict exists $::endpoints($table) $key]} continue
        set change [expr {[dict get $::endpoints($table) $key] - $slack}]
        if {abs($change) > $limit + 1e-9} {
            incr moved
            if {abs($change) > abs($largest)} { set largest $change; set where $key }
        }
    }
    puts [format "Endpoints %s: %d other than TX pins moved by over %.3f ns%s" [string map {, " "} $table] $moved $limit \
        [expr {$moved ? [format ", most %+.3f ns at %s" $largest $where] : ""}]]
}

foreach failure $failures { puts "FAIL: $failure" }
puts [format "Release comparison: %d figures outside the TX paths, %d apart by over %.3f ns" $compared [llength $failures] $limit]
if {[llength $failures]} {
    puts "Release comparison failed"
    exit 1
}
puts "Release comparison passed"
