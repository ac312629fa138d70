set corner $::env(CORNER)
foreach lib $::env(LIB_FILES) {
    if {![string match "*_${corner}_*" [file tail $lib]]} { error "[file tail $lib] is not a $corner corner library" }
    read_liberty $lib
}
read_db $::env(SHEET_DB)
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# The corner's copy of the sign-off extraction where make names one, else the
# extraction beside the database, else estimates from placement.
set spef [file rootname $::env(SHEET_DB)].spef
if {[info exists ::env(SHEET_SPEF)] && $::env(SHEET_SPEF) ne ""} {
    set spef $::env(SHEET_SPEF)
    if {![file exists $spef]} { error "no parasitics in $spef" }
}
if {[file exists $spef]} {
    read_spef $spef
    set parasitics [list extracted [file tail $spef]]
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    set parasitics [list estimated]
}

set figures [open $::env(FIGURES) w]
puts $figures [list set stage [file tail $::env(SHEET_DB)]]
puts $figures [list set parasitics $parasitics]

# PORT MARGINS
# The worst slack from the RX pins and to the TX pins, with the budget that
# the constraints set on that path.
proc external_delay {path_delay direction ports} {
    with_output_to_variable report { report_checks $direction $ports -path_delay $path_delay -format full -digits 3 }
    if {![regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+\S*\s*(input|output) external delay} $report -> delay]} {
        error "no external delay in the report of $direction $ports"
    }
    return $delay
}

foreach port {0 1} {
    set rx [get_ports "p${port}_rx_data\[*\] p${port}_rx_charisk\[*\] p${port}_rx_cominit p${port}_rx_comwake p${port}_rx_decerr"]
    set tx [get_ports "p${port}_tx_data\[*\] p${port}_tx_charisk\[*\] p${port}_tx_cominit p${port}_tx_comwake p${port}_tx_elecidle"]
    if {[llength $rx] != 21 || [llength $tx] != 21} { error "port $port has [llength $rx] RX and [llength $tx] TX pins, not 21 each" }
    foreach {side direction ports} [list rx -from $rx tx -to $tx] {
        foreach {check path_delay} {setup max hold min} {
            set paths [find_timing_paths $direction $ports -path_delay $path_delay -group_path_count 1]
            if {![llength $paths]} { error "no $check path $direction port $port $side pins" }
            set worst {}
            foreach path $paths {
                set slack [get_property $path slack]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                    set pin [get_full_name [get_property $path [expr {$side eq "rx" ? "startpoint" : "endpoint"}]]]
                }
            }
            puts $figures [list set margin(p$port,$side,$check) [format %.3f $worst]]
            puts $figures [list set worst_pin(p$port,$side,$check) $pin]
            # The report subtracts an output delay from the required time, so its sign is turned back.
            set delay [external_delay $path_delay $direction $ports]
            if {$side eq "tx"} { set delay [expr {-$delay}] }
            puts $figures [list set budget(p$port,$side,$check) [format %.3f $delay]]
        }
    }
}

# ARRIVAL AT THE PORT REGISTERS
# Late arrivals at the slow corner and early ones at the fast corner, as the
# clock check takes them. The forwarded-clock cell counts with the TX launch
# registers, since the PHY sees the spread between them.
set edge [expr {$corner eq "slow" ? "max" : "min"}]
set block [ord::get_db_block]
foreach port {0 1} {
    set pins {rx_capture {} tx_launch {} forwarded_clock {}}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match "u_port${port}.*rx_capture*" $name] && [$inst findITerm CLK] ne "NULL"} {
            dict lappend pins rx_capture "$name/CLK"
        } elseif {[string match "u_port${port}.*tx_launch*" $name] && [$inst findITerm CLK] ne "NULL"} {
            dict lappend pins tx_launch "$name/CLK"
        } elseif {[string match "u_port${port}.u_link.u_link_ctrl.u_fwd_clk.u_cell*" $name]} {
            dict lappend pins forwarded_clock "$name/A"
        }
    }
    dict set pins tx_launch_forwarded [concat [dict get $pins tx_launch] [dict get $pins forwarded_clock]]
    dict for {group group_pins} $pins {
        if {![llength $group_pins]} { error "no $group pins of port $port" }
        set times {}
        foreach pin $group_pins {
            set time [get_property [get_pins $pin] arrival_${edge}_rise]
            if {![string is double -strict $time] || abs($time) > 1e3} { error "no clock arrival at $pin" }
            lappend times $time
        }
        set latest [lsearch -real -exact $times [tcl::mathfunc::max {*}$times]]
        set earliest [lsearch -real -exact $times [tcl::mathfunc::min {*}$times]]
        puts $figures [list set pins(p$port,$group) [llength $group_pins]]
        puts $figures [list set insertion(p$port,$group) [format %.3f [lindex $times $latest]]]
        puts $figures [list set latest_pin(p$port,$group) [lindex $group_pins $latest]]
        puts $figures [list set spread(p$port,$group) [format %.3f [expr {[lindex $times $latest] - [lindex $times $earliest]}]]]
        puts $figures [list set earliest_pin(p$port,$group) [lindex $group_pins $earliest]]
    }
}
close $figures
puts "Interface figures of the $corner corner written"
