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

# REALIGNER REGION
# The realigner takes its payload from the transports, which lean south
# toward their link strips, and gives requests to the AXI master and the
# walkers in the north. A region holds it in the middle between the two: the
# band from the top of the link band to the foot of the tag-context stack, as
# wide as the stack plus a margin on each side. The stack, its channel and
# the passages beside it stay out of it: a channel packed with realigner
# registers left no room for their clock buffers, and strips beside the
# stack crowded the channel's mouths at global route. A strip only as
# deep as the block needs, north of the stack, crowded the arbitration logic
# between it and the AXI master (placed setup -1.25 ns, against +0.37 ns
# without a region).
set realigner {}
set realigner_area 0.0
foreach inst [$block getInsts] {
    if {![string match u_realigner.* [$inst getName]]} continue
    lappend realigner $inst
    set master [$inst getMaster]
    set realigner_area [expr {$realigner_area + double([$master getWidth]) * [$master getHeight]}]
}
set context_top 0
set context_bottom [$core yMax]
set context_left [$core xMax]
set context_right [$core xMin]
foreach inst [$block getInsts] {
    if {![string match u_port?.u_tag_ctx.* [$inst getName]] || ![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set context_top [expr {max($context_top, [$box yMax])}]
    set context_bottom [expr {min($context_bottom, [$box yMin])}]
    set context_left [expr {min($context_left, [$box xMin])}]
    set context_right [expr {max($context_right, [$box xMax])}]
}
if {![llength $realigner] || $context_top == 0} {
    utl::error FLW 906 "realigner region: [llength $realigner] realigner cells, tag-context top at $context_top"
}
set rows_from [$core yMin]
set margin [expr {round($::env(REALIGNER_MARGIN) * $dbu)}]
set clear [expr {round(($::env(MACRO_HALO) + 2.0) * $dbu)}]
set x0 [expr {$context_left - $margin}]
set x1 [expr {$context_right + $margin}]
set y0 [expr {$rows_from + int(round($::env(LINK_BAND_HEIGHT) * $dbu) / $row_height) * $row_height}]
set y1 [expr {$rows_from + int(($context_bottom - $clear - $rows_from) / $row_height) * $row_height}]
set boxes [list [list $x0 $y0 $x1 $y1]]
set box_area 0.0
foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    set box_area [expr {$box_area + double($bx1 - $bx0) * ($by1 - $by0)}]
}
set density [expr {$realigner_area / $box_area}]
if {$density > $::env(REALIGNER_DENSITY)} {
    utl::error FLW 907 [format "realigner region would be %.0f%% full, over %.0f%%" [expr {100 * $density}] [expr {100 * $::env(REALIGNER_DENSITY)}]]
}
set region [odb::dbRegion_create $block realigner_region]
$region setRegionType INCLUSIVE
foreach box $boxes { odb::dbBox_create $region {*}$box }
set group [odb::dbGroup_create $region realigner_cells]
foreach inst $realigner { $group addInst $inst }
puts [format "Region realigner_region: %d cells, %.0f um2, x %.1f to %.1f um, y %.1f to %.1f um, %.0f%% of it" \
    [llength $realigner] [expr {$realigner_area / $dbu / $dbu}] [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}] \
    [expr {double($y0) / $dbu}] [expr {double($y1) / $dbu}] [expr {100 * $density}]]
