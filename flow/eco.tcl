# SELECTION
# The timing tables of the input layout, one per mode and corner, name what
# the ECO repairs: endpoints below the margins and design-rule violations.
# With none, the layout is written out unchanged.
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_ends {}
set hold_ends {}
set rule_violations 0
foreach table $::env(ECO_TABLES) {
    set scene [file rootname [file tail $table]]
    set in [open $table]
    while {[gets $in line] >= 0} {
        lassign [split $line \t] side kind pin slack
        if {$side eq "max" && $slack < $setup_margin} { dict set setup_ends $pin $scene }
        if {$side eq "min" && $slack < $hold_margin} { dict set hold_ends $pin $scene }
    }
    close $in
    set in [open [file rootname $table].rules]
    lassign [split [gets $in] \t] - slews capacitances fanouts
    close $in
    incr rule_violations [expr {$slews + $capacitances + $fanouts}]
}
puts [format "ECO: %d endpoints below %.3f ns of setup, %d below %.3f ns of hold, %d design-rule violations" \
    [dict size $setup_ends] $setup_margin [dict size $hold_ends] $hold_margin $rule_violations]
foreach {kind ends} [list setup $setup_ends hold $hold_ends] {
    dict for {pin scene} $ends { puts "ECO: $kind $pin ($scene)" }
}

read_db $::env(ECO_INPUT_DB)
if {![dict size $setup_ends] && ![dict size $hold_ends] && !$rule_violations} {
    puts "ECO: nothing violates; the layout is written out unchanged"
    write_db $::env(ECO_OUTPUT_DB)
    write_def $::env(ECO_DEF)
    exit
}

# LIBRARIES AND SCENES
# Both modes and corners repair together, since a hold fix in shift mode
# costs setup on the same pins in functional mode. The TX pins keep their
# functional window against the forwarded clock in shift mode, which leaves
# them about 20 ns of hold there, so no repair adds delay to them.
foreach library [concat $::env(SLOW_LIBS) $::env(FAST_LIBS)] {
    read_liberty $library
}
read_spef -name slow $::env(ECO_SPEF_DIR)/slow.spef
read_spef -name fast $::env(ECO_SPEF_DIR)/fast.spef
set ::clock_tree_built 1
read_sdc -mode func $::env(FUNC_SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
foreach mode {func shift} {
    define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIBS) -spef slow
    define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIBS) -spef fast
}
set_propagated_clock [all_clocks]

# REPAIR
set block [ord::get_db_block]
proc cell_masters {} {
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_SPACER"} { dict set masters [$inst getName] [[$inst getMaster] getName] }
    }
    return $masters
}

set masters_before [cell_masters]
set_routing_layers -signal Metal2-Metal5
source [file join [file dirname [info script]] route_layers.tcl]
remove_fillers
global_route -start_incremental
# The scan output buffers are don't-touch so that placement repair keeps
# them at their ports. Here they may be sized, never removed, since a long
# route from a chain's end to its pin can miss the slew limit at the port.
set port_buffers {}
foreach inst [$block getInsts] {
    if {[string match scan_out_buffer_* [$inst getName]] && [$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend port_buffers $inst
    }
}
# A chain that ends far from its pin leaves its buffer driving the whole
# route to the port, so such a buffer takes the strongest drive. Moved to
# the pin instead, it left the same route to the gate in front of it, which
# repair could not see on the extracted wires.
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($::env(SCAN_OUT_REACH) * $dbu)}]
foreach inst $port_buffers {
    set bterm [lindex [[[$inst findITerm X] getNet] getBTerms] 0]
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    set box [$inst getBBox]
    if {abs([$box xCenter] - $pin_x) + abs([$box yCenter] - $pin_y) <= $reach} continue
    $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_8]
    set rule_violations [expr {max($rule_violations, 1)}]
    puts "ECO: [$inst getName] sized up for its route to [$bterm getName]"
}
if {$rule_violations} {
    repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
}
foreach inst $port_buffers { $inst setDoNotTouch 1 }
if {[dict size $setup_ends]} {
    repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
}
if {[dict size $hold_ends]} {
    repair_timing -hold -hold_margin $hold_margin
}

# LEGALIZE AND REROUTE
# Every cell but the new and resized ones is locked, so that only those move
# and the rest of the wiring stays valid; then the nets on their pins are
# routed again.
proc legalize_and_route {masters_before round} {
    set block [ord::get_db_block]
    set changed {}
    set locked {}
    set kept 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $masters_before $name]} { incr kept }
        if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
            lappend changed $inst
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set removed [expr {[dict size $masters_before] - $kept}]
    puts "ECO: round $round, [llength $changed] cells new or resized, $removed removed"
    foreach inst $changed { puts "ECO: changed [$inst getName] [[$inst getMaster] getName]" }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement
    global_connect

    set touched {}
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "ECO: round $round, [dict size $touched] nets rerouted"
    global_route -end_incremental
    detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
        -output_drc $::env(ECO_DIR)/route_drc.rpt -droute_end_iter 64 -verbose 1

    if {[check_antennas] > 0} {
        repair_antennas
        detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
            -output_drc $::env(ECO_DIR)/route_drc.rpt -droute_end_iter 64 -verbose 1
    }
    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement
}

legalize_and_route $masters_before $::env(ECO_ROUND)
check_antennas -report_file $::env(ECO_DIR)/antennas.rpt

write_db $::env(ECO_OUTPUT_DB)
write_def $::env(ECO_DEF)
