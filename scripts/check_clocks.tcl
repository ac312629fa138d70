set failures 0
proc fail {message} {
    incr ::failures
    puts "FAIL: $message"
}

# DESIGN AND TIMING
set corner $::env(CORNER)
foreach lib $::env(LIB_FILES) {
    if {![string match "*_${corner}_*" [file tail $lib]]} { fail "[file tail $lib] is not a $corner corner library" }
    read_liberty $lib
}
read_db $::env(CLOCK_DB)
set block [ord::get_db_block]
set fault ""
if {[info exists ::env(FAULT)] && $::env(FAULT) ne ""} {
    set fault $::env(FAULT)
    puts "Planting the fault of $fault"
    source $fault
}
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# A planted fault moves cells, which the extracted parasitics would not see,
# so it is judged on estimates, as is the intact design it is compared with.
set spef [file rootname $::env(CLOCK_DB)].spef
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    set spef $::env(CLOCK_SPEF)
    if {![file exists $spef]} { error "no parasitics in $spef" }
}
set estimate [expr {$fault ne "" || ([info exists ::env(PARASITICS)] && $::env(PARASITICS) eq "estimated")}]
if {[file exists $spef] && !$estimate} {
    read_spef $spef
    set parasitics "extracted ([file tail $spef])"
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# The slow corner is judged on late arrivals, the fast one on early arrivals.
set edge [expr {$corner eq "slow" ? "max" : "min"}]
puts "Clock check on [file tail $::env(CLOCK_DB)], $corner corner, $edge arrivals, parasitics $parasitics"

# CLOCK SINKS
# Each source is followed through buffers, inverters and clock gates to the
# clock pins of flops and macros.
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

proc clock_sinks {port} {
    set sinks {}
    set pending [list [[[ord::get_db_block] findBTerm $port] getNet]]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {$net eq "NULL" || [dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[regexp {^sg13g2_(buf|clkbuf|inv|clkinv|dlygate)} [$master getName]]} {
                lappend pending [output_net $inst]
            } elseif {[string match sg13g2_slgcp* [$master getName]]} {
                if {$pin eq "CLK"} { lappend pending [output_net $inst] }
            } elseif {[$master isBlock] || $pin eq "CLK"} {
                lappend sinks "[$inst getName]/$pin"
            }
        }
    }
    return $sinks
}

proc arrivals {pins} {
    set times {}
    foreach name $pins {
        set time [get_property [get_pins $name] arrival_${::edge}_rise]
        if {![string is double -strict $time] || abs($time) > 1e3} {
            fail "no clock arrival at $name"
            continue
        }
        lappend times $time
    }
    return $times
}

proc judge {label figure value limit} {
    set verdict [expr {$value <= $limit ? "ok" : "MISS"}]
    puts [format "  %-34s %-10s %6.3f ns  limit %5.3f ns  %s" $label $figure $value $limit $verdict]
    if {$verdict eq "MISS"} { fail [format "%s %s %.3f ns over %.3f ns" $label $figure $value $limit] }
}

# PORT REGISTERS
# Each port has 21 RX capture and 21 TX launch registers, and the TX group
# also holds the clock input of the forwarded-clock cell.
set port_pins {}
foreach port {0 1} {
    foreach group {rx_capture tx_launch} {
        set pins {}
        foreach inst [$block getInsts] {
            if {[string match "u_port${port}.*${group}*" [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
                lappend pins "[$inst getName]/CLK"
            }
        }
        if {[llength $pins] != 21} { fail "port $port has [llength $pins] $group registers, not 21" }
        # The tree builder may rename the forwarded-clock cell with a suffix.
        if {$group eq "tx_launch"} {
            set forward {}
            foreach inst [$block getInsts] {
                if {[string match "u_port${port}.u_link.u_link_ctrl.u_fwd_clk.u_cell*" [$inst getName]]} { lappend forward $inst }
            }
            if {[llength $forward] != 1} {
                fail "port $port has [llength $forward] forwarded-clock cells, not one"
            } else {
                lappend pins "[$forward getName]/A"
            }
        }
        set times [arrivals $pins]
        lappend port_pins {*}$pins
        if {![llength $times]} continue
        set low [tcl::mathfunc::min {*}$times]
        set high [tcl::mathfunc::max {*}$times]
        puts "p$port $group, [llength $times] clock pins"
        judge "p$port $group" insertion $high $::env(PORT_INSERTION_LIMIT)
        judge "p$port $group" spread [expr {$high - $low}] $::env(SPREAD_LIMIT)
    }
}

# DOMAINS
foreach clock {core_clk phy_txclk p0_rxclk p1_rxclk} {
    set sinks [clock_sinks $clock]
    set others {}
    foreach pin $sinks {
        if {$pin ni $port_pins} { lappend others $pin }
    }
    set all_times [arrivals $sinks]
    set other_times [arrivals $others]
    if {![llength $all_times]} {
        fail "no clock sinks found on $clock"
        continue
    }
    puts "$clock, [llength $sinks] flop and macro clock pins"
    if {[llength $other_times]} {
        judge "$clock other flops and macros" insertion [tcl::mathfunc::max {*}$other_times] $::env(INSERTION_LIMIT)
    }
    set early [lsearch -real -exact $all_times [tcl::mathfunc::min {*}$all_times]]
    set late [lsearch -real -exact $all_times [tcl::mathfunc::max {*}$all_times]]
    judge "$clock domain" skew [expr {[lindex $all_times $late] - [lindex $all_times $early]}] $::env(SKEW_LIMIT)
    if {[llength $all_times] == [llength $sinks]} {
        puts [format "    earliest %.3f ns at %s" [lindex $all_times $early] [lindex $sinks $early]]
        puts [format "    latest   %.3f ns at %s" [lindex $all_times $late] [lindex $sinks $late]]
    }
}

if {$failures} {
    puts "Clock check failed at the $corner corner with $failures misses"
    exit 1
}
puts "Clock check passed at the $corner corner"
