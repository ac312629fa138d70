lassign $argv before_dir before_label after_dir after_label
if {$after_label eq ""} {
    puts "usage: compare_clocks.tcl BEFORE_DIR BEFORE_LABEL AFTER_DIR AFTER_LABEL"
    exit 2
}

set failures 0
proc fail {message} {
    incr ::failures
    puts "FAIL: $message"
}

# CLOCK CHECK LOGS
# Only the lines that the clock check writes itself are read. A log of
# estimated parasitics, or one that stops before the verdict, fails.
proc read_log {path} {
    set figures [dict create]
    if {![file readable $path]} {
        fail "no clock check log $path"
        return $figures
    }
    set handle [open $path]
    set lines [split [read $handle] \n]
    close $handle
    set number 0
    foreach line $lines {
        incr number
        if {[regexp {^Clock check on (.*)$} $line -> header]} {
            dict set figures header $header
            if {![regexp {parasitics extracted} $header]} { fail "$path is not timed on extracted parasitics" }
        } elseif {[regexp {^Clock check (passed|failed) .*$} $line verdict]} {
            dict set figures verdict $verdict
        } elseif {[regexp {^(p[01] [a-z_]+), ([0-9]+) clock pins$} $line -> group pins]} {
            dict set figures "$group pins" $pins
        } elseif {[regexp {^([a-z0-9_]+), ([0-9]+) flop and macro clock pins$} $line -> clock pins]} {
            dict set figures "$clock pins" $pins
        } elseif {[regexp {^  (\S.*?)\s+(insertion|spread|skew)\s+(-?[0-9]+\.[0-9]{3}) ns  limit ([0-9.]+) ns  (ok|MISS)$} \
                $line -> label figure value limit verdict]} {
            dict set figures "$label $figure" $value
            dict set figures "$label $figure limit" $limit
        } elseif {[regexp {^  [^ ]} $line]} {
            fail "unparsed line $number of $path: $line"
        }
    }
    foreach key {header verdict} {
        if {![dict exists $figures $key]} { fail "$path has no $key line of the clock check" }
    }
    return $figures
}

set rows {}
foreach group {"p0 rx_capture" "p0 tx_launch" "p1 rx_capture" "p1 tx_launch"} {
    lappend rows "$group insertion" "$group spread"
}
foreach clock {core_clk phy_txclk p0_rxclk p1_rxclk} {
    lappend rows "$clock pins" "$clock other flops and macros insertion" "$clock domain skew"
}

foreach corner {slow fast} {
    foreach release {before after} {
        set log [file join [set ${release}_dir] $corner.log]
        set figures($release,$corner) [read_log $log]
        if {[dict exists $figures($release,$corner) header]} {
            puts "[set ${release}_label], $corner: [dict get $figures($release,$corner) header]"
        }
        if {[dict exists $figures($release,$corner) verdict]} {
            puts "[set ${release}_label], $corner: [dict get $figures($release,$corner) verdict]"
        }
    }
}

# TABLE
# Figures in ns, pins as counts, and the change from the first layout to the
# second at each corner.
set table [list [list figure limit "slow $before_label" "slow $after_label" change "fast $before_label" "fast $after_label" change]]
foreach row $rows {
    set limit ""
    set cells [list $row]
    foreach corner {slow fast} {
        set values {}
        foreach release {before after} {
            set figures_now $figures($release,$corner)
            if {![dict exists $figures_now $row]} {
                fail "$row is missing from the $corner log of [set ${release}_label]"
                lappend values ""
                continue
            }
            lappend values [dict get $figures_now $row]
            if {[dict exists $figures_now "$row limit"]} { set limit [dict get $figures_now "$row limit"] }
        }
        lassign $values old new
        if {$old eq "" || $new eq ""} {
            set change ""
        } elseif {[string match "* pins" $row]} {
            set change [format %+d [expr {$new - $old}]]
        } else {
            set change [format %+.3f [expr {$new - $old}]]
        }
        lappend cells $old $new $change
    }
    lappend table [linsert $cells 1 $limit]
}

set widths {}
foreach row $table {
    set column 0
    foreach cell $row {
        set width [string length $cell]
        if {$column >= [llength $widths]} {
            lappend widths $width
        } elseif {$width > [lindex $widths $column]} {
            lset widths $column $width
        }
        incr column
    }
}
set rule [join [lmap width $widths { string repeat = $width }] "  "]
puts ""
puts $rule
set first 1
foreach row $table {
    puts [string trimright [join [lmap width $widths cell $row { format "%-${width}s" $cell }] "  "]]
    if {$first} {
        puts $rule
        set first 0
    }
}
puts $rule
puts ""

if {$failures} {
    puts "Clock comparison failed with $failures misses"
    exit 1
}
puts "Clock comparison done, times and limits in ns"
