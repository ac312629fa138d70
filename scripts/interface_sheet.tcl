lassign $argv slow_figures fast_figures sheet_dir spread_limit run
foreach corner {slow fast} {
    namespace eval $corner [list source [set ${corner}_figures]]
}
if {$slow::stage ne $fast::stage} { error "the corners come from $slow::stage and $fast::stage" }
if {$run eq ""} { error "no run name given" }

# STAGE
switch -glob $slow::stage {
    3_place* { set stage "the placed database ($slow::stage), before the clock tree" }
    4_cts*   { set stage "the clock-tree database ($slow::stage), before routing" }
    5_*      { set stage "the routed database ($slow::stage)" }
    6_*      { set stage "the final routed database ($slow::stage)" }
    mansard_ahci.odb { set stage "the sign-off layout after the ECO stage ($slow::stage)" }
    default  { error "unknown stage $slow::stage" }
}
if {[info exists ::env(SHEET_LAYOUT)] && $::env(SHEET_LAYOUT) ne ""} { set stage $::env(SHEET_LAYOUT) }
if {[lindex $slow::parasitics 0] eq "extracted" && [lindex $fast::parasitics 0] eq "extracted"} {
    set parasitics "extracted, [lindex $slow::parasitics 1] (slow) and [lindex $fast::parasitics 1] (fast)"
} else {
    set parasitics "estimated from placement"
}

# RUN AND COMMIT
# Tracked files that differ from the commit are named, so that a sheet drawn
# from a working tree says what it was drawn from. The sheets themselves are
# left out, since a run draws those of release 1.0 before those of 1.1.
set commit [exec git rev-parse --short HEAD]
set changed {}
foreach line [split [exec git status --porcelain --untracked-files=no] \n] {
    if {$line eq ""} continue
    set path [string range $line 3 end]
    if {[regexp { -> (.*)$} $path -> renamed]} { set path $renamed }
    if {[string match doc/interface_sheet_*.rst $path]} continue
    lappend changed "``$path``"
}
if {[llength $changed]} {
    append commit ", with changes in [join $changed {, }]"
}

# RELEASE
set release ""
if {[info exists ::env(SHEET_RELEASE)]} { set release $::env(SHEET_RELEASE) }
set suffix ""
if {[info exists ::env(SHEET_SUFFIX)]} { set suffix $::env(SHEET_SUFFIX) }
set target "make interface-sheets"
if {[info exists ::env(SHEET_TARGET)] && $::env(SHEET_TARGET) ne ""} { set target $::env(SHEET_TARGET) }

proc table {rows} {
    set widths {}
    foreach row $rows {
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
    set lines [list $rule]
    foreach row $rows {
        lappend lines [string trimright [join [lmap width $widths cell $row { format "%-${width}s" $cell }] "  "]]
        if {[llength $lines] == 2} { lappend lines $rule }
    }
    lappend lines $rule
    join $lines \n
}

proc ns {value} { format "%.3f ns" $value }
proc literal {text} { return "``[string map {\\ {}} $text]``" }

set failed 0
foreach port {0 1} {
    set p p$port
    set side [expr {$port ? "east" : "west"}]
    set misses {}

    # MARGINS
    set rows [list {interface check "budget at the pin" "slow corner" "worst pin (slow)" "fast corner" "worst pin (fast)"}]
    foreach {label side_key direction reference} [list RX rx input ${p}_rxclk TX tx output ${p}_txclk_fwd] {
        foreach {check bound} {setup max hold min} {
            set slow_margin $slow::margin($p,$side_key,$check)
            set fast_margin $fast::margin($p,$side_key,$check)
            foreach corner {slow fast} margin [list $slow_margin $fast_margin] {
                if {$margin <= 0} { lappend misses "$label $check margin at the $corner corner is [ns $margin]" }
            }
            lappend rows [list $label $check "$direction $bound [ns $slow::budget($p,$side_key,$check)]" \
                [ns $slow_margin] [literal $slow::worst_pin($p,$side_key,$check)] \
                [ns $fast_margin] [literal $fast::worst_pin($p,$side_key,$check)]]
        }
    }
    set margin_table [table $rows]

    # ARRIVAL
    set groups {
        rx_capture "RX capture registers" 1
        tx_launch "TX launch registers" 0
        forwarded_clock "forwarded-clock cell" 0
        tx_launch_forwarded "TX launch registers and forwarded-clock cell" 1
    }
    set rows [list {group pins "slow insertion" "slow spread" "fast insertion" "fast spread"}]
    set pin_rows [list {group corner "latest pin" "earliest pin"}]
    foreach {group label judged} $groups {
        if {$judged} {
            foreach corner {slow fast} {
                set spread [set ${corner}::spread($p,$group)]
                if {$spread > $spread_limit} { lappend misses "$label spread at the $corner corner is [ns $spread]" }
            }
        }
        set spreads [lmap corner {slow fast} {
            expr {$slow::pins($p,$group) > 1 ? [ns [set ${corner}::spread($p,$group)]] : ""}
        }]
        lappend rows [list $label $slow::pins($p,$group) [ns $slow::insertion($p,$group)] [lindex $spreads 0] \
            [ns $fast::insertion($p,$group)] [lindex $spreads 1]]
        if {$slow::pins($p,$group) > 1} {
            foreach corner {slow fast} {
                lappend pin_rows [list $label $corner [literal [set ${corner}::latest_pin($p,$group)]] \
                    [literal [set ${corner}::earliest_pin($p,$group)]]]
            }
        } else {
            lappend pin_rows [list $label "both" [literal $slow::latest_pin($p,$group)] ""]
        }
    }
    set arrival_table [table $rows]
    set pin_table [table $pin_rows]

    if {[llength $misses]} {
        set verdict "The sheet does not yet meet the hand-off conditions:\n\n[join [lmap miss $misses { string cat "- " $miss }] \n]"
    } else {
        set verdict "Every margin is positive, and both spreads are within the [expr {round($spread_limit * 1000)}] ps of\
            the specification."
    }

    set title "Port $port PHY interface sheet"
    set release_field ""
    if {$release ne ""} {
        append title ", release $release"
        set release_field ":Release: $release\n"
    }
    set sheet [open [file join $sheet_dir interface_sheet_$p$suffix.rst] w]
    puts $sheet ".. Generated by scripts/interface_sheet.tcl through $target. Edit the generator, not this file.

$title
[string repeat = [string length $title]]

Port $port of Mansard-AHCI connects to its SATA PHY at the south edge, $side of
the phy_txclk pin. Its 21 RX pins are captured on ${p}_rxclk. Its 21 TX pins
are launched on phy_txclk and leave with ${p}_txclk_fwd, which is phy_txclk
inverted at the port.

$release_field:Layout: $stage
:Run: $run
:Commit: $commit
:Parasitics: $parasitics

The figures are timed with the functional-mode constraints, 5% OCV and the
clock uncertainty of the constraints. The slow corner is 1.08 V and 125 C.
The fast corner is 1.32 V and -40 C, with the SRAM views at -55 C.

Margins
-------

A margin is the worst slack over the 21 pins of one direction. RX budgets are
input delays against ${p}_rxclk at its pin, and TX budgets are output delays
against ${p}_txclk_fwd at its pin.

$margin_table

Clock arrival at the port registers
-----------------------------------

Insertion is the latest arrival from the clock pin of the block, and spread
is the latest minus the earliest arrival in the group. Late arrivals are taken
at the slow corner and early ones at the fast corner. The spread that the PHY
sees on its TX pins is that of the launch registers and the forwarded-clock
cell together.

$arrival_table

The pins at the ends of each spread are:

$pin_table

$verdict

This sheet is generated by ``$target`` from the timing of the
database named above."
    close $sheet
    if {[llength $misses]} {
        foreach miss $misses { puts "FAIL: port $port $miss" }
        set failed 1
    } else {
        puts "Interface sheet of port $port: positive margins, spreads within limit"
    }
}
exit $failed
