foreach library $::env(LIB_FILES) { read_liberty $library }
read_db $::env(HELD_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set block [ord::get_db_block]
set phy_clocks {phy_txclk p0_rxclk p1_rxclk p0_txclk_fwd p1_txclk_fwd}

# CELL KINDS
# Flops, clock gates and memories stop every walk below. A master without a
# Liberty cell is taken as logic, so that walks go through it.
set kind {}
set clock_pins {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $kind $master]} continue
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    if {$cell eq ""} {
        dict set kind $master logic
    } elseif {[get_property $cell is_memory]} {
        dict set kind $master memory
    } elseif {[get_property $cell is_sequential]} {
        dict set kind $master sequential
    } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        dict set kind $master buffer
    } else {
        dict set kind $master logic
    }
    dict set clock_pins $master {}
    if {$cell ne ""} {
        foreach pin [get_lib_pins -quiet */$master/*] {
            if {[get_property $pin is_clock]} { dict lappend clock_pins $master [get_property $pin name] }
        }
    }
}

proc kind_of {inst} {
    dict get $::kind [[$inst getMaster] getName]
}

proc is_clock_pin {iterm} {
    expr {[[$iterm getMTerm] getName] in [dict get $::clock_pins [[[$iterm getInst] getMaster] getName]]}
}

proc signal_net {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { return "" }
    return $net
}

# A memory pin's side is the letter before its first underscore (A_CLK, A_DIN).
proc memory_side {iterm} {
    lindex [split [[$iterm getMTerm] getName] _] 0
}

proc domains {iterm} {
    lmap clock [get_property [sta::db_to_sta_pin $iterm] clock_domains] { get_full_name $clock }
}

# CLOCK
# Every net with a pin in the timer's clock network, and every net that the
# clock tree marked as a clock.
# A net keeps the first class that it is given, so clock comes before
# scan_en, reset and phy in that order.
set classes {}
proc add_net {net class} {
    if {$net eq ""} return
    set name [$net getName]
    if {![dict exists $::classes $name]} { dict set ::classes $name $class }
}

foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin]} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && $iterm ne ""} { add_net [signal_net $iterm] clock }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getName] in [concat core_clk $phy_clocks]} { add_net [$bterm getNet] clock }
}
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} { add_net $net clock }
}

# SCAN ENABLE
# The scan_en port net and the buffers and inverters below it.
set scan_loads {}
set pending [list [[$block findBTerm scan_en] getNet]]
while {[llength $pending]} {
    set pending [lassign $pending net]
    add_net $net scan_en
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[kind_of $inst] eq "buffer"} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [signal_net $output] ne ""} { lappend pending [$output getNet] }
            }
        } else {
            dict incr scan_loads [[$iterm getMTerm] getName]
        }
    }
}

# RESET
# Back from every reset pin of a flop through buffers and the bypass muxes of
# the synchronizers, up to a flop or a port, then forward from the reset
# ports through their buffers.
proc walk_back {net visited_name class} {
    upvar #0 $visited_name visited
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[dict exists $visited [$net getName]]} continue
        dict set visited [$net getName] 1
        add_net $net $class
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[kind_of $inst] in {sequential memory}} continue
            lappend ::walked_cells($class) [$inst getName]
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [signal_net $input] ne ""} { lappend pending [$input getNet] }
            }
        }
    }
}

# Flops without a reset have the pin tied, and their tie nets are not held.
proc is_constant {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        foreach input [[$iterm getInst] getITerms] {
            if {[$input isInputSignal]} { return 0 }
        }
        return 1
    }
    return 0
}

set reset_seen {}
set reset_pins 0
foreach inst [$block getInsts] {
    if {[kind_of $inst] ne "sequential"} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {RESET_B SET_B} && [signal_net $iterm] ne ""} {
            if {[is_constant [$iterm getNet]]} continue
            incr reset_pins
            walk_back [$iterm getNet] reset_seen reset
        }
    }
}
foreach port {core_rst_n txclk_rst_n p0_rxclk_rst_n p1_rxclk_rst_n} {
    set pending [list [[$block findBTerm $port] getNet]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        add_net $net reset
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [kind_of $inst] eq "buffer"} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [signal_net $output] ne ""} { lappend pending [$output getNet] }
                }
            }
        }
    }
}

# PHY DOMAIN
# Flops and clock gates on a PHY clock, and the memory sides clocked by one,
# with the logic between them: forward from their outputs and the PHY ports
# up to the next flop, which samples PHY data and so counts as PHY as well,
# and back from their inputs up to the flop that launches.
set phy_cells {}
set memory_sides {}
set forward {}
set backward {}
set unclocked 0
foreach inst [$block getInsts] {
    switch [kind_of $inst] {
        sequential {
            set clocks {}
            foreach iterm [$inst getITerms] {
                if {[is_clock_pin $iterm]} { lappend clocks {*}[domains $iterm] }
            }
            # A flop that no clock reaches is held as PHY, since its domain is unknown.
            set phy [expr {![llength $clocks]}]
            incr unclocked $phy
            foreach clock $clocks {
                if {$clock in $phy_clocks} { set phy 1 }
            }
            if {$phy} {
                dict set phy_cells [$inst getName] register
                foreach iterm [$inst getITerms] {
                    set net [signal_net $iterm]
                    if {$net eq ""} continue
                    if {[$iterm isOutputSignal]} { lappend forward $net } elseif {![is_clock_pin $iterm]} { lappend backward $net }
                }
            }
        }
        memory {
            set side_clocks {}
            foreach iterm [$inst getITerms] {
                if {[is_clock_pin $iterm]} { dict lappend side_clocks [memory_side $iterm] {*}[domains $iterm] }
            }
            foreach {side clocks} $side_clocks {
                set phy 0
                foreach clock $clocks {
                    if {$clock in $phy_clocks} { set phy 1 }
                }
                if {!$phy} continue
                dict set memory_sides "[$inst getName] $side" 1
                foreach iterm [$inst getITerms] {
                    set net [signal_net $iterm]
                    if {$net eq "" || [memory_side $iterm] ne $side} continue
                    add_net $net phy
                    if {[$iterm isOutputSignal]} { lappend forward $net } elseif {![is_clock_pin $iterm]} { lappend backward $net }
                }
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    if {![regexp {^(p[01]|phy)_} [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
    if {[$bterm getIoType] eq "INPUT"} { lappend forward [$bterm getNet] } else { lappend backward [$bterm getNet] }
}

set forward_seen {}
while {[llength $forward]} {
    set forward [lassign $forward net]
    if {[dict exists $forward_seen [$net getName]]} continue
    dict set forward_seen [$net getName] 1
    add_net $net phy
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        switch [kind_of $inst] {
            sequential {
                if {![dict exists $phy_cells [$inst getName]]} { dict set phy_cells [$inst getName] capture }
            }
            memory {}
            default {
                if {![dict exists $phy_cells [$inst getName]]} { dict set phy_cells [$inst getName] logic }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [signal_net $output] ne ""} { lappend forward [$output getNet] }
                }
            }
        }
    }
}
set backward_seen {}
set ::walked_cells(phy) {}
foreach net $backward { walk_back $net backward_seen phy }
foreach name $::walked_cells(phy) {
    if {![dict exists $phy_cells $name]} { dict set phy_cells $name logic }
}

# Every net on a pin of a PHY cell
foreach name [dict keys $phy_cells] {
    foreach iterm [[$block findInst $name] getITerms] { add_net [signal_net $iterm] phy }
}

# LIST
set counts {clock 0 scan_en 0 reset 0 phy 0}
set stream [open $::env(HELD_NETS) w]
foreach name [lsort [dict keys $classes]] {
    set class [dict get $classes $name]
    dict incr counts $class
    puts $stream "$name\t$class"
}
close $stream
set cell_counts {register 0 capture 0 logic 0}
dict for {name role} $phy_cells { dict incr cell_counts $role }
puts "Scan enable loads: [join [lmap {pin count} $scan_loads { string cat "$count $pin" }] {, }]"
puts "Reset pins walked: $reset_pins, not counting tied pins"
puts "PHY cells: [dict get $cell_counts register] flops and clock gates on PHY clocks, [dict size $memory_sides] memory sides,\
    [dict get $cell_counts capture] flops of other domains sampling PHY data, [dict get $cell_counts logic] logic cells,\
    $unclocked flops without a clock"
puts "Held nets: [dict size $classes] in [file tail $::env(HELD_DB)]\
    (clock [dict get $counts clock], scan_en [dict get $counts scan_en], reset [dict get $counts reset], phy [dict get $counts phy])"
foreach class {clock scan_en reset phy} {
    if {[dict get $counts $class] == 0} { error "no $class nets found" }
}
