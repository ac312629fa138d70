lassign $argv limit_ps
set pairs [lrange $argv 1 end]
if {![string is integer -strict $limit_ps] || [llength $pairs] == 0 || [llength $pairs] % 2} {
    puts "usage: compare_sheets.tcl LIMIT_PS BEFORE AFTER ?BEFORE AFTER ...?"
    exit 2
}

set failures 0
proc fail {message} {
    incr ::failures
    puts "FAIL: $message"
}

# SHEET TABLES
# Each simple table is cut into cells at the columns of its rules, which a
# heading underline of one column is not. Every row must read as a figure of
# the sheet, and any other row counts as unparsed.
set ns_pattern {^(-?[0-9]+\.[0-9]{3}) ns$}
set arrival_groups {
    "RX capture registers" rx_capture
    "TX launch registers" tx_launch
    "forwarded-clock cell" forwarded_clock
    "TX launch registers and forwarded-clock cell" tx_launch_forwarded
}

proc cells {line spans} {
    set cells {}
    set count [llength $spans]
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $spans $i] first last
        if {$i == $count - 1} { set last end }
        lappend cells [string trim [string range $line $first $last]]
    }
    return $cells
}

proc to_ps {text} {
    regexp $::ns_pattern $text -> value
    return [expr {round($value * 1000)}]
}

proc read_sheet {path} {
    set figures [dict create]
    if {![file readable $path]} {
        fail "no sheet $path"
        return $figures
    }
    set handle [open $path]
    set lines [split [read $handle] \n]
    close $handle

    foreach line $lines {
        if {[regexp {^Port ([01]) PHY interface sheet} $line -> port]} { dict set figures port $port }
        if {[regexp {^:(Release|Layout|Parasitics): (.*)$} $line -> field value]} { dict set figures field,$field $value }
    }
    if {![dict exists $figures port]} { fail "$path has no port title" }

    set number 0
    set count [llength $lines]
    while {$number < $count} {
        set line [lindex $lines $number]
        incr number
        if {![regexp {^=+( +=+)+$} $line]} continue

        # A table: rule, header, rule, rows, rule
        set spans [regexp -all -inline -indices {=+} $line]
        set header [cells [lindex $lines $number] $spans]
        if {[lindex $lines [expr {$number + 1}]] ne $line} {
            fail "unparsed line [expr {$number + 1}] of $path: a table header without its rule"
            continue
        }
        incr number 2
        switch -- [lrange $header 0 1] {
            {interface check} { set kind margins }
            {group pins} { set kind arrival }
            {group corner} { set kind pins }
            default { set kind unknown }
        }
        if {$kind eq "unknown"} { fail "unparsed line $number of $path: a table headed [join $header {, }]" }
        set closed 0
        while {$number < $count} {
            set row [lindex $lines $number]
            incr number
            if {$row eq $line} {
                set closed 1
                break
            }
            if {$kind eq "margins"} {
                read_margin_row $path $number [cells $row $spans] figures
            } elseif {$kind eq "arrival"} {
                read_arrival_row $path $number [cells $row $spans] figures
            } elseif {$kind eq "unknown"} {
                fail "unparsed line $number of $path: $row"
            }
        }
        if {!$closed} { fail "unparsed end of $path: a table without its closing rule" }
    }
    return $figures
}

proc read_margin_row {path number row figures_name} {
    upvar 1 $figures_name figures
    lassign $row side check budget slow_margin slow_pin fast_margin fast_pin
    if {$side ni {RX TX} || $check ni {setup hold}
        || ![regexp {^(input|output) (max|min) -?[0-9]+\.[0-9]{3} ns$} $budget]} {
        fail "unparsed line $number of $path: [join $row {  }]"
        return
    }
    set key "$side $check"
    if {[dict exists $figures budget,$key]} {
        fail "unparsed line $number of $path: a second $key row"
        return
    }
    dict set figures budget,$key $budget
    foreach corner {slow fast} margin [list $slow_margin $fast_margin] {
        if {$margin eq ""} continue
        if {![regexp $::ns_pattern $margin]} {
            fail "unparsed line $number of $path: $key margin \"$margin\" at the $corner corner"
            continue
        }
        dict set figures "margin,$key,$corner" [to_ps $margin]
    }
}

proc read_arrival_row {path number row figures_name} {
    upvar 1 $figures_name figures
    lassign $row label pins slow_insertion slow_spread fast_insertion fast_spread
    if {![dict exists $::arrival_groups $label] || ![string is integer -strict $pins]} {
        fail "unparsed line $number of $path: [join $row {  }]"
        return
    }
    set group [dict get $::arrival_groups $label]
    if {[dict exists $figures pins,$group]} {
        fail "unparsed line $number of $path: a second $label row"
        return
    }
    dict set figures pins,$group $pins
    foreach corner {slow fast} spread [list $slow_spread $fast_spread] {
        # A single pin has no spread, and a blank one elsewhere shows as missing.
        if {$spread eq ""} continue
        if {![regexp $::ns_pattern $spread]} {
            fail "unparsed line $number of $path: $label spread \"$spread\" at the $corner corner"
            continue
        }
        dict set figures "spread,$group,$corner" [to_ps $spread]
    }
}

# COMPARISON
# Margins and spreads of both corners, each within the limit of the other
# sheet. A figure that either sheet lacks fails.
set compared 0
foreach {before_path after_path} $pairs {
    set before [read_sheet $before_path]
    set after [read_sheet $after_path]
    puts "Sheets: $before_path against $after_path"
    foreach sheet [list $before $after] path [list $before_path $after_path] {
        set fields {}
        foreach field {Release Layout Parasitics} {
            if {[dict exists $sheet field,$field]} { lappend fields "[string tolower $field] [dict get $sheet field,$field]" }
        }
        puts "  $path: [join $fields {; }]"
        if {![dict exists $sheet field,Parasitics] || ![string match extracted* [dict get $sheet field,Parasitics]]} {
            fail "$path is not timed on extracted parasitics"
        }
    }
    if {![dict exists $before port] || ![dict exists $after port]} continue
    set port [dict get $before port]
    if {[dict get $after port] ne $port} {
        fail "$before_path is of port $port and $after_path of port [dict get $after port]"
        continue
    }

    set keys {}
    foreach side {RX TX} {
        foreach check {setup hold} {
            set key "$side $check"
            if {[dict exists $before budget,$key] && [dict exists $after budget,$key]
                && [dict get $before budget,$key] ne [dict get $after budget,$key]} {
                fail "port $port $key budgets differ: [dict get $before budget,$key] and [dict get $after budget,$key]"
            }
            foreach corner {slow fast} { lappend keys "margin,$key,$corner" "$side $check margin" $corner }
        }
    }
    foreach group {rx_capture tx_launch tx_launch_forwarded} label {"RX capture spread" "TX launch spread" "TX launch and forwarded clock spread"} {
        foreach corner {slow fast} { lappend keys "spread,$group,$corner" $label $corner }
    }

    foreach {key label corner} $keys {
        set missing {}
        foreach sheet [list $before $after] path [list $before_path $after_path] {
            if {![dict exists $sheet $key]} { lappend missing $path }
        }
        if {[llength $missing]} {
            fail "port $port $label at the $corner corner is missing from [join $missing { and }]"
            continue
        }
        set old [dict get $before $key]
        set new [dict get $after $key]
        set difference [expr {$new - $old}]
        set verdict [expr {abs($difference) <= $limit_ps ? "ok" : "APART"}]
        puts [format "  p%s %-38s %-4s %7.3f ns  %7.3f ns  %+4d ps  %s" $port $label $corner \
            [expr {$old / 1000.0}] [expr {$new / 1000.0}] $difference $verdict]
        incr compared
        if {$verdict ne "ok"} {
            fail [format "port %s %s at the %s corner: %.3f ns against %.3f ns, %d ps apart, over %d ps" \
                $port $label $corner [expr {$old / 1000.0}] [expr {$new / 1000.0}] [expr {abs($difference)}] $limit_ps]
        }
    }
}

if {$failures} {
    puts "Sheet comparison failed with $failures misses in $compared figures compared"
    exit 1
}
puts "Sheet comparison passed: $compared figures within $limit_ps ps"
