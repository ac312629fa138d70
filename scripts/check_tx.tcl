# TX targets of one corner on a routed layout: the cells between each TX
# launch register and its pin, each pin's functional setup and hold margin,
# and the arrival spread and insertion at the launch registers and the
# forwarded-clock cells.
set corner $::env(CORNER)
foreach lib $::env(LIB_FILES) {
    if {![string match "*_${corner}_*" [file tail $lib]]} { error "[file tail $lib] is not a $corner corner library" }
    read_liberty $lib
}
read_db $::env(TX_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Extracted parasitics, or estimates from placement for a layout whose
# changed nets are not routed yet
if {$::env(TX_SPEF) eq "estimated"} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    puts "Parasitics estimated from placement"
} else {
    if {![file exists $::env(TX_SPEF)]} { error "no parasitics in $::env(TX_SPEF)" }
    read_spef $::env(TX_SPEF)
}
if {[info exists ::env(FAULT)] && $::env(FAULT) ne ""} { source $::env(FAULT) }

set setup_bar $::env(TX_SETUP_BAR)
set spread_limit $::env(SPREAD_LIMIT)
set insertion_limit $::env(PORT_INSERTION_LIMIT)
set block [ord::get_db_block]
set failures {}
set table [open $::env(TX_TABLE) w]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# CELLS ON EACH PATH
# From the pin back to the first register. Inverters belong to the function
# (a launch register that resets to 1 drives its pin through one); every
# other cell must be the output buffer alone.
foreach port {0 1} {
    set pins 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {![string match "p${port}_tx_*" $name]} continue
        incr pins
        set cells {}
        set driver [driver_of [$bterm getNet]]
        while {$driver ne "" && ![[[$driver getInst] getMaster] isSequential]} {
            set inst [$driver getInst]
            lappend cells "[$inst getName] ([[$inst getMaster] getName])"
            set inputs {}
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} { lappend inputs $iterm }
            }
            if {[llength $inputs] != 1} { break }
            set driver [driver_of [[lindex $inputs 0] getNet]]
        }
        if {$driver eq ""} {
            lappend failures "$name has no launch register"
            continue
        }
        set register [[$driver getInst] getName]
        if {![string match "u_port${port}.u_link.u_link_ctrl.tx_launch_*" $register]} {
            lappend failures "$name starts at $register"
        }
        set buffers [lsearch -all -inline -not -regexp $cells {\(sg13g2_inv_[0-9]+\)$}]
        if {[llength $buffers] != 1 || ![string match "output*" [lindex $buffers 0]]} {
            lappend failures "$name has [llength $buffers] cells besides inverters: [join $buffers {, }]"
        }

        set clock_pin [get_pins "$register/CLK"]
        set data_arrival [tcl::mathfunc::max [get_property [get_ports $name] arrival_max_rise] [get_property [get_ports $name] arrival_max_fall]]
        dict set data_of $port $name [expr {$data_arrival - [get_property $clock_pin arrival_max_rise]}]
        set setup [get_property [lindex [find_timing_paths -to [get_ports $name] -path_delay max] 0] slack]
        set hold [get_property [lindex [find_timing_paths -to [get_ports $name] -path_delay min] 0] slack]
        if {![string is double -strict $setup] || ![string is double -strict $hold]} {
            error "no timed path to $name"
        }
        dict set setup_of $port $name $setup
        dict set hold_of $port $name $hold
        puts $table [format "%s\t%s\t%.3f\t%.3f\t%s" $corner $name $setup $hold [join [lreverse $cells] { }]]
    }
    if {$pins != 21} { lappend failures "port $port has $pins TX pins, not 21" }
}
close $table

# DERIVATION
# The plan's setup margin for the allowed spread, from this layout's cells:
# half a period, plus the forwarded side from the inverter's input to its pin
# (early), minus the worst launch register and output buffer to a TX pin
# (late), the budget, the uncertainty and the spread.
set half_period [expr {[get_property [get_clocks phy_txclk] period] / 2.0}]
foreach port {0 1} {
    set inverter [get_full_name [get_cells "u_port${port}.u_link.u_link_ctrl.u_fwd_clk.u_cell*"]]
    set forwarded [expr {[get_property [get_ports p${port}_txclk_fwd] arrival_min_rise] - [get_property [get_pins $inverter/A] arrival_min_fall]}]
    set data [tcl::mathfunc::max {*}[dict values [dict get $data_of $port]]]
    set derived [expr {$half_period + $forwarded - $data - 1.5 - 0.2 - $spread_limit}]
    puts [format "p%d TX derivation: forwarded side %.3f ns, launch to pin %.3f ns, margin at %.3f ns spread %.3f ns, bar %.3f ns" \
        $port $forwarded $data $spread_limit $derived [dict get $setup_bar p$port]]
}

# MARGINS
foreach port {0 1} {
    set setups [dict get $setup_of $port]
    set holds [dict get $hold_of $port]
    set worst_setup [lindex [lsort -real -stride 2 -index 1 $setups] 1]
    set worst_setup_pin [lindex [lsort -real -stride 2 -index 1 $setups] 0]
    set worst_hold [lindex [lsort -real -stride 2 -index 1 $holds] 1]
    set worst_hold_pin [lindex [lsort -real -stride 2 -index 1 $holds] 0]
    puts [format "p%d TX setup %.3f ns (%s), hold %.3f ns (%s)" $port $worst_setup $worst_setup_pin $worst_hold $worst_hold_pin]
    set bar [dict get $setup_bar p$port]
    if {$corner eq "slow" && $worst_setup < $bar} {
        lappend failures [format "p%d TX setup margin %.3f ns below %.3f ns at %s" $port $worst_setup $bar $worst_setup_pin]
    }
    if {$worst_hold <= 0} {
        lappend failures [format "p%d TX hold margin %.3f ns at %s" $port $worst_hold $worst_hold_pin]
    }
    if {[info exists ::env(TX_PATHS)] && $::env(TX_PATHS) ne ""} {
        set stream [open $::env(TX_PATHS) a]
        foreach {check pin delay} [list setup $worst_setup_pin max hold $worst_hold_pin min] {
            with_output_to_variable report {
                report_checks -to [get_ports $pin] -path_delay $delay -format full_clock_expanded -fields {cap slew} -digits 3
            }
            puts $stream "p$port worst TX $check at the $corner corner\n$report"
        }
        close $stream
    }
}

# LAUNCH ARRIVAL
# The launch registers and the forwarded-clock cell of each port, late at the
# slow corner and early at the fast one, as the clock check takes them.
set edge [expr {$corner eq "slow" ? "max" : "min"}]
foreach port {0 1} {
    set times {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match "u_port${port}.u_link.u_link_ctrl.tx_launch_*" $name] && [$inst findITerm CLK] ne "NULL"} {
            lappend times [get_property [get_pins "$name/CLK"] arrival_${edge}_rise]
        } elseif {[string match "u_port${port}.u_link.u_link_ctrl.u_fwd_clk.u_cell*" $name]} {
            lappend times [get_property [get_pins "$name/A"] arrival_${edge}_rise]
        }
    }
    if {[llength $times] != 22} { lappend failures "port $port has [llength $times] launch and forwarded-clock pins, not 22" }
    foreach time $times {
        if {![string is double -strict $time] || abs($time) > 1e3} { error "no clock arrival on a TX launch pin of port $port" }
    }
    set latest [tcl::mathfunc::max {*}$times]
    set spread [expr {$latest - [tcl::mathfunc::min {*}$times]}]
    puts [format "p%d TX launch spread %.3f ns, insertion %.3f ns" $port $spread $latest]
    if {$spread > $spread_limit} { lappend failures [format "p%d TX launch spread %.3f ns over %.3f ns" $port $spread $spread_limit] }
    if {$latest > $insertion_limit} { lappend failures [format "p%d TX insertion %.3f ns over %.3f ns" $port $latest $insertion_limit] }
}

foreach failure $failures { puts "FAIL: $failure" }
if {[llength $failures]} {
    puts "TX check failed at the $corner corner"
} else {
    puts "TX check passed at the $corner corner"
}
