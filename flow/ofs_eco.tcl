# The changed registers' cones are copied from the patched netlist into the
# routed database of release 1.0, spare cells are added, and only the cells
# and nets that this touches are placed and routed.
foreach lib $::env(LIB_FILES) { read_liberty $lib }
read_db $::env(ECO_INPUT_DB)
read_sdc $::env(SDC_FILE)
source $::env(FLOW_DIR)/layer_rc.tcl
source $::env(CONE_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# INCREMENTAL SESSION
# Fill is taken out, and put back after legalization where it was, but for
# the fill cells that the new cells now cover.
set fill {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        dict set fill [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
}
remove_fillers
set_routing_layers -signal Metal2-Metal5
source [file join $::env(FLOW_DIR) route_layers.tcl]
global_route -start_incremental

proc register_name {inst} {
    regsub {\$.*$} [$inst getName] {} name
    return [string map {\\\[ \[ \\\] \]} $name]
}

proc has_pin {inst pin} {
    expr {[$inst findITerm $pin] ne "NULL"}
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc is_buffer {inst} {
    string match sg13g2_buf_* [[$inst getMaster] getName]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc signal_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    return $loads
}

# Unchanged cells are kept where they are; new and resized cells are listed
# as they are made.
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [[$inst getMaster] getName]
}
set new_cells {}
set touched_nets {}
proc touch {net} {
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set ::touched_nets [$net getName] $net }
}
proc new_cell {master_name name} {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "no master $master_name" }
    set inst [odb::dbInst_create [ord::get_db_block] $master $name]
    lappend ::new_cells $inst
    return $inst
}
proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    touch $net
    return $net
}
proc connect {inst pin net} {
    [$inst findITerm $pin] connect $net
    touch $net
}

# REGISTERS OF THE DATABASE
set registers {}
foreach inst [$block getInsts] {
    if {[has_pin $inst CLK] && ![string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
        dict set registers [register_name $inst] $inst
    }
}

# TARGETS
set targets {}
foreach {name d_net} $cone_registers {
    if {![dict exists $registers $name]} {
        puts "FAIL: register $name is not in the database"
        exit 1
    }
    set inst [dict get $registers $name]
    set driver [driver_of [[$inst findITerm D] getNet]]
    if {$driver ne ""} { puts "ECO: $name had its next state from [[[$driver getInst] getMaster] getName]" }
    dict set targets $name [list $inst $d_net]
}
puts "ECO: [dict size $targets] registers get new next-state logic"

# LEAF SIGNALS
# A leaf is taken from the copy of its signal nearest to the cone: the
# register output itself or a net behind buffers on it.
proc nearest_copy {net near limit} {
    set best $net
    set best_distance 1e12
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        set driver [driver_of $current]
        set room [expr {$limit - [llength [signal_loads $current]]}]
        if {$driver ne "" && $room > 0} {
            set d [distance [center [$driver getInst]] $near]
            if {$d < $best_distance} {
                set best $current
                set best_distance $d
            }
        }
        foreach load [signal_loads $current] {
            set inst [$load getInst]
            if {![is_buffer $inst]} continue
            set out [[$inst findITerm X] getNet]
            if {$out ne "NULL"} { lappend pending $out }
        }
    }
    return $best
}

# Leaf nets are taken per target, nearest to it and within the fanout limit
# where a copy has room; the repair below splits a net that goes over.
set fanout_limit $::env(FANOUT_LIMIT)
proc leaf_net {net target} {
    lassign [dict get $::cone_leaves $net] kind name pin
    switch $kind {
        register {
            if {![dict exists $::registers $name]} { error "leaf register $name is not in the database" }
            set db_net [[[dict get $::registers $name] findITerm $pin] getNet]
            return [nearest_copy $db_net [center $target] $::fanout_limit]
        }
        port {
            return [[[ord::get_db_block] findBTerm $name] getNet]
        }
    }
    error "leaf $net of kind $kind"
}

# CONE CELLS
# Buffers of the patched netlist are left out: they serve its own fanout,
# and the repair after the ECO buffers where the layout needs it.
set index 0
set copied 0
set cone_nets {}
set cell_start {}
dict for {register cells} $cones {
    set target [lindex [dict get $targets $register] 0]
    set aliases {}
    dict for {name cell} $cells {
        lassign $cell master pins
        if {[string match sg13g2_buf_* $master]} { dict set aliases [dict get $pins X] [dict get $pins A] }
    }
    set local {}
    dict for {name cell} $cells {
        lassign $cell master pins
        incr copied
        if {[string match sg13g2_buf_* $master]} continue
        set inst [new_cell $master ofs_cone_[incr index]]
        dict set cell_start [$inst getName] [center $target]
        foreach {pin net} $pins {
            while {[dict exists $aliases $net]} { set net [dict get $aliases $net] }
            if {![dict exists $local $net]} {
                if {[dict exists $cone_leaves $net]} {
                    dict set local $net [leaf_net $net $target]
                } else {
                    dict set local $net [new_net ofs_cone_net_[incr index]]
                }
            }
            connect $inst $pin [dict get $local $net]
        }
    }
    set d_net [lindex [dict get $targets $register] 1]
    while {[dict exists $aliases $d_net]} { set d_net [dict get $aliases $d_net] }
    dict set cone_nets $register [dict get $local $d_net]
}
puts "ECO: [llength $new_cells] cone cells from $copied of the patched netlist, buffers left out"

# REWIRING
# The old next state was a tie of its own; it is swept with any gate that
# drives nothing afterwards.
set swept {}
dict for {name target} $targets {
    lassign $target inst d_net
    set d_pin [$inst findITerm D]
    set old_net [$d_pin getNet]
    $d_pin disconnect
    connect $inst D [dict get $cone_nets $name]
    set pending [list $old_net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[llength [signal_loads $net]] || [llength [$net getBTerms]]} continue
        set driver [driver_of $net]
        if {$driver ne ""} {
            set gate [$driver getInst]
            foreach iterm [$gate getITerms] {
                set in_net [$iterm getNet]
                if {[$iterm isInputSignal] && $in_net ne "NULL"} {
                    $iterm disconnect
                    touch $in_net
                    lappend pending $in_net
                }
            }
            lappend swept [$gate getName]
            odb::dbInst_destroy $gate
        }
        dict unset touched_nets [$net getName]
        odb::dbNet_destroy $net
    }
}
puts "ECO: [llength $swept] cells swept: $swept"

# CONE PLACEMENT
# Each new cell starts at its register and moves to the mean of its input
# drivers and output loads, which is repeated until the cone settles;
# legalization follows.
proc neighbours {inst} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} {
            foreach load [signal_loads $net] { lappend points [$load getInst] }
        } else {
            set driver [driver_of $net]
            if {$driver ne ""} { lappend points [$driver getInst] }
        }
    }
    return $points
}
foreach inst $new_cells {
    $inst setLocation {*}[dict get $cell_start [$inst getName]]
}
for {set pass 0} {$pass < 30} {incr pass} {
    foreach inst $new_cells {
        set sx 0
        set sy 0
        set n 0
        foreach other [neighbours $inst] {
            lassign [center $other] x y
            set sx [expr {$sx + $x}]
            set sy [expr {$sy + $y}]
            incr n
        }
        if {$n} { $inst setLocation [expr {$sx / $n}] [expr {$sy / $n}] }
    }
}
set cone_count [llength $new_cells]

# SPARE CELLS
source $::env(SPARE_SCRIPT)

set spare_count [expr {[llength $new_cells] - $cone_count}]

# LEGALIZATION
# Only the new cells move; every other cell is locked.
set locked {}
foreach inst [$block getInsts] {
    if {$inst in $new_cells} {
        $inst setPlacementStatus PLACED
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# REPAIR OF THE TOUCHED NETS
# Slew, capacitance and fanout are repaired on the touched nets alone: every
# cell of the release and every other net is don't-touch meanwhile.
estimate_parasitics -placement
set held_cells {}
set held_nets {}
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] && ![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend held_cells $inst
    }
}
foreach net [$block getNets] {
    if {![dict exists $touched_nets [$net getName]] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
foreach inst $held_cells { $inst setDoNotTouch 0 }
foreach net $held_nets { $net setDoNotTouch 0 }
set repair_cells 0
foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]] || $inst in $new_cells} continue
    lappend new_cells $inst
    incr repair_cells
    foreach iterm [$inst getITerms] { touch [$iterm getNet] }
}
puts "ECO: $repair_cells cells from the repair of the touched nets"
set locked {}
foreach inst [$block getInsts] {
    if {$inst in $new_cells} {
        $inst setPlacementStatus PLACED
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

set covered 0
dict for {name filler} $fill {
    lassign $filler master location orient
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    set box [$inst getBBox]
    foreach cell $new_cells {
        set other [$cell getBBox]
        if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
            odb::dbInst_destroy $inst
            incr covered
            break
        }
    }
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
puts "ECO: $covered fill cells under new cells"

# ROUTING
# Only the touched nets lose their wires; the incremental global route and
# the detailed router route them among the wires that stay.
dict for {name net} $touched_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "ECO: [dict size $touched_nets] nets rerouted"
set out [open $::env(ECO_DIR)/touched_nets.txt w]
puts $out [join [lsort [dict keys $touched_nets]] \n]
close $out
global_route -end_incremental
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
    -output_drc $::env(ECO_DIR)/route_drc.rpt -droute_end_iter 64 -verbose 1

# ANTENNAS
if {[check_antennas] > 0} {
    repair_antennas
    detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
        -output_drc $::env(ECO_DIR)/route_drc.rpt -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $::env(ECO_DIR)/antennas.rpt

# CHANGE LIST
set added 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    if {![dict exists $start_cells $name]} {
        incr added
    } elseif {[dict get $start_cells $name] ne $master} {
        incr resized
    }
}
puts "ECO: $cone_count cone cells, $spare_count spare cells, $repair_cells repair buffers: $added cells added, $resized resized, [llength $swept] removed"

write_db $::env(ECO_OUTPUT_DB)
write_def $::env(ECO_DEF)
