set failures 0
proc fail {message} {
    incr ::failures
    puts "FAIL: $message"
}

set step $::env(CHECK_STEP)
set mode $::env(MODE)
set corner $::env(CORNER)

# BOUNDARY FIGURES
# At an input, the setup time before the next edge of its clock and the
# earliest arrival that its hold checks allow; at an output, the latest and
# earliest arrival. All count from the edge at the clock's source. The slacks
# come along, and at a forwarded clock the latency of each edge.
proc finite {value} { expr {[string is double -strict $value] && abs($value) < 1e6} }

proc port_group {name} {
    switch -glob -- $name {
        p0_rx_* { return "p0 RX" }
        p0_tx_* { return "p0 TX" }
        p1_rx_* { return "p1 RX" }
        p1_tx_* { return "p1 TX" }
        p0_txclk_fwd - p1_txclk_fwd { return "forwarded clocks" }
        axi_* { return "AXI" }
        reg_* - irq { return "register port and irq" }
        scan_* - test_mode { return "scan" }
        *_rst_n { return "resets" }
    }
    return ""
}

# The driving cell's delay at an input, from the report of its worst path.
proc drive_delay {report name} {
    set external ""
    foreach line [split $report \n] {
        set words [regexp -all -inline {\S+} $line]
        if {[lrange $words end-2 end] eq {input external delay}} { set external [lindex $words 1] }
        if {$external ne "" && [lrange $words end-1 end] eq [list $name (in)]} { return [expr {[lindex $words 1] - $external}] }
    }
    error "no driving cell delay of $name in the report of its path"
}

proc boundary_figures {} {
    set figures {}
    set sources {}
    foreach clock [all_clocks] {
        foreach pin [get_property $clock sources] { dict set sources [get_full_name $pin] [get_full_name $clock] }
    }
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set direction [get_property $port direction]
        if {$direction ni {input output} || [port_group $name] eq ""} continue
        if {[dict exists $sources $name]} {
            set clock [get_clocks [dict get $sources $name]]
            set edges [lmap time [[lindex $clock 0] waveform] { sta::time_sta_ui $time }]
            foreach edge {rise fall} time $edges {
                foreach side {max min} {
                    set arrival [get_property $port arrival_${side}_$edge]
                    if {[finite $arrival]} { dict set figures $name latency_${side}_$edge [expr {$arrival - $time}] }
                }
            }
            continue
        }
        foreach side {max min} check {setup hold} {
            set worst {}
            set slack {}
            foreach edge {rise fall} {
                set arrival [get_property $port arrival_${side}_$edge]
                set edge_slack [get_property $port slack_${side}_$edge]
                if {![finite $arrival] || ![finite $edge_slack]} continue
                if {$slack eq "" || $edge_slack < $slack} { set slack $edge_slack }
                if {$direction eq "input"} {
                    set allowed [expr {$side eq "max" ? $arrival + $edge_slack : $arrival - $edge_slack}]
                    if {$worst eq "" || ($side eq "max" ? $allowed < $worst : $allowed > $worst)} { set worst $allowed }
                } elseif {$worst eq "" || ($side eq "max" ? $arrival > $worst : $arrival < $worst)} {
                    set worst $arrival
                }
            }
            if {$slack eq ""} continue
            # An input's setup figure is its setup time before the next edge.
            if {$direction eq "input" && $check eq "setup"} {
                set path [lindex [find_timing_paths -from $port -path_delay max -group_path_count 1] 0]
                set worst [expr {[get_property [get_property $path startpoint_clock] period] - $worst}]
            }
            dict set figures $name $check $worst
            dict set figures $name ${check}_slack $slack
        }
    }
    return $figures
}

if {$step eq "flat"} {
    # FLAT TIMING
    # The layout as sign-off times it: the corner's libraries and parasitics,
    # the mode's constraints with their driving cells, and the parasitics read
    # again once the constraints have asked for clock arrivals.
    foreach lib $::env(LIB_FILES) {
        if {![string match "*_${corner}_*" [file tail $lib]]} { error "[file tail $lib] is not a $corner corner library" }
        read_liberty $lib
    }
    read_db $::env(CHECK_DB)
    read_spef $::env(CHECK_SPEF)
    set ::clock_tree_built 1
    source $::env(SIGNOFF_DIR)/sdc.tcl
    source $::env(CHECK_SDC)
    set_propagated_clock [all_clocks]
    read_spef $::env(CHECK_SPEF)
    set figures [boundary_figures]

    # CAUSES OF DIFFERENCE
    # Each port's worst paths give what the view cannot reproduce: the credit
    # for a clock path that launch and capture share, the driving cell's
    # delay into the real input wire, and for an input bounded by
    # set_max_delay -ignore_clock_latency the clock insertion of its
    # registers, which the view's check arcs hold.
    foreach port [concat [all_inputs] [all_outputs]] {
        set name [get_full_name $port]
        if {![dict exists $figures $name]} continue
        set option [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
        foreach side {max min} check {setup hold} {
            if {![dict exists $figures $name ${check}_slack]} continue
            with_output_to_variable report { report_checks $option $port -path_delay $side -format full -digits 4 }
            set credit 0.0
            regexp -line {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+clock reconvergence pessimism} $report -> credit
            dict set figures $name credit_$check [expr {abs($credit)}]
            if {$option eq "-to"} continue
            dict set figures $name drive_$check [drive_delay $report $name]
            if {$check ne "setup" || ![regexp -line {^\s*-?[0-9.]+\s+-?[0-9.]+\s+max_delay$} $report]} continue

            # The view's arc is the largest figure less clock insertion over
            # all registers behind the input, which can be another register
            # than the worst flat one. In shift mode a reset reaches its whole
            # domain, with the TX launch registers on short clock branches, so
            # every register is searched.
            set flat_worst {}
            set arc_worst {}
            foreach edge {rise fall} {
                set arrival [get_property $port arrival_max_$edge]
                if {![finite $arrival]} continue
                set paths [find_timing_paths -${edge}_from $port -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
                foreach path $paths {
                    # The reset bypass mux input that case analysis blocks ends a path without a clock.
                    set clock [get_property $path endpoint_clock]
                    if {$clock eq ""} continue
                    set clock_pin [get_property $path endpoint_clock_pin]
                    set latency [get_property $clock_pin arrival_min_rise]
                    if {![finite $latency]} { error "no clock arrival at [get_full_name $clock_pin] behind $name" }
                    set figure [expr {[get_property $clock period] - $arrival - [get_property $path slack]}]
                    set found [list [get_full_name $clock] $latency [get_full_name [get_property $path endpoint]] $figure]
                    if {$flat_worst eq "" || $figure > [lindex $flat_worst 3]} { set flat_worst $found }
                    if {$arc_worst eq "" || $figure - $latency > [lindex $arc_worst 3] - [lindex $arc_worst 1]} { set arc_worst $found }
                }
            }
            if {$arc_worst eq ""} { error "no register behind $name" }
            dict set figures $name ignored_setup $arc_worst
            dict set figures $name worst_setup $flat_worst
        }
    }

    # EXCEPTIONS LEFT OUT OF THE VIEWS
    # A view leaves out every exception with -through or -to. Each one is
    # searched for a path from an input of its -from clocks or to an output
    # of its -to clocks; none may reach the boundary.
    set clock_of {}
    foreach port [concat [all_inputs] [all_outputs]] {
        set name [get_full_name $port]
        if {![dict exists $figures $name]} continue
        set option [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
        set path [lindex [find_timing_paths $option $port -path_delay min_max -group_path_count 1] 0]
        if {$path eq ""} continue
        set clock [get_property $path [expr {$option eq "-from" ? "startpoint_clock" : "endpoint_clock"}]]
        if {$clock ne ""} { dict lappend clock_of [get_full_name $clock] $port }
    }
    # The ports of DIRECTION among OBJECTS, and those timed on its clocks.
    proc boundary_ports {objects direction} {
        set ports {}
        foreach object $objects {
            if {[string match *_p_Clock $object]} {
                if {![dict exists $::clock_of [get_full_name $object]]} continue
                foreach port [dict get $::clock_of [get_full_name $object]] {
                    if {[get_property $port direction] eq $direction} { lappend ports $port }
                }
            } elseif {[string match *_p_Port $object] && [get_property $object direction] eq $direction} {
                lappend ports $object
            }
        }
        return $ports
    }
    set written [file rootname $::env(FIGURES)].sdc
    write_sdc -digits 4 $written
    set in [open $written]
    set text [string map {"\\\n" " "} [read $in]]
    close $in
    set left_out {}
    foreach line [split $text \n] {
        if {![regexp {^(set_false_path|set_max_delay|set_min_delay|set_multicycle_path)\s+(.*)$} $line -> command options]} continue
        if {![regexp {\s-(to|through|rise_to|fall_to)\s} " $options "]} continue
        set words [uplevel #0 [list eval "list $options"]]
        set from {}
        set to {}
        set through {}
        for {set at 0} {$at < [llength $words]} {incr at} {
            switch -- [lindex $words $at] {
                -from { set from [join [lindex $words [incr at]]] }
                -to { set to [join [lindex $words [incr at]]] }
                -through { lappend through -through [join [lindex $words [incr at]]] }
            }
        }
        set inputs [boundary_ports $from input]
        set outputs [boundary_ports $to output]
        if {![llength $from]} { set inputs [all_inputs] }
        if {![llength $to]} { set outputs [all_outputs] }
        set reached {}
        set search [list -path_delay min_max -group_path_count 100000 -endpoint_path_count 1 -unconstrained]
        if {[llength $inputs]} {
            set to_option [expr {[llength $to] ? [list -to $to] : {}}]
            foreach path [find_timing_paths -from $inputs {*}$through {*}$to_option {*}$search] {
                dict set reached [get_full_name [get_property $path startpoint]] 1
            }
        }
        if {[llength $outputs]} {
            set from_option [expr {[llength $from] ? [list -from $from] : {}}]
            foreach path [find_timing_paths {*}$from_option {*}$through -to $outputs {*}$search] {
                dict set reached [get_full_name [get_property $path endpoint]] 1
            }
        }
        set label [regsub -all {\s+} $line " "]
        lappend left_out [list $label [dict size $reached]]
    }

    set out [open $::env(FIGURES) w]
    puts $out [list set flat_figures $figures]
    puts $out [list set left_out $left_out]
    puts $out [list set flat_conditions [list [file tail [lindex $::env(LIB_FILES) 0]] [file tail $::env(CHECK_SPEF)]]]
    close $out
    puts "Flat figures of $mode at the $corner corner written"
    exit
}

# VIEW TIMING
# The view stands alone in a wrapper with the block's ports, under the SDC
# of its mode at its corner and the driving cells that the flat timing had.
set view_library $::env(VIEW_LIB)
if {[info exists ::env(FAULT)] && $::env(FAULT) ne ""} {
    puts "Planting the fault of $::env(FAULT)"
    source $::env(FAULT)
}
proc nominal_conditions {file} {
    set in [open $file]
    set head [read $in 20000]
    close $in
    if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $head -> voltage] || ![regexp {nom_temperature\s*:\s*(-?[0-9.]+)} $head -> temperature]} {
        error "no nominal conditions in $file"
    }
    return [list $voltage $temperature]
}
set driver_library [lindex $::env(DRIVER_LIBS) 0]
lassign [nominal_conditions $view_library] view_voltage view_temperature
lassign [nominal_conditions $driver_library] corner_voltage corner_temperature
if {$view_voltage != $corner_voltage || $view_temperature != $corner_temperature} {
    fail "[file tail $view_library] is characterized at $view_voltage V and $view_temperature C, the $corner corner at $corner_voltage V and $corner_temperature C"
}

set netlist [open $::env(VIEW_NETLIST)]
set declarations {}
set inside 0
while {[gets $netlist line] >= 0} {
    if {[regexp "^module $::env(VIEW_TOP)\\M" $line]} {
        set inside 1
    } elseif {$inside && [regexp {^\s*(input|output|inout)\s+(\[[^\]]+\]\s*)?(\S+);} $line -> direction range name]} {
        lappend declarations [string trim $line] $name
    } elseif {$inside && [llength $declarations]} {
        break
    }
}
close $netlist
if {![llength $declarations]} { error "no ports of $::env(VIEW_TOP) in $::env(VIEW_NETLIST)" }
set wrapper [file rootname $::env(REPORT)]_boundary.v
set out [open $wrapper w]
puts $out "module $::env(VIEW_TOP)_boundary ([join [dict values $declarations] {, }]);"
dict for {declaration name} $declarations { puts $out "  $declaration" }
puts $out "  $::env(VIEW_TOP) u_view ([join [lmap name [dict values $declarations] { string cat . $name ( $name ) }] {, }]);"
puts $out "endmodule"
close $out

foreach lib $::env(DRIVER_LIBS) { read_liberty $lib }
read_liberty $view_library
read_verilog $wrapper
link_design $::env(VIEW_TOP)_boundary
set ::view_corner $corner
source $::env(VIEW_SDC)
source $::env(DRIVERS)
set_propagated_clock [all_clocks]
set view_figures [boundary_figures]
source $::env(FIGURES)

# COMPARISON
# Agreement is within 10 ps or 1% of the flat figure, whichever is larger,
# once the differences of known cause are taken off.
proc tolerance {value} { expr {max(0.010, 0.01 * abs($value))} }
set keys {setup hold setup_slack hold_slack latency_max_rise latency_min_rise latency_max_fall latency_min_fall}
set compared 0
set largest {}
set unexplained {}
set listed {}
dict for {name flat} $flat_figures {
    set group [port_group $name]
    if {![dict exists $view_figures $name]} {
        fail "$name is timed flat but not through the view"
        continue
    }
    set view [dict get $view_figures $name]

    # Expected differences, view less flat, with their causes.
    set expected {}
    set drive_difference {}
    foreach side {max min} check {setup hold} {
        if {[dict exists $flat credit_$check] && [dict get $flat credit_$check] > 0} {
            dict lappend expected ${check}_slack [expr {-[dict get $flat credit_$check]}] "common clock path credit"
        }
        if {[dict exists $flat drive_$check]} {
            set port [get_ports $name]
            with_output_to_variable report { report_checks -from $port -path_delay $side -format full -digits 4 }
            set later [expr {[drive_delay $report $name] - [dict get $flat drive_$check]}]
            if {abs($later) > 0.001} {
                set cause "driving cell into the lumped pin capacitance"
                dict lappend expected $check [expr {$check eq "setup" ? $later : -$later}] $cause
                dict lappend expected ${check}_slack [expr {$check eq "setup" ? -$later : $later}] $cause
                dict set drive_difference $check $later
            }
        }
        if {[dict exists $flat ignored_$check]} {
            lassign [dict get $flat ignored_$check] clock latency endpoint figure
            set source [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
            set offset [expr {$latency - [get_property [get_pins u_view/$source] arrival_min_rise]}]
            set cause "clock insertion under set_max_delay -ignore_clock_latency"
            dict lappend expected $check [expr {-$offset}] $cause
            dict lappend expected ${check}_slack $offset $cause
            set shorter [expr {[dict get $flat $check] - $figure}]
            if {$shorter > 0.001} {
                set cause "shorter path to the register of the view's arc"
                dict lappend expected $check [expr {-$shorter}] $cause
                dict lappend expected ${check}_slack $shorter $cause
            }
        }
    }

    foreach key $keys {
        if {![dict exists $flat $key]} continue
        if {![string is double -strict [dict get $flat $key]]} { error "$name $key is no number: [dict get $flat $key]" }
        if {![dict exists $view $key]} {
            fail "$name $key is timed flat but not through the view"
            continue
        }
        set difference [expr {[dict get $view $key] - [dict get $flat $key]}]
        set offset 0.0
        set causes {}
        if {[dict exists $expected $key]} {
            foreach {value cause} [dict get $expected $key] {
                set offset [expr {$offset + $value}]
                lappend causes $cause
            }
        }
        incr compared
        set residual [expr {$difference - $offset}]
        if {![dict exists $largest $group $key] || abs($difference) > abs([lindex [dict get $largest $group $key] 0])} {
            dict set largest $group $key [list $difference $name $offset [join $causes ", "]]
        }
        if {![dict exists $unexplained $group $key] || abs($residual) > abs([lindex [dict get $unexplained $group $key] 0])} {
            dict set unexplained $group $key [list $residual $name]
        }
        if {abs($residual) <= [tolerance [dict get $flat $key]]} continue
        set text [format "%s %s differs by %+.4f ns (flat %.4f, view %.4f%s)" $name $key $difference [dict get $flat $key] \
            [dict get $view $key] [expr {[llength $causes] ? [format ", %+.4f expected from the %s" $offset [join $causes ", "]] : ""}]]

        # The lumped load also gives the input a slower slope than the real
        # wire does, which the correction above leaves out. What stays is
        # listed with that cause while it is smaller than the correction.
        set check ""
        regexp {^(setup|hold)} $key -> check
        if {[dict exists $drive_difference $check] && abs($residual) < abs([dict get $drive_difference $check])} {
            lappend listed "$text; the rest is the slope of the lumped load"
        } else {
            fail $text
        }
    }
}
dict for {name view} $view_figures {
    if {![dict exists $flat_figures $name]} { fail "$name is timed through the view but not flat" }
}

foreach exception $left_out {
    lassign $exception label reached
    if {$reached} { fail "an exception left out of the view reaches $reached ports: $label" }
}

# REPORT
set out [open $::env(REPORT) w]
puts $out "$mode $corner: [file tail $view_library] against flat timing ([join $flat_conditions {, }]), $compared figures"
puts $out [format "  %-22s %-16s %9s  %-18s %9s  %-18s %s" group figure largest pin residual pin "expected part"]
foreach group [lsort [dict keys $largest]] {
    dict for {key found} [dict get $largest $group] {
        lassign $found difference name offset cause
        lassign [dict get $unexplained $group $key] residual residual_name
        puts $out [format "  %-22s %-16s %+9.4f  %-18s %+9.4f  %-18s %s" $group $key $difference $name $residual $residual_name \
            [expr {$cause ne "" ? [format "%+.4f, %s" $offset $cause] : ""}]]
    }
}
foreach exception $left_out {
    lassign $exception label reached
    puts $out "  left out of the view, reaching $reached ports: $label"
}
dict for {name flat} $flat_figures {
    if {![dict exists $flat ignored_setup]} continue
    lassign [dict get $flat worst_setup] clock latency endpoint figure
    lassign [dict get $flat ignored_setup] clock arc_latency arc_endpoint arc_figure
    puts $out [format "  %s: worst flat path to %s (%.4f, insertion %.4f), view's arc to %s (%.4f, insertion %.4f)" \
        $name $endpoint $figure $latency $arc_endpoint $arc_figure $arc_latency]
}
foreach text $listed { puts $out "  listed: $text" }
set untimed {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {![dict exists $flat_figures $name]} { lappend untimed $name }
}
puts $out "  not compared, being clock inputs or without a timed check in this mode: [join [lsort -dictionary $untimed] {, }]"
close $out
set in [open $::env(REPORT)]
puts -nonewline [read $in]
close $in

if {$failures} {
    puts "View check failed for $mode at the $corner corner with $failures differences"
    exit 1
}
puts "View check passed for $mode at the $corner corner"
