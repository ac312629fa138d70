# Worst slew and capacitance per net class (clock, data, scan, reset) of a
# routed database, at the corner whose libraries and parasitics are loaded.
# Clock nets are those the timer calls clock nets. Reset nets reach a flop's
# RESET_B pin, and scan nets reach only scan inputs (SCD, SCE) or scan ports.
foreach library $::env(LIB_FILES) { read_liberty $library }
read_db $::env(NET_DB)
read_spef $::env(NET_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

set worst {}
foreach class {clock data scan reset} {
    dict set worst $class slew [list 0.0 none none]
    dict set worst $class capacitance [list 0.0 none none]
}
set counted 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {[$iterm isOutputSignal]} {
            set driver $name
            set master [[$iterm getInst] getMaster]
        } else {
            lappend loads $iterm
        }
    }
    if {$driver eq "" || ![llength $loads]} continue
    set driver_pin [get_pins $driver]
    set pins [lmap iterm $loads { [$iterm getMTerm] getName }]
    if {[sta::is_clock $driver_pin] || [$net getSigType] eq "CLOCK"} {
        set class clock
    } elseif {"RESET_B" in $pins} {
        set class reset
    } elseif {[llength [lsearch -all -inline -not -regexp $pins {^(SCD|SCE)$}]] == 0} {
        set class scan
    } else {
        set class data
    }
    set slew 0.0
    foreach iterm $loads {
        set value [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
        if {$value > $slew} { set slew $value }
    }
    set capacitance [get_property [get_nets [$net getName]] capacitance]
    set record [list [$net getName] [$master getName]]
    if {$slew > [lindex [dict get $worst $class slew] 0]} { dict set worst $class slew [list $slew {*}$record] }
    if {$capacitance > [lindex [dict get $worst $class capacitance] 0]} {
        dict set worst $class capacitance [list $capacitance {*}$record]
    }
    incr counted
}
puts "Net classes: $counted nets, $::env(CORNER) corner"
foreach class {clock data scan reset} {
    lassign [dict get $worst $class slew] slew net master
    lassign [dict get $worst $class capacitance] capacitance cap_net cap_master
    puts [format "%-6s worst slew %.3f ns (%s, %s), worst capacitance %.1f fF (%s, %s)" $class $slew $net $master \
        [expr {$capacitance * 1000.0}] $cap_net $cap_master]
}
