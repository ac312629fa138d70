# Clock arrival at register and macro clock pins, late at the slow corner
# and early at the fast one, as the timer gives it in this session.

proc output_net_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

proc driver_pin_name {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
    }
    return ""
}

proc is_tree_buffer {inst} {
    expr {[regexp {^sg13g2_(buf_|dlygate)} [[$inst getMaster] getName]]}
}

# Register and macro clock pins below a net, through buffers and, unless
# stop_at_gates is set, through clock gates.
proc clock_sinks_below {net_name {stop_at_gates 0}} {
    set sinks {}
    set queue [list [[ord::get_db_block] findNet $net_name]]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[is_tree_buffer $inst]} {
                lappend queue [output_net_of $inst]
            } elseif {[[$inst getMaster] getName] eq $::clock_gate_master} {
                if {!$stop_at_gates} { lappend queue [[$inst findITerm GCLK] getNet] }
            } else {
                lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $sinks
}

proc split_macro_pins {pins} {
    set registers {}
    set macros {}
    foreach name $pins {
        set inst [[ord::get_db_block] findInst [file dirname $name]]
        if {[[$inst getMaster] isBlock]} { lappend macros $name } else { lappend registers $name }
    }
    list $registers $macros
}

proc clock_arrivals {pins kind} {
    set times {}
    foreach name $pins {
        set time [get_property [get_pins $name] arrival_${kind}_rise]
        if {[string is double -strict $time] && abs($time) < 1e3} { lappend times $time }
    }
    return $times
}

proc mean_of {times} {
    expr {[llength $times] ? [tcl::mathop::+ {*}$times] / double([llength $times]) : 0.0}
}

proc clock_spread_line {label pins} {
    set late [clock_arrivals $pins max]
    set early [clock_arrivals $pins min]
    if {![llength $late] || ![llength $early]} { return "$label: no arrivals" }
    set high [tcl::mathfunc::max {*}$late]
    set low [tcl::mathfunc::min {*}$late]
    set fast_high [tcl::mathfunc::max {*}$early]
    set fast_low [tcl::mathfunc::min {*}$early]
    format "%-26s %5d pins  slow %.3f to %.3f ns (spread %.3f)  fast %.3f to %.3f ns (spread %.3f)" \
        $label [llength $late] $low $high [expr {$high - $low}] $fast_low $fast_high [expr {$fast_high - $fast_low}]
}

proc report_clock_figures {} {
    set block [ord::get_db_block]
    foreach port {0 1} {
        set tap_pin [get_pins [driver_pin_name [[[$block findInst p${port}_txclk_port_root] findITerm A] getNet]]]
        puts [format "Clock figures: p%d phy_txclk trunk tap       slow %.3f ns  fast %.3f ns" $port \
            [get_property $tap_pin arrival_max_rise] [get_property $tap_pin arrival_min_rise]]
        set tx_port [lindex [split_macro_pins [clock_sinks_below p${port}_txclk_port]] 0]
        set rx_port [lindex [split_macro_pins [clock_sinks_below p${port}_rxclk_port]] 0]
        puts "Clock figures: [clock_spread_line "p${port} TX launch branch" $tx_port]"
        puts "Clock figures: [clock_spread_line "p${port} RX capture branch" $rx_port]"
    }
    foreach clock {core_clk phy_txclk p0_rxclk p1_rxclk} {
        lassign [split_macro_pins [clock_sinks_below [[[$block findBTerm $clock] getNet] getName]]] registers macros
        puts "Clock figures: [clock_spread_line "$clock registers" $registers]"
        puts "Clock figures: [clock_spread_line "$clock macros" $macros]"
        set mean [mean_of [clock_arrivals $registers max]]
        foreach pin $macros {
            set arrival [get_property [get_pins $pin] arrival_max_rise]
            puts [format "Clock figures: %-50s %.3f ns ahead of the mean of %s registers" $pin [expr {$mean - $arrival}] $clock]
        }
    }
}
