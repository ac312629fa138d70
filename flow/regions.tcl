source $::env(FLOW_DIR)/scan_cells.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set reach [expr {round($::env(PORT_FENCE_REACH) * $dbu)}]
set die_bottom [[$block getDieArea] yMin]

proc pin_span {patterns} {
    set xs {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lassign [$bterm getFirstPinLocation] found x y
                lappend xs $x
            }
        }
    }
    list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]
}

proc flops_matching {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[dict exists $::scan_twin $master] || $master in [dict values $::scan_twin]} {
            if {[string match $pattern [$inst getName]]} { lappend found $inst }
        }
    }
    return $found
}

# PORT REGISTER FENCES
# Each port's RX capture and TX launch registers share one fence along its pin
# group, reaching a whole row beyond the given distance from the die edge.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set top [expr {[$core yMin] + int(ceil(double($die_bottom + $reach - [$core yMin]) / $row_height)) * $row_height}]
foreach port {0 1} {
    set flops [concat [flops_matching u_port${port}.*rx_capture_*] [flops_matching u_port${port}.*tx_launch_*]]
    if {[llength $flops] != 42} {
        utl::warn FLW 903 "port $port has [llength $flops] RX capture and TX launch registers, not 42"
    }
    if {![llength $flops]} continue
    lassign [pin_span [list p${port}_rx_* p${port}_rxclk p${port}_tx_* p${port}_txclk_fwd]] x0 x1
    set x0 [expr {max([$core xMin], $x0 - $reach / 2)}]
    set x1 [expr {min([$core xMax], $x1 + $reach / 2)}]
    set region [odb::dbRegion_create $block p${port}_port_fence]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x0 [$core yMin] $x1 $top
    set group [odb::dbGroup_create $region p${port}_port_registers]
    foreach inst $flops { $group addInst $inst }
    puts "Fence p${port}_port_fence: [llength $flops] registers"
}
