set failures {}
proc fail {message} {
    lappend ::failures $message
    puts "FAIL: $message"
}

# DESIGN
foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_db $::env(PLACED_DB)
if {[info exists ::env(FAULT)] && $::env(FAULT) ne ""} {
    puts "Planting the fault of $::env(FAULT)"
    source $::env(FAULT)
}

# CONSTRAINTS
# Every object query of the SDC is counted, and one that matches nothing fails
# the check.
set empty_queries {}
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    rename $command ::check_place_$command
    proc $command {args} [string map [list COMMAND $command] {
        set found [uplevel 1 [list ::check_place_COMMAND {*}$args]]
        if {![llength $found]} { lappend ::empty_queries "COMMAND $args" }
        return $found
    }]
}
read_sdc $::env(SDC_FILE)
foreach command {get_ports get_pins get_cells get_nets get_clocks} {
    rename $command {}
    rename ::check_place_$command $command
}
# The timer resolves [current_design] in set_max_transition and the like by
# quiet queries of the design's own name, which are not the SDC's.
set design [[ord::get_db_block] getName]
foreach query $empty_queries {
    if {[lrange $query 1 end] eq [list -quiet $design]} continue
    fail "SDC query matches nothing: $query"
}

source [file join [file dirname [info script]] layer_rc.tcl]
estimate_parasitics -placement

# The forwarded clock ports are sources of generated clocks and carry no data
# check, so they are not counted.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        if {[get_property $source is_port]} { lappend clock_ports [get_name $source] }
    }
}
with_output_to_variable unconstrained { check_setup -verbose -unconstrained_endpoints }
set open_ends {}
foreach line [split $unconstrained \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Warning* $name] || $name in $clock_ports} continue
    lappend open_ends $name
}
if {[llength $open_ends]} { fail "[llength $open_ends] unconstrained endpoints, such as [lrange $open_ends 0 4]" }

# MACROS
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fail "macro $name is not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} { fail "macro $name is off the manufacturing grid" }
    if {[$inst getOrient] ni {R0 MX MY R180}} { fail "macro $name is turned to [$inst getOrient]" }
}
foreach first $macros {
    foreach second $macros {
        if {[$first getId] >= [$second getId]} continue
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail "macros [$first getName] and [$second getName] overlap"
        }
    }
}
if {[catch {check_placement -verbose} message]} { fail "placement is not legal: $message" }

# SUPPLIES
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            incr unconnected
            if {$unconnected <= 5} { puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]" }
        }
    }
}
if {$unconnected} { fail "$unconnected supply pins are unconnected" }
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} { fail "supply $net is not fully connected: $message" }
}

# UTILIZATION AND TIMING
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set core_area [expr {double([$core dx]) * [$core dy]}]
puts [format "Placed: %d instances, area %.0f um2, core %.0f um2, utilization %.3f" \
    [llength [$block getInsts]] [expr {$area / $dbu / $dbu}] [expr {$core_area / $dbu / $dbu}] [expr {$area / $core_area}]]
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -sort_by_slack -group_path_count 20 -endpoint_path_count 1 -format end -digits 3 > $::env(REPORT_DIR)/placed_paths.txt
report_checks -path_delay max -sort_by_slack -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $::env(REPORT_DIR)/placed_paths.txt

if {![info exists ::env(FAULT)] || $::env(FAULT) eq ""} { write_def $::env(PLACED_DEF) }

if {[llength $failures]} {
    puts "Placement check failed: [llength $failures] faults"
    exit 1
}
puts "Placement check passed"
