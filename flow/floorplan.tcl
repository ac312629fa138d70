source $::env(FLOW_DIR)/scan_cells.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# AREA OF THE SCAN NETLIST
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $::scan_twin [$master getName]]} {
        set master [$db findMaster [dict get $::scan_twin [$master getName]]]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# OUTLINE
# The die and core boxes are fixed in the settings. The die must stay within
# the outline goal, and the macro column must still fit: the link band, four
# macros, two channels and the gap.
lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
lassign $::env(DIE_AREA) die_x0 die_y0 die_x1 die_y1
set die_area [expr {($die_x1 - $die_x0) * ($die_y1 - $die_y0)}]
if {$die_area > $::env(DIE_AREA_LIMIT)} {
    utl::error FLW 909 [format "die of %.0f um2 exceeds the outline goal of %s um2" $die_area $::env(DIE_AREA_LIMIT)]
}
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set sram [$db findMaster RM_IHPSG13_2P_256x32_c2_bm_bist]
set sram_height [expr {double([$sram getHeight]) / $dbu}]
set column_height [expr {$::env(LINK_BAND_HEIGHT) + 4 * $sram_height + 2 * $::env(CHANNEL_HEIGHT) + $::env(MACRO_GAP)}]
if {$core_height < $column_height} {
    utl::error FLW 901 "core height $core_height um is below the macro column's $column_height um"
}
unset -nocomplain ::env(CORE_UTILIZATION)
puts [format "Floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.3f, with placement growth %.3f" \
    $cell_area $macro_area $core_width $core_height [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] \
    [expr {($cell_area + $macro_area) / ($core_width * $core_height)}] \
    [expr {($cell_area * $::env(PLACEMENT_GROWTH) + $macro_area) / ($core_width * $core_height)}]]
