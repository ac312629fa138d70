source $::env(FLOW_DIR)/scan_cells.tcl

# LAYOUT AND TIMING
foreach library $::env(SLOW_LIBS) {
    read_liberty $library
}
read_db $::env(BALANCE_INPUT_DB)
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(BALANCE_SPEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::rules $::env(PLATFORM_DIR)/rcx_patterns.rules
set skew_aim $::env(BALANCE_SKEW)
set macro_lead $::env(BALANCE_MACRO_LEAD)
set margin 0.03
set moves 0

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

proc input_iterm {inst} {
    foreach name {A CLK} {
        set iterm [$inst findITerm $name]
        if {$iterm ne "NULL"} { return $iterm }
    }
    return NULL
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc load_count {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    return $loads
}

proc arrival {iterm} {
    get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise
}

proc location {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {[$box xCenter] / double($::dbu)}] [expr {[$box yCenter] / double($::dbu)}]
}

proc distance {from to} {
    expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

proc is_repeater {inst} {
    regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]
}

proc is_gate {inst} {
    expr {[[$inst getMaster] getName] eq $::clock_gate_master}
}

# CLOCK NETWORK
# Each clock is walked from its port. A net records the gate that it lies
# behind (none above the gates), and each clock pin of a register or macro
# records its net.
proc walk_clock {clock} {
    set nets {}
    set sinks {}
    set gates {}
    set queue [list [list [[[ord::get_db_block] findBTerm $clock] getNet] ""]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net gate
        if {$net eq "NULL" || [dict exists $nets [$net getName]]} continue
        dict set nets [$net getName] $gate
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_repeater $inst]} {
                lappend queue [list [output_net $inst] $gate]
            } elseif {[is_gate $inst]} {
                if {[[$iterm getMTerm] getName] eq "CLK"} {
                    lappend gates [$inst getName]
                    lappend queue [list [output_net $inst] [$inst getName]]
                }
            } elseif {[[$inst getMaster] isBlock] || [[$iterm getMTerm] getName] eq "CLK"} {
                lappend sinks [list $iterm [$net getName]]
            }
        }
    }
    list $nets $sinks $gates
}

# Clock pins below an instance's output, through repeaters and gates.
proc sinks_below {inst} {
    set found {}
    set queue [list [output_net $inst]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[is_repeater $load]} {
                lappend queue [output_net $load]
            } elseif {[is_gate $load]} {
                if {[[$iterm getMTerm] getName] eq "CLK"} { lappend queue [output_net $load] }
            } elseif {[[$load getMaster] isBlock] || [[$iterm getMTerm] getName] eq "CLK"} {
                lappend found $iterm
            }
        }
    }
    return $found
}

proc nets_below {inst} {
    set found {}
    set queue [list [output_net $inst]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [dict exists $found [$net getName]]} continue
        dict set found [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[is_repeater $load] || ([is_gate $load] && [[$iterm getMTerm] getName] eq "CLK")} {
                lappend queue [output_net $load]
            }
        }
    }
    return $found
}

# SOURCE CHOICE
# The net that brings an input pin nearest the wanted arrival, with room for
# one more load and a load within BALANCE_REACH of the pin. The pin is taken
# to arrive as that load does, plus the stub to it, so that the estimate
# rests on the routed, extracted wire and the added stub stays short. A pin
# never moves to a net below itself, nor to a trunk, port branch or SRAM
# branch net.
proc best_source {iterm candidates wanted excluded} {
    set at [location $iterm]
    set current [[$iterm getNet] getName]
    set best ""
    set best_miss Inf
    foreach name $candidates {
        if {$name eq $current || [dict exists $excluded $name]} continue
        if {[regexp {_txclk_trunk|_port$|_port_|_early$|_delay_} $name]} continue
        set net [[ord::get_db_block] findNet $name]
        if {[$net isDoNotTouch] || [load_count $net] >= 8} continue
        set nearest Inf
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set length [distance [location $load] $at]
            if {$length < $nearest} {
                set nearest $length
                set time [arrival $load]
            }
        }
        if {$nearest > $::env(BALANCE_REACH)} continue
        set estimate [expr {$time + 0.0004 * $nearest}]
        set miss [expr {abs($estimate - $wanted)}]
        if {$miss < $best_miss} {
            set best $name
            set best_miss $miss
            set best_estimate $estimate
        }
    }
    if {$best eq ""} { return {} }
    list $best $best_estimate
}

# The phy_txclk trunk script marks its branch nets do-not-touch against the
# tree builder; a pin leaves or joins such a net with the mark lifted for
# that step only.
proc reconnect {iterm net} {
    set old [$iterm getNet]
    set marks [list $old [$old isDoNotTouch] $net [$net isDoNotTouch]]
    $old setDoNotTouch 0
    $net setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    foreach {marked mark} $marks { $marked setDoNotTouch $mark }
}

proc move_input {iterm name} {
    set net [[ord::get_db_block] findNet $name]
    set old [$iterm getNet]
    reconnect $iterm $net
    dict set ::touched [$old getName] $old
    dict set ::touched $name $net
    lappend ::undo [list move $iterm $old]
    incr ::moves
}

# Takes a clock's moves back, newest first.
proc undo_moves {} {
    foreach step [lreverse $::undo] {
        lassign $step kind iterm old cell
        reconnect $iterm $old
        if {$kind eq "delay"} {
            set net [[$cell findITerm X] getNet]
            dict unset ::touched [$net getName]
            odb::dbInst_destroy $cell
            odb::dbNet_destroy $net
        }
    }
    set ::new_cells {}
}

# One pass over a clock: late gated branches move to earlier nets above the
# gates, early ones to later nets, and SRAM branches left early take a later
# source or, failing that, a delay cell.
proc balance_clock {clock pass} {
    lassign [walk_clock $clock] nets sinks gates
    set free {}
    dict for {name gate} $nets {
        if {$gate eq ""} { lappend free $name }
    }
    set registers {}
    set macros {}
    foreach sink $sinks {
        lassign $sink iterm net
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend macros $iterm
        } else {
            lappend registers [arrival $iterm]
        }
    }
    set sorted [lsort -real $registers]
    set count [llength $sorted]
    set low [lindex $sorted 0]
    set high [lindex $sorted end]
    # A clock with port registers keeps its window from their branch, which
    # stays as built. Elsewhere the window ends at the arrival that all but
    # the latest 2% of registers reach, or lower.
    set port [lmap sink $sinks { expr {[string match *_port [lindex $sink 1]] ? [arrival [lindex $sink 0]] : [continue]} }]
    if {[llength $port]} {
        set bottom [tcl::mathfunc::min {*}$port]
        set top [expr {$bottom + $::skew_aim}]
    } else {
        set top [lindex $sorted [expr {int(0.98 * ($count - 1))}]]
        set top [expr {max($top, $low + $::skew_aim)}]
        set bottom [expr {$top - $::skew_aim}]
    }
    puts [format "Balance pass %d, %s: registers %.3f to %.3f ns, window %.3f to %.3f ns" \
        $pass $clock $low $high $bottom $top]

    foreach name $gates {
        set gate [[ord::get_db_block] findInst $name]
        set below [lmap iterm [sinks_below $gate] { arrival $iterm }]
        if {![llength $below]} continue
        set latest [tcl::mathfunc::max {*}$below]
        set earliest [tcl::mathfunc::min {*}$below]
        if {$latest <= $top && $earliest >= $bottom} continue
        set clock_pin [$gate findITerm CLK]
        set now [arrival $clock_pin]
        if {$latest > $top} {
            set shift [expr {$latest - ($top - $::margin)}]
        } else {
            set shift [expr {$earliest - ($bottom + $::margin)}]
        }
        set choice [best_source $clock_pin $free [expr {$now - $shift}] {}]
        if {![llength $choice]} continue
        lassign $choice source estimate
        set gain [expr {$now - $estimate}]
        if {abs($gain) < 0.02 || abs($gain) > abs($shift) + 0.15} continue
        if {$earliest - $gain < $bottom - $::margin || $latest - $gain > $top + $::margin} continue
        puts [format "Balance move: %s/CLK from %s to %s, sinks %.3f to %.3f ns, clock pin %.3f to %.3f ns" \
            $name [[$clock_pin getNet] getName] $source $earliest $latest $now $estimate]
        move_input $clock_pin $source
    }

    # An SRAM clock pin leads the window's end by as much as the budget
    # allows, which gives its read paths and its input hold the most time.
    # Pins that came out later than that move to an earlier net.
    set macro_floor [expr {$top - $::macro_lead}]
    foreach iterm $macros {
        set time [arrival $iterm]
        if {$time >= $macro_floor && $time <= $macro_floor + 0.1} continue
        set buffer [[driver_of [$iterm getNet]] getInst]
        set input [input_iterm $buffer]
        set through [expr {$time - [arrival $input]}]
        set wanted [expr {$macro_floor + $::margin - $through}]
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set choice [best_source $input $free $wanted [nets_below $buffer]]
        if {[llength $choice]} {
            lassign $choice source estimate
            set new_time [expr {$estimate + $through}]
            if {$new_time >= $macro_floor && $new_time < $top && abs($new_time - $time) > 0.02
                && abs($new_time - $macro_floor) < abs($time - $macro_floor)} {
                puts [format "Balance move: %s branch from %s to %s, %.3f to %.3f ns" $name \
                    [[$input getNet] getName] $source $time $new_time]
                move_input $input $source
                continue
            }
        }
        if {$time < $macro_floor} {
            add_delay $buffer $input $name $time [expr {$macro_floor + $::margin - $time}]
        }
    }
}

# A delay cell ahead of an SRAM branch's buffer, placed beside it.
proc add_delay {buffer input name time lack} {
    set block [ord::get_db_block]
    set source [$input getNet]
    incr ::delay_cells
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $::env(BALANCE_DELAY_CELL)] "clock_balance_delay_$::delay_cells"]
    set net [odb::dbNet_create $block "clock_balance_delay_net_$::delay_cells"]
    $net setSigType CLOCK
    set mark [$source isDoNotTouch]
    $source setDoNotTouch 0
    [$cell findITerm A] connect $source
    [$cell findITerm X] connect $net
    reconnect $input $net
    $source setDoNotTouch $mark
    $cell setLocation {*}[$buffer getLocation]
    $cell setPlacementStatus PLACED
    lappend ::new_cells $cell
    dict set ::touched [$source getName] $source
    dict set ::touched [$net getName] $net
    lappend ::undo [list delay $input $source $cell]
    incr ::moves
    puts [format "Balance move: %s at %.3f ns, %.3f ns early, delay cell %s ahead of %s" $name $time $lack \
        [$cell getName] [$buffer getName]]
}

# SKEW
# Earliest and latest clock pin of each clock, registers and macros alike.
proc clock_skews {} {
    set skews {}
    foreach clock $::env(BALANCE_CLOCKS) {
        lassign [walk_clock $clock] nets sinks gates
        set times [lmap sink $sinks { arrival [lindex $sink 0] }]
        dict set skews $clock [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
    return $skews
}

proc report_skews {label skews} {
    dict for {clock range} $skews {
        lassign $range low high
        puts [format "Balance %s, %s: %.3f to %.3f ns, skew %.3f ns" $label $clock $low $high [expr {$high - $low}]]
    }
}

# PASSES
# In each pass every clock in turn moves its clock pins on the extracted
# layout, the touched nets are rerouted with every other wire in place, and
# the layout is extracted again. A clock's moves that leave any clock's skew
# worse, where it was or now is over the budget, are undone. The stage ends
# after a pass that keeps no move.
proc reroute {tag} {
    set block [ord::get_db_block]
    remove_fillers
    global_route -start_incremental
    if {[llength $::new_cells]} {
        set locked {}
        foreach inst [$block getInsts] {
            if {$inst ni $::new_cells && [$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        detailed_placement
        foreach inst $locked { $inst setPlacementStatus PLACED }
        global_connect
    }
    dict for {name net} $::touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
        -output_drc $::env(BALANCE_DIR)/route_drc_$tag.rpt -droute_end_iter 64 -verbose 1
    if {[check_antennas] > 0} {
        repair_antennas
        detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
            -output_drc $::env(BALANCE_DIR)/route_drc_$tag.rpt -droute_end_iter 64 -verbose 1
    }
    filler_placement $::env(FILL_CELLS)
    global_connect
    extract_parasitics -ext_model_file $::rules
    write_spef $::env(BALANCE_DIR)/$tag.spef
    read_spef $::env(BALANCE_DIR)/$tag.spef
}

set ::delay_cells 0
set budget [expr {$macro_lead + 0.05}]
set_routing_layers -signal Metal2-Metal5
source [file join [file dirname [info script]] route_layers.tcl]
set skews [clock_skews]
report_skews input $skews
for {set pass 1} {$pass <= $::env(BALANCE_PASSES)} {incr pass} {
    set kept 0
    foreach clock $::env(BALANCE_CLOCKS) {
        set ::touched {}
        set ::new_cells {}
        set ::undo {}
        set before $moves
        balance_clock $clock $pass
        if {$moves == $before} continue
        set tag pass_${pass}_$clock
        reroute $tag
        set after [clock_skews]
        set worse {}
        dict for {name range} $after {
            lassign $range low high
            lassign [dict get $skews $name] old_low old_high
            if {$high - $low > max($old_high - $old_low, $budget) + 0.01} { lappend worse $name }
        }
        if {[llength $worse]} {
            puts "Balance pass $pass, $clock: [expr {$moves - $before}] moves undone, skew of [join $worse {, }] worse"
            undo_moves
            reroute ${tag}_undone
            set moves $before
            set skews [clock_skews]
            report_skews "pass $pass" $skews
            continue
        }
        puts "Balance pass $pass, $clock: [expr {$moves - $before}] moves kept, [dict size $::touched] nets rerouted"
        report_skews "pass $pass" $after
        set skews $after
        incr kept
    }
    if {!$kept} break
}
report_skews result [clock_skews]
check_placement
check_antennas -report_file $::env(BALANCE_DIR)/antennas.rpt
write_db $::env(BALANCE_OUTPUT_DB)
write_def $::env(BALANCE_DEF)
