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

# DIE
# Solve (3h - 2m)(h - 2m) = core area for the die height h at the given margin.
set margin $::env(DIE_MARGIN)
set aspect $::env(DIE_ASPECT)
set core_area [expr {($cell_area * $::env(PLACEMENT_GROWTH) + $macro_area) / $::env(CORE_UTILIZATION_TARGET)}]
set b [expr {-2.0 * $margin * ($aspect + 1)}]
set c [expr {4.0 * $margin * $margin - $core_area}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]

foreach lib [$db getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set row_height [expr {double([$site getHeight]) / $dbu}]
set site_width [expr {double([$site getWidth]) / $dbu}]
set rows [expr {round(($die_height - 2 * $margin) / $row_height)}]
set sites [expr {round(($aspect * $die_height - 2 * $margin) / $site_width)}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]

# The macro columns need the link band, four macros, two channels and the gap.
set sram [$db findMaster RM_IHPSG13_2P_256x32_c2_bm_bist]
set sram_height [expr {double([$sram getHeight]) / $dbu}]
set column_height [expr {$::env(LINK_BAND_HEIGHT) + 4 * $sram_height + 2 * $::env(CHANNEL_HEIGHT) + $::env(MACRO_GAP)}]
if {$core_height < $column_height} {
    utl::error FLW 901 "core height $core_height um is below the macro column's $column_height um"
}

set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA) "0 0 $die_width $die_height"
set ::env(CORE_AREA) "$margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]"
unset -nocomplain ::env(CORE_UTILIZATION)
puts [format "Floorplan: cells %.0f um2, macros %.0f um2, core %.1f x %.1f um, die %.1f x %.1f um, utilization %.3f" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height \
    [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
